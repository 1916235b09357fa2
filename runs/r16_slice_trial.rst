r16: the slice with shorter S2, S4 and own-array paths, judged at global route
==============================================================================

r14's global route missed setup by 108.5 ps after repair, in the S3
registers fed from S2, in ``z_less`` and in the own array. Placement
reports of r14's global-route database (slow corner) showed where the time
went:

- ``s3_retire`` and the other S2 compares started at ``s2_from_y``, whose
  select of the forwarded word fans out to every bit of the four ways'
  words. About 190 ps of buffering came before the first gate of the
  SECDED decode.
- ``s3_inwin`` and ``s3_stash_*`` started at ``s2_op.inst``, which selects
  ``base[s2_op.inst]`` and feeds every instrument compare (about 150 ps of
  buffering).
- ``z_less`` subtracted the removed quantity from the S4 word and then
  compared it with the next event's quantity, and read the relocator's
  word through the stash's 16:1 mux.
- ``own_entries/qpos_data`` waited on the decrement of the removed
  quantity, and ``s4_cancel_seen``, ``s4_unknown_seen`` and
  ``own_full_inc`` on long OR trees or on the commit.

The pipeline now decodes and compares the forwarded word once, beside the
four SRAM words, and ``s2_from_y`` selects the results at the end. The
base is selected by a one-hot instrument code registered in S1. S3
registers the S4 word's remaining quantity and the relocator's stash word,
so that the new word in S4 is a mux of flops. That change is not on main:
``r16_pipeline.patch`` holds it, written by ``git diff 0d7970d bd396d7 --
rtl/slice_pipeline.sv`` from the branch that carries it, and applies to
``rtl/slice_pipeline.sv`` of 8333ac1. The own array registers the decrement and zero test of the
removed quantity ahead of S5, summarises a cancel's touches in groups of
four, and applies the commit after the full-table count's flop (8333ac1).
A Yosys sequential equivalence check proved the own array's change (5,324
cells, none unproven). The same check of the pipeline's change did not
finish (``equiv_induct -seq 2`` was stopped after 28 minutes, and a bounded
ABC check after 3 frames), so that change is not proved equivalent. It
passes the bench at both levels (11 of 11 runs), with coverage at 99.55%
and 98.79% (slice) and 99.64% and 98.80% (top). Its mutant draw leaves two
new survivors (slice 12, an SRAM enable stuck at 1; top 30, one bit of an
S2 quantity compare), which are listed in ``runs/README.rst``.

The trial ran the flow of 8333ac1 at 8 threads, as r11 and r14 did, from
synthesis through global route, beside the top's detailed route and
sign-off on the same machine. It differs from r14 only in the RTL.

.. list-table::
   :header-rows: 1

   * - stage (flow's figures)
     - r11
     - r14
     - r16
   * - placement, before its repair
     - -174.9 ps, 3,806 endpoints, endpoint TNS -172.1 ns
     - -200.3 ps, 1,637 endpoints, -94.1 ns
     - -166.6 ps, 999 endpoints, -81.0 ns (``prorata/step_remainder``)
   * - placement, after its repair
     - -1.76 ps
     - -12.1 ps
     - -0.49 ps
   * - after the tree and its repair
     - -34.09 ps, 1,186 hold buffers
     - -50.60 ps, 1,396 hold buffers
     - -27.23 ps, 1,277 hold buffers (``own_entries/qpos_data[38]``)
   * - global route, wire
     - 966,550 um
     - 997,004 um
     - 960,358 um
   * - global route, before repair
     - -183.0 ps, 3,345 endpoints, -184.8 ns
     - -244.6 ps, 1,765 endpoints, -95.1 ns
     - -294.4 ps, 2,092 endpoints, -100.7 ns (``own_entries/s4_execute_seen``)
   * - global route, after repair
     - -31.4 ps, 665 endpoints
     - -108.5 ps, 753 endpoints
     - -46.3 ps, 411 endpoints (``level_path/w_data[30]``)
   * - global route, hold after repair
     - -19.2 ps
     - +8.0 ps, 344 hold buffers
     - -20.4 ps, 70 hold buffers (``pipeline/s3_stash_tick[5]`` scan input)
   * - nets detouring more than 20 um (``scripts/guide_detour.py``)
     - 157
     - 327
     - 219, most in the tiles at x 75 to 125, y 75 to 125

Against r14, the changes took 62 ps off the worst slack after the
global-route repair and 342 endpoints off the failing count, and the
global routes are 37,000 um shorter with a third fewer detours. Against
r11 the worst slack after repair is 15 ps worse and the failing endpoints
are 38% fewer. The worst endpoint before repair is still in the own array
(``s4_execute_seen``, which was not changed), and after repair in the level
path (``w_data``), which no change here touched. The hold repair at global
route stopped at -20.4 ps after 70 buffers on a stash scan input, as r11's
did at -19.2 ps. Only one placement of each RTL was run, so part of each
difference can be the placement.

Not run: detailed routing, the ECO stage and sign-off of this RTL. The
pipeline's change stays off main until its equivalence is proved or its
new mutants are caught. The paths to look at next are the level
path's write data, ``s4_execute_seen`` and ``prorata/step_remainder``.
