Postville-GPF specification
===========================

Postville-GPF is the graph neighbor prefetcher of one compute cluster of the
graph analytics accelerator. It accepts the vertices of a frontier, reads the
edge range of each vertex from the offset array, streams the neighbor IDs of
that range from the edge array, fetches the property of each neighbor and
sends (neighbor ID, property) pairs to the processing array. Gathers that fall
on a property line already requested are merged onto that line, so a slice
reads a property line once however many of its gathers wait on it.

The block is built in ASAP7 for 1.1 GHz at the slow corner as four identical
hardened slices (``gpf_slice``) and a top level (``gpf_top``). At the planned
size of eight lanes a slice it was estimated at about 300,000 cells and 83
SRAM macros. It is built with four lanes a slice, the smallest size accepted,
which synthesizes to about 506,000 cells and 51 macros (section Sizing). The chip carries eight
copies, one per cluster. The ports and registers are specified in the
Postville-GPF interface specification, and the chip-level obligations are in
the Postville-GPF integration notes.

Both levels have been synthesized, laid out, simulated in the testbench and
run through sign-off. The sizes and outlines below are those built. The
measured result of each target, with the run that made it, is kept in one
place, the Targets table of the repository's README, and the Targets section
below gives the limits.


Function
--------

Graph data
~~~~~~~~~~

The graph is held in compressed sparse row form as three arrays of 32-bit
little-endian words: offsets, neighbor IDs and vertex properties. A 512-bit
line holds 16 words, word i in bits [32i+31:32i]. Addresses are 40-bit byte
addresses and the three array bases are 64-byte aligned.

The offset words of vertex v, off[v] and off[v+1], lie at off_base + 4v and
off_base + 4v + 4. The neighbors of v are the edge indices off[v] to
off[v+1] - 1, and edge index e lies at edge_base + 4e. The property of
neighbor n lies at prop_base + 4n. Its property line index is n >> 4, a 28-bit
value, and its word in that line is n[3:0].

The degree of v is off[v+1] - off[v] as a 32-bit unsigned difference. A vertex
of degree 0 issues no gather. When off[v+1] is less than off[v] the vertex is
treated as having degree 0 and its frontier is marked with an error, because
the offsets of a valid graph never decrease. A cluster's graph partition holds
fewer than 2^32 edges, so 32-bit offsets suffice.

Data flow
~~~~~~~~~

A frontier is a set of vertices that share a 6-bit tag, the last of them
flagged. The top accepts vertices into its intake FIFO. The offset reader
fetches the line or lines that hold off[v] and off[v+1] over the offset AXI4
port and writes them to the offset buffer. A vertex whose off[v] lies in the
line that the reader requested last, and still holds, takes it from the offset
buffer instead of reading it again (section Top level). The distributor
extracts the two offsets, from the R register when the line has just arrived
and from the offset buffer otherwise, splits the edge range into chunks and
sends each chunk as a command to a slice. It adds the edge count of each chunk
to the issued count of the frontier.

In the slice the edge streamer reads the chunk's edge lines over the slice's
AXI4 port. The edge dispatch unpacks each line into up to 16 gathers and places
each gather in the input queue of the lane that owns its property line. The
lane looks the line up in its miss table. A gather on a line that is not in
flight allocates a way and sends a miss request, and a gather on a line in
flight is queued behind it. A returned property line is held in the fill buffer
until its lane drains it, walking the waiters of the line and producing one
pair for each. The output merger packs one pair from each lane into a 512-bit
beat, sends the beat to the processing array against credit and adds the pairs
to the delivered count of their frontiers. When the last vertex of a frontier
has been issued and its delivered count equals its issued count, the
completion tracker reports the frontier done.


Levels, clocks, resets and modes
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Name
     - Kind
     - Notes
   * - ``gpf_top``
     - top level
     - no parameters, instances ``u_slice0`` to ``u_slice3`` of ``gpf_slice``
   * - ``gpf_slice``
     - hardened partition
     - parameter ``NUM_LANES``, planned 8, accepted 4 to 8
   * - ``clk``
     - core clock
     - 1.1 GHz (0.909 ns), all units except the register interface
   * - ``hclk``
     - fabric clock
     - 400 MHz (2.5 ns), AHB-Lite interface only, asynchronous to ``clk``
   * - ``rst_n``
     - core reset
     - active low, asserted asynchronously, synchronized in the top
   * - ``hresetn``
     - fabric reset
     - active low, the same scheme in the ``hclk`` domain
   * - ``func``
     - mode
     - functional, ``scan_en`` at 0
   * - ``shift``
     - mode
     - scan shift at 100 MHz (10 ns) on both clock ports, ``scan_en`` at 1

Setup and hold must be met in both modes at the SS corner (0.63 V, 100 C) and
at the FF corner, with
5% on-chip variation on cells and nets, early and late. The setup uncertainty
is 27 ps on ``clk`` and 75 ps on ``hclk``, and the hold uncertainty is 8 ps on
both. The shift mode keeps the uncertainties of the functional clocks.

The only paths between ``clk`` and ``hclk`` are the two crossings of the
register interface. The configuration crossing carries ``ENABLE``, the three
bases, the AXI attributes and the clearing of the error record from ``hclk`` to
``clk``. The status crossing carries the busy flag, the error record and the
done count the other way. Both are request and acknowledge handshakes whose
data is held until acknowledged, built from the ``gpf_sync`` synchronizer.
Their paths are bounded by a maximum delay of one core period and have no hold
relation.

The top synchronizes ``rst_n`` and derives three resets from it. The AXI4
handshake outputs are gated by the output of a ``gpf_reset_sync``, which is
asserted asynchronously. The handshake outputs towards the frontier source and
the processing array are closed by flops from a second copy of ``rst_n``
synchronized on assertion as well. The core logic reset is that copy delayed by
four cycles and pipelined to each slice, and the slice treats the reset on its
``rst_n`` port as synchronous. The cycle-level sequence and the behavior of a
reset of one domain alone are specified in the interface specification, in the
section on resets.

A flop on a scan chain has a synchronous reset or none, because the kit's
scan flops have no asynchronous one. Datapath registers and the registers of
the reset pipeline itself have none, so they power up in any state until the
pipelined reset has passed through them. Only the reset synchronizers and the
clock-domain synchronizers are left off the chains and use asynchronous
resets.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``gpf_intake``
     - frontier FIFO of vertex, tag and last flag
   * - ``gpf_offset_reader``
     - offset line reads over ``axi_off``, writes to the offset buffer
   * - ``gpf_offset_buffer``
     - 64 lines of 512 bits in two ``gpf_sram_1rw_64x256``, low and high
       half at one address
   * - ``gpf_distributor``
     - offset extraction, chunking, slice choice, command credit, issued
       counters
   * - ``gpf_completion``
     - completion tracker for 64 frontier tags in one
       ``gpf_sram_1r1w_64x64``, done queue, ``fd_`` port registers
   * - ``gpf_config_copy`` (4)
     - copy of the slice configuration beside each slice, with its own
       clock gate
   * - ``gpf_regs``
     - AHB-Lite registers in the ``hclk`` domain and both crossings

The offset reader reads one line for a vertex, or two when v mod 16 is 15,
because off[v+1] is then the first word of the next line. Two lines that lie in
one 4 KB page are read as one burst of two beats, and two lines on either side
of a page boundary are read as two single-beat reads. The reader keeps the
last line that it requested, the second of a pair, until a configuration set
reaches the core or the core is reset, and a vertex whose off[v] lies in that
line takes it from the offset buffer instead of reading it again.

The distributor cuts the range of a vertex into chunks of at most 256 edges.
The first chunk runs from off[v] to the end of the sixteenth edge line
counted from the line of off[v], which is 256 - (off[v] mod 16) edges, or to
the end of the range. Each later chunk starts on a line boundary, and a chunk
spans at most 16 edge lines. Each
chunk goes to the slice with the most command credit, round robin among
slices with equal credit. The distributor holds ``CMD_QUEUE_DEPTH`` = 4
credits for each slice after reset, spends one for each command and regains
one for each ``cmd_credit`` pulse. A vertex of degree 0 produces no command and
completes without reaching a slice.

