r20: the slice on the RTL of the table-walk fix
================================================

The slice was built again from synthesis with ``make slice-final`` and
``make slice-eco`` (8 threads) on main at 9322815, whose RTL has the table
walk's issue select of 44071e5: during the walk after a core reset, a
cancelled notify now replays ahead of newer notifies. The flow is r19's
(a068c71), with the slice's ``ECO_REROUTE_PINS`` of r19 and the ECO
stage's retry of c79b5c8 (a detailed route that stops at DRT-1231 runs
again with the named pins' nets rerouted as well).

The base flow took 3 h 9 min to GDS. Detailed routing took 2 h 5 min
(r19: 1 h 31 min): a CI run and two probe sessions shared the cores with
its first two passes (25.5 and 43.9 minutes, against r19's 19.3 and 30.9),
and it needed 17 passes (r19: 14).

Figures by stage
----------------

The flow's own figures, SS for setup and FF for hold, with the parasitics
each stage has:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - notes
   * - synthesis
     - 
     - 
     - 86,275 cells, 18,349 um2 (r19: 84,555, 18,151 um2)
   * - placement, after its repair
     - -0.37 ps (TNS -0.55 ps)
     - 
     - r19: -0.32 ps
   * - after the tree and its repair
     - -46.71 ps
     - +7.84 ps
     - 1,365 hold buffers (r19: -53.38 ps, +7.25 ps, 1,334)
   * - global route, before repair
     - -155.6 ps (1,493 endpoints)
     - 
     - 0 overflow, 958,909 um (r19: -205.9 ps, 929,609 um)
   * - global route, after repair
     - -18.9 ps (104 endpoints)
     - +8.0 ps
     - 509 hold buffers (r19: -23.6 ps over 151 endpoints, -24.8 ps)
   * - detailed route
     - -44.4 ps (flow and sign-off alike)
     - -6.0 ps
     - 17 passes, 2 h 5 min, 31.7 GB peak, 1,060,645 vias

A probe of the global-route database (``estimate_parasitics
-global_routing``, SS) put the ungated registers' clock pins at 356.7 to
405.7 ps, the gated registers' at 328.9 to 430.1 ps and the SRAMs' and
level banks' at 311.6 to 430.5 ps (r19: 338 to 393 and 322 to 448 ps).

Sign-off of the base layout
---------------------------

``signoff run signoff/book_slice.toml --only slack,electrical,clocks -D
slice_variant=base -j 4``, from main (c79b5c8), 9 min 47 s, shortened:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 268 s
           fail slew/func/SS: 59 pins over; worst pipeline/place20976/A 0.4114 ns (at most 0.32), pipeline/_51568_/A2 0.411 ns (at most 0.32)
           fail slew/func/TT: 31 pins over; worst pipeline/place20976/A 0.3937 ns (at most 0.32)
           fail slew/func/FF: 54 pins over; worst pipeline/place20976/A 0.397 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 268 s
           fail setup/func/SS: -0.044409 ns (at least 0), pipeline/s2_op[112]$_DFFE_PP_/QN to
           pipeline/s3_stash_less$_DFFE_PP_/D; 107 of 20455 endpoints miss, by 1.291 ns in all
           fail hold/func/FF: -0.006018 ns (at least 0), level_path/zero_busy[2]$_SDFFE_PP0P_/QN to
           level_path/g_bank[2].bank/regfile/wen_in; 3 of 20455 endpoints miss, by 0.009054 ns in all
   FAIL  clocks       8 of 10 items passed, 586 s
           fail slew/func/TT: 62.235 ps (at most 60), pipeline/s6_code[64]$_DFFE_PP_/CLK; 1 of 9481 pins over

(The shift lines repeat the func ones.) The worst setup path is again one
whose launching register is clocked later than the capturing one: the
free register ``s2_op[112]`` at 378.7 ps, the gated ``s3_stash_less`` at
311.0 ps.

The ECO stage
-------------

The threshold swaps, in their own session, took the flow's worst setup
slack from -44.41 ps (equal to sign-off's) to +9.82 ps in 12 rounds and
1,526 swaps (SLVT 5.8% of 94,156 cells); hold stayed at -6.02 ps:

.. code-block:: text

   [INFO FLW-0962] threshold round 1: 215 endpoints under 10.0 ps, worst -44.4 ps; 1300 cells swapped faster
   [INFO FLW-0962] threshold round 8: 1 endpoints under 10.0 ps, worst 0.8 ps; 12 cells swapped faster
   [INFO FLW-0962] threshold round 12: 1 endpoints under 10.0 ps, worst 9.1 ps; 8 cells swapped faster
   [INFO FLW-0960] after the threshold swaps: RVT 58010, LVT 30726, SLVT 5420 (5.8% of 94156 cells)

The repair then found no setup miss, put 42 buffers on 30 nets for slew
and added 98 hold buffers (estimated +9.82 ps and +8.00 ps before
routing), 142 cells new or resized and 269 nets to route again.

Its detailed route stopped twice at DRT-1231 on pins of registers that the
ECO had not touched, each time 45 to 50 minutes in, in the third pass,
after 2,715 and 1,469 violations in the first two:

.. code-block:: text

   [ERROR DRT-1231] Pin own_entries/entry_handle\[4\]\[12\]$_DFFE_PP_/SI does not have access point
   eco_route_retry: attempt 2, pins rerouted again: own_entries/entry_handle\[4\]\[12\]$_DFFE_PP_/SI
   [ERROR DRT-1231] Pin pipeline/replay_held_op\[1\]\[24\]$_DFFE_PP_/SE does not have access point
   eco_route_retry: attempt 3, pins rerouted again: own_entries/entry_handle\[4\]\[12\]$_DFFE_PP_/SI pipeline/replay_held_op\[1\]\[24\]$_DFFE_PP_/SE

``flow/common/eco_route_retry.sh`` ran the repair and route again each
time from the swaps' database, with those pins' nets rerouted too (the
second is a branch of the scan enable). The third and last attempt stopped
the same way, at the same stage of its third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin pipeline/replay_held_op\[1\]\[60\]$_DFFE_PP_/SI does not have access point

Each pin was on an untouched register next to the ECO's cells. A fourth
run (the stage's commands from the swaps' database) also rerouted the
signal nets of every cell within 1 um across and one row up or down of a
new or resized cell (``ECO_REROUTE_NEIGHBOUR_UM``, 603fc39): 2,625 more
nets of 1,441 cells. Its first pass left 12,241 violations (2,715 before),
and its second stopped at the first attempt's pin, whose net it had
rerouted:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2075.
   [ERROR DRT-1231] Pin own_entries/entry_handle\[4\]\[12\]$_DFFE_PP_/SI does not have access point

So stale wires are not the cause: the pin has no access point once the
ECO's cells are legalised beside it, and rerouting its own net cannot mend
that. The run was stopped there and 603fc39 reverted. The logs of r19's
ECO, which routed at its second attempt, show the same pattern: about
1,300 M1 and M2 spacing violations (446 and 811 there, 508 and 883 here)
stood unchanged through the first two passes and cleared only in the
third, where r20's router stopped.

ECO with every wire removed
---------------------------

``signoff help closing`` reports that destroying every wire and keeping
the guides routed such an ECO. With ``ECO_ROUTE_ALL`` set (376d7ca), the
stage destroys the wires of every signal net after the repair, so that
the router starts from the global routes as the route stage does. The
stage ran through ``make slice-eco`` from the base layout: the same
threshold swaps and the same repair (+9.82 and +8.00 ps before routing),
then 94,631 nets routed in 1 h 35 min on 8 threads and 33 GB (the whole
stage 1 h 54 min), with the
violations falling as in the base route:

.. code-block:: text

   [INFO FLW-0983] 142 cells new or resized, 94631 nets to route again
   [INFO DRT-0199]   Number of violations = 29041.
   [INFO DRT-0199]   Number of violations = 4200.
   [INFO DRT-0199]   Number of violations = 3087.
   [INFO DRT-0199]   Number of violations = 140.
   [INFO DRT-0199]   Number of violations = 0.

A full ``signoff run`` of the ECO layout (tree of 65acd7a,
``-j 4``, 36 min) passed 23 checks, among them slack, bench, gatesim,
equivalence, DRC (76 of 378 windows), LVS, routing and IR. Its FAIL comes
from two pending rows that no longer matched a miss (slack and rtl, since
removed), and it left electrical and clocks open:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row book_slice:slack: remove the row
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst own_entries/_40957__clone_3/SE 0.3308 ns (at most 0.32)
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 60.977 ps (at most 60), pipeline/s6_code[64]$_DFFE_PP_/CLK; 1 of 9481 pins over
   figures: ... power_mw=101.87 period_ns=1.111 setup_slack_ns=0.004757 hold_slack_ns=0.005537

.. list-table::
   :header-rows: 1

   * - figure
     - base layout
     - ECO layout
   * - setup, SS (sign-off)
     - -44.4 ps, 107 endpoints
     - +4.8 ps
   * - hold, FF (sign-off)
     - -6.0 ps, 3 endpoints
     - +5.5 ps
   * - slew pins over 320 ps, SS
     - 59 (worst 411.4 ps)
     - 6 (worst 330.8 ps)
   * - worst clock-pin slew, TT
     - 62.2 ps
     - 61.0 ps
   * - wire length
     - 781,728 um
     - 781,301 um
   * - SLVT share of the cells
     - 5.0%
     - 5.8%
   * - static IR drop
     - not run
     - 0.70%

The six slew pins are SE pins of clock gates in ``own_entries``; the two
worst sit on ``net25441``, where one BUFx10 (LVT) drives the SE pins of 82
clock gates. The repair ran on global-route estimates of the old wires
and saw no miss there, and after the new route the flow's own extraction
still read the worst pin at 320.7 ps once a trial had moved that buffer to
SLVT. Splitting the net needs a repair with a slew margin ahead of the
route. The clock pin sits at the
end of a leaf net of ``clkbuf_1_1__f_pipeline/_39395_`` (BUFx8, 5 sinks),
whose wire takes the slew from 43 ps at the driver to 69 ps at the pin at
SS; a faster driver leaves the wire as it is. That trial (threshold swaps
on the ECO layout, 2 drivers) was not kept: it mended neither miss, and its
views would have changed under the top built meanwhile.

The views were written from this layout (``make slice-abstract``, three
sessions, 3 min), and the top was built on them (``runs/r21_top.rst``).

.. image:: r20_slice_eco.png

The ECO layout (``scripts/layout_picture.py`` on its ``6_final.def``).
The base layout:

.. image:: r20_slice_routed.png

What was not run on r20: a second ECO for the two open misses.
