r25: larger stashes against the 92% id set, in simulation
=========================================================

The specification counts ids that reach 92% of their candidate slots (ids
that differ only in bits 30 to 39) as saturating a slice above one add every
eight cycles, because r23's RTL lost an add from some starting states of the
way-choice LFSR at one add every six. r25 asked what the RTL would need to
hold such ids at one add every six or every four cycles. Nothing here was
laid out.

How it was run
--------------

Each case configures the block, makes a number of padding adds on slice 2
(which moves the LFSR to another state) and then fills the slice with one
of three id sets at a fixed gap, through the model's ``fill_to_capacity``.
A case passes when no add is lost and the bench's checks hold. Gap 3 is one
add every four cycles, gap 5 one every six.

.. code-block:: text

   while read set gap padding; do
     python3 runs/r25/make_case.py model cases/${set}_${gap}_${padding} $set $gap $padding
   done < runs/r25/matrix.txt
   runs/r25/build.sh . sim                     # Verilator, the bench as signoff builds it
   runs/r25/run_matrix.sh sim/obj/Vvauxite_tb results.txt

The 32-entry variant is ``runs/r25/stash32.patch`` (RTL and model, on
9c55a43; ``python3 model/gen_cases.py`` then writes its cases), and the
24-entry one the same patch with ``STASH_ENTRIES`` set to 24. The second
column set reran ``runs/r23/capacity_states.sh`` (paddings 1 to 30, the
capacity run's own earlier sections ahead of the fill). A case takes 2.4 to
4.2 s, a capacity_states case 12 to 18 s, and a build about 1 min 45 s.

Results
-------

Losing states out of states run. Sequential ids and ids k << 12 | 0x5A5
lost nothing at either gap with any stash size (0 of 60 each).

.. list-table::
   :header-rows: 1

   * - stash entries
     - 92% ids, gap 3
     - 92% ids, gap 5
     - capacity_states, gap 3
     - capacity_states, gap 5
   * - 16 (the RTL)
     - 49 of 60
     - 0 of 60
     - 30 of 30
     - 3 of 30 (paddings 1, 5 and 19)
   * - 24
     - 6 of 60
     - 0 of 60
     - 12 of 30
     - 1 of 30 (``OCCUPANCY`` read 2047, below)
   * - 32
     - 0 of 60
     - 0 of 60
     - 0 of 30
     - 0 of 30

r23 had recorded 2 of 30 at gap 5 for 16 entries. This rerun reads 3, and
its padding-1 case fails at the same cycle as r23's, so the two builds
agree; the third losing state was not looked into further. A probe of the padding-1 case
showed the stash climbing from 1 to 16 entries while the fill went from 727
to 764 orders. The relocator already takes every idle slot there, and most
of its moves end in a swap rather than a free slot, so its throughput is the
limit.

A small Python screen of relocator policies that need no storage (which
stash entry to retry, the rule that avoids a word's last way, a victim in
the fullest way) changed the loss rate little, and none came near a larger
stash.

Cost
----

Generic Yosys synthesis of ``slice_pipeline`` alone (SRAMs as black boxes):

.. list-table::
   :header-rows: 1

   * - stash entries
     - flops
     - generic gates
   * - 16
     - 5,006
     - 37.5k
   * - 24
     - 5,996
     - 44.4k
   * - 32
     - 6,984
     - 53.0k

Each entry is a 121-bit order word that the S2 search compares and the
write multiplexers load. The slice has 79,122 logic cells against the
specification's ceiling of 81,000 (``signoff run --only size`` on r23's
ECO layout), so 1,878 cells are left, fewer than either variant's flops
alone. Neither was taken. The saturation figures in the specification stay
as r23 set them.

A second defect
---------------

The 24-entry run at padding 23 read ``OCCUPANCY`` as 2047. The op issued
right after an enable reads its ways in S2 while the enable commits in S4,
so it still sees the cleared instrument's words as resident and can
displace one of them. That word was taken off the instrument's new count of
zero, which wrapped. The 16-entry RTL has the same hazard. The capacity run
now enables instrument 1 six times while its orders and instrument 2's share
four slots and the relocator swaps them, with an ``OCCUPANCY`` read after
each, and on the RTL before the mend the read gives 8 against 9.
