r10: the top on the slice's global-route views
=============================================

The top was built again from synthesis with ``make top-grt`` and
``make top-route`` on the views of r10's slice at its global-route stage
(``ABSTRACT_SOURCE`` 5_1_grt, clock wires estimated on M5; the LEF is the
same as the routed slice's), so that it could be routed while the slice was.
Its finish merged the routed slice's GDS, and sign-off read the routed
slice's own views (base variant). What changed against r09, and why:

- The spine is balanced to the slices' port registers, which are the only
  slice registers that talk to it, instead of to the median of all slice
  registers: on r08, routed, the port registers sat at 340 ps and all
  registers at 367 ps, and r09 missed hold by 30.7 ps at the slice outputs.
  On r10's slice the port registers sit at 374 to 379 ps
  (``SLICE_CLOCK_INSERTION_PS`` = 375).
- ``clock_balance.tcl`` used to delay the spine first and the ungated tree
  up to the gated one afterwards, which left the spine 40 ps after the
  slices (615 ps against 575 ps on r08's views). The gated and ungated
  spine registers now meet first and then move together; the fixed delay
  chain ahead of the spine is gone. Result: spine medians 614 and 623 ps
  against a target of 609 ps, four delay buffers ahead of the spine buffer.
- Clock gates are cloned as in the slice (32 registers, 40 um): 130 gates
  became 455. The event-queue entries' gates had sat up to 60 um from their
  130 registers, with 130 ps of clock slew at TT on 423 pins in r09.
- Gates far from their leaf buffer get repeaters on the way: the tree
  builder had hung gates in the channels between the slices on a leaf net
  117 by 142 um, at 186 ps of slew at TT. 16 repeaters were placed; on the
  global-route database no clock pin is then over 60 ps at TT (worst
  33.5 ps, estimated).
- The rows just above and below the keep-out are cut: their outer rail lay
  on the keep-out's routing blockage, took no via, and dropped 2.7% of VDD
  in r09 (2.67% was the top's worst drop; without those rows r09's map read
  0.64%).

.. list-table::
   :header-rows: 1

   * - figure (the flow's estimate)
     - r09
     - r10
   * - hold buffers after the tree / at global route
     - 595 / n.a.
     - 2,504 / 591
   * - setup / hold after the tree
     - +52.9 / +5.0 ps
     - +29.7 / +4.9 ps
   * - detailed router, violations after the first pass
     - 14,054
     - 14,285
   * - detailed router, to no violations
     - 52 min, 8 threads
     - 34 min, 8 threads (18.3 GB)

The hold repair after the tree started at -142.4 ps on the scan input of
``u_bridge.answer_rdata[24]``, one of the registers whose clock runs
through the new repeaters (below). In the same run without the repeaters
it started at -64.4 ps on ``g_port[0].u_port.u_qpos_queue.arrival_data``,
the spine's registers that capture a slice's queue-position outputs: both
clock branches run about 600 ps from the root at SS and part only at the
clock centre, so the early and late derates on the two branches count
against hold there.

The top was built twice with the same inputs: ``make top-final`` was called
with another thread count than ``make top-route`` had been, which the
stages' hash counts, and rebuilt the top from synthesis. The second build's
figures (tree, global route, 14,285 violations after the first routing pass,
34 minutes) equal the first's, and it is the layout signed off here.

Sign-off of the routed top (``signoff run signoff/vauxite_ob.toml -D
slice_views=<routed slice> -D top_variant=base``; the tool's own lines,
shortened):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, placement, parasitics, corners, grid,
       equiv, constrained, exceptions, sdc, crossings, bench, rtl, power,
       routing, macros, coverage, lvs, gatesim (22 of 22)
     - pass
   * - clocks
     - pass (r09: clock slew 130 ps at TT on 423 pins, port skew 69.6 ps);
       failed only because its pending row was still listed, now removed
   * - ir
     - pass, 0.59% VDD (4.1 mV) and 0.50% VSS (3.5 mV) against 2.0%, with
       the bump sources (r09: 2.67%); failed only because its pending row
       was still listed, now removed
   * - slack
     - setup +282 ps at SS; hold +5.9 ps at SS, -2.5 ps at FF on 2 of
       23,274 endpoints, from the input port ``ev_data[25]`` to
       ``u_dispatch.event_data[25]``; no path between the spine and a slice
       misses
   * - electrical
     - 9 pins over the 320 ps slew limit at SS, worst 347 ps at
       ``g_port[0].u_port.u_event_queue.g_entry[1].data_q[103]``'s scan
       input

The project's own checks on both routed levels (``scripts/flat_checks.sh
final``, with ``TOP_RESULTS`` and ``SLICE_RESULTS`` set to the two base
folders):

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r10
   * - flat setup, SS (inside the slices)
     - -266.8 ps
     - -226.1 ps
   * - flat hold, SS func / FF func / SS shift
     - -56.9 / -51.6 / -67.1 ps
     - -32.9 / -36.3 / -37.3 ps
   * - slice budgets, worst miss
     - hold by 62.6 ps
     - hold by 12.4 ps (``u_slice3 cfg_rdata[8]``); ``scan_out[7]``
       setup in shift by 250 ps
   * - clock skew across both levels, SS
     - 241.7 ps
     - 292.1 ps (spine 556.9 to 814.5 ps, slices 522.3 to 695.9 ps)
   * - insertion delay, SS
     - 757.7 ps
     - 863.8 ps (``u_bridge.answer_rdata``)
   * - SLVT share, both levels
     - 4.0%
     - 7.7%

The spine's latest registers are the APB bridge's answer registers
(``u_bridge.answer_rdata``), placed in the left channel at x = 96 to 99 um,
behind clock gate ``_55048_``, which is fed from the spine's leaf through
four of the new repeaters (``clock_gate_feed_7`` to ``_10``) along the
channel. The repeaters that cured the slew put those registers 250 ps after
the spine's earliest: the insertion target needs these registers near the
spine, or a tree that balances such a branch.
The picture is ``r10_top_routed.png``.

The top's ECO stage (``flow/common/eco.tcl``, run as the flow variant eco
on the routed slice's views) then repaired 13 slew misses with 19 buffers
and added 125 hold buffers: 144 cells new or resized, 280 nets routed again,
595 violations after the router's first pass and none at the end. Sign-off
of that layout was run for the checks that the ECO can change
(``signoff run ... -D top_variant=eco --only
lock,design,parasitics,slack,electrical,clocks,equiv,routing,placement``):
slack, electrical and clocks pass (setup +15.5 ps at SS, hold +4.9 ps at FF
and +9.5 ps at TT, clock slew 26.7 ps, port skew 47.8 ps), as do equiv,
routing, placement and parasitics; the three reported FAIL only because
their pending rows for the base layout were still listed, and those rows
are removed. The other checks (drc, lvs, ir, gatesim, mutants and the
rest) have not been run on the ECO's layout, and the flat checks above are
of the layout before it.

The design-rule check of the ECO's layout was then run on its own
(``signoff run signoff/vauxite_ob.toml -j 3 -D slice_views=<r10's routed
slice> -D top_variant=eco --only drc``, a run with no lock check, in a
clone of c7c8324, whose configuration is the current one for this check).
It took 5,300 s and passed its items; the tool reported FAIL only because
the pending row for this check was still listed, which is now removed. Its
lines: "the deck ran on 333 of the die's 1665 windows; --seed draws
others" and "194970 markers lie in 17 rules that stock blocks break too,
and are not judged". LVS, IR drop and gatesim have still not been run on
the ECO's layout.
