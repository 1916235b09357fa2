Vauxite-OB specification
========================

Vauxite-OB is the order-book engine of the trading ASIC. It takes a
normalized market-by-order feed (add, modify, cancel, partial cancel and
execute events), keeps the resting orders of 32 instruments, and sends a
market-by-price level update for every price level that an event touches. It
also follows the queue position of our own resting orders (``OWN_ENTRIES``
per slice, 16 as built) and sends a queue-position update whenever one of them
moves. Ports, registers and bit layouts are in :doc:`interface`.

The block is built in ASAP7 at 900 MHz and is hardened in two levels: the top
level ``vauxite_ob`` with the spine logic, and the partition ``book_slice``,
which is placed four times. Slice ``s`` serves instruments ``8s`` to
``8s + 7``.

Structure
---------

Events enter at the bottom edge, run up the spine to the slice that owns
their instrument, and the slices' updates are merged and leave at the top
edge. Notifies of our own orders enter at the top edge and run down the spine
the same way.

The spine is the top level's own logic. It holds:

* the dispatcher, which registers ``ev_data`` at the bottom edge, decodes the
  slice from instrument bits [4:3] and drives one 111-bit dispatch bus up the
  spine with a valid bit per slice. ``own_data`` is registered at the top
  edge and sent down a notify bus in the same way.
* next to each slice's input pins, a four-entry event queue and an
  eight-entry notify queue. The dispatcher keeps a credit count per event
  queue, so ``ev_ready`` comes from local flops.
* next to each slice's output pins, an 11-entry level-update queue and an
  eight-entry queue-position queue, which return credits to the slice. A
  level update's credit comes back about ten cycles after its event is
  taken, and a modify that changes price holds two, so a slice that takes
  such a modify every two cycles needs 11 level credits, where eight would
  allow only four modifies in ten cycles.
* the merge. The bottom pair's queues are merged in a register next to their
  output pins, and one bus per output type runs up past the keep-out to the
  top merge, whose register drives the top-edge pins.
* the APB bridge on ``pclk``, and the global registers. Per-instrument base
  prices and the slices' counters are in the slices, reached over a
  registered configuration bus (``cfg_*``).

A slice holds the order table (four ``fakeram_256x128``, one per way, and a
16-entry stash), one ``fakeregfile_128x64`` level bank per instrument, the
own-order entries and the pro-rata unit. Every signal that crosses a slice
edge is registered on both sides.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - name
     - kind
     - notes
   * - ``clk``
     - core clock
     - 1.111 ns, pin on the bottom edge at the spine. Each slice has one
       clock pin, at mid-height on its spine edge
   * - ``pclk``
     - APB clock
     - 10 ns, asynchronous to ``clk``. Only the APB bridge runs on it
   * - ``rst_n``
     - core reset
     - active low, asynchronous at the pin, synchronised by two flops in the
       spine and then used as a synchronous reset. Each slice gets a
       registered copy on its own ``rst_n`` pin
   * - ``presetn``
     - APB reset
     - active low, synchronised into ``pclk`` only
   * - ``func``
     - mode
     - ``clk`` at 1.111 ns, ``pclk`` at 10 ns, ``scan_en`` and ``test_mode``
       low
   * - ``shift``
     - mode
     - ``clk`` and ``pclk`` at 10 ns, ``scan_en`` and ``test_mode`` high

Every flop is a scan flop with a synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. Clock gates are ICG cells behind the
``clock_gate`` wrapper, with the test enable tied to ``scan_en``. SRAMs and
synchronisers sit behind wrappers too.

Each slice has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). The
top has nine: chain ``c`` of 0 to 7 runs through a segment of spine flops on
``clk`` and then through chain ``c`` of all four slices, and chain 8 holds the
``pclk`` flops. No chain ends on the first stage of a synchroniser.

Normal operation
----------------

Events
~~~~~~

The spine registers each event at the bottom edge, picks its slice from
instrument bits [4:3] and passes it to that slice's four-entry event queue.
A slice takes one event or notify every two cycles. A notify waiting for a
slice goes ahead of an event waiting for it. A notify can therefore overtake
events of its slice that were taken before it and have not yet issued, and
the order between them is free. Events of an instrument taken before a write
of its ``INSTR_ENABLE`` bit completes are handled under either the old or the
new setting.

