r23: the slice on the RTL of five mends
=======================================

The RTL changed at five places that the ports showed wrong on 996ba1c:

#. An enable that waited for its instrument's old epoch to be retired held
   the APB for as long as a feed kept the slice busy, because the scrubber
   only had idle slots. While such an enable waits, the scrubber now takes
   every second open issue slot ahead of notifies and events.
#. Adds took the lowest free way, which packed structured id sets into the
   low ways and the stash well below 768 orders. The way is now chosen at
   random (an LFSR that steps on every add stored in a way), an add that
   finds its four ways full moves a random way's order to the stash and
   takes its slot, and the relocator picks free ways and victims at random,
   avoiding the way a word last came from.
#. Eight level credits held a slice of price-changing modifies to 2.49
   cycles per event. The spine's level queue and the slice's credits are
   now 11.
#. A modify released both units of its level reservation when its first
   update was sent, one cycle before its second, so a ninth update could go
   into the eight-entry queue. The second unit is now released a cycle
   later.
#. A word dropped by a double error was taken off the count of the
   instrument that its damaged fields named, which could wrap another
   instrument's count. It is now counted as lost to the slice, and an
   enable takes losses back up to the count it clears.

Each has a test that fails on 996ba1c and passes on 5a5208b: the timed
enable of ``test=enable`` (not answered 2,401 cycles after its setup phase,
against 854 cycles after the mend), the price moves of ``test=saturation``
(2.492 cycles per event, against 2.00), the four fill sections of
``test=capacity``, the OCCUPANCY section of ``test=ecc`` (2047 after the
re-enable, against 0), and the slice's own level-credit bench
(``scripts/slice_credit.sh``: 9 updates unanswered with 8 credits in all
eight of its cases).

How far the random way choice goes
----------------------------------

Random choices make the capacity of a structured id set depend on the
LFSR's state when the set starts. ``r23/capacity_states.sh`` runs a variant
of the capacity run (``r23/capacity_states.py``) whose sections fill slice 2
with strided ids and with random ids at one add every four cycles, and
twice with the ids 0x25A5A5A5A ^ k << 30 at one add every six or eight
cycles, after a number of extra adds that moves the LFSR's starting state.
Those ids reach 832 of the 1,024 candidate slots (92%).

