Top grid, hold repair, routed ECO, and the slice's passing run
===============================================================

A partial sign-off run of the top of commit f67ac1d (``--only rtl,grid,ir,electrical,gatesim,slack,clocks``)
left four faults: a static drop of 9.9% at slice 3 against the top's 2% share, ``axi_off_rvalid``
driving a buffer and a gate, a slice assertion failing in one gate-level seed, and setup at -248 ps.
This record covers the fixes and the whole runs of both levels that followed.

Power grid of the top
---------------------

The old mesh had 1.6 um M8 and M9 straps at a 25 um pitch, about 6 ohm a square in each direction, so
each bump's 7 mA spread through thin metal before it reached the M7 straps over the slices. The straps
are now 1.8 um wide at a 5.6 um pitch (commit 5005853). That is as dense as the rules allow: the layers
are at most 2 um wide, wide straps need 1 um between them, and from 1.805 um a via needs two cuts. M8
and M9 carry no signals at the top.

Trial builds compared the mesh alone with a denser M5 over the west column's SRAMs, as in the slice,
and with M7 at half its pitch. The router's own grid analysis, run by hand in a scratch session with
the sign-off configuration's bumps and 120.1 mW for each slice, read 4.8% on the old top (the sign-off
check read 9.9% there), 1.41% with the new mesh, 1.38% with the SRAM straps and 1.29% with M7 doubled.
The two later changes gained little in that analysis and moved the route-stage setup WNS to -331 ps and
-269 ps, so only the mesh was kept. The sign-off check reads two and a half to three times the drop of
that analysis at the slices and the SRAMs alike: 2.96% on VDD and 2.85% on VSS (20.7 mV at slice 1) in
the top run below, against 9.90% before. ``signoff run --only ir`` on the trial build with M7 at half its
pitch and the SRAM straps read 2.32% on VDD, so denser M7 over the slices is the next step for the
grid, with the routing it takes from the top's signals. The 2% share is still missed.

Port buffers
------------

Repair can fold an input port's buffer into the logic behind it. The route stage restored a buffer only
where the port reached no buffer at all, and ``axi_off_rvalid`` reached one buffer and one gate. The
restore now puts a buffer in front of every port net that reaches anything but buffers and inverters
(commit b72eece). The slice has no such port and routes to the same DEF.

The gate-level failure
----------------------

Every test of the top's synthesized netlist run from random register values with seed 1 stopped at
5 ns on ``fill_of_pending`` in slice 3, lane 2. A trace of ``+test=credit`` showed the cause. The
registers of the reset pipeline (``reset_delay``, ``core_rst_n``, ``slice_rst_n`` and the slice's own
unit resets) have no reset, and in this seed slice 3's lane reset powered up low for one edge, which
turned the lane's checks on. The fill buffer beside it had powered up with a drain pending and offered
it before the real reset arrived at the seventh edge. The lane had done nothing wrong, so the checks now
start only after ``rst_n`` has been low on three edges in a row (commit 5f62fe7). Only the last two
reset registers can each add a low edge of their own. The netlists do not change. A rebuilt simulation
of the same netlist passed all ten tests from seeds 1, 2, 3 and all ones, and the top run's gatesim
check passes 20 of 20.

Hold repair at the top
----------------------

In the build of commit f67ac1d, ``u_offset_buffer.hold_data[64]`` ended with 64 ps of hold slack at FF
behind seven hold buffers, which cost 230 ps at SS. Hold repair in the tree and global-route stages
works on estimates of those stages, and the buffers it adds stay when the routed design needs fewer.
At the top nearly all hold repair is on input ports, whose budget counts from the mean clock arrival,
so a path from a port loses about 45 ps of hold at FF to on-chip variation over 440 ps of latency.
Each of those picoseconds costs about two and a half at SS.

The top now repairs hold only in the route stage, on the routed design (commit f0a3c14). The repair
then needs 13,256 buffers, above the default limit of a fifth of the instances, so the top's limit is
40%. The route stage of each trial, all from the same netlist:

.. list-table::
   :header-rows: 1

   * - Build
     - Instances
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - hold repaired in every stage, new mesh
     - 81,670
     - -267.1
     - -118.4
     - +4.8
   * - hold repaired in the route stage only, 20% limit
     - 74,628
     - -165.1
     - -42.5
     - -32.7 (limit reached)
   * - hold repaired in the route stage only, 40% limit
     - 75,448
     - -165.2
     - -43.4
     - +1.6

Routed ECO
----------

The route stage's report read +1.6 ps of hold with both corners loaded, while the fast-corner view of
the same top read -4.2 ps (``axi_s1_rdata[73]`` into slice 1). A new stage (``flow/eco.tcl``, commit
2a42717) reads the routed database at the fast corner alone with the functional constraints, repairs
hold with a 5 ps margin, routes the changes and writes ``eco.odb``. It put 36 buffers on 6 endpoints of
the top with no router violation. The final views read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - SS, before the ECO
     - -170.9
     - -48.7
     - +14.5
   * - FF, before the ECO
     - +136.9
     - 0
     - -4.2
   * - SS, after the ECO
     - -170.9
     - -49.1
     - +14.5
   * - FF, after the ECO
     - +136.9
     - 0
     - +7.3

