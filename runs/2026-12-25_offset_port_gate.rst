Offset port R data behind a gate, and the whole sign-off runs of the new top
=============================================================================

The top's idle standard-cell share read 15.62% against the specification's 15% (``make -k targets
TARGET_STAGE=final`` on the layouts of commit 430f4ab), with 3.054 mW idle of 19.550 mW at full load. Of
the top's 9,218 flops, 700 on ``clk`` had no clock gate between them and the clock pin, and 512 of those
were the offset port's R data registers, which sampled the pins at every edge whether a read was open or
not. Their clock pins and the leaf buffers that drive them made most of the idle sequential power
(1.009 mW).

Change
------

The R data, ID, last flag and response port registers now sit behind a clock gate of their own. Its
enable is a flag registered from a count of the beats of allocated reads not yet sampled: the count rises
by one or two when the reader allocates a line, which happens in the cycle before the AR request is
loaded, and falls by one at each beat in the port registers. The flag therefore rises at least a cycle
before the first beat of a read can reach the pins and falls in the cycle after the last beat was
sampled. ``rvalid`` and ``rready`` are still sampled at every edge. The interface specification's offset
port section and the specification's Top level and gate enable table state the rule.

Checks on the RTL
-----------------

- ``tb/bench.sh`` at -O0: all twelve runs pass (31 s of runs).
- ``make mutant-tests`` on two faults of the new logic and the top 9 patch, whose line numbers moved:
  a gate that never opens and a two-beat read counted as one beat both fail ``+test=latency`` with
  "no progress for 6000 cycles"; top 9 still survives as listed. On scratch copies of the RTL before
  the patches were written, the never-open gate failed all twelve runs and the one-beat count nine of
  them (``workload``, ``errors`` and ``busy_open`` passed).

Layout
------

Only the top changed. Its flow ran from synthesis to the finished database in 98 s at 8 threads; the
slice's stages found their inputs unchanged. The flow's final report at SS reads setup +5.6 ps (the
worst path enters at ``axi_off_rdata[444]`` and passes five hold buffers added for the fast corner) and
hold +35.8 ps, and at FF setup +244.2 ps and hold +10.4 ps. The kit-update ECO of the new top started
at -8.6 ps of setup at SS and ended at +5.0 ps, with hold at +10.2 ps at FF.

The clock tree grew two levels (21 to 23). ``make clock-report`` reads the top's registers at
765.8 to 827.5 ps after the ``clk`` pin at SS (mean 788.0 ps) against 704.4 to 785.5 ps (mean 725.0 ps)
on the layouts of commit 430f4ab. The rise is even across the top's units, the new gate's registers
included (776.4 to 797.1 ps), so the builder balanced the whole tree to a longer latency rather than
leaving the new group late; the slices' clock pins moved from 406.1 to 436.6 ps to 430.8 to 461.7 ps.
Why the builder chose the deeper tree was not traced. Port-register skew stays within the project's
30 ps in every group and corner (offset group at SS 776.4 to 807.5 ps).

Idle power
----------

``make targets-power`` on the new top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layouts of commit 430f4ab
     - New top
   * - top, full load, standard cells
     - 19.550 mW (sequential 10.397, clock 6.988)
     - 18.308 mW (sequential 9.786, clock 6.367)
   * - top, idle, standard cells
     - 3.054 mW (sequential 1.009, clock 1.982)
     - 1.951 mW (sequential 0.288, clock 1.556)
   * - top idle share
     - 15.62%
     - 10.65%
   * - block idle share (top and four slices)
     - 4.14%
     - 3.74%

Whole sign-off runs
-------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``, started on commit 4f21bde (commit c6dd47e, which
changes only the mutant tests, was made while it ran), rebuilt the new top to GDS and its views, wrote the kit update and the ECO of both levels, and started the slice's two runs side by
side. The slice's frozen run was stopped for want of memory about ten minutes in, while two testbench
builds for the mutant tests ran beside the two sign-off runs, so the top's frozen run, which reads the
slice's report, could not pass its levels check; it was stopped too. On commit c6dd47e the slice's run
was started again beside the top ECO's run, and the top's run alone after it, each into the folder that
make signoff uses. Verdicts:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold
     - Power
     - Time
   * - gpf_slice
     - SIGNOFF PASS, 28 checks
     - +34.4 ps
     - +7.6 ps
     - 74.18 mW
     - 3,660 s at -j 6
   * - gpf_slice-eco
     - SIGNOFF OPEN, 28 checks pass, frozen open (tool item)
     - +29.9 ps
     - +6.7 ps
     - 74.69 mW
     - 4,058 s at -j 6
   * - gpf_top
     - SIGNOFF PASS, 29 checks
     - +8.6 ps
     - +10.4 ps
     - 319.05 mW
     - 4,492 s at -j 10
   * - gpf_top-eco
     - SIGNOFF OPEN, 29 checks pass, levels open
     - +1.7 ps
     - +10.8 ps
     - 321.26 mW
     - 4,600 s at -j 6

The slice's layout and figures are those of the runs on commit de561ce; its bench, mutants and
gate-level runs include the new top RTL. The top's port-register skew at SS is 18.5 ps against 45.5 ps
(21.3 ps on its ECO), its drop 1.83% (VDD) and 1.76% (VSS) of its 2%, and its power falls from 320.22 to
319.05 mW. The top's levels check passes, read after the slice's run had ended. Both mutant draws leave the same survivors as before: slice
7, 17, 29 and 90, top 9, 14, 97 and 104. The top ECO's levels check is open only because it reads the
slice ECO's verdict, as before.

Own checks
----------

make signoff ran the project's own checks after the top ECO's run. ``make -k targets`` failed on listed
items alone: flat setup at SS and the slice's utilization. The top's idle share passes at 10.65%, and
flat hold now passes at every corner (+5.2 ps at FF, against -12.9 ps before). SLVT shares read 3.11%
(slice), 8.79% (top) and 3.66% (block); the flat drop 1.290% (VDD) and 1.693% (VSS) of 3%; port skew
and port logic pass. ``make targets-eco``, ``make eco-unchanged``, the chain checks and flushes, the reset
check, the route checks and ``tb/bench.sh`` passed, and ``make handoff-eco`` collected 92 files.

Flat setup at SS misses by 4.8 ps on ``axi_off_rdata[444]`` into its port register and by 2.9 ps on
``axi_s0_arready`` into slice 0's AR-ready port register (TNS -7.7 ps). The flat reference of the port
budgets, a slice register at the mean arrival of all registers, lies at 855.4 ps at SS, against 845.0 ps
for the top with the slices' timing views, where the same input path meets setup by 5.6 ps; the miss lies
within that move of 10.4 ps.

Excerpts of the logs (``build/signoff_NAME.log``)::

  gpf_slice      SIGNOFF PASS gpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  gpf_slice-eco  OPEN  frozen       0 of 1 items passed
                 SIGNOFF OPEN gpf_slice-eco (not signed off): 28 passed; open: frozen; not applicable: antenna,
                 rebuilt, levels, faults, record
  gpf_top        PASS  slack        42 of 42 items passed
                 PASS  levels       1 of 1 items passed
                 SIGNOFF PASS gpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  gpf_top-eco    OPEN  levels       0 of 1 items passed
                 SIGNOFF OPEN gpf_top-eco (not signed off): 29 passed; open: levels; not applicable: antenna,
                 rebuilt, faults, record

``make handoff`` then collected 92 files into ``build/handoff/frozen``.
