`timescale 1ns/1ps

module gpf_read_port_tb;

  localparam int NUM_LANES = gpf_pkg::SLICE_LANES;
  localparam int REQUESTS = 3000;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int STREAM_WINDOW = 2000;
  localparam int BUFFER_PLACES = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         edge_request_valid = 1'b0;
  logic [39:0]  edge_request_address = '0;
  logic [7:0]   edge_request_length = '0;
  logic         edge_request_accept;
  logic [NUM_LANES-1:0]       miss_ready;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [10:0]  axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [511:0] axi_rdata = '0;
  logic [10:0]  axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         beat_valid;
  logic         beat_edge;
  logic [511:0] beat_data;
  logic         beat_error;
  logic [2:0]   beat_lane;
  logic [5:0]   beat_set;
  logic         beat_way;
  logic         edge_beat_accept = 1'b0;

  real half_period_ns = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
  end

  always #(half_period_ns) clk = ~clk;

  gpf_read_port #(
    .NUM_LANES(NUM_LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_prop_base(34'h0_0000_0041),
    .cfg_arcache(4'h3),
    .cfg_arprot(3'h2),
    .edge_request_valid(edge_request_valid),
    .edge_request_address(edge_request_address),
    .edge_request_length(edge_request_length),
    .edge_request_accept(edge_request_accept),
    .miss_valid('0),
    .miss_ready(miss_ready),
    .miss_line('0),
    .miss_set('0),
    .miss_way('0),
    .fill_release(1'b0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .beat_valid(beat_valid),
    .beat_edge(beat_edge),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_lane(beat_lane),
    .beat_set(beat_set),
    .beat_way(beat_way),
    .edge_beat_accept(edge_beat_accept),
    .fill_beat_accept(1'b0)
  );

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // phases: 0 random, 1 streaming at one beat a cycle, 2 long stalls behind a streaming memory
  int       phase = 0;
  int       arready_percent = 70;
  int       rvalid_percent = 70;
  int       accept_percent = 70;
  int       failures = 0;
  longint   cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // beats are numbered in request order; edge bursts share one id and return in order
  int       requests_sent = 0;
  int       beats_requested = 0;
  int       beats_taken = 0;
  int       beats_consumed = 0;
  int       beats_inside = 0;
  int       most_inside = 0;
  int       stall_most_inside = 0;
  longint   stream_start = 0;
  int       stream_start_beats = 0;
  real      stream_rate = 0.0;
  bit       stream_rready_low = 1'b0;

  function automatic bit beat_in_error(int number);
    return (number % 23) == 5;
  endfunction

  // the streamer holds a request until the read port accepts it, and keeps at most 64 beats in flight as the
  // edge buffer does
  int       requests_issued = 0;
  int       beats_issued = 0;
  int       beats_presented = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_request_valid <= 1'b0;
    end else begin
      if (edge_request_valid && edge_request_accept) begin
        requests_sent++;
      end
      if (!edge_request_valid || edge_request_accept) begin
        int length;
        length = 1 + int'(next_random() % 16);
        if (requests_issued < REQUESTS && beats_issued + length - beats_consumed <= 64) begin
          edge_request_valid <= 1'b1;
          edge_request_address <= 40'(64 * (next_random() % 4096));
          edge_request_length <= 8'(length - 1);
          requests_issued++;
          beats_issued += length;
        end else begin
          edge_request_valid <= 1'b0;
        end
      end
    end
  end

  // memory: address channel, and read data in order at the chosen rate
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        if (axi_arid != 11'h400 || axi_arsize != 3'b110 || axi_arburst != 2'b01 || axi_arcache != 4'h3 || axi_arprot != 3'h2) begin
          fail($sformatf("request id %h or attributes", axi_arid));
        end
        beats_requested += int'(axi_arlen) + 1;
      end
      axi_arready <= chance(arready_percent);

      if (!axi_rvalid || axi_rready) begin
        if (beats_presented < beats_requested && chance(rvalid_percent)) begin
          axi_rvalid <= 1'b1;
          axi_rid <= 11'h400;
          axi_rdata <= {16{32'(beats_presented)}};
          axi_rresp <= beat_in_error(beats_presented) ? 2'b10 : 2'b00;
          axi_rlast <= 1'b0;
          beats_presented++;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // consumer: each edge beat arrives once, in order, with its error flag
  always @(posedge clk) begin
    if (!rst_n) begin
      edge_beat_accept <= 1'b0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        beats_taken++;
        beats_inside++;
      end
      if (beat_valid && edge_beat_accept) begin
        if (!beat_edge) begin
          fail("edge beat routed to the fill path");
        end else if (beat_data != {16{32'(beats_consumed)}} || beat_error != beat_in_error(beats_consumed)) begin
          fail($sformatf("beat %0d out of order or corrupt: %h, error %0d", beats_consumed, beat_data[31:0], beat_error));
        end
        beats_consumed++;
        beats_inside--;
      end
      if (beats_inside > most_inside) begin
        most_inside = beats_inside;
      end
      if (phase == 2 && beats_inside > stall_most_inside) begin
        stall_most_inside = beats_inside;
      end
      if (beats_inside > BUFFER_PLACES) begin
        fail($sformatf("%0d beats taken and not delivered, more than the read port holds", beats_inside));
      end
      if (phase == 1 && cycle >= stream_start && cycle < stream_start + STREAM_WINDOW && !axi_rready) begin
        stream_rready_low = 1'b1;
      end
      edge_beat_accept <= (phase == 2) ? ((cycle / 40) % 2 == 0) : chance(accept_percent);
    end
  end

  // phases and the watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog at cycle %0d: %0d of %0d beats consumed", cycle, beats_consumed, beats_requested);
      $display("BENCH FAIL");
      $finish;
    end
    case (phase)
      0: begin
        if (requests_sent >= REQUESTS / 3) begin
          phase <= 1;
          arready_percent <= 100;
          rvalid_percent <= 100;
          accept_percent <= 100;
          stream_start = cycle + 200;
        end
      end
      1: begin
        if (cycle == stream_start) begin
          stream_start_beats = beats_consumed;
        end
        if (cycle == stream_start + STREAM_WINDOW) begin
          stream_rate = real'(beats_consumed - stream_start_beats) / real'(STREAM_WINDOW);
          phase <= 2;
        end
      end
      2: begin
        if (requests_sent == REQUESTS && beats_consumed == beats_issued) begin
          phase <= 3;
        end
      end
      default: begin
        $display("beats %0d, most held %0d, most held in the stall phase %0d", beats_consumed, most_inside, stall_most_inside);
        $display("FIGURE stream_beats_per_cycle %0.3f", stream_rate);
        if (stream_rate < 0.99 || stream_rready_low) begin
          fail($sformatf("streaming at %0.3f beats a cycle, rready low in the window %0d", stream_rate, stream_rready_low));
        end
        if (stall_most_inside != BUFFER_PLACES) begin
          fail($sformatf("at most %0d beats held behind a stall, expected the R register and two skid places", stall_most_inside));
        end
        if (failures == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL (%0d errors)", failures);
        end
        $finish;
      end
    endcase
  end

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = (seed == 0) ? 32'h2545_f491 : seed;
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
  end

endmodule
