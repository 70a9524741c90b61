Top: noise repair off, a gate for the delivered entries, and a free corner
==========================================================================

This record covers three changes to the top, made after reading the paths of the routed top of commit
a442a52 (setup -203.5 ps and TNS -4.15 ns at the route stage, a hold ECO that could not be routed), and
the runs that judged each of them. All runs are at 8 threads, from the same synthesized slice, whose
layout the rebuild of commit 66ac72b reproduced byte for byte (final DEF, GDS and timing views).

What the paths showed
---------------------

The worst path, from ``u_slice3/cpl_valid`` into slice 3's transport clock gate (-203.5 ps), ran from the
slice's west pin down the channel, west along the south strip to x = 197 um, up the channel between slices
0 and 1 to the gate's OR5 at (175, 106) um, and back east along the strip to the gate at (326, 11) um. Along
the strips, the wires were cut every 25 to 35 um by BUFx2 and BUFx3 cells, 40 to 55 ps each, about 1.6 ps a
micrometre; the command path from the distributor to ``transport_count[34]`` (-69.6 ps) and the delta
entries of slice 3 (-141.0 ps) were made of the same chains. Most of those cells came from the router's
repair of nets into and over hardened blocks against the noise of their neighbours (RSZ-9972: 9,516 nets;
10,494 buffers inserted in 9,807 nets at global route). No limit of the sign-off asks for that repair.

Second, the OR5 sat between the two ends of one register group: the gate clocked both the transport
registers beside slice 3 and the slice's two delivered entries, which the completion tracker reads in the
column, so its enable gathered the slice's pin and the entries' count from opposite ends of the die.

Runs
----

Each run repeats the same placed netlist of its RTL through placement, the clock tree and global routing
with the flow of its commit; WNS and TNS are at SS on the flow's own estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Clock tree
     - Global route
     - Route stage
   * - flow of commit 6160557 (the layout of commit a442a52), repeated here
     - -37.3 ps, -0.05 ns
     - -235.7 ps, -2.84 ns
     - -263.1 ps, -44.12 ns, 69,571 instances
     - -203.5 ps, -4.15 ns (previous session)
   * - noise repair off at the top (tools/repair_settings.tcl)
     - -12.7 ps, -0.01 ns
     - -99.4 ps, -0.48 ns
     - -11.6 ps, -0.05 ns, 60,209 instances
     - stopped: see below
   * - and a clock gate of its own for each slice's delivered entries
     - +45.8 ps
     - +37.9 ps
     - +5.5 ps
     - not run
   * - and cells kept off slice 0's north-west corner (commit 66ac72b)
     - +49.5 ps
     - +33.9 ps
     - -6.0 ps on one endpoint, 60,338 instances
     - +6.4 ps, TNS 0, hold +10.9 ps, no router violation, 71,298 instances

With noise repair off, the route stage's hold repair added 14,124 buffers (against 20,162 before), and
detailed routing then swung between 83 and 352 violations for about 1,000 s, every one of them within
(54.6 to 55.3, 326.0 to 326.4) um, the north-west corner of slice 0. That is where the previous session's
hold ECO left its 24 shorts, and where the first layout with the port rule left its 65 violations. Every
wire from the column into the north strip turns at that corner, beside the last pins of the offset port,
and the 512 port registers of ``axi_off_rdata`` and their hold buffers stand under those pins: each of
them needs about 87 ps of hold padding at SS, which is the early and late derates of 5% over the 824 to
950 ps of clock latency on either side of the check, with setup slack of +264 ps on the same path. The run
was stopped, and the floorplan now keeps cells off an area of 4.32 x 8.64 um at the corner, on the column's
side, row by row around the taps at the rows' ends. With it, the route stage routed clean in 44 s with
10,960 hold buffers.

Integrated build
----------------

``make gds report-gpf_top`` and ``make eco-update`` on commit 66ac72b (build folder of that checkout):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
   * - route stage (both corners loaded)
     - +6.4 ps, TNS 0
     - +10.9 ps
   * - routed hold ECO at FF (flow/eco.tcl)
     -
     - -29.5 ps before, +11.2 ps after, routed with no violation
   * - final views, one corner a session
     - +8.7 ps, TNS 0 (SS)
     - +23.7 ps (SS), +11.1 ps (FF)
   * - kit-update ECO, setup pass at SS under the updated kit
     - -15.5 ps before, -2.6 ps after (12 cells resized, no banned instance)
     - +25.2 ps (SS), +10.6 ps (FF)

The kit-update ECO's one remaining miss is ``u_slice1/axi_araddr[22]`` to the port ``axi_s1_araddr[22]``:
the updated slice's view gives that output 695.5 ps after the slice's clock pin, and the top has only its
port buffer on the path (-2.6 ps against the 410 ps output delay). The slice's ECO changes nothing, since
the slice meets its own constraints under the updated kit; the slice's budget for that port is the open
item of deriving the slice's budgets from the top's segments.

