Runs
====

Each row is one run of the flow at full size. WNS, TNS and hold are at the slow corner with ideal clocks
after placement. Overflow and DRC counts wait for global and detailed routing. Area is the standard-cell area
of the level, macros excluded. The records beside this table give the paths, the diagnosis and the fix of
each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing, eight lanes
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 34,094 with macros
   * - first placement
     - slice
     - placement
     - -449.7
     - -86.1
     - +36.7
     - not run
     - not run
     - 13,536
   * - first placement
     - top
     - placement
     - -667.5
     - -131.7
     - +44.3
     - not run
     - not run
     - 3,709
   * - registered reset, configuration and offer search
     - slice
     - placement
     - +49.5
     - 0
     - +28.2
     - not run
     - not run
     - 13,536
   * - per-tag counters and tracker arbitration
     - top
     - placement
     - -72.7
     - -1.64
     - +47.9
     - not run
     - not run
     - 3,709

   * - offer gather and slot flags in two steps (commit fec6947)
     - top
     - placement
     - -87.1
     - -0.62
     - +44.6
     - not run
     - not run
     - 4,551

   * - density floor for the top (commit 6ed9b3c)
     - top
     - placement
     - -12.5
     - -0.018
     - +41.6
     - not run
     - not run
     - 4,551

   * - first routing, one clock gate per enable (commit 2b56075)
     - top
     - final, extracted
     - -189.1
     - -21.97
     - +33.6
     - 0
     - 0
     - 4,551
   * - cloned clock gates, skew limit 100 ps, chain inputs held (commit bff04d3)
     - top
     - route, extracted
     - -65.9
     - -6.46
     - +0.8
     - 0
     - 0
     - 4,551
   * - whole sign-off run (commit 7f993f5)
     - slice
     - sign-off
     - +10.6
     - 0
     - +12.5
     - 0
     - 0
     - 16,882 after routing
   * - whole sign-off run (commit 4a0d8ef)
     - top
     - sign-off
     - -69.4
     - -6.77
     - see record
     - 0
     - see record
     - 4,551
   * - hold repaired in every stage, M8 and M9 at a 5.6 um pitch (trial)
     - top
     - route, extracted
     - -267.1
     - -118.39
     - +4.8
     - not kept
     - 0
     - 4,551
   * - hold repaired on the routed design alone (commit f0a3c14)
     - top
     - route, extracted
     - -165.2
     - -43.42
     - +1.6
     - 1 edge
     - 0
     - 4,551
   * - routed hold ECO (commit 2a42717)
     - top
     - final, extracted
     - -170.9
     - -49.10
     - +14.5
     - 1 edge
     - 0
     - 4,551
   * - whole sign-off run, SIGNOFF PASS (commit 5f62fe7)
     - slice
     - sign-off
     - +10.6
     - 0
     - +12.5
     - 0
     - 0
     - 16,882 after routing
   * - sign-off run stopped before its constraint audit ended (commit e985ec8)
     - top
     - sign-off
     - -197.1
     - -56.98
     - +36.5
     - 1 edge
     - 0
     - 4,551
   * - whole sign-off run, SIGNOFF FAIL on a stale pending row, setup, IR and the lookup goal open
       (commit a66e01b, the layout of commit e985ec8)
     - top
     - sign-off
     - -197.1
     - -56.98
     - +13.1 (FF)
     - 1 edge
     - 0
     - 7,621 after routing
   * - whole sign-off run with the SRAM macros at the specification's power (commit 7e7ce02)
     - slice
     - sign-off
     - +10.6
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 16,882 after routing
   * - kit-update ECO under a stand-in kit, sign-off's timing group and frozen check (commit be1bbd3)
     - slice
     - sign-off
     - +8.4
     - 0
     - +12.6 (FF)
     -
     - 0
     -
   * - kit-update ECO under a stand-in kit, sign-off's slack and frozen checks (commit be1bbd3)
     - top
     - sign-off
     - -227.8
     - -49.02
     - +13.2 (FF)
     -
     - 0
     -
   * - port rule, configuration copies and gate enables, placement regions (dropped)
     - top
     - placement
     - -1,232.7
     - -129.4
     - +29.5
     - not run
     - not run
     -
   * - port rule, configuration copies and gate enables (commit a442a52)
     - slice
     - route
     - +27.6
     - 0
     - +12.1
     - 0
     - 0
     - 13,909
   * - whole sign-off run of that layout (commit a442a52)
     - slice
     - sign-off
     - +32.8
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 17,332 after routing
   * - the same, first layout
     - top
     - global route
     - -115.1
     - -1.21
     - -141.3
     - 0
     - 65 after detailed route
     -
   * - the same, with a band under the offset port (commit a442a52)
     - top
     - route
     - -203.5
     - -4.15
     - +5.2
     - 0
     - 0
     - 5,296
   * - the same layout at global route, repeated on commit 6160557 (an earlier edition of this row gave
       these figures to the trial below)
     - top
     - global route
     - -263.1
     - -44.1
     - -142.5
     - 1 edge
     - not run
     -
   * - delta entries on the free clock (reverted)
     - top
     - global route
     - -83.6
     -
     -
     - 824 nets for 960 tracks
     - not run
     -
   * - router's noise repair off at the top
     - top
     - global route
     - -11.6
     - -0.05
     - -160.6
     - 1 edge
     - stopped at 83 to 352 at slice 0's north-west corner
     -
   * - and the delivered entries' own clock gate, and the corner kept free of cells (commit 66ac72b)
     - top
     - route
     - +6.4
     - 0
     - +10.9
     - 1 edge
     - 0
     - 5,332

   * - slice budgets derived from the routed top (trial, stopped)
     - slice
     - global route
     - -22.3
     - -4.67
     - -14.7
     - not read
     - not run
     - 13,915
   * - staging register and twelve-entry pair FIFO, routed ECO with a setup pass (commit abf0527)
     - slice
     - route
     - +28.9
     - 0
     - +10.7
     - none left
     - 0
     - 16,735
   * - the same
     - top
     - route
     - -41.5
     - -0.73
     - +10.2
     - none left
     - 0
     - 5,332
   * - the same, after the routed ECO's setup and hold passes
     - top
     - final views
     - +7.2
     - 0
     - +9.7 (FF)
     - none left
     - 0
     - 5,332
   * - a051af1, cut layers in ohms before each extraction (same slice layout)
     - top
     - final views
     - +13.5
     - 0
     - +9.7 (FF)
     - none left
     - 0
     - 5,332
   * - 8348efc, drain start from the staged line
     - slice
     - route
     - +23.4
     - 0
     - +10.4
     - none left
     - 0
     - 17,006
   * - whole sign-off run, slice of commit 8348efc
     - slice
     - sign-off
     - +34.4
     - 0
     - +7.6
     - none left
     - 0
     - 17,006
   * - 430f4ab, open-frontier busy flags, scan enable split, port buffers restored
     - top
     - route
     - +28.6
     - 0
     - +10.6
     - none left
     - 0
     - 5,332
   * - whole sign-off run, top of commit 430f4ab (levels failed on a stale pending row only)
     - top
     - sign-off
     - +37.2
     - 0
     - +7.8
     - none left
     - 0
     - 5,332
   * - make signoff on commit de561ce: top of commit 430f4ab, SIGNOFF PASS
     - top
     - sign-off
     - +37.2
     - 0
     - +7.8
     - none left
     - 0
     - 5,332
   * - make signoff on commit de561ce: kit-update ECO of the slice, SIGNOFF OPEN (frozen, tool item)
     - slice
     - sign-off, updated kit
     - +29.9
     - 0
     - +6.7
     - none left
     - 0
     - 17,006
   * - make signoff on commit de561ce: kit-update ECO of the top, SIGNOFF OPEN (levels)
     - top
     - sign-off, updated kit
     - +24.3
     - 0
     - +2.7
     - none left
     - 0
     - 5,332
   * - make signoff on commit 4f21bde, slice again on commit c6dd47e: slice of commit 8348efc, SIGNOFF PASS
     - slice
     - sign-off
     - +34.4
     - 0
     - +7.6
     - none left
     - 0
     - 17,006
   * - the same: kit-update ECO of the slice, SIGNOFF OPEN (frozen, tool item)
     - slice
     - sign-off, updated kit
     - +29.9
     - 0
     - +6.7
     - none left
     - 0
     - 17,006
   * - top of commit 4f21bde (offset port R data gate) on commit c6dd47e, SIGNOFF PASS
     - top
     - sign-off
     - +8.6
     - 0
     - +10.4
     - none left
     - 0
     - 8,599 (synthesis estimate)
   * - make signoff on commit 4f21bde: kit-update ECO of that top, SIGNOFF OPEN (levels)
     - top
     - sign-off, updated kit
     - +1.7
     - 0
     - +10.8
     - none left
     - 0
     - 8,599 (synthesis estimate)

