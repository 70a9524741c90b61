Postville-GPF integration notes
===============================

Postville-GPF is delivered as one hardened block, ``gpf_top``, that contains
four copies of the hardened partition ``gpf_slice``. The chip places eight
blocks, one beside each cluster, between the memory NoC on the north side and
the processing array on the south side. These notes give what chip
integration must provide at the block's boundary and the figures of the routed
layouts that it needs. The ports, registers and protocols are specified in the
Postville-GPF interface specification, and the design, its floorplan and its
budgets in the Postville-GPF specification.

The figures below come from the routed databases of both levels that commit
4f21bde builds, whose slice is the slice of commit 8348efc byte for byte,
unless a figure names another run. The whole sign-off runs of these layouts
are in the record ``runs/2026-12-25_offset_port_gate.rst``, and the items
that stay open are listed under Open items.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Port
     - Period
     - Use
   * - ``clk``
     - 909 ps (1.1 GHz)
     - core, every port except the AHB-Lite slave and ``ahb_irq``
   * - ``hclk``
     - 2,500 ps (400 MHz)
     - AHB-Lite slave and the register side of both crossings

The two clocks are asynchronous, and the block needs no phase relation
between them. In the shift mode the tester drives both at 10 ns. Both enter
on the west edge of ``gpf_top``.

Inside the block, the top's tree runs from ``clk`` to the top's registers and
to the clock pin of each slice, and each slice has its own tree from its pin.
The tables give the insertion delay from the clock port to each group of
sinks in the functional mode. A sink's latency is its clock pin's arrival at
the rising edge, midway between the early and the late arrival under the 5%
on-chip variation, with the extracted parasitics. The skew is the largest
latency of the group less the smallest. At the top a slice is one sink, its
clock pin. The port bands are the registers that reach the ports of the band
through logic alone: the AXI4 ports (north) and the output ports (south) of the
slice, and the frontier, offset-port and AHB-Lite ports of the top.

The figures are from the clock report script (``scripts/clock_report.tcl``, the
script of ``make clock-report``) run on the routed databases of commit 4f21bde
with their SPEF, one corner a session.

.. list-table:: Insertion delay at SS (ps)
   :header-rows: 1
   :widths: 14 8 22 10 10 10 10 10

   * - Level
     - Clock
     - Group
     - Sinks
     - Min
     - Mean
     - Max
     - Skew
   * - slice
     - ``clk``
     - all registers
     - 26,327
     - 359.5
     - 376.2
     - 396.7
     - 37.3
   * - slice
     - ``clk``
     - north band
     - 594
     - 369.1
     - 376.1
     - 388.3
     - 19.2
   * - slice
     - ``clk``
     - south band
     - 572
     - 359.5
     - 364.6
     - 368.9
     - 9.4
   * - slice
     - ``clk``
     - macro clock pins
     - 20
     - 362.8
     - 377.7
     - 388.7
     - 25.9
   * - top
     - ``clk``
     - all registers
     - 8,869
     - 765.8
     - 788.0
     - 827.5
     - 61.7
   * - top
     - ``clk``
     - frontier band
     - 51
     - 782.2
     - 789.8
     - 801.7
     - 19.6
   * - top
     - ``clk``
     - offset-port band
     - 586
     - 776.4
     - 789.5
     - 807.5
     - 31.0
   * - top
     - ``clk``
     - macro clock pins
     - 4
     - 758.8
     - 767.9
     - 791.5
     - 32.7
   * - top
     - ``clk``
     - slice clock pins
     - 4
     - 430.8
     - 445.8
     - 461.7
     - 30.9
   * - top
     - ``hclk``
     - all registers
     - 8,869
     - 765.8
     - 788.0
     - 827.5
     - 61.7
   * - top
     - ``hclk``
     - AHB-Lite band
     - 229
     - 147.3
     - 148.7
     - 150.0
     - 2.7

