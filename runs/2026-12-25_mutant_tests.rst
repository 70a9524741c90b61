Tests for the surviving mutants
===============================

The whole sign-off runs of commit de561ce left nine mutants that no bench caught: slice 7, 17, 29 and 90,
and top 9, 14, 21, 97 and 104. Each is now written as a patch in ``tests/cases/mutants`` that changes a
copy of the RTL the way the mutant does, and ``scripts/mutant_tests.sh`` (``make mutant-tests``, a CI step)
builds the bench that the patch names on that copy and requires either a failure with the patch's message
or, for a mutant listed as surviving, a pass. A patch changes every instance of its module, where the draw
changes one instance; top 21's patch changes only slice 2's copy, as the draw does. Top 14 has a second
patch, a variant that the draw did not pick (below).

Output trace
------------

To see which mutants change anything at the block's ports, the sign-off's own mutated netlists of the slice
and the top were simulated with the testbench of commit de561ce, extended for this trial only by a dump of
every output of ``gpf_top`` in every cycle. Each of the twelve runs was compared with the run without a
mutant:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First difference at the ports
   * - top 9, 14, 21, 104; slice 29, 90
     - none in any run
   * - top 97
     - in eight runs, first ``fd_valid`` and ``fd_tag``: a done transfer moves to another cycle
   * - slice 7
     - in six runs, first a slice's ``rready``
   * - slice 17
     - in eight runs, first ``out_s0_valid``: a pair moves to another cycle

Every run passes with these mutants in, since the bench checks each pair, count and done transfer but not
its cycle.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check
     - Bench
   * - top 14, variant
     - ``corners`` first holds each slice's ``arready`` at 0 for 240 cycles from its first edge burst while
       every lane has sixteen property lines of its own, one gather each and each in a set of its own, so
       that every miss request queue fills and waits without a pop; each such line must be read exactly
       once. It prints ``FIGURE queue_hold_lanes_full 16``, counted at the ports: in every lane of every
       slice the twelfth line arrived at least 157 cycles before ``arready`` rose
     - testbench
   * - top 21
     - ``config_refused`` ends by changing ``AXI_ATTR`` ten times with ``ENABLE`` at 0 while twelve vertices
       of 256 edges on lines of their own keep all four slices reading; no slice may present the old value
       in or after the cycle in which any slice presents the new one. A slice that switched two edges early
       would have met another slice's request in 9 or 10 of the ten switches
       (``FIGURE attribute_switch_exposed_sK``)
     - testbench
   * - slice 17
     - a lookup of the line that starts to drain, in stage 2 in the start cycle, puts its pair into the
       pair FIFO in that cycle, for both ways (coverage points for each way)
     - lane unit bench
   * - top 104
     - the walk step rule in both directions: the walk never waits with two free pair FIFO entries, nor
       with one while stage 2 holds no lookup that can push, with "can push" computed from the lane's
       state by the specification's definition; a directed case puts a held lookup of the other way
       beside the walk's last step
     - lane unit bench
   * - slice 90
     - after every clock edge with the lane's reset low, every valid flag, both counts and the way state
       read 0, and the reset in traffic now starts as stage 2 takes a lookup
     - lane unit bench

The lane unit bench reads the lane's state, which a sign-off bench may not, so sign-off's own mutant
check still counts 17, 90 and 104 as survivors.

