Run records
===========

One row per run that decided something. Timing is at SS with the functional
SDC (5% derates, 30 ps setup uncertainty); hold is the worst at FF where the
run had a clock tree, else with ideal clocks. A dash means the run did not
reach that figure.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 11 9 8 6 10 12

   * - run
     - level, RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
   * - r01
     - slice, 0fd12a2
     - synthesis
     - -1,212.8 ps
     - -2,079 ns
     - 
     - 
     - 
     - 18,093
     - 81,708
   * - r01
     - spine, 0fd12a2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 34,922
   * - r02
     - slice, 0fd12a2 era
     - placement
     - -951.6 ps
     - -2,074 ns
     - -4.7 ps
     - 
     - 
     - 18,200
     - 81,861
   * - r03
     - slice, 03e05bf
     - synthesis
     - -51.7 ps
     - -0.07 ns
     - 
     - 
     - 
     - 16,694
     - 70,142
   * - r04
     - slice, 03e05bf
     - placement
     - -19.7 ps
     - -0.27 ns
     - +8.0 ps
     - 
     - 
     - 17,711
     - 70,142
   * - r05
     - top, 5a5c069
     - global route
     - +58.6 ps
     - 0
     - +5.0 ps
     - 0
     - 
     - 
     - 34,922
   * - r06
     - slice, 5a5c069 era
     - clock tree
     - -196 ps
     - -257 ns
     - -59.8 ps
     - 
     - 
     - 
     - 89,200 (placed)

   * - r07a
     - slice, 0aeeabf
     - clock tree
     - -116 ps
     - -32.6 ns
     - +7.9 ps
     - 
     - 
     - 
     - 
   * - r08
     - slice, 0aeeabf
     - GDS, full sign-off
     - -267 ps
     - 
     - -51.6 ps
     - 0
     - pass
     - 
     - 83,172
   * - r09
     - top, 0aeeabf
     - GDS, full sign-off
     - met
     - 0
     - -28.3 ps
     - 0
     - 
     - 
     - 37,869
   * - r10
     - slice, f993fc2
     - GDS, full sign-off (before its ECO)
     - -226 ps
     - 
     - -36.3 ps
     - 0
     - pass
     - 12,476
     - 96,112
   * - r10
     - top, f993fc2
     - GDS, full sign-off
     - see r10_top_route.rst
     - 
     - 
     - 0
     - 
     - 
     - 
   * - r11
     - slice, f993fc2
     - ECO repair (detailed route of the ECO not finished)
     - -78.1 ps routed, -39.4 ps after ECO repair (flow's figures)
     - 
     - +8.0 ps (flow's figure)
     - 0
     - 
     - 
     - 
   * - r12
     - slice, f993fc2 (trial)
     - global route
     - -325.5 ps before repair
     - 
     - 
     - 0
     - 
     - 
     - 
   * - r13
     - slice, f993fc2 (trial)
     - global route
     - -278.5 ps before repair, -64.2 ps after
     - 
     - 
     - 0
     - 
     - 
     - 

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_rtl_timing.rst``, ``r04_slice_placed.rst``, ``r05_top_placed.rst``,
``r06_slice_clock_tree.rst``, ``r07_slice_tree_again.rst`` (r07a and the
tree of r08), ``r08_slice_route.rst``, ``r09_top_route.rst``,
``r10_slice_eco.rst``, ``r10_top_route.rst``, ``r11_slice.rst`` (r11, and
the floorplan trials r12 and r13).
Pictures: ``r02_slice_placed_first.png``, ``r04_slice_placed.png``,
``r05_top_global_route.png``, ``r08_slice_routed.png``,
``r09_top_routed.png``, ``r10_slice_routed.png``,
``r10_top_routed.png``, ``r11_slice_routed.png``.

The top's figures in r05 leave out the paths inside the slices (the slice
is a macro there). Flat timing across both levels, the clock tree of the
slice, routing, DRC, LVS and IR drop have not been run to completion on any
database yet.

Verification figures of commit 0aeeabf, from ``signoff run --only
bench,coverage,mutants`` at each level (the slice is tested where it stands,
through the top's bench):

.. list-table::
   :header-rows: 1

   * - figure
     - vauxite_ob
     - book_slice
   * - bench runs passed
     - 11 of 11
     - 11 of 11
   * - latency per slice (cycles)
     - 15, 15, 15, 15
     - 15, 15, 15, 15
   * - cycles per event, one saturated slice
     - 2.00
     - 2.00
   * - lines and branches covered
     - 99.6%, 98.7%
     - 99.5%, 98.7%
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20

Surviving mutants without a test: top 13 (``slice_input_buffer.sv:42``, a
push into a full buffer, which the two event credits never allow: at most
two events are ever sent and not yet taken), top 106 (a level-word check
that only matters for three or more flipped bits, where error injection
flips at most two), top 109 (the scrubber may issue one or two extra slots
in idle cycles after its last one), slice 95 (an enable issued while the old
epoch is still being retired, which shows only after the 2-bit epoch wraps
within one scrub pass) and slice 107 (a counter increment that only differs
under a one-cycle slice reset landing on a counted event).