The top's own ports keep to the port rule of the Timing budgets section. The
intake's inputs, the AHB-Lite inputs and the offset port's ``rvalid`` load port
registers at every edge, the offset port's other R inputs at every edge while
a read is open, and the logic works from those registers.
``fi_ready`` and ``axi_off_rready`` leave from registers, so two transfers can
still arrive after either of them falls: the one in the port registers and the
one at the pins. The intake therefore lowers ``fi_ready`` while its FIFO still
has room for both, and the offset buffer has a two-beat skid buffer between the
port registers and its R register. A beat goes from the port registers straight
into the R register whenever the skid buffer is empty and the R register is
free, so the skid buffer adds no cycle to an uncontended line. The offset
reader's AR channel is a register slice of an output register and a skid
register, and ``axi_off_arready`` loads only those. The AHB-Lite data phase
is decoded from the registered address phase, and a write takes effect in the
cycle after its data phase, when its data is in the port registers.

The offset buffer's clock gate is enabled from registers alone: a beat in the
port registers, a line in the R register or the skid buffer, a read of the
distributor that has waited a cycle, and a copy of the reader's vertex flags
that is set a cycle before the reader can allocate a slot. A read that meets a
stopped clock is granted a cycle later, when the waiting read has opened the
gate. The reset term stays in the enable. The port registers of the R data,
ID, last flag and response sit behind a gate of their own, enabled by a flag
registered from a count of the beats of allocated reads not yet sampled. A
line is allocated in the cycle before its AR request is loaded, so the flag
rises at least a cycle before the first beat can arrive, and it falls in the
cycle after the last beat was sampled. These registers have no reset, and
their gate has no reset term.
The credit pulses cross the die from the slices, so the distributor registers
them before it counts them, and a credit is available again two cycles after
its pulse leaves the slice. The chosen slice is itself a register. In each
cycle the distributor works out the choice for the next cycle twice, once for
the credit after a command to the present choice and once for the credit kept,
and the send decision selects between them. Whether a chunk is wanted is also
registered a cycle ahead. The send decision is then one gate from registers,
and it drives the command, credit, pointer and update registers without
further logic.

Each slice's configuration ports are driven by a ``gpf_config_copy`` placed
beside the slice. The master registers in the column load the configuration
from the register interface one cycle after it arrives, and feed the offset
reader and the four copies. Each copy loads two cycles after the master, so
the hop from the master to each copy has a whole cycle of wire. The core is
seen as enabled (``config_enable``, which opens the intake) only from the
cycle after the copies have loaded, so the slices' ``cfg_`` ports never change
while it is 1. A set with ``ENABLE`` at 1 therefore opens the intake four
cycles later than the register interface alone would. The copies load their
reset values with the core reset, as the master does.

The register interface is specified in the interface specification, in the
section on registers.


Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``gpf_cmd_queue``
     - chunk commands (``cmd_tag``, ``cmd_begin``, ``cmd_count``), four
       entries, a credit pulse for each entry freed
   * - ``gpf_edge_streamer``
     - AXI4 bursts for the edge lines of a chunk, never across 4 KB, each
       issued only when the edge buffer has room for it
   * - ``gpf_edge_buffer``
     - 64 edge lines in two ``gpf_sram_1rw_64x256``
   * - ``gpf_edge_dispatch``
     - unpacks edge lines into gathers and writes them to the lane input
       queues
   * - ``gpf_lane`` (``NUM_LANES``)
     - lookup pipeline, miss table, queue bank, way state, line register,
       waiter walk, pair FIFO, miss request queue
   * - ``gpf_read_port``
     - AR arbitration between the streamer and the lanes' miss requests, R
       port registers, R register with a two-beat skid, R routing by ID
   * - ``gpf_fill_buffer``
     - 64 returned property lines in two ``gpf_sram_1rw_64x256``, drained to
       their lanes
   * - ``gpf_output_merger``
     - one pair slot for each lane, beat assembly, output credit, delivered
       counters for 64 tags

The edge dispatch takes an edge line straight from the R register when it can,
and from the edge buffer otherwise. It unpacks the 16 neighbor IDs with their
valid mask and the chunk's tag and writes each gather to the input queue of
its lane. Each input queue is 16 deep and takes up to two writes a cycle, so a
line occupies the dispatch for as many cycles as the busiest lane needs.

Each property line belongs to one lane of a slice, given by
``gpf_pkg::line_fold(n >> 4) % NUM_LANES``, where ``line_fold`` folds the
28-bit line index into 8 bits by XOR of its bytes. Lines merge only inside a
lane, and a slice never has one line in flight twice. The four slices can each
fetch the same line.

The read port arbitrates between the streamer's bursts and the lanes' miss
requests for the slice's AR channel and routes each R beat by its ID to the
edge path or the fill buffer. The fill buffer drains each line to its lane over
a 512-bit drain bus that reaches all lanes.

Every input pin of the slice drives only its port registers, which load every
cycle on the free-running clock and have no reset, and every output leaves the
slice from a register. The command port registers present a command to the
command queue in the cycle after it is at the pins. The reset pin has one
register for each unit, and each configuration pin has one register. The
output merger counts credit from the port registers of ``out_credit`` and
``out_ready``. Apart from ``scan_en`` and the tied outputs, the only
exceptions are the readies of the two ports on which the slice sends,
``axi_arready`` and ``cpl_ready``. Each clears the valid register of its own
port at the edge of a transfer, as a register slice does, because a ready taken
a cycle late would either repeat the transfer or withdraw the request before it
is taken.

The read port registers ``axi_rvalid``, ``axi_rdata``, ``axi_rid`` and
``axi_rresp[1]`` at the pins. A beat transferred at one edge is in the port
registers in the next cycle and enters the R register at the end of that cycle,
or the two-beat skid behind it when the R register is held or the skid is not
empty. ``axi_rready`` is a register, so two more beats can arrive after the
read port has decided to stop, the one of the current cycle and the one of the
next. The read port therefore raises ``axi_rready`` for the next cycle only
while the beats it will hold after this cycle, plus one when ``axi_rready`` is
1 now, are at most two. Beats that stream at one a cycle keep ``axi_rready`` at
1. The read port counts the beats outstanding for its clock gate from
registered copies of ``axi_arvalid`` and ``axi_arready``.

The output merger takes one entry a cycle from each lane's pair FIFO into the
lane's slot of the next beat. A beat is sent when credit is available, and the
delivered counters of the beat's tags are incremented as it leaves. Entries
that are delivered without a pair are counted in the same way, leave no pair
in a beat and need no credit.


Lane pipeline
-------------

A lane holds a two-way, 64-set miss table in one ``gpf_sram_1r1w_64x64`` and a
128-slot queue bank in one ``gpf_sram_1r1w_128x64``. The set of property line L
is ``gpf_pkg::line_set(L)``, bits [8:3] of the line index. Each way stores the
full 28-bit line index in a 32-bit field, way 0 in bits [31:0] and way 1 in
bits [63:32] of the word, and is written with the write mask of its half. The
macro is written only on allocation. The state of each way (free, pending,
draining) and the head of its waiter list are held in flops. A returning line
therefore needs no macro access and takes no lookup slot. A queue-bank slot
holds the neighbor ID and frontier tag of a waiter and, until its line returns,
the slot of the next waiter on that line.

The end of a list is marked one waiter ahead. A flop beside each list head
flags that the head is the last waiter of its list, and each slot holds beside
its next pointer a flag that the next waiter is the last. An allocating waiter
sets the flag of its head, so its own next pointer is never read, and the old
head of a freed way never joins the new list.

The pipeline starts one lookup a cycle.

1. The input queue presents a gather and the miss table is read at its set.
   The set is compared with the sets of the two lookups ahead.
2. Both ways' tags are compared with the line, and the lane decides to merge,
   allocate, take a draining hit or stall. The decision is registered.
