Late kit update ECO on the staging register's layouts
=====================================================

``make kit`` and ``make eco-update`` were run on the routed databases of commit abf0527 (the layouts of
the lane's staging register), first as they stood and then with the slice's AR outputs repaired to
their derived budget (commit 375b864), and last on the top of commit fe5155a, whose routed ECO reads its
constraints after extraction. The kit check agreed with the installed kit on every output. The
ECO swaps each banned instance, repairs setup at SS and then hold at FF, each in a session with one
corner, legalizes only the cells that it adds or resizes, and routes only the nets that they touch.

Neither level holds a banned instance before or after the ECO (SLVT sequential cells, SLVT clock gates
and sub-unit-drive cells: 0, 0 and 0 at both levels, ``make targets-eco``), and no macro moved (12 in
the slice and 7 at the top, at the same places).

First run
---------

On the frozen slice the updated kit's 10% more capacitance on M1 to M7 left the slice's own constraints
met (+20.9 ps at SS), so its ECO changed nothing. At the top, the slice's AR outputs then missed setup::

  Startpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: axi_s2_araddr[31] (output port clocked by clk)
     487.0  487.0   clock network delay (propagated)
     788.7 1275.7 v u_slice2/axi_araddr[31] (gpf_slice)
      22.7 1298.4 v output2993/Y (BUFx6f_ASAP7_75t_SL)
             -25.4   slack (VIOLATED)

The path runs from the slice's AR register to the top's port through the slice's output cells and the
strip, and the top can size only its port buffer. The top's setup pass resized 7,318 cells and moved
1,244 without gaining a picosecond on it, and its hold pass then ended at -4.0 ps at FF.

The cause is the slice's budget. Its constraints allow the AR outputs 430 ps outside, while the routed
top leaves them 566 ps (Timing budgets, derived budgets). The slice's ECO now reads an extra constraint,
``constraints/gpf_slice_eco.sdc``, that sets these outputs to the derived budget, so the ECO repairs them
where they lie. The frozen slice's own constraints are unchanged.

Second run
----------

.. list-table:: Changes
   :header-rows: 1

   * - Figure
     - Slice, setup pass
     - Slice, hold pass
     - Top, setup pass
     - Top, hold pass
   * - cells added
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     - 18
     - 0
     - 157
     - 0
   * - cells moved (resized cells legalized)
     - 6
     - 0
     - 0
     - 0
   * - nets of changed cells
     - 13
     - 0
     - 243
     - 0
   * - nets rerouted
     - 37
     - 0
     - 5,727
     - 0

The router rerouted 5,727 nets at the top around the 243 that the repair touched, and left no violation.
In the slice the AR outputs went from -88.1 ps to -8.4 ps against the derived budget, which the slice's
own sign-off does not judge.

.. list-table:: Timing from the final views (ps); frozen is the installed kit
   :header-rows: 1

   * - Figure
     - Slice frozen
     - Slice before
     - Slice after
     - Top frozen
     - Top before
     - Top after
   * - setup WNS at SS
     - +34.1
     - +20.9
     - +20.9
     - +7.2
     - -13.3
     - +0.9
   * - hold WNS at SS
     - +13.4
     - +17.5
     - +17.5
     - +32.9
     - +34.3
     - +34.4
   * - setup WNS at FF
     - +186.7
     - +176.3
     - +176.3
     - +220.2
     - +206.4
     - +208.0
   * - hold WNS at FF
     - +9.3
     - +12.3
     - +12.3
     - +9.7
     - +10.7
     - +10.7

"Before" at the top is the frozen top under the updated kit with the updated slice's views. TNS is 0
wherever WNS is positive. Sign-off's own figures for both ECO levels follow in the README and in
``runs/signoff.csv``.

With the slice's layout changed, sign-off's frozen check compares it with the signed-off slice and
passes (``--only frozen``, 6 of 6 items); it had refused to compare a layout with itself.

On the top of commit fe5155a
----------------------------

The slice's ECO is the same as above. The top's setup pass resized 21 cells and rerouted 5,418 nets, and
took the top from -6.2 ps to +6.2 ps at SS in the flow's view, with hold +10.7 ps at FF and nothing for
its hold pass to do. Sign-off's checks of the top's ECO with ``--only slack,electrical,frozen`` on commit
e4c371e::

  PASS  frozen       6 of 6 items passed, 156 s
  PASS  electrical   13 of 13 items passed, 393 s
  FAIL  slack        41 of 42 items passed, 394 s
        fail setup/func/SS: -0.009171 ns (at least 0), axi_off_rdata[449] to u_offset_buffer.port_data[449]$_DFF_P_/D;
        123 of 21566 endpoints miss, by 0.2657 ns in all

The miss is the frozen top's miss on the offset read data (``runs/2026-12-24_top_offset_port_window.rst``)
with the updated kit's capacitance on top, and it stays listed. The whole sign-off runs of the ECO levels
were started on the layouts of commit abf0527 and stopped for want of memory beside the frozen levels'
runs, so the ECO hand-off (``make handoff-eco``) was not collected.