The whole floorplan-to-route flow of the top took under four minutes, and the clock tree and global route
stages, which took several minutes each with noise repair, about a minute each.

Sign-off
--------

``signoff run signoff/gpf_top.toml --record -j 10`` on commit cf0dd22 (the layouts of commit 66ac72b; the
commits between changed records and ``signoff/pending`` only) took 7,794 s. An earlier start of the same
run on commit 66ac72b was stopped at 922 s: its slack check had passed every timing item and failed only
on the pending row of the top's setup miss, which no longer matched a failure. Excerpt::

  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed, 1317 s
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 4345 s
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed, 7794 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail gpf_slice: build/signoff/gpf_slice/report.json says PASS, but changed since: rtl/top/gpf_top.sv
  OPEN  goals        2 of 3 items passed, 0 s
        fail lookups_per_lane_cycle: 0.88313 (at least 1)
  SIGNOFF FAIL gpf_top (not signed off): 27 passed; failed: levels; open: goals

Setup slack is +14.2 ps at SS, +154.9 ps at TT and +225.1 ps at FF in the functional mode; hold +33.2,
+22.6 and +10.8 ps; 298.31 mW; static drop 1.70% (11.9 mV) against the top's 2%; clock latency 757 ps
and port skew 58.6 ps as sign-off reports them. The ``levels`` check fails because the slice's passing
run predates the top's RTL change of this record, though the slice's layout is the same byte for byte;
the slice's whole run was not repeated in this session and the item is listed. The 25 figures are in
``runs/signoff.csv``.

``signoff run signoff/gpf_top-eco.toml --only slack,electrical,frozen`` on commit cf0dd22 (the kit-update
ECO of this layout) passed every timing item (setup +4.4 ps at SS, hold +9.7 ps at FF), the electrical
check and the frozen check (6 of 6); it failed only on the pending row of the ECO's earlier setup miss,
which is removed.

Own checks on the build of commit 66ac72b: ``make -k targets-flat targets-vt targets-power targets-skew
targets-outline targets-port-logic`` gave flat timing across both levels that passes in both modes at
SS, TT and FF (setup +8.7 ps at SS, hold +7.3 ps at FF), SLVT shares of 3.20% (slice), 7.00% (top) and
3.62% (block), every port-register group within its window, no port outside the port rule, and the
slice's starting utilization of 62.9% (listed). The idle-power target's gate-level workload run of the
slice first ended in BENCH FAIL on the bench's own check that its stall probes counted some lane: those
probes bind to the lanes' RTL, which the slice's netlist replaces. With the probes left out of that run's
file list (commit 25627b0), ``make targets-power`` gave the slice an idle share of 3.52% (1.90 mW of
54.02 mW of standard-cell power), and the top's gate-level run, with the slices in RTL, ended in BENCH
FAIL at 29.6 ns on the probes' check that each slice's read-port address and R registers are cleared in
the first cycle after reset. The cause was the probe: its bind named the read port's skid_valid, which
had become skid_count, so the check read an undriven implicit net (z in four states, 0 in Verilator);
bound to skid_count (commit 8d74851), with the top's two RTL-only probes left out of the top's gate run
(commit d50e6b4), the run passes and the top's idle share reads 14.24% (2.83 mW of 19.87 mW), the
block's 4.42%, on the layouts of commit 6370f14. The route checks of the top (``flow/check_route.tcl`` in both
modes at SS and FF) passed every item. A trial with a 30 ps setup margin in the top's repairs (route
stage +26.7 ps) was not adopted, since sign-off passed without it.

Floorplan and scan checks
-------------------------

``make check-floorplan`` stopped at the slice's listed utilization miss, so its top and scan checks had
not run in CI since that miss appeared; the target now runs all four checks and fails at the end. Run
directly on commit 66ac72b, the top's floorplan check passed, and its scan check failed on chain 24: the
repair without noise repair put a CKINVDCx20 inverter on the path from slice 3's ``scan_out[0]`` to the
port, and the check took only BUF and INV cells for repeaters. It now counts CKINV cells as inverting
repeaters; with that the top's scan check passes (9,115 scan flops, 32 slice chains passed through), the
slice's passes, and both bad cases of ``make check-scan-bad`` still fail.

Hand-off
--------

``make handoff`` on commit 94e1df2, with the two runs above in ``build/signoff``, rebuilt the slice's
stages to the same databases and collected 92 files with their sha256 manifest into
``build/handoff/frozen``: both GDS, the slice's LEF and its Liberty views at SS, TT and FF, the netlists
with and without supplies, SPEF of each level at each corner, the SDC of each mode, and each level's
sign-off report. ``make pin-order`` read the routed databases again: no pin moved, and
``doc/pin_order.rst`` changed only in the databases' checksums. The ECO's hand-off (``make handoff-eco``)
waits for whole sign-off runs of the two ECO configurations.

Not run
-------

The slice's whole sign-off run on this commit, the top's equivalence proof, and the whole sign-off runs
of the two ECO configurations were not run in this session.
