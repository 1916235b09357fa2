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

![Top level after its ECO stage (r24's ECO layout, on r23's slice): the four slices in blue, the spine's flops in green, the keep-out the empty square a third of the way up](runs/r24_top_eco.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the integration
notes in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/README.rst).

## State

**Not signed off at this commit.** The layouts r23 (slice) and r24 (top),
built from the RTL of 5a5208b, were signed off in the tree of 9c55a43:
`signoff run` ended at SIGNOFF PASS for `book_slice` and for `vauxite_ob`
(runs/r23_slice.rst, runs/r24_top.rst, and the figures below). The RTL of
9c55a43 differs from 5a5208b only in keeping one flop where 5a5208b had two
equal ones, as the netlist does. Since 2dd64ae the RTL also mends an
OCCUPANCY count that the op behind an enable could take below zero, so
those layouts are older than the RTL, and sign-off has not been run on
them with it. The slice on the new RTL (r26) overflowed global route at the
mouth of the pocket between the east SRAMs; with a soft placement blockage
over that pocket (602150f) its global route had no overflow; the run
was stopped there, before detailed routing (runs/r26_slice_trial.rst).
Neither level has a finished layout of this RTL yet. The project's own
flat timing and clock tree checks are open on r23 and r24.

The RTL mends five defects seen at the block's ports: an enable that
waited for retirement could hold the APB while a busy feed starved the
scrubber, adds were lost below 768 orders with structured ids, price-changing
modifies ran at 2.49 cycles per event on eight level credits, a modify could
send one level update more than the slice had credits, and a double error
could wrap OCCUPANCY. Each has a test that fails on the RTL before the
mends (996ba1c) and passes now, and the capacity run's enables during
relocation fail on the RTL of 9c55a43 and pass since 2dd64ae.

The slice's sign-off reads setup +5.0 ps at SS and hold +5.3 ps at FF,
a worst slew of 290.5 ps at SS against 320 ps, and 102.16 mW. The top's
reads setup +36.1 ps at SS and hold +0.4 ps, with the slices timed by their
ECO views. Flat timing of the two ECO layouts together
(`scripts/flat_checks.sh final`) reads setup +5.6 ps at SS and hold -9.8 ps
at SS and -9.2 ps at FF, all on paths from the top's input ports: flat, a
port's input delay counts from the mean clock arrival over both levels'
registers, which comes earlier than the spine's own, and the worst
register-to-register hold is +2.6 ps at FF. The clock tree across both
levels has 688.1 ps of insertion and 180.4 ps of skew at SS, both over their
targets. Each open item has its figure in `signoff/pending`, and the RTL is
not frozen.

`make ci` passed 8 of 8 steps in a clean clone of 8f10f30 with an empty
HOME (34 min 13 s, on an otherwise idle machine), as it had on a30ae78
(29 min 37 s, beside a slice run), 5194a31, faf0f9d and 8a7914f. Its aim is
20 minutes.