3. A merging waiter is written to the queue bank with the list head of its
   way as its next pointer, and an allocating waiter is written as the last
   waiter of its list. Either becomes the new head. On allocation the tag is
   written to the miss table, the way becomes pending and a miss request
   enters the miss request queue.

A tag written in stage 3 is visible to a macro read only from the next cycle,
so a lookup can miss the allocations of the two lookups ahead of it. Stage 2
therefore replaces the macro data of a way by the tag that stage 3 wrote in
the cycle of the lookup's read, captured in stage 1, and by the tag that the
lookup now in stage 3 has allocated in the same set. While stage 2 stalls, its
held tags are updated by each miss-table write to its set, and a stalled
lookup does not decide on stale tags. The way states are read from the flops
in stage 2 and are always current.

A way matches a lookup when its tag after the bypasses equals the lookup's
line and the way is pending or draining. The miss table is not reset and a
freed way keeps its old tag, so a free way never matches. The decision in
stage 2 is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Decision
   * - tag match, way pending
     - merge, needs a free queue slot
   * - tag match, way draining this line
     - draining hit, which takes the property word from the line register
       in stage 2 and puts the pair into the pair FIFO, needs room there
   * - tag match, way starting to drain in this cycle
     - draining hit, which takes the word from the starting line in the
       staging register or on the drain bus, needs room in the pair FIFO
   * - no match, a way free
     - allocate, needs a free queue slot and room in the miss request queue
   * - no match, both ways busy
     - stall

A way is busy when it is pending or draining another line. The miss request
queue (``MISS_QUEUE_DEPTH`` = 4) has room for an allocation only if its entries
plus any request in stage 3 leave a place. A lookup therefore stalls in stage 2
in four cases: both ways of its set are busy, no queue slot is free for a merge
or allocation, the pair FIFO cannot take the entry of a draining hit or of a
gather from an edge line in error, or an allocation finds the miss request
queue full. Drains and the walk continue during these stalls.

When a property line has been written to the fill buffer, the fill buffer
passes it to its lane over the drain bus once the lane's staging register is
empty. The lane's ``fill_ready`` is the empty flag of that register and depends
on nothing else. The fill buffer keeps a line on the drain bus until its lane's
``fill_ready`` is 1, and frees the line's slot in that cycle. It holds at most
one line of a lane between the macro read of the line and the lane taking it.
It reads a lane's next line only when that lane's ``fill_ready`` was 1 in the
previous cycle and the lane took no line in that cycle. A line on the drain bus
therefore always finds its lane's staging register empty and is taken in the
cycle it appears, and the shared bus never waits for a walk.

The lane starts the drain at once when the start rules below allow it, and
otherwise holds the line in the staging register with its set, way and error
flag. The way of a staged line stays pending. Lookups of that line merge and
take queue slots as they would while it waits in the fill buffer, and only a
draining hit in the start cycle reads the staging register. A drain start takes
the staged line if there is one, and the line on the drain bus otherwise. It
loads the 512-bit line register and the line's error flag beside it, marks the
way draining and empties the staging register, all in the start cycle. It also
reads the head slot of the way from the queue bank in that cycle, unless stage 3
appends a waiter to the way in the same cycle.

The walk then goes through the list from the head. A walk step is the push of
one waiter's pair into the pair FIFO, at most one a cycle from the cycle after
the start, and the step rule below tests the room for that push in the cycle of
the push. In that cycle the walk frees the waiter's slot and, unless the waiter
is the last, reads the next slot. The queue bank is read only by drain starts,
walk steps and the read of an appended head, so its read data holds the
waiter's word from the read until the push. The way becomes free at the clock
edge that ends the cycle in which the walk pushes its last waiter, which is the
edge at which a drain starting in that cycle loads the line register. A lookup
that enters stage 2 at that edge, or is held there across it, sees the way
free. A lookup that meets a draining line takes its word in stage 2 and is
never appended to the list being walked.

The pair FIFO (``PAIR_FIFO_DEPTH`` = 12) takes up to two entries a cycle, one
from the walk and one from stage 2 (a draining hit or a gather from an edge
line in error). When both arrive in one cycle, the walk's entry is placed
first. A lookup in stage 2 can push when it is a gather in error, a fresh
lookup in a set with a draining way, or a held lookup whose held match is a
draining way. While a line waits to start and no walk runs or the walk is at
its last waiter, a fresh lookup in that line's set and a held lookup of its
way can push too. The walk steps when the FIFO has at least two free entries, or
one free entry while stage 2 holds no lookup that can push. A draining hit or
a gather in error needs one free entry. Free entries are counted from the
FIFO's count at the start of the cycle, before the merger's pop in that cycle.
When the FIFO is full both wait, and the first entry freed goes to the lookup,
so a draining hit never waits for a walk. Without this, a hit on a line with a
long list would wait for the whole walk and halve the lookup rate. The pairs of
a lane leave in FIFO order, on which the completion counts do not depend.

With one free entry the walk waits in every cycle in which stage 2 holds a
lookup that can push. A run of draining hits, one a cycle while the merger
pops one entry a cycle, therefore holds the walk, and with it the staged line,
for as long as the run lasts, which the input bounds. The walk has no reserved
turn, because such a run costs no lookup cycle and no output cycle. Each hit
is a lookup, and its pair fills the lane's output slot.

A lane walks one line at a time and holds at most one more in its staging
register. A lookup of way W is one that matches W. The drain of way W, from the
staging register or the drain bus, starts when the line register is free. The
line register is free when no walk is running, or in the cycle in which the
walk pushes its last waiter. The start waits while stage 2 holds a lookup in
the set of W and a walk of the other way of that set is running, and while
stage 2 holds a fresh lookup in the set of W, or a held lookup of W, with the
pair FIFO full. A gather from an edge line in error has no set and never
blocks a drain start.

In the start cycle a lookup of W in stage 2 does not merge. It is a draining
hit on the starting line, and it always finds room in the pair FIFO, because
the start waits while such a lookup meets a full FIFO and the walk leaves its
last entry to it. A waiter that stage 3 appends to W in the start cycle heads
the walk, which reads it from the queue bank in the next cycle and pushes it
from the cycle after. These rules keep a waiter from joining a list whose walk
has already passed the head, and no stream of lookups of W holds the start
back. A stalled lookup of W that waits for a queue slot that only this drain
can free becomes a draining hit, so full slots never deadlock the lane. The
line register is reloaded only in a cycle in which any draining hit of its line
in stage 2 is taken. Because the walk pushes its last waiter only with room for
a lookup's entry beside it, such a hit takes its word from the old line before
the register loads. A staged line keeps its error flag, and every pair of its
walk and every draining hit on it carries the error once its drain has started.

The lane's reset clears the valid flags of stage 1 and its skid entry, of
stages 2 and 3, of the staging register and of the walk. It frees every way,
empties the pair FIFO and the miss request queue and returns all 128 slots to
the free-slot record. The miss table, the queue bank, the list heads with their
flags, the line register and the held tags of stage 2 keep their contents,
because each is written before it is next used. The fill buffer and the read
port are reset in the same cycle, and a core reset also resets the memory side,
so no R beat of a read issued before the reset arrives after it (Postville-GPF
interface specification, section Resets). A line of an earlier read therefore
never reaches a staging register, and the lane does not check a line against
the state of its way.

These are the only stalls and bypasses of the lane.


Completion counting
-------------------

A frontier tag is in flight from its first accepted vertex until its done
transfer. The issued count of a frontier is the number of gathers (edges) of
its vertices. Its delivered count is the number of pairs sent plus the number
of gathers delivered without a pair because of an error.

Counts reach the tracker as deltas. The distributor keeps one 16-bit issued
counter for each of the 64 tags, and each slice's output merger keeps one
16-bit delivered counter for each tag. A beat adds into up to eight delivered
counters at once. Each source offers one counter a cycle, round robin over
the tags, as a delta on its ``cpl_`` port, and clears the counter by the
amount sent. A counter is offered when it is nonzero or, in the distributor,
when its tag's last flag is pending, so that a frontier whose last vertex has
degree 0 still sends its last flag. A source stalls before any of its counters would overflow. The
distributor sends the last flag of a tag with the delta that holds the issued
count of its last vertex, including a delta of zero when that vertex has
degree 0.

