Postville-GPF interface specification
=====================================

The prefetcher ``gpf_top`` has a frontier intake and done port towards the
frontier source, five AXI4 read manager ports towards the memory NoC, four
credit-based output ports towards the processing array, an AHB-Lite register
slave with an interrupt, and scan. All ports but the AHB-Lite slave and
``ahb_irq`` are in the ``clk`` domain. This document states what is seen at the
ports and registers of ``gpf_top`` and of its partition ``gpf_slice``. The
function behind them is described in the Postville-GPF specification.

Each rule below uses the rising edge of the port's clock. A transfer on a
valid and ready pair happens at an edge where both are 1.


Top-level ports
---------------

``gpf_top`` has no parameters.

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 0.909 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous, low for at least 16 ``clk``
       cycles and at least 5 ``hclk`` cycles
   * - ``hclk``
     - in
     - 1
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, low for at least 4 ``hclk`` cycles
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in the functional mode
   * - ``scan_in``
     - in
     - 34
     - bit 8k + j is chain j of slice k, bit 32 the top's ``clk`` chain and
       bit 33 the top's ``hclk`` chain
   * - ``scan_out``
     - out
     - 34
     - chain outputs in the order of ``scan_in``, tied to 0 in the RTL and
       connected by the scan stitch

.. list-table:: Frontier intake and done (``clk``)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``fi_valid``
     - in
     - 1
     - a vertex is offered
   * - ``fi_ready``
     - out
     - 1
     - the intake takes the vertex
   * - ``fi_vertex``
     - in
     - 32
     - vertex ID
   * - ``fi_tag``
     - in
     - 6
     - frontier tag
   * - ``fi_last``
     - in
     - 1
     - last vertex of the frontier
   * - ``fd_valid``
     - out
     - 1
     - a frontier is done
   * - ``fd_ready``
     - in
     - 1
     - the source takes the done transfer
   * - ``fd_tag``
     - out
     - 6
     - tag of the done frontier
   * - ``fd_error``
     - out
     - 1
     - a gather of the frontier met an AXI error, or its offsets were
       inconsistent

.. list-table:: AHB-Lite slave (``hclk``)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, only 2 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - HREADY of the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - HREADYOUT of this slave
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_irq``
     - out
     - 1
     - interrupt, level, ``IRQ_STATUS & IRQ_ENABLE``

The AXI4 read manager ports ``axi_off_`` (offset reads) and ``axi_s0_`` to
``axi_s3_`` (edge and property reads of slice 0 to 3) have the same signals
and differ only in the ID width.

.. list-table:: AXI4 read manager ports (``clk``)
   :header-rows: 1
   :widths: 14 8 10 10 58

   * - Signal
     - Dir
     - ``axi_off_``
     - ``axi_sK_``
     - Description
   * - ``arvalid``
     - out
     - 1
     - 1
     - read address valid
   * - ``arready``
     - in
     - 1
     - 1
     - read address ready
   * - ``araddr``
     - out
     - 40
     - 40
     - byte address of a line, 64-byte aligned
   * - ``arid``
     - out
     - 6
     - 11
     - read ID
   * - ``arlen``
     - out
     - 8
     - 8
     - beats less one
   * - ``arsize``
     - out
     - 3
     - 3
     - 3'b110, 64 bytes a beat
   * - ``arburst``
     - out
     - 2
     - 2
     - 2'b01, INCR
   * - ``arcache``
     - out
     - 4
     - 4
     - ``AXI_ATTR[3:0]``
   * - ``arprot``
     - out
     - 3
     - 3
     - ``AXI_ATTR[6:4]``
   * - ``rvalid``
     - in
     - 1
     - 1
     - read data valid
   * - ``rready``
     - out
     - 1
     - 1
     - read data ready
   * - ``rdata``
     - in
     - 512
     - 512
     - one line, word i in bits [32i+31:32i]
   * - ``rid``
     - in
     - 6
     - 11
     - ID of the request
   * - ``rresp``
     - in
     - 2
     - 2
     - response, ``rresp[1]`` set is an error
   * - ``rlast``
     - in
     - 1
     - 1
     - last beat of the burst

