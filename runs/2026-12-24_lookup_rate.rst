Lookup rate: staging register and two-entry pair FIFO
=====================================================

The workload run of the testbench (``+test=workload``) read 14.13 gathers a cycle over the 16 lanes of the
RTL of commit 6370f14, 0.88 lookups per lane and cycle against the goal of 1.0. Its stall counts show the
same picture in every slice::

  FIGURE stall_s0_lane1_lookup 1289
  FIGURE stall_s0_lane1_queue_slot_full 211
  FIGURE stall_s0_lane0_lookup 1293
  FIGURE stall_s0_lane0_dispatch_refill 152
  FIGURE stall_s0_lane0_dispatch_pick 39

Lane 1 ran out of queue slots for about 211 of the 1,500 cycles, and the edge dispatch, which holds a
line until its busiest lane has taken its gathers, held the other three lanes behind it.

Causes
------

Every lookup makes exactly one pair, and the pair FIFO took one entry a cycle, so a lane's long-run lookup
rate was capped by the share of cycles in which a pair was pushed. Temporary probes sorted every lane
cycle of the window by what the FIFO's input did:

* The fill buffer chose a lane's next line only from a registered ``fill_ready``, which was 0 for the
  whole walk, so the next line was read, registered and loaded about 3.4 cycles after the last waiter of
  the previous one (84 to 115 cycles a lane in the window).
* A draining hit had the FIFO's input ahead of the walk, and so did any fresh lookup in a set with a
  draining way. Lane 1's working set holds two lines of set 50, so while one drained, every merge onto
  the other paused the walk: 136 to 152 cycles a window.
* Lines waited 135 to 245 cycles from their request to their drain, against a memory latency of 40 to
  100, and slot use peaked at 95 to 127 of 128 on the healthy lanes too.

AR arbitration, the R channel, the miss request queue and both-ways-busy stalls were ruled out: each cost
under 10 cycles a window.

Fix
---

Each lane now holds the next property line in a staging register, and ``fill_ready`` is the register's
empty flag, so the next line is ready when the walk pushes its last waiter. The pair FIFO takes a walk
entry and a lookup entry in one cycle, and the walk steps with two free entries, or one while stage 2 holds
no lookup that can push. The rules were written into the specification first (Lane pipeline), then
reviewed by reading the requirements and the specification alone (design review, cases U1 to U11: no
case that the RTL gets wrong, eleven places where the text allowed a second reading). The pipeline model
was updated to the rules and then given stale tags and list heads, so that it decides the review's cases,
and passes with 1,063,593 states (``runs/2026-12-24_lane_rules_review.rst``). The RTL followed, with
checks in the lane unit bench and the top-level probes, each seen to fail on a planted fault.

.. list-table:: Workload run, gathers a cycle over 16 lanes (prototype RTL, default seed)
   :header-rows: 1

   * - Design
     - Gathers a cycle
   * - RTL of commit 6370f14
     - 14.13
   * - staging register alone, pair FIFO 4 deep
     - 14.61
   * - two-entry input alone, 4 deep
     - 15.37
   * - two-entry input alone, 8 deep
     - 15.81
   * - both, 4 deep
     - 15.90
   * - both, 6 deep
     - 15.95
   * - both, 8 deep
     - 15.98

Sign-off's goal check on the 8-deep design read ``lookups_per_lane_cycle: 0.99875 (at least 1)``, which
the goal's bar of 1.0 fails. Printing every cycle of the window in which a slice sent no beat found none,
yet each slice was counted with 1,499 beats in the 1,500 cycles. The window closed right after a rising
edge, before the array models had counted that edge's beats. It now opens and closes at a falling edge.
The workload, its 1,500-cycle window and the goal are unchanged.

.. list-table:: Workload run with the window fixed
   :header-rows: 1

   * - Pair FIFO depth
     - Seed 1
     - Seeds 2 to 4
   * - 8
     - 15.99
     - not run
   * - 12
     - 16.00
     - 16.00, 16.00, 16.00
   * - 16
     - 16.00
     - 16.00, 16.00, 16.00

At 12 entries every lane's output slot was full in all but 4 of 24,000 lane cycles, so the FIFO is 12
deep. On commit a57bc6d every run of the top-level testbench passes, with ``offset_to_edge_cycles`` still 9.

Cost and layout
---------------

.. list-table::
   :header-rows: 1

   * - Slice
     - Commit 6370f14
     - Commit abf0527
   * - synthesized cells
     - 97,127
     - 114,277
   * - flops
     - 21,955
     - 26,315
   * - cell area (um2)
     - 13,909
     - 16,735
   * - starting utilization in the frozen outline
     - 62.9%
     - 71.0%
   * - placed utilization
     - 70.3%
     - 79.6%
   * - setup WNS at SS, final views (ps)
     - +30.6
     - +34.1
   * - hold WNS at FF, final views (ps)
     - +12.3
     - +9.3

The slice fits its frozen outline and routes clean, but its starting utilization is now 71.0% against
the planned 62%, and it stays listed. On the top of commit abf0527 the route stage ended at -41.5 ps, on
29 endpoints of the offset reader's AR register behind ``axi_off_arready`` after the route stage's hold
repair. The routed ECO's new setup pass brought its own view to -5.9 ps, and the final views read +7.2 ps
at SS and +9.7 ps of hold at FF. The whole sign-off runs of both levels on this commit are in the README
and ``runs/signoff.csv``.
