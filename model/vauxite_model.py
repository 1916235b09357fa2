"""Reference model of Vauxite-OB at its ports.

The model is untimed and bit-exact in content. Each call takes one event,
notify or APB access in the order the block processes it and returns the
level and queue-position updates that it causes, per slice. Updates of one
slice and output come in order, except that the queue-position updates of
one cause form an unordered group.
"""

MASK32 = 0xFFFFFFFF
UNKNOWN_AHEAD = MASK32

# Event and notify opcodes
OP_ADD = 0
OP_MODIFY = 1
OP_CANCEL = 2
OP_PCANCEL = 3
OP_EXECUTE = 4
NT_REGISTER = 0
NT_RELEASE = 1

# Own-order states as reported
WAITING = 0
ACTIVE = 1
ESTIMATED = 2
CLOSED = 3

SLICES = 4
INSTRUMENTS = 32
LOCAL_INSTRUMENTS = 8
WAYS = 4
SETS = 256
STASH_ENTRIES = 16
TICKS = 128
OWN_ENTRIES = 16
GEN_MAX = 63
COUNT_MAX = 2047

ID_REGISTER = 0x564F4230

# APB addresses
REG_ID = 0x000
REG_CONTROL = 0x004
REG_INSTR_ENABLE = 0x008
REG_STALE = 0x00C
REG_ECC_INJECT = 0x010
REG_INSTR_BUSY = 0x014
REG_STATUS = 0x018
REG_NOTIFY_DROPS = 0x020
SLICE_WINDOW = 0x400
SLICE_STRIDE = 0x100

# Slice register offsets
SREG_BASE = 0x00
SREG_ENABLE = 0x20
SREG_BUSY = 0x24
SREG_INJECT = 0x28
SREG_ADD_OVERFLOW = 0x30
SREG_NOT_FOUND = 0x34
SREG_ECC_CORRECTED = 0x38
SREG_ECC_DOUBLE = 0x3C
SREG_OWN_FULL = 0x40
SREG_EVENTS = 0x44
SREG_OCCUPANCY = 0x48
SREG_STASH = 0x4C

SLICE_COUNTERS = {
    SREG_ADD_OVERFLOW: "add_overflow",
    SREG_NOT_FOUND: "not_found",
    SREG_ECC_CORRECTED: "ecc_corrected",
    SREG_ECC_DOUBLE: "ecc_double",
    SREG_OWN_FULL: "own_full",
    SREG_EVENTS: "events",
}


def slice_register(slice_index, offset):
    return SLICE_WINDOW + SLICE_STRIDE * slice_index + offset


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def saturate(value, limit):
    return limit if value > limit else value


# Order-table hashes

HASH_MASK = [
    [0xae0bf34dad, 0xb9026e6076, 0x91e5906136, 0x0c368dcc74,
     0xe0a1c54aec, 0xce4e7bfb79, 0x44d6e8f2cf, 0x2e1af470ea],
    [0x85b0d6e28b, 0xd349428d8e, 0xffb8e8ab15, 0x4756d71f03,
     0xf8ada711fd, 0x9bd63b809e, 0xe83f5a101f, 0x79fc5d43ff],
    [0x387dfae6b8, 0xbf5585bd75, 0xb16b714b4f, 0xcfc8ae9a19,
     0xc76d00616d, 0x7e9a319aef, 0xd59c0aa21a, 0x20826571de],
    [0x02ed7c0cbd, 0xe8c1fa7be4, 0xd3cdbdf613, 0xc269e7693f,
     0x7f6993082d, 0x2c987d857d, 0x1e6ced8137, 0x213498f7f5],
]


def xorshift_masks():
    """Hash masks from the xorshift generator, in table order."""
    state = 0x9E3779B97F4A7C15
    masks = []
    for _ in range(WAYS):
        row = []
        for _ in range(8):
            state ^= (state << 13) & 0xFFFFFFFFFFFFFFFF
            state ^= state >> 7
            state ^= (state << 17) & 0xFFFFFFFFFFFFFFFF
            row.append(state & 0xFFFFFFFFFF)
        masks.append(row)
    return masks


if xorshift_masks() != HASH_MASK:
    raise AssertionError("hash mask table differs from the xorshift formula")