Order ids are unique within an instrument, and one id may rest on two
instruments of a slice. An add of an id already present, and a modify,
cancel, partial cancel or execute, refer to the id within the event's
instrument.

Each slice keeps up to 1,024 orders in a four-way skewed hash table (one
``fakeram_256x128`` per way) plus a 16-entry stash in flops, and one level bank
(``fakeregfile_128x64``) per instrument. A level bank holds 128 ticks from the
instrument's base price, so tick = price - base, and a price is *in the
window* when 0 <= tick < 128 (unsigned 32-bit subtraction).

.. list-table:: Effect of each event on the book
   :header-rows: 1
   :widths: 18 82

   * - event
     - effect
   * - add
     - Stores the order. If it is in the window, its level gains its
       quantity and one order.
   * - cancel
     - Removes the order; its level loses the order's quantity and one order.
   * - partial cancel q
     - Reduces the order by q. At q >= its quantity it acts as a cancel.
   * - execute q
     - As partial cancel, for a trade. At q >= its quantity the order is
       removed.
   * - modify (price P, quantity Q)
     - Same price and Q lower than the order's quantity: a partial cancel of
       the difference, keeping priority. Same price and same quantity: no
       change. Otherwise the order leaves its level and joins the level at P
       at the back, with a new generation, exactly as a cancel followed by an
       add.

Quantities and counts are clamped at zero when they are reduced and saturate
when they grow. Every event that finds its order, and every add that is
stored, sends one level update for each in-window level it touches (one, or two for a modify
that changes price), even where the level did not change. An order outside
the window is kept in the table but has no level, and a modify across the
window edge only leaves or only joins a level. Events for a disabled
instrument, events with a reserved opcode and events with quantity zero
(except cancel) are discarded.

The level update carries the level's state after the event. Where a modify
sends two, the one for the old level comes first.

Own orders
~~~~~~~~~~

Each slice holds ``OWN_ENTRIES`` own-order entries (16, set from the first
synthesis). A register notify takes a free entry with its handle,
instrument, side and order id:

* If the order is not in the table, the entry is *waiting* and follows the
  order when its add arrives.
* If the order is already in the table and in the window, the entry is
  *estimated*, with ahead equal to the level total minus the order's own
  quantity.
* If the order is in the table outside the window, the entry is *estimated*
  with unknown position (ahead all ones), until the order is modified into
  the window.

A register notify sends an update with the entry's starting state and
ahead. A register notify must not name an order, or a handle, that an entry
in use already has. A register notify that finds no free entry is refused and
counted in ``OWN_FULL``. A release notify finds the entry by handle, sends an
update with state closed and frees the entry.

When an own order joins a level (its add, or a modify that moves it), the
level's generation is incremented, saturating at 63, and the entry takes the
new value as its join generation and becomes *active* with ahead equal to the
level total before the join. Every other order that joins a level stores the
level's current generation in its order word. So, for an active entry with
join generation g, an order at its level with generation below g is *ahead*,
and one at g or above is *behind*, except that when g is 63 such an order is of
*unknown* position. A level's generation returns to 0 when its count falls to
0. For an estimated entry, every other order at its level is of unknown
position.

Ahead is held with six fraction bits (units of 1/64). Effects at the level of
an entry, on every matching entry at once:

* An execution of another order reduces ahead by the executed quantity, at
  most that order's quantity.
* A cancel, partial cancel, or the leaving part of a modify, of an order
  known to be ahead reduces ahead by the quantity removed. Of an order known
  to be behind, it changes nothing.
* The same of an order of unknown position applies the pro-rata rule below.
* An execution of the own order sets ahead to 0, except outside the window,
  where ahead stays unknown. Its full execution or cancel closes the entry,
  which is freed once the closed update is sent. A partial cancel of the
  own order changes nothing.

Pro-rata rule. With q the quantity removed, T the level total before the
event and A the entry's ahead in 1/64 units: if q >= T, A becomes 0.
Otherwise let e be the largest integer with q * 2^e < T, so that q * 2^e / T
lies in [1/2, 1), and

* m = floor((q * 2^(e+7) + T) / (2T)), the quotient q * 2^(e+6) / T
  rounded to nearest, in 32..64
