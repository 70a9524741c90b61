The top's offset read data between setup and hold
=================================================

The whole sign-off run of the top on the layouts of commit fe5155a fails one slack item::

  fail setup/func/SS: -0.006218 ns (at least 0), axi_off_rdata[418] to u_offset_buffer.port_data[418]$_DFF_P_/D;
       23 of 21566 endpoints miss, by 0.0192 ns in all

Every failing endpoint is a port register of the offset buffer behind an ``axi_off_rdata`` pin. Each such
input runs through its port buffer and six or more hold buffers (``BUFx2``, about 29 ps each at SS), and
sign-off's fast corner leaves these paths at least +44.6 ps of hold (+65.1 ps on ``axi_off_rdata[418]``).
The buffers come from the route stage, which repairs hold in a session with both corners loaded. There the
fast corner's hold on an input port is read against the slow corner's clock latency at the reference pin,
which the constraints take from the mean clock arrival, so the stage pads these inputs for a hold miss
that sign-off, one corner at a time, does not see. The routed ECO's setup pass, at SS alone, then sees the
window from its own reference pin and stopped a few picoseconds short of sign-off.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Flow
     - Sign-off, setup at SS
   * - constraints read in the routed ECO after its extraction, so that the reference pin is chosen on
       extracted arrivals (commit fe5155a, kept)
     - final views +13.5 ps; a timing run of the final netlist and parasitics -3.4 ps before, +3.5 ps after
     - -6.2 ps, 23 endpoints (whole run)
   * - and the ECO's setup repair weighing 1% of the period against 14% of area instead of 3%
       (``set_opt_config -area_per_period 20``, not kept)
     - final views +15.8 ps, the same timing run +10.3 ps
     - -4.4 ps, 33 endpoints, 26.7 ps in all (``--only slack``)
   * - and the top's hold repaired only by the routed ECO's hold pass, in the fast corner's session alone
       (not kept)
     - route -36.4 ps, hold -115.8 ps; after the ECO's passes, setup -43.8 ps at SS on
       ``u_completion.fd_tag``, hold +0.2 ps at FF
     - not run

The second change moved the failing set without closing it, and the third traded the offset inputs for
paths that the FF-only hold repair padded without seeing SS. Neither is in the repository. The item stays
in ``signoff/pending`` with the figure of the whole run.

What was not tried: removing the surplus hold buffers of these inputs by script, with hold measured in a
session of the fast corner alone and setup in one of the slow corner, and a hold repair at the route stage
whose sessions load one corner each.