.. list-table:: Insertion delay at FF (ps)
   :header-rows: 1
   :widths: 14 8 22 10 10 10 10 10

   * - Level
     - Clock
     - Group
     - Sinks
     - Min
     - Mean
     - Max
     - Skew
   * - slice
     - ``clk``
     - all registers
     - 26,327
     - 196.1
     - 207.2
     - 222.1
     - 26.0
   * - slice
     - ``clk``
     - north band
     - 594
     - 200.3
     - 206.1
     - 213.1
     - 12.8
   * - slice
     - ``clk``
     - south band
     - 572
     - 197.7
     - 199.9
     - 204.3
     - 6.6
   * - slice
     - ``clk``
     - macro clock pins
     - 20
     - 201.6
     - 209.8
     - 218.7
     - 17.1
   * - top
     - ``clk``
     - all registers
     - 8,869
     - 432.9
     - 447.8
     - 469.8
     - 36.9
   * - top
     - ``clk``
     - frontier band
     - 51
     - 447.0
     - 450.9
     - 457.7
     - 10.7
   * - top
     - ``clk``
     - offset-port band
     - 586
     - 443.9
     - 451.3
     - 456.5
     - 12.5
   * - top
     - ``clk``
     - macro clock pins
     - 4
     - 435.1
     - 439.4
     - 446.8
     - 11.6
   * - top
     - ``clk``
     - slice clock pins
     - 4
     - 260.7
     - 266.3
     - 277.9
     - 17.2
   * - top
     - ``hclk``
     - all registers
     - 8,869
     - 432.9
     - 447.8
     - 469.8
     - 36.9
   * - top
     - ``hclk``
     - AHB-Lite band
     - 229
     - 77.6
     - 82.1
     - 83.9
     - 6.4

The port registers of the NoC and array ports of slice k sit inside that
slice, so their insertion delay from the block's ``clk`` pin is the latency of
the slice's clock pin plus the mean of the slice's band. The sums below add
the two runs above at the same corner.

.. list-table:: Mean arrival at each slice's port bands from ``clk`` (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Slice
     - Pin, SS
     - North, SS
     - South, SS
     - Pin, FF
     - North, FF
     - South, FF
   * - ``u_slice0``
     - 461.7
     - 837.8
     - 826.3
     - 277.9
     - 484.0
     - 477.8
   * - ``u_slice1``
     - 449.7
     - 825.8
     - 814.3
     - 262.8
     - 468.9
     - 462.7
   * - ``u_slice2``
     - 441.2
     - 817.3
     - 805.8
     - 263.9
     - 470.0
     - 463.8
   * - ``u_slice3``
     - 430.8
     - 806.9
     - 795.4
     - 260.7
     - 466.8
     - 460.6

The bands of the four slices therefore span 795.4 to 837.8 ps at SS, against
the top's own port bands at 789.8 and 789.5 ps. The slices' clock pins are reached
430.8 to 461.7 ps after ``clk``. The chip's tree must balance each of these
groups against the registers at the other end of its ports.


Port budgets
------------

The I/O delays of the block are counted from the clock's mean arrival, not
from the clock port. The constraints take as reference the register whose
arrival is nearest the mean arrival of all registers of the clock, macros and
clock gates left out, which is 376.2 ps in the slice and 788.0 ps at the top
at SS. The hand-off SDC names that register's clock pin in every
``-reference_pin`` (on the routed layouts of commit 4f21bde, the clock pin of
``u_distributor.apply_count[0]`` for ``clk`` and of ``u_regs.port_wdata[17]`` for ``hclk`` at the top,
and of ``edge_base[10]`` in the slice). The port registers lie within 30 ps of the mean of
their group, as the tables above show. The chip must therefore launch and
capture each port within the outside delay below, measured from its own
registers' clock and balanced against that reference.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18

   * - Interface
     - Clock
     - Outside, max (ps)
     - Period (ps)
   * - ``fi_``, ``fd_``
     - ``clk``
     - 360
     - 909
   * - ``axi_off_``, ``axi_sK_``
     - ``clk``
     - 410
     - 909
   * - ``out_sK_``
     - ``clk``
     - 320
     - 909
   * - ``ahb_``
     - ``hclk``
     - 1,250
     - 2,500
   * - ``scan_in``, ``scan_out``, shift mode
     - both
     - 3,000
     - 10,000