* R = floor((A * m + 2^(e+5)) / 2^(e+6)), the reduction rounded to nearest
* A becomes max(A - R, 0).

After a double error in the level word, T is taken as zero too, so ahead
becomes 0.

The reduction is thus accurate to 1/64 of itself before rounding, for small
cancels too, and ahead keeps fractions between events, so a run of small
cancels does not stall. For example, with T = 10,000 and ahead 5,000 of
unknown position, fifty cancels of 100 leave ahead at 2,497 and fifty cancels
of 50 leave it at 3,749, against 2,500 and 3,750 for exact proportion.

The reported ahead is A rounded to the nearest integer, halves up, and
saturated to 32 bits. An update is sent for an entry whenever its state or
reported ahead changes, with its state after the event. An entry changed by
one event sends exactly one update for that event. A slice accepts no event
that would change an entry whose previous update is still unsent.

Each entry has a pending bit for this rule, set when the entry changes and
cleared when its update has entered the queue-position output register. The
slice learns which entries an event changes only in the event's third cycle,
so an event that would change a pending entry is cancelled there, with every
younger event, before any of them changes state, and all are replayed in
order once the update has been sent. An entry's update waits in the entry
itself, so room in the output queues is reserved when an event is taken only
for its level updates (at most two). Each unit of the reservation is
released in the cycle its update is sent, so a modify that changes price
releases its second unit one cycle after its first. A slice therefore never
has more level updates unanswered than the spine's level queue holds.

Updates and ordering
~~~~~~~~~~~~~~~~~~~~

Each output carries at most one update per cycle, the block's sustained
limit. Updates of one slice leave in the order its events were taken, level
updates and queue-position updates separately. The order between slices is
free. A saturated output holds ``ev_ready`` low and never drops an update.

Slice pipeline
~~~~~~~~~~~~~~

The order-table SRAMs are single-port, so a slice alternates a read cycle and
a write cycle and takes one event every two cycles. An operation issues only
in the read cycle, which we call the open issue slot. The issue slot opens
and closes on alternate edges from reset, whether or not anything issues. The
level banks read and write every cycle, which lets a modify that changes
price read its old level in one cycle and its new level in the next. The
table counts cycles from the issue of an operation, and counts the SRAM and
the level bank as registers. An event's cycle 1 follows the edge that loads
its slice input register if the issue slot is open in that cycle. Otherwise
the event waits one cycle at the head of the slice's input buffer.

.. list-table::
   :header-rows: 1
   :widths: 8 64 28

   * - cycle
     - work
     - registered in
   * - 1
     - way hashes and SRAM address
     - SRAM (read edge)
   * - 2
     - SRAM data (218 ps), four tag compares on the raw data, four
       syndromes, stash search, forwarding from the two older order writes
       in flight, choice of a free way
     - hit register
   * - 3
     - hit word select, tick = price - base, level address, own-entry
       matches by order id and by level key
     - level bank (read edge)
   * - 4
     - level data (218 ps), forwarding from the previous two level
       operations, add or subtract, clamp. This loop closes in one cycle
     - aggregate register. Own-entry state, level key and join generation
       are written
   * - 5
     - encode the level and order words, format the level update, subtract
       and clamp ahead at a known position in every matching entry, pick the
       first changed own entry with its new ahead
     - level bank (write edge), order word register, level output register,
       own entries, own-entry output register
   * - 6
     - write the order word, five edges after its read, so writes fall on
       odd edges and reads on even ones. Copy the own-entry output register
     - SRAM (write edge), queue-position output register

A close by a cancel, or by a partial cancel of the whole order, commits in
cycle 4 and goes into the own-entry output register at the end of that
cycle, one cycle ahead of other own-entry changes. A close by an execution of
the own order in the window also sets ahead to 0, so it follows the other
own-entry changes.

A cancel of unknown position uses the shared pro-rata unit. From cycle 5 it
normalizes q and T, forms the rounded quotient m in radix-4 steps, and
multiplies ahead by m in two stages, split by quotient digit so that the
result stays exactly the rule's. It writes the new ahead of the first
matching entry four cycles after a known-position update would be written,
then one further entry per cycle. The slice issues no new operation until
the unit has finished, whatever instrument it is for. A register notify writes the
entry's starting ahead in cycle 6.

