r08: the slice routed to GDS, and its first full sign-off run
============================================================

The slice of r07's third try (RTL of 0aeeabf, flow of 7814239) was routed
and written to GDS with the stock stages, and ``signoff run
signoff/book_slice.toml`` was run on it in full. The picture is
``r08_slice_routed.png`` (macros blue, flops green, other cells grey).

Global routing needed 25 rounds to clear overflow with M2 and M3 held back
at 0.5 and 0.35, and ended with none. The detailed router took 2 h 0 min on
8 threads (26,537 violations after its first pass, 3,820 after the second,
171 after the fourth, one from the twelfth to the twentieth, none after
the twenty-first). The final layout has 83,172 cells, 4.5% of them SLVT.

Sign-off, by check (the tool's own lines, shortened):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage
     - pass
   * - placement, macros, grid, routing, antenna, drc, lvs, parasitics,
       corners, sdc, constrained, exceptions, crossings, equiv, power
     - pass (each also reported its pending row as no longer needed)
   * - ir
     - pass, 0.77% on VDD and 0.80% on VSS against the slice's 1.0%
   * - structure
     - 17 constant outputs and 3 unread inputs without an entry; the
       entries were added in f993fc2 and structure passes with them
   * - slack
     - setup -267 ps at SS (``pipeline/z_equal`` to
       ``own_entries/s4_select_seen``), 3,518 of 19,541 endpoints; hold
       -51.6 ps at FF (``pipeline/s5_idx[30]`` to ``s6_idx[30]``), 380
       endpoints
   * - electrical
     - 510 pins over the 320 ps slew limit at SS (worst 915 ps), two
       outputs over their capacitance limit
   * - clocks
     - clock slew 236 ps at TT at ``pipeline/s6_idx[30]``, 43 of 9,104
       clock pins over 60 ps
   * - gatesim
     - every run failed at its first edge on a spine assertion
       (``spine_input_queue.sv:118``) that fired before the reset
       synchroniser had reset the spine; with the fix of f993fc2, all 22
       runs pass (``--only gatesim``)
   * - mutants
     - 30 of 30 and 18 of 20 caught
   * - rtl
     - 309 of 9,167 registers and 7 level-bank address inputs differ from
       the RTL. The trail starts at ``level_path.w_update`` and
       ``zero_busy[1]``, which the check finds unmatched; equivalence with
       the synthesised netlist and every gate-level run pass, and the
       difference is not yet explained
   * - record
     - open: no run has passed, so ``runs/signoff.csv`` is not written

Cause of the timing misses. The flow's own estimate after the tree was
-44.9 ps; sign-off's -267 ps comes from nets that the router made long and
that no repair saw after routing (the slice skips the flow's repair after
global routing, ``SKIP_INCREMENTAL_REPAIR``). The worst path starts at an
``INVx1`` driving 33 fF with a 539 ps slew, and the 510 slew misses are of
the same kind. The hold misses are flop-to-flop hops behind one clone of a
clock gate whose net was left with a 236 ps slew. Both point to repair after
global routing, and to sizing the cloned gates, in the next slice run.

The DRC deck ran on 76 of the slice's 378 windows, a sample that sign-off
draws, and 28,112 markers lie in 16 rules that stock blocks also break,
which it does not judge. Flat timing and the clock checks across both
levels are in r09.
