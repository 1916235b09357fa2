Vauxite-OB design review
========================

Before design work the plan was reviewed by engineers who had only the
requirements and the plan, and who worked concrete cases through it. Rows
DR-1 to DR-14 are that review's findings. Rows DR-15 to DR-20 come from a
second reading of the plan, in which nothing was run. The fixes below are in
the specification. The state column is updated as the runs are made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - DR-1
     - Events two cycles apart: the first event's order write landed on the
       edge of the third event's read, and a single-port SRAM cannot do
       both.
     - serious
     - The order word is registered and written five edges after its read,
       so writes fall on odd edges and reads on even ones. Forwarding stays
       two writes deep.
     - ``test=hazards``, ``test=workload`` (``slice_cycles_per_event``
       of 2.0)
     - fixed; the run passes (commit a4bd258)
   * - DR-2
     - Price-changing modifies alternating between two slices at one per
       cycle make two level updates per cycle for a merge that sends one.
       The backlog grew and updates were overwritten.
     - serious
     - Eight-entry level and queue-position queues per slice, with credits
       from the merge. A slice takes an event only with room for the updates
       of its events in flight. One update per cycle per output is the
       stated sustained limit.
     - ``test=saturation``
     - fixed; the run passes (commit a4bd258)
   * - DR-3
     - An own order joins a level and an execution at that level follows in
       the next slot. The entry became active too late to match, and ahead
       stayed wrong for the life of the order. Notify then add failed the
       same way.
     - serious
     - The entry's state, level key and join generation are written in
       cycle 4. Only ahead is written later.
     - ``test=own``, ``test=notify``
     - fixed; the run passes (commit a4bd258)
   * - DR-4
     - With four candidate slots alone, an add fails with a chance of about
       (n/1,024)^4, 5% at 512 resident orders, so the first loss comes near
       350 to 500 orders. Each loss later marks its instrument stale.
     - serious
     - A 16-entry stash, cuckoo relocation in idle SRAM slots, and an
       overflow count that marks stale at the add. The specification
       states the capacity (768 orders).
     - ``test=capacity``
     - fixed; the run passes (commit a4bd258)
   * - DR-5
     - An enable walked the table for 512 cycles on the SRAM port. The
       slice's notifies were dropped and ``ev_ready`` stalled all 32
       instruments. The reset walk did the same for 256 cycles.
     - serious
     - An enable advances the instrument's epoch and zeroes only its level
       bank. A scrubber retires old epochs in idle slots. The notify queue
       has eight entries, and notifies during the reset walk are registered
       as waiting.
     - ``test=enable``, ``test=resets``
     - fixed; the run passes (commit a4bd258)
   * - DR-6
     - A double error in an order of one instrument was reported against
       whichever instrument read the slot, and the bad word stayed, so each
       later reader was marked stale too.
     - serious
     - The bad word is written back as invalid. Stale is set for the
       event's instrument and the one named in the word. Corrected single
       errors are written back in every way.
     - ``test=ecc``
     - fixed; the run passes (commit a4bd258)
   * - DR-7
     - After a clear, the first add at a busy level was reported as the
       whole level, not stale.
     - serious
     - Stale stays set after a clear until software clears it after the
       feed's replay. A window move is disable, base write, enable and
       replay. No rebuild of the level bank from the table in this release,
       because software manages the window through the same replay.
     - ``test=enable``
     - fixed; the run passes (commit a4bd258)
   * - DR-8
     - The H tree balanced slice clock pins against spine leaves, so spine
       flops were clocked about 260 ps before the slice flops they feed,
       against a 100 ps skew limit.
     - serious
     - The spine's leaf clusters hang on a delay-matched branch, so every
       sink of both levels falls in one window near 510 ps. LVT clock
       buffers and flops.
     - flat skew script after clock tree synthesis, flat timing at SS and
       FF
     - open: the spine is delayed by measurement to the slice's port
       registers, and hold between the levels holds at the top's sign-off
       (r21's ECO layout: +3.0 ps at FF) and in flat timing (+3.0 ps at FF
       on r21 with r20's slice). The window is not met: on r21's ECO layout
       with r20's slice the flat script reads 209.9 ps of skew and 755.5 ps
       of insertion at SS, spine registers 524.2 to 711.7 ps, slice
       registers 501.8 to 626.1 ps (r17 on r18: 249.3 and 742.3 ps; r10:
       292.1 and 863.8 ps). Inside
       the slice alone, a probe of r19's ECO layout on the flow's extraction
       at SS put the clock pins at 261.5 to 421.3 ps (gated registers 297.4
       to 421.3 ps, free ones 311.8 to 359.9 ps, SRAMs and level banks
       261.5 to 387.6 ps);
       the latest gated branches hang on one tree net of 31.5 fF and
       4.7 kOhm, whose wire adds about 100 ps ahead of one leaf buffer
   * - DR-9
     - A multiplier in each own entry made an entry about 900 cells and
       the slice about 40,000.
     - serious
     - One shared pro-rata unit per slice updates one entry per cycle, and
       the slice takes no event until it has finished.
     - cell count at first synthesis
     - done: 81,708 cells at 32 entries, about 700 cells an entry, so
       ``OWN_ENTRIES`` is 16 (r01)
   * - DR-10
     - The latency bound was narrowed to the first update of each kind, and
       an event that changed three own entries sent its third update at
       cycle 17.
     - serious
     - A two-register merge, and a definition of contention that covers an
       update waiting behind another for the same output. The bench
       measures every update.
     - ``test=latency``
     - fixed; the run passes (commit a4bd258)
   * - DR-11
     - The cell ceiling is twice the estimate, so a slice of 81,000 cells
       would pass.
     - serious as reported
     - Not adopted. The cell counts are estimates and ``OWN_ENTRIES``
       brings the slice to 27,000. The ceiling only stops a runaway, and the
       measured counts are reported against the plan.
     - cell count at first synthesis and in the run table
     - no change; measured 70,142 cells per slice and 34,218 for the spine
       (r01, r03)
   * - DR-12
     - Fifty cancels of 100 from a 10,000 level with 5,000 ahead: a
       truncated fraction stays 0 for 36 of them, and ahead ends at 4,005
       against 2,500.
     - minor
     - The quotient is normalized before it is rounded, the reduction is
       rounded to nearest, and ahead keeps six fraction bits (see DR-19).
       The case now ends at 2,497 against 2,500.
     - ``test=own``
     - fixed; the run passes (commit a4bd258)
   * - DR-13
     - ``ev_ready`` stays high for the edges before the synchronised reset
       takes effect, and events taken then are lost.
     - minor
     - No change, because the kit's scan flops have no asynchronous reset.
       The specification states the edge from which reset acts and that
       earlier transfers are discarded.
     - ``test=resets``
     - no change; ``test=resets`` passes (commit a4bd258)
   * - DR-14
     - Two stacked 84 um SRAMs left 2 um in a 170 um slice. The two-step
       divide took 860 to 1,100 ps of the 1,111 ps cycle.
     - minor
     - The slice is 176 um tall and the die 364 um. The divide is split
       over several cycles on the rare pro-rata path, within the latency
       bound.
     - floorplan check in CI, placed timing at SS
     - slice 176.04 um tall, placed at -19.7 ps at SS (r04); the floorplan
       check passes in CI; routed, the slice missed setup by 226 ps at SS
       in r10 and by 44.4 ps in r20's base layout, and met it by 4.8 ps
       after r20's ECO stage (full sign-off run); the pro-rata unit's registers
       (``reduction``, ``step_remainder``) are among the endpoints that
       fail at global route (r19, r20)
   * - DR-15
     - An instrument enabled again kept its own entries' tick, ahead and
       generation from the old book.
     - serious
     - Enable returns the instrument's own entries to waiting with tick,
       ahead and generation cleared, each sending an update, before the
       replay.
     - ``test=enable``
     - fixed; the run passes (commit a4bd258)
   * - DR-16
     - One event can change 32 own entries, and an eight-entry queue cannot
       reserve room for all their updates.
     - serious
     - Each entry has a pending bit. An event that would change a pending
       entry is cancelled and replayed after the update is sent. Room is
       reserved in advance only for level updates.
     - ``test=own``
     - fixed; the run passes (commit a4bd258)
   * - DR-17
     - Replaying only the event that met an ECC error corrupts a younger
       event on the same level. An order word with a flipped id bit misses,
       so it was not a used word and went uncorrected.
     - serious
     - A single error in any word read, hit or miss, cancels the event and
       every younger one before they change state. The correction is
       written and they replay in order.
     - ``test=ecc``
     - fixed; the run passes (commit a4bd258)
   * - DR-18
     - The plan did not say what a modify does to queue position.
     - serious
     - A price change or a quantity increase leaves and joins again at the
       back with a new generation, own orders included. A decrease at the
       same price is a partial cancel.
     - ``test=own``
     - fixed; the run passes (commit a4bd258)
   * - DR-19
     - Cancels smaller than 1/128 of the level round to a zero fraction, so
       a long run of them never reduces ahead.
     - minor
     - The quotient is normalized before rounding, and ahead keeps six
       fraction bits between events.
     - ``test=own``
     - fixed; the run passes (commit a4bd258)
   * - DR-20
     - An order priced outside the 128-tick window had no defined outcome.
     - serious
     - It is kept in the table without a level. A modify across the window
       edge only leaves or only joins a level. An own order outside the
       window is estimated with unknown position.
     - ``test=directed``, ``test=own``
     - fixed; the run passes (commit a4bd258)