Latency
~~~~~~~

Latency is counted in cycles from the edge at which ``ev_valid`` and
``ev_ready`` are both high to the edge that loads the update into
``lvl_data`` or ``qpos_data``. Every update is at most 16 cycles without
contention. An update is in contention when, at some edge on its way, another
update destined for the same output was ahead of it in the same queue or
merge, including another update of the same event, or when its event waited
for an issue slot of its slice that another operation took. An event that is
cancelled and replayed, after a corrected error or because of a pending
entry, is in contention too. The wait of an event alone for the open issue
slot is not contention.

Without contention an event passes these registers. The accepting edge
itself loads the bottom-edge register and counts as 0.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - register
     - edge
   * - event register at the bottom edge, which drives the dispatch bus
     - 0
   * - send register of the event queue next to the slice
     - 1
   * - slice input register
     - 2
   * - end of slice pipeline cycle 1 (SRAM read edge)
     - 3, or 4 with the issue slot closed
   * - level or queue-position output register in the slice
     - 7 to 13
   * - arrival register of the output queue next to the slice
     - output register + 1
   * - pair merge register
     - output register + 2
   * - top merge into ``lvl_data`` or ``qpos_data``
     - output register + 3

So the spine holds an event for two edges before the slice input register and
an update for three edges after the slice's output register, and the count is
the same for all four slices. The slice adds five edges from its input
register to the level output register with the issue slot open, and six with
it closed. The parity of the accepting edge alone decides which of the two
figures an event gets, and both are uncontended. The margin is taken from the
figure with the issue slot closed.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - update
     - issue slot open
     - issue slot closed
     - margin to 16
   * - level update of an add, cancel, partial cancel or execute
     - 10
     - 11
     - 5
   * - level update of a modify at the same price
     - 10
     - 11
     - 5
   * - level update of the old level of a modify that changes price
     - 10
     - 11
     - 5
   * - level update of the new level of a modify that changes price
     - 11
     - 12
     - 4
   * - queue-position update that closes an own entry by a cancel or a
       partial cancel
     - 10
     - 11
     - 5
   * - queue-position update that closes an own entry by an execution of
       the own order in the window
     - 11
     - 12
     - 4
   * - queue-position update, known position, execution or join
     - 11
     - 12
     - 4
   * - queue-position update, pro-rata, first entry
     - 15
     - 16
     - 0

As an example, a cancel accepted at edge 0 is in the slice input register
at edge 2. With the issue slot open it issues in the next cycle and the SRAM
reads at edge 3. The hit register is loaded at edge 4, the level bank reads
at edge 5, the aggregate register is loaded at edge 6 and the slice's level
output register at edge 7, and the update is loaded into ``lvl_data`` at
edge 10. The new level of a modify is computed one cycle after its old level.
A queue-position update passes the own-entry output register one edge before
the slice's queue-position output register, and a pro-rata result reaches it
four edges after a known-position result would.

These are the figures of the RTL as built, read from a build of the bench
that printed every update's latency (a development aid, not one of the
committed runs). That build ran every update type in each slice twice, once
with the issue slot open and once with it closed. The first pro-rata update
with the issue slot closed is the worst uncontended update, at exactly the
bound of 16 cycles. The bench's ``test=latency`` run goes through one
sequence of isolated events twice in each slice, on separate levels, and
waits 61 quiet cycles before each event of the second pass against 60 in the
first. An event waits for the updates of the one before, which leave a fixed
number of cycles after its issue, so every event of the sequence meets both
phases of the issue slot. The run reports the worst uncontended update that
it measures in each slice (``FIGURE latency_slice0`` to ``latency_slice3``),
which is the first pro-rata update with the issue slot closed, at 16 cycles.
Further queue-position updates of one event leave one per cycle after the
first and are in contention.

Table capacity
~~~~~~~~~~~~~~

An add goes to a free slot among its four candidate slots (one per way),
chosen at random. The low four bits r of a 16-bit LFSR (x^16 + x^15 + x^13 +
x^4 + 1, shifted left, seeded with 0xACE1 at reset and stepped after every
add stored in a way) pick free slot number r mod n of the n free slots, in
way order. Where all four slots are full, the add takes slot r mod 4 and the
order there moves to a free stash entry. A relocator moves stash entries
back into the table in idle issue slots, each into a free candidate slot
chosen at random, or, where all four are full, into a random one other than
the slot its order last came from, whose order then takes its place in the
stash. The choices are random because lowest-way-first packing sent
structured id sets, such as sequential ids, into the stash well below 768
orders.

