Late kit update as an ECO
=========================

The late kit update of the specification bans every SLVT sequential cell, clock gates included, and every
sub-unit-drive (xp) cell, and raises the capacitance per unit length of M1 to M7 by 10%. This record covers
its ECO on the signed-off routed databases of both levels, the layouts of commit e985ec8 as the frozen
build holds them, with ``make eco-update`` and ``make eco-update-case`` on commit be1bbd3.

The updated kit was not yet built by its own script when these runs were made. A stand-in was made by hand
in ``build/kit`` from the installed kit by the same rules: the Liberty files of each corner without the 277
banned cells (23 SLVT sequential cells, 10 SLVT clock gates and 244 xp cells of every threshold voltage),
and the platform's ``set_layer_rc`` and extraction rules with the capacitance of M1 to M7 multiplied by
1.10. Every figure below rests on that stand-in and must be taken again once ``make kit`` exists.

The ECO
-------

Each level runs two passes, each in a session of the router with one corner loaded. The setup pass at SS
starts from the signed-off database, swaps each banned instance for an allowed cell, repairs slew and load,
and repairs setup by sizing and buffering if the worst slack is under 5 ps. The hold pass at FF starts from
its result and repairs hold to a 5 ps margin if it misses that. In each pass every cell that the repair did
not add or resize is locked around the legalization, so that only new and resized cells move, and only the
nets that lost their wires are routed again. The timing figures come from separate sessions of one corner
each, as the views are made, with the extracted parasitics of the updated rules.

Neither level holds a banned instance. The flow's own list of cells that synthesis and repair may not use
already names the xp cells and the SLVT flops, latches and clock gates, so the frozen build never used
them. The swap was therefore tried on a case, ``make eco-update-case``, which gives the slice one SLVT scan
flop, one SLVT clock gate and one xp inverter (routed as the signed-off layout would have it). Its setup pass
swapped all three, resized 11 cells, moved 3 and rerouted 43 nets, and took SS setup from -0.5 ps to
+6.3 ps. The swapped netlist holds no banned cell.

Results
-------

Timing is in ps, with TNS in ns. "Frozen" is the signed-off layout with the installed kit, from the frozen
build's own views. "Before" is the same layout under the updated kit, and "after" is the ECO's result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice frozen
     - Slice before
     - Slice after
     - Top frozen
     - Top before
     - Top after
   * - banned instances (SLVT sequential, SLVT clock gate, xp)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - setup WNS at SS
     - +19.1
     - +13.8
     - +13.8
     - -170.9
     - -198.3
     - -188.5
   * - setup TNS at SS
     - 0
     - 0
     - 0
     - -49.10
     - -67.76
     - -66.06
   * - hold WNS at SS
     - +23.6
     - +26.6
     - +26.6
     - +14.5
     - +9.9
     - +9.7
   * - setup WNS at FF
     - +190.3
     - +186.1
     - +186.1
     - +136.9
     - +121.3
     - +130.6
   * - hold WNS at FF
     - +13.3
     - +13.0
     - +13.0
     - +7.3
     - -5.1
     - +5.3
   * - hold TNS at FF
     - 0
     - 0
     - 0
     - 0
     - -0.060
     - 0

.. list-table::
   :header-rows: 1

   * - Change
     - Slice
     - Top, setup pass
     - Top, hold pass
   * - cells added
     - 0
     - 349
     - 93
   * - cells resized
     - 0
     - 16
     - 31
   * - cells moved (resized cells legalized)
     - 0
     - 5
     - 22
   * - nets of added, resized or moved cells
     - 0
     - 710
     - 239
   * - nets rerouted
     - 0
     - 5,782
     - 244
   * - antenna violations after routing
     - 0
     - 0
     - 0

The slice meets both corners under the updated kit with the margin of the ECO, so neither pass changed it,
and its final DEF is the signed-off one byte for byte. Its updated LEF is the frozen one unchanged. At the
top the setup pass added 73 buffers on long wires into and over the slices and 276 more in setup repair,
which gained 9.8 ps of WNS and 4.3 ns of TNS against the 27.4 ps and 18.7 ns that the update cost. The top's
setup miss at SS is the one that the frozen design already has (clock-gate enables, AXI4 read data and the
configuration bus into the slices), and the ECO does not close it. The hold pass mended all 114 endpoints
that missed at FF, the worst of them AXI4 read data into slice 1 (-5.1 ps). No macro or slice moved, and neither netlist
holds a banned cell (``make targets-eco``). Power was not measured.