The minimum outside delay of every port is 0, which is the hold case. The
inside budgets and their derivation are in the Postville-GPF specification,
section Timing budgets. The resets are asynchronous inputs with a maximum
delay of one period of their domain.


Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB-Lite slave. Both are
asserted asynchronously, active low, and synchronized inside the block.
``rst_n`` must stay low for at least 16 ``clk`` cycles and at least 5 ``hclk``
cycles, because the ``hclk`` side must see the core reset to restart its
configuration crossing, and ``hresetn`` for at least 4 ``hclk`` cycles. The clock of each domain must run while its reset is
low, because the logic behind the synchronizers is reset synchronously. The
order of release at power-up is free, and either reset may be asserted alone,
at any time and in mid-traffic.

.. list-table:: Core reset sequence
   :header-rows: 1
   :widths: 34 66

   * - When
     - What
   * - ``rst_n`` falls
     - ``arvalid`` and ``rready`` of the five AXI4 ports fall without a
       clock edge
   * - third ``clk`` edge after, fourth at the latest
     - ``fi_ready``, ``fd_valid``, ``out_sK_valid`` and ``out_sK_active``
       close
   * - at least two cycles later
     - the core logic enters reset, four cycles after the synchronized copy
       of ``rst_n``, and the reset is pipelined to each slice
   * - release
     - the logic leaves reset first and the ports open one cycle later,
       ``out_sK_active`` one cycle after its slice

The chip must reset the NoC side of all five AXI4 ports whenever it resets the
core, and must hold it in reset at least until ``rst_n`` rises. No read
issued before the reset returns after it. After a core reset all frontiers in
flight are lost, and the frontier source must treat all tags as free.

``hresetn`` is the reset of the fabric that carries the AHB-Lite bus, so the
master does not start a transfer while the slave is in reset. After an AHB
reset alone, software must reprogram the configuration in the order that the
interface specification gives in its section Resets.


Processing array and memory NoC
-------------------------------

Each slice has its own output port, ``out_s0_`` to ``out_s3_``, wired through
the south strip to the array that abuts the block. The array must keep the
credit rules of the interface specification, section Output beats and credit.
It grants credit only while ``out_sK_active`` and its own ``out_sK_ready`` are
both high, and after a reset of either side it grants only the places that
are free in its buffer. The array may be reset alone.

The five AXI4 read manager ports issue reads only and have no write channels.
The NoC must return each beat with the ID of its request and may reorder and
interleave beats of different IDs.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Interface
     - Side
     - Layer
   * - ``axi_off_``
     - north
     - above the west column, on M5 and M7 in turn
   * - ``axi_s0_`` to ``axi_s3_``
     - north
     - above slice k, on M5
   * - ``out_s0_`` to ``out_s3_``
     - south
     - below slice k, on M5
   * - clocks, resets, ``fi_``, ``fd_``, ``ahb_``, scan
     - west
     - on M4

The position and layer of every north and south pin of both levels is listed
in Pin order, which is generated from the same routed databases. The 512-bit
buses run straight through the strips between the slice pins and the block
pins.


Power
-----

The block's supply enters through an M8 and M9 mesh of 1.8 um straps at a
5.6 um pitch, fed from a bump array with the bumps of each rail at a 50 um
pitch in x and y. The die of 543.132 x 339.120 um takes 77 bumps for each
rail, each on one of that rail's M9 straps. The chip must place its bumps on
those points, which ``scripts/bump_sources.py`` prints from the routed top.

The static IR-drop limit of 3% of the supply is counted from the bumps and is
shared between the levels. The drop in the package and in the chip's grid
above the bumps is outside it. The SRAM macros are counted at the fixed power
of the specification, because the kit has no power model for them, so the
figures are estimates.

.. list-table:: Static IR drop (% of the supply)
   :header-rows: 1
   :widths: 30 12 22 36

   * - Scope
     - Share
     - VDD, VSS
     - Run
   * - slice, M6 straps to cells
     - 1
     - 0.62, 0.77
     - slice run, commit c6dd47e
   * - top, bumps to slice straps and top cells
     - 2
     - 1.83, 1.76
     - top run, commit c6dd47e
   * - both levels, bumps to every cell
     - 3
     - 1.29, 1.69
     - ``make targets-ir``, layouts of commit 4f21bde

