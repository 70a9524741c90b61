module gpf_axi_memory #(
  parameter int PORT = 0,
  parameter int ID_WIDTH = 6,
  parameter int SEED = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                arvalid,
  output logic                arready,
  input  logic [39:0]         araddr,
  input  logic [ID_WIDTH-1:0] arid,
  input  logic [7:0]          arlen,
  input  logic [2:0]          arsize,
  input  logic [1:0]          arburst,
  input  logic [3:0]          arcache,
  input  logic [2:0]          arprot,
  output logic                rvalid,
  input  logic                rready,
  output logic [511:0]        rdata,
  output logic [ID_WIDTH-1:0] rid,
  output logic [1:0]          rresp,
  output logic                rlast
);

  import gpf_ref_model::*;
  import gpf_tb_pkg::*;

  typedef struct {
    bit [39:0]         address;
    bit [ID_WIDTH-1:0] id;
    int                length;
    int                beat;
    longint            due;
  } request_t;

  request_t pending[$];
  request_t current;
  bit busy;
  bit held;
  bit [39:0] held_address;
  bit [ID_WIDTH-1:0] held_id;
  bit [7:0] held_length;
  bit [6:0] held_attributes;
  bit drive_arready;
  bit drive_rvalid;
  bit [511:0] drive_rdata;
  bit [ID_WIDTH-1:0] drive_rid;
  bit [1:0] drive_rresp;
  bit drive_rlast;
  random_source random;
  memory_port_settings settings;
  string name;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    busy = 0;
    held = 0;
    drive_arready = 0;
    drive_rvalid = 0;
    drive_rdata = '0;
    drive_rid = '0;
    drive_rresp = 2'b00;
    drive_rlast = 0;
    random = new(64'(SEED) * 1000 + 64'(PORT));
    name = (PORT == 0) ? "axi_off" : $sformatf("axi_s%0d", PORT - 1);
  end

  function automatic void check_request();
    bit [40:0] last_byte;
    int region;
    if (arsize != 3'b110) fail($sformatf("%s arsize %0d, expected 64 bytes (6)", name, arsize));
    if (arburst != 2'b01) fail($sformatf("%s arburst %0d, expected INCR", name, arburst));
    if ((arcache != settings.arcache || arprot != settings.arprot)
        && !(settings.attribute_change && arcache == settings.arcache_before && arprot == settings.arprot_before)) begin
      fail($sformatf("%s arcache %h arprot %h, programmed %h %h", name, arcache, arprot, settings.arcache, settings.arprot));
    end
    if (araddr[5:0] != 0) fail($sformatf("%s araddr %h is not line aligned", name, araddr));
    last_byte = 41'(araddr) + 41'(arlen) * 64 + 63;
    if (last_byte[40:12] != 29'(araddr[39:12])) fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", name, araddr, arlen + 1));
    region = memory.region_of(araddr);
    if (PORT == 0 && region != 1) fail($sformatf("%s reads %h, outside the offset array", name, araddr));
    if (PORT != 0 && region != 2 && region != 3) fail($sformatf("%s reads %h, outside the edge and property arrays", name, araddr));
    if (PORT != 0 && region == 3 && arlen != 0) fail($sformatf("%s property read at %h has %0d beats", name, araddr, arlen + 1));
  endfunction

  function automatic int draw_latency(bit [39:0] address);
    line_address_t line;
    line = line_address_t'(address >> 6);
    if (settings.line_latency.exists(line)) return settings.line_latency[line];
    return int'(random.range(settings.latency_min, settings.latency_max));
  endfunction

  // oldest request of each id only, earliest due time first
  function automatic int choose_next();
    int best;
    bit seen[bit [ID_WIDTH-1:0]];
    best = -1;
    for (int i = 0; i < pending.size(); i++) begin
      if (seen.exists(pending[i].id)) continue;
      seen[pending[i].id] = 1;
      if (pending[i].due > longint'(cycle)) continue;
      if (best < 0 || pending[i].due < pending[best].due) best = i;
    end
    return best;
  endfunction

  function automatic void present_beat();
    line_address_t line;
    line = line_address_t'((current.address + 40'(64 * current.beat)) >> 6);
    drive_rvalid = 1;
    drive_rdata = memory.line_at(line);
    drive_rid = current.id;
    drive_rlast = (current.beat == current.length);
    if (memory.is_error_line(line)) drive_rresp = random.chance(50) ? 2'b10 : 2'b11;
    else drive_rresp = random.chance(settings.exokay_percent) ? 2'b01 : 2'b00;
  endfunction

  always @(posedge clk) begin
    if (bench_ready) begin
      settings = memory_port[PORT];

      if (!rst_n) begin
        pending.delete();
        busy = 0;
        held = 0;
        drive_arready = 0;
        drive_rvalid = 0;
        settings.outstanding = 0;
        if (arvalid) fail($sformatf("%s arvalid high while the core is in reset", name));
        if (rready) fail($sformatf("%s rready high while the core is in reset", name));
      end else begin

        // address channel
        if (held) begin
          if (!arvalid) fail($sformatf("%s arvalid dropped before arready", name));
          else if (araddr != held_address || arid != held_id || arlen != held_length || {arcache, arprot} != held_attributes) begin
            fail($sformatf("%s request changed while waiting for arready", name));
          end
        end
        if (arvalid && !held) begin
          check_request();
          if (!settings.request_cycle.exists(line_address_t'(araddr >> 6))) begin
            settings.request_cycle[line_address_t'(araddr >> 6)] = longint'(cycle);
          end
        end
        held = arvalid && !drive_arready;
        held_address = araddr;
        held_id = arid;
        held_length = arlen;
        held_attributes = {arcache, arprot};
        if (arvalid && drive_arready) begin
          request_t request;
          string reason;
          if (break_case == "ledger" && PORT == 1 && settings.requests == 0) void'(ledger.take_request(PORT, araddr, int'(arlen)));
          reason = ledger.take_request(PORT, araddr, int'(arlen));
          if (reason != "") fail($sformatf("%s: %s", name, reason));
          request.address = araddr;
          request.id = arid;
          request.length = int'(arlen);
          request.beat = 0;
          request.due = longint'(cycle) + longint'(draw_latency(araddr));
          pending.push_back(request);
          settings.requests++;
          settings.outstanding++;
          if (settings.hold_cycles > 0 && settings.hold_start < 0 && memory.region_of(araddr) == 2) begin
            settings.hold_start = longint'(cycle);
            settings.hold_end = longint'(cycle) + longint'(settings.hold_cycles);
          end
        end

        // data channel
        if (drive_rvalid && rready) begin
          line_address_t line;
          line = line_address_t'((current.address + 40'(64 * current.beat)) >> 6);
          settings.beats++;
          settings.beat_cycle[line] = longint'(cycle);
          ledger.take_beat(PORT, line);
          if (drive_rresp[1]) begin
            settings.error_beats++;
            model.axi_error(PORT, line);
          end
          drive_rvalid = 0;
          if (current.beat == current.length) begin
            busy = 0;
            settings.outstanding--;
          end else begin
            current.beat++;
          end
        end
        if (!drive_rvalid) begin
          if (!busy) begin
            int index;
            index = choose_next();
            if (index >= 0) begin
              current = pending[index];
              pending.delete(index);
              busy = 1;
            end
          end
          if (busy && !random.chance(settings.gap_percent)) present_beat();
        end
        // the phase slips every 97 cycles, so that requests meet arready at 0 as well as at 1
        if (settings.arready_toggle) drive_arready = (cycle % 97 == 0) ? drive_arready : !drive_arready;
        else drive_arready = random.chance(settings.arready_percent);
        // arready held low for hold_cycles from the first edge burst taken
        if (settings.hold_start >= 0 && longint'(cycle) < settings.hold_end) drive_arready = 0;
      end
    end
  end

  always @(negedge clk) begin
    arready <= drive_arready && rst_n;
    rvalid <= drive_rvalid && rst_n;
    rdata <= drive_rdata;
    rid <= drive_rid;
    rresp <= drive_rresp;
    rlast <= drive_rlast;
  end

endmodule