A slice holds 768 resting orders (75% of the table) with no add lost while
it is not saturated. A slice is not saturated while no scrub pass runs and
its adds come at a steady rate of at most one every four cycles, with ids
that fill at most 80% of the candidate slots their hashes reach, or at most
one every eight cycles, with ids that fill at most 92%. For example, 768
sequential ids reach all 1,024 slots (75%), ids that differ only in bits 12
to 21 reach 960 (80%), and ids that differ only in bits 30 to 39 reach 832
(92%), because one way's hash has rank 7 on those bits and the ids reach
only 192 slots of another. Between the two rates the outcome depends on the
random choices, and such 92% ids at one add every six cycles can lose an
add. An add that finds all four slots and the stash full is lost, counted in
``ADD_OVERFLOW``, and marks its instrument stale.

Instrument enable, stale and window moves
-----------------------------------------

Every instrument is disabled after reset. Enabling an instrument (writing 1
to its bit of ``INSTR_ENABLE`` where it was 0) clears it without stopping the
slice: the instrument's 2-bit epoch is advanced, so its old order words count
as free, its level bank is zeroed in 128 cycles, and its own-order entries
return to waiting with tick, ahead and generation cleared, each sending an
update. The slice holds an event of that instrument at its input until the
bank is zero. A scrubber retires words of old epochs in idle slots, and
``INSTR_BUSY`` shows an instrument whose clear or retirement is in progress.
An enable of an instrument whose older epoch is not yet retired completes its
APB write only when it is. While such an enable waits, the scrubber takes
every second open issue slot of the slice ahead of notifies and events, so
the slice takes at most one event every four cycles during the wait. The
epoch is retired within two passes of the scrubber over the 256 sets (the
rest of a pass that started before the epoch advanced, and one full pass),
which is at most 1,024 open issue slots. The APB write therefore completes
within 2,400 cycles of ``clk`` from its setup phase under any feed, as long
as no replay or pro-rata calculation holds the slice's issue slots.

A base price can be written only while its instrument is disabled. Moving
the window is therefore a disable, a base write, an enable and a replay of the
instrument's book by the feed.

Stale marks an instrument whose book can no longer be trusted. It is set by:

* a cancel, partial cancel, modify or execute whose order is not found
* an add of an order id already present (the add is discarded)
* an add lost at overflow
* a double error in an order or level word: both the event's instrument and
  the instrument named in the bad order word are marked

Stale stays set, through disable and enable too, until software clears it by
writing 1 to its bit of ``STALE``, which it does after the feed has replayed
the instrument. Events of a stale instrument are processed as usual, and
their level updates carry the stale bit. The update of the event that marks
its instrument stale carries it too, and so may updates of earlier events
still on their way out.

Error correction
----------------

Order and level words carry an extended Hamming code with an overall
parity bit, as in "Data compression for read-out circuits in the ATLAS
upgrade", sections 3.3 and 4.2.3, laid out as in :doc:`interface`. A single
error in any word read by an event, in a way that hits or not, is corrected:
the event and every younger one still in the slice are cancelled before they
change any state, the corrected word is written back, and the events are
replayed in order. A double error in an order word writes that word back as
invalid and marks stale as above. A double error in a level word marks the
instrument stale and the level is rewritten from the event's result with the
erroneous operand taken as zero. ``ECC_CORRECTED`` and ``ECC_DOUBLE`` count
them. An event whose own order word has a double error then proceeds as if
its order were not found. A single error that the relocator or the scrubber
meets first leaves the data right, and whether ``ECC_CORRECTED`` counts it is
free.

Resets
------

``rst_n`` is asynchronous at the pin and is synchronised by two flops on
``clk``. Let E1 be the first rising edge of ``clk`` that samples ``rst_n``
low. The spine's state is reset from edge E3 and the slices' from E4, and the
reset holds while ``rst_n`` is low. An event taken at or before E3 is
discarded with all other state. ``ev_ready`` is low from E3 and stays low
after the reset until every slice has walked its order table (256 cycles),
and own-order notifies are ignored from E3 until the spine leaves reset. While
the core is in reset, an APB access completes with an error and no effect.
Let R1 be the first rising edge of ``clk`` that samples ``rst_n`` high.
Notifies are taken from R3. Notifies taken during the walk are registered as
waiting. Output strobes are low during reset. The pclk domain keeps working.

