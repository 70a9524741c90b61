First placement of both levels
==============================

Both levels were synthesized and placed at four lanes with scan flops swapped in, the clock gates kept, and
OCV derates and clock uncertainty in the timing, at the slow corner with ideal clocks.

Slice
-----

The first placement missed by 449.7 ps, with 1,300 failing endpoints. Two causes accounted for nearly all of
them. Most paths started at ``rst_n``, which the slice's constraints give 55% of the period of outside delay
for the top's transport wire, and which fanned out combinationally into every unit's synchronous reset and
clock-gate enable. The worst path ran 47 logic levels from the merger's 64 per-tag delivered counters
through a rotating round robin to ``offer_pointer``::

  -449.7 47 u_output_merger.delivered[441]$_SDFF_PP0_/QN u_output_merger.offer_pointer[5]$_SDFFE_PP1P_/D
  -225.3 18 rst_n u_read_port.candidate_line[2]$_DFFE_PP_/D
  -193.6 16 rst_n u_edge_streamer.free_slots[6]$_SDFF_PP1_/D

The fix registered ``rst_n`` once for each unit and the configuration inputs once at the boundary, gave the
merger registered nonzero flags and a search for the next offer one cycle ahead in groups of eight, and took
the lane's pair FIFO data off the push decision. The next placement met timing with 49.5 ps to spare.

Top
---

The top missed by 667.5 ps. Its logic is spread over the west column, the channels and the strips, so a
64-way read of the distributor's issued counters with forwarding crossed the die several times in one
cycle; the configuration went straight from the registers to the far slice's pins::

  -667.5 44 u_distributor.fetch_tag[5]$_DFFE_PP_/QN u_distributor.update_base[1]$_DFFE_PP_/D
  -424.5 13 u_regs.cfg_edge_base[23]$_SDFFE_PP0P_/QN u_slice3/cfg_edge_base[23]
  -332.6 25 u_completion.source_pointer[2]$_SDFFE_PP1P_/QN u_completion.read_last_flag$_DFFE_PP_/D

Each counter now adds its own update, the offer is chosen a cycle ahead, the tracker arbitrates on a
registered mask, the offset addresses are computed into registers, and the configuration crosses the die in
three register stages. The distributor's new preparation stage adds one cycle to the offset-to-edge path,
which the latency run measures at 8 cycles against the limit of 9.

============ ========== ========== ========= =========
Level        WNS before WNS after  TNS after Hold after
============ ========== ========== ========= =========
slice        -449.7 ps  +49.5 ps   0         +28.2 ps
top          -667.5 ps  -12.5 ps   -18.4 ps  +41.6 ps
============ ========== ========== ========= =========

A second round split the distributor's offer gather into two register steps beside and across its groups
of eight counters, registered the offset buffer's slot flags for the fetched lines, and gave the issued
deltas and the busy flags registers of their own. With the slice of that time the top went from -138.4 ps to
-87.1 ps (TNS -5.47 ns to -0.62 ns). Placement of the top is unstable: small RTL changes moved its worst
path between units by up to 150 ps, because the top's logic is spread over the column, the channels and the
strips. The remaining misses are the distributor's gather (-87.1 ps, 14 levels, mostly repeaters), the
reset pipeline to the far slice (-50.4 ps) and the tracker's source take (-32.6 ps)::

  -87.1 14 u_distributor.part_last[5]$_DFF_P_/QN u_distributor.gather_last$_DFF_P_/D
  -50.4 13 reset_delay[2]$_DFF_P_/QN slice_rst_n[3]$_DFF_P_/D
  -32.6 16 cpl_used[1][0]$_SDFFE_PP0P_/QN u_completion.take_tag[3]$_DFFE_PP_/D

A fence of the top's registers in the west column was tried once and made the top far worse (-2,396 ps),
because it crowded the column.

A third round looked at where the failing paths' cells sat in the placed DEF. The global placement target,
computed from the cell area over the whole free core plus a margin, came to 0.262, so the placer spread
every unit evenly over the column, the channels and the strips. Half the distributor's cells were outside
the column, its 64 counters ran from x 135 to 534 um, and the eight part registers of the gather sat in
channels 2 and 3 while the gather register sat in channel 1. A floor of 0.60 on the top's target keeps the
distributor within x 303 um and 97% of the tracker in the column, and the top then places at -12.5 ps
(TNS -18.4 ps, hold +41.6 ps). Targets of 0.45, 0.50, 0.55 and 0.70 gave -31.9, -105.7, -42.5 and
-91.9 ps, so the result is sensitive to small changes, and a placement region for the distributor would
make it steadier. The remaining miss is real adder depth in the offset reader::

  -12.5 14 u_offset_reader.vertex[25] u_offset_reader.line_b_addr[30]

Not run: clock tree, routing, the fast corner, and the shift mode's timing.
