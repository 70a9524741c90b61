Postville-GPF design review
===========================

The plan of Postville-GPF was reviewed against the specification by working
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown by a failing case were
kept. The plan was then fixed, and the Postville-GPF specification and
interface specification carry the fixes. Cases R1 to R12 come from the first
round and S1 to S6 from the second. The T cases come from the first whole
sign-off run of the top and the port rule that followed it. The U cases come
from a review of the lane's staging register, its pair FIFO with two entries a
cycle and the drain-start rules, made from the requirements and the
specification alone and then checked against the lane's RTL. The V cases come
from the change of the drain-start rules that lets a line start under a stream
of lookups of its way, and from a review of the new rules made in the same way
and then checked in the pipeline model.

The runs named ``+test=`` are the runs of the top-level testbench. The Murphi
models are ``gpf_messages`` (completion counting) and ``gpf_lane_pipeline``
(the lane pipeline, cycle by cycle).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gather decides to merge onto a pending line in the cycle that line
       is loaded for draining. It is pushed at the list head after the walk
       has left the head, so it is never delivered and its frontier hangs. In
       the mirror case a draining hit reads the line register after it was
       reloaded with the next line.
     - serious
     - No drain starts while stage 2 or 3 holds a lookup of its way, the
       line register is not reloaded while a draining hit of its line is in
       stage 2, and a draining hit takes its word in stage 2.
     - ``gpf_lane_pipeline``, ``+test=drain_race``
   * - R2
     - Two frontiers share hot lines and each beat carries both tags. One
       delta for each run of a tag gives 2 to 8 deltas a cycle against one
       tracker update, and a run left open when a source idles is never
       flushed.
     - serious
     - 64 tag counters in the distributor and in each merger, one nonzero
       counter offered a cycle, five sources served round robin, the last
       flag sent with the final issued delta.
     - ``gpf_messages``, ``+test=interleave``
   * - R3
     - Handshake outputs stay live for several edges after ``rst_n`` falls,
       credit returned before the slice leaves reset is dropped, and a
       one-cycle ``rst_n`` lets the NoC leave reset before the slice enters
       it.
     - serious
     - Handshake outputs closed at reset, minimum reset widths, and
       ``out_sK_active`` so that the array returns credit only to a slice
       that can take it.
     - ``+test=core_reset``, ``+test=credit``
   * - R4
     - Clock gates are closed during reset. Idle units never capture
       their synchronous reset and pending way states survive it.
     - serious
     - Each gate's enable includes its unit's reset.
     - four-state reset simulation, ``+test=core_reset``
   * - R5
     - With no output credit, or when a walk and a draining hit meet, a lane
       has two pairs for one slot and one is lost.
     - serious
     - A four-deep pair FIFO in each lane, and a stall in stage 2 when the
       FIFO cannot take a draining hit's pair.
     - ``gpf_lane_pipeline``, ``+test=credit``
   * - R6
     - A stored edge line costs a write and a read of one single-port pair,
       so short or unaligned ranges hold the block near 26 gathers a cycle.
     - serious
     - Cut-through from the R register to the dispatch, chunks cut on line
       boundaries, lane input queues of 16 with two writes a cycle, and the
       workload's conditions stated.
     - ``+test=workload``, ``+test=random``
   * - R7
     - Taken against an ideal clock at the pins, an insertion delay of 0.4 to
       0.6 ns leaves the AXI4 outputs 60 to 160 ps short and the R inputs
       short of hold.
     - serious
     - I/O delays counted from the mean clock arrival at the port registers,
       port registers within 30 ps of the mean, slice port bands balanced as
       groups.
     - flat timing, sign-off clocks and sdc checks
   * - R8
     - An AHB reset in the cycle after a configuration write is handed to the
       crossing lets the core sample zeros or a second request.
     - minor
     - The crossing's request and data hold through ``hresetn`` until
       acknowledged.
     - ``+test=ahb_reset``
   * - R9
     - The offset-to-edge path has seven stages, not six, and a registered
       command queue or a gate wake-up adds more.
     - minor
     - Seven stages stated, the command queue presents a command in the cycle
       it is written when empty, the streamer's gate opens on the command.
     - ``+test=latency``
   * - R10
     - Two 32-bit counts fill the tracker's 64-bit word and leave no room
       for the last and error flags.
     - minor
     - The flags are kept in flops.
     - ``gpf_messages``, ``+test=corners``
   * - R11
     - The plan claimed that a line is never requested twice, but each slice
       can fetch the same hot line.
     - minor
     - Merging is stated as per slice, and the workload states its merge
       degree per slice.
     - ``+test=workload``
   * - R12
     - The die arithmetic did not close, 45 + 4 x 104 + 4 x 12 = 509 um
       at 1.50:1.
     - minor
     - Sizes derived again, fixed at RTL freeze from the synthesized areas.
     - floorplan check
   * - S1
     - A lane receives 129 gathers on one line. Stages 2 and 3 always hold a
       lookup of its way, so its drain cannot start, and the 129th gather
       waits for a slot that only that drain can free. The lane and then the
       slice hang.
     - serious
     - A drain may start when stage 3 holds no lookup of its way and the
       lookup in stage 2 is stalled, which is then decided again as a
       draining hit.
     - ``gpf_lane_pipeline``, ``+test=drain_race``, lane unit bench (all slots on one line)
   * - S2
     - A lookup stalls in stage 2 after its tags were bypassed. When the
       lookup ahead leaves, the stale macro word matches a way now pending
       with another line, and the gather returns that line's property under
       its own ID.
     - serious
     - While stage 2 stalls, its held tags are updated by each miss-table
       write to its set.
     - ``gpf_lane_pipeline``, ``+test=corners``, lane unit bench (stale tags, merge and allocate forms)
   * - S3
     - The array alone is reset while the slice holds 16 credits and
       returns 16 more, so the slice sends 32 beats into 16 places. A core
       reset alone with beats still buffered has the same effect.
     - serious
     - A ready level from the array, with credit cleared and no beat sent
       while it is low, and credit granted only for free places after a
       reset.
     - ``+test=credit``, ``+test=core_reset``
   * - S4
     - The asynchronously asserted reset drops ``out_sK_valid``,
       ``fd_valid`` and ``fi_ready`` at any time against ``clk``, so a
       neighbor that is not in reset can sample them in its setup window and
       corrupt its state.
     - serious
     - Reset assertion is synchronized, the ports are closed from ``clk``
       flops, and the logic behind them enters reset at least two cycles
       later, within the minimum reset width.
     - ``+test=core_reset``, ``+test=credit``
   * - S5
     - All lanes allocate in two consecutive cycles, 16 miss requests
       against at most two AR slots, and nothing holds or stalls the
       requests that the read port cannot take. A lost request leaves its
       way pending and its frontier never completes.
     - serious
     - A four-deep miss request queue in each lane, and an allocating lookup
       stalls in stage 2 unless the queue has room, drains continuing.
     - ``gpf_lane_pipeline``, ``+test=random``, lane unit bench (16 allocations with the read port held)
   * - S6
     - Gathers revisit lines with about 30 waiters as they drain. The walk
       has priority for the pair FIFO, so each draining hit blocks stage 2
       for most of a walk, and a lane reaches 0.5 lookups a cycle.
     - serious
     - A draining hit has priority over the walk for the pair FIFO, and the
       walk pauses in that cycle.
     - ``+test=workload``, ``gpf_lane_pipeline``, lane unit bench (draining hits with the FIFO full)
   * - T1
     - Port pins drive logic. In the first whole sign-off run of the top,
       1,155 AXI4 read-data endpoints in the slices missed setup at the slow
       corner by up to 107.9 ps. ``axi_rvalid`` reached the load enables of
       the 524-bit R and skid registers through the handshake and their load
       terms, so the delay outside, the strip and a wide enable tree shared
       one cycle. The command port and the output credit also had logic in
       front of their registers.
     - serious
     - Every input pin of the slice drives only port registers that load
       every cycle and have no reset. The skid, the ready logic and the
       credit count sit behind them. ``axi_rready`` stays a register, so the
       skid holds two beats, and the AR handshake is counted from registered
       copies of ``axi_arvalid`` and ``axi_arready``.
     - read port unit bench (beats held behind a stall, rate while
       streaming), slice unit bench, every run of the top-level testbench,
       and the ports of the synthesized slice traced to their registers. The
       top's sign-off run has not been repeated.
   * - T2
     - A registered ready on a sending port. If ``axi_arready`` were
       registered before it clears ``axi_arvalid``, the request would stay
       valid for one cycle after its transfer and the memory would take it
       twice. Clearing ``axi_arvalid`` a cycle early instead would withdraw a
       request before ``arready``, which AXI4 does not allow. ``cpl_ready``
       would repeat or lose a delta in the same way.
     - serious
     - The ready of a sending port drives only the next state of its own
       port's valid register, as in a register slice, and is listed with its
       budget among the port logic exceptions of the specification.
     - slice unit bench (``arready`` at random, each property line requested
       once, ``cpl_`` payload held while waiting), every run of the top-level
       testbench, and the ports of the synthesized slice traced to their
       registers

   * - T3
     - Port pins drive logic at the top. The first whole sign-off run of the
       top failed setup on the offset port at 538 endpoints (-77.6 ps) and on
       the offset buffer's clock-gate enable and its copy (-170.9 ps, from
       ``axi_off_rvalid`` through 9 levels and 5 buffers). ``fi_valid`` and
       ``ahb_hsel`` also reached clock-gate enables, and ``ahb_haddr`` the read
       multiplexer.
     - serious
     - Port registers at ``fi_*``, ``ahb_*`` and the offset R channel, loaded
       at every edge, with the intake FIFO's last two places and a two-beat
       skid buffer behind registered readies. The offset buffer's gate is
       enabled from registers a cycle ahead. ``axi_off_arready`` loads only
       the AR register slice, which the specification lists among its port
       logic exceptions.
     - ``+test=latency``, ``+test=corners``, ``+test=core_reset``, top unit
       bench
   * - T4
     - With the address phase in port registers, read data registered at the
       address phase would come a cycle late, and a write's data lands in its
       port register only after the data phase. A read right behind a write
       would then return the old value.
     - serious
     - The data-phase outputs are decoded from the registered address phase,
       as a stated exception. A write takes effect in the cycle after its data
       phase, and a read in that cycle is served from the values after the
       write.
     - ``+test=ahb_reset``, top unit bench (back-to-back write and read,
       two-cycle ERROR)
   * - T5
     - The latency table listed seven stages, but the testbench measured eight
       cycles, because the distributor's vertex preparation stage was not
       listed. The R port register adds one more cycle, which leaves no margin
       under the limit of nine.
     - minor
     - The table counts every register from the R port register to the AR
       output register of the slice, nine in all.
     - ``+test=latency``, top unit bench
   * - T6
     - One copy of the configuration registers, behind one clock gate,
       drives the ``cfg_`` ports of all four slices. The hop to slices 2
       and 3 is about 420 um, and 82 of their endpoints miss setup at SS by
       up to 119.9 ps.
     - serious
     - A copy beside each slice with its own clock gate loads from the
       master two cycles after it, so the hop has a whole cycle. The intake
       opens only after the copies have loaded, so the ``cfg_`` ports never
       change while the core is enabled.
     - ``+test=core_reset``, ``+test=ahb_reset``, top unit bench
       (configuration after programming and after each reset)
   * - T7
     - A clock gate is clocked up to 300 ps before its registers, but the
       distributor's enable comes through the offset reader's descriptor
       valid (23 levels), the tracker's through its read pointers and the far
       transport registers, and slice 3's transport enable from the
       distributor's command register across the die. These enables miss
       setup by up to 170.9 ps.
     - serious
     - Each enable is a register, or an OR of a few registers, worked out a
       cycle ahead from terms that cover every reason for its registers to
       change. Each reset term is kept, and a reset copied beside a gate
       holds it open in the first cycle after the reset.
     - every testbench run, ``+test=core_reset``, top unit bench
   * - T8
     - The send decision, from ``prep_zero`` through the degree-zero and
       credit checks and the slice choice, drives the slice pointer, credit
       and update registers, which are clocked 125 ps before
       ``prep_zero``. 21 endpoints miss setup by up to 120.2 ps.
     - serious
     - The slice choice and whether a chunk is wanted are registered a cycle
       ahead, so the send decision is one gate from registers, and the
       credit pulses from the slices are registered before they are counted.
     - top unit bench (command to the slice of most credit),
       ``+test=workload``, ``+test=latency``
   * - T9
     - The tracker's round-robin grant sets the ready of each slice's
       delivered entries beside that slice in the cycle it is decided, 420 um
       away, after their valid has crossed the same distance.
     - serious
     - Two more entries for each slice in the tracker, whose ready towards the
       transport registers is a register, and a registered ready towards the
       slice.
     - ``+test=interleave``, ``+test=credit``, top unit bench
   * - T10
     - ``fd_valid`` is gated after its register, and ``fd_ready`` reaches
       the done queue's pointer and the tracker's flags, against the port
       rule.
     - minor
     - Output registers for the ``fd_`` port that ``fd_ready`` only loads, and
       a registered ``fd_ready`` for the done queue behind them.
     - every testbench run, top unit bench
   * - U1
     - A gather of line A enters stage 2 as the walk of A pushes its last
       waiter and B starts. If the way of A were freed an edge later, the
       gather would take a draining hit on A and read its word from the line
       register, which already holds B.
     - minor
     - The way becomes free at the edge that ends the cycle of the last
       push, the edge at which a starting drain loads the line register.
     - pipeline model, ``+test=drain_race``
   * - U2
     - The miss table is not reset and a freed way keeps its tag. A match on
       a free way would merge a gather onto a line never requested, or let
       one line match both ways.
     - minor
     - A way matches only while it is pending or draining.
     - pipeline model, ``+test=corners``, lane unit bench (stale tags)
   * - U3
     - The drain bus against the staging register. If the fill buffer read
       a lane's next line while the previous one was on its way, the second
       line would find the staging register full and either be lost or hold
       the shared bus for a whole walk.
     - minor
     - The fill buffer holds at most one line of a lane between its read and
       the lane taking it, reads the next only after seeing ``fill_ready`` at
       1 in a cycle without a transfer, and frees the slot at the transfer.
       A line on the bus is taken in the cycle it appears.
     - pipeline model (staging register and drain bus), slice unit bench,
       ``+test=drain_race``
   * - U4
     - A walk step was taken as one cycle. A room test at the queue-bank
       read with the push a cycle later overflows the pair FIFO, and a slot
       freed at the read can be reused before its word is pushed.
     - minor
     - A walk step is the push of one pair, with its room tested in the
       cycle of the push. The slot is freed in that cycle, its word is held
       in the bank's read data until then, and the next slot is read then.
     - pipeline model, lane unit bench (draining hit after eight walk
       pairs), ``+test=credit``
   * - U5
     - An allocating waiter was written with the list head of its way as
       its next pointer. A freed way's head still names a slot that another
       line may use, and the walk would run into that list.
     - minor
     - The list end is flagged one waiter ahead, at the head and beside
       each next pointer. An allocating waiter sets the head's flag, and its
       next pointer is never read.
     - pipeline model, ``+test=drain_race``
   * - U6
     - The claim that drains follow each other without an idle cycle fails
       for lists of fewer than four waiters, for lookups in the next line's
       set, and when the fill buffer is busy. The head read in the start
       cycle was not stated.
     - minor
     - A drain start reads the head in its start cycle, and the Throughput
       section states the claim with its conditions.
     - ``+test=workload``
   * - U7
     - Draining hits, one a cycle with the pair FIFO at seven entries and
       the merger popping one a cycle, hold the walk and the staged line for
       as long as they come.
     - minor
     - No rule added. The hits cost no lookup or output cycle and are
       bounded by the input, which the specification now states.
     - lane unit bench (draining hits with one free entry),
       ``+test=workload``
   * - U8
     - A property response of a read issued before a core reset would
       reach the fill buffer after its way was allocated again, and drain
       as the new line.
     - minor
     - None needed in the design. A core reset also resets the memory side,
       so no such response arrives, and all units of the slice are reset in
       the same cycle. The specification now says so.
     - ``+test=core_reset``, ``+test=first_cycle``
   * - U9
     - The parts that the lane's reset clears were listed only in part.
     - minor
     - The lane's reset stops the walk, empties stages 1 to 3, the staging
       register and both FIFOs, frees every way and every queue slot. The
       parts it keeps are written before they are next used.
     - ``+test=core_reset`` with the reset-value probes, four-state reset
       simulation
   * - U10
     - Whether a gather from an edge line in error blocks a drain start,
       whether free pair FIFO entries include the merger's pop, and where the
       line's error flag is kept.
     - minor
     - Such a gather has no set and never blocks a start, free entries are
       counted before the pop, and the error flag is held beside the line
       register.
     - pipeline model, ``+test=errors``
   * - U11
     - Merges and held merges racing a drain start, lookups of a staged or
       errored line, two pushes against a full FIFO, a full queue bank, the
       miss request queue, a way reallocated right after its walk, a full
       fill buffer and the reset of the named parts.
     - none
     - None needed, as each was found safe under the rules of U1 to U10.
     - pipeline model, ``+test=drain_race``, ``+test=corners``
   * - V1
     - With two property lines a lane, about half the lookups are of the
       staged line's way. A staged line could not start while stage 2 held a
       fresh lookup in its set or stage 3 a lookup of its way, so a stream of
       them held the start back while the pair FIFO ran empty. A copy of the
       workload with two lines a lane, degrees of 256 to 1,024 and a
       6,000-cycle window read 15.87 to 15.99 gathers a cycle against 16
       (seeds 1 to 3).
     - minor
     - A drain starts when the line register is free. It waits only for a
       lookup in its set while a walk of the set's other way runs, and for a
       fresh lookup in its set or a held lookup of its way that meets a full
       pair FIFO. In the start cycle a lookup of the starting way is a
       draining hit on the starting line, a waiter that stage 3 appends heads
       the walk and is read a cycle later, and the walk leaves its last pair
       FIFO entry to a lookup that may hit the starting line. This replaces
       the drain-start rules of R1 and S1. The same copy of the workload then
       read 16.00 (commit a892430).
     - ``+test=workload``, pipeline model (start hit, appended head, both
       waits) and its four wrong readings of the rules, lane unit bench. The
       workload run's 1,500-cycle window is too short to show the fault at two
       decimals. On seeds 1 to 4 it reads 16.00 with the old rules as well,
       with 23,997 of 24,000 lane cycles looking up on seed 1 against 24,000
       now.
   * - V2
     - Three statements of the lane section still followed the old rules. A
       drain start was said to read the head slot in its start cycle and the
       queue bank to be read only by drain starts and walk steps, but a
       waiter that stage 3 appends in the start cycle is read a cycle later.
       No lookup was said to read the staging register, but a start hit does.
     - minor
     - The specification states both exceptions.
     - pipeline model (appended head read in the start cycle fails)
   * - V3
     - The rules said that a start hit meeting a full pair FIFO stalls and
       hits the line register a cycle later. The start waits while such a
       lookup meets a full FIFO, and the walk leaves its last entry to it, so
       the case cannot occur. The pipeline model's cover of it was not hit in
       any of 1,052,477 states.
     - none
     - The specification states that a start hit always finds room, and the
       pipeline model reports a start hit on a full FIFO as an error.
     - pipeline model

