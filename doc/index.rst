Postville-GPF
=============

Postville-GPF is the graph neighbor prefetcher of one compute cluster, built
in ASAP7 as four hardened slices and a top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   pin_order
   design_review