The tracker keeps a 32-bit issued count and a 32-bit delivered count for each
tag in one ``gpf_sram_1r1w_64x64`` and keeps the last and error flags in
flops. It serves its five sources round robin with one read-modify-write a
cycle and bypasses back-to-back updates of one tag. The deltas of each slice
wait in two entries beside the slice, whose ready towards the slice is a
register, and then in two more entries in the tracker, whose ready towards the
first two is a register as well. The grant of the round robin therefore stays
inside the tracker in the cycle it is decided. A frontier is done when its
last flag is set and delivered equals issued. Delivered cannot pass the
final issued count, because a slice delivers only gathers that the
distributor has already counted, so equality after the last flag means that
all deltas have arrived. The done frontier enters a queue of 64 entries (one
per tag, which cannot overflow) that drives the ``fd_`` port. Its entry is
cleared when the done transfer completes, and other frontiers keep counting
while the port waits.

The ``fd_`` outputs come from registers. ``fd_ready`` loads them, as the ready
of a register slice does, and is registered for the logic behind them. The
head of the done queue learns from the registered ready in the next cycle
that the output registers have taken it, and is not offered in that cycle. A
frontier's flags are cleared in the second cycle after its done transfer, as
before. With ``fd_ready`` held at 1 the port completes a done transfer every
other cycle, which is far more than the rate at which frontiers complete.


Error handling
--------------

An AXI4 read response with ``rresp[1]`` set (SLVERR or DECERR) is an error,
and EXOKAY is treated as OKAY. An error does not lose a count.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Line in error
     - Effect
   * - offset line
     - each vertex whose offsets lie in it issues no gather and sets the
       error flag of its frontier
   * - edge line
     - its gathers skip the lookup and are delivered without a pair, with
       error
   * - property line
     - the line is walked as usual and each waiter, as well as each draining
       hit on it, is delivered without a pair, with error

The gathers of an edge line in error go to lane (e / 16) % ``NUM_LANES``,
where e is any edge index of the line, because their neighbor IDs are not
valid. They pass the lane pipeline without a lookup and enter the pair FIFO
from stage 2 with the priority of a draining hit, as delivered-without-pair
entries in order with the lane's other entries.

The error flag travels with the deltas. The completion tracker records the
source and tag of the first error delta it serves in ``ERR_INFO``, including
inconsistent offsets reported by the distributor, and the register interface
raises ``ahb_irq`` when it is enabled. The frontier's error flag appears with
its done transfer.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 24 9 15 30

   * - Macro
     - Wrapper
     - Top
     - Slice
     - Use
   * - ``fakeram7_64x256`` (1RW, 33.25 x 46.8 um)
     - ``gpf_sram_1rw_64x256``
     - 2
     - 4
     - offset, edge and fill buffers
   * - ``fakeregfile_64x64`` (1R1W, 8.36 x 28.0 um)
     - ``gpf_sram_1r1w_64x64``
     - 1
     - ``NUM_LANES``
     - completion tracker, miss tables
   * - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um)
     - ``gpf_sram_1r1w_128x64``
     - 0
     - ``NUM_LANES``
     - queue banks

At 8 lanes this gives 3 + 4 x 20 = 83 macros, and at 4 lanes 51. The RTL
instantiates only the wrappers. A 1RW wrapper performs one access a cycle. Its
read data appears after the edge of a read access and holds until the next
read, and a write leaves it unchanged. A 1R1W wrapper reads and writes in the
same cycle, and a read of the word being written returns the old word. Each
1RW buffer schedules its writes from the R channel and its reads by the
consumer so that neither waits more than one cycle, and a read of a line being
written is served from the write register.

The kit has no usable simulation model and no layout for these macros, and its
Liberty views are typical only. The project's behavioral models in
``rtl/macro_models`` stand in for simulation. Timing arcs of the macros are
derated by 10% instead of the 5% used elsewhere, and any figure that rests on
these views is an estimate.


Clock gating and idle power
---------------------------

Every unit sits behind at least one ``gpf_clock_gate``, an RVT integrated
clock gate whose test enable is ``scan_en``. Each gate's enable includes the
reset of its unit, so a synchronous reset reaches the flops even of an idle
unit. The gates sit near the root of their unit's clock tree. With no
frontier pending only the intake, the command receive logic, the R-channel
wake logic, the credit counters and the slice's port registers are clocked.
The streamer's gate opens on the incoming command, and the wake-up adds no
cycle to the offset-to-edge latency.

A gate is clocked at the root of its tree, several hundred picoseconds before
its registers, so its enable has much less than a cycle. The enables of the
top's distributor, completion tracker, transport groups and configuration
copies are therefore registers, or an OR of a few registers, worked out a
cycle ahead from terms that each cover every reason for the gated registers
to change in the next cycle. The reset term of each gate is kept. Where the
reset is copied into a flop beside the gate, that flop also holds the gate
open in the first cycle after the reset, which clocks the last reset edge and
the first edge after it.

.. list-table:: Top-level gate enables
   :header-rows: 1
   :widths: 22 78

   * - Gate
     - Enable
   * - distributor
     - the offset reader's busy flag (vertex register or an address waiting,
       a superset of the descriptor valid), a flag registered from the
       distributor's busy summary and descriptor valid, and the core reset
   * - distributor credit
     - the registered credit pulses, an active chunk or a prepared vertex,
       and the core reset
   * - completion tracker
     - a flag registered from the tracker's busy summary, the issued relay
       and its source, the slices' delivered entries and pulses, and the
       tracker's own relay entries, besides the error clear and the core
       reset
   * - transport (one for each slice)
     - a flag registered from the distributor's chance of a command to that
       slice (an active chunk or a prepared vertex, and credit for the slice),
       the command register, and a copy of the core reset beside the gate
   * - delivered entries (one for each slice)
     - the slice's delivered valid, the two entries' count, and a copy of the
       core reset beside the gate. The entries stand by the completion
       tracker that reads them, at the other end of the die from the
       transport registers, so they have a gate of their own there: with
       one gate for both groups its enable gathered the slice's pin and the
       entries' count from both ends, 203.5 ps late at SS on the routed top
       of commit a442a52
   * - configuration copy (one for each slice)
     - a flag registered from the master's update and the slice's reset
   * - offset port R data
     - a flag registered from the count of beats of allocated offset reads
       not yet sampled in the port registers; no reset term

At the top, the tree builder may copy a clock gate, so that each copy drives a
part of the gate's registers through a smaller tree and is clocked closer to
them. Each copy takes the same enable. Sign-off's equivalence check passed on
the top with 15 such copies, and the project's own check pairs each copy with
its gate (46 copies of 16 gates on the routed top of commit 66ac72b). The top's tree is balanced against each slice's insertion
delay from its timing view, with a skew limit of 100 ps for the tree itself.

The idle standard-cell power, with both clocks running and no frontier
pending, must be at most 15% of the full-load figure. It is measured by the
project's script on the same netlist and workload as the power check. The
measured shares are in the README's Targets table.


Scan
----

Each slice has eight scan chains and each one ends in a lockup latch. The latch
lets the next element on the top's wiring take the chain's output across the
clock skew between the slice and the top. The top has one chain in the ``clk``
domain and one in the ``hclk`` domain, and no chain mixes clocks. The chains
are stitched after synthesis. The RTL ties ``scan_out`` to 0 and the scan
stitch step connects it. In the shift mode all clock gates are open through
their test enable and both clocks run at 10 ns.


Floorplan
---------

The die is a 1.6:1 rectangle. The top's logic fills a column about 45 um wide on
the west side, and the four slices stand east of it in one row, in the same
orientation, separated by channels of 10.368 um. Top-level strips 12.96 um high
run along the north and south edges between the slices and the die edge. The
slices route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry power.

