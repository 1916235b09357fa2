r11: the slice with registers mapped by element and the ECO on global routes
============================================================================

The slice was built again from synthesis with ``make slice`` (8 threads) on
the RTL of f993fc2 and the flow of 013e46e. What changed against r10, and
why (each from r10's reports):

- Synthesis now maps register arrays to flops before its memory passes,
  without widening them (74f5870). In r10 Yosys had merged the unpacked
  arrays ``own_entries.entry_*`` and ``level_path.zero_count`` into wide
  words whose flops took names that the RTL gives to other bits, so the rtl
  check paired 310 registers wrongly. Each flop now keeps its element's
  name (``zero_count`` as 8 words of 7 bits, ``entry_ahead`` as 16 of 38).
  The slice's cell area after synthesis went from 18,077 to 18,203 um2.
- The ECO stage routes every net globally before its repair and estimates
  from those routes, then reads the extraction for each corner (742990a),
  and may take 1,000 setup iterations (1bf5129); see the last section of
  ``r10_slice_eco.rst``.

The run was made twice. The first, on an earlier machine, went through the
ECO's repair and into its detailed route before the machine was replaced
and its files were lost; the figures from its logs that are quoted below
are marked "first run". The second, on this machine from a clean build
folder, repeated every figure of the first that both runs reached: 966,550
um of global routes after 20 extra iterations, 1,186 hold buffers in the
tree step, -34.09 ps and +7.60 ps after it, and 28,957 violations after the
first pass of detailed routing. At a fixed thread count the flow repeats.

Figures by stage (the flow's own, SS for setup and FF for hold, with the
parasitics each stage has):

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS
     - hold WNS
     - notes
   * - placement, after its repair
     - placement estimate
     - -1.82 ps (TNS -9.16 ps)
     - 
     - 
   * - after the tree and its repair
     - placement estimate
     - -34.09 ps
     - +7.60 ps
     - 1,186 hold buffers
   * - global route, before repair
     - global routes
     - -183.0 ps (3,345 endpoints)
     - 
     - 0 overflow after 20 extra iterations, 966,550 um (first run)
   * - global route, after repair
     - global routes
     - -31.4 ps (665 endpoints)
     - -19.2 ps
     - the step took 32 minutes (first run)
   * - detailed route
     - the flow's extraction
     - -78.05 ps
     - -15.46 ps
     - 28,957, 4,385 and 3,537 violations after the first three passes,
       1 h 33 min on 8 threads, 33.5 GB (first run)
   * - ECO, after repair
     - global routes, extraction on unchanged nets
     - -39.39 ps
     - +8.03 ps
     - 856 cells new or resized, 2,037 nets to route again (first run)

This machine's run finished the detailed route with no violation after 13
passes (28,957, 4,385, 3,537, 153, 92 and so on to 0), in 2 h 58 min at
8 threads and 33.3 GB: an hour longer than the first run's, since a trial
and the rtl probe shared the machine with it. The flow's figures on the
routed layout, as the ECO read them, were again -78.05 ps setup and -15.46
ps hold; its repair put 26 buffers in 16 nets for slew and capacitance and
reached -39.35 ps setup (575 endpoints, TNS -3,105 ps) after 1,000
iterations, as the first run did.

The first run's ECO detailed route left 7,497 violations after its first
pass and 1,589 after its second, and then stopped with DRT-1231 at
``pipeline/s2_op[35]$_DFFE_PP_/D``, a register that the ECO had not
touched. The script took the wires off that pin's net
(``pipeline/_04846_``) and started again; that second attempt had reached
its second pass (30,689 and 5,814 violations, 35 GB) when the machine was
replaced.

A third run, on a third machine, again from a clean build folder and with
the same flow up to its ECO stage, repeated the figures once more: -1.82 ps
after placement, 1,186 hold buffers and -34.09/+7.60 ps after the tree,
966,550 um of global routes, -183.0 ps before and -31.4 ps after the
global-route repair, and the same 13 passes of detailed routing (28,957,
4,385, 3,537, 153, 92, 74, 74, 23, 19, 19, 18, 18, 0). The detailed route
took 3 h 12 min at 8 threads and 33.3 GB, beside the trial r14 and a CI run.
This run's ECO stage also buffers every port that meets logic: on this
layout that was two scan ports (``scan_out[1]`` and ``scan_out[6]``). Put
in after the extraction had been read (a117e20), the buffers stopped
``repair_design`` at once with EST-0104 (inconsistent parasitics state);
put in before the global route (also a117e20), they stopped it with
RSZ-0074 (no tree from the global routes of an unrelated net). They now go
in after the repair and before the legalisation (ccc78a9), and the stage
was started a third time. Its repair reached -39.39 ps setup and +8.03 ps
hold before routing, with 130 hold buffers, as in the first run; with the
two port buffers, 858 cells were new or resized and 2,041 nets were to be
routed again (first run: 856 and 2,037). Its detailed route was still in
its first pass after 36 minutes when this record was last written, so this
run has no final layout either.

Its log shows something that the ECO stage's design had not allowed for:
the global route that is meant to give the repair a route for every net
routes none on the routed layout ("Routed nets: 0", "Total wirelength: 0
um"), since every net already has its detailed wires; with the two port
buffers it routed their two nets and nothing else. So the repair of r11
(and of its two earlier runs) buffered on the extraction and the flow's
estimates, not on global routes, and the reason given for 742990a does not
hold. Why it could still buffer (26 buffers in 16 nets) was not looked
into.

The comparison with the RTL
---------------------------

With the new synthesis the rtl check passes on the slice's post-tree
netlist. The layout was not finished, so it was run as a probe: the
database after the tree stood in for the final one
(``signoff run signoff/book_slice.toml --only rtl -D slice_variant=rtlprobe``,
with ``6_final.odb`` of the variant ``rtlprobe`` a link to ``4_cts.odb``).
The probe passed on both runs' databases (732 s on the first, 1,334 s on
this machine beside the detailed route). The tool's notes on it: "compared
only with scan_en = 0, test_mode = 0", the eight ``scan_out`` outputs not
compared, and "not a full proof: 1121 of 29326 compare points rest on 20000
random cycles" (the read addresses of ``pipeline.g_way[3].way.ram`` among
them). Its verdict line was FAIL only because the pending row for the rtl
check was still listed ("nothing fails under the pending row book_slice:rtl:
remove the row"); the row is removed. The check's figures on the final
layout come with its full run.

Where the router crowds
-----------------------

The slice's die is 204.552 by 176.04 um. From west to east: the ports and
own-order entries, the west column of level banks (x 84.39 to 92.75,
mirrored, pins east), the level channel (22 um), the east column of banks
(x 114.75 to 123.11, pins west), the table-logic channel (24 um, no macro
pins), the west SRAM column (x 147.11 to 163.83, mirrored, pins east), the
compare channel (24 um) and the east SRAM column (x 187.83 to 204.55, pins
west). All eight banks' pins face the level channel, and all four SRAMs'
pins face the compare channel.

``scripts/guide_detour.py`` compares each net's guides with the box of its
pins on the global-routed database. On this run's ``5_1_grt.odb``, 157 of
95,659 nets have guides that reach more than 20 um beyond their pins. By
25-um tile of their pins' centre, 24 lie at x 100 to 125, y 100 to 125 and
16 just north of it, 22 at x 75 to 100, y 25 to 50, and 9 and 6 more in the
level channel further south: the mouth of the level channel. 23, 17 and 11
lie at x 150 to 175 (the west SRAM column's pin edge and the compare
channel). The net that reaches furthest, ``pipeline/_08880_``, has pins
within an 18.5-um half perimeter at (121.0, 111.6) and guides 59.2 um
beyond them. A clock leaf, ``clknet_1_1__leaf_pipeline\/_36636__clone_1``,
reaches 46.9 um beyond its pins at the compare channel, the kind of leaf
that breaks the clock slew limit once detail-routed (r10's
``s5_held[25]``). Run on a guide file with a line it cannot parse, the
script stops with that line and exits 1.

Floorplan trials, judged at global route
----------------------------------------

r12 (first run's machine, 4 threads, stopped after global route): the west
SRAM column unmirrored, so that its pins face the table-logic channel and
the two SRAM columns share the compare channel's load between two channels.
It came out worse: after the tree -54.3 ps (r11 -34.1), 29 extra
global-route iterations (20), 987,774 um of routes (966,550) and -325.5 ps
before the global-route repair (-183.0), though on fewer endpoints (2,462
against 3,345). Why the logic placed worse was not looked into. Not taken.
Its thread count (4) was not r11's (8), so part of the difference may be
the placer's, not the floorplan's.

r13 (this machine, 4 threads, stopped in the hold repair of its global-route
step): the east column of level banks mirrored, so that its pins face the
table-logic channel and the eight banks' pins are split over two channels.
Global routing needed fewer extra iterations (12 against 20) but laid
1,025,756 um (6% more), and timing was worse at every step: after
placement's repair -19.05 ps (r11 -1.82), after the tree -44.87 ps with
1,589 hold buffers (-34.09 ps, 1,186), before the global-route repair
-278.5 ps on 3,737 endpoints (-183.0 ps, 3,345), after it -64.2 ps (-31.4).
A likely cause, not checked: the level logic between the columns now has to
reach pins on both sides of the east column. Not taken. As with r12, its thread count was not r11's.

Both trials point the same way (an inference from two runs, not a
measurement of its cause): moving macro pins away from the logic that uses
them cost more than the channel crowding it relieved. The crowding is at the
mouths of the channels, where the detouring nets lie; the next thing to try
is keeping those mouths free of cells (soft placement blockages over the
channel ends, so that the router gets room there), judged at global route
by the detour count and the pre-repair slack.

The picture is ``r11_slice_routed.png``, of this machine's routed layout
before the ECO (``6_final.odb`` of the base variant, drawn by
``scripts/layout_picture.py``: macros blue, flops green, other cells grey,
ports red). The compare channel between the two SRAM columns is sparsely
filled except at its middle, while the channel between the east banks and
the west SRAM column is packed with flops.

Sign-off of the routed layout before the ECO
--------------------------------------------

``signoff run signoff/book_slice.toml --only slack,electrical,clocks -D
slice_variant=base`` on this machine's routed slice (the tool's own lines,
shortened; the other checks were not run on r11):

.. list-table::
   :header-rows: 1

   * - check
     - r11, routed, before the ECO
     - r10, routed, before the ECO
   * - slack
     - setup -78.051 ps at SS (``pipeline/s4_op[0]`` to
       ``pipeline/stash_word[10][0]``), 2,210 of 19,637 endpoints, 57.78 ns
       in all; hold -15.461 ps at FF (``pipeline/s6_code[70]`` to
       ``pipeline/s6_code[50]``'s scan input), 26 endpoints
     - setup -226 ps, 1,584 endpoints; hold -36.3 ps, 21 endpoints
   * - electrical
     - 12 pins over the 320 ps slew limit at SS, worst 332.4 ps
       (``pipeline/_47722_/A``); "1 ports meet logic with no buffer or pad
       between: scan_out[1]"
     - 95 pins, worst 680 ps
   * - clocks
     - clock slew 67.473 ps at TT on 1 of 9,097 clock pins
       (``pipeline/s6_code[50]``); port skew passes
     - clock slew 109 ps on 7 pins; port skew 101 ps on 21 registers
   * - verdict
     - ``SIGNOFF PARTIAL book_slice (not signed off): 0 passed; open:
       slack, clocks, electrical``
     - 

The unbuffered ``scan_out[1]`` comes from the stitch, which ran after the
placer had buffered the ports; the stitch and the ECO stage now buffer the
scan ports (fca9f56, ccc78a9).

The full run of the same layout (``signoff run signoff/book_slice.toml -D
slice_variant=base``, from a checkout of 14f29df, whose RTL is the
layout's) took 76 minutes at 4 cores. It repeated the three open checks
above with the same figures and passed the other 24:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 538 s
   PASS  ir           2 of 2 items passed, 3252 s
   PASS  gatesim      22 of 22 items passed, 3564 s
   PASS  drc          3 of 3 items passed, 4327 s
   PASS  mutants      2 of 2 items passed, 4545 s
   SIGNOFF OPEN book_slice (not signed off): 24 passed; open: slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults

Static IR drop was 0.83% on VDD and 0.66% on VSS (r10: 0.81%), against the
specification's 1.0%. The DRC deck ran on 76 of the die's 378 windows.

The ECO stage, a fourth time
----------------------------

The ECO stage was run once more on this layout, unchanged since ccc78a9.
Its repair repeated the third attempt's figures exactly (-78.05/-15.46 ps
before, -39.39/+8.03 ps after, 130 hold buffers, 858 cells, 2,041 nets).
Its detailed route reached 7,491 violations after the first pass and 1,576
after the second, and then stopped in the third, 1 h 24 min in, at the same
pin as the first run's attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin pipeline/s2_op\[35\]$_DFFE_PP_/D does not have access point
   [WARNING FLW-0988] no access point at pipeline/s2_op\[35\]$_DFFE_PP_/D: pipeline/_04846_ is routed again

As in the first run, the second ``detailed_route`` of the session worked
as if on an unrouted layout: its first pass ended at 30,656 violations,
about as many as the first routing of the whole layout (28,957). So the
stage's retry costs a full detailed route, about three hours here, and
the stage was stopped so that the top could be routed (below and r15).
Since the stage repeats exactly, the next attempt can name the net ahead
of routing. The retry has to start a new session from the repaired
database with the pins that failed, rather than route again in the same
session.

The ECO stage, a fifth time
---------------------------

The stage now routes again, with the nets that it touches, the nets of
the pins named in ``ECO_REROUTE_PINS`` (the slice's config names
``pipeline/s2_op[35]$_DFFE_PP_/D``), and stops with the failing pins named
if the router meets DRT-1231, instead of routing again in the same session
(b622f89). Run from b622f89 at 8 threads on r11's base layout, its repair
came out as in the four runs before (-39.39 ps and +8.03 ps estimated, 858
cells new or resized), now with 2,042 nets to route:

.. code-block:: text

   [INFO FLW-0988] pipeline/s2_op[35]$_DFFE_PP_/D: pipeline/_04846_ is routed again
   [INFO FLW-0983] 858 cells new or resized, 2042 nets to route again
   [INFO DRT-0199]   Number of violations = 7491.

Its first pass ended at the same 7,491 violations as before, after 42
minutes, at 34.6 GB. The run was stopped early in its second pass, about
half an hour before the point where the earlier runs had stopped, because
the top's detailed route (19.4 GB) could not run beside it and the top's
sign-off had to end within the session (r17). Whether naming the pin ahead
of routing takes the route past it is therefore not known.

The ECO stage, a sixth time: threshold swaps first (r18)
--------------------------------------------------------

The platform's three cell libraries draw every cell alike but for the
threshold implant layers: a comparison of the three LEFs, with the
``LVTN``/``RVTN``/``SLVTN`` and ``*P`` layer names made equal, found all
212 cells identical in size, pins and obstructions. A cell moved to
another threshold therefore keeps its place and every wire. r11's routed
slice had 55,240 RVT, 33,657 LVT and 6,438 SLVT cells (6.8% SLVT, against
the 28% that the requirements allow), and most cells on its failing paths
were RVT or LVT.

The stage now starts with ``flow/common/eco_vt.tcl`` (procedures in
``flow/common/vt_swap.tcl``), in a session of its own: it reads the routed
database with the flow's extraction for each corner, and in each round
moves every cell on the worst path of each endpoint under +10 ps of setup
slack one threshold faster (RVT to LVT, LVT to SLVT), except clock-network
cells, macros, cells whose hold slack was under 15 ps at the round's start,
and SLVT beyond 20% of the cells; then the drivers of slew misses. It
writes ``5_0_vt_swap.odb``, from which ``eco.tcl`` goes on. Its lines on
r11's base layout (ae57dad):

.. code-block:: text

   [INFO FLW-0965] before the threshold swaps:
   worst slack max -78.05
   worst slack min -15.46
   tns max -57784.73
   [INFO FLW-0962] threshold round 1: 2534 endpoints under 10.0 ps, worst -78.1 ps; 5644 cells swapped faster
   [INFO FLW-0962] threshold round 2: 1109 endpoints under 10.0 ps, worst -45.8 ps; 1460 cells swapped faster
   [INFO FLW-0962] threshold round 3: 747 endpoints under 10.0 ps, worst -43.0 ps; 159 cells swapped faster
   ...
   [INFO FLW-0962] threshold round 12: 452 endpoints under 10.0 ps, worst -42.5 ps; 18 cells swapped faster
   [INFO FLW-0963] slew round 1: 4 drivers over the limit, 3 swapped faster
   [INFO FLW-0960] after the threshold swaps: RVT 51006, LVT 34504, SLVT 9825 (10.3% of 95335 cells)
   [INFO FLW-0966] after 6359 setup and 3 slew threshold swaps:
   worst slack max -42.48
   worst slack min -15.46
   tns max -3733.00

So the swaps alone took the worst setup slack from -78.1 to -42.5 ps and
the total from -57.8 to -3.7 ns, in 16 minutes and with no wire changed;
hold stayed at -15.5 ps. What they cannot mend is the worst path itself,
already SLVT from end to end:

.. code-block:: text

   405.2  405.2   clock network delay (propagated)
     0.0  405.2 ^ level_path/g_bank[6].bank/regfile/rclk (fakeregfile_128x64)
   239.8  645.0 v level_path/g_bank[6].bank/regfile/rdata_out[23] (fakeregfile_128x64)
    33.5  678.5 v level_path/_06496_/Y (AO22x2_ASAP7_75t_SL)
   ...  seven XNOR2x2_ASAP7_75t_SL, the syndrome of the level word ...
    45.4 1092.6 v level_path/_06942_/Y (NOR3x2_ASAP7_75t_SL)
   ...  the cancel, buffered to every bit of the replay queue ...
     0.1 1382.3 v pipeline/replay_op[1][90]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   266.4 1377.4   clock network delay (propagated)
   -42.5   slack (VIOLATED)

The level word that S4 reads from a level bank is checked (SECDED
syndrome, ``o_error`` in ``slice_level_path.sv``) and its error cancels the
operation in the same cycle (``cancel`` in ``slice_pipeline.sv``), which
selects the replay queue's next entries. On this tree the level bank is
also clocked 139 ps after the replay queue's registers at SS. This path
needs an RTL change (a registered syndrome, or a cancel one cycle later),
or a clock tree that brings the banks' clock earlier, not repair.

Two faults of the tools came up on the way, each mended in the stage:

- With the swaps and the repair in one session, ``repair_design`` stopped
  at ``EST-0104 inconsistent parasitics state``, and estimating and reading
  the parasitics again did not clear it; the swaps now run in a session of
  their own (ae57dad). After several thousand swaps, the timer's
  incremental worst slack also read -556.6 ps where a new session read
  -42.5 ps; the procedures now invalidate the delays after each round.
- The repair's buffer removal stopped the setup repair after 100 moves at
  ``GRT-0013`` (a net missing from the global router's structures when
  merged with another), with the worst slack at -7.7 ps by then; the
  stage now repairs without buffer removal (1e5e953).

From the swaps' database, the repair (1e5e953, without buffer removal)
ended as follows, and the detailed route of its 343 nets began:

.. code-block:: text

   [INFO FLW-0981] before the ECO:
   worst slack max -42.48
   worst slack min -15.46
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 14 nets.
   [INFO RSZ-0094] Found 280 endpoints with setup violations.
       final |       0 |     138 |        3 |      0 |    36 |    +0.0% |  -33.374 |    -1579.7 |    -1996.5 |    128 | pipeline/replay_op\[1\]\[90\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 129 hold buffers.
   [INFO FLW-0985] after repair, before routing (changed nets estimated):
   worst slack max -33.37
   worst slack min 8.03
   [INFO FLW-0989] 2 ports buffered
   [INFO FLW-0988] pipeline/s2_op[35]$_DFFE_PP_/D: pipeline/_04846_ is routed again
   [INFO FLW-0983] 174 cells new or resized, 343 nets to route again

Without buffer removal the repair stopped at -33.4 ps, where with it the
run before had reached -7.7 ps at its 100th move before GRT-0013. The
detailed route was then stopped by its memory group (24 GB) five minutes
into its first pass, at 25.1 GB resident: the router holds the whole
slice whatever the number of nets to route. The slice's ECO layout
therefore still does not exist; the stage needs about 30 GB to itself.

The threshold swaps alone were finished as the flow variant ``vt`` (what
``make slice-vt`` now does: ``5_0_vt_swap.odb`` as ``5_route.odb`` with the
base variant's SDC, then ``do-finish do-gds``) and signed off with ``-D
slice_variant=vt``.

Sign-off of r18 (the threshold swaps alone)
-------------------------------------------

``signoff run signoff/book_slice.toml -D slice_variant=vt``, from a
checkout whose RTL matches r11's layout (14f29df, with the pending rows of
this commit's parent). The full run (``-j 4``, in a memory group of 14 GB
beside the top's sign-off) was stopped by that group after its placement
check, sign-off's own process at 7.7 GB. A run of the checks that the
swaps can change (``--only slack,electrical,clocks,lvs,routing,drc``, in a
group of 20 GB) gave, shortened:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 253 s
   OPEN  electrical   10 of 13 items passed, 856 s
           fail slew/func/SS: 2 pins over; worst pipeline/_41395_/B 0.3243 ns (at most 0.32), pipeline/place26341/A 0.3242 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   OPEN  slack        33 of 36 items passed, 858 s
           fail setup/func/SS: -0.042476 ns (at least 0), level_path/g_bank[6].bank/regfile/rdata_out[23] to
           pipeline/replay_op[1][90]$_DFFE_PP_/D; 284 of 19637 endpoints miss, by 3.733 ns in all
           fail hold/func/FF: -0.015461 ns (at least 0), pipeline/s6_code[70]$_DFFE_PP_/QN to
           pipeline/s6_code[50]$_DFFE_PP_/SI; 26 of 19637 endpoints miss, by 0.1061 ns in all
   PASS  routing      6 of 6 items passed, 1176 s
   OPEN  clocks       8 of 10 items passed, 1538 s
           fail slew/func/TT: 67.473 ps (at most 60), pipeline/s6_code[50]$_DFFE_PP_/CLK; 1 of 9097 pins over
   PASS  drc          3 of 3 items passed, 2482 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others

Sign-off's setup figure equals the flow's to the tenth of a picosecond,
and DRC and LVS pass with the swapped cells.
Slew misses fell from 12 pins (332 ps) to 2 (324 ps); hold and the one
clock-slew miss are as before, since no swap touched the clock network or
a cell under 15 ps of hold slack.
