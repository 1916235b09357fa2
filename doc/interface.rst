Vauxite-OB interface
====================

This page gives everything that can be seen at the ports and through the
registers of ``vauxite_ob``, and at the ports of the hardened partition
``book_slice``. The behaviour behind it is in :doc:`specification`. Bit
ranges are little-endian, ``[msb:lsb]``. Reserved input bits are ignored and
reserved output bits are driven low.

Top-level ports
---------------

All core ports are sampled or launched on the rising edge of ``clk``. The APB
ports are on ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - bottom
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - bottom
     - core reset, active low, asynchronous at the pin
   * - ``ev_valid``
     - in
     - bottom
     - event transfer request
   * - ``ev_data[143:0]``
     - in
     - bottom
     - event, layout below
   * - ``ev_ready``
     - out
     - bottom
     - the block takes an event at an edge where ``ev_valid`` and
       ``ev_ready`` are both high; driven straight from a flop
   * - ``own_valid``
     - in
     - top
     - notify strobe, one notify per cycle at most, no back-pressure. A
       notify can overtake events of its slice taken before it that have
       not issued, so their order is free
   * - ``own_data[111:0]``
     - in
     - top
     - notify, layout below
   * - ``lvl_valid``
     - out
     - top
     - level update strobe, one per cycle at most
   * - ``lvl_data[95:0]``
     - out
     - top
     - level update, layout below
   * - ``qpos_valid``
     - out
     - top
     - queue-position update strobe
   * - ``qpos_data[63:0]``
     - out
     - top
     - queue-position update, layout below
   * - ``pclk``
     - in
     - left
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - left
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - left
     - APB control (AMBA APB3)
   * - ``apb_paddr[11:0]``
     - in
     - left
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata[31:0]``
     - in
     - left
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - left
     - read data, valid while ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - left
     - transfer completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - bottom
     - scan shift enable and test mode, both low in functional mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - bottom
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``