def hash_index(way, order_id):
    index = 0
    for bit in range(8):
        index |= ((order_id & HASH_MASK[way][bit]).bit_count() & 1) << bit
    return index


def candidate_slots(order_id):
    return [(way, hash_index(way, order_id)) for way in range(WAYS)]


# SEC-DED code

class ExtendedHamming:
    """Extended Hamming code with data, check and parity fields packed LSB first."""

    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.positions = []
        position = 3
        while len(self.positions) < data_bits:
            if position & (position - 1):
                self.positions.append(position)
            position += 1
        if self.positions[-1] >= 1 << check_bits:
            raise ValueError("too few check bits")
        self.check_masks = []
        for j in range(check_bits):
            mask = 0
            for k, p in enumerate(self.positions):
                if p >> j & 1:
                    mask |= 1 << k
            self.check_masks.append(mask)
        self.position_to_data = {p: k for k, p in enumerate(self.positions)}
        self.check_lsb = data_bits
        self.parity_bit = data_bits + check_bits
        self.code_mask = (1 << (data_bits + check_bits + 1)) - 1

    def checks(self, data):
        value = 0
        for j, mask in enumerate(self.check_masks):
            value |= ((data & mask).bit_count() & 1) << j
        return value

    def encode(self, data):
        data &= (1 << self.data_bits) - 1
        check = self.checks(data)
        parity = (data.bit_count() + check.bit_count()) & 1
        return data | check << self.check_lsb | parity << self.parity_bit

    def decode(self, word):
        """Returns (outcome, data) with outcome 'ok', 'corrected' or 'double'."""
        data = word & ((1 << self.data_bits) - 1)
        stored_check = field(word, self.check_lsb, self.check_bits)
        syndrome = stored_check ^ self.checks(data)
        overall = (word & self.code_mask).bit_count() & 1
        if syndrome == 0 and overall == 0:
            return "ok", data
        if overall == 0:
            return "double", data
        if syndrome == 0 or syndrome & (syndrome - 1) == 0:
            return "corrected", data
        if syndrome in self.position_to_data:
            return "corrected", data ^ (1 << self.position_to_data[syndrome])
        return "double", data


ORDER_CODE = ExtendedHamming(117, 7)
LEVEL_CODE = ExtendedHamming(50, 6)


def pack_order(valid, epoch, local, side, order_id, price, quantity, generation):
    data = (valid & 1) | (epoch & 3) << 1 | (local & 7) << 3 | (side & 1) << 6
    data |= (order_id & 0xFFFFFFFFFF) << 7 | (price & MASK32) << 47
    data |= (quantity & MASK32) << 79 | (generation & 63) << 111
    return ORDER_CODE.encode(data)


def unpack_order(data):
    return {
        "valid": data & 1,
        "epoch": field(data, 1, 2),
        "local": field(data, 3, 3),
        "side": field(data, 6, 1),
        "id": field(data, 7, 40),
        "price": field(data, 47, 32),
        "quantity": field(data, 79, 32),
        "generation": field(data, 111, 6),
    }


def pack_level(total, count, side, generation):
    data = (total & MASK32) | (count & 0x7FF) << 32 | (side & 1) << 43
    data |= (generation & 63) << 44
    return LEVEL_CODE.encode(data)


def unpack_level(data):
    return {
        "total": field(data, 0, 32),
        "count": field(data, 32, 11),
        "side": field(data, 43, 1),
        "generation": field(data, 44, 6),
    }


# Pro-rata rule

def pro_rata(ahead, removed, total):
    """New ahead (1/64 units) after removing an order of unknown position."""
    if removed >= total:
        return 0
    e = 0
    while removed << (e + 1) < total:
        e += 1
    quotient = ((removed << (e + 7)) + total) // (2 * total)
    reduction = (ahead * quotient + (1 << (e + 5))) >> (e + 6)
    return max(ahead - reduction, 0)


def reported_ahead(ahead):
    if ahead is None:
        return UNKNOWN_AHEAD
    return saturate((ahead + 32) >> 6, MASK32)


# Port words

def encode_event(opcode, instrument, side, order_id, price, quantity):
    word = (opcode & 7) | (instrument & 31) << 3 | (side & 1) << 8
    word |= (order_id & 0xFFFFFFFFFF) << 9 | (price & MASK32) << 49
    word |= (quantity & MASK32) << 81
    return word


