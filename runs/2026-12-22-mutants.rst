Mutants of the first passing testbench
======================================

The sign-off mutant check ran on the top with the testbench's ten runs (1,066 s with three cores). It
passed both bars, but six mutants survived:

.. code-block:: text

   survivor 11 (all): rtl/top/gpf_offset_buffer.sv:108: ... stuck at 0 ..., in the logic of u_offset_buffer.slot_error
   survivor 13 (all): rtl/top/gpf_top.sv:652: port_open stuck at 1 in 'done_valid & port_open', in the logic of fd_valid
   survivor 25 (all): rtl/slice/gpf_fill_buffer.sv:89: ... list_count[6] inverted ..., in the logic of ... lists_busy
   survivor 93 (control): rtl/slice/gpf_read_port.sv:193: 'choose_edge | choose_miss' stuck at 1 ..., axi_arprot
   survivor 95 (control): rtl/slice/gpf_output_merger.sv:139: u_slice3.u_output_merger.counting inverted
   survivor 96 (control): rtl/slice/gpf_output_merger.sv:274: the value after 'offer_valid <= 1'b0;' stuck at 0

Each was built from the check's own mutated netlist and run against a stronger bench.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Survivor
     - Test added, or why no port can show it
     - On the mutant
   * - 11
     - The slot's error flag is rewritten by every line written into it and read only behind a ready flag that the same write sets, so a stale value is never read. A slot-wrap case after an offset error stays in as coverage.
     - not caught
   * - 13
     - fd_ready is held low so that fd_valid waits when rst_n falls, and fd_valid must be 0 by the fourth edge.
     - caught
   * - 25
     - All 64 fill slots are held by one lane behind a stalled walk, which stops the fill buffer's clock under the mutant.
     - caught (hang)
   * - 93
     - ENABLE is cleared and AXI_ATTR rewritten while each slice has a request waiting on arready.
     - caught
   * - 95
     - A lone gather on an error property line reaches an idle slice, which the mutant never counts.
     - caught (hang)
   * - 96
     - An offer dropped while cpl_valid is busy is found again, since only a sent delta clears its counter. Only the fd timing changes, which the specification does not bound.
     - not caught

The ten runs take 5.1 s together after the change. The new checks that end in a hang rely on the bench's
6,000-cycle stall limit.

At the slice level the same bench, which reaches each slice as one of four, caught 24 of the 30 mutants of
the first draw (the bar is 26) and 16 of the 20 in control logic, in 819 s. The slice's own unit bench was
therefore added as an extra sign-off bench of the slice, with its look inside the design removed. The
slice's check then passed (441 s), with seven survivors that still want better tests::

  survivor 2 (all): rtl/slice/gpf_edge_buffer.sv:122: u_edge_buffer.read_waited stuck at 0
  survivor 7 (all): rtl/slice/gpf_edge_dispatch.sv:194: bit 0 of a constant inverted in 'queue_credit[lane] >= 5'd2'
  survivor 24 (all): rtl/slice/gpf_lane.sv:377: 'merge_taken || allocate_taken' stuck at 1 ..., s3_next_last
  survivor 26 (all): rtl/slice/gpf_lane.sv:402: g_lane[1].u_lane.way_draining[94] stuck at 0
  survivor 90 (control): rtl/slice/gpf_lane.sv:370: lane_reset_n[0] stuck at 1 in 's3_valid <= 1'b0;'
  survivor 98 (control): rtl/slice/gpf_read_port.sv:109: read_port_reset_n stuck at 1 in '!rst_n', gate_enable
  survivor 105 (control): rtl/slice/gpf_lane.sv:410: g_lane[2].u_lane.drain_start stuck at 0 ..., way_draining

Three of them got directed cases in the slice's unit bench, each seen to fail on its mutant: a hold of
every lane's walk on a draining line with credit withheld, which must read each line once (catches 26 and
105), and a second reset in mid-run after which misses must leave in lane order (catches 98). The other
four show at no port. Survivor 2 delays only when edge lines leave the buffer (3.90 to 3.89 gathers a
cycle). Survivor 7 picks a lane's second word a cycle later, in the same order. Survivor 24 reloads a
register that is read only in the cycle where its value is the same either way. Survivor 90 needs a core
reset shorter than the specified 16 cycles.
