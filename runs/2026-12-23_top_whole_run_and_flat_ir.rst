Whole top run, flat IR drop and the SRAM macros' power
======================================================

This record covers the first whole sign-off run of the top, a new target for the static drop across both
levels at once, and a change to the power that sign-off counts for each SRAM macro, with the slice run
that followed it. The layouts are those of commit e985ec8; later commits up to the ones named below
changed documents, own scripts and sign-off configurations only.

Whole run of the top
--------------------

``signoff run signoff/gpf_top.toml --record -j 10`` on commit a66e01b, with the passing slice run of
commit 5f62fe7 in ``build/signoff``, took 8,838 s and judged every check. The audit of the constraints
ran from about 1,400 s to 8,800 s, one port after another in each mode. Excerpt::

  PASS  bench        14 of 14 items passed, 246 s
  PASS  equiv        6 of 6 items passed, 248 s
  PASS  crossings    10 of 10 items passed, 310 s
  PASS  gatesim      20 of 20 items passed, 718 s
  PASS  electrical   13 of 13 items passed, 1505 s
  OPEN  slack        41 of 42 items passed, 1512 s
        fail setup/func/SS: -0.19707 ns (at least 0), u_distributor.prep_zero$_DFFE_PP_/QN to
             u_distributor.slice_pointer[0]$_SDFFE_PP1P_/D; 1888 of 17170 endpoints miss, by 56.98 ns in all
  PASS  power        4 of 4 items passed, 1530 s
  PASS  mutants      2 of 2 items passed, 2013 s
  PASS  lvs          7 of 7 items passed, 2245 s
  OPEN  ir           0 of 2 items passed, 2328 s
        fail drop/VDD: 2.9611 % (at most 2), 20.7 mV at u_slice1 (236.736, 168.297)
        fail drop/VSS: 2.8479 % (at most 2), 19.9 mV at u_slice1 (236.736, 167.913)
  PASS  drc          3 of 3 items passed, 5292 s
  PASS  exceptions   3 of 3 items passed, 8814 s
  FAIL  clocks       16 of 17 items passed, 8815 s
        fail pending/*: nothing fails under the pending row gpf_top:clocks: remove the row
  PASS  constrained  19 of 19 items passed, 8817 s
  PASS  sdc          21 of 21 items passed, 8838 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        1 of 2 items passed, 0 s
        fail lookups_per_lane_cycle: 0.87938 (at least 1)
  SIGNOFF FAIL gpf_top (not signed off): 25 passed; failed: clocks; open: ir, slack, goals

The only failing item of ``clocks`` was the pending row of the first top run's port-register skew: every
group now lies in its window, worst 20.2 ps from the mean at SS against 45.5 ps allowed. The row is
removed (commit 49c7531). Hold passes in every mode and corner (+13.1 ps at FF), the lookup rate goal
reads 0.879 against 1.0, and the run's 25 figures are in ``runs/signoff.csv``.

Where the top misses setup
--------------------------

The routed top of commit e985ec8, timed at SS with its extracted parasitics and the slice's slow timing
view in a session of the router (the final view: -170.9 ps, TNS -49.1 ns, 1,801 failing endpoints;
sign-off's own timing reads -197.1 ps on the same layout), falls into these groups of endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - Sum (ns)
     - Cause
   * - clock-gate enables (offset buffer and its copy, distributor, completion tracker, slice 3's
       transport gate)
     - 5
     - -170.9
     - -0.56
     - the gate is clocked at the root of its own gated tree, up to 300 ps before its registers; the
       enables come from the ``axi_off_rvalid`` port (9 levels and 5 buffers), from the configuration
       registers through the offset reader's descriptor logic (23 levels and 10 buffers), and from the
       tracker's read pointers (12 levels)
   * - configuration bus into slices 2 and 3 (``cfg_edge_base``, ``cfg_prop_base``, ``cfg_arcache``,
       ``cfg_arprot``)
     - 82
     - -119.9
     - -4.3
     - one copy of each configuration register, clocked by one gate, drives all four slices across the
       die
   * - AXI4 read channels into the slices (``axi_rdata``, ``axi_rvalid``, ``axi_arready``, ``axi_rid``,
       ``axi_rresp``)
     - 1,155
     - -107.9
     - -25.5
     - the port's external delay (410 ps) counts from the top's port registers, clocked 868 ps after
       the clock pin at SS, while the slice pin is clocked 421 ps after it; 5% on-chip variation over
       those latencies, with no common path credited to the input delay, leaves less than the slice's
       input budget assumed
   * - offset port into the offset buffer and reader (``hold_data``, ``ar_addr``, ``ar_len``, ``ar_id``,
       ``skid_*``)
     - 538
     - -77.6
     - -17.9
     - the same on-chip variation on the ``axi_off_`` inputs, and the reader's address arithmetic
   * - distributor, completion, intake and transport state, slices' port and busy flags
     - 21
     - -120.2
     - -0.8
     - deep logic behind the distributor's slice pointer, credit and update registers

The clock-gate enables and the configuration bus can be mended in the top's RTL: enables taken from
registers one cycle ahead, and a copy of the configuration registers with its own clock gate beside each
slice. The port paths need margin in the slice's input budget, or a shorter clock tree at the top, which
is balanced to the slice's internal latency of about 446 ps. None of these changes has been made, and
the miss stays in ``signoff/pending`` after the three attempts that the earlier records describe.

Static drop across both levels
------------------------------

The sign-off runs judge each level against its share of the 3% limit: a slice 1% from its M6 straps, the
top 2% from the bumps to the slices' straps and its own cells. The top's check takes each slice as one
block that draws its own run's power. A new target, ``make targets-ir`` (``scripts/targets/flat_ir.py``
and ``flat_ir.tcl``, commit 40bd4a3), takes the whole drop at once: it puts the routed slices' cells and
VDD and VSS wires into the routed top in place of the four slice instances, and analyses each rail from
the bumps of the top's sign-off configuration to every cell against the 3% limit. The standard cells draw
the power of each level's sign-off report (``power/instances.tsv``); each SRAM macro draws the
specification's fixed figure, 1.5 mW for a 64x64 or 128x64 macro and 3 mW for a 64x256 macro. The
flat design holds 535,462 instances with power, and each rail took about 6 s.

``make targets-ir`` on the build of commit e985ec8, with the power reports of the whole slice run of
commit 7e7ce02 and the whole top run of commit a66e01b below:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop, all instances
     - Worst drop, standard cells
     - Where
   * - VDD
     - 1.314% (9.20 mV)
     - 1.314%
     - ``u_slice3/clkbuf_0_clk``, the root buffer of slice 3's tree
   * - VSS
     - 1.344% (9.41 mV)
     - 1.344%
     - ``u_slice3/clkbuf_leaf_65__022442_``

Total power 289.64 mW: 20.45 mW in the top and 67.30 mW in each slice. ``make targets-bad-ir`` feeds the
same design from one bump of each rail in the die's south-west corner and reads 108% on VDD, a miss, as
it must.

The sign-off checks of the top run counted more power than that. Each SRAM macro drew what its Liberty
view gives at the workload's activity, and the locked limits' ``macro_mw`` figures were added to it. The
kit's views of the 64x64 and 128x64 register files give about 5.2 mW each, so such a macro counted 6.7 mW
against the specification's 1.5 mW, a slice 120.1 mW against 67.5 mW, and the top run's IR check rested
on 507 mW where the specification's figures give 290 mW. The same flat analysis with the sign-off's
macro figures reads 4.23% on VDD and 4.38% on VSS at the register files' pins (29.6 mV at
``u_slice3/g_lane[1].u_lane.u_miss_table.u_macro``), and 2.05% and 2.13% at the standard cells.

Sign-off now gets the kit's SRAM views without their power groups (``make macro-views``,
``scripts/macro_views.py``, commit 7d92e30), so that ``macro_mw`` is each macro's whole power, as the
specification asks; timing arcs and limits are the kit's. Two trials on the same layouts, each
``signoff run --only power,ir`` with its own ``--out``, led to it: the slice drew 67.455 mW with its drop
unchanged at 0.785% (at the root of its clock tree), and the top, with each slice at that power, dropped
1.67% on VDD and 1.61% on VSS against its 2% share.

Whole run of the slice with the new macro views
-----------------------------------------------

``signoff run signoff/gpf_slice.toml --record -j 10`` on commit 7e7ce02 took 5,894 s and ended in
SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. Only its power changed in ``runs/signoff.csv``. Excerpt::

  PASS  bench        13 of 13 items passed, 364 s
  PASS  coverage     3 of 3 items passed, 410 s
  PASS  equiv        6 of 6 items passed, 541 s
  PASS  slack        36 of 36 items passed, 1609 s
  PASS  gatesim      20 of 20 items passed, 2569 s
  PASS  drc          3 of 3 items passed, 2761 s
  PASS  mutants      2 of 2 items passed, 2970 s
  PASS  power        3 of 3 items passed, 3206 s
  PASS  ir           2 of 2 items passed, 3620 s
  PASS  clocks       10 of 10 items passed, 5891 s
  SIGNOFF PASS gpf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  setup_slack_ns 0.01059, hold_slack_ns 0.012486 (FF), drop/VDD 0.785% and drop/VSS 0.739% at clkbuf_0_clk,
  port skew 18.2 ps at SS, power_mw 67.455, lines 99.654%, branches 99.689%, mutants 90% (control 95%)

``signoff run signoff/gpf_top.toml --only power,ir -j 6`` on commit 0443765, on the same top layout and
with that slice run beside it, counted each slice at 67.45 mW and 290.27 mW in all. Excerpt::

  PASS  power        4 of 4 items passed, 647 s
        note: each gpf_slice counts with the 67.45 mW of its own run
  FAIL  ir           2 of 3 items passed, 1392 s
        fail pending/*: nothing fails under the pending row gpf_top:ir: remove the row

  drop/VDD 1.669 % (at most 2), 11.7 mV at u_slice1 (236.736, 168.297)
  drop/VSS 1.6056 % (at most 2), 11.2 mV at u_slice1 (236.736, 167.913)

Both rails now pass the top's 2% share, and the slice's 0.785% and 0.739% its 1%. The only failing item
was the pending row of the old figure, which is removed, with the own ``ir-drop`` row, in the commit
that adds this record.

A third trial of the top's ``ir`` check, not kept, modelled each bump as a 16 um pad feeding every M9
strap of its rail under the pad every 4 um, with the two rails' arrays staggered by half a pitch: 2.14%
on VDD at slice 1 and 2.51% on VSS at the completion tracker's macro in the west column, against 2.96%
and 2.85% with one point a bump, both with the old macro power. The configuration keeps one point a bump.
