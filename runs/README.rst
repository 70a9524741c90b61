Runs
====

Each row is one run of the flow at full size. WNS, TNS and hold are at the slow corner with ideal clocks
after placement. Overflow and DRC counts wait for global and detailed routing. Area is the standard-cell area
of the level, macros excluded. The records beside this table give the paths, the diagnosis and the fix of
each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing, eight lanes
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 34,094 with macros
   * - first placement
     - slice
     - placement
     - -449.7
     - -86.1
     - +36.7
     - not run
     - not run
     - 13,536
   * - first placement
     - top
     - placement
     - -667.5
     - -131.7
     - +44.3
     - not run
     - not run
     - 3,709
   * - registered reset, configuration and offer search
     - slice
     - placement
     - +49.5
     - 0
     - +28.2
     - not run
     - not run
     - 13,536
   * - per-tag counters and tracker arbitration
     - top
     - placement
     - -72.7
     - -1.64
     - +47.9
     - not run
     - not run
     - 3,709

   * - offer gather and slot flags in two steps (commit fec6947)
     - top
     - placement
     - -87.1
     - -0.62
     - +44.6
     - not run
     - not run
     - 4,551

   * - density floor for the top (commit 6ed9b3c)
     - top
     - placement
     - -12.5
     - -0.018
     - +41.6
     - not run
     - not run
     - 4,551

Records: ``2026-12-22-sizing.rst``, ``2026-12-22-first-placement.rst``, ``2026-12-22-mutants.rst``.
The pictures ``gpf_slice_place.png`` and ``gpf_top_place.png`` are drawn by ``make picture`` from the
placements of commit 6ed9b3c.