def decode_event(word):
    return (field(word, 0, 3), field(word, 3, 5), field(word, 8, 1),
            field(word, 9, 40), field(word, 49, 32), field(word, 81, 32))


def encode_notify(opcode, instrument, side, order_id, handle):
    word = (opcode & 1) | (instrument & 31) << 1 | (side & 1) << 6
    word |= (order_id & 0xFFFFFFFFFF) << 7 | (handle & 0xFFFF) << 47
    return word


def decode_notify(word):
    return (field(word, 0, 1), field(word, 1, 5), field(word, 6, 1),
            field(word, 7, 40), field(word, 47, 16))


def level_update(instrument, side, price, total, count, stale):
    word = (instrument & 31) | (side & 1) << 5 | (price & MASK32) << 6
    word |= (total & MASK32) << 38 | (count & 0x7FF) << 70 | (stale & 1) << 81
    return word


def qpos_update(handle, ahead, state):
    return (handle & 0xFFFF) | (ahead & MASK32) << 16 | (state & 3) << 48


class Update:
    """One expected update. stale_free marks a level update whose stale bit
    depends on timing; reorderable marks a queue-position update whose
    content does not depend on its place among nearby updates."""

    __slots__ = ("slice", "output", "data", "stale_free", "reorderable")

    def __init__(self, slice_index, output, data, stale_free=False, reorderable=False):
        self.slice = slice_index
        self.output = output
        self.data = data
        self.stale_free = stale_free
        self.reorderable = reorderable

    def __repr__(self):
        return "Update(%d, %s, %#x)" % (self.slice, self.output, self.data)


class OwnEntry:
    __slots__ = ("handle", "instrument", "side", "order_id", "state", "tick",
                 "ahead", "generation")

    def __init__(self, handle, instrument, side, order_id):
        self.handle = handle
        self.instrument = instrument
        self.side = side
        self.order_id = order_id
        self.state = WAITING
        self.tick = None
        self.ahead = 0
        self.generation = 0

    def report(self):
        return (self.state, reported_ahead(self.ahead))


# Way choice of an add: the low four bits r of a 16-bit LFSR (x^16 + x^15 +
# x^13 + x^4 + 1, shifted left, seeded at reset) pick free way number r mod n
# of the n free ways in way order. With no way free, way r mod 4 is taken and
# its order moves to the stash. The register steps after every add stored in
# a way.
ADD_LFSR_SEED = 0xACE1


def lfsr_next(state):
    feedback = (state >> 15 ^ state >> 14 ^ state >> 12 ^ state >> 3) & 1
    return ((state << 1) | feedback) & 0xFFFF


def pick_way(free, random):
    return free[(random & 0xF) % len(free)]


class Slice:
    def __init__(self, index, own_entries):
        self.index = index
        self.own_entries = own_entries
        self.ways = [[0] * SETS for _ in range(WAYS)]
        self.stash = []
        self.banks = [[0] * TICKS for _ in range(LOCAL_INSTRUMENTS)]
        self.base = [0] * LOCAL_INSTRUMENTS
        self.epoch = [0] * LOCAL_INSTRUMENTS
        self.entries = []
        self.inject = None
        self.add_lfsr = ADD_LFSR_SEED
        self.resident = {}
        self.counters = {name: 0 for name in SLICE_COUNTERS.values()}
        self.table_count = [0] * LOCAL_INSTRUMENTS
        self.lost = 0

    def count(self, name, amount=1):
        self.counters[name] = saturate(self.counters[name] + amount, MASK32)

    def occupancy(self):
        return max(sum(self.table_count) + len(self.stash) - self.lost, 0)

    def orders_of(self, local):
        """Resting orders of one local instrument, for stimulus choice."""
        return {key[1]: order for key, order in self.resident.items() if key[0] == local}