.. list-table:: Output ports ``out_s0_`` to ``out_s3_`` (``clk``)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``out_sK_valid``
     - out
     - 1
     - a beat is sent, no ready
   * - ``out_sK_data``
     - out
     - 512
     - pair i in bits [64i+63:64i], neighbor ID in the low word and property
       in the high word
   * - ``out_sK_mask``
     - out
     - 8
     - bit i set when pair i is valid
   * - ``out_sK_tag``
     - out
     - 48
     - frontier tag of pair i in bits [6i+5:6i]
   * - ``out_sK_credit``
     - in
     - 1
     - each cycle at 1 returns one beat of buffer
   * - ``out_sK_active``
     - out
     - 1
     - slice K is out of reset and may take credit
   * - ``out_sK_ready``
     - in
     - 1
     - the array is out of reset and grants credit


Slice ports
-----------

``gpf_slice`` has the parameter ``NUM_LANES``, default 8, accepted 4 to 8. Its
AXI4 port ``axi_*`` has the signals and widths of ``axi_sK_`` at the top, and
its output port ``out_*`` those of ``out_sK_``. Every input that the slice
reads goes to a port register beside its pin, and every output leaves from a
register, so the top's wires between partitions have a full cycle. Apart from
``scan_en``, only the readies of the two ports on which the slice sends reach
other logic.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, synchronized and pipelined in the top, treated as synchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, each after a lockup latch, tied to 0 in the RTL and connected by the scan stitch
   * - ``cfg_edge_base``
     - in
     - 40
     - edge array base, static while enabled
   * - ``cfg_prop_base``
     - in
     - 40
     - property array base, static while enabled
   * - ``cfg_arcache``
     - in
     - 4
     - AXI cache attribute
   * - ``cfg_arprot``
     - in
     - 3
     - AXI protection attribute
   * - ``cmd_valid``
     - in
     - 1
     - a chunk command, no ready because the top holds command credit
   * - ``cmd_tag``
     - in
     - 6
     - frontier tag
   * - ``cmd_begin``
     - in
     - 32
     - first edge index
   * - ``cmd_count``
     - in
     - 9
     - number of edges, 1 to 256, spanning at most 16 edge lines
   * - ``cmd_credit``
     - out
     - 1
     - one cycle at 1 each time a command-queue entry frees
   * - ``cpl_valid``
     - out
     - 1
     - a delivered delta is offered
   * - ``cpl_ready``
     - in
     - 1
     - the top takes the delta, driven from a register of the top
   * - ``cpl_tag``
     - out
     - 6
     - frontier tag of the delta
   * - ``cpl_count``
     - out
     - 16
     - gathers delivered, with or without a pair, since the last delta of
       that tag, 1 or more
   * - ``cpl_error``
     - out
     - 1
     - some of these gathers met an error
   * - ``axi_*``
     - 
     - 
     - as ``axi_sK_`` at the top
   * - ``out_*``
     - 
     - 
     - as ``out_sK_`` at the top

The command queue of the slice is ``CMD_QUEUE_DEPTH`` = 4 entries deep, and the
top starts with 4 credits for each slice after reset. A command is sent only
with credit, and ``cmd_valid`` never finds the queue full. The ``cpl_`` port is
a valid and ready handshake whose payload holds while ``cpl_valid`` waits.

The table gives what the slice registers at each port and the timing that
follows from it. Cycle c is the cycle in which a value is at the pins.

