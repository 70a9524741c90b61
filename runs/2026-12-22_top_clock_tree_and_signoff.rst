Top clock tree, first top sign-off run and the fixes it called for
===================================================================

The top's tree
--------------

After the first routing of the top (commit 2b56075, slow-corner setup WNS -189.1 ps, TNS -21,967 ps),
the worst endpoints were clock-gate enables and port paths into the slices. The tree reached a clock
gate up to 371 ps before its last register, and balancing padded every branch with chains of
single-fanout buffers, so the registers sat at 830 to 960 ps of latency. Each trial below started from
the same placed top (4 threads, scratch folders) and was judged after global routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree latency (ps)
     - WNS after CTS (ps)
     - WNS after global route (ps)
     - TNS after global route (ns)
   * - one gate per enable, skew limit 25 ps (the flow of 2b56075)
     - 578 to 963
     - -180.0
     - -205.5
     - -102.3
   * - gates cloned, skew limit 100 ps
     - 444 to 835
     - -143.5
     - -119.6
     - -65.1
   * - one gate per enable, skew limit 100 ps
     - 478 to 846
     - -241.7
     - -281.3
     - -151.2
   * - gates cloned, 100 ps, chain inputs at the shift distance
     - 444 to 835
     - -105.2
     - -136.2
     - -82.5

The tree builder itself kept 90 ps back for what routing adds and asked for a limit of about 100 ps
(CTS-0911). With the gates cloned, each copy drives a smaller gated tree and is clocked later. A
useful-skew allowance of 90 ps changed nothing in the fourth trial. The flow now clones the top's
gates with a 100 ps limit, holds the chain inputs at 0 in the functional mode as sign-off does, and
times them at the shift distance in the flow's constraints. The full flow at 8 threads (commit
bff04d3) routed the top at a WNS of -65.9 ps and a TNS of -6.46 ns, and the final report read
-75.6 ps and -17.2 ns with the ports' drivers.

What is left are the AXI4 R-channel inputs into the slices and into the offset buffer. Such a path
holds a port buffer and one AND gate (the port is closed while its reset synchronizer holds it), but
its budget is counted from the top registers' mean arrival, about 850 ps late at the slow corner,
while the slice registers capture on the early edge. With 5% on-chip variation on both trees, little
of which is shared, about 80 ps are lost against the sum of the top's 410 ps and the slice's 430 ps
budgets. The setup miss stays in ``signoff/pending``.

First sign-off run of the top
-----------------------------

``signoff run signoff/gpf_top.toml -j 4`` on the top of commit 4a0d8ef, with the slice of the same
commit. Apart from rows of ``signoff/pending`` that no longer failed, it found:

- rtl: the reader left five per-slice register arrays of the top as memories with several write
  clocks, so the check could not compare. They are now packed arrays (commit 6ee4cf4).
- grid and ir: the top's supplies had no feed points. The bumps of the specification's power grid,
  one of each rail every 50 um on its M9 straps, are now listed under ``[power]``, written by
  ``scripts/bump_sources.py`` from the routed DEF.
- electrical: repair had folded the port buffer of ``axi_off_rvalid`` into the logic behind it. The
  route stage now restores a buffer at each such input port.
- gatesim: a slice assertion fired at time 0 in every gate-level run, because the slices' reset
  arrives through the top's reset pipeline, whose registers start in any state. The slice assertions
  now begin at the first reset.
- slack: setup at the slow corner -69.4 ps, ``axi_s2_rvalid`` into slice 2, 663 of 17,169 endpoints.

Recorded run of the slice
-------------------------

``signoff run signoff/gpf_slice.toml --record -j 4`` on the slice of commit 7f993f5 took 6,972 s beside
the top's run. After the [[allow]] entries and the new names of the chain ports' buffers, 27 checks
passed, and the only failure was the stale pending row of the record itself. Excerpt::

  PASS  structure    7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       0 of 1 items passed    (stale pending row, removed)

  setup/func/SS  0.01059 ns, axi_rvalid to u_read_port.skid_beat[467]
  hold/func/SS   0.025116 ns
  drop/VDD       0.78486 % (at most 1), 5.49 mV
  port_skew/func/SS/clk  0.018194 ns (at most 0.04545), 0 of 1865 port registers over

The slice of the later commits 1d1d837 and 39fb141 routes to the same DEF (sha256 f1e59e92), and its
synthesized netlist is the same byte for byte; the RTL differs only in when the assertions start.

The top run took 10,963 s beside the slice's. Its verdict was SIGNOFF FAIL, but every failing check
failed only on rows of ``signoff/pending`` that no longer applied (coverage, equiv, placement, macros,
routing, antenna, power, drc, lvs, corners, parasitics), and those rows are gone. drc ran its deck on
374 of the die's 1,870 windows. The open checks::

  OPEN  slack    setup/func/SS: -0.069411 ns, axi_s2_rvalid to u_slice2/axi_rvalid; 663 of 17169 endpoints miss
  OPEN  clocks   port_skew/func/SS/clk: 0.047087 ns (at most 0.04545), u_reset_sync_axi_s0.stage2 at 0.8011, mean 0.754
  OPEN  levels   gpf_slice: no run of its own has judged this GDS
  OPEN  goals    lookups_per_lane_cycle: 0.87938 (at least 1)
  figures: synth_cells=31293 cell_area_um2=7424.6 power_mw=25.505 hold_slack_ns=0.006268

After the run
-------------

Two more faults showed in the router's report and in CI's route checks on a clean clone of commit
274b034 (63 minutes, passed with the top's items listed): 36 spacing violations between the 1.6 um
VDD and VSS straps on M8 and M9, which stood 0.4 um apart where the rule asks 1 um, and the four unread
input bits, which the timer lists as unconstrained endpoints. The straps are now 1 um apart (a trial
build routed the top with no violation, and the slice to the same DEF), and the route check leaves
unread inputs out, with a bad case for a cut output.

The top's timing moves a lot between builds whose netlists differ only in names: the route stage read
-65.9 ps at commit bff04d3, -177.3 ps with the packed arrays, -207.7 ps in CI's build of 274b034 and
-217.3 ps with the wider strap spacing. The worst paths are the same kinds each time (the AXI4 read
data into the offset buffer behind hold buffers on the port net, the distributor's clock-gate enable
behind 20 to 25 levels, and the configuration bus to the far slices), so the next work is structural:
hold buffers placed at the SRAM branches instead of the port, the enable computed a cycle earlier, and
the configuration bus timed as the static signal it is, with an assertion.