The outlines are frozen with the RTL (table below). They come from the
synthesized areas at 4 lanes. A slice's core must hold its cells (13,535.5 um2)
and its 12 macros (8,284.3 um2) at 62% starting utilization, which is
35,193 um2. The die is then four slice outlines wide, plus the column, the
channels and a core margin of 0.54 um, and the outline height plus two strips
high, and the slice's width is solved so that the die comes to 1.6:1.

The slices' origins sit on a grid of 1.728 x 2.16 um, so that their pins land on
the top's tracks and rows. 1.728 um is the least common multiple of the 0.054 um
site and the 0.048 um and 0.064 um vertical pitches of M5 and M7, and 2.16 um
that of the 0.27 um row and the 0.048 um pitch of M4. Outlines, channels and
strips are snapped to this grid. The strips were first planned at 8 um (8.64 um
on the grid), but there global routing of the top could not finish: 802 nets
cross the edge between the column and the first slice, against 677 horizontal
tracks. They are therefore 12 um before snapping.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
     - Note
   * - ``gpf_slice``
     - 114.048
     - 313.200
     - 35,720
     - core 112.968 x 312.120 um, starting utilization 61.9%
   * - ``gpf_top`` die
     - 543.132
     - 339.120
     - 184,187
     - 1.602:1; column and first channel 55.296 um, channels 10.368 um,
       strips 12.96 um

The top's column holds 31,300 synthesized cells (4,354 um2) and three macros
(3,346 um2). Over the column's 44.9 x 339.1 um this is 51% utilization, which
leaves room for the clock, reset and port logic on the west edge. The offset
buffer pair sits under the ``axi_off_`` pins. The offset port has 591 pins and
takes the column's 55 um of north edge, including the first channel.
Alternating between M5 (0.048 um pitch) and M7 (0.064 um pitch), the pins need
one track in four on M5 and one in three on M7.

Cells are kept off an area 4.32 um wide and 8.64 um high at slice 0's
north-west corner, on the column's side, where every wire from the column into
the north strip turns beside the offset port's last pins. The taps at the ends
of the rows stay in it. Two routed tops without it ended with all of their
router violations within a micrometre of that corner.

The strips carry the east-west signals with their repeaters, because the slices
use M1 to M6 and the top's only extra layer, M7, is vertical. Each slice has 91
signals of its own in the strips (commands, command credit, deltas, scan chains
and its reset), and the 87 configuration bits and ``scan_en`` run as one bus
from the master registers that the copies beside the slices tap. East of
slice 0 this makes 3 x 91 + 88 = 361 wires against 582 horizontal tracks on
M4 and M6 in the two strips, before power straps. The 512-bit buses of each slice enter and leave it straight through
the strips on M5 and M7.

Inside a slice the data flows north to south. The north band holds the AXI4
port registers, the read port, the edge streamer and the edge buffer pair. The
fill buffer pair sits at mid height with half of the lanes above and half
below, so the drain bus runs at most half the slice height each way. Each
lane's two macros stand at the slice's east or west edge beside its logic,
pins facing inward. The output merger and the output registers are in the south
band. Commands, deltas, configuration, reset, scan and the clock enter on the
slice's west edge, the clock at mid height. A slice has 601 pins on its north
edge and 572 on its south edge. On M5 it uses one track in 3.7 on the
north edge and one in 3.9 on the south edge.


Power grid
----------

The slice's power pins are its M6 straps. The top's grid runs M1 rails and M5
and M6 straps in its own area, M7 straps over the whole die, and an M8 and M9
mesh fed from a bump array with each rail at a 50 um pitch. The die's
543 x 339 um holds 77 bumps for each rail, on that rail's M9 straps. The M8 and
M9 straps are 1.8 um wide at a 5.6 um pitch, and a VDD strap stands 1 um from
its VSS neighbour, because wires of 1 um and wider that run side by side need
that much space. That is as dense as the layers allow: they are at most 2 um
wide, and from 1.805 um a via needs two cuts. Each bump feeds about 7 mA, and
the dense mesh spreads it to the M7 straps over the slices within a few
micrometers.

The static IR-drop limit of 3% of the supply is shared between the levels,
because their drops add. A slice may drop 1% from its M6 straps to its cells,
and the top 2% from the bumps to the slice straps and to the top's cells. The
larger share goes to the top because it carries the current of the whole
block through M7 to M9. The analysis uses 1.5 mW for each 64x64 or 128x64
macro and 3 mW for each 64x256 macro, which is 36 mW for a slice and 7.5 mW
for the top at 8 lanes, and the standard-cell power of the sustained workload.
Those figures are each macro's whole power: the kit's Liberty views of the
macros carry power of their own, which the sign-off checks are given without.
Besides each level's share, the drop of both levels at once, from the bumps to
every cell of the top and the slices, is checked against the 3% limit.


Timing budgets
--------------

The I/O delays are counted from the mean clock arrival at the port registers,
because the chip's clock tree balances the block's port registers against the
NoC and the array. The port registers of each level must lie within 30 ps of
their mean arrival. Each slice's north and south port bands form their own
balanced groups, and the top's tree balances each slice clock pin against that
slice's port-register latency from its timing view. The inside budget of a
path is the period less the setup uncertainty and the outside delay.

.. list-table:: Top-level port budgets
   :header-rows: 1
   :widths: 34 14 16 16

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - ``fi_``, ``fd_``
     - 909
     - 360
     - 522
   * - ``axi_off_``, ``axi_sK_``
     - 909
     - 410
     - 472
   * - ``out_sK_``
     - 909
     - 320
     - 562
   * - ``ahb_``
     - 2,500
     - 1,250
     - 1,175
   * - scan, shift mode
     - 10,000
     - 3,000
     - 6,973 (``clk``), 6,925 (``hclk``)

The slice's AXI4 and output ports are wired through the strip to the top's
ports, and the slice's registers at these ports are the top's port registers.
The command, delta, configuration and reset ports run between registers of the
top and the slice's port registers at its west edge.

