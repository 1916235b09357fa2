r24: the top on r23's slice
===========================

r24 is the top built on the RTL of 5a5208b, the first top of the mended RTL.
It was placed and routed on the views of r23's base routed layout, so that
it could run while the slice's ECO stage routed, and its ECO stage reads the
views of the slice's ECO layout, which sign-off reads too. ``make top`` does
the same since 0cd591f and 637b019.

Clock balance against the slice
-------------------------------

The top delays the spine's clock until its registers meet the slice's port
registers, at the slice pin's arrival plus ``SLICE_CLOCK_INSERTION_PS``. That
figure was 305 ps, from r11. ``scripts/slice_port_arrival.tcl`` on r23's
base layout, with the flow's extraction at SS, reads:

.. code-block:: text

   slice_port_arrival 6_final: input registers 281, median 325.5 ps; output registers 190, median 325.0 ps; all 325.5 ps

The figure is now 325 ps (5194a31). With the tree's 25 ps delay buffer the
result is the same as at 305: one buffer ahead of the spine buffer, the
spine's medians at 546 and 553 ps against a target of 556 ps.

Base views against ECO views
----------------------------

The slice's ECO stage leaves its pins, outline and clock tree alone. The LEF
of the ECO layout equals the base layout's, and ``runs/r24/view_shift.py``
compares the Liberty views arc by arc:

.. list-table::
   :header-rows: 1

   * - arcs of the functional pins
     - SS
     - FF
   * - clock to output
     - +5.0 ps (``lvl_data[13]``)
     - +2.5 ps
   * - setup
     - +4.9 ps (``nt_data[32]``)
     - -2.9 ps
   * - hold
     - +5.1 ps (``nt_data[7]``)
     - +2.7 ps
   * - clock tree path (``clk``, min and max)
     - +2.4 ps
     - +1.2 ps

The scan and reset pins moved further (``rst_n`` setup -127.6 ps, the
``scan_in[1]`` hold -25.9 ps at SS), both towards more slack.

Base layout
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (4 threads, 8 at detailed route)
     - result
   * - floorplan and placement
     - about 9 min
     - 235 input and 177 output buffers, 2,383 buffers on 527 nets
   * - clock tree and repair
     - 5 min
     - 1,543 hold buffers; setup +89.4 ps, hold +5.0 ps (flow's estimate)
   * - global route and repair
     - 17 min
     - 525,322 um, no overflow; 29 buffers on 15 nets for slew, 609 hold
       buffers
