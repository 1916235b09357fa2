r22: slice ECO for the slew misses of r20
=========================================

r20's ECO layout (``r20_slice.rst``) passed slack but left two checks
open: six clock-gate SE pins over the 320 ps slew limit at SS, and one
clock pin at 61.0 ps of slew at TT against 60 ps. r22 keeps r20's base
layout (synthesis to route, RTL of main) and changes only the ECO stage.

Causes
------

Both misses were read on r20's ECO layout with its own extraction, in a
probe session with the slow, fast and typical corners loaded.

The SE pins hang on ``net25441``, which a BUFx10 (``place25442``) drives
to 82 clock gates in ``own_entries``. In the base layout's extraction,
which the ECO's repair reads, its worst load was 282.7 ps at SS, under
the repair's target of 288 ps (a 10% margin). After the ECO routed every
net again it read 330.8 ps. Thirty pins ended between 288 and 331 ps at
SS, and only the SE pins crossed 320 ps. The nets that moved most were
long ones with many loads, so the repair's margin alone does not cover a
full reroute there.

The clock pin is ``pipeline/s6_code[64]``, at (165.5, 59.7) um. Its leaf
buffer ``clkbuf_1_1__f_pipeline/_39395_`` (BUFx8) sits at (143.7, 59.7)
um with its other four sinks within 3 um, and the buffer's only sibling
is as far away. The slew at the buffer is 43 ps at SS and 69.5 ps at the
pin, 21.4 um further on. Every other register clock pin was at most
59.8 ps at SS, and the ratio of SS to TT slew at these pins is about
1.14. Sign-off counts 9,481 register clock pins, and leaves out the
SRAMs' and clock gates' clock pins.

Changes
-------

A session of its own, ``flow/common/eco_buffer.tcl``, runs between the
threshold swaps and the repair and reads the base layout's extraction:

* a clock sink whose slew at SS exceeds 60 ps (about 53 ps at TT) gets a
  BUFx4 next to it, so that the long wire is driven from the leaf buffer
  into one input. Only ``s6_code[64]`` qualified (70.9 ps after the
  threshold swaps).
* a net of 16 loads or more with a load over 256 ps at SS (80% of the
  limit) gets a BUFx8 for the half of its loads farthest from the driver,
  at their centre. 22 nets qualified, among them ``net25441`` (41 of its
  82 loads moved) and the 118-load ``pipeline/net18595``.

The nets that lost loads (23) are left out of the extraction that the
repair reads (``flow/common/spef_drop_nets.py``), since their wires no
longer fit their pins.

Failed attempts
---------------

Each stopped before the detailed route except the last.

.. list-table::
   :header-rows: 1

   * - attempt
     - what stopped it
   * - repair with 20% slew and capacitance margins (SLEW_MARGIN, CAP_MARGIN)
     - RSZ-0074, no tree from the global routes to all pins of
       ``own_entries/prorata/net15581``; holding such nets with dont_touch
       and starting again met 22 of them in turn
   * - buffers inserted in the ECO's session, with ``-location``, after the
       global route
     - SIGFPE in ``dpl::Opendp::pointOffMacro`` inside ``insert_buffer``
   * - buffers inserted in the ECO's session, ahead of the global route
     - RSZ-0074 on the same net, at the flow's 10% margin
   * - buffers in a session of their own, repair from global routes
     - RSZ-0074 on the same net
   * - buffers in a session of their own, repair from placement estimates
       (``ECO_ESTIMATE=placement``)
     - 1 h 44 min of detailed routing with no violation, then nets open
       (FLW-0984): the repair's 117 new buffers had no global routes,
       since the incremental update of the global routes began only after
       the repair

A probe of the same session without the buffers repaired from global
routes with no RSZ-0074, so the buffers (or, in their own session, the
extraction read for their nets) set it off on a net that they do not
touch. Why was not found. In the last attempt, the repair before routing gave:

.. code-block:: text

   [INFO FLW-0997] 22 nets split
   spef_drop_nets.py: 23 nets left out of .../eco/5_0_buffered.spef
   [INFO RSZ-0038] Inserted 17 buffers in 20 nets.
   [INFO RSZ-0032] Inserted 100 hold buffers.
   [INFO FLW-0985] after repair, before routing (changed nets estimated):
   worst slack max 9.82
   worst slack min 8.00

With ``ECO_ROUTE_ALL``, the ECO then routed every net globally again after
the legalisation (455d038), as the route stage does, and an open net
wrote ``5_route_open.odb`` and was named. The stage was started again
from the threshold swaps with that change.

ECO layout
----------

The sixth attempt (``make slice-eco`` at 455d038) routed the slice clean:
the global route of every net (960,414 um), then 12 passes of detailed
routing in 2 h 04 min on 8 threads, 33.7 GB at the peak (the first 27
minutes beside a CI run).

.. code-block:: text

   [INFO FLW-0983] 122 cells new or resized, 94634 nets to route again
   [INFO DRT-0199]   Number of violations = 28692.
   [INFO DRT-0199]   Number of violations = 3918.
   [INFO DRT-0199]   Number of violations = 2906.
   [INFO DRT-0199]   Number of violations = 168.
   ...
   [INFO DRT-0199]   Number of violations = 0.

``r22_slice_eco.png`` shows the ECO layout.

Sign-off
--------

The full ``signoff run`` (``-j 8``) was stopped after its first groups,
since they had settled the outcome. The layout is far worse than r20's:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 253 pins over; worst pipeline/_63905_/B 0.5682 ns (at most 0.32)
           fail slew/func/TT: 144 pins over; worst pipeline/_53259_/B 0.5099 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.12248 ns (at least 0), pipeline/s4_double[2]$_SDFFCE_PP0P_/QN to pipeline/g_way[1].way/ram/wd_in[43]; 36 of 20455 endpoints miss
           fail hold/func/FF: -0.03243 ns (at least 0), pipeline/s6_code[72]$_DFFE_PP_/QN to pipeline/s6_code[70]$_DFFE_PP_/SI; 44 of 20455 endpoints miss

bench, equivalence, coverage, crossings, structure and corners passed;
clocks, DRC, LVS, IR and the rest did not run. The ECO's own reports read
+9.82 ps and +8.00 ps before routing, so its placement estimates missed
the routed slews and delays by far more than the global routes did in r20
(+9.82 and +8.00 ps there too, then +4.8 and +5.5 ps at sign-off). The
hold misses sit next to the new clock buffer, on scan paths between
``s6_code`` registers.

The flow is back to r20's ECO stage (``eco_buffer.tcl`` and
``spef_drop_nets.py`` removed), so ``make`` again builds r20's ECO layout.
Both misses of r20 stay open. A repair that keeps the global-route
estimates and splits the scan-enable net needs RSZ-0074 understood first,
and the clock pin needs its buffer placed where the repair sees it.

The ECO stage of r22 is kept in ``r22/``, outside the build and CI:
``eco_buffer.tcl`` and ``spef_drop_nets.py`` as they ran, and ``flow.patch``,
the change to the Makefile and ``flow/common/eco.tcl`` that called them. They
run in the tree of 1229173, where they sat under ``flow/common/``; 996ba1c
took them out of the flow.
