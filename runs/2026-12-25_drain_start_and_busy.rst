Drain start, open frontiers in BUSY and the scan enable after the tree
======================================================================

Three changes went into one layout pass of both levels: the lane's drain start, a busy flag for each open
frontier, and a split of the scan enable nets that the clock tree had overloaded. The testbench's
workload run was rewritten first, so that it judges the lookup goal as the specification's Throughput
section states it.

Lookup rate
-----------

The workload run printed its rate with two decimals, so any rate from 15.995 read 16.00. It now prints
six, and drives the throughput case: 16 frontiers of 10 vertices in flight, 256 to 1,024 edges a vertex
in whole edge lines, four neighbors of each lane in every edge line on two property lines of that lane,
memory latency 40 to 100 cycles, credit every cycle into 1,023 places, and a steady window of 5,000
cycles. On the RTL of commit 988f7bc it read::

  FIGURE gathers_per_cycle 15.958800      (seed 1; 15.9484, 15.9426, 15.9392 on seeds 2 to 4)

0.997 lookups per lane and cycle, with every slice at 3.983 to 3.993 and each lane's output slot idle in
3 to 25 of the 5,000 cycles. The idle cycles fell mostly where no walk ran and a line waited in the
staging register: its drain could not start while stage 2 held a fresh lookup in its set or stage 3 a
lookup of its way. With two working lines a lane about half the lookups are of that way, so a stream of
them held the start back while the pair FIFO ran empty.

The drain now starts when the line register is free. In the start cycle a lookup of the starting way does
not merge: it takes its word from the staged line or the drain bus, as a draining hit. A waiter that
stage 3 appends to that way in the start cycle heads the walk, which reads it from the queue bank a cycle
later. The start waits a cycle only for a lookup in its set while a walk of the other way of the set ends,
and for a lookup of its line with the pair FIFO full. The specification's lane section states the rules.

.. list-table:: Gathers a cycle over the 16 lanes
   :header-rows: 1

   * - Workload
     - Commit 988f7bc
     - Commit a892430
   * - throughput case, seeds 1 to 4 (bench)
     - 15.9392 to 15.9588
     - 16.000000
   * - local copy of the former workload, two lines a lane, 6,000 cycles, seeds 1 to 3
     - 15.866 to 15.985
     - 16.000000
   * - the same with four lines a lane, seeds 1 and 2
     - 15.998, 16.000
     - 16.000000
   * - interleave run, eight lines a lane, 800 cycles, seeds 1 to 4 (no bound)
     - 15.994 to 16.000
     - 15.985 to 16.000

The interleave run lost 5 to 12 of 12,800 output cycles on three seeds after the change. It has no
bound, and its cause was not traced.

The rules were reviewed from the specification alone (design review, cases V1 to V3: no fault in the
rules, three sentences of the lane section that still described the old ones, and a stall on a full FIFO
that cannot occur). The pipeline model follows them and passes with 1,052,477 states in 259 s at 4
threads, and ``make model-bad`` shows it failing on four wrong readings of the new rules and on four of
the older cases. The model's single set cannot judge the walk's last-entry rule or the two waits; the lane
unit bench fails on its ``lookup_pair_priority`` assertion when the last-entry rule is removed.

BUSY with an open frontier
--------------------------

A frontier whose vertices so far had no gathers never became live in the completion tracker, and every
unit was idle once such a vertex had passed, so ``STATUS.BUSY`` read 0 with the frontier open. The new
run ``busy_open`` opens each of the 64 tags with a vertex of degree 0, holds the last vertex back for
about 600 cycles and reads ``STATUS``, also after ``CTRL`` is written 0. On commit e9bdbcd it failed on
every tag. The intake now passes each taken vertex's tag to the tracker, which keeps an open flag for the
tag until its registered done transfer, and the flags join the busy summary. The run passes, and BUSY
falls 15.6 to 15.9 ns after the done transfer, within the 8 ``hclk`` plus 7 ``clk`` cycles (26.4 ns) that
the interface specification allows.

Scan enable after the clock tree
--------------------------------

The chain check now also reads the final databases of both levels and of the kit-update ECO. On the
routed top of commit e9bdbcd nine nets of the scan enable tree drove 21 to 23 loads against the stitch's
20, from the clock-tree stage on, because the gate copies that the tree builder and the stage's repairs
make join their gate's enable net. The clock-tree stage now moves the excess loads of each such net, the
copies first, to a buffer of their own; on this layout seven nets were split, and the check passes on
every later database.

The first top sign-off run on these layouts (commit 8348efc) failed two checks::

  FAIL  parasitics   7 of 68702 loaded nets have no or partial parasitics (unrouted or open?):
                     scan_en_0_125_split, scan_en_0_135_split, ...
  FAIL  electrical   port_buffers: 4 ports meet logic with no buffer or pad between: ahb_hrdata[15],
                     ahb_hrdata[22], ahb_hrdata[23], ahb_hrdata[31]

The split nets were routed and extracted, but each split buffer carried its net's name, and sign-off's
reading of the parasitics took the shared name for the instance. The buffers are now named apart from
their nets. The placement's setup repair had folded the port buffers of four ``ahb_hrdata`` bits into
the read mux, whose OR cell then drove the port. After that repair, each output that combinational logic
drives gets its port buffer again (four at the top, none in the slice, whose layout is unchanged). That
run was stopped at the failure, and so was the make signoff around it. A CI run beside the two slice runs
had the slice's ECO run stopped for want of memory; it was run again alone beside the top's.

Layout
------

.. list-table:: Flow reports, slice of commit 8348efc and top of commit 430f4ab
   :header-rows: 1

   * - Level
     - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Utilization
   * - slice
     - route
     - +23.4 (+28.9 before)
     - +10.4
     - 83.1% (82.7% before)
   * - top
     - route
     - +28.6
     - +10.6
     - 84.5%
   * - slice, kit-update ECO
     - final, updated kit
     - +18.1
     - +10.0 (FF)
     -
   * - top, kit-update ECO
     - final, updated kit
     - -13.4 (TNS -24.8 ps)
     - +5.4 (FF)
     -
