Lane rules review: the pipeline model against each other reading
==================================================================

The review of the lane's staging register, its two-entry pair FIFO input and
the drain-start rules found places where the earlier text allowed a second
reading, and the specification now states one rule for each (design review,
cases U1 to U11). The pipeline model of commit 209b089 already followed the
stated rule in every one of these places. It cleared the tag and the list head
of a way when the way became free. A stale tag therefore reached stage 2 only
in the cycle in which its way was freed, and an allocation found an empty head
in either reading of U5, so that reading could not fail.

The model now leaves the miss table and the list heads uncleared, as the lane
does. Both start undefined, and a freed way keeps its old tag and head.
Two checks were added. A draining hit must not stall while the pair FIFO had a
free entry at the start of the cycle, and the walk must step whenever the FIFO
had two. Two covers show the new cases are reached: a lookup of the old line
of a free way, and an allocation while the old head of its way names a slot in
use.

Each wrong reading was then planted in a copy of the model under ``build/``,
one at a time, and checked with one thread. Each failed within 2 s. The copies
are not kept.

Model runs
----------

``make model`` with four threads::

  model gpf_messages: pass in 25 s (734246 states, 3254436 rules fired in 25s.)
  model gpf_lane_pipeline: pass in 244 s (1063593 states, 17326248 rules fired in 244s.)

.. list-table::
   :header-rows: 1

   * - Pipeline model
     - States
     - Rules fired
     - Time (s)
   * - commit 209b089, tags and heads cleared when a way is freed
     - 621,193
     - 11,159,982
     - 158
   * - stale tags and heads, two new checks and two covers
     - 1,063,593
     - 17,326,248
     - 244

The first row is taken from the message of commit 72cc6e4 and was not run
again. Every cover is hit. The limit of ``make model`` was raised from 300 s to 600 s, because
the pipeline model took 270 s with three threads.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 10 24 36 30

   * - Finding
     - Covered by
     - Planted reading
     - Result
   * - 1 (U1)
     - pipeline model, lane bench case a (passes, one race in twelve tries)
     - the drained way is freed one edge after its last push
     - fails, "draining hit without its line" after 2,736 states (the gather
       of A hits with no line loaded). With that check off, "draining hit
       took another line's word" after 20,670 states: A's last push and B's
       start from the drain bus in one cycle, the gather of A in stage 1,
       then a hit on A reading B from the line register
   * - 2 (U2)
     - pipeline model (stale tags added)
     - a tag match counts on a free way
     - fails, "merge onto a way that is not pending" after 7,012 states: A
       drains, its way is freed with tag A, the next gather of A merges into
       the free way. The model of commit 209b089 fails the same way through
       the tag read in the freeing cycle
   * - 3 (U3)
     - lane bench case b and the probe of ``fill_ready`` against the
       staging register, ``+test=drain_race``
     - outside the model, which offers a line only into an empty staging
       register
     - lane bench stops in case b, see below
   * - 4 (U4)
     - pipeline model, lane bench case c and the probe of pushes against
       free entries
     - room tested at the queue-bank read, push a cycle later
     - fails, "pair FIFO overflow" after 10,246 states: room tested with the
       FIFO empty, then the walk and a draining hit push into one free entry
   * - 4 (U4)
     - pipeline model
     - slot freed at the read, its word read again at the push
     - fails, "each slot is free or used once" after 5,200 states: the walk
       frees its last slot at the read and an allocating gather takes it
       before the push
   * - 5 (U5)
     - pipeline model (stale heads added)
     - an allocating waiter is linked to the old head of its way
     - fails, "lists hold only their own waiters" after 6,972 states: A
       drains from slot 0, A allocates again into the same way and slot 0,
       and the new waiter links to itself through the stale head. The model
       of commit 209b089 with the same plant passes (621,193 states, 303 s
       on one thread)
   * - 6(c) (U6)
     - pipeline model
     - the head is read in the cycle after the start
     - fails, "walk waits with two free entries" after 907 states, in the
       cycle after the start with the FIFO empty
   * - 6(a, b, d) (U6)
     - ``+test=workload``, lane bench figures
     - not planted, throughput only
     - not run here
   * - 7 (U7)
     - pipeline model, lane bench case d
     - the walk takes the last free entry when it did not push in the
       previous cycle and its waiter is not the last
     - fails, "draining hit waits for the walk" after 18,248 states: FIFO at
       two of three, a hit in stage 2 and the walk at its second of three
       waiters
   * - 8 (U8)
     - ``+test=core_reset`` with the probes that count lines and pairs since
       reset against requests, lane bench case e
     - outside the model, which has no reset
     - case e passes only with the assertion of U3 removed, see below
   * - 9 (U9)
     - reset-value probes in ``+test=core_reset`` and ``+test=first_cycle``,
       lane bench case e, four-state reset simulation
     - outside the model, which has no reset
     - case e passes only with the assertion of U3 removed, see below
   * - 10
     - the Verification section's paragraphs on the pipeline model
     - not a rule of the lane
     - text updated
   * - 11, pop (U10)
     - pipeline model, probe of pushes against free entries
     - free entries counted after the merger's pop
     - fails, "pair FIFO overflow" after 5,079 states: FIFO at two of three
       with a pop, the walk's last push and a draining hit in one cycle
   * - 11, error gathers and flag (U10)
     - lane bench case f, ``+test=errors``
     - outside the model, which has no errors
     - case f passes only with the assertion of U3 removed, see below

For finding 11 the review saw no fault in either reading. The model's pair
FIFO takes no more pushes than it had free entries at the start of the cycle,
so a lane that counts the pop fails against it. A FIFO that passed a write
through on a pop would have accepted the same sequence.

Lane unit bench
---------------

The lane unit bench was built with the same command as ``make lane-bench``
but three build jobs, with the model's plants running beside it. It built in
12 s and stopped after 0.4 s of run time, in case b (two lines returned back
to back while a third walks)::

  case a: 1 gathers in stage 1 at a staged start, 1 allocated again
  [49635000] %Error: gpf_lane.sv:619: Assertion failed in gpf_lane_tb.dut.fill_taken: 'assert' failed.

The assertion is the lane's check that a line on the drain bus is taken in
the cycle it appears. The bench's fill buffer offers a line whenever it holds
none on the bus, without waiting for ``fill_ready``, and case b fails unless
the third line waits on the bus. That is the reading of finding 3 that the
rules now exclude, so case b and the bench's drain bus must be rewritten to
the fill buffer's rule before they cover finding 3. Neither is changed here.

With the assertion removed in a copy of the lane under ``build/``, the bench
passes every case, a to f, in 1 s. It counts 32,060 cycles with a line on
the drain bus and ``fill_ready`` at 0, each of which the lane would have
flagged::

  COVER walk_and_lookup_push 1331
  COVER drain_from_staging 6975
  COVER drain_at_last_waiter 7673
  COVER walk_waits_for_hit 1611
  COVER drain_bus_held 32060
  COVER error_line_hits 18
  BENCH PASS

Not covered
-----------

The model still has one set, so the case of finding 1 is reached with stage 2
empty rather than with a held lookup in another set, and the fill buffer's
choice between two lines of a lane is not reached. The first trace of finding
5 links the new waiter to its own slot, and no run showed the stale head
naming a slot of another line, although the cover shows that such
allocations are reached. The model has no reset, no fill or edge errors and
no fill-buffer read, so findings 3, 8, 9 and the error parts of 11 rest on the
benches, and the lane unit bench as committed does not pass. The top-level
testbench runs named above and the probes bound into them were not run for
this record. Claims 6(a), 6(b) and 6(d) are throughput claims that no model
checks.