The slice's repair found nothing to mend and its DEF is unchanged (sha256 f1e59e92).

What limits the top's setup
---------------------------

The worst endpoints of the route stage at commit 2a42717 are the clock-gate enables of the offset
buffer (``axi_off_rvalid``, -165 ps, 9 levels) and of the distributor (-162 ps, 23 levels), the
configuration bus into slices 3 and 2 (-141 ps and -132 ps, 18 to 19 levels of buffers across the die)
and the AXI4 read-data valid into slice 0 (-96 ps). A clock gate is clocked before its own gated tree,
up to 300 ps earlier than its registers, so each logic level into its enable counts double. Trial builds
whose netlist or grid differ slightly read -66 to -331 ps at the route stage, with the same kinds of
paths on top. Three attempts have been made (cloned clock gates, a 100 ps skew limit with the chain
inputs at the shift distance, and hold repair on the routed design alone), and the miss stays in
``signoff/pending``. What would address it is in the RTL: enables of the large clock gates taken from
registers, such as the offset reader's registered vertex valid in place of its combinational
descriptor valid, and one copy of the configuration registers beside each slice.

Whole run of the slice
----------------------

``signoff run signoff/gpf_slice.toml --record -j 10`` on the slice of commit 5f62fe7 took 4,914 s and
ended in SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt, levels, goals, faults and
record not applicable. Its figures in ``runs/signoff.csv`` equal those of the run of commit 7f993f5.
Excerpt::

  PASS  bench        13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       10 of 10 items passed
  SIGNOFF PASS gpf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  setup_slack_ns 0.01059, hold_slack_ns 0.012486 (FF), ir_drop_pct 0.785, port_skew_ns 0.0263,
  power_mw 120.1, lines 99.65%, branches 99.69%, mutants 90% (control 95%)

The later commits route the slice to the same DEF.

Whole run of the top
--------------------

``signoff run signoff/gpf_top.toml --record -j 12`` on the top of commit e985ec8, with the passing slice
beside it in ``build/signoff``, was stopped after about 6,800 s, before its end. By then 26 checks had
reported. The audit of the constraints, which the clocks, sdc, exceptions and constrained checks wait
for, had timed 1,690 of the 5,417 ports of each mode at about 1.5 s a port and needed some 90 minutes
more. The clocks, sdc, exceptions, constrained, levels, goals and record checks were therefore not
judged in this run, and no figures were written to ``runs/signoff.csv``. Excerpt::

  PASS  equiv        6 of 6 items passed, 186 s
  PASS  bench        14 of 14 items passed, 216 s
  PASS  gatesim      20 of 20 items passed, 515 s
  PASS  rtl          6 of 6 items passed, 574 s
  PASS  grid         7 of 7 items passed, 716 s
  PASS  electrical   13 of 13 items passed, 1248 s
  OPEN  slack        41 of 42 items passed, 1253 s
        fail setup/func/SS: -0.19707 ns (at least 0), u_distributor.prep_zero$_DFFE_PP_/QN to
             u_distributor.slice_pointer[0]$_SDFFE_PP1P_/D; 1888 of 17170 endpoints miss, by 56.98 ns in all
  PASS  power        4 of 4 items passed, 1267 s
  PASS  mutants      2 of 2 items passed, 1666 s
  PASS  lvs          7 of 7 items passed, 1951 s
  OPEN  ir           0 of 2 items passed, 1991 s
        fail drop/VDD: 2.9611 % (at most 2), 20.7 mV at u_slice1 (236.736, 168.297)
        fail drop/VSS: 2.8479 % (at most 2), 19.9 mV at u_slice1 (236.736, 167.913)
  PASS  routing      6 of 6 items passed, 2223 s
  PASS  drc          3 of 3 items passed, 4279 s

The electrical and gatesim checks, which failed in the partial run of commit f67ac1d, pass. Hold passes
in every mode and corner, worst +13.1 ps at FF. Setup at SS is worse than in the first top run
(-69.4 ps at commit 4a0d8ef), because the build draws different paths, as the table of the route stage
above shows. The worst path starts at a register 321 ps below the distributor's clock gate in its gated
tree, clocked 125 ps after the register that captures it (``prep_zero`` at 895 ps, ``slice_pointer[0]``
at 770 ps).

``make -k targets TARGET_STAGE=final`` on the same build: flat setup at SS -150.0 ps (TNS -106.5 ns),
the configuration bus into slice 3 at -121.0 ps the worst of the paths into the slices; hold +5.1 ps at
FF; TT, FF and the shift mode pass. SLVT share 3.13% in the slice, 9.28% in the top and 3.87% over the
block; idle power 1.59%, 10.27% and 2.21% of full load; every port-register group within its window at
SS, TT and FF; outlines as frozen. ``make check-route`` passes on both levels, with the top's slow-corner
setup (-179.8 ps) listed in ``signoff/pending``.
