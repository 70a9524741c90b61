Clock tree trials at both levels
================================

The routed levels of commit e985ec8 reach their registers late at SS: the slice's registers sit 315.0 to
360.5 ps after its clock pin (mean 334.7 ps), and the top's 781.7 to 846.5 ps after the die's ``clk`` pin
(mean 800.8 ps), of which 452 to 500 ps is the way to the slices' clock pins (``make clock-report``). The
specification aims at 300 ps inside a slice and 600 ps at the top, because 5% of variation on each side
of the unshared tree costs every port path about a tenth of the insertion delay in setup, and as much in
hold buffers on the ports. These trials ran the clock tree stage alone on the placed databases of that
build, at 3 or 4 threads, and compared the tree builder's own latency figure (CTS-0901, placement
estimates).

Slice
-----

The stock tree is a binary tree of BUFx12f cells, eight levels deep, with each clock gate near the root
and a tree of its own below it. Cloned gates (one copy for every group of at most 24 registers, placed at
the group's centre, so that a gate drives its registers directly) took 25 ps off. Larger buffers in the
list, a non-default rule on the whole tree, M6 as the wire estimate and a longer distance between buffers
changed nothing: the builder kept its binary topology.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tree stage of the slice
     - Latency (ps)
     - Setup WNS after the stage (ps)
   * - stock (``-max_skew 25``), as built
     - 360.2 to 379.2
     - +0.9
   * - the builder's gate clones (14 copies)
     - 351.9 to 368.8
     - +6.6
   * - gate clones, leaves of 16, ``-max_skew 40``
     - 338.6 to 350.7
     - +8.5
   * - 60 um between buffers
     - 426.4 to 444.1
     - +1.4
   * - gate copies by location, 24 registers each (1,152 copies)
     - 331.6 to 354.6
     - +1.5 (hold +10.0)
   * - the same, 48 registers each (572 copies)
     - 382.0 to 406.8
     -
   * - the same, 16 registers each (1,897 copies)
     - 349.3 to 370.5
     -
   * - copies of 24, BUFx16f and BUFx24 allowed, with or without a full non-default rule or M6
     - 337.7 to 369.6
     - +1.1

Top
---

The stock top tree reaches the slices' pins through a tree that starts at the west edge and is balanced
against the slices' own 310 ps, so the top's registers are padded to about 800 ps. A hand-placed trunk
was tried: a BUFx24 beside the ``clk`` port and one BUFx16f west of each slice's clock pin, in the column
and the channels, chained at the pins' height on M6 and M7 at twice their width and spacing, with delay
cells before the nearer slices' pins and the top's own registers on a tap beside the root, under a tree
of the builder's own.

Under global routing the trunk reached the four slice pins at 336 to 370 ps, against 452 to 500 ps with
the stock tree, about 83 ps a stage. Three faults stopped it. The placement estimate priced each stage of
the trunk at 180 to 287 ps, so the tree stage's repair and any balance made from it were wrong. The
builder made the top registers' own tree 11 levels and 453 ps deep, because the top's transport registers
spread along the strips to the far slice. And global routing of the stage after overflowed in the channel
between slices 0 and 1 (GRT-0116), with and without gate copies at the top.

A last run priced the tree stage by global routing. The builder then made the tree of the top's 104
ungated registers and clock gates 526 ps deep, to meet its gated branches, whose trees span the die
(about 270 ps, because the transport registers that a gate drives stand beside each of the four slices).
The top's registers came about 140 ps after the slices' (about 800 against 660 ps), setup at the tree
stage read -669.1 ps, and global routing overflowed in the same channel.

None of these is in the flow. The gate copies of the slice gain 25 ps, but its routed netlist's
equivalence with the RTL would then have to pair 1,152 copies of eleven gates, which the CI proof does
not do yet. The next attempt should give the top's registers taps along the same trunk
by region, so that each group hangs near its slice, and balance the trunk after global routing, where its
delay is known.
