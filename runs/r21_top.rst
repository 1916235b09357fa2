r21: the top on the views of r20's slice
========================================

r21 is the top built again on the views of r20's ECO layout, the first
slice layout of main's RTL with an ECO that routed. ``make top`` ran from
the tree of 65acd7a, beside the slice's full sign-off, from the floorplan
on (synthesis unchanged): 13 minutes to global route, 50 minutes to the
final layout. Its ECO stage failed (below) and was run again from 57fe58e,
which routes every signal net at both levels.

Base layout
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads at route, 4 before)
     - result
   * - placement (global)
     - 2 min
     - nine scan chains stitched (eight ``clk`` chains through the spine and
       all four slices, one ``pclk`` chain of 82 flops)
   * - clock tree and repair
     - 2 min 18 s
     - 1,704 hold buffers; setup +53.2 ps, hold +5.0 ps (flow)
   * - global route
     - 6 min
     - 482,001 um, no overflow
   * - detailed route
     - 33 min 45 s, 19.3 GB
     - 403,646 um, 0 violations

``signoff run signoff/vauxite_ob.toml --only slack,electrical,clocks -D
top_variant=base -j 4`` read the base layout so (tool's lines, shortened):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst g_port[1].u_port.u_event_queue.g_entry[2].data_q[91]$_DFF_P_/SI 0.3301 ns (at most 0.32), _45625_/B 0.3221 ns (at most 0.32)
   FAIL  slack        28 of 30 items passed
           fail hold/func/FF: -0.003678 ns (at least 0), g_port[0].u_port.u_event_queue.g_entry[2].data_q[92]$_DFF_P_/QN to g_port[0].u_port.u_event_queue.g_entry[2].data_q[100]$_DFF_P_/SI; 2 of 23294 endpoints miss, by 0.005776 ns in all
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.111 setup_slack_ns=0.087086 hold_slack_ns=-0.003678

ECO stage
---------

The stage's repair put 14 buffers on 7 nets for slew and 158 hold buffers
(setup +87.1 ps, hold from -3.68 to +5.00 ps, flow's estimate). Its first
run routed only the 338 changed nets; after 19 passes for stubborn tiles
with two violations left, the router's connectivity check found a port net
open and the stage stopped:

.. code-block:: text

   Error: ev_data[8] 1 pin not visited #guides = 8
   [ERROR DRT-0206] checkConnectivity error.
   [ERROR FLW-0990] detailed routing of the ECO failed: DRT-0206

The open piece ran from the port to the input buffer ``input196``, a net
that the ECO had not touched. As on the slice (r20), the stage now removes
every signal net's wires and routes from the global routes
(``ECO_ROUTE_ALL``, for both levels since 57fe58e). That run routed 40,447
nets in 38 minutes (403,895 um, 0 violations after 28 passes), and the
whole stage took 44 minutes.

A full ``signoff run signoff/vauxite_ob.toml -j 8`` of the ECO layout
(tree of 57fe58e, 46 min) passed 28 checks and ended open:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        30 of 30 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 616 s
   PASS  drc          3 of 3 items passed, 2782 s
           note: the deck ran on 333 of the die's 1665 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail book_slice: build/signoff/r20_eco_full/report.json says FAIL
   SIGNOFF OPEN vauxite_ob (not signed off): 28 passed; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - base layout
     - ECO layout
   * - setup, SS
     - +87.1 ps
     - +87.7 ps
   * - hold, FF
     - -3.7 ps, 2 endpoints (scan inputs of the event queue)
     - +3.0 ps
   * - slew pins over 320 ps, SS
     - 3
     - 0
   * - static IR drop, VDD and VSS
     - not run
     - 1.47% and 1.77%
   * - power (each slice at 101.9 mW)
     - not run
     - 416.9 mW

Across both levels
------------------

``scripts/flat_checks.sh final`` on the two ECO layouts (46 min, 3
threads, beside the sign-off run):

.. list-table::
   :header-rows: 1

   * - check
     - r21 on r20
     - r17 on r18
   * - flat setup, SS, func
     - +6.0 ps
     - -42.5 ps
   * - flat hold, FF
     - +3.0 ps
     - -15.5 ps
   * - worst break of a port budget
     - 453.6 ps (``scan_en`` hold, shift, SS)
     - 391.9 ps (``scan_en`` hold, r17 on r11)
   * - clock skew, SS
     - 209.9 ps
     - 249.3 ps
   * - insertion delay, SS
     - 755.5 ps
     - 742.3 ps
   * - SLVT share
     - 5.2%
     - 9.3%
   * - scan shift
     - pass, 2,304 bits, 9 chains
     - pass

Every path across a slice's edge has positive slack in flat timing, so the
script's FAIL comes from the budget comparison alone. The budgets that
``scripts/derive_budgets.tcl`` wrote from this spine were not put in the
slice's constraints, since that restarts the slice from synthesis. The
clock tree's spread is structural as before: spine registers arrive at
524.2 to 711.7 ps, slice registers at 501.8 to 626.1 ps.

.. image:: r21_top_eco.png

The ECO layout (``scripts/layout_picture.py`` on its ``6_final.def``,
with the slice's LEF): the four slices in blue, the spine's flops in
green.
