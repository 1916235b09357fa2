r10: the slice from synthesis with repair after routing, and its ECO
===================================================================

The slice was built again from synthesis with ``make slice`` on the RTL of
the current commit (the ``own_array`` restructure included) and the flow of
d11c966, and its ECO stage was run from the Makefile of 2a509b7. What
changed against r08, and why (each from r08's reports):

- r08 reached the end of the flow with 510 slew misses that placement
  estimates already showed, on scan-out nets and on the test enables of
  clock-gate clones moved to their groups' centres. ``repair_design`` now
  runs after the tree ahead of timing repair, the global-route step repairs
  again (``SKIP_INCREMENTAL_REPAIR`` = 0), and slew and capacitance are
  repaired 10% inside their limits.
- A clock-gate clone's group of 30 registers spread over 100 um, and the
  tree below it left a leaf net of that length with 236 ps of clock slew at
  TT. Gate groups are now split until each fits 32 registers and 40 um
  (``CLOCK_GATE_MAX_SPAN_UM``): 49 gates became 316.
- Routed timing stayed far from the flow's estimate (r08: -44.9 ps after the
  tree, -267 ps signed off), so an ECO stage now repairs the routed layout
  on the flow's own extraction, read for each corner. On r08's layout its
  first figures were -267.26 ps setup and -51.55 ps hold, where sign-off
  read -267 ps and -51.6 ps.

Figures by stage (the flow's own, SS for setup and FF for hold, with the
parasitics each stage has):

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS
     - hold WNS
     - notes
   * - after the tree and its repair
     - placement estimate
     - -58.4 ps
     - +7.5 ps
     - 1,593 hold buffers; 49 clock gates cloned into 267 more
   * - global route, before repair
     - global routes
     - about -300 ps
     - 
     - 258 slew misses, repaired with 516 buffers
   * - global route, after repair
     - global routes
     - -37.9 ps (646 endpoints)
     - -26.1 ps
     - 43 minutes of setup repair: 4,418 cells resized, 658 buffers
   * - detailed route
     - the flow's extraction
     - -226.3 ps
     - -36.3 ps
     - 0 violations after 1 h 43 min on 8 threads (33 GB); 71 slew misses
   * - ECO, after repair
     - extraction, estimates on changed nets
     - -71.7 ps
     - +8.0 ps
     - 1,240 cells new or resized, 3,082 nets routed again

Global route to detailed route lost 190 ps on a few nets that the router
made long. The worst path's last net (``pipeline/place19323``, a BUFx3
driving four loads near a level bank's write pins) carries 52.8 fF and
224 ps of wire delay once extracted, against 21.2 fF and 34 ps estimated.

Clock arrivals at SS on the global-route database (clock wires estimated on
M5): registers and macros 319 to 427 ps from the slice's clock pin, median
380 ps; the port registers, which talk to the spine, at a median of 374 ps
(inputs) and 379 ps (outputs). No clock pin is over 60 ps of slew at TT
there (worst 33.8 ps). The tree builder put the clock gates on a tree of
their own, five buffers deep, and delayed the register tree to match, which
makes every arrival about 48 ps later than the same flow on r08's placement
(median 332 ps).

The ECO stage on this layout repaired 71 slew misses, resized 1,057 cells
and added 165 hold buffers, which brought the estimate to -71.7 ps setup and
+8.0 ps hold before routing, and then routed the 3,082 changed nets. Its
detailed route left 11,044 violations after the first pass and 1,937 after
the second (57 minutes on 8 threads, 34 GB) and then stopped with DRT-1231:
two scan inputs of registers that the ECO had not touched
(``level_path/lvl_data[13]``, ``own_entries/entry_handle[0][8]``) had no
access point. The script caught the error but could not name the pins,
since the message that reaches Tcl carries only the code; it now reads them
from the router's output (5a2e318). A second try was stopped by hand after
its repair, to leave memory for the top's detailed route. The ECO's layout
therefore does not exist yet, and the sign-off below is of the routed slice
before it (``signoff run signoff/book_slice.toml -D slice_variant=base``).

