r15: the top on r11's routed slice
==================================

The top was built again on the views of r11's routed slice, before its ECO
stage (base variant: LEF, and the slow, fast and typical Liberty views,
each written in a session of its own by ``make slice-abstract
SLICE_ABSTRACT_VARIANT=base``). Two things changed against r10:

- The spine is balanced to the slice's port registers as routed. On r11's
  routed slice, with the flow's extraction, the port registers sit at a
  median of 300 ps (inputs) and 309 ps (outputs) from the slice's clock
  pin at SS, and all registers at 322 ps. r10's figure of 375 ps came from
  its global-route database, with clock wires estimated on M5, and would
  have clocked the spine 65 ps after the slices' port registers.
  ``SLICE_CLOCK_INSERTION_PS`` is now 305 (26e37ab).
- The slices are r11's, 85,696 cells as synthesised (r10: 83,883).

The stages ran from synthesis through detailed routing with ``make
top-grt`` and ``make top-route``. The RTL of the own array changed on main
while the detailed route ran (8333ac1), which restarted the top's stamps
at synthesis, so the finish stage (fill, merge of the slice's GDS, final
report) was run with the flow's own targets on the routed database, with
the same settings. The top's ECO stage was not run.

.. list-table::
   :header-rows: 1

   * - figure (the flow's estimate)
     - r10
     - r15
   * - spine against the slices' port registers, after the tree
     - spine medians 614 and 623 ps, target 609 ps
     - spine medians 531 and 531 ps, target 539 ps; 2 delay buffers
       ahead of the ungated registers, none ahead of the spine
   * - setup / hold after the tree
     - +29.7 / +4.9 ps
     - +40.2 / +4.9 ps
   * - hold buffers after the tree / at global route
     - 2,504 / 591
     - 1,752 / 447
   * - global route, wire
     - 
     - 480,068 um, no overflow; no setup miss, hold from -12.5 ps to
       +5.0 ps
   * - detailed router, violations after the first pass
     - 14,285
     - 13,942
   * - detailed router, to no violations
     - 34 min, 8 threads (18.3 GB)
     - 68 min, 8 threads (18.3 GB), 26 passes

The detailed route spent its second half on 13 to 19 violations that
moved from pass to pass, and ran beside the trial r16's placement and the
slice's sign-off, so its time is not comparable with r10's.

.. image:: r15_top_routed.png

Sign-off of the routed top
--------------------------

``signoff run signoff/vauxite_ob.toml -D
slice_views=build/flow_slice/results/asap7/book_slice/base -D
top_variant=base``, at 4 cores, beside the slice's trial and the top's ECO
stage (the tool's own lines, shortened). The run had not ended when this
record was written; the checks that had reported by then:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 141 s
   FAIL  electrical   11 of 13 items passed, 1073 s
           fail slew/func/SS: 2 pins over; worst _47488_/Y 0.3627 ns (at most 0.32), _47489_/Y 0.323 ns (at most 0.32)
   FAIL  slack        28 of 30 items passed, 1078 s
           fail hold/func/FF: -0.001957 ns (at least 0), g_pair[1].u_level_pair.out_data[16]$_DFF_P_/QN to
           u_level_merge.g_pair[1].g_entry[0].data_q[16]$_DFF_P_/D; 21 of 23274 endpoints miss, by 0.01354 ns in all
   PASS  routing      6 of 6 items passed, 1470 s
   PASS  power        4 of 4 items passed, 1768 s
           note: each book_slice counts with the 100.7 mW of its own run
   PASS  bench        15 of 15 items passed, 1827 s
   PASS  clocks       16 of 16 items passed, 2180 s
   FAIL  ir           0 of 2 items passed, 2459 s
           fail drop/VSS: 2.9659 % (at most 2), 20.8 mV at u_slice0 (97.965, 87.41)
           fail drop/VDD: 2.8323 % (at most 2), 19.8 mV at u_slice3 (346.842, 275.535)
   PASS  gatesim      22 of 22 items passed, 3691 s

Setup passes. The hold misses that this run sees lie inside the spine's
level merge, and the two
slew misses on a net of the spine; both are what the ECO stage is for.
The IR drop is new: r10's top read 0.59% and 0.50%. The worst points are
the four slice instances, each of which now draws its own run's 100.7 mW.
We have not yet found how much of the difference is the slice's power and
how much the way the current enters the slice's pins. The bench's stimulus
for ``test=own`` changed on main while this run was going (a20f4df): the
bench check had passed on the old cases, and gatesim may have read the new
ones.

The top's ECO stage (``flow/common/eco.tcl``, run with the flow's targets on
the same views) took hold from -1.96 ps to +5.0 ps before routing, with 122
hold buffers and 13 slew buffers, 137 cells new or resized and 270 nets to
route again. Its detailed route went to no violation in four passes (583,
24, 25, 0), and the stage ended at 06:52, an hour after it started, beside
the sign-off run. On its layout, ``signoff run signoff/vauxite_ob.toml -D
slice_views=build/flow_slice/results/asap7/book_slice/base --only
slack,electrical,clocks`` passes all three:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 678 s
   figures: period_ns=1.111 setup_slack_ns=0.017075 hold_slack_ns=0.004236

(slack and electrical failed only on the pending rows that listed their
misses before the ECO, which are now removed). The full run of the ECO's
layout, with IR drop, DRC and LVS, was not made.

Across both levels
------------------

``scripts/flat_checks.sh final`` on r15's top and r11's slice (both base
variants, before their ECO stages):

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r15 on r11
   * - flat setup, SS, func
     - -226.1 ps
     - -77.0 ps (``u_slice2/pipeline/s4_op[0]`` to ``stash_word[10][0]``)
   * - flat hold, FF, func and shift
     - -36.3 ps
     - -15.5 ps (``u_slice2/pipeline/s6_code[70]`` to ``s6_code[50]``)
   * - flat hold, SS, func / shift
     - -32.9 / -37.3 ps
     - -1.1 / -9.0 ps (``scan_in[1]`` to a spine level-queue register)
   * - slice outputs into the spine, worst hold slack
     - 
     - FF: -11.0 ps (u_slice1), -8.0 ps (u_slice0), +2.5 and +5.3 ps
       (u_slice3, u_slice2); SS: +5.6 ps
   * - mean clock arrival at the slices' registers, SS
     - 
     - 491.9, 494.2, 517.6 and 516.7 ps
   * - clock skew, SS (``scripts/clock_tree.tcl``)
     - 292.1 ps
     - 247.5 ps
   * - insertion delay, SS
     - 863.8 ps
     - 739.1 ps (``u_bridge.answer_rdata``)

At FF the slices' outputs into the spine miss hold by up to 11.0 ps in
flat timing, where the top's own run, which times the slices by their
Liberty views, sees no miss there. The views are kinder than the flat
netlist at the slice's edge, so the spine's hold repair has to work from
flat timing, or keep a margin of that size at the slice outputs.

The spine's registers span 498.7 to 696.1 ps at SS, and each slice's 121.7
ps (448.6 to 570.3 ps in u_slice0). The new balance brought the spine down
by about 85 ps, which took 124 ps off the insertion delay, but the spread
inside each slice is larger than the skew target by itself, so the target
needs a different tree in the slice. SLVT cells are 6.1% of both levels'
cells (``scripts/vt_share.py``; r10: 7.7%). The scan shift had not ended
when this record was written.