``presetn`` resets the APB bridge alone. While it is low, ``apb_pready`` is
low. An access whose request had already crossed to the core takes effect
there, and its response is lost. Core registers keep their values and the
core keeps processing events.

Sizes
-----

The slice is sized around its twelve macros. Their outlines come from the
kit's LEF views, and the signal pins of both lie on one long edge, on M4.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - macro
     - outline
     - area
     - per slice
     - area per slice
   * - ``fakeram_256x128``
     - 16.72 x 84.00 um
     - 1,404.5 um²
     - 4
     - 5,617.9 um²
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60 um
     - 280.9 um²
     - 8
     - 2,247.2 um²

The macros take 7,865 um², or 29.8% of the 150 x 176 um (26,400 um²) slice.
At the starting utilization of 53% (standard cells and macros over the slice,
after scan insertion) the slice holds 13,992 um² of instances, which leaves
6,127 um² for standard cells. At the planned 27,000 cells that is 0.227 um²
per cell, between a two-input NAND (0.058 um²) and an LVT scan flop
(0.365 um²), so it is an estimate until the first synthesis. The standard
cells then fill about a third of the 18,535 um² outside the macros, which
leaves room for the wide buses at the SRAM and level-bank pins.

Two SRAMs stacked in one column take 168 um of the 176 um height and leave
8 um between them. A column of four level banks is 134.4 um tall and leaves
41.6 um. Side by side, the two SRAM columns and the two level-bank columns
take 50.16 um of the 150 um width, and 99.84 um is left for logic.

The own-order entries set the slice's size. An entry costs about 140 flops
and 300 cells of logic (id, key and generation matches, one subtract and
clamp, next-value select), about 440 cells in all, and the rest of the slice
about 11,000 cells. These are estimates:

.. list-table::
   :header-rows: 1

   * - ``OWN_ENTRIES``
     - slice cells
   * - 16
     - 18,040
   * - 32 (planned)
     - 25,080
   * - 36
     - 26,840
   * - 48
     - 32,120

The first synthesis sets ``OWN_ENTRIES``, between 16 and 48, to the value
whose slice comes nearest 27,000 cells. With the estimates above that would
be 36. The first synthesis measured 81,708 cells at 32 entries, about 700
cells an entry, so every legal value lies above 27,000 and 16 comes nearest.
``OWN_ENTRIES`` is 16.
The block as a whole is planned at 4 x 27,000 + 16,000 = 124,000 cells and
4 x 12 = 48 macros. About half of the spine's 16,000 cells are the flops of
its queues. Per slice they hold 4 x 111 event bits, 8 x 61 notify bits,
11 x 79 level-update bits and 8 x 50 queue-position bits, which is 2,201
flops per slice and 8,804 in all.

Floorplan
---------

The plan put the die at 340 x 364 um, with 150 x 176 um slices. The first
synthesis made the slice 2.6 times its planned size, and sized for 53% after
scan swap it is 204.552 x 176.04 um. The die is therefore 449.118 um wide and
364.23 um tall: a 40.014 um spine runs up its middle, with two slices on each
side and an 11.928 um channel between the two slices of each pair, so
204.552 + 40.014 + 204.552 = 449.118 um and 176.04 + 11.928 + 176.04 is
about 364 um. Slices sit on a 0.192 um y grid, the least common multiple of
the M4 and M6 track pitches.

The slice is drawn once with its ports on the west edge. The right pair is
placed R0 and the left pair MY, so all four face the spine, and a pin keeps
its y coordinate and its track in each placement.

.. list-table::
   :header-rows: 1

   * - placement
     - lower-left corner (um)
     - orientation
   * - slice 0, bottom left
     - (0, 0)
     - MY
   * - slice 1, bottom right
     - (244.566, 0)
     - R0
   * - slice 2, top left
     - (0, 187.968)
     - MY
   * - slice 3, top right
     - (244.566, 187.968)
     - R0

