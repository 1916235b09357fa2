r14: the slice with the relocation check in S3, judged at global route
=====================================================================

r11's routed slice missed setup by 78 ps at SS on 2,210 endpoints, and the
worst path ran from ``pipeline/s4_op[0]`` to ``pipeline/stash_word[10][0]``.
For a relocation the stash entries loaded on ``early_commit``, which waited on
a 16:1 read of the stash, an id and instrument compare and the own-array
conflict, and then fanned out to the load mux of each of the entry's 117
bits. Commit 79bba10 makes the check in S3 and registers it, so that the S4
enables wait only on that flop, the way error flops and the slot decode (the
RTL's own comment and assertions give the reasoning). A sequential
equivalence check of the old against the new ``slice_pipeline`` in Yosys
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 6``) proved
12,196 cells equal with none left unproven, on a script that was not
committed. The bench, coverage and mutants at both levels pass on 79bba10
(slice: 11 of 11 runs, lines 99.54%, branches 98.72%, mutants 30 of 30 and
19 of 20; top: lines 99.63%, branches 98.74%, mutants 29 of 30 and 18 of 20).

The trial ran the flow of 79bba10 (which also gives the scan ports their
buffers at stitching) at 8 threads, as r11 did, from synthesis through
global route, beside r11's detailed route on the same machine. The two runs
differ in the RTL and in 16 port buffers, so the comparison is of two
placements, not of the RTL change alone.

.. list-table::
   :header-rows: 1

   * - stage (flow's figures)
     - r11
     - r14
   * - placement, before its repair
     - -174.9 ps, 3,806 endpoints, endpoint TNS -172.1 ns
     - -200.3 ps, 1,637 endpoints, -94.1 ns
   * - placement, after its repair
     - -1.76 ps, 9 endpoints
     - -12.1 ps, 74 endpoints (``pipeline/z_less``)
   * - after the tree and its repair
     - -34.09 ps, 1,186 hold buffers
     - -50.60 ps, 1,396 hold buffers
   * - global route, wire
     - 966,550 um
     - 997,004 um
   * - global route, before repair
     - -183.0 ps, 3,345 endpoints, endpoint TNS -184.8 ns
     - -244.6 ps, 1,765 endpoints, -95.1 ns
   * - global route, after repair
     - -31.4 ps, 665 endpoints
     - -108.5 ps, 753 endpoints (``pipeline/s3_retire[3]``)
   * - global route, hold after repair
     - -19.2 ps
     - +8.0 ps, 344 hold buffers
   * - nets detouring more than 20 um (``scripts/guide_detour.py``)
     - 157
     - 327, most at the mouth of the level channel (x 75 to 125, y 75 to 150)

The change did what it was for: half of the failing endpoints are gone at
every stage, and with them half of the endpoint TNS, which is the size of
the stash (16 entries of 117 bits). The worst slack got worse, though, and
its paths moved elsewhere: into the S3 registers fed from S2 (``s3_inwin``,
``s3_stash_equal``, ``s3_retire``), into ``own_entries/qpos_data`` and into
``z_less``, which compares against the relocator's stash word and still
reads it through the 16:1 mux in S4. r11's worst endpoint at global route
was also an S3 register (``s3_stash_inwin``). With one placement of each,
we cannot tell how much of the 60 ps at global route is the new S3 logic
(a second 16:1 read of the stash, which loads the stash flops' outputs)
and how much is a different placement. As run, r14 is not better than r11
at global route, and its global routes crowd the level channel's mouth
twice as often. The change stays in the RTL, since the stash group it
removes would otherwise have to be closed by repair, but it does not close
the slice alone. The S2-to-S3 cone (the stash residency search, which reads
every stash entry and feeds ``s3_stash_*``, and now shares the stash flops'
outputs with the S3 check) and the ``z_less`` compare are the next paths to
shorten in the RTL, before the next full run.