.. list-table::
   :header-rows: 1

   * - RTL
     - 92% ids, one add every six cycles
     - one add every eight cycles
     - strided and random ids, one add every four cycles
   * - 184edf9 (random free way only)
     - 9 of 24 starting states lost 1 to 6 adds
     - 
     - 
   * - 6a2119d (the add displaces)
     - 12 of 12 starting states lost none (extra adds before the set alone)
     - 
     - 
   * - 5a5208b (and the relocator's candidate)
     - 2 of 30 starting states lost one add (1 and 5 extra adds)
     - 24 of 24 starting states lost none
     - no add lost in 28 runs

The 184edf9 figure is from runs made on that commit in the same way, with
the set started after 1 to 24 extra adds, and the 6a2119d row from an
earlier form of the script that added the extra adds to the committed run
alone. A run stops at its first lost add, so the two losing runs did not
reach their second set. The relocator's
candidate fix of 5a5208b left the two losing states as they were: in the
run with one extra add, 1,150 of 1,161 relocations committed, and the
stash was full at the lost add. The specification therefore counts such
ids at one add every six cycles as saturated, and puts the limit for ids
that fill up to 92% of the slots they reach at one add every eight cycles.
The committed ``test=capacity`` keeps the c ^ (k << 30) set at one add every
six cycles from its own starting state, where it loses none.

The layout
----------

``make slice`` (8 threads) started from synthesis on 5a5208b with r20's
flow and ECO stage. It took 48 minutes to the tree and 38 more to the end of
the global route's repair. The detailed route's first pass took 43 minutes
(28,849 violations) and its second 70 (4,177 left), about twice r20's times
on the machine of that run, and the route ended clean after 3 h 26 min.
The figures are the flow's, SS for setup and FF for hold, with the
parasitics each stage has, and sign-off's for the routed layout:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - notes
   * - synthesis
     - 
     - 
     - 87,825 cells, 18,571 um2 (r20: 86,275, 18,349 um2)
   * - placement, after its repair
     - -0.20 ps
     - 
     - 82 buffers on 31 nets (r20: -0.37 ps)
   * - after the tree and its repair
     - -48.19 ps
     - +7.88 ps
     - 1,583 hold buffers for 1,089 endpoints (r20: -46.71 ps, +7.84 ps, 1,365)
   * - global route, before repair
     - -174.9 ps (1,333 endpoints)
     - 
     - 0 overflow, 994,519 um (r20: -155.6 ps over 1,493, 958,909 um)
   * - global route, after repair
     - -12.55 ps (47 endpoints)
     - +8.02 ps
     - 228 hold buffers (r20: -18.9 ps over 104, +8.0 ps, 509)
   * - detailed route
     - -34.0 ps (sign-off)
     - -5.9 ps (sign-off)
     - 13 passes to 0 violations, 3 h 26 min, 32.1 GB peak (r20: 17 passes, 2 h 5 min, -44.4 ps, -6.0 ps)

A top on the placed slice
-------------------------

While the slice was being placed, the top was started on an abstract of the
slice's placement (``make slice-abstract SLICE_ABSTRACT_SOURCE=3_place
SLICE_ABSTRACT_VARIANT=base``, then ``make top-grt`` in a work folder of its
own), to see the spine's new level queues early. Its tree's repair read
-3,794 ps of setup and -4,186.9 ps of hold at ``u_slice2/cfg_wdata[18]``.
The placed slice has no clock tree, so its views give the ``clk`` pin the
whole unbuffered clock net as input capacitance (4,313 fF in the slow view),
and the top's tree, driving that, reaches the slices some 4 ns late. The run was stopped in its tree step. Only
the views of a slice with its tree (``4_cts`` or later) can start the top.

Sign-off of the base layout
---------------------------

