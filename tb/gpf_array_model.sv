module gpf_array_model #(
  parameter int PORT = 0,
  parameter int READY_GRACE = 4
) (
  input  logic         clk,
  input  logic         judge,
  input  logic         out_valid,
  input  logic [511:0] out_data,
  input  logic [7:0]   out_mask,
  input  logic [47:0]  out_tag,
  output logic         out_credit,
  input  logic         out_active,
  output logic         out_ready
);

  import gpf_ref_model::*;
  import gpf_tb_pkg::*;

  int granted;
  int occupancy;
  int ready_low_edges;
  int since_credit;
  bit drive_credit;
  bit drive_ready;
  bit active_before;
  array_port_settings settings;

  initial begin
    out_credit = 1'b0;
    out_ready = 1'b0;
    drive_credit = 0;
    drive_ready = 0;
    active_before = 0;
    granted = 0;
    occupancy = 0;
    ready_low_edges = READY_GRACE;
    since_credit = 0;
  end

  // a slice may still send for a few edges after out_ready falls, because out_ready reaches it through
  // port registers; those beats must still be covered by credit granted before the fall
  always @(posedge clk) begin
    if (bench_ready) begin
      settings = array_port[PORT];

      if (judge && out_valid) begin
        string reason;
        settings.beats++;
        if (granted == 0) begin
          fail($sformatf("out_s%0d beat arrived without credit (out_ready %0d, active %0d)", PORT, out_ready, out_active));
        end else begin
          granted--;
        end
        if (!settings.array_reset && occupancy < settings.places) occupancy++;
        if (out_mask == 0) settings.empty_beats++;
        for (int i = 0; i < 8; i++) begin
          if (out_mask[i]) begin
            reason = model.take_pair(i, int'(out_tag[6*i +: 6]), out_data[64*i +: 32], out_data[64*i+32 +: 32]);
            if (reason != "") fail($sformatf("out_s%0d: %s", PORT, reason));
            settings.pairs++;
            settings.slot_pairs[i]++;
            pairs_delivered++;
          end
        end
      end

      if (!out_active) granted = 0;
      if (!drive_ready) begin
        if (ready_low_edges <= READY_GRACE) ready_low_edges++;
        if (ready_low_edges >= READY_GRACE) granted = 0;
      end else begin
        ready_low_edges = 0;
      end

      if (settings.array_reset) occupancy = 0;
      else if (occupancy > 0 && (cycle % longint'(settings.drain_period)) == 0) occupancy--;

      // next credit pulse and ready level
      drive_ready = !(settings.array_reset || settings.ready_drop);
      since_credit++;
      drive_credit = drive_ready && out_active && judge && !settings.withhold
                     && (granted + occupancy < settings.places) && since_credit >= settings.credit_period;
      if (drive_credit) begin
        granted++;
        since_credit = 0;
      end
    end
  end

  // with first_active_credit, one credit goes out in the very cycle in which out_active first reads 1,
  // ahead of the usual response to the sampled level
  always @(posedge clk) active_before <= out_active;

  always @(negedge clk) begin
    if (bench_ready && judge && settings != null && settings.first_active_credit && out_active && !active_before
        && out_ready && drive_ready && !drive_credit) begin
      drive_credit = (break_case != "first_credit");
      granted++;
      since_credit = 0;
      settings.first_active_credits++;
    end
    out_credit <= drive_credit;
    out_ready <= drive_ready;
  end

endmodule
