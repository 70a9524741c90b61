Postville-GPF integration notes
===============================

Postville-GPF is delivered as one hardened block, ``gpf_top``, that contains
four copies of the hardened partition ``gpf_slice``. The chip places eight
blocks, one beside each cluster, between the memory NoC on the north side and
the processing array on the south side. These notes give what chip
integration must provide at the block's boundary. The ports, registers and
protocols are specified in the Postville-GPF interface specification, and the
design, its floorplan and its budgets in the Postville-GPF specification.

No level of the block has been signed off when these notes were written.
Figures here are planned ones.


Clocks
------

The block takes two clocks on its west edge. ``clk`` runs the core at
1.1 GHz and ``hclk`` runs the AHB-Lite slave at 400 MHz. The two are
asynchronous, and the block needs no phase relation between them. In the
shift mode the tester drives both at 100 MHz.

The I/O delays of the block are counted from the mean clock arrival at its
port registers, not from the clock pins. The chip's clock tree must therefore
balance the block's port registers against the registers of the NoC and of the
array at the other end of each port. The block's timing view gives the mean
insertion delay from each clock pin to its port registers, and all port
registers lie within 30 ps of that mean. The frontier source and the AHB-Lite
master are balanced in the same way against the west-edge port registers.

Inside the block, the top's tree runs a trunk east along the north strip and
down each channel to the slice clock pins. It is balanced against each slice's
insertion delay from the slice's timing view, so all port registers of the
block form one group as seen from the chip.


Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB-Lite slave. Both are
asserted asynchronously, active low, and synchronized inside the block. Their
minimum widths are in the interface specification, section on top-level
ports. The clock of each domain must run while its reset is low, because the
logic behind the synchronizers is reset synchronously.

Either reset may be asserted alone, at any time and in mid-traffic, and the
order of release at power-up is free. The block closes its handshake ports
before its logic enters reset, as the interface specification states in its
section on resets.

The chip must reset the NoC side of all five AXI4 ports whenever it resets the
core, and must hold it in reset at least until ``rst_n`` rises. The block drops
``arvalid`` and ``rready`` asynchronously with ``rst_n`` and relies on no read
issued before the reset returning after it.

``hresetn`` is the reset of the fabric that carries the AHB-Lite bus, so the
master does not start a transfer while the slave is in reset. After an AHB
reset alone, software must reprogram the configuration in the order that the
interface specification gives.

After a core reset all frontiers in flight are lost. The frontier source must
treat all tags as free and send the lost frontiers again if they are still
needed.


Processing array
----------------

Each slice has its own output port, ``out_s0_`` to ``out_s3_``, wired through
the south strip to the array that abuts the block. The array must keep the
credit rules of the interface specification, section on output beats and
credit. In particular it grants credit only while ``out_sK_active`` and its
own ``out_sK_ready`` are both high, and after a reset of either side it grants
only the places that are free in its buffer. The array may be reset alone. The
block needs no minimum buffer depth.


Memory NoC
----------

The five AXI4 read manager ports issue reads only and have no write channels.
The NoC routers sit a channel away from the block's north edge. The NoC must
return each beat with the ID of its request and may reorder and interleave
beats of different IDs. It is reset with the core, as the section on resets
above requires.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Interface
     - Side
     - Placement
   * - ``axi_off_``
     - north
     - above the west column, on M5 and M7
   * - ``axi_s0_`` to ``axi_s3_``
     - north
     - above slice k, on M5 and M7
   * - ``out_s0_`` to ``out_s3_``
     - south
     - below slice k, on M5 and M7
   * - ``fi_``, ``fd_``
     - west
     - on M4 and M6
   * - ``ahb_``
     - west
     - on M4 and M6
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - west
     - on M4 and M6
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - on M4 and M6

The NoC pins are on the north edge and the array pins on the south edge, each
slice's ports directly above and below it, so that the 512-bit buses run
straight through the strips. The exact pin order on both edges is written at
RTL freeze and is part of the hand-off.


Power
-----

The block's supply enters through an M8 and M9 mesh that is fed from a bump
array, with the bumps of each rail at a 50 um pitch. The chip must place
bumps on that pitch over the whole block. The static IR-drop limit of 3% of
the supply is counted from the bumps and is shared out inside the block. The
drop in the package and in the chip's grid above the bumps is outside it.

The block's power figures rest on the standard-cell power of the testbench's
sustained workload and on fixed figures for the SRAM macros, because the kit
has no power model for them. They are estimates.


Scan
----

The block has 34 scan chains. Each slice contributes eight, and the top has one
in each clock domain. The bit order of ``scan_in`` and ``scan_out`` is in the
interface specification. In the shift mode ``scan_en`` is 1 and both clocks run
at 100 MHz with the scan budgets of the specification. Each slice chain ends in
a lockup latch, which keeps hold margin where the chain leaves the slice for
the top's wiring to the scan pins. The chain lengths are known after the scan
stitch and are reported with the netlist.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Status
   * - GDS
     - layout of ``gpf_slice`` and the merged layout of ``gpf_top``, before
       and after the ECO
     - no layout inside the SRAM macros, which the kit lacks
   * - LEF
     - abstract of ``gpf_top`` with its outline, pins and obstructions
     - complete
   * - Liberty
     - timing model of ``gpf_top`` at the SS and FF corners
     - estimate, because it rests on typical-only SRAM views
   * - netlist
     - gate-level Verilog of ``gpf_top`` and ``gpf_slice``, before and after
       the ECO
     - complete
   * - SPEF
     - extracted parasitics of each level at each corner
     - complete for the wiring, without SRAM internals
   * - SDC
     - constraints of both levels in the functional and shift modes
     - complete

The Makefile of the repository builds these views from a clean checkout. The
sign-off reports of both levels, before and after the ECO, go with them.
Timing, power and IR-drop figures that rest on the SRAM views are marked as
estimates wherever they are reported.