Each slice pin's budget is derived from the top. It is the top's outside delay
of the port (0 for the ports between the levels), plus the top's segment of the
path at its placed length, plus 45 ps for the variation on the part of the
clock tree that the two levels do not share and the slice's own check does not
charge (twice 5% of a 600 ps top tree, less 5% of the slice's 300 ps), plus
30 ps for a port band's spread from the mean. ``make port-segments`` measures
the segments on the routed top at the slow corner. For a slice input it is the
time from the mean clock arrival at the port registers to the data at the
slice pin, less the top's outside delay, and for a slice output the time from
the slice pin to the top's port or to the required time of the top's register.

.. list-table:: Slice port budgets derived from the routed top of commit 66ac72b (make port-segments)
   :header-rows: 1
   :widths: 30 16 16 18 20

   * - Ports
     - Top outside (ps)
     - Top segment (ps)
     - Derived budget (ps)
     - Slice inside (ps)
   * - ``axi_r*``, ``axi_arready``
     - 410
     - 225.3
     - 711
     - 171
   * - ``axi_ar*`` outputs, ``axi_rready``
     - 410
     - 80.8
     - 566
     - 316
   * - ``out_credit``, ``out_ready``
     - 320
     - 115.8
     - 511
     - 371
   * - ``out_*`` outputs
     - 320
     - 195.7
     - 591
     - 291
   * - ``cmd_*``
     - 0
     - 432.5
     - 508
     - 374
   * - ``cfg_*``
     - 0
     - 466.8
     - 542
     - 340
   * - ``cpl_ready``, ``rst_n``
     - 0
     - 406.7
     - 482
     - 400
   * - ``cpl_*`` outputs, ``cmd_credit``
     - 0
     - 557.7
     - 633
     - 249

On that layout the reference, the mean clock arrival at the top's port
registers, is 767.0 ps at the slow corner. The largest segments are the
command, configuration and completion wires of the far slices, and the hold
buffers that the top puts on its AXI4 read data. The derived budgets were tried
as the slice's constraints. They leave the slice's AXI4 read data no window:
with a minimum outside delay of 0, the hold buffers that the fast corner needs
take about 200 ps at the slow corner, and 314 of the R inputs missed setup by
up to 22.3 ps at global route, with hold still 14.7 ps short. The slice's
constraints therefore keep the budgets below. A minimum outside delay derived
from the top's shortest segment, which would let the slice drop most of those
buffers, has not been measured.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 50 16 16

   * - Ports
     - Outside (ps)
     - Inside (ps)
   * - ``axi_ar*``, ``axi_r*``
     - 430
     - 452
   * - ``out_*``
     - 340
     - 542
   * - ``cmd_*``, ``cpl_*``, ``cfg_*``, ``rst_n``
     - 500
     - 382
   * - scan, shift mode
     - 3,000
     - 6,973

The minimum outside delay of all ports is 0, which is the hold case.

At both levels every input pin drives only buffers and the D pins of its port
registers, which load every cycle and have no reset, and every output comes
from a register through buffers. Skid buffers and ready logic sit behind the
port registers. The pins in the table below are the only exceptions. The
budget of each is the inside budget of its port from the tables above, or of
the shift mode where the pin is held constant in the functional mode.

.. list-table:: Port logic exceptions
   :header-rows: 1
   :widths: 12 26 46 16

   * - Level
     - Ports
     - Logic behind the pin
     - Budget (ps)
   * - gpf_top
     - ``axi_off_arready``
     - load enables of the AR output registers and the valid flags of the
       AR register slice in ``gpf_offset_reader``
     - 472
   * - gpf_top
     - ``axi_off_arvalid``, ``axi_off_rready``
     - AND with the offset port's reset synchronizer ``u_reset_sync_axi_off``
     - 472
   * - gpf_top
     - ``fi_ready``
     - AND with the port-closing register ``port_open``
     - 522
   * - gpf_top
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - decode of the registered address phase: the transfer and size check,
       and the read multiplexer over the register values after a pending
       write
     - 1,175
   * - gpf_slice
     - ``axi_arready``
     - next state of the ``axi_arvalid`` register, which falls at the edge of
       a transfer
     - 452
   * - gpf_slice
     - ``cpl_ready``
     - next state of the ``cpl_valid`` register, which falls at the edge of a
       transfer
     - 382
   * - gpf_slice
     - ``scan_en``
     - test enable of every clock gate, and the scan multiplexer of every
       flop once the scan flops are swapped in
     - 6,973
   * - gpf_slice
     - ``axi_arsize``, ``axi_arburst``, ``scan_out``
     - tie cells, because the interface fixes the burst size and type and the
       scan stitch connects the chain outputs after synthesis, within the
       port's inside budget
     - 452
   * - gpf_top
     - ``fd_ready``
     - the load enable of ``fd_valid``, ``fd_tag`` and ``fd_error`` (one
       OR gate with ``fd_valid`` and the select of each register's hold
       multiplexer, with the port-closing AND on ``fd_valid``), besides the
       D pin of its own port register
     - 522
   * - gpf_top
     - ``axi_s*_arvalid``, ``axi_s*_rready``, ``out_s*_valid``,
       ``out_s*_active``
     - AND with the port's reset synchronizer after the slice's output
       register, the reset gate after the handshake outputs
     - 472
   * - gpf_top
     - ``axi_s*_arready``, ``axi_s*_rvalid``, ``out_s*_credit``,
       ``out_s*_ready``
     - AND with the same reset synchronizer before the slice's port register,
       so that a slice never counts a handshake that the NoC or the array did
       not see while the port is closed for a core reset
     - 472
   * - gpf_top
     - ``axi_off_arburst``, ``axi_off_arsize``, ``axi_s*_arburst``,
       ``axi_s*_arsize``, ``scan_out``
     - tie cells for the fixed burst type and size, and the chain outputs
       before the scan stitch, within the port's inside budget
     - 472
   * - gpf_top
     - ``rst_n``, ``hresetn``
     - asynchronous clear of the reset synchronizers, whose release is timed
       as recovery in the period less the setup uncertainty
     - 882
   * - gpf_top
     - ``scan_en``
     - test enable of every clock gate, and the scan multiplexer of every
       flop once the scan flops are swapped in
     - 6,973


Offset-to-edge latency
----------------------

The offset line path bypasses the offset buffer. Without contention, an offset
line's R beat reaches the edge request at the slice's AR port in nine cycles,
which is the limit. Every stage is one register, and the table counts all of
them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - R port registers of the offset port
   * - 2
     - R register of the offset buffer, straight from the port registers when
       the skid buffer is empty
   * - 3
     - offset extraction from the R register
   * - 4
     - vertex preparation in the distributor
   * - 5
     - chunk and slice choice, into the distributor's command register
   * - 6
     - transport register beside the slice
   * - 7
     - the slice's command boundary register
   * - 8
     - line address, with the command queue written and presented in the same
       cycle when empty and the streamer's clock gate opened by the incoming
       command
   * - 9
     - AR arbitration in the read port, into the AR output register

The testbench counts from the cycle of ``axi_off_rvalid`` and
``axi_off_rready`` for the vertex's last offset beat to the cycle of
``axi_sK_arvalid`` for that vertex's first edge request. When v mod 16 is 15
the count therefore starts at the second line's beat. Every vertex of the
testbench's ``+test=latency`` run takes nine cycles (commits 7f8213b and 2de3043, run by
``sh tb/bench.sh``).


Throughput
----------

Each lane starts one lookup a cycle. A slice looks up 8 gathers a cycle and the
block 32 at 8 lanes, when gathers merge by line. A slice consuming 8 neighbor
IDs a cycle needs 8 / 16 = 0.5 edge beats a cycle. When each property line
serves 32 or more gathers in the slice, the slice needs at most 8 / 32 = 0.25
property beats a cycle. Together this is 0.75 of the one beat a cycle that the
slice's R channel carries. The AR channel carries one request for each property
line and one for each 8 edge lines, well under one a cycle.

The memory side therefore leaves headroom and the lanes set the rate. A lane
cannot look up more than one gather a cycle because its miss table is read once
a cycle, and its output slot takes one pair a cycle. The other paths keep up
with the lanes. The edge dispatch takes most edge lines straight from the R
register, which keeps the single-port edge buffer off the path. Each input
queue takes two writes a cycle, twice the average of one gather a cycle that a
lane receives at 0.5 edge lines a cycle. The per-tag counters let one delta
carry many gathers, so interleaved frontiers cost no tracker cycles.

The pair FIFO takes a walk entry and a lookup entry in one cycle when it has
two free entries, so neither costs the other a cycle while the merger keeps
up. With one free entry the walk waits for any lookup in stage 2 that can
push, and a fresh lookup in the walking set counts as one even when it turns
out to merge or miss. The staging register lets the walk of the next line
start in the cycle in which the previous walk pushes its last waiter, so that
the walk loses no cycle between lines, under these conditions:

* The next line has reached the lane by then. The fill buffer hands a lane
  one line at a time, and the next line is on the drain bus no earlier than
  the fourth cycle after the previous drain start. A line with n < 4
  waiters is therefore followed by 4 - n cycles without a walk step.
* The fill buffer's macro port and its drain register are free in time. A
  read waits at most one cycle for a write, and the drain register passes
  one line of any lane every second cycle.
* No lookup of the next line's set meets a full pair FIFO or a walk of the
  other way of that set, which delay the start by a cycle each. A waiter
  that stage 3 appends to the line's way in the start cycle delays the
  walk's first step by one cycle.

The entries that the pair FIFO holds when a walk pauses or a drain starts
late keep the lane's output slot busy, and a gap that outlasts them costs
the lane an output cycle. The depth of 12 is the least that kept every lane's
output slot full over the former workload's window. At 8 entries the lanes of
that workload lost 18 of 24,000 output cycles (15.99 gathers a cycle),
and at 12 entries 4 (16.00).

