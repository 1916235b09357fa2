r09: top tree and route on the slice's tree-stage views
=======================================================

The top was built on the abstract of the slice's r08 database after its
tree (``ABSTRACT_SOURCE`` 4_cts), so that it could start before the slice
was routed. Three fixes came from the first top route (r05's database taken
on to detailed routing on r06's slice views), which was stopped after its
first pass of the detailed router had left 15,840 violations in 49 minutes:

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