From west to east the slice holds:

* the port registers and input buffers
* the own-order entries and the pro-rata unit
* the level banks in two columns of four, pins facing inward, with the level
  logic between them
* the order-table SRAMs in two columns of two, pins facing a central compare
  channel, flush with the north, south and east edges

The keep-out for the die's process and voltage monitor is 25 x 25 um,
centred on the spine at a third of the die's height (x from 212.058 to
237.06 um, y from 108.81 to 133.92 um). It carries a hard placement blockage and
routing blockages on M1 to M4. That leaves a 7.5 um strip of placement on
each side of it, next to the bottom slices' pins. The spine registers for
bottom-slice pins in that band go in these strips.

Layers are split by level:

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power layers
   * - slice
     - M1 to M6, pins on M4 and M6
     - M1 and M2 followpins, M5 and M6 straps, supply pins on M6
   * - top
     - M1 to M7, over the slices M7 only
     - M7, M8 and M9 straps, bumps on M9

A slice has 445 pins, all on its spine edge. The 176 um edge offers 3,666 M4
tracks and 2,750 M6 tracks, so the pins use about one track in fifteen. The
top's pins sit within the spine's 40 um on the bottom and top edges, on M5
(833 tracks), and in the left channel on M4 (248 tracks). The 275 pins of
the top edge and the 83 APB pins each use about one track in three.

The spine's buses cross the keep-out on M5 and M7. About 450 signals run
past it (the dispatch bus with its 111 bits and four valids, the merge
buses, the notify bus, the configuration bus and the credits), against 910
M5 and M7 tracks over the keep-out's width before the M7 power straps.

Clocking
--------

The clock enters at the bottom edge at the spine's centre line and runs up
the spine on M7 to the die's centre, at (170, 182) um. From there a balanced
H reaches the four slice clock pins at (150 or 190, 88 or 276) um, 94 um up
or down and 20 um across, so each slice clock pin is 296 um of route from the
clock pin. Where the clock route passes over the keep-out it stays on M7, and
no clock buffer is placed there.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - plan
     - limit
   * - insertion delay, top (clock pin to slice clock pin)
     - about 230 ps
     -
   * - insertion delay, slice (slice clock pin to flop or SRAM)
     - about 280 ps
     -
   * - insertion delay across both levels
     - about 510 ps
     - 595 ps
   * - skew across both levels
     - about 60 ps
     - 100 ps

The spine's own flops would otherwise be clocked about 250 ps before the
slice flops they feed. To avoid this, the spine's leaf clusters hang on a
delay-matched branch from the die's centre, so that every sink of both levels
arrives in one window near 510 ps. The slice's SRAMs and level banks are
clocked from its register tree, not a separate macro tree. Clock buffers and
flops use LVT cells.

``pclk`` has its own small tree in the left channel, and reaches only the
APB bridge. In ``shift`` both clocks run at 10 ns on the same trees.

Power
-----

Power enters through a bump array on M9. Each rail has its bumps at a 50 um
pitch, and the two rails are offset by half a pitch, which gives about seven
by seven bumps per rail on the die. Each bump is given to sign-off as the
points of the M9 straps under its 16 um pad. M8 and M9 straps carry the
current to M7 straps over the spine and the slices, and the M7 straps land on
the slices' M6 supply pins.

The drops of the two levels add, so the 3% static drop is split as 1.0% in
the slice and 2.0% at the top, on each rail. The analysis takes 4 mW for each
``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64``, which is 32 mW
of macro power per slice, and the standard cells' power from the workload
run's activity.

Timing
------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with extracted parasitics and 5% on-chip variation, early and late, on cells
and nets. The SRAM and level-bank models are typical-only, so those instances
are derated by 10%, and figures that rest on their timing are estimates.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - 10 ns in both modes
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - SLVT cells
     - at most 28% of all cells

Synthesis maps LVT and RVT cells first and uses SLVT only where timing needs
it. The two paths that the SRAMs set are the tag compare in cycle 2 and the
level loop in cycle 4. Each has the 218 ps read, 240 ps after derating, and
leaves about 820 ps after uncertainty and setup.