.. list-table:: Slice port registers and timing
   :header-rows: 1
   :widths: 30 22 48

   * - Ports
     - At the pin
     - Timing
   * - ``rst_n``
     - one register for each unit
     - the units enter and leave reset one cycle after the pin
   * - ``cfg_*``
     - port registers
     - used from cycle c + 1, static while the core is enabled
   * - ``cmd_valid``, ``cmd_tag``, ``cmd_begin``, ``cmd_count``
     - port registers
     - the command reaches the command queue in cycle c + 1, and the
       queue presents it in that cycle when it is empty
   * - ``cmd_credit``
     - register
     - 1 in the cycle after an entry leaves the command queue
   * - ``cpl_valid``, ``cpl_tag``, ``cpl_count``, ``cpl_error``
     - registers
     - after a transfer ``cpl_valid`` is 0 for at least one cycle, so a
       delta can be transferred every second cycle at most
   * - ``cpl_ready``
     - not registered
     - clears ``cpl_valid`` at the edge of the transfer
   * - ``axi_ar*`` outputs
     - registers, with ``axi_arsize`` and ``axi_arburst`` tied
     - after a transfer ``axi_arvalid`` is 0 for at least one cycle
   * - ``axi_arready``
     - not registered
     - clears ``axi_arvalid`` at the edge of the transfer, and a registered
       copy counts the beats outstanding
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp[1]``
     - port registers
     - a beat transferred in cycle c enters the R register, or the two-beat
       skid behind it, at the end of cycle c + 1
   * - ``axi_rresp[0]``, ``axi_rlast``
     - not read
     - 
   * - ``axi_rready``
     - register
     - does not depend on ``axi_rvalid``, stays at 1 while beats stream at one
       a cycle and the slice takes them, and falls when the R register and the
       skid would have no place for a beat of the current cycle and one of the
       next
   * - ``out_valid``, ``out_data``, ``out_mask``, ``out_tag``, ``out_active``
     - registers
     - 
   * - ``out_credit``, ``out_ready``
     - port registers
     - a credit cycle in cycle c allows a beat in cycle c + 3 at the earliest,
       and ``out_ready`` at 0 in cycle c stops beats from cycle c + 2
   * - ``scan_en``
     - not registered
     - test enable of the clock gates


Registers
---------

