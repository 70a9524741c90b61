Slice port budgets from the routed top
======================================

The specification derives each slice pin's budget from the routed top: the top's outside delay of the
port, the top's segment to the pin, 45 ps for the variation on the unshared part of the clock tree and
30 ps for a port band's spread. ``make port-segments`` measured the segments again on the layouts of
commit 66ac72b, the first routed top with the port rule in place::

  reference clock arrival 767.0 ps
  SEGMENT axi_r_in      pins  2104  top segment  225.3 ps at u_slice1/axi_rdata[309]  slice budget  710.3 ps, inside  171.7 ps
  SEGMENT axi_ar_out    pins   272  top segment   80.8 ps at u_slice0/axi_arid[6]     slice budget  565.8 ps, inside  316.2 ps
  SEGMENT out_in        pins     8  top segment  115.8 ps at u_slice0/out_ready       slice budget  510.8 ps, inside  371.2 ps
  SEGMENT out_out       pins  2280  top segment  195.7 ps at u_slice3/out_data[431]   slice budget  590.7 ps, inside  291.3 ps
  SEGMENT cmd_in        pins   192  top segment  432.5 ps at u_slice3/cmd_valid       slice budget  507.5 ps, inside  374.5 ps
  SEGMENT cfg_in        pins   300  top segment  466.8 ps at u_slice3/cfg_arcache[2]  slice budget  541.8 ps, inside  340.2 ps
  SEGMENT cpl_ready_in  pins     8  top segment  406.7 ps at u_slice1/rst_n           slice budget  481.7 ps, inside  400.3 ps
  SEGMENT cpl_out       pins   100  top segment  557.7 ps at u_slice1/cmd_credit      slice budget  632.7 ps, inside  249.3 ps

The slice's functional constraints were then set from these figures, rounded up to the picosecond, with
the minimum outside delay left at 0, and the slice was laid out again from synthesis on the RTL of commit
6370f14. The trial ran to global route and was stopped there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Budgets of the constraints
     - Derived budgets
   * - clock tree
     - setup WNS (ps)
     - +27.3
     - +1.2 (``axi_rdata[230]``)
   * - clock tree
     - hold WNS (ps)
     - +10.0
     - -18.9
   * - global route
     - setup WNS (ps), TNS (ns)
     - +1.0, 0
     - -22.3, -4.67 (314 endpoints, all ``u_read_port.rdata_port``)
   * - global route
     - hold WNS (ps)
     - +10.3
     - -14.7

The cause is the AXI4 read data's window. Its inputs go straight to the port registers, and with a minimum
outside delay of 0 the fast corner needs about 45 ps of delay between the pin and the register, because
the register's clock arrives up to 30 ps after the mean arrival that the input delay counts from, and
hold uncertainty and the register's hold time come on top. On the signed-off slice that takes five
``BUFx4`` hold buffers on such a pin (``axi_rdata[464]``: +53.0 ps of hold at FF), which add about 200 ps
at the slow corner. A budget of 711 ps outside leaves about 171 ps inside, less than the buffers take.

The slice's constraints therefore keep their budgets (430 ps outside on AXI4, 340 ps on ``out_`` and
500 ps on the transport pins), and the item stays in ``signoff/pending``. A minimum outside delay derived
from the top's shortest segment to each pin, which would let the slice drop most of the read data's hold
buffers, was not measured. The outputs and the transport inputs showed no such conflict in this trial,
but they were not tried alone.
