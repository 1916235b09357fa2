r07: slice clock gating and tree, second and third tries
========================================================

The first slice tree (r06) failed on clock-gate enables and on hold between
gated and free registers. Three changes went into the next slice run (r07a,
commit ab0f73a, RTL of 03e05bf):

- Registers whose gate enable missed (stash slots, replay queue, issue
  stage, own-entry level keys) keep a feedback mux instead of a gate, through
  ``CLOCK_GATE_EXCLUDE`` in synthesis. 99 inferred gates became 69.
- Gates with more than 32 registers are cloned by location before the tree
  (54 gates into 190 clones).
- Each clock branch is walked as one run of the scan snake.

r07a placed at -33.6 ps (TNS -5.4 ns). After the tree, hold repair needed
1,665 buffers (10,183 in r06) and met its 8 ps margin, but setup stood at
-116 ps. Two causes showed in the reports:

- A level bank was hung on a leaf below a clock gate
  (``clocked beside clkbuf_1_0__f_pipeline/_36962__clone_1``), so it would
  only have been clocked while that gate was open. ``post_cts.tcl`` now takes
  only leaves of the free tree.
- Gate enables still missed by up to 112 ps, the worst from a level bank
  through the error check into the replay queue's gate. The queue's head
  register had escaped the exclusion list under the name ``replay_head``.

The third run (r08, commit 7814239) adds the replay head and index, the
table counters and the event buffer to the exclusion list, and lets repair
use SLVT cells (synthesis still maps LVT and RVT only).

.. list-table::
   :header-rows: 1

   * - figure (flow's estimate, SS and FF together)
     - r06
     - r07a
     - r08
   * - setup WNS placed
     - -66.9 ps
     - -33.6 ps
     - -7.3 ps
   * - setup WNS after the tree
     - -196 ps
     - -116 ps
     - -44.9 ps
   * - hold WNS after the tree
     - -59.8 ps
     - +7.9 ps
     - +8.0 ps
   * - hold buffers
     - 10,183
     - 1,665
     - 1,284
   * - register arrival at SS, free / gated
     - 
     - 352-385 / 306-412 ps
     - 324-381 / 333-400 ps

In r08 the clock-gate pins arrive at 237 to 317 ps and the macros at 263 to
404 ps. The worst path after the tree is the own-order output select
(``qpos_data``, -44.9 ps). Commit 697a745 forms each entry's rounding
subtract alongside the pick, which takes the subtract out of that path; r08
was synthesised before it and does not have it.

Not done here: the slice's insertion delay (median 365 ps at SS) plus the
top's 231 ps to the slice pin puts the latest slice registers near 635 ps,
over the 595 ps limit.