The setup pass reroutes far more nets than its changed cells touch. The router's incremental session drops
the wires of every net whose pins change during the session, and the setup repair tries and takes back
changes on about 5,000 nets (GRT-1278)::

  [WARNING GRT-1278] This incremental session removed the detailed wires of 5072 net(s) whose global
  routes it kept (first: _03018_). A session removes the wires of the nets whose pins change in it.

Those nets keep their global routes and are routed again in detail along them, and many come back as
they were: sign-off's frozen check counts 3,238 nets whose wiring differs at the top. In a trial of the first
version, described below, leaving out the setup repair cut the rerouted nets from 6,578 to 1,693.

Causes and fixes
----------------

The first version repaired in one session with both corners loaded. The top's constraints place the port
delays at the mean clock arrival of the session, so hold at FF read +0.8 ps there while the views, timed
at FF alone, read -1.8 ps on the same layout. The ECO now runs one corner a session, as the frozen flow's
own hold ECO does.

The router's hold repair also pads endpoints that meet hold narrowly. On the top's hold pass it added
1,973 buffers and resized 950 cells for +14.1 ps, and SS setup fell to -215.9 ps (TNS -173.8 ns). With
padding held to the endpoints that miss, 93 buffers and 31 resized cells gave +5.3 ps, and SS TNS moved by
2.6 ns. Each repair also runs only where its corner misses the margin, since the slice's first run padded
100 endpoints that met hold by 13 ps.

Sign-off
--------

Three runs of the sign-off command judged the ECO's results under the updated kit, each into a folder of
its own. The slice's run, ``signoff run signoff/gpf_slice-eco.toml --only frozen,timing -j 4``, was
started on the configuration of commit 2e6f134 before its ``[frozen]`` keeps were widened::

  ERROR frozen       0 of 1 items passed, 36 s
          error run: frozen.start is the final layout itself
  PASS  electrical   13 of 13 items passed, 1316 s
  PASS  parasitics   3 of 3 items passed, 1326 s
  PASS  slack        36 of 36 items passed, 1332 s
  PASS  corners      17 of 17 items passed, 1352 s
  PASS  exceptions   3 of 3 items passed, 4392 s
  PASS  clocks       10 of 10 items passed, 4393 s
  PASS  constrained  19 of 19 items passed, 4393 s
  PASS  sdc          20 of 20 items passed, 4396 s
  figures: period_ns=0.909 setup_slack_ns=0.008412 hold_slack_ns=0.012622 timed_endpoints=1.0956e+05
  SIGNOFF FAIL gpf_slice-eco (not signed off): 8 passed; failed: frozen; not run: ...

Every check of the timing group passed.

The slice's worst setup slack at SS is +8.4 ps, against +10.6 ps in the slice's sign-off with the
installed kit, and hold at FF is +12.6 ps. Its frozen check cannot run, because the ECO left the layout as
it was. It is listed in ``signoff/pending``, and ``--only frozen`` with that row reads it as open.

At the top, ``--only frozen`` passed all six keeps (outline, pins, pin order, ports, logic and clock tree)
and counted 442 cells added, 0 removed, 47 resized, 27 moved and 3,238 nets rerouted. ``--only
slack,electrical`` passed the electrical check and failed setup at SS, which is listed in
``signoff/pending``::

  FAIL  slack        41 of 42 items passed, 681 s
        fail setup/func/SS: -0.22777 ns (at least 0), u_distributor.prep_zero$_DFFE_PP_/QN to
             u_distributor.slice_pointer[0]$_SDFFE_PP1P_/D; 1746 of 17170 endpoints miss, by 49.02 ns in all
  figures: period_ns=0.909 setup_slack_ns=-0.22777 hold_slack_ns=0.013245

The frozen top's whole run read -197.1 ps with 1,888 endpoints and 56.98 ns in all. The ECO leaves fewer
endpoints failing but a worse path, and hold passes at +13.2 ps.

Not run or open
---------------

- The real updated kit: every figure rests on the hand-made stand-in described above.
- The rest of the sign-off command's timing group at the top (corners, parasitics, clocks, constraints and
  exceptions), and its whole run of either level, with DRC, LVS, IR drop and power. Power was not
  measured.
- ``make eco-update``, ``make eco-update-case`` and ``make targets-eco`` in CI, since they need the
  updated kit. CI runs only the bad cases of the two own checks.
- Equivalence of either updated netlist with the RTL. The top's netlist changed only by buffers and sizes.
- The small-cluster replacement for an xp cell that has no allowed drive of the same function. None
  occurs in the design, and the ECO stops with the list of such instances.
