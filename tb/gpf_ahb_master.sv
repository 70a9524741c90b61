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

  // one subordinate on the bus, so HREADY is its own HREADYOUT
  assign hready = hreadyout;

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

endmodule
