# Vauxite-OB

Vauxite-OB is the order-book engine of a trading ASIC. It takes a normalized
market-by-order feed (add, modify, cancel, partial cancel, execute) for 32
instruments, keeps every resting order in four identical book slices, and
sends a market-by-price level update for each price level an event touches,
together with queue-position updates for our own resting orders. It is built
in ASAP7 at 900 MHz in two levels: the top level `vauxite_ob`, which holds the
spine (dispatch, queues, merge, APB registers), and the hardened partition
`book_slice`, placed four times. Each slice holds a four-way hashed order
table in four 256x128 SRAMs with a 16-entry stash, eight 128x64 level banks
and 16 own-order entries.

![Top level routed (r17, flow of f252635, on the views of r11's slice): the four slices in blue, the spine's flops in green, the keep-out the empty square a third of the way up](runs/r17_top_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the integration
notes in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/README.rst).

## State

**Not signed off.** The latest slice run is r20 (`runs/r20_slice.rst`),
built from synthesis on the RTL of main (9322815, which holds the table
walk's fix of 44071e5) with the flow of a068c71; its ECO stage has the
retry of c79b5c8. Its base layout is routed; its ECO stage did not route (below), so no ECO
layout, abstract or full sign-off run of r20 exists. The latest slice with an ECO layout is r19
(`runs/r19_slice.rst`, RTL of 6f9ede3, before the fix). The latest top run
is r17 (`runs/r17_top.rst`), built on the views of r11's routed slice. No
figure here was made by one `make signoff`: each level's stages were run
on their own.

The slice: on r20's base layout sign-off reads setup -44.4 ps at SS over
107 endpoints, hold -6.0 ps at FF on 3 endpoints (a level bank's write
enable), 59 slew pins over 320 ps at SS (worst 411 ps) and one clock pin
at 62.2 ps of slew at TT against 60 ps. The worst setup path launches from
a free register clocked 68 ps after the gated one that captures, as r19's
worst did (60 to 70 ps): the tree's gated and free branches spread apart
once routed. The ECO stage's
threshold swaps took the flow's setup figure to +9.82 ps (SLVT 5.8% of the
cells), and its repair added 42 slew and 98 hold buffers; its detailed
route stopped at DRT-1231 three times, each at a pin of a register next to
the ECO's cells that it had not touched. A fourth run that also rerouted
the nets of the cells beside the changed ones stopped at the first pin
again, so the pins lose their access to the ECO's placement, not to old
wires; that change was reverted, and r20 has no ECO layout. r19's ECO
layout (RTL before the fix) read setup -11.5 ps on one endpoint and hold
+7.8 ps, and passed electrical, clocks, routing, LVS, DRC, power and IR.

The top: r17's ECO layout passed slack (+26.3 ps setup at SS, +4.7 ps hold at
FF), electrical, DRC, LVS and IR in a full `signoff run` that ended at
SIGNOFF OPEN with 28 checks passed and only levels and record open. Across
both levels (r17's ECO layout on r18, r11's slice with the threshold swaps)
flat timing read -42.5 ps setup and -15.5 ps hold inside the slices, and the
clock tree missed its skew and insertion targets at 249.3 ps and 742.3 ps
at SS; these figures are of r11's slice, not r19's. Each open item has its
figure in `signoff/pending`, and the RTL is not frozen. `make ci` passed 7
of 7 steps in a clean clone of c79b5c8 with an empty HOME (1,499 s); the
commits after it change docs, runs/, `signoff/pending` and the ECO stage,
which CI does not run.

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| event-to-update latency, each slice | at most 16 cycles | 15, 15, 15, 15 (worst: first pro-rata update) | `signoff run --only bench` in CI's run of 78e7634 (79bba10 and f993fc2 gave the same) |
| cycles per event, one saturated slice | 2.0 | 2.00 | same run |
| bench runs | all pass | 11 of 11 on RTL (78e7634, with two new sections of `test=resets`); every run on the slice's and the top's routed netlists passes (gatesim, 22 of 22 each) | same run; full `signoff run` of r11's slice and r15's top, RTL of f993fc2 (no gate-level run of r19) |
| coverage, lines and branches | 90% | slice 99.5% and 98.7%, top 99.6% and 98.8% | `signoff run --only lock,design,bench,coverage,mutants` in CI's run of 78e7634 |
| mutants caught | 26 of 30, 14 of 20 | slice 30 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | same run (8333ac1 and r17's full run gave the same counts on other draws); survivors in runs/README.rst |
| four-state simulation, no unknown control output | pass | pass | `scripts/fourstate.sh`, commit a4bd258 |
| slice setup and hold, extracted, SS and FF | no negative slack | r20's base layout (RTL of main): setup -44.4 ps at SS (107 endpoints), hold -6.0 ps at FF (3), no ECO layout yet; r19's ECO layout: setup -11.5 ps at SS (1 endpoint), hold +7.8 ps at FF; r19's base layout (retimed replay queue): -26.3 ps (245 endpoints) and -33.5 ps; r11: -78.1 ps and -15.5 ps (with the threshold swaps: -42.5 ps) | r19, `signoff run --only slack,electrical,clocks,lvs,routing` (ECO) and `--only slack,electrical,clocks -D slice_variant=base`, from a checkout of 6f9ede3; r20 base, `--only slack,electrical,clocks -D slice_variant=base` from c79b5c8; r11 |
| top setup and hold, extracted, slices as views | no negative slack | r17 after its ECO stage: setup +26.3 ps at SS, hold +4.7 ps at FF (the slice arcs derated early to 0.86); before it: hold -4.35 ps at FF on 12 endpoints | r17 on r11's base slice views, `signoff run` of the ECO layout and full run of the base layout |
| flat timing across both levels, extracted | no negative slack | setup -42.5 ps (SS, inside the slices; r17 on r11's base: -76.9 ps); hold -15.5 ps (FF, inside the slices), +10.3 ps or more on slice outputs into the spine, -5.1 ps (SS, shift) from the top's `ev_data[1]` port, against port budgets taken from the mean arrival over both levels (r17 on r11's base: -23.7 ps from `scan_in[1]`) | r17's ECO layout on r18's slice, `scripts/flat_timing.tcl` and `scripts/clock_tree.tcl` as `scripts/flat_checks.sh final` runs them |
| clock skew across both levels | at most 100 ps | 249.3 ps at SS (r15: 247.5 ps, r10: 292.1 ps) | r17's ECO layout on r18, `scripts/clock_tree.tcl` (r17 on r11 the same) |
| insertion delay across both levels | at most 595 ps | 742.3 ps at SS (r15: 739.1 ps, r10: 863.8 ps), at the spine's APB bridge registers | r17's ECO layout on r18 (r17 on r11 the same) |
| SLVT share | at most 28% | 9.3% of both levels' cells with the slice's threshold swaps (r17 before them: 6.1%; r10: 7.7%) | r17's ECO layout with r11's `vt` slice, `scripts/vt_share.py` |
| static IR drop | 1.0% slice, 2.0% top | slice 0.70% VDD and 0.66% VSS (r19's ECO layout, 101.4 mW; r11: 0.83% and 0.66%); top 1.45% VDD and 1.75% VSS with the bump sources, each slice at 100.7 mW (r15, on the grid before: 2.83% and 2.97%) | r19 (`--only power,ir`), r11 and r17 (base and ECO layouts, full `signoff run`) |
| DRC, LVS, antennas | clean | slice: DRC (76 of 378 windows) and LVS pass (ASAP7 has no antenna rules); top: DRC (333 of the 1,665 windows, the tool's draw) and LVS pass on r17's routed layout and on its ECO layout; r18's slice (threshold swaps) and r19's ECO layout: DRC (76 windows) and LVS pass | slice r11, r18 and r19; top r17, base and ECO layouts |
| routing | no violation | both levels routed with no violation | r11, r19 (ECO layout) and r17 (the `routing` check) |
| scan shift through every chain | pass | pass, 2,304 bits through 9 chains of up to 5,915 flops (routed netlists) | r17's routed top on r11's slice, `scripts/flat_checks.sh final` (`scripts/scan_shift.sh`, 29 min); r15's ECO netlist the same |
| slice cells | about 27,000 (estimate) | 70,142 at 16 own-order entries; 83,883 synthesised and 96,112 placed (with taps and fill) in r10 | r03, r10 |
| spine cells | about 16,000 (estimate) | 34,218; 37,869 routed | synthesis of RTL a4bd258, r09 |
| SRAMs | 48 | 48 | design |
| slice utilization at start | 53% | 49% | r04 |
| die | about 340 x 364 um | 449.118 x 364.23 um | r05 |

The slice is 2.6 times its planned size, mostly the order-table pipeline
(about 39,000 cells with stash, forwarding and speculative error
correction) and the own-order entries at about 700 cells each, so the slice
and the die are wider than planned. `OWN_ENTRIES` was set to 16, the legal
value nearest the planned slice size (runs/r01_first_synthesis.rst).

## Tools

The project needs the machine's installed tools and builds none itself: the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Test

    make ci

This is what `.ci/run` calls. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the reference model's
tests, the four-state simulation, the slice flow through global placement
with its constraint and log checks, the top placed on the slice's abstract,
the floorplan and scan checks of both levels, and `signoff run --early` at
both levels. The last line counts the steps that passed and failed.

## Build

`make place` builds both levels through placement. `make slice` builds the
slice to GDS, runs its ECO stage and writes its abstract (LEF and a Liberty
view per corner, each in a session of its own); `make top` then builds the
top to GDS with the slice's GDS merged in, and runs its own ECO stage. The
slice's ECO stage first moves the cells of paths under 10 ps of setup slack
to faster thresholds (`flow/common/eco_vt.tcl`, in a session of its own);
the platform draws the three thresholds with the same outline and pins, so
no wire changes. At both levels the ECO stage (`flow/common/eco.tcl`) then
reads the routed layout with the flow's extraction of it for each corner,
repairs slew, capacitance, setup and hold, legalises only the new and
resized cells, routes the changed nets again (and the nets of the pins
that a level's `ECO_REROUTE_PINS` names, where the router stopped at
DRT-1231 before; a route that stops so at other pins is run again, at most
twice, with those pins' nets as well, by `flow/common/eco_route_retry.sh`)
and writes the final layout as the flow variant `eco`
(`build/flow_*/results/asap7/*/eco/`), which is the layout signed off and
abstracted. Its detailed route holds the whole level: about 20 GB at the
top and more than 25 GB at the slice. `make slice-vt` finishes the
threshold swaps alone as the variant `vt`, for sign-off with `-D
slice_variant=vt`. `make signoff` does both and runs the sign-off
command at both levels, then the project's own checks
(`scripts/flat_checks.sh final`: flat timing, budgets, clock tree, SLVT
share, scan shift) and the four-state simulation; it fails if any of them
does. Every stage keeps a content hash of its inputs under `build/` and
reruns only when they change; the thread count is part of that hash, so a
stage run with another `NUM_CORES` runs again. The sign-off configurations
name the final layout's variant (`slice_variant`, `top_variant`, both `eco`
by default); the runs of r10, r11 and r15 were made with `-D
slice_variant=base` and `-D top_variant=base`, and the top's with `-D
slice_views` set to the routed slice's folder, since no slice ECO layout
exists yet. r15's top was built with `make slice-abstract`, `make top-grt`
and `make top-route`, each with `SLICE_ABSTRACT_VARIANT=base`, and its
finish and ECO stage with the flow's own targets (`runs/r15_top_route.rst`
says why).