The top-level port budgets count from the mean clock arrival at the block's
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``ev_valid``, ``ev_data``
     - func
     - 450 ps
     -
   * - ``ev_ready``
     - func
     -
     - 450 ps
   * - ``own_valid``, ``own_data``
     - func
     - 610 ps
     -
   * - ``lvl_*``, ``qpos_*``
     - func
     -
     - 500 ps
   * - ``apb_*`` (on ``pclk``)
     - func, shift
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - shift
     - 4 ns
     - 4 ns

Slice port budgets
~~~~~~~~~~~~~~~~~~

One set of slice constraints must close in all four placements. A slice
port path runs between a flop in the spine and a flop in the slice, so the
spine's part of it is short and nearly the same in all four. The
budget script measures that part from the placed top, for each of the four
placements: clock-to-output plus route for a slice input, and route plus
setup for a slice output. The worst placement plus a 50 ps margin goes into
the budget file that the slice's constraints read, counted from the mean
clock arrival as at the top. The hold budget is taken from the same routes
at FF, since these short register-to-register paths are where hold fails.

The starting values, before the top is placed, are estimates. An LVT flop at
SS has a clock-to-output of 52 to 84 ps into 0.7 to 6 fF, and a 25 um route
is about 0.5 kOhm and 5 fF, so an input budget of 150 ps and an output budget
of 100 ps leave the slice most of the cycle at its ports.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The APB bridge passes each access to ``clk`` as a four-phase request and
acknowledge through two-stage synchronisers, and holds address and data
stable while the request is up. The crossing paths are bounded with
``set_max_delay -ignore_clock_latency`` and have no hold check, with that
reason written next to them.

Verification
------------

A Python reference model gives the expected results, and a self-checking
SystemVerilog testbench, written from this specification by an engineer
other than the RTL's author, checks every output against the model and its
own rules. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``test=directed``
     - each operation in each slice, orders outside the window and
       modifies across its edge
   * - ``test=latency``
     - isolated events of every kind in each slice, each with the issue
       slot open and closed, printing ``latency_slice0`` to
       ``latency_slice3``, the worst uncontended update of each slice (16)
   * - ``test=workload``
     - one slice saturated, then all four, printing
       ``slice_cycles_per_event`` (at most 2.0), and the activity for power
   * - ``test=hazards``
     - back-to-back events on one level, one set and one order
   * - ``test=own``
     - notify then add and own add then execute on consecutive slots,
       known and unknown positions, runs of small pro-rata cancels, modifies
       of own orders, events held by a pending entry, and in each slice a
       cancel that changes no own entry, timed while older updates still
       wait in the entries
   * - ``test=ecc``
     - single and double errors in hit and missed words, order and level
       words, and in a word of another instrument
   * - ``test=resets``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends, two releases cancelled during the table walk that
       wait in the replay queue until it ends, and three operations held
       there in order with every own entry taken, ahead of a register that
       needs the entry freed by the first
   * - ``test=capacity``
     - 768 resting orders with churn, stash overflow, ``ADD_OVERFLOW`` and
       stale, ``OCCUPANCY`` after enables while the relocator swaps the
       enabled instrument's orders, and 768 adds into an empty slice with no
       add lost:
       sequential ids at one add every four cycles, ids that differ in bits
       12 to 21 at one every ten and one every six, and ids that differ in
       bits 30 to 39 at one every six, which the run's own starting state of
       the LFSR places without loss
   * - ``test=saturation``
     - 1,000 modifies that change price, back to back into one slice, at
       most 2.02 cycles per event; saturated merge: no update lost and
       ``ev_ready`` falls
   * - ``test=enable``
     - enable with notifies every two cycles into the same slice, stale
       recovery, a window move, own entries on a second enable, and four
       enables written back to back, each of which must wait for the
       older epoch to be retired, and in each slice an enable that waits
       for retirement while the feed offers an event every cycle, which
       must complete within 2,400 cycles
   * - ``test=notify``
     - notifies that race with their order's add

Our own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing of both levels with extracted
parasitics at SS and FF against the slice budgets in all four placements,
flat insertion delay and skew after clock tree synthesis, and a floorplan
check in CI (utilization, keep-out, pin sides, macro orientation, scan chains
and routing layers). A bench of its own drives ``book_slice`` at its ports
with ``lvl_credit`` held low and checks that the slice never has more level
updates unanswered than it has credits.