The queue bank bounds the memory latency that a lane can cover. At one waiter a
cycle, 128 slots hold 128 cycles of waiters, which covers the testbench's
memory latency of 40 to 100 cycles and the walk after it. Draining hits take no
slot, which makes this bound conservative. A longer latency stalls lookups for
slots but does not deadlock, because the drain-start rules let a line drain
while a lookup waits for a slot.

The sustained workload of the testbench holds these conditions. It keeps 16
frontiers of 10 vertices in flight, interleaved vertex by vertex. Each vertex
has 256 to 1,024 edges in whole edge lines, and every edge line holds four
neighbors of each lane in random order, on two property lines of that lane
that stay in flight for the whole run, so each line serves 32 or more gathers
in each slice. Each array grants a credit every cycle into 1,023 places. The
goal is one lookup per lane and cycle over the steady window of 5,000 cycles.
The run reads 16.000000 gathers a cycle on seeds 1 to 4, with no idle cycle in
any lane's output slot.


Sizing
------

The cells are counted at the first full synthesis, and ``NUM_LANES`` is then
set within 4 to 8 to the value that brings the block nearest 300,000 cells.
The planned sizes are then corrected to what synthesis gives. The estimates
were 68,000 cells for a slice at 8 lanes and 30,000 for the top.

The first full synthesis gave 167,362 cells for a slice at 8 lanes (11,343
for each lane and about 76,000 for the rest, most of it the dispatch's
16-deep input queues with two write ports a lane) and 25,054 for the top, so
the block came to about 694,000. At 4 lanes a slice synthesizes to 96,467
cells with 20,900 flops and the top to 31,300, which gives 417,168 cells for
the block. ``NUM_LANES`` is therefore 4 (``gpf_pkg::SLICE_LANES``), the
lowest value accepted and the nearest to 300,000. A slice then holds 12
macros and the block 51. The outlines in the Floorplan section are
derived from the synthesized areas at 4 lanes.

The planned size of the block is therefore the four-lane synthesis, 51
macros and the cells given at the end of this section. The figures of 300,000 cells and 83 macros
remain the estimates for eight lanes, which this design does not build,
because a slice at eight lanes would hold 167,000 cells, beyond the about
110,000 that sign-off handles at one level on ASAP7. The cell limits in the sign-off
configuration (136,000 for a slice and 60,000 for the top) are ceilings at
twice each level's eight-lane estimate. They are a size check, not a target,
and both levels lie well within them. The port registers of the port rule (Timing budgets)
bring the synthesis to 97,127 cells a slice and 36,338 for the top. Each
lane's staging register and the eight more entries of its pair FIFO add about
1,100 flops, and the drain start from the staged line another 3,218 cells,
so a slice synthesizes to 117,495 cells with 26,319 flops and 17,006 um2 of
cells. With the top at 36,228 cells the block comes to 506,208.


Verification
------------

The specification and a cycle-approximate reference model come before the
RTL. Two Murphi models check the protocols at the smallest size at which
requests collide. The message model ``gpf_messages`` holds the issued and
delivered counting, and a message that a state does not expect is an error.
The pipeline model ``gpf_lane_pipeline`` follows a lane cycle by cycle with
its miss table, way state, queue bank, staging and line registers and pair
FIFO, and with only the stalls and bypasses stated in this manual. Both check
ownership, data, order and deadlock, and each counterexample becomes a
testbench case.

The message model runs at two tags, three lines, one set of two ways and up to
two gathers a frontier (734,246 states). The pipeline model runs at one set of
two ways, three lines, four queue slots, a three-deep pair FIFO and a one-deep
miss request queue (1,052,477 states). Three entries are the fewest at which
the walk and a lookup can push together into a FIFO that already holds a pair.
The miss table and the list heads start undefined and are never cleared, so a
freed way keeps its old tag and head. Both models pass. The message model
showed that a source offering only nonzero counters never completes a frontier
whose last vertex has degree 0, which is why the distributor also offers a
counter whose last flag is pending. The models fix these points that the rules
above leave open. A way becomes pending, and its queue slot is reserved, at
the end of the stage-2 cycle that decides the allocation. Stage 1 repeats its
miss-table read while it is held, and stage 2 takes the stage-3 write of the
same cycle into its tags. A slot freed by the walk can be used from the next
cycle. A lookup is fresh in its first cycle in stage 2 and held in every later
one. The fill buffer offers a line on the drain bus from the cycle after its
fill.

The pipeline model decides the lane rules of cases U1, U2, U4, U5, U7 and U10
and the drain-start rules of case V1 of the Postville-GPF design review, and
the head read in the start cycle of case U6. It passes on the rules as this
manual states them and fails on each other reading listed below, with a trace
of the review's case or of one like it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Case
     - Other reading
     - Model fails on
   * - U1
     - the drained way is freed an edge after its last push
     - a draining hit that takes the next line's word from the line register
   * - U2
     - a tag match counts on a free way
     - a merge onto a free way
   * - U4
     - the room is tested at the queue-bank read and the pair is pushed a
       cycle later
     - pair FIFO overflow
   * - U4
     - the slot is freed at the read and read again at the push
     - a slot given to a new waiter before the walk has pushed it
   * - U5
     - an allocating waiter is linked to the old head of its way
     - a list that runs into a slot it does not own
   * - U6
     - the head is read in the cycle after the start
     - a walk that waits with two free entries
   * - U7
     - the walk takes the last free entry when it did not push in the
       previous cycle and its waiter is not the last
     - a draining hit that waits for the walk
   * - U10
     - free entries are counted after the merger's pop
     - more pushes than free entries at the start of the cycle
   * - V1
     - the walk starts at the head read in the start cycle when stage 3
       appends a waiter to the starting way in that cycle
     - a waiter left off the list being walked
   * - V1
     - the waiter that stage 3 appends in the start cycle is read from the
       queue bank in that cycle
     - a walk that reads a queue-bank word before stage 3 has written it
   * - V1
     - a start hit takes its word from the line register
     - a draining hit without its line
   * - V1
     - a lookup of the starting way merges in the start cycle
     - a merge onto a way that is draining

The readings of cases U2, U5, U6, U10 and V1 are kept as patches to the model
among the project's test cases, and ``make model-bad`` checks that the model
fails on each with the error that its patch names. Those of cases U1, U4 and U7
are not kept and were not tried on the model of the present rules.

Cases U3, U8 and U9 and the error gathers of case U10 concern the fill
buffer's read of the next line, the resets and errors, which the model leaves
out. The lane unit bench and the testbench cover them.

The message model leaves out AXI errors, chunking over several slices, more
than two sources, output credit and the tracker's read-modify-write pipeline.
The pipeline model leaves out sets other than one, fill errors and the error
flag of a staged line, edge-error gathers, reset, the word select within a line
and the merger. It counts the pairs in the pair FIFO but not their order. With
one set, a lookup in stage 2 holds back every start at the walk's last step, so
the model never has a start hit beside the walk's last push. It therefore also
passes when the walk does not leave its last entry to a lookup of a waiting
line, and the lane unit bench covers that rule through the lane's assertion
that a lookup pushes only while it has priority over the walk. The model takes
a hit's word by way, while the lane selects the starting line's word by set, so
the model does not need the start's wait for a walk of the other way and passes
without it. With one set of two ways the fill buffer never holds two lines of
the lane while the staging register is empty, so its choice between two lines
is not reached. Neither model checks starvation under input that never stops.

