`timescale 1ps / 1ps

module gpf_offset_buffer_tb;

  localparam int CLK_HALF = 455;
  localparam int BEATS = 4000;
  localparam int WATCHDOG_CYCLES = 60000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         r_valid = 1'b0;
  logic         r_ready;
  logic [511:0] r_data = '0;
  logic [5:0]   r_id = '0;
  logic         r_error = 1'b0;
  logic         bypass_valid;
  logic [5:0]   bypass_id;
  logic         bypass_last;
  logic         bypass_error;
  logic [511:0] bypass_data;
  logic [63:0]  slot_ready;
  logic [63:0]  slot_error;
  logic         read_request = 1'b0;
  logic [5:0]   read_slot = '0;
  logic         read_grant;
  logic [511:0] read_data;
  logic         busy;

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int sent = 0;
  int written = 0;
  int reads_granted = 0;
  int ready_low_cycles = 0;
  int skid_used_cycles = 0;
  int request_waits = 0;
  int valid_percent = 100;
  int request_percent = 50;
  bit ignore_ready = 1'b0;

  logic [511:0] sent_data [$];
  logic [5:0]   sent_id [$];
  logic         sent_error [$];
  logic [511:0] slot_line [64];
  logic         slot_line_error [64];
  bit           slot_written [64];
  bit           beat_done = 1'b0;
  bit           grant_done = 1'b0;
  bit           read_back_valid = 1'b0;
  logic [511:0] read_back_line;

  gpf_offset_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .r_id(r_id),
    .r_error(r_error),
    .r_last(1'b1),
    .alloc_armed(1'b0),
    .alloc_valid(1'b0),
    .alloc_slot(6'd0),
    .alloc_two_beat(1'b0),
    .bypass_valid(bypass_valid),
    .bypass_id(bypass_id),
    .bypass_last(bypass_last),
    .bypass_error(bypass_error),
    .bypass_data(bypass_data),
    .slot_ready(slot_ready),
    .slot_error(slot_error),
    .read_request(read_request),
    .read_slot(read_slot),
    .read_grant(read_grant),
    .read_data(read_data),
    .busy(busy)
  );

  always #(CLK_HALF) clk = !clk;

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom;
    end
    return line;
  endfunction

  // rising edge: handshakes, writes and grants as the design sees them before the edge
  always @(posedge clk) begin
    beat_done = 1'b0;
    grant_done = 1'b0;
    if (rst_n) begin
      cycle++;
      if (!r_ready) begin
        ready_low_cycles++;
      end
      if (dut.skid_count != 2'd0) begin
        skid_used_cycles++;
      end
      expect_true(dut.skid_count <= 2'd2, "skid buffer holds more than two beats");
      expect_true(dut.lines_held == (dut.hold_valid || dut.skid_count != 2'd0), "gate's copy of the held lines differs");

      // the bad case +ignore_ready sends a beat at every edge of valid, which must fail the bench
      if (r_valid && (r_ready || ignore_ready)) begin
        sent_data.push_back(r_data);
        sent_id.push_back(r_id);
        sent_error.push_back(r_error);
        sent++;
        beat_done = 1'b1;
      end

      // the r register writes its beats in arrival order, each to the slot of its id
      if (dut.write_now) begin
        if (sent_data.size() == 0) begin
          expect_true(1'b0, "line written with no beat sent");
        end else begin
          expect_true(bypass_valid && bypass_id == sent_id[0] && bypass_data == sent_data[0]
                      && bypass_error == sent_error[0], $sformatf("beat %0d written out of order or changed", written));
          slot_line[sent_id[0]] = sent_data[0];
          slot_line_error[sent_id[0]] = sent_error[0];
          slot_written[sent_id[0]] = 1'b1;
          void'(sent_data.pop_front());
          void'(sent_id.pop_front());
          void'(sent_error.pop_front());
          written++;
        end
      end

      // a granted read returns the slot as written before this edge
      expect_true(!(read_grant && dut.write_now), "read granted in the cycle of a write");
      if (read_back_valid) begin
        expect_true(read_data == read_back_line, $sformatf("read of slot returned stale data at grant %0d", reads_granted));
      end
      read_back_valid = 1'b0;
      if (read_request && read_grant) begin
        read_back_valid = 1'b1;
        read_back_line = slot_line[read_slot];
        reads_granted++;
        grant_done = 1'b1;
        request_waits = 0;
      end else if (read_request) begin
        request_waits++;
        expect_true(request_waits <= 1, "read request waited more than one cycle");
      end
    end
  end

  // falling edge: the r source holds a beat until it is taken, and the reader holds or drops its request
  always @(negedge clk) begin
    if (!rst_n) begin
      r_valid = 1'b0;
      read_request = 1'b0;
    end else begin
      if (!r_valid || beat_done) begin
        if (sent + int'(r_valid && !beat_done) < BEATS && ($urandom % 100) < valid_percent) begin
          r_valid = 1'b1;
          r_data = random_line();
          r_id = 6'($urandom % 64);
          r_error = ($urandom % 8) == 0;
        end else begin
          r_valid = 1'b0;
        end
      end
      if (!read_request || grant_done || ($urandom % 8) == 0) begin
        read_request = 1'b0;
        request_waits = 0;
        read_slot = 6'($urandom % 64);
        if (slot_written[read_slot] && ($urandom % 100) < request_percent) begin
          read_request = 1'b1;
        end
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL (watchdog, %0d beats sent, %0d written)", sent, written);
      $finish;
    end
  end

  initial begin
    int seed;
    for (int slot = 0; slot < 64; slot++) begin
      slot_written[slot] = 1'b0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    ignore_ready = $test$plusargs("ignore_ready");
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    // bursts of beats against frequent reads, then sparse beats that let the clock stop between them
    wait (sent >= BEATS / 2);
    valid_percent = 10;
    request_percent = 5;
    wait (sent >= BEATS);
    wait (!busy && sent_data.size() == 0);
    repeat (4) @(negedge clk);

    // every slot reads back what was written last
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_written[slot]) begin
        expect_true(slot_ready[slot], $sformatf("slot %0d written but not ready", slot));
        expect_true(slot_error[slot] == slot_line_error[slot], $sformatf("slot %0d error flag", slot));
      end
    end
    $display("beats %0d, written %0d, reads %0d, cycles with rready low %0d, with a beat in the skid buffer %0d",
             sent, written, reads_granted, ready_low_cycles, skid_used_cycles);
    expect_true(written == BEATS, "not every beat was written");
    expect_true(ready_low_cycles > 0 && skid_used_cycles > 0, "rready never fell or the skid buffer was never used");
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