Event (``ev_data``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - [2:0]
     - opcode
     - 0 add, 1 modify, 2 cancel, 3 partial cancel, 4 execute, 5 to 7 reserved
   * - [7:3]
     - instrument
     - 0 to 31; bits [4:3] select the slice
   * - [8]
     - side
     - 0 bid, 1 ask; read only by add
   * - [48:9]
     - order id
     -
   * - [80:49]
     - price
     - ticks, unsigned; read by add and modify
   * - [112:81]
     - quantity
     - add: resting quantity; modify: new quantity; partial cancel: cancelled
       quantity; execute: executed quantity; cancel: ignored
   * - [143:113]
     - reserved
     -

An event with a reserved opcode, or with quantity 0 on add, modify, partial
cancel or execute, is taken and discarded with no effect.

Notify (``own_data``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - [0]
     - opcode
     - 0 register, 1 release
   * - [5:1]
     - instrument
     -
   * - [6]
     - side
     -
   * - [46:7]
     - order id
     - register only
   * - [62:47]
     - handle
     - chosen by the gateway; release finds the entry by handle
   * - [111:63]
     - reserved
     -

Level update (``lvl_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - [4:0]
     - instrument
     -
   * - [5]
     - side
     - side of the last order operation on the level
   * - [37:6]
     - price
     - base price plus tick, modulo 2\ :sup:`32`
   * - [69:38]
     - total quantity
     - saturates at 2\ :sup:`32` - 1
   * - [80:70]
     - order count
     - saturates at 2,047
   * - [81]
     - stale
     - the instrument's stale status as the update enters the output register
   * - [95:82]
     - reserved
     -

Queue-position update (``qpos_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - [15:0]
     - handle
     -
   * - [47:16]
     - ahead quantity
     - rounded to the nearest integer, halves up; all ones where the
       position is unknown (order outside the price window); free in a
       closed update
   * - [49:48]
     - state
     - 0 waiting, 1 active, 2 estimated, 3 closed
   * - [63:50]
     - reserved
     -

APB registers
-------------

Every register is 32 bits. A read of a reserved bit returns 0. An access to an
address that is not listed, or any access while the core is in reset,
completes with ``apb_pslverr`` high, read data 0 and no effect. A write to a
read-only register is ignored and completes without error.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x564F4230
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``feed_enable``: while 0, ``ev_ready`` is low
   * - 0x008
     - ``INSTR_ENABLE``
     - RW
     - 0
     - one bit per instrument. Writing 1 to a bit that was 0 enables and
       clears the instrument; writing 0 disables it
   * - 0x00C
     - ``STALE``
     - RO, W1C
     - 0
     - one bit per instrument; writing 1 clears a bit
   * - 0x010
     - ``ECC_INJECT``
     - RW
     - 0
     - [0] ``arm``, [1] ``target`` (0 order word, 1 level word), [3:2]
       ``slice``, [4] ``double``, [14:8] ``bit_a``, [22:16] ``bit_b``. The
       next word of that kind written by an event in that slice is stored
       with bit ``bit_a`` inverted, and ``bit_b`` too when ``double`` is
       set. ``arm`` reads 1 until the injection has been made. ``bit_a``
       and ``bit_b`` must name a bit of the stored code: 0 to 124 in an
       order word, 0 to 56 in a level word. A read returns the ``INJECT``
       register of the slice that the last write of ``ECC_INJECT`` named,
       with that slice field
   * - 0x014
     - ``INSTR_BUSY``
     - RO
     - 0
     - one bit per instrument: a clear or the retirement of an old epoch is
       still in progress
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - [0] ``init_done``: every slice has finished its order-table walk
   * - 0x020 + 4s
     - ``NOTIFY_DROPS[s]``
     - RO, write clears
     - 0
     - notifies to slice s dropped at a full notify queue, saturating
   * - 0x400 + 0x100s + a
     - slice s register a
     - see below
     -
     - the registers of slice s, reached over the configuration bus

Slice registers, at offset ``a`` in the window of slice ``s``. Local
instrument ``i`` is instrument ``8s + i``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x00 + 4i
     - ``BASE[i]``
     - RW
     - 0
     - base price of local instrument i. A write while the instrument is
       enabled completes with an error and has no effect
   * - 0x20
     - ``ENABLE``
     - RW
     - 0
     - the slice's eight bits of ``INSTR_ENABLE``; either view writes both
   * - 0x24
     - ``BUSY``
     - RO
     - 0
     - the slice's eight bits of ``INSTR_BUSY``
   * - 0x28
     - ``INJECT``
     - RW
     - 0
     - as ``ECC_INJECT`` without the slice field
   * - 0x30
     - ``ADD_OVERFLOW``
     - RO, write clears
     - 0
     - adds lost because four ways and the stash were full
   * - 0x34
     - ``NOT_FOUND``
     - RO, write clears
     - 0
     - modify, cancel, partial cancel and execute events whose order was
       not in the table, and adds of an order id already present
   * - 0x38
     - ``ECC_CORRECTED``
     - RO, write clears
     - 0
     - single errors corrected, order and level words
   * - 0x3C
     - ``ECC_DOUBLE``
     - RO, write clears
     - 0
     - double errors found
   * - 0x40
     - ``OWN_FULL``
     - RO, write clears
     - 0
     - register notifies refused for want of a free own-order entry
   * - 0x44
     - ``EVENTS``
     - RO, write clears
     - 0
     - events processed by the slice, discarded ones included
   * - 0x48
     - ``OCCUPANCY``
     - RO
     - 0
     - orders resident in the table and the stash, less the words lost to
       double errors. A lost word may have held an order of any instrument,
       since the error may have hit its instrument, valid or epoch bits, so
       it is counted against the slice at once and against no instrument.
       An enable of an instrument takes back lost words up to the number of
       that instrument's orders it clears. The register never reads below
       zero. After a double error it can read low by one for each lost word
       that held no order, until an enable takes the loss back, and high by
       one for each loss taken back by an enable of an instrument that did
       not own it, until the owner is enabled
   * - 0x4C
     - ``STASH``
     - RO
     - 0
     - orders resident in the stash

Counters are 32 bits and saturate.

Stored words
------------

Both stored words use an extended Hamming code, as in "Data compression for
read-out circuits in the ATLAS upgrade", sections 3.3 and 4.2.3. Data bit
``k`` sits at codeword position ``p(k)``, the ``k``-th integer from 3 upwards
that is not a power of two (``p(0)`` = 3, ``p(1)`` = 5, ``p(2)`` = 6,
``p(3)`` = 7, ``p(4)`` = 9). Check bit ``j`` is the XOR of the data bits
whose position has bit ``j`` set. The overall parity bit is the XOR of every
data and check bit. On a read, the syndrome is the stored check bits XOR the
recomputed ones, and the overall check is the XOR of all stored data, check
and parity bits:

.. list-table::
   :header-rows: 1

   * - syndrome
     - overall
     - outcome
   * - 0
     - 0
     - no error
   * - 0
     - 1
     - single error in the parity bit
   * - a power of two
     - 1
     - single error in that check bit
   * - ``p(k)`` for a data bit
     - 1
     - single error in data bit k, corrected
   * - any other value
     - 1
     - uncorrectable, taken as a double error
   * - not 0
     - 0
     - double error

An all-zero word is a valid codeword (an invalid order, or an empty level).

Order word (``fakeram_256x128``, 128 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [2:1]
     - instrument epoch
   * - [5:3]
     - local instrument
   * - [6]
     - side
   * - [46:7]
     - order id
   * - [78:47]
     - price
   * - [110:79]
     - quantity
   * - [116:111]
     - generation
   * - [123:117]
     - Hamming check bits 0 to 6
   * - [124]
     - overall parity
   * - [127:125]
     - zero

Level word (``fakeregfile_128x64``, 64 bits, one per tick)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - total quantity
   * - [42:32]
     - order count
   * - [43]
     - side
   * - [49:44]
     - generation
   * - [55:50]
     - Hamming check bits 0 to 5
   * - [56]
     - overall parity
   * - [63:57]
     - zero

Order-table hashes
~~~~~~~~~~~~~~~~~~

Way ``w`` of the order table is indexed by an 8-bit hash of the 40-bit order
id. Bit ``b`` of the hash of way ``w`` is the parity of ``id & M[w][b]``. The
masks are the low 40 bits of successive states of the 64-bit xorshift
generator (``x ^= x << 13; x ^= x >> 7; x ^= x << 17``) started at
0x9E3779B97F4A7C15, taken in the order ``M[0][0]`` to ``M[0][7]``, then
``M[1][0]`` and so on:

.. list-table::
   :header-rows: 1

   * - way
     - M[w][0] to M[w][7]
   * - 0
     - ae0bf34dad b9026e6076 91e5906136 0c368dcc74 e0a1c54aec ce4e7bfb79 44d6e8f2cf 2e1af470ea
   * - 1
     - 85b0d6e28b d349428d8e ffb8e8ab15 4756d71f03 f8ada711fd 9bd63b809e e83f5a101f 79fc5d43ff
   * - 2
     - 387dfae6b8 bf5585bd75 b16b714b4f cfc8ae9a19 c76d00616d 7e9a319aef d59c0aa21a 20826571de
   * - 3
     - 02ed7c0cbd e8c1fa7be4 d3cdbdf613 c269e7693f 7f6993082d 2c987d857d 1e6ced8137 213498f7f5

Book slice ports
----------------

Every port of ``book_slice`` is on its west edge and is registered inside the
slice, and every matching spine signal is registered in the spine next to the
slice, so a transfer across the edge takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, a registered copy from the spine
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan
   * - ``ev_valid``, ``ev_data[110:0]``
     - in
     - one event from the spine's event queue. The layout is that of
       ``ev_data`` with instrument bits [4:3] removed:
       ``{ev_data[112:8], ev_data[5:0]}``
   * - ``ev_credit``
     - out
     - one-cycle pulse for each event the slice has taken from its
       two-entry input buffer
   * - ``nt_valid``, ``nt_data[60:0]``
     - in
     - one notify, ``{own_data[62:6], own_data[3:0]}``
   * - ``nt_credit``
     - out
     - as ``ev_credit``, for the two-entry notify buffer
   * - ``lvl_valid``, ``lvl_data[95:0]``
     - out
     - one level update, with instrument bits [4:3] and the stale bit low
   * - ``lvl_credit``
     - in
     - one-cycle pulse for each entry freed in the spine's 11-entry level
       queue of this slice. The slice starts with 11 credits and never has
       more than 11 level updates unanswered
   * - ``qpos_valid``, ``qpos_data[63:0]``, ``qpos_credit``
     - out, out, in
     - as the level update, for queue-position updates
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - one register access, a one-cycle pulse, at most one outstanding
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``
     - out
     - the access is complete (a one-cycle pulse), with its error flag and
       read data
   * - ``stale_set[7:0]``
     - out
     - one-cycle pulse per local instrument that an event marks stale. An
       event that marks an instrument for two reasons, such as a double
       error in its own order word and the not-found replay that follows,
       can pulse its bit twice
   * - ``init_done``
     - out
     - high once the order-table walk after reset has finished