Sign-off of the routed slice (the tool's own lines, shortened):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, placement, crossings, equiv, bench, coverage,
       lvs, grid, parasitics, corners, macros, exceptions, constrained,
       sdc, power, routing, gatesim (22 of 22), mutants (30 of 30, 18 of 20)
     - pass
   * - ir
     - pass, 0.81% (5.6 mV) against the slice's 1.0%
   * - drc
     - pass; the deck ran on 76 of the slice's 378 windows, and 31,733
       markers of the rules that stock blocks also break are not judged
   * - slack
     - setup -226 ps at SS (``pipeline/s4_valid`` to
       ``pipeline/g_way[1].way/ram/wd_in[31]``), 1,584 of 19,701 endpoints;
       hold -36.3 ps at FF and -17.9 ps at TT (``stash_word[14][30]`` to
       ``stash_word[2][30]``'s scan input), 21 endpoints
   * - electrical
     - 95 pins over the 320 ps slew limit at SS, worst 680 ps
   * - clocks
     - clock slew 109 ps at TT on 7 of 9,104 clock pins
       (``pipeline/s5_held[25]``); port skew 101 ps at SS against 55.6 ps
       on 21 of 1,542 port registers (``pipeline/s6_write[2]`` at 453 ps,
       mean 352 ps)
   * - rtl
     - 310 of 9,167 registers and 7 level-bank address inputs differ
   * - record
     - open: no run has passed
   * - verdict
     - ``SIGNOFF OPEN book_slice (not signed off): 22 passed; open: rtl,
       slack, clocks, electrical, record``

Against r08: setup -267 to -226 ps and 3,518 to 1,584 endpoints, hold
-51.6 to -36.3 ps and 380 to 21 endpoints, slew misses 510 to 95, clock
slew 236 to 109 ps and 43 to 7 pins.

The clock misses. The leaf net of ``s5_held[25]`` has three sinks within
15 um of its BUFx8, yet carries 20.8 fF and 3.5 kOhm in the extraction,
two of its segments 694 and 584 Ohm, so its wire went a long way on a thin
layer; the tree is routed on M4 to M6 in global routing but the detailed
router may leave those layers near the pins. Not yet looked into further.

The rtl difference, explained by this run. The differing registers are all
in two unpacked register arrays, ``own_entries.entry_*`` (16 words) and
``level_path.zero_count`` (8 words of 7 bits). Yosys maps each to flops
named ``NAME[0][k]`` and ``NAME[1][k]``, with k running over half the
array's bits (``zero_count[0][0]`` to ``zero_count[0][27]`` and
``zero_count[1][0]`` to ``zero_count[1][27]`` in ``1_2_yosys.v``), while
the RTL's ``zero_count[1][0]`` is bit 0 of word 1. The check pairs
registers by name, so it pairs the wrong bits; the 119 netlist registers
"with no partner" are the names past the RTL's word width. Equivalence with
the synthesised netlist and every gate-level run pass. The fix is in the RTL
or the synthesis script (registers declared per generate block, or the
arrays' flops renamed before mapping), and is not made yet.

The picture is ``r10_slice_routed.png`` (macros blue, flops green, other
cells grey).

The ECO stage again, with global routes (742990a)
-------------------------------------------------

With the extraction alone, ``repair_timing`` builds no buffered net
(RSZ-0075, one warning a try) and can only resize, which is why the first
ECO stopped near -90 ps. The stage now runs the global router over the
routed layout first, estimates from its routes, and then reads the
extraction for each corner, so that nets the repair leaves alone keep their
extracted parasitics. Run on the same routed slice by the Makefile's
commands (flow variant ``eco``, 8 threads):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (SS)
     - hold WNS (FF)
     - notes
   * - read
     - -226.29 ps (1,581 endpoints)
     - -36.27 ps
     - as sign-off read them
   * - slew and capacitance repair
     - 
     - 
     - 71 slew and 1 capacitance misses, 102 buffers in 70 nets
   * - setup repair, 200 iterations
     - -28.54 ps (226 endpoints, TNS -956 ps)
     - 
     - 69 buffers, 1,421 cells resized of which 1,369 Vt swaps, 2 clones
   * - hold repair
     - -28.54 ps
     - +8.01 ps
     - 187 hold buffers
   * - to route again
     - 
     - 
     - 1,757 cells new or resized, 4,238 nets

The same repair with 1,000 setup iterations (a copy of the script that
stops before routing) ended at -27.38 ps with 62 endpoints and -243 ps of
TNS, 11 minutes longer; the Makefile now allows 1,000 (1bf5129).

The detailed route of the 4,238 nets left 15,683 violations after its first
pass and 2,331 after its second, and then stopped at DRT-1231 as before, at
the same two scan inputs of untouched registers
(``level_path/lvl_data[13]``, ``own_entries/entry_handle[0][8]``), about
35 minutes in. The script read both pins from the router's output, took the
wires off their nets (``level_path/_00129_`` and ``own_entries/_02445_``)
and started the route again (FLW-0988). That second attempt was stopped by
hand two minutes in, to give its 30 GB to the detailed route of r11, so
whether the retry routes clean is not known from this run.
