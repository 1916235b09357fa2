r26: the slice on the occupancy mend, to global route
=====================================================

r26 is ``make slice-route`` on the RTL of 2dd64ae (the count that a
displaced word of a just-enabled instrument no longer takes down), in a
build folder of its own, beside the top's sign-off. Its first run stopped
in global route. The second, with a soft placement blockage over the east
SRAM pocket, passed global route and was stopped during the repair that
follows it, before detailed routing, to leave the machine to CI. Nothing
of it is signed off, and the signed-off layouts stay r23 and r24.

.. list-table::
   :header-rows: 1

   * - stage
     - r23 (RTL of 5a5208b)
     - r26 (RTL of 2dd64ae)
   * - synthesis, chip area
     - 18,570.8 um2
     - 18,507.9 um2
   * - placement, final weighted congestion
     - 1.1935
     - 1.2226
   * - clock tree and repair, setup at SS (flow's estimate)
     - -48.19 ps
     - -23.58 ps
   * - clock tree and repair, hold
     - +7.88 ps
     - +7.60 ps
   * - global route
     - no overflow after 10 extra iterations
     - overflow of 10 after 30 extra iterations (GRT-0116)

The final congestion report of r26:

.. code-block:: text

   M3              808308        443798           54.90%             0 /  1 /  1
   M4              838006        287308           34.28%             1 /  0 /  1
   M5              896853        291880           32.54%             0 /  1 /  8
   Total          3687119       1417987           38.46%             1 /  2 / 10
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its congestion report names one region, a vertical overflow of 1 at
(181.3, 91.8) um on the 204.6 x 176.0 um die, whose nets are pipeline
nets and two clock nets of a cloned clock gate
(``pipeline/_39944__clone_53``). That is the mouth of the 8 um channel
between the SRAMs of ways 3 (y 0 to 84 um) and 2 (y 92 to 176 um), whose
pins lie on their left edge at x = 187.8 um. The 11 x 10 um box around it holds 115 XNOR2
cells among 428, with 41 scan flops. The mend adds a two-bit compare and an
eight-way select of the epoch to the occupancy count, and the placement
came out a little more crowded. The route was not started, since
the flow routes in detail only after a global route without overflow.

Cells in the pocket between the east SRAMs
------------------------------------------

The east column's two SRAMs stand flush with the die's east edge, so the
8 um gap between them is a pocket that opens only to the west, through the
region that overflowed. The global placer had filled it far more in r26
than in r23 (cells over the box x 187.9 to 204.5, y 84.2 to 91.8 um, on the
databases of the global route stage):

.. list-table::
   :header-rows: 1

   * - run
     - cells in the pocket
     - cell area
   * - r23
     - 80
     - 4%
   * - r26, first run
     - 355
     - 37%
   * - r26, soft blockage
     - 34
     - 1%

``flow/book_slice/floorplan.py`` now writes a soft placement blockage over
the pocket (x 187.832 to 204.552, y 84.000 to 92.016 um) beside the macro
places. The global placer keeps out of it, while repair and legalisation
may still use it. The second run from the floorplan on:

.. list-table::
   :header-rows: 1

   * - stage
     - r26, first run
     - r26, soft blockage
   * - clock tree and repair, setup at SS (flow's estimate)
     - -23.58 ps
     - -41.84 ps
   * - clock tree and repair, hold
     - +7.60 ps
     - +6.65 ps
   * - global route
     - overflow of 10 after 30 extra iterations
     - no overflow after 30 extra iterations, 1,000,376 um

Global route reached no overflow only in its last extra iteration, so the
margin is small. The slice's floorplan checks and ``signoff run --early``
passed on the new global placement, and the synthesised netlist has 78,382
logic cells against the ceiling of 81,000. ``make slice-route`` starts
again from global route, so the stopped run left nothing to resume.
