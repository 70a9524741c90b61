Sizing of the lane count
========================

The first full synthesis of the slice, at the planned eight lanes, gave 167,362 cells with 34,217
registers. The lanes took about 91,000 of them (11,343 cells each) and the edge dispatch about 39,700,
most of it the eight 16-deep input queues with two write ports a lane. With the top at 25,054 cells the
block came to about 694,000 cells, and one slice alone was past the 110,000 cells that one sign-off level
fits on this machine.

At four lanes the slice synthesized to 96,491 cells (a later run of the same RTL with the timing fixes gave
96,467, with 20,900 flops and 12 macros), and the block to about 415,700. Four is the lowest lane count that
the specification accepts and the one that brings the block nearest its planned 300,000 cells, so
``gpf_pkg::SLICE_LANES`` was set to 4. The block then holds 51 macros rather than the 83 planned at eight
lanes.

============ ========= ========== ========================
Lanes        Slice     Registers  Block (four slices, top)
============ ========= ========== ========================
8            167,362   34,217     about 694,000
4            96,491    not read   about 411,000
4, retimed   96,467    20,900     415,676
============ ========= ========== ========================

What was not tried: a cheaper dispatch (one write port a lane, or shared queue storage), which would bring
the block nearer 300,000 at four lanes but not enough to allow five.
