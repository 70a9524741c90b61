Extraction and via resistance
=============================

The top's whole sign-off run of commit fe5155a missed setup at SS by 6.2 ps on 23 offset inputs, while the
routed ECO and the final timing report of the same layout read +3.5 ps. The gap came from the flow's own
extraction. In a session with one corner loaded, the platform's ``set_layer_rc -via`` lines leave each cut
layer's resistance in the database as their number in kilohms (V1 reads 0.0172 after them, 17.2 before),
and extraction takes that number as ohms. The routed ECO's passes and the final extraction therefore saw
vias at a thousandth of the kit's value. The route stage, which loads two corners, was not affected: its
extraction already carries 17.2 ohm vias.

Over 5,000 top nets of commit fe5155a, sign-off's SS extraction reads a median of 2.66 times the
resistance of the flow's ``final.spef``. After setting the cut layers in ohms from the same lines ahead
of extraction (``extract_wires`` in the flow settings), the ratio is 1.02.

Results
-------

Commit a051af1 rebuilt both levels. The slice's routed database, DEF and GDS are byte for byte those of
commit abf0527, since its ECO passes had nothing to repair either way. Only its extraction, and so its
timing views, changed. The top was rebuilt on those views.

.. list-table::
   :header-rows: 1

   * - Item
     - fe5155a
     - a051af1
   * - slice, whole run
     - SIGNOFF PASS (abf0527)
     - SIGNOFF PASS, 28 checks, setup +42.7 ps, hold +6.9 ps
   * - top, setup at SS (func)
     - -6.2 ps
     - +0.8 ps (axi_s3_rdata[6] into slice 3)
   * - top, hold at FF
     - +9.7 ps
     - +9.8 ps
   * - top, port skew at SS (clk)
     - 56.1 ps
     - 41.6 ps (slice_port_open[3], limit 45.5)
   * - top, clock arrival at SS (mean)
     - 844.2 ps
     - 821.9 ps

The top's figures come from ``signoff run signoff/gpf_top.toml --only slack,clocks,electrical``, in which
all three checks pass. A whole top run was not made on commit a051af1, so its other checks are not judged
on this layout. The port skew now passes because the top's tree came out differently on the new views, not
because of a change to the tree itself, and its margin is 3.9 ps. The setup margin at SS is 0.8 ps.