class Block:
    def __init__(self, own_entries=OWN_ENTRIES):
        self.own_entries = own_entries
        self.slices = [Slice(s, own_entries) for s in range(SLICES)]
        self.enable = 0
        self.stale = 0
        self.control = 1
        self.inject_slice = 0

    # Helpers

    def _stale_set(self, instrument, marks):
        self.stale |= 1 << instrument
        marks.add(instrument)

    def _live(self, slice_, word):
        data = word
        if not data & 1:
            return False
        return field(data, 1, 2) == slice_.epoch[field(data, 3, 3)]

    def _read_slot(self, slice_, way, index, instrument, marks):
        """Reads one order word as an event does, with correction."""
        word = slice_.ways[way][index]
        outcome, data = ORDER_CODE.decode(word)
        if outcome == "corrected":
            slice_.count("ecc_corrected")
            slice_.ways[way][index] = ORDER_CODE.encode(data)
        elif outcome == "double":
            # Count the dropped word as one lost order and leave every
            # instrument's count alone, because the error may have hit its
            # valid, epoch or instrument bits.
            slice_.count("ecc_double")
            slice_.ways[way][index] = 0
            slice_.lost += 1
            raw = unpack_order(word)
            slice_.resident.pop((raw["local"], raw["id"]), None)
            self._stale_set(instrument, marks)
            self._stale_set(8 * slice_.index + field(word, 3, 3), marks)
            return 0
        return data

    def _write_slot(self, slice_, way, index, word):
        inject = slice_.inject
        if inject is not None and inject["target"] == 0:
            word ^= 1 << inject["bit_a"]
            if inject["double"]:
                word ^= 1 << inject["bit_b"]
            slice_.inject = None
        slice_.ways[way][index] = word

    def _read_level(self, slice_, local, tick, instrument, marks):
        word = slice_.banks[local][tick]
        outcome, data = LEVEL_CODE.decode(word)
        if outcome == "corrected":
            slice_.count("ecc_corrected")
        elif outcome == "double":
            slice_.count("ecc_double")
            self._stale_set(instrument, marks)
            data = 0
        return unpack_level(data)

    def _write_level(self, slice_, local, tick, level):
        word = pack_level(level["total"], level["count"], level["side"], level["generation"])
        inject = slice_.inject
        if inject is not None and inject["target"] == 1:
            word ^= 1 << inject["bit_a"]
            if inject["double"]:
                word ^= 1 << inject["bit_b"]
            slice_.inject = None
        slice_.banks[local][tick] = word

    def _lookup(self, slice_, local, order_id, instrument, marks):
        """Reads the four candidate slots and the stash. Returns (place, order)
        where place is (way, index), ('stash', n) or None."""
        found = None
        for way, index in candidate_slots(order_id):
            data = self._read_slot(slice_, way, index, instrument, marks)
            if not self._live(slice_, data):
                continue
            order = unpack_order(data)
            if found is None and order["local"] == local and order["id"] == order_id:
                found = ((way, index), order)
        if found is None:
            for n, order in enumerate(slice_.stash):
                if order["local"] == local and order["id"] == order_id:
                    found = (("stash", n), order)
                    break
        return found

    def _store(self, slice_, place, order):
        slice_.resident[(order["local"], order["id"])] = dict(order)
        if place[0] == "stash":
            slice_.stash[place[1]] = dict(order)
            return
        word = pack_order(1, slice_.epoch[order["local"]], order["local"], order["side"],
                          order["id"], order["price"], order["quantity"], order["generation"])
        self._write_slot(slice_, place[0], place[1], word)

    def _remove(self, slice_, place, order):
        slice_.resident.pop((order["local"], order["id"]), None)
        if place[0] == "stash":
            del slice_.stash[place[1]]
            return
        self._write_slot(slice_, place[0], place[1], 0)
        slice_.table_count[order["local"]] -= 1

    def _place(self, slice_, order, instrument, marks):
        """Stores a new order in a free candidate slot, else the stash.
        Returns False when the add is lost."""
        free = []
        for way, index in candidate_slots(order["id"]):
            data = self._read_slot(slice_, way, index, instrument, marks)
            if not self._live(slice_, data):
                free.append((way, index))
        if free:
            self._store(slice_, pick_way(free, slice_.add_lfsr), order)
            slice_.add_lfsr = lfsr_next(slice_.add_lfsr)
            slice_.table_count[order["local"]] += 1
            return True
        if len(slice_.stash) >= STASH_ENTRIES:
            return False
        way, index = pick_way(candidate_slots(order["id"]), slice_.add_lfsr)
        slice_.add_lfsr = lfsr_next(slice_.add_lfsr)
        victim = unpack_order(ORDER_CODE.decode(slice_.ways[way][index])[1])
        slice_.stash.append(victim)
        slice_.table_count[victim["local"]] -= 1
        self._store(slice_, (way, index), order)
        slice_.table_count[order["local"]] += 1
        self._relocate(slice_)
        return True

    def _relocate(self, slice_):
        """Moves stash entries into the table wherever a displacement path
        exists. The block does this in idle slots, so the model stands for a
        slice that is not saturated."""
        progress = True
        while progress and slice_.stash:
            progress = False
            for n, order in enumerate(slice_.stash):
                path = self._displacement_path(slice_, order["id"])
                if path is None:
                    continue
                moving = dict(order)
                for way, index in path:
                    data = ORDER_CODE.decode(slice_.ways[way][index])[1]
                    evicted = unpack_order(data) if self._live(slice_, data) else None
                    slice_.ways[way][index] = pack_order(
                        1, slice_.epoch[moving["local"]], moving["local"], moving["side"],
                        moving["id"], moving["price"], moving["quantity"], moving["generation"])
                    moving = evicted
                slice_.table_count[order["local"]] += 1
                del slice_.stash[n]
                progress = True
                break

    def _displacement_path(self, slice_, order_id, depth=6):
        start = [(slot, None) for slot in candidate_slots(order_id)]
        frontier = start
        parents = {}
        seen = set(slot for slot, _ in start)
        for slot, _ in start:
            parents[slot] = None
        for _ in range(depth):
            following = []
            for slot, _ in frontier:
                data = ORDER_CODE.decode(slice_.ways[slot[0]][slot[1]])[1]
                if not self._live(slice_, data):
                    path = []
                    while slot is not None:
                        path.append(slot)
                        slot = parents[slot]
                    return list(reversed(path))
                occupant = field(data, 7, 40)
                for other in candidate_slots(occupant):
                    if other not in seen:
                        seen.add(other)
                        parents[other] = slot
                        following.append((other, None))
            frontier = following
        return None

    # Own-order entries

    def _entries_at(self, slice_, local, tick, exclude_id):
        return [entry for entry in slice_.entries
                if entry.state in (ACTIVE, ESTIMATED)
                and entry.instrument & 7 == local and entry.tick == tick
                and entry.ahead is not None and entry.order_id != exclude_id]

    def _own(self, slice_, instrument, order_id, states=(WAITING, ACTIVE, ESTIMATED)):
        return [entry for entry in slice_.entries
                if entry.instrument == instrument and entry.order_id == order_id
                and entry.state in states]

    def _leave_effects(self, slice_, local, order, removed, total_before, execution):
        for entry in self._entries_at(slice_, local, order["tick"], order["id"]):
            if execution:
                entry.ahead = max(entry.ahead - 64 * removed, 0)
                continue
            if entry.state == ESTIMATED:
                position = "unknown"
            elif order["generation"] < entry.generation:
                position = "ahead"
            elif entry.generation == GEN_MAX:
                position = "unknown"
            else:
                position = "behind"
            if position == "ahead":
                entry.ahead = max(entry.ahead - 64 * removed, 0)
            elif position == "unknown":
                entry.ahead = pro_rata(entry.ahead, removed, total_before)

    def _tick(self, slice_, local, price):
        tick = (price - slice_.base[local]) & MASK32
        return tick if tick < TICKS else None

    # Events

    def event(self, word):
        opcode, instrument, side, order_id, price, quantity = decode_event(word)
        slice_ = self.slices[instrument >> 3]
        local = instrument & 7
        slice_.count("events")
        if opcode > OP_EXECUTE:
            return []
        if quantity == 0 and opcode != OP_CANCEL:
            return []
        if not self.enable >> instrument & 1:
            return []

        before = {id(entry): entry.report() for entry in slice_.entries}
        marks = set()
        levels = []

        if opcode == OP_ADD:
            self._event_add(slice_, instrument, local, side, order_id, price, quantity, marks, levels)
        else:
            found = self._lookup(slice_, local, order_id, instrument, marks)
            if found is None:
                slice_.count("not_found")
                self._stale_set(instrument, marks)
            else:
                place, order = found
                order["tick"] = self._tick(slice_, local, order["price"])
                if opcode == OP_MODIFY:
                    self._event_modify(slice_, instrument, local, place, order, price, quantity, marks, levels)
                else:
                    self._event_reduce(slice_, instrument, local, place, order, opcode, quantity, marks, levels)

        return self._collect(slice_, instrument, before, marks, levels)

    def _collect(self, slice_, instrument, before, marks, levels):
        updates = []
        for level_instrument, level_side, level_price, level in levels:
            stale = self.stale >> level_instrument & 1
            updates.append(Update(slice_.index, "lvl",
                                  level_update(level_instrument, level_side, level_price,
                                               level["total"], level["count"], stale)))
        updates.extend(self._entry_updates(slice_, before))
        return updates

    def _entry_updates(self, slice_, before, reorderable=False):
        updates = []
        kept = []
        for entry in slice_.entries:
            report = entry.report()
            changed = before.get(id(entry)) != report
            if changed:
                updates.append(Update(slice_.index, "qpos",
                                      qpos_update(entry.handle, report[1], report[0]),
                                      reorderable=reorderable))
            if entry.state != CLOSED:
                kept.append(entry)
        slice_.entries = kept
        return updates

    def _join_level(self, level, order, own):
        """An order joins its level at the back. Returns the total before the join."""
        total_before = level["total"]
        level["total"] = saturate(level["total"] + order["quantity"], MASK32)
        level["count"] = saturate(level["count"] + 1, COUNT_MAX)
        level["side"] = order["side"]
        if own:
            level["generation"] = min(level["generation"] + 1, GEN_MAX)
        order["generation"] = level["generation"]
        return total_before

    @staticmethod
    def _join_entries(own, order, total_before):
        for entry in own:
            entry.tick = order["tick"]
            if order["tick"] is None:
                # Outside the window there is no level to join
                entry.state = ESTIMATED
                entry.generation = 0
                entry.ahead = None
            else:
                entry.state = ACTIVE
                entry.generation = order["generation"]
                entry.ahead = 64 * total_before

    def _join(self, slice_, instrument, local, order, own, marks):
        if order["tick"] is None:
            order["generation"] = 0
            self._join_entries(own, order, 0)
            return None
        level = self._read_level(slice_, local, order["tick"], instrument, marks)
        total_before = self._join_level(level, order, own)
        self._join_entries(own, order, total_before)
        return level

    def _event_add(self, slice_, instrument, local, side, order_id, price, quantity, marks, levels):
        if self._lookup(slice_, local, order_id, instrument, marks) is not None:
            slice_.count("not_found")
            self._stale_set(instrument, marks)
            return
        order = {"local": local, "side": side, "id": order_id, "price": price,
                 "quantity": quantity, "generation": 0,
                 "tick": self._tick(slice_, local, price)}
        own = self._own(slice_, instrument, order_id, states=(WAITING,))
        level = None
        total_before = 0
        if order["tick"] is not None:
            level = self._read_level(slice_, local, order["tick"], instrument, marks)
            total_before = self._join_level(level, order, own)
        if not self._place(slice_, order, instrument, marks):
            slice_.count("add_overflow")
            self._stale_set(instrument, marks)
            return
        self._join_entries(own, order, total_before)
        if level is not None:
            self._write_level(slice_, local, order["tick"], level)
            levels.append((instrument, side, price, level))

    def _leave(self, slice_, instrument, local, order, removed, whole, execution, marks):
        """Removes quantity (and the order when whole) from its level."""
        tick = order["tick"]
        if tick is None:
            return None
        level = self._read_level(slice_, local, tick, instrument, marks)
        total_before = level["total"]
        level["total"] = max(level["total"] - removed, 0)
        if whole:
            level["count"] = max(level["count"] - 1, 0)
        if level["count"] == 0:
            level["generation"] = 0
        level["side"] = order["side"]
        self._leave_effects(slice_, local, order, removed, total_before, execution)
        return level

    def _event_reduce(self, slice_, instrument, local, place, order, opcode, quantity, marks, levels):
        whole = opcode == OP_CANCEL or quantity >= order["quantity"]
        removed = order["quantity"] if whole else quantity
        execution = opcode == OP_EXECUTE
        own = self._own(slice_, instrument, order["id"], states=(ACTIVE, ESTIMATED))
        level = self._leave(slice_, instrument, local, order, removed, whole, execution, marks)
        for entry in own:
            if execution:
                entry.ahead = 0
            if whole:
                entry.state = CLOSED
        if whole:
            self._remove(slice_, place, order)
        else:
            order["quantity"] -= removed
            self._store(slice_, place, order)
        if level is not None:
            self._write_level(slice_, local, order["tick"], level)
            levels.append((instrument, order["side"], order["price"], level))

    def _event_modify(self, slice_, instrument, local, place, order, price, quantity, marks, levels):
        if price == order["price"] and quantity < order["quantity"]:
            self._event_reduce(slice_, instrument, local, place, order, OP_PCANCEL,
                               order["quantity"] - quantity, marks, levels)
            return
        if price == order["price"] and quantity == order["quantity"]:
            if order["tick"] is not None:
                level = self._read_level(slice_, local, order["tick"], instrument, marks)
                level["side"] = order["side"]
                self._store(slice_, place, order)
                self._write_level(slice_, local, order["tick"], level)
                levels.append((instrument, order["side"], order["price"], level))
            else:
                self._store(slice_, place, order)
            return

        # Leave the old level, then join the new one at the back
        own = self._own(slice_, instrument, order["id"], states=(ACTIVE, ESTIMATED))
        old_level = self._leave(slice_, instrument, local, order, order["quantity"], True, False, marks)
        old_tick = order["tick"]
        old_price = order["price"]
        if old_level is not None:
            self._write_level(slice_, local, old_tick, old_level)
        joined = dict(order)
        joined["price"] = price
        joined["quantity"] = quantity
        joined["tick"] = self._tick(slice_, local, price)
        new_level = self._join(slice_, instrument, local, joined, own, marks)
        if new_level is not None:
            self._write_level(slice_, local, joined["tick"], new_level)
        self._store(slice_, place, joined)
        if old_level is not None and joined["tick"] == old_tick:
            levels.append((instrument, order["side"], price, new_level))
            return
        if old_level is not None:
            levels.append((instrument, order["side"], old_price, old_level))
        if new_level is not None:
            levels.append((instrument, order["side"], price, new_level))

    # Notifies

    def notify(self, word, reorderable=False):
        opcode, instrument, side, order_id, handle = decode_notify(word)
        slice_ = self.slices[instrument >> 3]
        local = instrument & 7
        if opcode == NT_RELEASE:
            for entry in slice_.entries:
                if entry.handle == handle:
                    before = {id(other): other.report() for other in slice_.entries}
                    was_waiting = entry.state == WAITING
                    entry.state = CLOSED
                    return self._entry_updates(slice_, before, reorderable or was_waiting)
            return []
        if len(slice_.entries) >= self.own_entries:
            slice_.count("own_full")
            return []
        entry = OwnEntry(handle, instrument, side, order_id)
        found = self._lookup(slice_, local, order_id, instrument, set())
        if found is not None:
            order = found[1]
            tick = self._tick(slice_, local, order["price"])
            entry.state = ESTIMATED
            if tick is None:
                entry.ahead = None
            else:
                level = unpack_level(LEVEL_CODE.decode(slice_.banks[local][tick])[1])
                entry.tick = tick
                entry.ahead = 64 * max(level["total"] - order["quantity"], 0)
        slice_.entries.append(entry)
        report = entry.report()
        return [Update(slice_.index, "qpos", qpos_update(handle, report[1], report[0]),
                       reorderable=reorderable or entry.state == WAITING)]

    # APB

    def _enable_instrument(self, instrument):
        slice_ = self.slices[instrument >> 3]
        local = instrument & 7
        slice_.epoch[local] = (slice_.epoch[local] + 1) & 3

        # Lost words are taken back up to the count that the enable clears
        slice_.lost -= min(slice_.lost, slice_.table_count[local])
        slice_.table_count[local] = 0

        for way in slice_.ways:
            for index, word in enumerate(way):
                data = ORDER_CODE.decode(word)[1]
                if data & 1 and field(data, 3, 3) == local:
                    way[index] = 0
        slice_.stash = [order for order in slice_.stash if order["local"] != local]
        slice_.resident = {key: order for key, order in slice_.resident.items() if key[0] != local}
        slice_.banks[local] = [0] * TICKS
        # Every entry of the instrument reports, waiting ones included
        before = {id(entry): entry.report() for entry in slice_.entries
                  if entry.instrument != instrument}
        for entry in slice_.entries:
            if entry.instrument == instrument:
                entry.state = WAITING
                entry.tick = None
                entry.ahead = 0
                entry.generation = 0
        return self._entry_updates(slice_, before, reorderable=True)

    def _write_enable(self, value):
        updates = []
        for instrument in range(INSTRUMENTS):
            if value >> instrument & 1 and not self.enable >> instrument & 1:
                updates.extend(self._enable_instrument(instrument))
        self.enable = value & MASK32
        return updates

    def apb_write(self, address, data):
        """Returns (error, updates)."""
        address &= 0xFFC
        if address == REG_CONTROL:
            self.control = data & 1
            return False, []
        if address == REG_INSTR_ENABLE:
            return False, self._write_enable(data)
        if address == REG_STALE:
            self.stale &= ~data & MASK32
            return False, []
        if address == REG_ECC_INJECT:
            self.inject_slice = field(data, 2, 2)
            slice_ = self.slices[self.inject_slice]
            slice_.inject = self._inject_fields(data) if data & 1 else None
            return False, []
        if REG_NOTIFY_DROPS <= address < REG_NOTIFY_DROPS + 16:
            return False, []
        if address >= SLICE_WINDOW and address < SLICE_WINDOW + SLICES * SLICE_STRIDE:
            s = (address - SLICE_WINDOW) // SLICE_STRIDE
            offset = (address - SLICE_WINDOW) % SLICE_STRIDE
            slice_ = self.slices[s]
            if offset < SREG_ENABLE:
                local = offset // 4
                if self.enable >> (8 * s + local) & 1:
                    return True, []
                slice_.base[local] = data & MASK32
                return False, []
            if offset == SREG_ENABLE:
                value = self.enable & ~(0xFF << 8 * s) | (data & 0xFF) << 8 * s
                return False, self._write_enable(value)
            if offset == SREG_INJECT:
                slice_.inject = self._inject_fields(data) if data & 1 else None
                return False, []
            if offset in SLICE_COUNTERS:
                slice_.counters[SLICE_COUNTERS[offset]] = 0
                return False, []
        raise ValueError("write to an unlisted or read-only register %#x" % address)

    @staticmethod
    def _inject_fields(data):
        return {"target": field(data, 1, 1), "double": field(data, 4, 1),
                "bit_a": field(data, 8, 7), "bit_b": field(data, 16, 7)}

    def apb_read(self, address):
        """Returns (error, data, mask): the bits under mask are determined."""
        address &= 0xFFC
        if address == REG_ID:
            return False, ID_REGISTER, MASK32
        if address == REG_CONTROL:
            return False, self.control, MASK32
        if address == REG_INSTR_ENABLE:
            return False, self.enable, MASK32
        if address == REG_STALE:
            return False, self.stale, MASK32
        if address == REG_ECC_INJECT:
            return False, int(self.slices[self.inject_slice].inject is not None), 1
        if address == REG_INSTR_BUSY:
            return False, 0, MASK32
        if address == REG_STATUS:
            return False, 1, MASK32
        if REG_NOTIFY_DROPS <= address < REG_NOTIFY_DROPS + 16:
            return False, 0, MASK32
        if address >= SLICE_WINDOW and address < SLICE_WINDOW + SLICES * SLICE_STRIDE:
            s = (address - SLICE_WINDOW) // SLICE_STRIDE
            offset = (address - SLICE_WINDOW) % SLICE_STRIDE
            slice_ = self.slices[s]
            if offset < SREG_ENABLE:
                return False, slice_.base[offset // 4], MASK32
            if offset == SREG_ENABLE:
                return False, self.enable >> 8 * s & 0xFF, MASK32
            if offset == SREG_BUSY:
                return False, 0, MASK32
            if offset == SREG_INJECT:
                return False, int(slice_.inject is not None), 1
            if offset in SLICE_COUNTERS:
                return False, slice_.counters[SLICE_COUNTERS[offset]], MASK32
            if offset == SREG_OCCUPANCY:
                return False, slice_.occupancy(), MASK32
            if offset == SREG_STASH:
                return False, 0, 0xFFFFFFE0
        return True, 0, MASK32