With the power of the macros' Liberty views added to the specification's
figure, the top's whole run (commit a66e01b) reads 2.96% and 2.85%, above its
share.


Test modes and scan
-------------------

The block has two modes. In the functional mode ``scan_en`` is 0. In the shift
mode ``scan_en`` is 1, every clock gate is open through its test enable, and
both clocks run at 10 ns. The block has 34 scan chains, each ending in a
lockup latch that opens on the falling edge. The lengths come from the chain
check of the routed levels (``make check-scan-final`` on commit 4f21bde).

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 50

   * - ``scan_in``, ``scan_out`` bit
     - Clock
     - Chains
     - Flops a chain
   * - 8k + j, j = 0 to 7
     - ``clk``
     - 32
     - chain j of slice k, 3,289 (j = 0) or 3,290
   * - 32
     - ``clk``
     - 1
     - 8,846, the top's ``clk`` registers
   * - 33
     - ``hclk``
     - 1
     - 348, the top's ``hclk`` registers

The reset synchronizers and the clock-domain synchronizers are left off the
chains.


Hand-off views
--------------

``make handoff`` writes the views of the frozen design into
``build/handoff/frozen``, and ``make handoff-eco`` writes those of the ECO
into ``build/handoff/eco`` from the ECO's own level folders once they exist.
Each folder has a ``MANIFEST.txt`` with the sha256 of every file, in the form
that ``sha256sum -c`` reads. The collection fails, naming the file, when a
view or a sign-off report is missing, or when a sign-off run read another
layout than the one handed off.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Status
   * - GDS
     - layout of ``gpf_slice`` and the merged layout of ``gpf_top``
     - no layout inside the SRAM macros, which the kit lacks
   * - LEF
     - abstract of ``gpf_slice``
     - no abstract of ``gpf_top`` is written
   * - Liberty
     - timing model of ``gpf_slice`` at SS, TT and FF
     - estimate, because it rests on typical-only SRAM views
   * - netlist
     - gate-level Verilog of both levels, with and without supply pins
     - complete
   * - SPEF
     - parasitics of each level at SS, TT and FF
     - the kit's extraction rules hold one model, so the three files are
       the same extraction
   * - SDC
     - constraints of both levels in the functional and shift modes, written
       whole from the routed design at SS
     - complete
   * - sign-off
     - each level's ``report.json`` and a summary of each check
     - slice and top SIGNOFF PASS; the kit-update ECO's runs SIGNOFF OPEN on
       the frozen check's tool item, listed under Open items


Open items
----------

These are the rows of ``signoff/pending`` that stay open on the layouts of
commit 4f21bde. The file gives each with its figures and cause.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Item
   * - ``gpf_slice-eco:frozen``
     - the sign-off command's frozen check stops on the slice's kit-update
       ECO, which leaves the slice unchanged; ``make eco-unchanged`` finds
       the ECO's DEF and netlist equal to the frozen slice's. The top ECO's
       levels check is open only because it reads that verdict
   * - ``targets-flat-timing``
     - with both levels flat, setup at SS misses by 4.8 ps on
       ``axi_off_rdata[444]`` and by 2.9 ps on ``axi_s0_arready``, within the
       move of the port budgets' reference between the flat netlist and the
       slices' timing views; flat hold passes
   * - ``targets-outline``, ``floorplan:gpf_slice:starting_utilization``,
       ``floorplan:gpf_slice:placed_utilization``
     - the slice reads 71.7% at the start, 80.4% placed and 83.1% routed in
       its frozen outline, against 62% and 80%
   * - ``clock-insertion``
     - insertion delay at SS of 376.2 ps (mean) in the slice against an aim
       of 300 ps, and 788.0 ps at the top against 600 ps
   * - ``slice-port-budgets``
     - the slice's constraints keep their own port budgets, because the
       budgets derived from the routed top leave the AXI4 read data no
       window between setup and hold
   * - ``mutant-survivors``
     - both mutant checks pass their bars; the survivors that no test
       catches move only cycles that the specification does not fix or,
       read from the RTL, change nothing
