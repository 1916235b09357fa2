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
     - routed and signed off in full (24 checks pass); ECO stopped in its detailed route
     - -78.1 ps routed, -39.4 ps after ECO repair (flow's figures)
     - -57.78 ns
     - -15.5 ps routed, +8.0 ps after ECO repair (flow's figure)
     - 0
     - pass (76 of 378 windows)
     - 12,336
     - 85,696 synthesised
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
   * - r14
     - slice, 79bba10 (trial)
     - global route
     - -244.6 ps before repair (1,765 endpoints), -108.5 ps after
     - -95.1 ns before repair
     - +8.0 ps
     - 0
     - 
     - 
     - 
   * - r15
     - top, 26e37ab, on r11's slice
     - routed; the full run of its base layout did not end, two of its ECO layout were stopped by memory limits; ECO stage routed
     - +17.1 ps after the ECO stage (sign-off; setup passed before it too)
     - 
     - +4.2 ps after the ECO stage, -1.96 ps before
     - 0
     - not ended
     - 
     - 
   * - r16
     - slice, 8333ac1 and two pipeline commits (trial)
     - global route
     - -294.4 ps before repair (2,092 endpoints), -46.3 ps after
     - -100.7 ns before repair
     - -20.4 ps
     - 0
     - 
     - 
     - 
   * - r17
     - top, f252635, on r11's slice
     - routed and signed off (base layout, SIGNOFF FAIL: slack, electrical); ECO stage routed, its layout signed off (SIGNOFF OPEN: 28 passed, levels and record open)
     - +26.3 ps after the ECO stage (sign-off; setup passed before it too)
     - 
     - +4.7 ps after the ECO stage, -4.35 ps before
     - 0
     - pass (333 of 1,665 windows, base and ECO layouts)
     - 
     - 
   * - r18
     - slice, r11's layout with the ECO stage's threshold swaps (ae57dad)
     - signed off as the flow variant ``vt`` (``--only slack,electrical,clocks,lvs,routing,drc``: slack, electrical and clocks open; the full run was stopped by memory); the ECO stage's detailed route stopped by memory
     - -42.5 ps (sign-off), -33.4 ps after the repair (flow's estimate, not routed)
     - -3.73 ns
     - -15.5 ps (sign-off), +8.0 ps after the repair (flow's estimate)
     - 0
     - pass (76 of 378 windows)
     - 
     - 95,335 (10.3% SLVT)
   * - r19
     - slice, 6f9ede3
     - ECO layout, signed off with ``--only slack,electrical,clocks,lvs,routing`` and ``--only drc`` (slack open, the rest pass)
     - -11.5 ps (sign-off, ECO layout, 1 endpoint); base layout -26.3 ps
     - -0.012 ns (base: -1.92 ns)
     - +7.8 ps (ECO); base -33.5 ps
     - 0
     - pass (76 of 378 windows)
     - 20,142
     - 91,916 (6.9% SLVT after the swaps)
   * - r20
     - slice, 9322815 (RTL of 44071e5)
     - ECO layout with every wire routed again, full ``signoff run`` (23 passed; electrical and clocks open); the incremental ECO route had stopped at DRT-1231 in four runs
     - +4.8 ps (sign-off, ECO layout); base layout -44.4 ps (107 endpoints)
     - 0 (base: -1.29 ns)
     - +5.5 ps (ECO); base -6.0 ps (3 endpoints)
     - 0
     - pass (76 of 378 windows)
     - 20,265
     - 94,156 (5.8% SLVT after the swaps)
   * - r21
     - top, 65acd7a (ECO stage 57fe58e), on r20's ECO views
     - ECO layout with every wire routed again, full ``signoff run`` (SIGNOFF OPEN: 28 passed, levels and record open); the incremental ECO route had left ``ev_data[8]`` open
     - +87.7 ps (sign-off, ECO layout); flat +6.0 ps
     - 0
     - +3.0 ps (ECO); base -3.7 ps (2 endpoints); flat +3.0 ps
     - 0
     - pass (333 of 1,665 windows)
     - 
     - 
   * - r22
     - slice, 9322815 (RTL of 44071e5), r20's base layout
     - ECO stage with clock-sink buffers, net splits and a repair from placement estimates; five attempts stopped (RSZ-0074, a crash in insert_buffer, nets open after routing), the sixth routed clean; sign-off stopped after slack and electrical, and the flow went back to r20's ECO stage
     - -122.5 ps (sign-off, ECO layout, 36 endpoints)
     - -0.93 ns
     - -32.4 ps (44 endpoints)
     - 0
     - not run
     - 
     - 
   * - r23
     - slice, 5a5208b (the five mends)
     - ECO layout with every wire routed again (4 h 2 min), full ``signoff run``: rtl failed on a merged register, then SIGNOFF PASS with the RTL of 9c55a43; base layout signed off with ``--only slack,electrical,clocks`` (slack fails, electrical open, clocks pass)
     - +5.0 ps (sign-off, ECO layout); base layout -34.0 ps (55 endpoints)
     - 0 (base: -0.50 ns)
     - +5.3 ps (ECO); base -5.9 ps (5 endpoints)
     - 0
     - see ``r23_slice.rst``
     - 18,571 (synthesis)
     - 87,825 synthesised (6.5% SLVT after the swaps)
   * - r24
     - top, 637b019 (RTL of 5a5208b), on r23's base views; ECO stage on its ECO views
     - base layout routed clean, signed off with ``--only slack,electrical,clocks`` (slack and electrical fail, clocks pass); ECO layout routed clean, full ``signoff run``: SIGNOFF PASS (tree of 9c55a43)
     - +32.8 ps (sign-off, base layout); +36.1 ps (ECO)
     - 0
     - base -14.3 ps at SS, -7.1 ps at FF (70 endpoints); ECO +0.4 ps
     - 0
     - 0 in 333 of 1,665 windows (ECO)
     - 7,371 (cells of the top level)
     - 37,681 synthesised
   * - r25
     - slice RTL with 24 and 32 stash entries (``r25/stash32.patch``), simulation only
     - capacity runs from 60 and 30 LFSR states; found the count of a just-enabled instrument going below zero
     - 
     - 
     - 
     - 
     - 
     - 
     - 6,984 flops in ``slice_pipeline`` at 32 entries (5,006 at 16), generic synthesis
   * - r26
     - slice, 2dd64ae (occupancy mend)
     - global route failed (overflow 10, one region); again with a soft blockage over the east SRAM pocket: global route clean, stopped before detailed route
     - -23.6 ps, then -41.8 ps (flow's estimates after the tree)
     - 
     - +7.6 ps, then +6.7 ps
     - 10, then 0
     - 
     - 18,508 (synthesis)
     - 

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_rtl_timing.rst``, ``r04_slice_placed.rst``, ``r05_top_placed.rst``,
``r06_slice_clock_tree.rst``, ``r07_slice_tree_again.rst`` (r07a and the
tree of r08), ``r08_slice_route.rst``, ``r09_top_route.rst``,
``r10_slice_eco.rst``, ``r10_top_route.rst``, ``r11_slice.rst`` (r11, and
the floorplan trials r12 and r13), ``r14_slice_trial.rst``,
``r15_top_route.rst``, ``r16_slice_trial.rst``, ``r17_top.rst`` (with
its analyses in ``r17/``), ``r19_slice.rst``, ``r20_slice.rst``, ``r21_top.rst``, ``r22_slice.rst``, ``r23_slice.rst``, ``r24_top.rst``, ``r25_stash_trial.rst`` (its scripts in ``r25/``), ``r26_slice_trial.rst``; r18 is recorded in
``r11_slice.rst``.
Pictures: ``r02_slice_placed_first.png``, ``r04_slice_placed.png``,
``r05_top_global_route.png``, ``r08_slice_routed.png``,
``r09_top_routed.png``, ``r10_slice_routed.png``,
``r10_top_routed.png``, ``r11_slice_routed.png``, ``r15_top_routed.png``,
``r17_top_routed.png``, ``r17_top_eco.png`` (after its ECO stage),
``r19_slice_routed.png``, ``r20_slice_routed.png``, ``r20_slice_eco.png``, ``r21_top_eco.png``, ``r22_slice_eco.png``, ``r23_slice_routed.png``, ``r23_slice_eco.png``, ``r24_top_routed.png``, ``r24_top_eco.png``. r18
has no picture of its own: it keeps r11's placement and wires.

The top's figures in r05 leave out the paths inside the slices (the slice
is a macro there).

Verification figures of commit 52a915e, from ``signoff run --only
lock,design,bench,coverage,mutants`` at each level (the slice is tested
where it stands, through the top's bench). Commit 0aeeabf gave the same
figures, apart from the slice's control mutants, and so did 79bba10, the
relocation check in S3, whose draw includes a mutant of the new S4 flop
(caught by ``test=capacity``). On 8333ac1, the own array's shorter paths,
the slice's figures are the same and the top's branches read 98.75%; the
top's draw no longer holds mutant 13 and holds 31 instead, which survives:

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
     - 19 of 20 (0aeeabf: 18 of 20)

Surviving mutants. The slice's control mutant 95 (``slice_registers.sv:86``,
the retire-pending term of ``enable_request`` stuck at 1, so that an enable
issues while the older epoch of its instrument is still being retired) is
now caught by ``test=enable``. A new section of that run puts four orders
in sets 224 and up, which a scrub pass reaches last, writes four disable and
enable pairs back to back and adds the same ids again. With the mutant the
fourth enable brings the epoch back before the scrubber reaches those sets,
and the bench stops at command 681, the first of the adds, on a stale
update of an empty level where a fresh one was expected. With the orders in
sets below 24 instead, the mutant passes, so it is the scrubber's progress
that the section depends on. The enable run is about 3 us of simulated time
longer. The bench check's note on run time read 43 s at the top and 47 s at
the slice, against 41 s at the top before, on a machine shared with other
jobs.

Top mutant 31 (``own_array.sv:181``, a group of the cancel summary stuck
at 1, in ``u_slice2``) is now caught by ``test=own``. With it, a cancel that
changes no own entry counts as touching one, so it is replayed while two or
more entries are pending, or one while the slice's queue-position output is
held. The specification replays only an event that would change a pending
entry (Vauxite-OB specification, Own orders), so its latency rule holds such
a cancel's level update to 16 cycles. The new section of that run puts every
own entry of each slice at one level behind a large order. Executions of
that order in all four slices make each slice's 16 updates share the
queue-position output a quarter each, and a second execution in the tested
slice waits in the replay queue until the first set has left the entries,
then marks all 16 pending again. A cancel of an order on another level
follows 48 cycles after the tested slice's last event, so the bench times
it as an isolated event. The design gives 11 cycles for each of the four
cancels, read from a build of the bench that printed every latency. A copy of the RTL with group 0 of ``cancel_groups`` stuck at 1 in
``u_slice2`` alone fails at the slice 2 cancel::

   BENCH FAIL          level update of command 1125 in slice 2 took 47 cycles without contention

With the mutant in ``u_slice0``, ``u_slice1`` or ``u_slice3`` instead, it
fails at that slice's cancel after 47, 51 and 47 cycles. The delay shrinks
by one cycle for each cycle added to the gap before the cancel, and the
mutant passes with a gap of 84, so the section depends on the other slices
keeping the merge busy. The own run is 1 us of simulated time longer. The
mutant runs were bench builds on copies of the RTL, outside sign-off, and
the sign-off mutants check has not been run on this change. Its bench
check (``--only lock,design,bench``) passes 11 of 11 runs at both levels,
in 42 s at the top and 45 s at the slice, with the latency figures
unchanged at 15 cycles per slice.

Those 15 cycles were the worst the run then measured, not the worst
uncontended figure. A slice issues only in every other cycle, so an event
that reaches its slice with the issue slot closed waits one cycle, and
every pro-rata event of the run met an open slot. Since dff2abc the
latency run presents every event twice, after 60 and after 61 quiet
cycles, and reads 16, 16, 16, 16 at both levels (``--only bench`` on that
commit), which meets the bound of 16 with no cycle to spare. With both
gaps set to 60 it read 15 again.

Top mutant 103 (``slice_pipeline.sv:513``, ``enable_waiting && want_scrub``
inverted in ``scrub_first`` of ``u_slice1``) survived CI's run of faf0f9d,
the first with the scrubber's turn for a waiting enable, because
``test=enable`` timed that enable in slice 0 alone. Since 4db7334 the timed
enable runs in every slice, and a copy of the RTL with the mutant in slice 1
fails there (``APB write of 7f7f7f7f to 008 not complete 2401 cycles after
its setup phase``). The mutants check on 4db7334 caught 29 of 30 at the top
(one more proved equivalent) and 19 of 20 of the control mutants, with 13
and 107 left, the two below under their new numbers.

We found no test within the specification for the four below. Mutant 13
is in the draws up to 79bba10:

- top 13 (``slice_input_buffer.sv:42``, ``count == 2'd1`` stuck at 1 in the
  write of ``entry[1]`` of the event buffer). It differs from the design
  only when the buffer holds two events and a third arrives that is not
  taken. The spine's event queue sends only against one of two credits
  (``SLICE_BUFFER = 2`` in ``spine_input_queue.sv``), and a credit returns
  only after the slice has taken an event, so at most two events are ever
  sent and not yet taken. In every other state the extra write goes to
  ``entry[1]`` while it is unused, and the entry is written again before it
  is read. The mutant is equivalent, but the proof from a zero start does
  not reach through the credit loop.
- top 106 (``slice_secded_decode.sv:39``, ``known`` stuck at 1 in
  ``single = overall && known`` of a level-word check). ``known`` only
  matters when the overall parity fails and the syndrome is above the last
  data position and not a power of two, which takes an odd number of three
  or more flipped bits. Every level write encodes its data afresh
  (``write_code`` in ``slice_level_path.sv``), and ``ECC_INJECT`` inverts
  ``bit_a`` and at most ``bit_b`` as well (Vauxite-OB interface, APB
  registers), so a stored level word never has more than two bits in error.
- top 109 (``slice_pipeline.sv:1444``, ``scrub_rewind`` inverted in the logic
  of ``scrub_issued_all``). The scrubber then issues one or two extra scrubs
  of sets 0 and 1 between issuing set 255 and its commit. A scrub clears
  only words of an epoch that is no longer current, which already count as
  free, and it takes an idle slot that no event, notify or enable wanted.
  What changes is when the relocator gets its idle slots, which the
  specification leaves open (Vauxite-OB specification, Table capacity) and
  the reference model does not represent.
- slice 107 (``slice_registers.sv:112``, the reset of the counter
  increments lost). The increments are loaded from signals that the first
  reset edge clears, so a slice reset of two cycles or more leaves them at
  zero. Only a ``rst_n`` pulse seen by a single clock edge, landing on a
  counted event, would show it, and the integration notes (Clocks and
  resets) require ``rst_n`` to stay low for at least four cycles.

On 78e7634 (the retimed replay queue, replays ahead of new notifies in the
table walk, and two new sections of ``test=resets``), CI's run of the same
checks gave 30 of 30 and 19 of 20 at the slice, 29 of 30 and 18 of 20 at the
top, and 99.5% and 98.7% (slice), 99.6% and 98.8% (top) of lines and
branches. Its draw holds four of the survivors above, under the numbers
slice 108 (``slice_registers.sv:112``, listed above as 107), top 13, top 106
and top 109 (now ``slice_pipeline.sv:1504``); mutant 31 is not in it.

The replay queue's candidate pair was probed by hand with three mutants,
of which one survived the bench: ``replay_cand_op[1]`` loaded from
``s2_op`` alone, without the ``younger_replays`` select. It differs only
when an op is cancelled while the queue still holds one and S2 holds no
younger replayable op. Outside the table walk a waiting replay issues before
any new op, so that state could only come from notifies that issued during
the walk while replays waited for its end. The first new section of
``test=resets`` reached it and caught the mutant, and the second showed
that the walk could then lose a queued release and reorder notifies (it
failed on 99f21ee, before the fix, at both levels). With replays now
going first in the walk (44071e5), neither section reaches that state, the
mutant passes the resets, own, ecc and hazards runs again, and we know of no way to reach the
``replay_op[0]`` arm of that select or the ``replay_count != 0`` term of the
count's reload. That reasoning is not proved.
