Testbench: handshakes, register transfers, resets and the workload's stalls
============================================================================

Four runs were added to the top-level testbench, written from the interface specification: ``toggle``,
``ahb_pipeline``, ``config_refused`` and ``first_cycle``. Every run now counts each AR transfer against
the lines that its accepted vertices need. The Verilator runs of ``tb/bench.sh`` also bind probes into the
design: an assertion that the slices' ``cfg_`` inputs never change while the core is enabled, checks that
the registers behind clock gates read their reset values in the first cycle after each reset, and stall
counts by cause in the ``workload`` run. The figures below come from ``sh tb/bench.sh`` with the
testbench of the commit that adds this record and the RTL of commit f2d8fb5, built with
``MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"`` because the default build had not finished after
half an hour. ``make bench-bad`` ran on the same build.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Run
     - Time (s)
     - Result
     - Note
   * - ``workload``
     - 5.3
     - pass
     - 14.07 gathers a cycle, stall counts below
   * - ``latency``
     - 1.2
     - pass
     - 8 cycles
   * - ``random``
     - 6.0
     - pass
     -
   * - ``interleave``
     - 2.3
     - pass
     -
   * - ``drain_race``
     - 1.3
     - pass
     -
   * - ``credit``
     - 2.6
     - pass
     -
   * - ``core_reset``
     - 1.0
     - fail
     - ``cfg_`` inputs change after ``ENABLE``, once after each of three resets
   * - ``ahb_reset``
     - 2.4
     - pass
     -
   * - ``errors``
     - 1.6
     - pass
     -
   * - ``corners``
     - 7.9
     - pass
     -
   * - ``toggle``
     - 3.3
     - pass
     - 73 offset and 1,579 to 1,742 slice requests, 24 to 62 cycles of each port with ``arvalid`` held
       by ``arready``, 25 with ``fd_valid`` held
   * - ``ahb_pipeline``
     - 2.7
     - pass
     - 857 steps, every read checked
   * - ``config_refused``
     - 1.3
     - fail
     - ``cfg_`` inputs change after ``ENABLE`` in its last case, bases and ``ENABLE`` in one set;
       the refusals on both sides pass
   * - ``first_cycle``
     - 0.5
     - fail
     - ``cfg_`` inputs change after ``ENABLE`` after both core resets; the AHB-Lite write in the first
       cycle after ``hresetn`` lost, idle and in mid-traffic; vertex, AR, R and credit in the first cycle
       pass

``config_refused``, ``core_reset`` and ``first_cycle`` fail. Every other check of these runs passes,
because the probes and the AHB-Lite checks report a miss and let the run go on.

Configuration reaching the slices after ENABLE
----------------------------------------------

A configuration set that carries the bases together with ``ENABLE`` at 1 changes the slices' ``cfg_``
inputs one cycle after the core's copy of ``ENABLE`` has risen::

  [641.095 ns] check failed: u_slice0 cfg_ inputs changed from 0000000000000000000018 to
  15a800052031800000002b while the core is enabled

The register interface applies such a set's bases in the same cycle as ``ENABLE``, and the copy that
drives the slices loads on the registered ``cfg_update`` one cycle later. This happens after every core
reset, when the ``hclk`` side sends the whole configuration again with ``ENABLE`` at 1 (three times in
``core_reset`` and twice in ``first_cycle``), and when software writes the bases and ``CTRL`` back to
back (the last case of ``config_refused``). No command reaches a slice in that cycle, since ``fi_ready``
opens later, so no wrong address was seen. The slice's ports are specified static while enabled,
however, and per-slice configuration copies would widen the window. The core's ``ENABLE`` must follow the
slices' copy, or that copy must load in the same cycle as the core's.

First AHB-Lite transfer after hresetn
-------------------------------------

A write in the first ``hclk`` cycle with ``hresetn`` at 1 has no effect, with the core idle and in
mid-traffic::

  [786.550 ns] check failed: AHB step 1 (AHB_READ at 038): read 00000000, expected 00000001

The ``hclk`` half of the register interface is held in reset by the output of its two-flop reset
synchronizer, which rises after the second ``hclk`` edge, so the address phases of the first two edges
are dropped. A read there still returns the right value because the read data register has no reset,
which is why ``ahb_reset``, whose first access reads ``ID``, passes. The interface specification, in the
section on the first cycle after a reset, requires that first address phase to work.

Stalls in the workload
----------------------

Each lane's stage-2 slot is counted once per cycle over the 1,500-cycle steady window: a lookup decided,
a stall with its cause, or an empty stage 2. An empty stage 2 is split by the state of the lane's input
queue: refilling after it ran dry (``dispatch_refill``), a word picked but not yet written
(``dispatch_pick``), the dispatch's two line registers held by other lanes' words
(``dispatch_other_lanes``), or no edge line at the dispatch (``edge_line_wait``). The counts add up to
the 24,000 lane cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Lane cycles
     - All lanes
     - Share
     - Note
   * - lookup
     - 20,423
     - 85.1%
     - 0.851 per lane and cycle
   * - queue_slot_full
     - 895
     - 3.7%
     - lane 1 of each slice only: 225, 245, 200, 225
   * - dispatch_refill
     - 1,956
     - 8.2%
     - lanes 0, 2 and 3
   * - dispatch_pick
     - 465
     - 1.9%
     - lanes 0, 2 and 3
   * - dispatch_other_lanes
     - 153
     - 0.6%
     - lanes 0, 2 and 3
   * - edge_line_wait
     - 108
     - 0.5%
     - lanes 0, 2 and 3
   * - both_ways_busy, miss_queue_full, pair_fifo_full, stage2_other, merger_credit
     - 0
     - 0%
     -

In each slice one lane, lane 1, runs out of queue-bank slots in 200 to 245 of the 1,500 cycles. Its input
queue then fills and holds the dispatch's line registers, and the other three lanes of the slice run dry
for almost exactly as many cycles (226 against 225 in slice 0), so all four lanes look up in lockstep
(1,274 or 1,275 lookups each in slice 0). Queue-bank slots are therefore the one cause that matters, and
the shared dispatch multiplies it by the lane count. Both ways busy, a full miss request queue, a full
pair FIFO and output credit never stall a lane. The edge path is not the limit: each slice's R channel
carries 0.28 beats a cycle, ``rready`` is low in 4 to 5% of the cycles, and the edge buffer's port goes
to a write instead of a waiting read in 5 to 6%.

The stage-2 rate over the window is 0.851 lookups per lane and cycle, against 0.879 from the pairs that
leave the block (``FIGURE gathers_per_cycle 14.07``). The two windows differ by the waiters held in the
queue banks.

Not covered
-----------

The sign-off bench may not reach inside the design and runs on netlists, so it has none of the probes,
and its ``core_reset`` run passes. The four new runs are not in the sign-off bench, which holds twelve runs
at most and has ten. The reset-value probes have no bad case yet. ``make bench-bad`` covers the AR
ledger, the AHB-Lite read check and the first-cycle credit check.
