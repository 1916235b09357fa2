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

![Top level routed (r10): the four slices in blue, the spine's flops in green, the keep-out the empty square a third of the way up](runs/r10_top_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the integration
notes in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/README.rst).

## State

**Not signed off.** The last complete runs are r10 (RTL of f993fc2; see
`runs/r10_slice_eco.rst` and `runs/r10_top_route.rst`). r11
(`runs/r11_slice.rst`, flow of 013e46e, RTL of f993fc2) rebuilds the slice
with synthesis that maps register arrays by element and an ECO stage that
was meant to route globally before its repair (its global route turns out
to route no net of a routed layout, see the record). It has been run three times from a clean
build folder, each time on a new machine, and repeated every figure of the
first run as far as each went; none of the three has reached the end of its
ECO stage, so r11 has a routed layout but no final one. On r11's post-tree
netlist the rtl check passes (a `--only rtl` probe). None of the figures was
made by one `make signoff`: r10's top was built with the slice's views
passed by hand. The current RTL (79bba10) moves the stash relocation check
into S3, which halves the slice's failing endpoints; its trial r14
(`runs/r14_slice_trial.rst`) reached global route with a worse worst slack
than r11, in another cone, so no layout of the current RTL exists yet.

Open at the slice (r11's routed layout, before its ECO, in a `signoff run
--only slack,electrical,clocks`): setup -78.1 ps at SS (2,210 endpoints),
hold -15.5 ps at FF (26 endpoints), 12 slew misses up to 332 ps, one port
(`scan_out[1]`) without a buffer (every scan port sat on a chain flop
after stitching; the flow now buffers them, fca9f56), and clock slew 67.5 ps at TT on one pin;
port skew passes (r10: -226 ps, -36.3 ps, 95 slew misses, port skew 101
ps). r11's ECO repair estimated -39.4 ps setup and +8.0 ps hold before its
reroute, which has not finished. Global routing crowds at the mouth
of the channel between the level banks and at the compare channel
(`scripts/guide_detour.py`, r11); floorplan trials are recorded in r11. At
the top (r10), the full run of the routed layout passed clocks and IR drop
(0.59% VDD, 0.50% VSS) and missed hold by 2.5 ps at FF on 2 endpoints, with
9 slew misses up to 347 ps; the top's ECO layout passes slack (setup +15.5
ps at SS, hold +4.9 ps at FF), electrical, clocks and, in a run of its own,
DRC (333 of 1,665 windows); LVS, IR drop and gatesim were not run on it.
The top's level check cannot pass while the slice's run does not. Across
both levels, flat timing is -226 ps setup (inside the slices) and -37.3 ps
hold, and the clock tree misses its skew and insertion targets (292.1 ps
and 863.8 ps at SS); the slice alone spans 522 to 696 ps of insertion, so
these targets need a different tree, not repair. Each open item has its
figure in `signoff/pending`, and the RTL is not frozen. `make ci` passed
7 of 7 steps in a clean clone of 79bba10 with an empty HOME (3,192 s).

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| event-to-update latency, each slice | at most 16 cycles | 15, 15, 15, 15 (worst: first pro-rata update) | `signoff run --only bench`, commit 79bba10 (f993fc2 gave the same) |
| cycles per event, one saturated slice | 2.0 | 2.00 | same run |
| bench runs | all pass | 11 of 11 on RTL; every run on the slice's and the top's routed netlists passes (gatesim, 22 of 22 each) | same run; full `signoff run` of r10 at both levels, RTL of f993fc2 |
| coverage, lines and branches | 90% | slice 99.5% and 98.7%, top 99.6% and 98.7% | `signoff run --only lock,design,bench,coverage,mutants`, commit 79bba10 (and 52a915e, the same figures on the RTL before it) |
| mutants caught | 26 of 30, 14 of 20 | slice 30 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | same run, and 8333ac1 (the same counts, another top draw); survivors in runs/README.rst |
| four-state simulation, no unknown control output | pass | pass | `scripts/fourstate.sh`, commit a4bd258 |
| slice setup and hold, extracted, SS and FF | no negative slack | setup -78.1 ps at SS, hold -15.5 ps at FF (r10: -226 ps, -36.3 ps) | r11, `signoff run --only slack,electrical,clocks` of the routed layout before its ECO, flow of 013e46e |
| top setup and hold, extracted, slices as views | no negative slack | after the ECO stage: setup +15.5 ps at SS, hold +4.9 ps at FF; before it: hold -2.5 ps at FF on 2 endpoints | r10, `signoff run --only` of the ECO's layout; full `signoff run` of the layout before it |
| flat timing across both levels, extracted | no negative slack | setup -226.1 ps (SS, inside the slices), hold -37.3 ps (SS, shift) and -36.3 ps (FF) | r10, `scripts/flat_checks.sh final` |
| clock skew across both levels | at most 100 ps | 292.1 ps at SS (r09: 241.7 ps) | r10, `scripts/clock_tree.tcl` |
| insertion delay across both levels | at most 595 ps | 863.8 ps at SS (r09: 757.7 ps), at the spine's APB bridge registers | same run |
| SLVT share | at most 28% | 7.7% of both levels' cells | r10, `scripts/flat_checks.sh final` (`scripts/vt_share.py`) |
| static IR drop | 1.0% slice, 2.0% top | slice 0.81%; top 0.59% VDD and 0.50% VSS with the bump sources | r10, full `signoff run` at each level |
| DRC, LVS, antennas | clean | slice: DRC and LVS pass (ASAP7 has no antenna rules); top: LVS passes on the routed layout, DRC passes on the ECO's layout (333 of 1,665 windows) | r10 |
| routing | no violation | both levels routed with no violation | r10 |
| scan shift through every chain | pass | pass, 2,304 bits through 9 chains of up to 5,915 flops (routed netlists) | r10, `scripts/flat_checks.sh final` (`scripts/scan_shift.sh`) |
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
ECO stage (`flow/common/eco.tcl`) reads the routed layout with the flow's
extraction of it for each corner, repairs slew, capacitance, setup and hold,
legalises only the new and resized cells, routes the changed nets again and
writes the final layout as the flow variant `eco`
(`build/flow_*/results/asap7/*/eco/`), which is the layout signed off and
abstracted. `make signoff` does both and runs the sign-off
command at both levels, then the project's own checks
(`scripts/flat_checks.sh final`: flat timing, budgets, clock tree, SLVT
share, scan shift) and the four-state simulation; it fails if any of them
does. Every stage keeps a content hash of its inputs under `build/` and
reruns only when they change; the thread count is part of that hash, so a
stage run with another `NUM_CORES` runs again. The sign-off configurations
name the final layout's variant (`slice_variant`, `top_variant`, both `eco`
by default); r10's runs were made with `-D slice_variant=base` and `-D
top_variant=base`, since no ECO layout exists yet, and the top's with
`-D slice_views` set to the routed slice's folder. r10's slice was built
with `make slice`; its top was built with `make top-grt` and `make
top-route` on the slice's global-route views passed on the command line,
so that it could be routed while the slice was.
