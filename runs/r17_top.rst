r17: the top on r11's routed slice, with a new grid and the slice arcs derated
=============================================================================

r17 is the top built again on the views of r11's routed slice (base
variant, as r15), from f252635, with ``make top-floorplan``, ``make bumps``,
``make top-grt``, ``make top-route``, ``make top-final`` and ``make
top-eco`` (``TOP_WORK=build/flow_top_r17 SLICE_ABSTRACT_VARIANT=base``, the
slice's base GDS passed as ``SLICE_GDS``). Two things changed against r15,
each from an analysis of r15's layout.

The grid: M8 and M9 straps
--------------------------

r15's full run read a static drop of 2.97% on VSS and 2.83% on VDD against
the top's 2.0%. In sign-off's voltage file, the spine's cells saw 3 to 9 mV
(13.4 mV at the die's left edge) and the four slice instances 15.2 to
20.8 mV. The four slices draw 403 mW of the top's 412 mW, and sign-off
spreads each slice's current over its M6 supply pins: on u_slice0, the
627 M6-to-M7 vias carried 148 mA between them, none over 1.9 mA.

``runs/r17/ir_grid.tcl`` repeats sign-off's static analysis on a floorplan
database with only the slices drawing current (100.7 mW each, their own
run's figure), with the same layer resistances and bump points. On r15's
grid it read what the full run read, so the drop is the slices' current
spreading to the bumps through M8 and M9:

.. list-table::
   :header-rows: 1

   * - grid (M8 and M9, each rail)
     - points under the bumps
     - VSS
     - VDD
   * - r15: 1.6 um every 12.5 um
     - 189 and 189
     - 2.95%
     - 2.80%
   * - 1.8 um every 6.25 um
     - 378 and 567
     - 1.92%
     - 1.46%
   * - r17: 1.7 um every 5.556 um (a ninth of the bump pitch)
     - 567 and 567
     - 1.75%
     - 1.46%

At 6.25 um the VSS bumps fell between two straps of their rail, so only two
lay under each pad. At a ninth of the 50 um bump pitch, both rails' bumps,
which are 25 um apart, sit centred on a strap of their own rail with three
under the pad; ``flow/vauxite_ob/pdn.tcl`` computes the offsets from the die
as ``bumps.py`` places the bumps. 1.7 um keeps under the deck's 2 um width
limit (M8.W.5, M9.W.5) and leaves 1.078 um between straps (1 um is the
minimum there). The bump points were written again (``make bumps``: 567 on
each rail).

The slice's arcs at FF
----------------------

r15's flat timing missed hold by 11.0 ps at FF on slice outputs into the
spine (``u_slice1/cfg_rdata[18]``), where the top's own run on the fast view
read +6.1 ps. ``runs/r17/slice_outputs.tcl`` times the worst hold path
through each of the 704 slice outputs in the four placements (scan outputs
aside) both ways, on r15's ECO layout: the view's slack is higher on every
one, by 10.1 to 17.7 ps (median 14.7 ps), and 88 of them miss in flat
timing. The view gives one arc from the clock pin to each output (219 ps
for ``cfg_rdata[18]`` at 1.44 fF), the late path; flat timing put the same
output 188.7 ps after the slice's clock pin, early-derated. Writing the
view without the slice's own derates changed nothing: the arcs came out
equal to the digit.

The top's SDCs now derate the slice's arcs early to 0.86
(``set_timing_derate -early -cell_delay`` on ``book_slice``). The largest
gap, 17.6 ps on ``cfg_rdata[16]`` and ``[18]``, needs at most 0.869 on the
shortest arc (218.5 ps). The derate acts only on hold paths that start in a
slice; at SS, whose arcs are longer, it asks for more than flat timing did.
With it, a ``signoff run --only slack`` of r15's ECO layout read hold
-15.5 ps at FF (195 endpoints, ``u_slice1/cfg_rdata[7]``), where flat timing
had read -11.0 ps, and -4.5 ps at SS in shift (12 endpoints). The factor
was measured on r11's slice only, and a new slice layout needs the
comparison again.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure (the flow's estimate)
     - r15
     - r17
   * - spine against the slices' port registers, after the tree
     - medians 531 and 531 ps, target 539 ps
     - the same
   * - setup / hold after the tree
     - +40.2 / +4.9 ps
     - +40.2 / +4.9 ps
   * - hold buffers after the tree / at global route
     - 1,752 / 447
     - 2,265 / 640
   * - global route
     - 480,068 um, hold from -12.5 to +5.0 ps
     - 480,832 um, hold from -14.8 to +5.0 ps, no setup miss
   * - detailed router, violations after the first pass
     - 13,942
     - 14,235
   * - detailed router, to no violations
     - 68 min, 8 threads (18.3 GB), 26 passes
     - 62 min, 8 threads (19.4 GB), 26 passes; 402,562 um

The top's ECO stage was not run in the session that routed r17: its
detailed route needs about 20 GB, and it could not run beside the full
sign-off (which peaked above 26 GB) and still leave the sign-off time to
end in the session. It ran in the next one (below).

.. image:: r17_top_routed.png

Sign-off of the routed top, before its ECO stage
------------------------------------------------

``signoff run signoff/vauxite_ob.toml -j 6 -D
slice_views=build/flow_slice/results/asap7/book_slice/base -D
top_variant=base -D top_work=build/flow_top_r17``, from f252635 with the
bump points of ``make bumps`` (committed in 0d89268). The tool's own lines,
shortened:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 306 s
           fail slew/func/SS: 6 pins over; worst _47488_/Y 0.3534 ns (at most 0.32), _47490_/Y 0.3525 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst _47488_/Y 0.3534 ns (at most 0.32), _47490_/Y 0.3525 ns (at most 0.32)
   FAIL  slack        28 of 30 items passed, 312 s
           fail hold/func/FF: -0.004352 ns (at least 0), u_regs.instr_enable[12]$_SDFFE_PN0P_/QN to
           u_bridge.answer_rdata[12]$_SDFFCE_PN0P_/D; 12 of 23274 endpoints miss, by 0.01582 ns in all
           fail hold/shift/FF: (the same)
   PASS  clocks       16 of 16 items passed, 1008 s
   PASS  sdc          21 of 21 items passed, 1011 s
   PASS  routing      6 of 6 items passed, 1279 s
   PASS  power        4 of 4 items passed, 1361 s
   PASS  gatesim      22 of 22 items passed, 1431 s
   PASS  lvs          7 of 7 items passed, 1683 s
   FAIL  ir           2 of 3 items passed, 1740 s
           fail pending/*: nothing fails under the pending row vauxite_ob:ir: remove the row
   PASS  mutants      2 of 2 items passed, 3474 s
   PASS  drc          3 of 3 items passed, 6119 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vauxite_ob (not signed off): 25 passed; failed: ir, slack, electrical; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

Also passing: lock, design, size, placement, structure, equiv, crossings,
parasitics, corners, grid, bench, exceptions, constrained, rtl, macros and
coverage. The static drop is 1.75% on VSS and 1.45% on VDD against 2.0%
(r15: 2.97% and 2.83%), as the grid analysis had read; the pending row was
removed. Mutants: 29 of 30 (and 2 equivalent) and 18 of 20, the survivors
31, 106 and 109 as in runs/README.rst. Setup passes at every corner.

Flat checks
-----------

``scripts/flat_checks.sh final`` with ``TOP_RESULTS`` on r17's base layout
and ``SLICE_RESULTS`` on r11's base layout:

- setup -76.9 ps at SS in func, inside the slices (r15: -77.0 ps);
- hold at FF -15.5 ps inside the slices (``s6_code`` scan inputs), and
  +7.5 ps or more on every slice output into the spine (worst per slice
  +10.0, +10.1, +13.0 and +7.5 ps; r15: -8.0, -11.0, +5.3, +2.5 ps);
- from the top's ``scan_in[1]`` port into the spine, -15.0 ps at SS in
  func, -23.7 ps at SS and -19.1 ps at FF in shift (r15: -1.1 and -9.0 ps
  at SS). The top's own run reads no such miss: the flat session takes the
  port budgets from the mean arrival over the slices' registers as well;
- clock tree at SS: skew 249.3 ps and insertion 742.3 ps (spine 500.6 to
  699.2 ps, slices 449.8 to 573.8 ps);
- slice budgets: setup breaks up to 202.9 ps (``cfg_wdata[0]``), hold
  breaks up to 34.5 ps, ``scan_en`` hold up to 391.9 ps and ``scan_out[4]``
  shift setup 205.8 ps; every path across a slice's edge has positive
  slack;
- SLVT share 6.1%;
- scan shift: pass, 2,304 bits through 9 chains of up to 5,915 flops.

A full run of r15's ECO layout was started twice in this session, in a
memory group of 12 GB and then 20 GB, and the kernel stopped both (yosys
and then sign-off's own process, at 10.9 GB, beside an openroad at 8 GB);
r15's ECO layout therefore has no full run. ``scripts/scan_shift.sh`` on
r15's ECO netlist with r11's base slice passed: 2,304 bits through 9 chains
of up to 5,915 flops, in 33 minutes.

The top's ECO stage
-------------------

The stage's commands (``flow/common/eco.tcl`` through the flow's ``run``
target as the variant ``eco``, then ``do-finish do-gds``) were run from a
script in the r17 worktree (f252635), with ``TOP_WORK=build/flow_top_r17``
and r11's base slice views and GDS, as ``make top-eco`` would run them; the
Makefile's stage was not used because its content hash covers the top's
config, whose new line would have rebuilt every stage from synthesis.

The first attempt repaired the layout, then stopped in the third pass of
its detailed route, 25 minutes in, at a pin that it had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_port\[3\].u_port.u_event_queue.g_entry\[1\].data_q\[56\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0986] detailed routing of the ECO stopped at pins without access point; add them to ECO_REROUTE_PINS: ...

That pin went into the top's config as ``ECO_REROUTE_PINS`` (a8942db). The
second attempt was stopped by its memory group (21 GB) in the router's
second pass, at 20.1 GB of resident memory; the third, with 23 GB, ended:

.. code-block:: text

   [INFO FLW-0981] before the ECO:
   worst slack max 26.14
   worst slack min -4.35
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 201 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 137 hold buffers.
   [INFO FLW-0985] after repair, before routing (changed nets estimated):
   worst slack max 26.14
   worst slack min 5.00
   [INFO FLW-0988] g_port[3].u_port.u_event_queue.g_entry[1].data_q[56]$_DFF_P_/SI: _02238_ is routed again
   [INFO FLW-0983] 144 cells new or resized, 288 nets to route again
   [INFO DRT-0199]   Number of violations = 291.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:27:54, elapsed time = 00:29:33, memory = 18471.97 (MB), peak = 20588.91 (MB)

So naming the pin took the route past it, in four passes and 30 minutes at
8 threads; the wire grew from 402,562 to about 402,700 um.

Sign-off of the top's ECO layout
--------------------------------

``signoff run signoff/vauxite_ob.toml -D
slice_views=build/flow_slice/results/asap7/book_slice/base -D
top_variant=eco -D top_work=build/flow_top_r17``, from the r17 worktree
with the pending rows for the top's slack and electrical taken out. The
first run (``-j 4``, in a memory group of 21 GB) was stopped by that
group 23 minutes in, sign-off's own process at 11.5 GB, after these lines:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1035 s
   PASS  slack        30 of 30 items passed, 1042 s
           note: timed by the project's Liberty views as given, not flat: book_slice
   PASS  corners      11 of 11 items passed, 1042 s
   PASS  bench        15 of 15 items passed, 1096 s
   PASS  coverage     3 of 3 items passed, 1134 s
   PASS  power        4 of 4 items passed, 1308 s

Its timing facts (``timing/MODE/CORNER/sta.tsv``): worst setup slack +26.3
ps at SS (func), worst hold +4.7 ps at FF; TT +294.9 and +8.7 ps. So the
ECO stage mended the 12 hold misses (-4.35 ps) and the 6 slew misses
(353.4 ps) of the base layout. The second, full run is below.

The second run (``-j 6``, in a memory group of 31 GB) ended, shortened:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 386 s
   PASS  routing      6 of 6 items passed, 1369 s
   PASS  ir           2 of 2 items passed, 1628 s
   PASS  gatesim      22 of 22 items passed, 1630 s
   PASS  lvs          7 of 7 items passed, 1770 s
   PASS  mutants      2 of 2 items passed, 3627 s
   PASS  drc          3 of 3 items passed, 6473 s
           note: the deck ran on 333 of the die's 1665 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN vauxite_ob (not signed off): 28 passed; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

Static drop 1.45% on VDD and 1.75% on VSS, as on the base layout. The
top now misses only what waits for the slice: levels (the slice has no
passing run) and record.

Flat checks on r17's ECO layout with r18's slice (flat timing and the
clock tree, as ``scripts/flat_checks.sh final`` runs them, with
``CHECK_WORK=build/checks_r17eco``; scan shift was not run on these
netlists): setup -42.5 ps at SS in func (inside the slices), hold -15.5 ps
at FF (inside the slices), +10.3 ps or more on every slice output into the
spine at FF, three paths from top input ports (``ev_data[1]``,
``scan_in[2]``, ``ev_data[33]``) at -5.1, -2.8 and -1.0 ps of hold at SS in
shift, skew 249.3 ps and insertion 742.3 ps; SLVT share 9.3%.