The registers are 32-bit words in the ``hclk`` domain, at the byte address in
``ahb_haddr[11:0]``. A transfer is selected in an address phase with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` at 1. A selected transfer
with ``ahb_hsize`` other than 2 gets an ERROR response and has no effect. The
ERROR response takes the two cycles that the AMBA 3 AHB-Lite protocol
specification requires in its section on slave transfer responses. All other
transfers complete with zero wait states and OKAY. Offsets not in the table
read 0 and ignore writes, with OKAY, and ``ahb_haddr[1:0]`` is not decoded.

The slave samples the address-phase signals and ``ahb_hwdata`` into registers at
every rising edge of ``hclk``. ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata`` are decoded in the data phase from the registered address phase,
and ``ahb_hrdata`` is valid only in the data phase of a read. A write takes
effect at the end of the cycle after its data phase. A read in that cycle,
such as the next transfer of a back-to-back pair, returns the written value,
and IDLE transfers between them change nothing. The slave answers every
address phase that it samples, so a transfer in the first ``hclk`` cycle with
``hresetn`` at 1 is served, and a write in that cycle takes effect.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 13 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47504601
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``, bit 1 ``ERROR``, bit 2 ``CFG_PENDING``
   * - 0x010
     - ``OFF_BASE_LO``
     - RW
     - 0
     - offset array base [31:6] in bits [31:6], bits [5:0] read 0
   * - 0x014
     - ``OFF_BASE_HI``
     - RW
     - 0
     - offset array base [39:32] in bits [7:0]
   * - 0x018
     - ``EDGE_BASE_LO``
     - RW
     - 0
     - edge array base [31:6] in bits [31:6], bits [5:0] read 0
   * - 0x01C
     - ``EDGE_BASE_HI``
     - RW
     - 0
     - edge array base [39:32] in bits [7:0]
   * - 0x020
     - ``PROP_BASE_LO``
     - RW
     - 0
     - property array base [31:6] in bits [31:6], bits [5:0] read 0
   * - 0x024
     - ``PROP_BASE_HI``
     - RW
     - 0
     - property array base [39:32] in bits [7:0]
   * - 0x028
     - ``AXI_ATTR``
     - RW
     - 0x00000003
     - ``arcache`` in bits [3:0], ``arprot`` in bits [6:4]
   * - 0x030
     - ``ERR_INFO``
     - RO
     - 0
     - bit 31 ``VALID``, bits [10:8] ``SOURCE``, bits [5:0] ``TAG``
   * - 0x034
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``ERROR``
   * - 0x038
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 ``ERROR``
   * - 0x040
     - ``FRONTIERS_DONE``
     - RO
     - 0
     - number of done transfers since the core reset, wrapping

Bits not named in the table read 0 and ignore writes.

``CTRL.ENABLE`` opens the intake. While the core's copy of ``ENABLE`` is 0,
``fi_ready`` is 0. Clearing ``ENABLE`` stops the intake only, and vertices
already accepted complete. A frontier whose last vertex has not been accepted
stays in flight while ``ENABLE`` is 0 and completes once its last vertex is
sent after ``ENABLE`` is set again, so software clears ``ENABLE`` to
reprogram only after the source has sent the last vertex of every frontier
that it started. Writes to the base registers and to ``AXI_ATTR`` are ignored
while ``CTRL.ENABLE`` reads 1, so the configuration is static while the block
is enabled. The core applies the bases and ``AXI_ATTR`` as soon as its own
copy of ``ENABLE`` is 0, and vertices still in flight use them at once.
Software therefore writes them only after ``STATUS.BUSY`` and ``CFG_PENDING``
read 0 following the write that cleared ``ENABLE``.

``STATUS.BUSY`` is 1 while a frontier is in flight. ``STATUS.ERROR`` reads
``ERR_INFO.VALID``. ``STATUS.CFG_PENDING`` is 1 while a configuration set is
crossing to the core or waiting to cross, and a ``STATUS`` read right behind
an accepted configuration write, back to back, reads it as 1.

``ERR_INFO`` holds the first error since it was last cleared. ``SOURCE`` is 0
for the offset port and 1 to 4 for slice 0 to 3, and ``TAG`` is the frontier
tag of a vertex or gather that met the error. Later errors do not change it.
``IRQ_STATUS.ERROR`` reads ``ERR_INFO.VALID``, and writing 1 to it clears both.
``ahb_irq`` is 1 while ``IRQ_STATUS.ERROR`` and ``IRQ_ENABLE`` bit 0 are
both 1.

``ERR_INFO``, ``FRONTIERS_DONE`` and ``STATUS.BUSY`` are core state and are
read through the status crossing. A read returns a value that the core held
at most 8 ``hclk`` cycles plus 7 ``clk`` cycles before. For ``BUSY`` and
``FRONTIERS_DONE`` this counts from the intake or done transfer that changed
the value. The crossing makes one send at a time, with two synchronizer
stages and a load each way. A write of 1 to ``IRQ_STATUS`` makes ``ERR_INFO.VALID`` read
0 at once, and it stays 0 until the core records a new error after the clear
has arrived. A read that follows a write to a RW register returns the written
value, unless the write was ignored.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The core holds a copy of ``ENABLE``, the three bases and ``AXI_ATTR``. The
``hclk`` side sends changes to the core as configuration sets through a
request and acknowledge crossing. A set carries the registers written since
the previous set, each with its latest value, and the core updates exactly
those registers and keeps the others. An accepted write to ``CTRL``, a base
register or ``AXI_ATTR`` starts a set, or joins the next one when a set is
already crossing. A write is handed to the crossing at the end of the cycle
after its data phase when no set is crossing and the core is out of reset.
Otherwise it joins the next set, which is handed over when the crossing set
is acknowledged, and an AHB reset before then drops it. A set reaches the core within about 10 ``clk`` cycles plus 2
``hclk`` cycles, and ``CFG_PENDING`` reads 0 once the last set has arrived.
After setting ``ENABLE``, software waits for ``CFG_PENDING`` to read 0 before
vertices are sent. The slices take the configuration from copies beside them,
which load at the third ``clk`` edge after a set reaches the core. The intake
therefore opens at the fifth edge after a set with ``ENABLE`` at 1 reaches the
core, and closes at the first edge after a set with ``ENABLE`` at 0, so the
slices' ``cfg_`` ports never change while the intake is open.

The offset base is used by the top, and the edge base, the property base and
the attributes reach each slice on its ``cfg_`` ports.


AXI4 read ports
---------------

All five ports issue only reads, each of whole 64-byte lines with
``arsize`` = 3'b110 and ``arburst`` = INCR. ``arcache`` and ``arprot`` come
from ``AXI_ATTR`` on each request. No burst crosses a 4 KB boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Request
     - ``arlen``
     - Address
   * - offset line
     - 0 or 1
     - the line of off[v], and when v mod 16 is 15 also the next line, in
       the same burst when both lie in one 4 KB page and as a second request
       otherwise. The line of off[v] is not requested when it is the line
       that the reader requested last and still holds. The next line of a
       pair is always requested
   * - edge lines
     - 0 to 7
     - consecutive edge lines of one chunk, each burst taking the chunk's
       next lines up to 8 and up to the 4 KB boundary
   * - property line
     - 0
     - prop_base + 64 x (n >> 4) for neighbor n

Each R beat must carry the ``arid`` of its request, and beats of one ID return
in request order, as the AMBA AXI4 protocol specification requires in its
section on transaction ordering. Beats of different IDs may return in any
order and may interleave. The block uses the following IDs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Request
     - ``arid``
   * - offset line
     - the offset-buffer line that the request fills first, one ID for each
       request in flight
   * - edge lines
     - 0x400, shared by all edge bursts of the slice, which therefore return
       in order
   * - property line
     - bit 10 at 0, the lane in bits [9:7], the set in bits [6:1] and the way
       in bit 0

A slice has at most one read of a given property line outstanding.

Outside reset, ``arvalid`` stays at 1 with a stable request until
``arready``. ``rready`` can be 0 for any number of cycles while a buffer is
full.

On the offset port the AR outputs come from registers, and ``arready`` only
loads them. ``rvalid`` is sampled into a register at every edge, and the
other R inputs at every edge while a read is open: from the cycle after the
reader allocates the read's line, before its AR request is loaded, until the
cycle after its last beat is sampled. ``rready`` comes from a register. ``rready`` falls while the offset buffer
still has room for two more beats, the one sampled at that edge and one more,
and it is 0 while the core is in reset and rises in the second cycle after
the core leaves reset.

A beat with ``rresp[1]`` set (SLVERR or DECERR) is an error and its data is
discarded. EXOKAY is treated as OKAY. The error applies to the line of that
beat only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Line in error
     - Outcome
   * - offset line
     - each vertex whose off[v] or off[v+1] lies in the line issues no
       gather, and its frontier completes with ``fd_error`` = 1
   * - edge line
     - each gather in the line is delivered without a pair, and its frontier
       completes with ``fd_error`` = 1
   * - property line
     - each gather of the slice waiting on the line, or arriving while it
       drains, is delivered without a pair, and its frontier completes with
       ``fd_error`` = 1

A vertex whose off[v+1] is less than off[v] issues no gather, and its
frontier completes with ``fd_error`` = 1. The first error of any of these
kinds since ``ERR_INFO`` was cleared is recorded there, with ``SOURCE`` 0 for
offset errors and inconsistent offsets and with the slice for edge and
property errors.


Frontier intake and done
------------------------

A vertex is transferred at an edge where ``fi_valid`` and ``fi_ready`` are 1,
with ``fi_vertex``, ``fi_tag`` and ``fi_last``. The intake samples these
inputs into registers at every edge, and ``fi_ready`` comes from a register and
does not depend on ``fi_valid``. It is 0 while the core's ``ENABLE`` is 0,
while the core is in reset and while the intake is nearly full, because the
intake keeps a place for each vertex that can still arrive in the two cycles
after ``fi_ready`` falls. Vertices of different
frontiers may interleave, and at most 64 frontiers, one for each tag, are in
flight.

A tag is in flight from the transfer of its first vertex until its done
transfer. The source must mark the last vertex of a frontier with ``fi_last``
and must not send another vertex with that tag until the frontier's done
transfer has completed.

A done transfer happens at an edge where ``fd_valid`` and ``fd_ready`` are 1.
``fd_tag`` and ``fd_error`` hold while ``fd_valid`` waits, and ``fd_ready`` can
stay 0 for any time while the other frontiers go on counting. ``fd_valid``,
``fd_tag`` and ``fd_error`` leave registers, and ``fd_ready`` only loads them.
``fd_valid`` falls for at least one cycle after each done transfer whose
previous cycle also had ``fd_ready`` at 1, so while ``fd_ready`` stays at 1
done transfers come at most every other cycle. The first done transfer after
a cycle with ``fd_ready`` at 0 can be followed by another in the next
cycle.
``fd_error`` is 1 when a gather of the frontier met an AXI error or a vertex
had inconsistent offsets. All pairs of a frontier have left the output ports before its done
transfer starts. Each done transfer increments ``FRONTIERS_DONE``.

The tag may be used again from the cycle after its done transfer. The new
frontier starts with no count and no flag of the old one.


Output beats and credit
-----------------------

A beat is sent in a cycle with ``out_sK_valid`` at 1, one beat at most a
cycle. It carries up to eight pairs, one slot for each lane. Slot i carries
only pairs of lane i of the slice, so the neighbor ID n of a pair in slot i
satisfies ``gpf_pkg::line_fold(n >> 4) % NUM_LANES`` = i. At 4 to 7 lanes the
upper slots always have their mask bit at 0. The data and tag bits of a slot
whose mask bit is 0 are 0. A gather delivered without a pair gives no pair in
any beat and needs no credit, and a beat always has at least one mask bit
set.

The slice leaves reset with no credit and raises ``out_sK_active`` one cycle
after leaving reset. A cycle with ``out_sK_credit`` at 1 while
``out_sK_ready`` is 1 adds one credit, and each beat costs one. A beat is sent
only with credit above 0. A credit cycle and a beat in the same cycle leave the
credit unchanged. The slice needs no minimum credit and works with one, and it
counts up to 1,023.

While ``out_sK_ready`` is 0 the slice sends nothing and holds its credit at 0.
Because the slice registers ``out_sK_ready`` at its boundary, a beat can still
appear in the first two cycles in which ``out_sK_ready`` is 0. Pairs are not
lost while ``out_sK_ready`` is 0. They wait in the slice, and their frontiers
wait with them.

The array must meet the following rules.

* It asserts ``out_sK_credit`` only while ``out_sK_active`` and
  ``out_sK_ready`` are 1.
* It raises ``out_sK_ready`` only after its own reset, and then grants as
  credit only its free places, at most 1,023.
* Whenever ``out_sK_active`` or ``out_sK_ready`` has been 0, it counts all
  credit granted before as lost and, once both are 1 again, grants its free
  places anew.
* It lowers ``out_sK_ready`` at least two cycles before its logic enters reset.

Pairs already in the array's buffer when the array is reset are lost to the
array, but the completion tracker has counted them as delivered.


Resets
------

Core reset
~~~~~~~~~~

``rst_n`` clears all core state. It reaches the logic along two paths.

* ``axi_*_arvalid`` and ``axi_*_rready`` are gated by the output of a reset
  synchronizer that is asserted asynchronously. They fall as soon as
  ``rst_n`` falls, without a clock edge. The memory side is reset with the
  core, as AXI4 requires valid to be low during reset.
* ``fi_ready``, ``fd_valid``, ``out_sK_valid`` and ``out_sK_active`` are
  closed by ``clk`` flops from a copy of ``rst_n`` that is synchronized by two
  flops, on assertion as well as on release. They close one cycle after that
  copy falls, which is at the third rising edge of ``clk`` after ``rst_n``
  falls in a simulation without metastability, and at the fourth edge at the
  latest.

The core logic reset is the synchronized copy delayed by four cycles and
pipelined to each slice, so the ports close at least two cycles before the
logic behind them enters reset. On release the logic leaves reset first and
the ports open one cycle later. The slices leave reset after the stages of
their reset pipeline, and ``out_sK_active`` rises one cycle after its slice
has left reset. No port accepts or offers a transfer while the logic behind it
is in reset.

A vertex transferred before ``fi_ready`` closes is lost with the rest of the
core state, and so are all frontiers in flight. After the reset all tags are
free, ``FRONTIERS_DONE`` and ``ERR_INFO`` read 0, and no R beat of a read
issued before the reset arrives.

The ``hclk`` side keeps its registers through a core reset alone. When the
core has left reset, the ``hclk`` side sends the whole configuration again,
and ``CFG_PENDING`` reads 1 until it has arrived. The core then returns to the
programmed configuration without software action, and ``fi_ready`` rises once
the set with ``ENABLE`` at 1 has arrived and the slices hold it. Writes made
during the core reset are included in that set.

AHB reset
~~~~~~~~~

``hresetn`` resets only the AHB-Lite interface and the register copies in the
``hclk`` domain. ``CTRL``, the base registers, ``AXI_ATTR`` and ``IRQ_ENABLE``
read their reset values afterwards, and ``ahb_irq`` is 0. The core keeps its
configuration and keeps running. ``ERR_INFO``, ``FRONTIERS_DONE`` and
``STATUS.BUSY`` read 0 until the core has sent its status again, within 8
``hclk`` cycles plus 4 ``clk`` cycles after ``hresetn`` rises, and then show
the core's values. A response whose address
phase came before the reset ends as it would without it. After that,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY for the rest of the reset,
because the manager drives IDLE transfers during it, as the protocol
requires.

A configuration set already handed to the crossing completes, because the
crossing's request and data on the ``hclk`` side hold through ``hresetn``
until the acknowledge returns. ``CFG_PENDING`` reads 1 after the reset until
that acknowledge. A write has no effect when the reset interrupts its data phase
or the cycle after it.

After an AHB reset the ``hclk`` side reads ``CTRL.ENABLE`` as 0 while the core
may still be enabled, so it no longer blocks base and ``AXI_ATTR`` writes. The
core refuses them instead. It applies the bases and ``AXI_ATTR`` only while
its own copy of ``ENABLE`` is 0, or when the same transfer clears ``ENABLE``.
To change the configuration after an AHB reset alone, software writes
``CTRL`` with ``ENABLE`` at 0, waits for ``CFG_PENDING`` and ``STATUS.BUSY``
to read 0, then writes the bases and ``AXI_ATTR`` and sets ``ENABLE`` again.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

An access in the first cycle after each reset works.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - First access that must work
   * - core
     - a vertex in the first cycle with ``fi_ready`` at 1, a credit cycle in
       the first cycle with ``out_sK_active`` at 1, an AR handshake in the
       first cycle with ``arvalid`` at 1, an R beat in the first cycle with
       ``rready`` at 1
   * - AHB
     - an AHB-Lite address phase in the first ``hclk`` cycle with
       ``hresetn`` at 1
   * - array
     - a credit cycle in the first cycle with ``out_sK_ready`` at 1


Requests on one address or resource
-----------------------------------

The table gives the outcome wherever requests can meet on one line, register,
tag or port, or states that the order is free. A slice is the unit of merging,
so the cases on property lines apply to gathers of one slice.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - gathers on a property line whose read is pending
     - they merge, no further read of the line is issued, and each gather
       gets a pair with the property from the one returned beat
   * - a gather on a line that is draining
     - it takes its word from the line already returned, no read is issued
   * - a gather in the cycle its line starts draining
     - it is delivered once with the returned property, either as a waiter
       or as a draining hit, and which of the two is free
   * - a gather on a line whose drain has finished
     - the line is read again
   * - a gather whose set has both ways busy with other lines
     - it waits until a way of its set frees, then merges or allocates, and
       the lane's later gathers wait behind it
   * - the same line needed by several slices
     - each slice reads it, and the order of these reads is free
   * - two frontiers sharing property lines
     - their gathers merge onto one read, and each pair carries the tag of
       its gather
   * - one neighbor in several gathers
     - each gather gives a separate pair
   * - memory written while gathers of its line are in flight
     - merged gathers all see the data of the one read, so the graph arrays
       must not change while a frontier that reads them is in flight. After
       the offset array changes, software writes ``CTRL``, which sends a set,
       before the next vertex is sent, because the reader may still hold the
       old line
   * - consecutive vertices on one offset line
     - the line is read once. The reader keeps only the last line that it
       requested, the second of a pair, until a configuration set reaches the
       core or the core is reset, so a vertex on any other line, and the first
       vertex after a set, reads its line again
   * - error responses on offset, edge and property lines
     - as in the section on AXI4 read ports, with no count lost
   * - errors from several sources close together
     - ``ERR_INFO`` records the one that the completion tracker serves first,
       and which one that is is free
   * - an error and a write of 1 to ``IRQ_STATUS`` close together
     - an error recorded in the core before the clear arrives is cleared with
       it, and an error that arrives with the clear or later is recorded
       anew
   * - a tag reused after its done transfer
     - the new frontier counts from zero, the old one has no pair left in
       flight
   * - a vertex with a tag in flight after that tag's last vertex
     - not allowed for the source, and the outcome is not specified
   * - writes to configuration registers while a set is crossing
     - they go in the next set, each register with the value of its last
       write, and intermediate values may be skipped
   * - a configuration write during an AHB reset
     - a set handed to the crossing before the reset arrives whole, a write
       not yet handed over has no effect
   * - credit cycles while ``out_sK_active`` or ``out_sK_ready`` is 0
     - ignored by the slice, and the array must not send them
   * - order of pairs between lanes, slices and frontiers
     - free
   * - order of pairs within a lane
     - the order of the lane's pair FIFO, which is not the order of the
       gathers
   * - order of done transfers
     - the order in which frontiers become done, not tied to the order of
       their vertices
   * - a frontier of degree-0 vertices only
     - it completes with no pair once its last vertex has been processed,
       with ``fd_error`` at 0 unless an offset read failed or its offsets
       were inconsistent
