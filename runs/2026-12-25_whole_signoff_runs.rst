Whole sign-off runs of the frozen levels and the kit-update ECO
==============================================================

On commit de561ce, on a machine whose build folder started empty, ``make handoff-views gds
macro-views``, ``make kit`` and ``make eco-update`` rebuilt both levels from the checkout, the late kit
update and the kit-update ECO in 16 minutes. ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` then
found them current and ran the four sign-off configurations, the slice and its ECO side by side and then
the top and its ECO side by side.

Rebuild
-------

The flow's final views read +23.4 ps setup at SS and +10.4 ps hold at FF for the slice, as the record of
the drain start gives them, and +2.5 ps and +7.2 ps for the top. The slice's ECO changed no cell (+18.1
ps at SS and +10.0 ps at FF under the updated kit, as before). The top's ECO reads -13.4 ps at SS (TNS
-24.8 ps) and +5.4 ps at FF in the flow's own final views under the updated kit, where sign-off reads
+24.3 ps. Every figure that ``--record`` wrote for the slice, the slice's ECO and the top equals the one
recorded for the same layouts before, so the rebuilt layouts are taken to be the same; their files were
not compared with the earlier ones, which this machine does not hold.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold
     - Power
     - Time at -j 6
   * - gpf_slice
     - SIGNOFF PASS, 28 checks
     - +34.4 ps
     - +7.6 ps
     - 74.18 mW
     - 5,884 s
   * - gpf_slice-eco
     - SIGNOFF OPEN, 28 checks pass, frozen open (tool item)
     - +29.9 ps
     - +6.7 ps
     - 74.69 mW
     - 5,508 s
   * - gpf_top
     - SIGNOFF PASS, 29 checks
     - +37.2 ps
     - +7.8 ps
     - 320.22 mW
     - 5,645 s
   * - gpf_top-eco
     - SIGNOFF OPEN, 29 checks pass, levels open
     - +24.3 ps
     - +2.7 ps
     - 322.44 mW
     - 5,453 s

Excerpts of the logs (``build/signoff_NAME.log``)::

  gpf_slice      SIGNOFF PASS gpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  gpf_slice-eco  OPEN  frozen       0 of 1 items passed
                         error run: frozen.start is the final layout itself [open: tool: ...]
                 SIGNOFF OPEN gpf_slice-eco (not signed off): 28 passed; open: frozen; not applicable: antenna,
                 rebuilt, levels, faults, record
  gpf_top        PASS  clocks       16 of 16 items passed
                 PASS  levels       1 of 1 items passed
                 SIGNOFF PASS gpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  gpf_top-eco    PASS  frozen       6 of 6 items passed
                 OPEN  levels       0 of 1 items passed
                         fail gpf_slice: build/signoff/gpf_slice-eco/report.json says OPEN [open: listed at the
                         block's level]
                 SIGNOFF OPEN gpf_top-eco (not signed off): 29 passed; open: levels; not applicable: antenna,
                 rebuilt, faults, record

The slice's ECO changes nothing, because the slice holds no banned cell and meets timing under the
updated kit, so its final DEF and netlist equal the frozen slice's byte for byte. The frozen check of
signoff 1.6d still refuses such a layout, as it did when first tried: ``--only frozen`` on the rebuilt
layouts stopped with the same message before the whole run. The top ECO's levels check is open only
because it reads that verdict. ``make eco-unchanged`` stands in for the frozen check of the slice.

Own checks
----------

After the four runs, make signoff ran the project's own checks on the same build. ``make -k targets``
failed on its listed items alone: flat timing (below), the top's idle share of 15.62% against 15% and
the slice's utilization (83.1% routed, 71.7% starting); SLVT shares, port skew, port logic and the flat
drop passed. ``make targets-eco``, ``make eco-unchanged``, the chain flush and chain check of the
placed, final and ECO levels, the reset check, the route checks and ``tb/bench.sh`` with its probes
passed, and ``make handoff`` and ``make handoff-eco`` collected 92 files each. The make signoff took
3 hours and 34 minutes and ended naming ``signoff gpf_slice-eco``, ``signoff gpf_top-eco`` and
``targets`` as failed.

``.ci/run`` on a clean clone of commit ff8e7c3, with an empty HOME, passed 33 steps with none failed and
none open, in 15 minutes beside the end of that make signoff.

Surviving mutants
-----------------

Both mutant checks pass their bars. The survivors, as the runs name them:

- slice 7: ``queue_credit[lane] >= 5'd2`` with bit 0 of the constant inverted (``>= 3``), in the edge
  dispatch's pick;
- slice 17: bit 0 of ``s2_hit & start_ways`` stuck at 0 in a lane's ``hit_starting``, so a lookup of way
  0 in the start cycle is not taken as a start hit; read from the RTL, the lookup is then neither a merge
  nor an allocation and waits in stage 2 for the next cycle, where it is a draining hit, so the mutant
  costs a cycle, which the bench's rates do not show;
- slice 29: ``merge_taken || allocate_taken`` stuck at 1 as the condition of ``s3_next_last``;
- slice 90 (control): a lane's reset term of ``s3_valid`` stuck at 1;
- top 9: the offset buffer's slot-error clear on allocation stuck at 0;
- top 14: bit 2 of a miss queue's count stuck at 0 in the entry compare;
- top 21: a configuration copy's update stuck at 1, so that it loads in every cycle; read from the RTL
  (not proved), the copy's sources change only with a configuration set, which also raises the update,
  so a copy that loads in every cycle may hold the same values as one that loads on the update;
- top 97 (control): the output merger's clear of ``offer_valid`` stuck at 0; the clear already assigns
  0, so as read from the run's note this mutant may not change the logic at all;
- top 104 (control): ``s2_fresh || s2_held_match[start_way]`` stuck at 1 in ``s2_start_lookup``; read
  from the RTL, a held lookup that does not match the starting way then also takes the cycle from the
  walk, which delays the walk by a cycle. The bench checks every pair and the rates, and neither shows
  such a delay.

No new test was written for them in this pass, and no mutant was proved equivalent; they stay listed in
``signoff/pending``.

Flat timing
-----------

``make -k targets TARGET_STAGE=final`` on the rebuilt layouts gives the flat figures of before: setup at
SS -16.7 ps on ``axi_s3_arready`` into slice 3's AR-ready port register and -3.5 ps on
``axi_s2_arready``; hold at FF -12.9 ps, TNS -149.4 ps. The hold misses were traced in the check's own
session (mode func, FF): all 23 end at top outputs (``fd_tag``, ``fd_valid``, ``axi_off_ar*`` and
``axi_s0_rready``) and start at the top's port registers. The worst::

  u_completion.fd_tag[0]$_DFFE_PP_/CLK   370.7 ps  (data arrival at fd_tag[0] 454.2 ps)
  reference: u_slice3/g_lane[3].u_lane.s1_vertex[2]$_DFFE_PP_/CLK  472.6 ps (late), behind the lane's clock gate
  uncertainty 8.0, pessimism removal -13.5: required 467.1 ps, slack -12.9 ps

The port budgets count from the mean clock arrival at the registers. In the flat netlist that mean takes
in the slices' own registers, and its reference pin lies at 441.7 ps at FF and 771.4 ps at SS, midway
between early and late; with the slices' timing views, where the slices are no sinks, it lies at 407.5 ps
and 725.0 ps. The flat reference is 34.2 ps later at FF and 46.4 ps later at SS, and every flat miss lies
within that move: outputs lose it from hold and inputs from setup. The top's tree is balanced to the
views' reference, as the architecture's port timing counts from the port registers. A tree balanced to
the flat mean, and budgets counted in the flat check from the port registers alone, were not tried.
