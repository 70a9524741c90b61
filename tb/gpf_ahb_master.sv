module gpf_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import gpf_tb_pkg::*;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // HREADY of the bus is this slave's HREADYOUT, except while another slave owns the data phase
  logic other_data_phase = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_data_phase ? other_ready : hreadyout;

  // one transfer; starts at the current time when immediate is set (the caller is just after a falling
  // edge), else at the next falling edge; error reports an ERROR response
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                          input bit immediate, output bit [31:0] read_data, output bit error);
    int waits;
    bit error_first;
    if (!immediate) @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;

    // address phase
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!hready && waits < 64);
    if (!hready) fail($sformatf("AHB address phase at %03h not taken in 64 cycles", address));

    // data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    waits = 0;
    error = 0;
    error_first = 0;
    forever begin
      @(posedge hclk);
      if (hresp) error = 1;
      if (hreadyout) begin
        if (error && !(error_first && hresp)) fail($sformatf("AHB ERROR response at %03h is not the two-cycle response", address));
        break;
      end
      if (hresp) error_first = 1;
      if (!hresp) waits++;
      if (waits > 16) begin
        fail($sformatf("AHB transfer at %03h held for more than 16 wait states", address));
        break;
      end
    end
    read_data = hrdata;
    if (waits != 0) fail($sformatf("AHB transfer at %03h took %0d wait states, expected none", address, waits));
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    transfer(1'b1, address, data, 3'b010, 1'b0, unused, error);
    if (error) fail($sformatf("AHB write of %08h to %03h gave ERROR", data, address));
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    transfer(1'b0, address, 32'h0, 3'b010, 1'b0, data, error);
    if (error) fail($sformatf("AHB read of %03h gave ERROR", address));
  endtask

  task automatic read_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  // the end of a data phase of this slave: OKAY with no wait state, or the two-cycle ERROR where expected.
  // A miss here lets the sequence go on, so that the steps after it are still checked.
  function automatic void finish_step(ahb_step_t step, int index, bit error_first, int low_cycles, bit [31:0] read_data,
                                      bit response);
    string what;
    what = $sformatf("AHB step %0d (%s at %03h)", index, step.kind.name(), step.address);
    if (step.kind == AHB_IDLE) begin
      if (low_cycles != 0 || response) record_failure($sformatf("%s: IDLE got %0d wait states or ERROR", what, low_cycles));
      return;
    end
    if (step.error) begin
      if (!(error_first && response && low_cycles == 1)) record_failure($sformatf("%s: expected the two-cycle ERROR response", what));
      return;
    end
    if (low_cycles != 0 || response) record_failure($sformatf("%s: %0d wait states, hresp %0d, expected OKAY at once", what, low_cycles, response));
    else if (step.kind == AHB_READ && (read_data & step.mask) != (step.data & step.mask)) begin
      record_failure($sformatf("%s: read %08h, expected %08h (mask %08h)", what, read_data, step.data, step.mask));
    end
  endfunction

  // a pipelined sequence: each address phase overlaps the data phase of the step before. The bus is
  // sampled just ahead of each rising edge, so that a register updated on that edge is not read early.
  // With immediate set the caller is just after a falling edge, and the first address phase starts there.
  task automatic run_steps(input ahb_step_t steps[$], input bit immediate = 0);
    ahb_step_t data_step;
    bit data_active;
    bit data_ours;
    bit error_first;
    bit sample_ready;
    bit sample_response;
    bit [31:0] sample_data;
    int index;
    int data_index;
    int waits_left;
    int low_cycles;
    data_active = 0;
    data_ours = 0;
    index = 0;
    data_index = 0;
    waits_left = 0;
    low_cycles = 0;
    error_first = 0;
    if (!immediate) @(negedge hclk);
    while (index < steps.size() || data_active) begin

      // address phase
      if (index < steps.size()) begin
        haddr = steps[index].address;
        hsize = steps[index].size;
        hwrite = steps[index].kind == AHB_WRITE || (steps[index].kind == AHB_OTHER && steps[index].data[0]);
        hsel = steps[index].kind == AHB_READ || steps[index].kind == AHB_WRITE
               || (steps[index].kind == AHB_IDLE && steps[index].selected);
        htrans = (steps[index].kind == AHB_IDLE) ? 2'b00 : (steps[index].sequential ? 2'b11 : 2'b10);
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end

      // data phase; write data of other slaves and of IDLE phases is a pattern that no step expects
      other_data_phase = data_active && !data_ours;
      other_ready = !(other_data_phase && waits_left > 0);
      if (data_active && data_ours && data_step.kind == AHB_WRITE) hwdata = data_step.data;
      else hwdata = 32'hbad0_0000 | 32'(index);

      #1.2;
      sample_ready = hready;
      sample_response = hresp;
      sample_data = hrdata;
      @(posedge hclk);
      if (data_active && data_ours && !sample_ready) begin
        low_cycles++;
        if (sample_response && low_cycles == 1) error_first = 1;
        if (low_cycles > 16) begin
          fail($sformatf("AHB step %0d at %03h held for 16 cycles", data_index, data_step.address));
          break;
        end
      end
      if (sample_ready) begin
        if (data_active && data_ours) finish_step(data_step, data_index, error_first, low_cycles, sample_data, sample_response);
        data_active = 0;
        if (index < steps.size()) begin
          data_step = steps[index];
          data_index = index;
          data_ours = data_step.kind != AHB_OTHER;
          data_active = data_step.kind != AHB_IDLE || data_step.selected;
          waits_left = data_step.waits;
          low_cycles = 0;
          error_first = 0;
          index++;
        end
      end else if (other_data_phase) begin
        waits_left--;
      end
      @(negedge hclk);
    end
    hsel = 1'b0;
    htrans = 2'b00;
    other_data_phase = 1'b0;
    other_ready = 1'b1;
  endtask

endmodule
