r09: top tree and route on the slice's tree-stage views
=======================================================

The top was built on the abstract of the slice's r08 database after its
tree (``ABSTRACT_SOURCE`` 4_cts), so that it could start before the slice
was routed. Three fixes came from a first top route, the current spine
rebuilt on r06's slice views and taken on to detailed routing, which was
stopped after the router's first pass had left 15,840 violations in 49
minutes:

- Hold repair had put 9,188 buffers on 6,165 endpoints, 5,566 of them scan
  inputs, a quarter of the top's cells, and most of them in the spine. The
  spine's scan snake now walks each clock branch as one run, as the
  slice's does. Hold repair after the tree then needed 595 buffers on 488
  endpoints.
- The spine's delay chain had been sized for an older slice view. The tree
  script now adds delay buffers ahead of the spine buffer until the spine's
  median meets the slice pin's arrival plus the slice's own median insertion
  (``SLICE_CLOCK_INSERTION_PS``, 365 ps in r08). Three buffers brought the
  spine to 600 ps against 596 ps.
- Global routing with M2 and M3 held back as in the slice (0.5 and 0.35)
  did not converge, and neither did the platform's 0.25: the tree roots'
  double spacing around the spine's event queues, whose entries each have a
  clock gate, kept the router in overflow rounds, dropping the rule from one
  or two nets a round. The rule is now taken off all 272 tree roots before
  routing, and global routing ended with no overflow.

.. list-table::
   :header-rows: 1

   * - figure (flow's estimate)
     - first route
     - r09
   * - hold buffers after the tree
     - 9,188
     - 595
   * - setup / hold after the tree
     - +46.2 / +4.7 ps
     - +52.9 / +5.0 ps
   * - global-route overflow
     - 0
     - 0
   * - detailed router, violations after the first pass
     - 15,840 (49 min, 4 threads)
     - 14,054 (14 min, 8 threads)
   * - detailed router, to no violations
     - stopped
     - 52 min, 8 threads

Two faults then stopped the final stages, and both are fixed in the flow
(589b6c2). The spine's bottom row sat on the die edge, which clips its VSS
rail to 18 nm, so no via reached it and the final report stopped with
PSM-0069; ``edge_rows.tcl`` now removes that row, its 35 fillers, taps and
edge cells and the clipped rail after the power grid. On this run the same
script was applied to the routed database. And each clock buffer of the
trunk shared its name with its output net, which sign-off's Yosys refused in
``final.v``; the nets now end in ``_net``, and on this run the ten nets were
renamed in the final database and its netlist and parasitics written again.
The picture is ``r09_top_routed.png``: slices blue, spine flops green, the
keep-out the empty square a third of the way up the spine.

Sign-off (``signoff run signoff/vauxite_ob.toml``, slices as the views of
r08's routed slice):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, gatesim
     - pass
   * - placement, grid, routing, antenna, macros, parasitics, corners, sdc,
       power, lvs
     - pass (each also reported its pending row as no longer needed)
   * - crossings, equiv, structure
     - failed on missing configuration (the bridge's crossings, the slices'
       rewired scan inputs, reserved bits); with the entries of f993fc2 all
       three pass
   * - slack
     - setup met; hold -30.7 ps at SS and -28.3 ps at FF, 386 to 546
       endpoints, all from slice outputs into the spine (for example
       ``u_slice2/lvl_data[2]``)
   * - electrical
     - 9 pins over the 320 ps slew limit, worst 353 ps
   * - ir
     - VDD 2.67% (18.7 mV) against the top's 2.0%; VSS within it

The project's own checks across both levels (``scripts/flat_checks.sh
final``, extracted parasitics of both levels): the scan shift simulation
passes 256 bits through each of the 9 chains of the routed netlists (up to
5,915 flops a chain), the SLVT share is 4.0%, and the clock tree reads
241.7 ps of skew and 757.7 ps of insertion at SS (145.7 ps and 464.6 ps at
FF), against 100 ps and 595 ps. Flat timing:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - -266.8 ps (inside the slices, as r08)
     - -56.9 ps
   * - func, FF
     - +184.6 ps
     - -51.6 ps
   * - shift, SS
     - +370.2 ps
     - -67.1 ps

The hold misses at the slice outputs come from the spine's clock. Its delay
to the slice registers was set on the tree-stage view of r08, whose median
insertion (365 ps) the routed slice does not keep: the slice's registers now
sit at about 551 ps from the top pin, and the spine at about 600 ps, so a
slice output reaches a spine register that is clocked about 50 ps late.
``SLICE_CLOCK_INSERTION_PS`` must come from the routed slice, and the top's
hold repair must run on the routed slice's views.