``signoff run signoff/book_slice.toml --only slack,electrical,clocks -D
slice_variant=base -j 4``, on 845817e's tree (the RTL of 5a5208b), shortened:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 453 s
           fail slew/func/SS: 15 pins over; worst pipeline/_70425_/A 0.3376 ns (at most 0.32), pipeline/_70658_/A 0.3376 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed, 454 s
           fail setup/func/SS: -0.033958 ns (at least 0), pipeline/replay_cancel_q$_SDFF_PP0_/QN to
           pipeline/s2_new_inwin$_DFFE_PP_/D; 55 of 20880 endpoints miss, by 0.5045 ns in all
           fail hold/func/SS: -0.001706 ns (at least 0), scan_in[1] to pipeline/table_count[4][6]$_DFFE_PP_/SI; 1 of 20880 endpoints miss
           fail hold/func/FF: -0.005916 ns (at least 0), pipeline/s3_op[33]$_DFFE_PP_/QN to pipeline/n_add[6]$_DFFE_PP_/D; 5 of 20880 endpoints miss
   FAIL  clocks       10 of 11 items passed, 1067 s
           fail pending/*: nothing fails under the pending row book_slice:clocks: remove the row

(The shift lines repeat the func ones.) Every clock check passed: the worst
clock pin slew at TT is 54.9 ps (r20: 62.2 ps at ``s6_code[64]``), and port
skew is 26.5 ps at SS against 55.6 ps. The pending row for r20's clock pin
was therefore removed. As in r20, the worst setup path is launched from a
free register clocked at 371.6 ps into a gated one clocked at 313.2 ps. The
slew misses are on two ``pipeline`` inputs, not on scan-enable pins as in
r20, and read 302.8 ps at TT and 288.2 ps at FF.

The ECO stage (threshold swaps, then repair, then every wire routed again)
started at once. Its swaps took the flow's worst setup slack from -34.0 ps
(189 endpoints under 10 ps, 1,148 cells swapped in the first round) to
+10.41 ps in ten rounds, with SLVT at 6.5% of 96,455 cells. The repair then
put 35 buffers on 24 nets for slew and 97 hold buffers in, for an estimated
+10.41 ps of setup and +8.01 ps of hold before routing (132 cells new or
resized, 96,905 nets to route again):

.. code-block:: text

   [INFO FLW-0960] after the threshold swaps: RVT 57027, LVT 33171, SLVT 6257 (6.5% of 96455 cells)
   [INFO FLW-0985] after repair, before routing (changed nets estimated):
   worst slack max 10.41
   worst slack min 8.01

That detailed route was cut off in its second pass when the machine was
replaced. ``make slice`` ran the stage again from its start on the next
machine (the stamps of the flow's stages were kept, so only the ECO stage and
the abstract ran). The swaps and the repair gave the same figures as above,
and the route of every signal net took 4 h 2 min on 8 threads (51, 82, 57
and 27 minutes for its first four passes, with CI and the top's flow beside
it), ended with 0 violations at 813,881 um, and peaked at 35.1 GB.

ECO layout
----------

``signoff run signoff/book_slice.toml -j 6 --record`` on the ECO layout
(tree of 637b019 with the two pending rows of the slice removed, 53 min,
beside the top's detailed route) passed 26 checks, slack and electrical
among them for the first time on the mended RTL, and failed one:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 2543 s
   PASS  drc          3 of 3 items passed, 2930 s
   PASS  mutants      2 of 2 items passed, 3045 s
   FAIL  rtl          4 of 6 items passed, 3174 s
           fail registers: 240 of 9744 registers' next states differ from the RTL: registers.increment[3], level_path.w_update, own_entries.prorata.partial_sum[10], ...
           error macros: 81 of 1724 macro inputs are undecided, with differences elsewhere: pipeline.g_way[3].way.ram/addr_in[0], ...
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL book_slice (not signed off): 26 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The check's ``points.txt`` listed one register that differs
(``registers.increment[3]``, the increment of the double-error count), 239
unmatched, 703 undecided, and 14 registers present on one side only. Among
the RTL's, ``pipeline.writeback_double_q`` has the same next state and reset
as ``lost_inc_q``, which the mend of the double-error occupancy added, and
the synthesised netlist has one flop for both (``lost_inc_q``). The
differing increment is the sum that reads it, so the check could not pair
the RTL's second register with the netlist's flop.

9c55a43 gives the RTL the single register that the netlist has
(``lost_inc_q``, read by both sums), so the design is unchanged. Two runs of
the whole configuration on the same ECO layout followed, with that RTL and
``-j 5``. The first (66 min) passed rtl and failed only on the pending row,
which no longer matched a miss. The second, without the row (65 min,
``--record``), signed the slice off:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3863 s
           note: not a full proof: 800 of 31264 compare points rest on 20000 random cycles (pipeline.g_way[3].way.ram/addr_in[0], ...)
   PASS  mutants      2 of 2 items passed, 3509 s
           note: survivor 108 (control): rtl/slice_registers.sv:114: rst_n stuck at 1 in 'increment[c] <= 2'd0', in the logic of registers.increment
   SIGNOFF PASS book_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the first run (setup +5.0 ps, hold +5.3 ps, 102.16
mW), and ``runs/signoff.csv`` holds them.

Worst timing figures per mode and corner, from its reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +5.0 ps
     - +227.4 ps
     - +343.5 ps
     - +11.4 ps
     - +11.7 ps
     - +5.3 ps
   * - shift
     - +5,617 ps
     - +5,721 ps
     - +5,778 ps
     - +11.4 ps
     - +11.7 ps
     - +5.3 ps

The worst setup path runs from ``own_entries/s5_removed[8]`` to
``own_entries/entry_ahead[14][8]``, the worst hold path between two bits of
``pipeline/own_s4_removed``. The worst slew at SS is 290.5 ps against 320 ps
(``pipeline/place28122/A``). The ECO layout's views moved the functional
ports' arcs by at most 5.1 ps from the base layout's (``runs/r24_top.rst``).

.. image:: r23_slice_eco.png

The ECO layout (``scripts/layout_picture.py`` on its ``6_final.def``).

.. image:: r23_slice_routed.png

The base layout (``scripts/layout_picture.py`` on its ``6_final.def``).