Top 14 as drawn loses bit 2 of the count in the compare of entry 3 only (the mutated netlist compares
``{0, count[1:0]}`` with 3). With the queue's depth of 4 the count never reaches 7, the only value at which
that compare changes, so read from the RTL (not proved) the drawn mutant changes nothing. The first patch,
which changed every entry's compare, was caught by the new check of ``corners``: with bit 2 lost, entry 0's
compare holds at a count of 4, and a full queue without a pop writes over its head. That patch is kept as a
variant; the drawn form is kept as a second patch, listed as surviving. A build of the testbench with the
variant in slice 1, lane 1 alone (the draw's instance, made for this trial only) failed in ``corners`` with
"axi_s1: property line 18c0564e4 read 2 times, though a single gather needs it".

Still surviving
---------------

- Top 14, as drawn: see above.
- Slice 29 (``s3_next_last`` loads in every cycle): the flag reaches only the queue bank's write data, which
  is written only with ``s3_valid``, and ``s3_valid`` rises only after an edge that also loads the flag in
  the design as written. Read from the RTL, not proved; the trace shows no difference.
- Top 9 (the slot's error flag is not cleared at allocation): the flag is read only for a slot whose ready
  flag is set, and the beat that sets ready writes the flag. Read from the RTL, not proved; the trace shows
  no difference.
- Top 97: the sign-off's mutated netlist holds the value that keeps ``offer_valid`` at 0, so an offer lasts
  one cycle whether its delta was taken or not (the earlier record read this mutant as one that might not
  change the logic, which was wrong). A dropped offer is found again by the search, since its counter stays
  nonzero, so only the cycle of a delta and of its done transfer moves.
- Slice 7 (the edge dispatch's second pick needs a credit of 3): with a credit of exactly 2 a lane is handed
  one word instead of two in that cycle, so a pair moves by a cycle.

The specification fixes no cycle for a pair, a delta or a done transfer that a black-box bench could check
for 7 and 97, and no unit bench of the edge dispatch or the output merger exists.

Results
-------

``make mutant-tests`` on the checkout of the commit that adds this record, 3.6 minutes at three mutants at a
time (each top bench built at -O0)::

  mutant-tests: slice_07_second_pick_credit: survives, as listed
  mutant-tests: slice_17_start_hit_way0: caught, ERROR cycle 1109: lookup of vertex 00320600 not taken as a draining hit in the start cycle of way 0 of set 12
  mutant-tests: slice_29_next_last_every_cycle: survives, as listed
  mutant-tests: slice_90_s3_valid_reset: caught, ERROR cycle 93554: not cleared after a reset edge: stage 3
  mutant-tests: top_09_slot_error_clear: survives, as listed
  mutant-tests: top_104_start_lookup: caught, ERROR cycle 6491: walk waits with one free pair FIFO entry while stage 2 holds no lookup that can push (...)
  mutant-tests: top_14_miss_queue_count: survives, as listed
  mutant-tests: top_14_variant_entry0_count: caught, [512.785 ns] check failed: axi_s0: property line 18c0e1a7c read 2 times, though a single gather needs it
  mutant-tests: top_21_config_copy_load: caught, [2492.945 ns] check failed: attribute switch: axi_s1 presented the old AXI_ATTR 36 in cycle 2739, axi_s2 the new 49 already in cycle 2739
  mutant-tests: top_97_offer_hold: survives, as listed
  mutant-tests: 10 mutants, 5 caught, 5 listed as surviving, 0 missed

Before the new checks the same script reported the four lane patches as misses ("the bench passes with
the mutant in").

Sign-off's function checks on commit 4663b9d, which holds the new checks, with the layouts of commit
430f4ab (``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants,gatesim,power -j 4``,
SIGNOFF PARTIAL, as ``--only`` leaves the layout checks out):

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Survivors
     - Power
   * - gpf_slice
     - 7 passed (mutants: all 90.0%, control 85.0%, as before)
     - 7, 17, 29, 90
     - 74.185 mW
   * - gpf_top
     - 7 passed
     - 9, 14, 97, 104 (21 is caught)
     - 320.22 mW

On the kit-update ECO's layouts, ``signoff run signoff/NAME.toml --only bench,gatesim,power -j 4`` on the
same commit passed all three checks on both levels (gpf_slice-eco 74.694 mW, gpf_top-eco 322.44 mW, the
figures of the whole ECO runs).

The twelve runs of the testbench took 7.7 s together, built at -O1 as sign-off builds them. The ``corners``
run now draws other random graphs after its new rounds, and still passes.
