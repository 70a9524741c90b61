First whole sign-off run of the slice
=====================================

Run: ``signoff run signoff/gpf_slice.toml -j 4`` on the slice built by ``make gds-gpf_slice views-gpf_slice``
from the sources of commit 2b56075 (the RTL, constraints, flow and benches of that commit; the run took
3,194 s). The result was SIGNOFF FAIL. Every check whose only failing item was a stale row of
signoff/pending passed on the design itself; those rows were removed in the same commit series.

Excerpt of the summary (one line a check, items passed, seconds from start)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 33 s
  FAIL  antenna      0 of 1 items passed, 36 s       (only item: stale pending row)
  OPEN  structure    3 of 6 items passed, 54 s
  PASS  design       14 of 14 items passed, 87 s
  FAIL  grid         7 of 8 items passed, 111 s      (stale pending row)
  FAIL  equiv        6 of 7 items passed, 127 s      (stale pending row)
  FAIL  crossings    4 of 5 items passed, 212 s      (stale pending row)
  FAIL  lvs          7 of 8 items passed, 385 s      (stale pending row)
  FAIL  placement    4 of 5 items passed, 392 s      (stale pending row)
  FAIL  electrical   13 of 14 items passed, 1021 s   (stale pending row)
  OPEN  parasitics   0 of 3 items passed, 1024 s
  FAIL  slack        36 of 37 items passed, 1027 s   (stale pending row)
  FAIL  corners      11 of 12 items passed, 1027 s   (stale pending row)
  FAIL  rtl          6 of 7 items passed, 1177 s     (stale pending row)
  FAIL  coverage     3 of 4 items passed, 1284 s     (stale pending row)
  FAIL  routing      6 of 7 items passed, 1769 s     (stale pending row)
  OPEN  power        0 of 1 items passed, 1816 s
  OPEN  ir           0 of 1 items passed, 1816 s
  FAIL  macros       15 of 16 items passed, 1875 s   (stale pending row)
  PASS  bench        13 of 13 items passed, 1879 s
  FAIL  gatesim      20 of 21 items passed, 2485 s   (stale pending row)
  FAIL  drc          3 of 4 items passed, 2828 s     (stale pending row)
  PASS  exceptions   3 of 3 items passed, 3089 s
  PASS  constrained  19 of 19 items passed, 3090 s
  FAIL  clocks       10 of 11 items passed, 3090 s   (stale pending row)
  PASS  sdc          20 of 20 items passed, 3091 s
  PASS  mutants      2 of 2 items passed, 3194 s

Open items read from the run's report:

- structure: 8 lockup latches, 5 constant AXI4 outputs (axi_arburst, axi_arsize) and 14 unread inputs
  (axi_rlast, axi_rresp, the low bits of the bases) have no [[allow]] entry yet.
- parasitics: 28 of 120,159 loaded nets (the chain inputs scan_in[*] and their port buffers) have no or
  partial parasitics at SS, TT and FF.
- power and ir: the run stops because the SPEF's name of the port buffer scan_in[1]_buffer does not
  match the layout; the same nets as above.
- record: the run was not made with --record.

Route checks of the same slice (flow/check_route.tcl, all PASS): func slow setup +16.5 ps, hold
+25.0 ps; func fast setup +188.7 ps, hold +13.0 ps; shift slow setup +1,541.6 ps; shift fast hold
+13.0 ps; 0 router violations, 0 unconstrained endpoints.

The top (same commit, make handoff gds): routed and streamed; final slow setup WNS -189.1 ps, TNS
-21,967 ps, hold +33.6 ps; fast setup +167.9 ps, hold +6.5 ps. The worst endpoints are the distributor
and completion clock-gate enables (the gate is clocked about 425 ps before its registers), the
configuration bus to slice 3, the chain inputs to slices 2 and 3 (untimed by sign-off in the functional
mode), and axi_rvalid into the slices. A trial with cloned clock gates, from the same placement, routed
at -146.0 ps; it is not in the flow yet. The top has not yet had a sign-off run.
