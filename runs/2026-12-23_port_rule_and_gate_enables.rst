Port rule, configuration copies and gate enables at both levels
===============================================================

The first whole sign-off run of the top (commit a66e01b) failed setup at 1,888 endpoints, most of them on
paths where a port pin drove logic (``axi_rvalid`` into the load enables of the slice's 524-bit R and
skid registers, ``axi_off_rvalid`` into the offset buffer's clock-gate enable), on the configuration bus
to the far slices, on clock-gate enables behind deep logic and on the distributor's send decision. This
record covers the RTL that answers those causes and the layouts built from it, in this order of commits:
the slice's ports (08cbe92 to 59ee1d1), the top's ports and the offset buffer's enable (7f8213b to
2de3043), the configuration copies, the distributor and the completion tracker (b5e7282 to 4a589c2), and
two fixes from reading the integrated layouts (a6847be and 11b8368). The layouts are those of commit
a442a52.

What was run
------------

All runs used the integrated RTL at 8 layout threads. The testbench ran through ``tb/bench.sh`` with the
C++ compiler at -O0 (the default build took over an hour on the loaded machine); the figures equal those
of the default build where both ran.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Before (commit b2aa9b8)
     - After
   * - slice synthesis, cells and flops
     - 96,467 and 20,900
     - 97,127 and 21,955
   * - top synthesis, cells and flops
     - 31,300 and 6,980
     - 36,030 and 9,141
   * - testbench runs passing
     - 10 of 10
     - 14 of 14 (four new runs)
   * - ``offset_to_edge_cycles``
     - 8
     - 9, the limit
   * - gathers a cycle, ``+test=workload``
     - 14.07
     - 14.13
   * - ports failing the port rule (``make targets-port-logic``)
     - 16 slice, 68 top
     - 0 and 0
   * - slice, route stage, setup WNS at SS
     - +10.6 ps (sign-off)
     - +27.6 ps; the final view +30.6 ps, hold +32.4 ps
   * - top, global route, setup WNS and TNS at SS
     - -248.8 ps, -74.4 ns
     - -115.1 ps, -1.2 ns (first layout)
   * - top, route stage, setup WNS and TNS at SS
     - -165.2 ps, -49.1 ns
     - -203.5 ps, -4.2 ns (layout with the offset band)

Findings from the layouts
-------------------------

The first integrated top reached -115.1 ps at global route. Its worst paths were the distributor's clock
gate and two clones of it, whose enable took the core reset through its buffer tree (22 levels). The
distributor now takes that term from a register beside the gate, as the transport gates do.

Its detailed route ended with 65 violations after 17 rounds (18 minutes), all at the north-west corner of
slice 0. The 512 ``axi_off_rdata`` nets ran along the die edge to port registers placed east of the
column, since the offset buffer's macros filled the column under the pins (global route: usage 58 against
48 tracks at the top edge). The macros now start 24 um lower, and the next route closed with no violation.

That layout read -203.5 ps at the route stage, with TNS down from -49.1 to -4.2 ns. The worst paths ran
from the far slices' ``cpl_valid`` into their transport clock gates (-203.5 ps) and their delta entries
(-141.0 ps). Moving the entries and the registered ``cpl_ready`` of each slice onto the free clock, so
that the transport gates need only the transport registers, gave -83.6 ps at global route, but the global
route overflowed in the channel between slices 0 and 1 (824 nets for 960 tracks). With the top's layer
adjustment at 0.1 instead of 0.2 it routed globally, and detailed routing left 946 violations at the
north-west corner of slice 0. The change was reverted (commit f2d2a0f), so the gated entries and their
-203.5 ps stand until the channel has room.

Placement regions for each slice's transport registers and configuration copy, in the channel beside the
slice, and for the offset path under the offset port, were tried at placement and dropped: setup read
-1,232.7 ps there against +3.6 ps without them, because the placer spread the distributor along the
strips (cells from x = 1.5 to 416.9 um).

Stalls in the workload run
--------------------------

The new FIGURE lines of ``+test=workload`` count stalls by cause. In every slice, lane 1 runs out of
queue-bank slots for 200 to 245 cycles of the 1,500-cycle window, and its full input queue then holds the
shared dispatch, so the other three lanes wait for about as long. Both ways busy, the miss queue and the
pair FIFO never stall a lane. The merger's output slots wait for credit in most cycles of the window
(1,289 to 1,368 of them for the lanes of slice 0), which these counts do not yet tie to lost lookups. The
lookup rate stays at 0.88 per lane and cycle.

The slice's whole sign-off run on this layout (``signoff run signoff/gpf_slice.toml --record -j 6``, about
5,600 s) ended in SIGNOFF PASS with 28 checks: setup +32.8 ps at SS, hold +11.9 ps at FF, 68.81 mW,
static drop 0.61%, port registers within 22.8 ps of their mean, mean clock latency 354 ps. Its figures are
in ``runs/signoff.csv``.

Not run
-------

The top's whole sign-off run, flat timing, idle power, the flat IR drop and the mutants on this RTL were
not run with these layouts. The top's equivalence proof is still undecided.
