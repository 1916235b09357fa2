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

![Top level after global route: four slices as boxes, the spine between them, the keep-out in red](runs/r05_top_global_route.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the integration
notes in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/README.rst).

## State

**Not signed off.** The RTL, the reference model and the testbench are
complete and pass at both levels. The first routing of both levels is under
way: the slice (run r08, RTL 0aeeabf) is in detailed routing, and the top,
built on the slice's tree-stage views, has passed its tree and global route.
No full `signoff run` has been made yet, so every check that needs a routed
database stands open in `signoff/pending`.

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| event-to-update latency, each slice | at most 16 cycles | 15, 15, 15, 15 (worst: first pro-rata update) | `signoff run --only bench`, commit 697a745 |
| cycles per event, one saturated slice | 2.0 | 2.00 | same run |
| bench runs | all pass | 11 of 11 | same run |
| coverage, lines and branches | 90% | slice 99.5% and 98.7%, top 99.6% and 98.7% | `signoff run --only bench,coverage,mutants`, commit 0aeeabf |
| mutants caught | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | same run |
| four-state simulation, no unknown control output | pass | pass | `scripts/fourstate.sh`, commit a4bd258 |
| slice timing at SS after the tree (flow's estimate) | no negative slack | -44.9 ps setup, +8.0 ps hold | r08 (runs/r07_slice_tree_again.rst) |
| top timing after the tree (flow's estimate, slice as its view) | no negative slack | +52.9 ps setup, +5.0 ps hold | r09 |
| flat timing, extracted, SS and FF | no negative slack | not run: no routed database | open |
| clock skew across both levels | at most 100 ps | not measured flat; inside the slice, registers 324 to 400 ps and macros 263 to 404 ps at SS | r08 |
| insertion delay across both levels | at most 595 ps | about 635 ps at the latest slice register (231 ps to the slice pin plus up to 404 ps inside), an estimate after the trees | r08, r09 |
| SLVT share | at most 28% | slice 4.5%, top 0% (after the trees) | r08, r09 |
| static IR drop | 1.0% slice, 2.0% top | not run | open |
| scan shift through every chain | pass | pass, 2,304 bits through 9 chains (placed netlists of r05) | `scripts/scan_shift.sh` |
| slice cells | about 27,000 (estimate) | 70,142 at 16 own-order entries; 83,172 after the tree | r03, r08 |
| spine cells | about 16,000 (estimate) | 34,218; 37,466 after the tree | synthesis of RTL a4bd258, r09 |
| SRAMs | 48 | 48 | design |
| slice utilization at start | 53% | 49% | r04 |
| die | about 340 x 364 um | 449.118 x 364.23 um | r05 |
| DRC, LVS, antennas | clean | not run | open |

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

`make place` builds both levels through placement; `make slice` and
`make top` run each level's flow as far as it goes; `make signoff` rebuilds
every level and runs the sign-off command. Every stage keeps a content hash
of its inputs under `build/` and reruns only when they change.
