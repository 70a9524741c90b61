Top equivalence through the synthesized netlist
===============================================

The top's equivalence run compared the routed netlist with the RTL in one proof, with the slice as a black
box, and ended undecided: on the layouts of commit 66ac72b its search ran out at 2,008 s with 4,327
registers of the RTL unknown. The slice's run of the same kind decided in 22 s. Every run below is on
the layouts of commit 66ac72b, copied from the build that made them, so no layout stage ran again.

Cause
-----

Synthesis keeps every register under its RTL name and polarity, and placement, the scan swap, the clock
tree and the repairs keep those instance names. The one change that the single proof could not follow is
the tree builder's copies of clock gates: the routed top holds 46 copies of 16 gates (six of each
configuration copy's gate, four of the distributor's credit gate, three of two delivered-entry gates, and
one or two of the rest). The equivalence checker pairs free registers with the RTL's one to one, and it
lets a gate copy pair with its gate only when registers are paired by name. The RTL reference has no
register names to pair (its registers are word cells such as ``_14286_`` for ``config_off_base``), so the
16 gates and their 46 copies stayed without partner on both sides, and nothing that they clock could be
proved. The report of what stayed open listed exactly these gates and copies as storage cells with no
partner, besides the two scan lockup latches.

The same reference against the synthesized netlist, or against the placed netlist (after the scan swap and
placement repairs, before the clock tree), passed in 9 and 11 s on 2 threads, so the registers without a
reset that the earlier notes blamed are not the obstacle.

Fix
---

The proof now runs as two jobs that meet at the synthesized netlist, at both levels:

- ``rtl``: the RTL against ``synth.v``, with free registers found through the synthesis stages, after the
  reset, as before. Registers without a reset keep the checker's strict default, where the single top job
  had needed them to be chosen after the reset.
- ``layout``: ``synth.v`` against ``eco.v``, register by register by instance name from the first cycle,
  with each gate copy paired with its gate.

Both hold ``scan_en`` at 0 and leave ``scan_out`` out, as the single job did. ``scan_en`` only selects the
scan path and the clock gates' test enable, which the scan shift simulation checks, and it is 0 in the
functional mode of the specification. A copy's latch is taken to power up as its gate's does. That is
sound because the latch takes the enable at the first low phase of the clock, before the first edge that
it lets through, and the registers behind it power up in any state anyway. The two jobs together prove
the routed netlist against the RTL, because the layout job's claim holds from every shared starting state
and the rtl job's from every state after the reset. The whole run has one wall budget, and the layout job
gets what the rtl job leaves.

Results
-------

Runs of commit 3362200 on 4 threads. The times after the change are ``make``'s wall time, with the
writing of the RTL reference; the jobs' times are the checker's own.

.. list-table::
   :header-rows: 1

   * - Target
     - Before
     - After
     - rtl job
     - layout job
   * - ``make equiv-gpf_top``
     - undecided, budget out at 2,008 s
     - pass, 13 s
     - pass, 6.0 s, 6,129 points
     - pass, 3.3 s, 24,447 points
   * - ``make equiv-gpf_slice``
     - pass, 22 s
     - pass, 24 s
     - pass, 17.1 s, 2,921 points
     - pass, 4.9 s, 46,831 points

The script's own lines from these runs::

  equiv: gpf_top rtl: exit 0, 0 points differ
  equiv: gpf_top layout: exit 0, 0 points differ
  equiv: gpf_slice rtl: exit 0, 0 points differ
  equiv: gpf_slice layout: exit 0, 0 points differ

Bad cases
---------

``make equiv-bad`` (114 s) runs the check on two faults, which it must find in the right job. In the routed
top, the first copy of slice 0's delivered-entry gate and slice 1's delivered-entry gate itself swap
enables. The rtl job passes and the layout job fails with 127 points that differ, the first of them slice
0's delivered entries (``cpl_entry``), and names the copy as the first suspect. The checker ends this one
as undecided rather than not equivalent, because the copies can no longer be paired, which is why the
script prints the count of differing points. In the synthesized
top, ``config_arcache[0]`` and ``config_arcache[1]`` swap their data, and the rtl job ends not equivalent
with exactly those two points::

  equiv: gpf_top layout: exit 2, 127 points differ
  equiv: gpf_top rtl: exit 1, 2 points differ
  equiv-bad: both faults found, as expected

A register fault in the routed netlist (the same data swap in ``eco.v``, in a trial with the same jobs just
before commit 3362200) also failed the layout job, undecided as above, with 99 points that differ,
``config_arcache[0]`` and ``[1]`` among them.

Not run or open
---------------

- CI's clean-clone run of ``make ci`` with the two jobs and ``make equiv-bad``.
- Glitches on clocks and resets stay unchecked in both jobs, as before. With that rule on, the layout job
  stops at the first register whose output gained a reader in the netlist, which is the next flop's scan
  input.
- Under the clock gates as plain enables, the single proof was still open after three minutes, when it was
  stopped; it was not run to the end of its budget.