From the routed rows on, WNS, TNS and hold are at the slow corner with propagated clocks and extracted
parasitics, and area stays the synthesized standard-cell area unless noted.

Records: ``2026-12-22-sizing.rst``, ``2026-12-22-first-placement.rst``, ``2026-12-22-mutants.rst``,
``2026-12-22_gpf_slice_first_signoff.rst``, ``2026-12-22_top_clock_tree_and_signoff.rst``,
``2026-12-22_top_grid_hold_and_slice_pass.rst``, ``2026-12-23_top_whole_run_and_flat_ir.rst``,
``2026-12-23_late_kit_update_eco.rst``, ``2026-12-23_clock_tree_trials.rst``,
``2026-12-23_bench_handshakes_resets_stalls.rst``, ``2026-12-23_port_rule_and_gate_enables.rst``,
``2026-12-23_top_noise_repair_and_corner.rst``, ``2026-12-24_top_equivalence.rst``,
``2026-12-24_slice_budget_trial.rst``, ``2026-12-24_lane_rules_review.rst``, ``2026-12-24_lookup_rate.rst``,
``2026-12-24_extraction_via_resistance.rst``, ``2026-12-25_drain_start_and_busy.rst``,
``2026-12-25_whole_signoff_runs.rst``, ``2026-12-25_mutant_tests.rst``, ``2026-12-25_offset_port_gate.rst``.
The pictures ``gpf_slice_place.png`` and ``gpf_top_place.png`` are drawn by ``make picture`` from the
placements of commit 4f21bde, and ``gpf_slice_route.png`` and ``gpf_top_route.png`` by
``make picture-route`` from the routed slice of commit 8348efc and the routed top of commit 4f21bde.