None of the covering tests, models or checks of cases R1 to S6 had been run
when those cases were fixed. The covering runs of cases T3 to T5 passed on
commits 7f8213b and 2de3043, with the top unit bench ending on three latency
vertices that issue no edge read, as before these fixes. The runs named for T1
and T2 pass on the RTL of commit f1c87d4, and the fixes of cases T6 to T10 pass
every testbench run and the top unit bench. All T fixes are in the layouts of
commit 66ac72b, whose sign-off runs are recorded under ``runs/``.

The pipeline model passes on the rules as stated and fails on the other
reading of cases U1, U2, U4, U5, U7 and U10 and of the head read of U6. The
check that the drain bus never waits (U3) sits in the fill buffer, where the
handshake is made. The lane unit bench drives the bus more freely than the
fill buffer does, so its case of two lines returned back to back also holds a
line on the bus while the staging register is full. The lane unit bench and
every run of the top-level testbench pass on commit 46dfa7d.

On the rules of case V1 the pipeline model passes with 1,052,477 states, and
``make model-bad`` shows it failing on the four wrong readings of V1 and again
on those of U2, U5, U6 and U10. The lane's RTL of commit a892430 was read
against the V1 rules and implements them as stated, and the lane unit bench and
every run of the top-level testbench pass on it. The model cannot judge
every part of those rules. With one set, a lookup in stage 2 holds back every
start at a walk's last step, so the model also passes when the walk does not
leave its last entry to a lookup of a waiting line. Taken out of the RTL, that
rule fails the lane unit bench on the lane's lookup priority assertion. The
model passes without the start's wait for a walk of the set's other way,
because it takes a hit's word by way, while the lane selects it by set and
needs the wait. Without the wait on a full pair FIFO the model passes too
(1,011,833 states), once its cover of a line waiting behind a staged line is
taken out, since that case is then not reached. A start hit then stalls on the
full FIFO 179,760 times in the search and hits the line register a cycle
later, as the rules stated before case V3, so that wait is a choice of the
design rather than a condition of correctness.