The random way choice leaves one limit of the table's capacity to chance.
Ids that reach only 832 of the 1,024 candidate slots (ids that differ only
in bits 30 to 39) lost one add at one add every six cycles in two of 30
starting states of the LFSR (three of 30 in r25's rerun), so the specification counts that rate as
saturated for such ids and sets their limit at one add every eight cycles.
The committed capacity run keeps its section for such ids at one add every six
cycles, from its own starting state, where it loses none. In simulation a
24-entry stash lost no add of such ids at one add every six cycles from 90
starting states, and a 32-entry one none at one every four; they need about 990 and 1,980
more flops with their search logic, and the slice has 1,878 cells left under
the specification's ceiling on r23's netlist and 2,618 on r26's
(runs/r25_stash_trial.rst), so the stash stays at 16 entries.

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| event-to-update latency, each slice | at most 16 cycles | 16, 16, 16, 16 (worst: first pro-rata update with the issue slot closed) | `signoff run --only lock,design,bench,coverage,mutants` at both levels in CI's run of faf0f9d |
| cycles per event, one saturated slice | 2.0 | 2.00 (workload), and at most 2.02 for 1,000 price-changing modifies in a row (`test=saturation`) | same run |
| bench runs | all pass | 15 of 15 at the top and 14 of 14 at the slice on the RTL of 9c55a43 and of 2dd64ae, and gatesim 22 of 22 on both ECO layouts; the slice's level-credit bench (`scripts/slice_credit.sh`) in CI | full `signoff run` of r23's and r24's ECO layouts (tree of 9c55a43); `--only lock,design,bench` at both levels on 2dd64ae; CI's run of faf0f9d |
| coverage, lines and branches | 90% | slice 99.1% and 98.7%, top 99.2% and 98.7% | CI's runs of faf0f9d and 8a7914f |
| mutants caught | 26 of 30, 14 of 20 | slice 30 of 30 and 19 of 20 (survivor 108); top 29 of 30 and 19 of 20 (survivors 13 and 107) | full `signoff run` of r23's and r24's ECO layouts; survivors in runs/README.rst |
| four-state simulation, no unknown control output | pass | pass | `scripts/fourstate.sh` in CI's run of faf0f9d |
| slice setup and hold, extracted, SS and FF | no negative slack | r23's ECO layout (RTL of 5a5208b): setup +5.0 ps at SS, hold +5.3 ps at FF; its base layout: -34.0 ps (55 endpoints) and -5.9 ps (5) | full `signoff run` of r23's ECO layout (tree of 9c55a43, SIGNOFF PASS); r23 base, `--only slack,electrical,clocks -D slice_variant=base` |
| top setup and hold, extracted, slices as views | no negative slack | r24's ECO layout on r23's ECO views: setup +36.1 ps at SS, hold +0.4 ps; its base layout: hold -14.3 ps at SS and -7.1 ps at FF (70 endpoints) | full `signoff run` of r24's ECO layout (tree of 9c55a43, SIGNOFF PASS); r24 base, `--only slack,electrical,clocks -D top_variant=base` |
| flat timing across both levels, extracted | no negative slack | setup +5.6 ps (SS, func); hold -9.8 ps at SS and -9.2 ps at FF, only on paths from the top's input ports, whose input delay counts from the mean arrival over both levels; worst register-to-register hold +2.6 ps at FF; the slice ports break the first estimate of their budgets (see slice_budgets in `signoff/pending`) | r24's ECO layout on r23's ECO layout, `scripts/flat_checks.sh final` (`scripts/flat_timing.tcl`) |
| clock skew across both levels | at most 100 ps | 180.4 ps at SS (r21: 209.9 ps, r17: 249.3 ps) | r24's ECO layout on r23's ECO layout, `scripts/clock_tree.tcl` |
| insertion delay across both levels | at most 595 ps | 688.1 ps at SS (r21: 755.5 ps, r17: 742.3 ps), at the spine's APB bridge registers | r24's ECO layout on r23's ECO layout, `scripts/clock_tree.tcl` |
| SLVT share | at most 28% | 5.8% of both levels' cells (r21 on r20: 5.2%) | r24 on r23, `scripts/vt_share.py` |
| static IR drop | 1.0% slice, 2.0% top | slice 0.73% VDD and 0.71% VSS (r23's ECO layout, 102.2 mW); top 1.47% VDD and 1.78% VSS with the bump sources, each slice at 102.2 mW, 418.4 mW in all (r24) | full `signoff run` of r23's and r24's ECO layouts |
| DRC, LVS, antennas | clean | slice: DRC (76 of 378 windows) and LVS pass (ASAP7 has no antenna rules); top: DRC (333 of the 1,665 windows, the tool's draw) and LVS pass | full `signoff run` of r23's and r24's ECO layouts; the same on r20, r21 and r17 |
| routing | no violation | both levels routed with no violation | r23's and r24's ECO layouts (the `routing` check) |
| scan shift through every chain | pass | pass, 2,304 bits through 9 chains of up to 6,335 flops (routed netlists) | r24's ECO netlist on r23's, `scripts/flat_checks.sh final` (`scripts/scan_shift.sh`); r21 on r20 the same |
| slice cells | about 27,000 (estimate) | 87,825 synthesised on 5a5208b; 70,142 at 16 own-order entries in r03; 83,883 synthesised and 96,112 placed (with taps and fill) in r10 | r23, r03, r10 |
| spine cells | about 16,000 (estimate) | 37,685 with 11-entry level queues (34,218 at a4bd258); 37,869 routed in r09 | synthesis of faf0f9d in CI's run, a4bd258, r09 |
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
tests, the four-state simulation, the slice's level-credit bench
(`scripts/slice_credit.sh`, Icarus Verilog), the slice flow through global placement
with its constraint and log checks, the top placed on the slice's abstract,
the floorplan and scan checks of both levels, and `signoff run --early` at
both levels. The last line counts the steps that passed and failed.

## Build

`make place` builds both levels through placement. `make slice` builds the
slice to GDS, runs its ECO stage and writes its abstract (LEF and a Liberty
view per corner, each in a session of its own). `make top` writes the same
views of the slice's base routed layout (`make slice-views-base`), builds
the top to GDS on them with the slice's ECO GDS merged in once it exists,
and runs its own ECO stage, whose repair times the slices by the views of
their ECO layout, as sign-off does. The slice's ECO stage keeps the slice's
pins, outline and clock tree, so the top can be built while it routes; on
r23 it moved the functional ports' timing arcs by at most 5.1 ps at SS and
2.9 ps at FF (`runs/r24/view_shift.py`). The
slice's ECO stage first moves the cells of paths under 10 ps of setup slack
to faster thresholds (`flow/common/eco_vt.tcl`, in a session of its own);
the platform draws the three thresholds with the same outline and pins, so
no wire changes. At both levels the ECO stage (`flow/common/eco.tcl`) then
reads the routed layout with the flow's extraction of it for each corner,
repairs slew, capacitance, setup and hold, legalises only the new and
resized cells, removes the wires of every signal net and routes the
level again from the global routes (`ECO_ROUTE_ALL`; the route of the
changed nets alone stopped at DRT-1231 in four runs of r20's slice and left
a port net open on the top built on it), and writes the final layout as the flow variant `eco`
(`build/flow_*/results/asap7/*/eco/`), which is the layout signed off and
abstracted. Its detailed route holds the whole level: about 20 GB at the
top and 33 to 35 GB at the slice, where it took 1 h 35 min on 8 threads for r20 and 4 h 2 min for r23 on a slower machine, beside other runs.
`flow/common/eco_route_retry.sh` still runs the stage again, at most twice,
when the router stops at pins without an access point, with those pins'
nets named. `make slice-vt` finishes the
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
