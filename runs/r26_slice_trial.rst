r26: the slice on the occupancy mend, to global route
=====================================================

r26 is ``make slice-route`` on the RTL of 2dd64ae (the count that a
displaced word of a just-enabled instrument no longer takes down), in a
build folder of its own, beside the top's sign-off. It stopped in global
route, so nothing of it is signed off and the signed-off layouts stay r23
and r24.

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
the flow routes in detail only after a global route without overflow; the
cause at that spot was not studied further in this run.