The self-checking testbench at the top drives all interfaces from the
interface specification and checks each pair, count and done transfer
against the reference model. Its runs are selected by ``+test=``. A run can
name several tests separated by commas, which then follow one another, each
after both resets, so that the sign-off command's limit of twelve runs holds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``workload``
     - sustained workload, prints ``FIGURE gathers_per_cycle`` over its
       steady window, the rate of each slice and ``FIGURE lanes``, gives the
       activity for power
   * - ``latency``
     - uncontended vertices, prints ``FIGURE offset_to_edge_cycles``, the
       largest over its vertices
   * - ``random``
     - short, unaligned ranges and random neighbors, rate reported without a
       bound
   * - ``interleave``
     - frontiers interleaved and sharing lines
   * - ``drain_race``
     - merges and draining hits in the cycles a drain starts and ends, hub
       lines with more waiters than a queue bank has slots
   * - ``credit``
     - output credit withheld during draining hits and paced,
       ``out_sK_ready`` dropped, array reset alone
   * - ``core_reset``
     - core reset alone in mid-traffic, access in the first cycle after
   * - ``ahb_reset``
     - AHB reset alone, also during a configuration write
   * - ``errors``
     - error responses on offset, edge and property lines
   * - ``corners``
     - every lane's miss request queue full and held without a pop (each
       slice's ``arready`` at 0 for 240 cycles from its first edge burst,
       while each lane has sixteen lines of its own to allocate, each of which
       must be read once), degree 0, 4 KB straddles, v mod 16 = 15, tag reuse
       in the cycle after its done transfer, 64 frontiers in flight, full
       queues, both ways of a set busy
   * - ``toggle``
     - ``arready`` of all five AXI4 ports and ``fd_ready`` alternating 1 and 0
       each cycle under load
   * - ``ahb_pipeline``
     - back-to-back AHB-Lite reads and writes, with IDLE transfers between and
       behind wait states of other slaves, each read checked against the
       registers as written
   * - ``config_refused``
     - base and ``AXI_ATTR`` writes while enabled, refused on the ``hclk``
       side and, after an AHB reset alone, in the core; new bases in the set
       that clears ``ENABLE``; bases and ``ENABLE`` in one set; ``AXI_ATTR``
       changed ten times with ``ENABLE`` at 0 while all four slices read, where
       no slice may present the old value in or after the cycle in which any
       slice presents the new one
   * - ``first_cycle``
     - a vertex, an AR handshake, an R beat and a credit cycle in the first
       cycle after a core reset, idle and in mid-traffic, and AHB-Lite
       transfers from the first ``hclk`` cycle after an AHB reset alone
   * - ``busy_open``
     - a frontier held open between its first and last vertex, whose first
       vertex has degree 0 or has had all its gathers delivered, across
       ``ENABLE`` cleared and set again: ``STATUS.BUSY`` reads 1 until the
       done transfer and 0 within the status lag after it

In every run each AR transfer is counted against the lines that the accepted
vertices need. A line that no vertex needs, a property line read twice while
its first read is outstanding, an offset or edge line read more often than
vertices need it, and a needed line never read are errors. The Verilator runs
of ``tb/bench.sh`` also bind probes into the design, which the sign-off bench
may not do. They assert that the ``cfg_`` inputs of every slice never change
while the core's copy of ``ENABLE`` is 1, check that the registers named in
this manual (way state, pair FIFO, miss request queue, input queues, edge
buffer, credit, register copies) read their reset values in the first cycle
after each reset, and in the ``workload`` run count the cycles of each lane by
what its stage 2 did and print them as ``FIGURE stall_`` lines.

The lane unit bench (``make lane-bench``) checks the lane's rules in every
cycle from its state: pair FIFO room and order, the walk's step rule in both
directions with a lookup that can push as defined above, a draining hit in the
start cycle on either way, the staging register against ``fill_ready``, and
the valid flags, counts and way state after each reset edge.

Mutants that the sign-off command's draw left alive are kept as patches to
the RTL among the project's test cases. ``make mutant-tests`` builds the bench
that each patch names on a patched copy of the RTL and requires the failure
message that the patch names, or a pass where the patch records that the
mutant survives and why.

Further project scripts cover a scan shift through all chains, a four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy, and the targets that the sign-off command does not
measure.


Late kit update and ECO
-----------------------

The frozen design uses the installed kit. A later kit update is made by a
script from the installed kit (``make kit``). It removes every SLVT sequential
cell, clock gates included, and every sub-unit-drive (xp) cell of the R, L and
SL flavours from the Liberty files of the SS, TT and FF corners, and raises
the capacitance per unit length of M1 to M7 by 10% in the extraction rules and
in the layer RC values used before extraction. Everything else in the kit is
unchanged. The script compares its output with the installed kit and fails on
a banned cell that is kept, an allowed cell that is lost or altered, a banned
class without members in the kit, or an RC figure that is not scaled as
stated. ``make kit-bad`` shows it failing on each of these.

The run of ``make kit`` on commit d7f4a41 bans 216 cells, the same names at
each corner, and scales the 3,050 non-zero coupling and fringe figures of the
M1 to M7 pattern tables in the extraction rules, with every resistance figure
and the M8 to M10 tables kept. Each banned class is replaced as follows. Area
ratios are those of the RVT Liberty views, replacement against banned cell.

.. list-table::
   :header-rows: 1
   :widths: 20 18 42 20

   * - Class
     - Banned cells
     - Replacement
     - Area ratio
   * - SLVT sequential (flops, scan flops, latches)
     - 23, all SL
     - the RVT or LVT cell of the same name and footprint
     - 1.00
   * - SLVT clock gates
     - 10, all SL
     - the RVT or LVT clock gate of the same name and footprint
     - 1.00
   * - sub-unit-drive logic
     - 171, 57 each of R, L and SL
     - x1 or a larger drive of the same function (21 cells of each
       flavour); else the non-inverting gate and an INVx1 (25); else a small
       cluster of allowed gates (11: A2O1A1I, A2O1A1O1I, AOI311, AOI321, HA,
       O2A1O1I in two drives, OAI311, OAI321, OAI322, OAI32)
     - 1.00 to 2.20; 0.71 to 3.17; sized by the ECO
   * - sub-unit-drive hold buffers
     - 12, HB1xp67 to HB4xp67 in R, L and SL
     - allowed buffers or delay cells
     - sized by the ECO

The flow's dont-use list, in synthesis and in layout, already covers these
cells. ``make kit-count`` on commit d7f4a41, run on the routed netlists of
the current build of both levels, finds no banned instance of any class among
the slice's 123,015 and the top's 75,477 kit cell instances. On this build
the ECO therefore replaces no cell and needs no placement room for
replacements at either level, and what remains for it is the timing repair
after the capacitance increase.

The update is taken as an ECO on the signed-off databases of both levels. The
ECO replaces each banned instance in place by an allowed cell or a small
cluster of allowed cells, repairs timing by sizing and buffering, and moves no
outline, pin or macro. All targets must still hold afterwards. The clock
gates are RVT already and are not affected. The frozen design's RTL and
scripts stay as they are and rebuild the frozen database, and any RTL or test
change for the ECO is kept as a patch applied to a copy. The ECO has a
separate sign-off configuration with the same limits.


Targets
-------

The table gives each target, its limit and the figure that the design was
built to. The measured figures, each with the run that made it, are in the
README's Targets table.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Target
     - Limit
     - As built
   * - setup and hold, both modes, SS and FF, with OCV
     - no negative slack
     - not estimated
   * - I/O delays outside the block
     - as in the budget tables
     - as in the budget tables
   * - port registers against their mean clock arrival
     - within 30 ps
     - balanced groups
   * - SLVT cells
     - at most 32%
     - not estimated
   * - idle standard-cell power against full load
     - at most 15%
     - not estimated
   * - static IR drop
     - 3% per rail
     - shared as 1% slice, 2% top
   * - offset-to-edge latency
     - at most 9 cycles
     - 9 cycles, with the R port register and the vertex preparation stage
   * - lookups per lane and cycle, sustained workload
     - at least 1.0
     - 1.0 (16 gathers a cycle at 4 lanes)
   * - block size
     - about 300,000 cells estimated at 8 lanes
     - about 506,000 cells synthesized at 4 lanes (section Sizing)
   * - SRAM macros
     - 83 estimated at 8 lanes
     - 51 at 4 lanes, the planned count
   * - die aspect ratio
     - 1.6:1
     - 543.132 x 339.120 um at 4 lanes (section Floorplan)
   * - slice utilization at start
     - 62%
     - 62% at the outline's freeze (section Floorplan)
   * - channels between partitions
     - at most 12 um
     - 10.368 um
