#!/usr/bin/env python3
"""Writes the stimulus and expected updates of every testbench run into tests/cases."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vauxite_model as vm  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Bench commands
CMD_HEADER = 0x01
CMD_EVENT = 0x02
CMD_NOTIFY = 0x03
CMD_APB_WRITE = 0x04
CMD_APB_READ = 0x05
CMD_APB_POLL = 0x06
CMD_WAIT_IDLE = 0x07
CMD_DELAY = 0x08
CMD_CORE_RESET = 0x09
CMD_APB_RESET = 0x0A
CMD_MEASURE_START = 0x0B
CMD_MEASURE_END = 0x0C
CMD_LATENCY_FIGURES = 0x0D
CMD_READY_CHECK = 0x0E
CMD_READY_MARK = 0x0F
CMD_APB_JOIN = 0x10
CMD_WAIT_READY = 0x11
CMD_APB_RANGE = 0x12
CMD_APB_TIMED_WRITE = 0x13
CMD_END = 0xFF

STIM_MAGIC = 0x56415558
EXPECT_MAGIC = 0x45585043

# Level updates of one slice, before the event that marks an instrument
# stale, whose stale bit is left open. Up to about 16 can still be on their
# way out (two events in the slice pipeline, the slice's output register, the
# spine's 8-entry queue and both merge registers).
STALE_SHADOW = 24

# Command limits in the bench
STIM_DEPTH = 16384
EXPECT_DEPTH = 32768

# Idle cycles of a slice before the bench times its next event
# (QUIET_WINDOW in the bench)
QUIET_CYCLES = 48

# Longest wait of an enable for the retirement of its older epoch, in cycles
# of clk, under any legal feed
ENABLE_WAIT_CYCLES = 2400

# Cycles per event of a saturated slice, in hundredths, that a measured
# window may take (argument of CMD_MEASURE_END)
SATURATED_RATE_LIMIT = 202


# Own-order entries per slice that the cases are made for
own_entries = vm.OWN_ENTRIES


class Case:
    def __init__(self, name, seed, watchdog):
        self.name = name
        self.rng = random.Random(seed)
        self.block = vm.Block(own_entries)
        self.commands = []
        self.expected = []
        self.fence = 0
        self.watchdog = watchdog
        self.next_id = 1
        self.next_handle = 1
        self.command(CMD_HEADER)

    # Commands

    def command(self, kind, gap=0, arg=0, data=0):
        self.commands.append((kind, gap, arg, data))
        return len(self.commands) - 1

    def expect(self, cause, updates):
        for update in updates:
            self.expected.append((cause, update))

    def order_id(self):
        value = self.next_id
        self.next_id += 1
        return 0x5A00000000 | value * 0x9E3B % (1 << 32)

    def handle(self):
        value = self.next_handle
        self.next_handle += 1
        return value

    def event(self, opcode, instrument, side, order_id, price, quantity, gap=0, post=False):
        word = vm.encode_event(opcode, instrument, side, order_id, price, quantity)
        cause = self.command(CMD_EVENT, gap, int(post), word)
        stale_before = self.block.stale
        updates = self.block.event(word)
        self.stale_in_flight(self.block.stale & ~stale_before)
        self.expect(cause, updates)
        return updates

    def stale_in_flight(self, newly):
        """A stale flag set by an event can overtake the updates of older
        events still on their way out, so their stale bit is left open. The
        marking event's own updates carry it."""
        for instrument in range(vm.INSTRUMENTS):
            if not newly >> instrument & 1:
                continue
            seen = 0
            for cause, update in reversed(self.expected):
                if cause < self.fence or seen == STALE_SHADOW:
                    break
                if update.output != "lvl" or update.slice != instrument >> 3:
                    continue
                seen += 1
                if vm.field(update.data, 0, 5) == instrument:
                    update.stale_free = True

    def add(self, instrument, order_id, price, quantity, side=0, gap=0):
        return self.event(vm.OP_ADD, instrument, side, order_id, price, quantity, gap)

    def modify(self, instrument, order_id, price, quantity, gap=0):
        return self.event(vm.OP_MODIFY, instrument, 0, order_id, price, quantity, gap)

    def cancel(self, instrument, order_id, gap=0):
        return self.event(vm.OP_CANCEL, instrument, 0, order_id, 0, 0, gap)

    def partial(self, instrument, order_id, quantity, gap=0):
        return self.event(vm.OP_PCANCEL, instrument, 0, order_id, 0, quantity, gap)

    def execute(self, instrument, order_id, quantity, gap=0):
        return self.event(vm.OP_EXECUTE, instrument, 0, order_id, 0, quantity, gap)

    def notify(self, opcode, instrument, order_id, handle, side=0, gap=1, hold=False):
        word = vm.encode_notify(opcode, instrument, side, order_id, handle)
        cause = self.command(CMD_NOTIFY, gap, int(hold), word)
        updates = self.block.notify(word)
        self.expect(cause, updates)
        return updates

    def register(self, instrument, order_id, handle, gap=1, hold=False):
        return self.notify(vm.NT_REGISTER, instrument, order_id, handle, gap=gap, hold=hold)

    def release(self, instrument, handle, gap=1):
        return self.notify(vm.NT_RELEASE, instrument, 0, handle, gap=gap)

    def ignored_notify(self, opcode, instrument, order_id, handle, hold=False):
        """A notify that the block must ignore (core reset)."""
        word = vm.encode_notify(opcode, instrument, 0, order_id, handle)
        self.command(CMD_NOTIFY, 0, int(hold), word)

    def apb_write(self, address, data, quiet=False):
        """Writes a register. Writes that change stale or enables are fenced
        by idle waits so that no update meets them in flight."""
        fenced = address in (vm.REG_STALE, vm.REG_INSTR_ENABLE) or (
            address >= vm.SLICE_WINDOW and (address - vm.SLICE_WINDOW) % vm.SLICE_STRIDE == vm.SREG_ENABLE)
        if fenced and not quiet:
            self.wait_idle()
        error, updates = self.block.apb_write(address, data)
        cause = self.command(CMD_APB_WRITE, 0, address, data & vm.MASK32 | int(error) << 32)
        self.expect(cause, updates)
        if fenced and not quiet:
            self.wait_idle()
        return error

    def apb_timed_write(self, address, data, cycles):
        """Writes a register on a thread of its own while the commands
        after it go on. The write must complete within the given cycles of
        clk, and CMD_APB_JOIN waits for it."""
        error, updates = self.block.apb_write(address, data)
        cause = self.command(CMD_APB_TIMED_WRITE, 0, address,
                             data & vm.MASK32 | int(error) << 32 | cycles << 64)
        self.expect(cause, updates)

    def apb_read(self, address, value=None, mask=None, error=None):
        model_error, model_value, model_mask = self.block.apb_read(address)
        value = model_value if value is None else value
        mask = model_mask if mask is None else mask
        error = model_error if error is None else error
        self.command(CMD_APB_READ, 0, address,
                     (value & mask) | mask << 32 | int(error) << 64)

    def apb_range(self, address, low, high):
        """Reads a register whose value the specification bounds but does not fix."""
        self.command(CMD_APB_RANGE, 0, address, low | high << 32)

    def poll(self, address, value, mask, limit=200):
        self.command(CMD_APB_POLL, 0, address, value | mask << 32 | limit << 80)

    def wait_idle(self, quiet=8, timeout=4000):
        self.fence = self.command(CMD_WAIT_IDLE, quiet, 0, timeout)

    def delay(self, cycles):
        self.command(CMD_DELAY, cycles)

    def configure(self, enables, bases=None):
        for instrument, base in sorted((bases or {}).items()):
            address = vm.slice_register(instrument >> 3, vm.SREG_BASE + 4 * (instrument & 7))
            self.apb_write(address, base)
        self.apb_write(vm.REG_INSTR_ENABLE, enables)
        self.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)

    def counters(self, slices=range(vm.SLICES)):
        for s in slices:
            for offset in (vm.SREG_ADD_OVERFLOW, vm.SREG_NOT_FOUND, vm.SREG_ECC_CORRECTED,
                           vm.SREG_ECC_DOUBLE, vm.SREG_OWN_FULL, vm.SREG_EVENTS,
                           vm.SREG_OCCUPANCY):
                self.apb_read(vm.slice_register(s, offset))

    def inject(self, slice_index, target, bit_a, bit_b=None):
        """Arms ECC_INJECT for the next word of one kind written in a slice."""
        value = 1 | target << 1 | slice_index << 2 | (bit_b is not None) << 4
        value |= bit_a << 8 | (bit_b or 0) << 16
        self.wait_idle()
        self.apb_write(vm.REG_ECC_INJECT, value)

    def injected(self):
        self.poll(vm.REG_ECC_INJECT, 0, 1)
        self.wait_idle()

    def clear_counters(self, slices=range(vm.SLICES)):
        """Clears every counter by a write and reads them back."""
        for s in slices:
            for offset in vm.SLICE_COUNTERS:
                self.apb_write(vm.slice_register(s, offset), 0)
        self.counters(slices)

    def base(self, instrument):
        return self.block.slices[instrument >> 3].base[instrument & 7]

    def resting(self, instrument):
        return self.block.slices[instrument >> 3].orders_of(instrument & 7)

    # Files

    def write(self):
        self.command(CMD_END)
        if len(self.commands) > STIM_DEPTH or len(self.expected) + 1 > EXPECT_DEPTH:
            raise ValueError("%s is larger than the bench arrays" % self.name)
        kind, gap, arg, data = self.commands[0]
        self.commands[0] = (CMD_HEADER, 0, len(self.commands),
                            STIM_MAGIC | self.watchdog << 32)
        stimulus = os.path.join(CASE_DIR, self.name + "_stim.hex")
        with open(stimulus, "w") as handle:
            handle.write("// made by model/gen_cases.py with OWN_ENTRIES = %d: stimulus of run %s\n"
                         % (self.block.own_entries, self.name))
            for kind, gap, arg, data in self.commands:
                word = kind << 184 | (gap & 0xFFFF) << 168 | (arg & 0xFFFFFF) << 144 | data
                handle.write("%048x\n" % word)
        expected = os.path.join(CASE_DIR, self.name + "_expect.hex")
        with open(expected, "w") as handle:
            handle.write("// made by model/gen_cases.py with OWN_ENTRIES = %d: expected updates of run %s\n"
                         % (self.block.own_entries, self.name))
            handle.write("%032x\n" % (1 << 127 | len(self.expected) << 32 | EXPECT_MAGIC))
            for cause, update in self.expected:
                word = int(update.reorderable) << 126 | int(update.stale_free) << 125
                word |= int(update.output == "qpos") << 124 | update.slice << 122
                word |= cause << 96 | update.data
                handle.write("%032x\n" % word)


# Traffic

def random_traffic(case, count, instruments, gap=0, mix=None, window=None,
                   notify_rate=0.0, entries_per_slice=16):
    """Random events on the given instruments, valid against the model's book.
    Own orders are registered well ahead of their adds and are never
    estimated, so that notifies may overtake queued events."""
    rng = case.rng
    mix = mix or {"add": 40, "cancel": 14, "partial": 14, "execute": 12,
                  "modify_price": 10, "modify_quantity": 10}
    names = list(mix)
    weights = [mix[name] for name in names]
    pending = []
    for n in range(count):
        instrument = rng.choice(instruments)
        base = case.base(instrument)
        low, high = window or (0, 127)
        book = case.resting(instrument)
        if notify_rate and rng.random() < notify_rate:
            slice_ = case.block.slices[instrument >> 3]
            if len(slice_.entries) < entries_per_slice:
                order_id = case.order_id()
                handle = case.handle()
                case.register(instrument, order_id, handle)
                pending.append((n + rng.randint(8, 40), instrument, order_id, handle))
        for item in [item for item in pending if item[0] <= n]:
            pending.remove(item)
            _, own_instrument, order_id, handle = item
            if rng.random() < 0.2:
                case.release(own_instrument, handle)
            else:
                case.add(own_instrument, order_id, base_price(case, own_instrument, rng, low, high),
                         rng.randint(1, 500), side=rng.randint(0, 1), gap=gap)
        kind = rng.choices(names, weights)[0]
        if kind != "add" and not book:
            kind = "add"
        if kind == "add" or len(book) < 4 and kind not in ("modify_price", "modify_quantity"):
            case.add(instrument, case.order_id(), base + rng.randint(low, high),
                     rng.randint(1, 1000), side=rng.randint(0, 1), gap=gap)
            continue
        order_id = rng.choice(sorted(book))
        order = book[order_id]
        if kind == "cancel":
            case.cancel(instrument, order_id, gap=gap)
        elif kind == "partial":
            case.partial(instrument, order_id, rng.randint(1, order["quantity"] + 10), gap=gap)
        elif kind == "execute":
            case.execute(instrument, order_id, rng.randint(1, order["quantity"] + 10), gap=gap)
        elif kind == "modify_price":
            case.modify(instrument, order_id, base + rng.randint(low, high),
                        rng.randint(1, 1000), gap=gap)
        else:
            case.modify(instrument, order_id, order["price"],
                        max(1, order["quantity"] + rng.randint(-50, 50)), gap=gap)
    for _, own_instrument, order_id, handle in pending:
        case.release(own_instrument, handle)


def base_price(case, instrument, rng, low, high):
    return (case.base(instrument) + rng.randint(low, high)) & vm.MASK32


def shared_slot_ids(count, prefix=0x7700000000):
    """Order ids whose four candidate slots are all the same. The hashes are
    linear over GF(2), so ids that differ by a kernel vector share slots."""
    rows = []
    for way in range(vm.WAYS):
        for bit in range(8):
            rows.append(vm.HASH_MASK[way][bit])
    # Gaussian elimination for the kernel of the 32 x 40 matrix
    pivots = {}
    reduced = []
    for row in rows:
        for column in sorted(pivots, reverse=True):
            if row >> column & 1:
                row ^= reduced[pivots[column]]
        if row:
            column = row.bit_length() - 1
            for n, other in enumerate(reduced):
                if other >> column & 1:
                    reduced[n] = other ^ row
            pivots[column] = len(reduced)
            reduced.append(row)
    free = [column for column in range(40) if column not in pivots]
    kernel = []
    for column in free:
        vector = 1 << column
        for pivot, n in pivots.items():
            if reduced[n] >> column & 1:
                vector |= 1 << pivot
        kernel.append(vector)
    ids = []
    for n in range(1, count + 1):
        vector = 0
        for bit, basis in enumerate(kernel):
            if n >> bit & 1:
                vector ^= basis
        ids.append(prefix ^ vector)
    slots = set(tuple(vm.candidate_slots(order_id)) for order_id in ids)
    if len(slots) != 1 or len(set(ids)) != count:
        raise AssertionError("shared-slot ids do not share their slots")
    return ids


def colliding_id(target, way, avoid, start):
    """An order id whose slot in one way equals that of target."""
    index = vm.hash_index(way, target)
    candidate = start
    while True:
        candidate += 1
        if candidate in avoid:
            continue
        if vm.hash_index(way, candidate) == index:
            return candidate


def id_with_hash(target):
    """An order id whose 32 index bits, way 0 in the low byte, equal target.
    The free columns of the 32 x 40 system are left at zero."""
    pivots = []
    for way in range(vm.WAYS):
        for bit in range(8):
            mask = vm.HASH_MASK[way][bit]
            value = target >> (8 * way + bit) & 1
            for column, pivot_mask, pivot_value in pivots:
                if mask >> column & 1:
                    mask ^= pivot_mask
                    value ^= pivot_value
            if not mask:
                if value:
                    raise ValueError("index bits %#x cannot be reached" % target)
                continue
            column = mask.bit_length() - 1
            pivots = [(c, m ^ mask, v ^ value) if m >> column & 1 else (c, m, v) for c, m, v in pivots]
            pivots.append((column, mask, value))
    order_id = 0
    for column, _, value in pivots:
        order_id |= value << column
    return order_id


def last_set_ids(count, start, lowest=224):
    """Order ids whose candidate sets are all at or above lowest, so that a
    scrub pass reaches them last."""
    ids = []
    order_id = start
    while len(ids) < count:
        if min(vm.hash_index(way, order_id) for way in range(vm.WAYS)) >= lowest:
            ids.append(order_id)
        order_id += 1
    return ids


def stacked_ids(indices):
    """Four order ids that fill the ways in order when they are added in
    order. Id w has the given index in ways 0 to w and another one above."""
    ids = []
    for w in range(vm.WAYS):
        target = 0
        for way, index in enumerate(indices):
            target |= (index if way <= w else index ^ 0x80) << 8 * way
        ids.append(id_with_hash(target))
    return ids


def steer_add(case, slice_index, order_id, way, keep):
    """Adds orders of another instrument of the slice until the next add of
    order_id takes the given way, which the way choice's LFSR decides."""
    slice_ = case.block.slices[slice_index]
    instrument = 8 * slice_index + 4
    while True:
        free = [w for w, index in vm.candidate_slots(order_id) if slot_free(case, slice_index, (w, index))]
        if free[(slice_.add_lfsr & 0xF) % len(free)] == way:
            return
        padding = case.order_id()
        slots = vm.candidate_slots(padding)
        if any(slot in keep or (slot[0], slot[1] ^ 0x80) in keep for slot in slots):
            continue
        if not all(slot_free(case, slice_index, slot) for slot in slots):
            continue
        case.add(instrument, padding, 45, 3)


def slot_free(case, slice_index, slot):
    slice_ = case.block.slices[slice_index]
    way, index = slot
    return not case.block._live(slice_, vm.ORDER_CODE.decode(slice_.ways[way][index])[1])


def resting_way(case, instrument, order_id):
    """The way that holds a resting order in the model, or None."""
    ways = case.block.slices[instrument >> 3].ways
    for way, index in vm.candidate_slots(order_id):
        order = vm.unpack_order(vm.ORDER_CODE.decode(ways[way][index])[1])
        if order["valid"] and order["local"] == instrument & 7 and order["id"] == order_id:
            return way
    return None


def all_enabled():
    return vm.MASK32 ^ (1 << 7) ^ (1 << 15) ^ (1 << 23) ^ (1 << 31)


# Runs

def case_directed():
    case = Case("directed", 11, 120000)
    case.command(CMD_WAIT_READY)
    bases = {1: 0, 6: 0xFFFFFFC0, 9: 0x100, 14: 0x7FFFFFF0, 17: 0x2000, 22: 5, 25: 0x12345678, 30: 0xFFFFFF80}
    case.apb_read(vm.REG_ID)
    case.apb_read(vm.REG_STATUS)
    case.apb_read(0x01C, error=True, value=0)
    case.apb_read(0x300, error=True, value=0)
    case.apb_read(vm.slice_register(2, 0x60), error=True, value=0)
    case.configure(all_enabled(), bases)
    for s in range(vm.SLICES):
        case.apb_read(vm.slice_register(s, vm.SREG_ENABLE))
        case.apb_read(vm.slice_register(s, vm.SREG_BASE + 4 * 6))

    for s in range(vm.SLICES):
        a = 8 * s + 1
        b = 8 * s + 6
        for instrument in (a, b):
            base = case.base(instrument)
            p = lambda tick: (base + tick) & vm.MASK32  # noqa: E731
            o = [case.order_id() for _ in range(12)]

            # Adds, partial cancel, execute
            case.add(instrument, o[0], p(10), 100)
            case.add(instrument, o[1], p(10), 50, side=0)
            case.add(instrument, o[2], p(20), 70, side=1)
            case.partial(instrument, o[0], 30)
            case.execute(instrument, o[1], 20)
            case.execute(instrument, o[1], 100)
            case.add(instrument, o[3], p(10), 15)

            # Modify rules
            case.modify(instrument, o[0], p(10), 40)
            case.modify(instrument, o[0], p(10), 40)
            case.modify(instrument, o[0], p(10), 90)
            case.modify(instrument, o[0], p(30), 90)
            case.modify(instrument, o[0], p(200), 90)
            case.modify(instrument, o[0], p(201), 95)
            case.modify(instrument, o[0], p(127), 60)
            case.modify(instrument, o[0], p(0), 61)

            # Cancel empties a level; ignored fields on cancel
            case.event(vm.OP_CANCEL, instrument, 1, o[2], 0xDEADBEEF, 77)
            case.cancel(instrument, o[3])

            # Out of window
            case.add(instrument, o[4], p(-1), 10)
            case.add(instrument, o[5], p(128), 10)
            case.partial(instrument, o[4], 3)
            case.modify(instrument, o[5], p(129), 11)
            case.cancel(instrument, o[4])
            case.cancel(instrument, o[5])

            # Saturation and clamps
            case.add(instrument, o[6], p(64), 0xC0000000)
            case.add(instrument, o[7], p(64), 0xC0000000, side=1)
            case.execute(instrument, o[6], 0xFFFFFFFF)
            case.partial(instrument, o[7], 0xC0000001)
            case.add(instrument, o[8], p(64), 0xFFFFFFFF)
            case.partial(instrument, o[8], 0xFFFFFFFE)
            case.execute(instrument, o[8], 1)

            # Discarded events
            case.event(5, instrument, 0, o[9], p(5), 10)
            case.event(7, instrument, 0, o[9], p(5), 10)
            case.add(instrument, o[9], p(5), 0)
            case.add(instrument, o[9], p(5), 9)
            case.partial(instrument, o[9], 0)
            case.execute(instrument, o[9], 0)
            case.modify(instrument, o[9], p(6), 0)
            case.add(8 * s + 7, o[10], 5, 10)
            case.cancel(instrument, o[9])
    case.wait_idle()
    case.counters()

    # Stale from an unknown order and a duplicate add, then software clear
    for s in range(vm.SLICES):
        instrument = 8 * s + 2
        order_id = case.order_id()
        case.cancel(instrument, order_id)
        case.add(instrument, order_id, 50, 10)
        case.add(instrument, order_id, 50, 10)
        case.add(instrument, order_id, 501, 10)
        case.modify(instrument, case.order_id(), 3, 3)
        case.cancel(instrument, order_id)
    case.wait_idle()
    case.apb_read(vm.REG_STALE)
    resting = {}
    for s in range(vm.SLICES):
        instrument = 8 * s + 2
        order_id = case.order_id()
        case.add(instrument, order_id, 40 + s, 25)
        resting[instrument] = order_id
    case.apb_write(vm.REG_STALE, 1 << 10)
    case.apb_read(vm.REG_STALE)
    case.apb_write(vm.REG_STALE, vm.MASK32)
    case.apb_read(vm.REG_STALE)
    for instrument, order_id in resting.items():
        case.execute(instrument, order_id, 5)
    case.wait_idle()

    # Feed enable and register behaviour
    case.apb_write(vm.REG_CONTROL, 0)
    case.apb_read(vm.REG_CONTROL)
    case.command(CMD_READY_CHECK, 4, 0)
    case.apb_write(vm.REG_CONTROL, vm.MASK32)
    case.apb_read(vm.REG_CONTROL)
    case.command(CMD_READY_CHECK, 4, 1)
    case.apb_write(vm.slice_register(0, vm.SREG_BASE + 4), 77)
    case.apb_read(vm.slice_register(0, vm.SREG_BASE + 4))
    case.apb_write(vm.slice_register(0, vm.SREG_BASE + 4 * 7), 0xABCD)
    case.apb_read(vm.slice_register(0, vm.SREG_BASE + 4 * 7))
    case.apb_read(vm.REG_INSTR_BUSY)
    for s in range(vm.SLICES):
        case.apb_read(vm.REG_NOTIFY_DROPS + 4 * s)
        case.apb_read(vm.slice_register(s, vm.SREG_BUSY))
    case.apb_write(vm.slice_register(1, vm.SREG_EVENTS), 0)
    case.apb_write(vm.slice_register(2, vm.SREG_NOT_FOUND), 0x55)
    case.counters()

    # Random traffic over every slice
    random_traffic(case, 300, [i for i in range(32) if i & 7 not in (2, 7)], notify_rate=0.04)
    case.wait_idle()
    case.counters()
    case.apb_read(vm.REG_STALE)

    # A miss or a duplicate add marks its own instrument and no other, so
    # STALE is read and cleared after each one, for every local instrument
    case.configure(vm.MASK32)
    case.apb_write(vm.REG_STALE, vm.MASK32)
    for s in (0, 2):
        for local in range(vm.LOCAL_INSTRUMENTS):
            instrument = 8 * s + local
            order_id = case.order_id()
            case.cancel(instrument, order_id)
            case.wait_idle()
            case.apb_read(vm.REG_STALE)
            case.apb_write(vm.REG_STALE, 1 << instrument)
            case.add(instrument, order_id, case.base(instrument) + 3 * local, 20 + local)
            case.add(instrument, order_id, case.base(instrument) + 3 * local, 20 + local)
            case.wait_idle()
            case.apb_read(vm.REG_STALE)
            case.apb_write(vm.REG_STALE, 1 << instrument)
            case.cancel(instrument, order_id)
        case.wait_idle()
        case.counters([s])
    case.apb_read(vm.REG_STALE)

    case.wait_idle()
    case.clear_counters()
    case.write()


def case_latency():
    case = Case("latency", 12, 60000)
    case.configure(all_enabled(), {8: 0x4000, 19: 0x10, 27: 0xFFFFFFF0})
    for s in range(vm.SLICES):
        instrument = 8 * s + 3
        base = case.base(instrument)

        # Two passes on separate levels. Each event waits for the updates of
        # the one before, which leave a fixed number of cycles after its
        # issue, so the one-cycle longer gap of the second pass moves every
        # event to the other phase of the issue slot.
        for quiet, offset in ((60, 0), (61, 20)):
            p = lambda tick: (base + offset + tick) & vm.MASK32  # noqa: E731
            o = [case.order_id() for _ in range(10)]
            handles = [case.handle() for _ in range(2)]

            def isolated(action, *args):
                case.wait_idle(quiet=quiet)
                action(*args)

            isolated(case.add, instrument, o[0], p(40), 300)
            isolated(case.add, instrument, o[1], p(40), 200)
            isolated(case.register, instrument, o[2], handles[0])
            isolated(case.add, instrument, o[2], p(40), 100)
            isolated(case.add, instrument, o[3], p(40), 50)
            isolated(case.partial, instrument, o[0], 25)
            isolated(case.cancel, instrument, o[3])
            isolated(case.execute, instrument, o[1], 30)
            isolated(case.modify, instrument, o[1], p(41), 30)

            # Estimated entry, then cancels of unknown position
            isolated(case.add, instrument, o[4], p(90), 400)
            isolated(case.add, instrument, o[5], p(90), 250)
            isolated(case.add, instrument, o[6], p(90), 120)
            isolated(case.register, instrument, o[5], handles[1])
            isolated(case.partial, instrument, o[6], 60)
            isolated(case.cancel, instrument, o[4])
            isolated(case.execute, instrument, o[6], 10)
            isolated(case.cancel, instrument, o[2])
            isolated(case.release, instrument, handles[1])
    case.wait_idle(quiet=20)
    case.command(CMD_LATENCY_FIGURES)
    case.write()


def case_workload():
    case = Case("workload", 13, 200000)
    case.configure(all_enabled(), {3: 0x800, 12: 0x100000, 21: 77, 26: 0xFFFFFFE0})

    # One slice saturated
    slice0 = [0, 1, 2, 3, 4, 5, 6]
    random_traffic(case, 150, slice0)
    case.command(CMD_MEASURE_START)
    random_traffic(case, 1400, slice0)
    case.command(CMD_MEASURE_END)
    random_traffic(case, 50, slice0)
    case.wait_idle()
    case.counters([0])

    # Every slice
    everything = [i for i in range(32) if i & 7 != 7]
    random_traffic(case, 7000, everything, notify_rate=0.03)
    case.wait_idle()
    case.counters()
    case.apb_read(vm.REG_STALE)
    case.write()


def case_hazards():
    case = Case("hazards", 14, 80000)
    case.configure(all_enabled())
    shared = shared_slot_ids(24, prefix=0x3300000000)
    for s in range(vm.SLICES):
        instrument = 8 * s + 4
        other = 8 * s + 5
        o = [case.order_id() for _ in range(8)]

        # One level
        case.wait_idle()
        case.add(instrument, o[0], 50, 100)
        case.add(instrument, o[1], 50, 200)
        case.add(other, o[2], 50, 300)
        case.partial(instrument, o[0], 10)
        case.execute(instrument, o[1], 20)
        case.modify(instrument, o[0], 50, 150)
        case.add(instrument, o[3], 50, 5)
        case.cancel(instrument, o[1])
        case.modify(instrument, o[3], 51, 5)
        case.modify(instrument, o[0], 51, 7)
        case.cancel(instrument, o[3])
        case.execute(instrument, o[0], 7)
        case.cancel(other, o[2])

        # One order
        case.add(instrument, o[4], 60, 1000)
        case.modify(instrument, o[4], 61, 900)
        case.partial(instrument, o[4], 100)
        case.modify(instrument, o[4], 61, 700)
        case.execute(instrument, o[4], 50)
        case.modify(instrument, o[4], 62, 800)
        case.cancel(instrument, o[4])
        case.add(instrument, o[4], 63, 10)
        case.cancel(instrument, o[4])

        # One set: ids that share all four slots, into the ways and the stash
        group = shared[6 * s:6 * s + 6]
        for n, order_id in enumerate(group):
            case.add(instrument, order_id, 70 + n % 2, 10 + n)
        for order_id in group[:3]:
            case.cancel(instrument, order_id)
        for n, order_id in enumerate(group[:3]):
            case.add(instrument, order_id, 72, 20 + n)
        for order_id in reversed(group):
            case.execute(instrument, order_id, 1)

        # Orders that stay at each level make every removal show in its total
        witnesses = [case.order_id() for _ in range(3)]
        for n, order_id in enumerate(witnesses):
            case.add(instrument, order_id, 70 + n, 1000)
        for order_id in group + witnesses:
            case.cancel(instrument, order_id)

        # Own entry with back-to-back events on its level
        case.wait_idle()
        handle = case.handle()
        case.add(instrument, o[5], 80, 500)
        case.add(instrument, o[6], 80, 400)
        case.register(instrument, o[7], handle)
        case.wait_idle()
        case.add(instrument, o[7], 80, 50)
        case.partial(instrument, o[5], 10)
        case.partial(instrument, o[6], 20)
        case.execute(instrument, o[5], 30)
        case.modify(instrument, o[6], 80, 100)
        case.modify(instrument, o[5], 81, 100)
        case.cancel(instrument, o[6])
        case.execute(instrument, o[7], 10)
        case.cancel(instrument, o[7])
        case.cancel(instrument, o[5])
    case.wait_idle()
    case.counters()
    case.apb_read(vm.REG_STALE)
    case.write()


def case_own():
    case = Case("own", 15, 100000)
    case.configure(all_enabled(), {10: 0x1000})

    # Notify then add on the next slot: the slice is kept busy so that both wait
    for s in range(vm.SLICES):
        instrument = 8 * s
        filler = 8 * s + 1
        order_id = case.order_id()
        case.wait_idle()
        for _ in range(3):
            case.add(filler, case.order_id(), 5, 10)
        case.add(instrument, case.order_id(), 30, 300)
        case.register(instrument, order_id, case.handle(), hold=True)
        case.add(instrument, order_id, 30, 40)

        # Own add then execute on the next slot
        second = case.order_id()
        case.wait_idle()
        case.register(instrument, second, case.handle())
        case.wait_idle()
        case.add(instrument, second, 30, 25)
        case.execute(instrument, order_id, 15)
        case.execute(instrument, order_id, 25)
    case.wait_idle()

    # Fifty small cancels of unknown position
    instrument = 10
    base = case.base(instrument)
    small = [case.order_id() for _ in range(50)]
    for order_id in small:
        case.add(instrument, order_id, base + 20, 100)
    own_order = case.order_id()
    case.add(instrument, own_order, base + 20, 5000)
    case.wait_idle()
    case.register(instrument, own_order, case.handle())
    case.wait_idle()
    for order_id in small:
        case.cancel(instrument, order_id)
    case.wait_idle()

    # Modify effects on queue position
    instrument = 17
    ahead = [case.order_id() for _ in range(3)]
    behind = [case.order_id() for _ in range(2)]
    mine = case.order_id()
    elsewhere = case.order_id()
    for order_id in ahead:
        case.add(instrument, order_id, 33, 100)
    case.register(instrument, mine, case.handle())
    case.wait_idle()
    case.add(instrument, mine, 33, 60)
    for order_id in behind:
        case.add(instrument, order_id, 33, 70)
    case.add(instrument, elsewhere, 34, 80)
    case.modify(instrument, ahead[0], 33, 60)
    case.modify(instrument, behind[0], 33, 30)
    case.modify(instrument, ahead[1], 35, 100)
    case.modify(instrument, behind[1], 36, 70)
    case.modify(instrument, elsewhere, 33, 80)
    case.modify(instrument, ahead[2], 33, 150)
    case.modify(instrument, mine, 33, 40)
    case.modify(instrument, mine, 33, 55)
    case.modify(instrument, mine, 35, 55)
    case.execute(instrument, ahead[1], 40)
    case.modify(instrument, ahead[1], 35, 100)
    case.cancel(instrument, ahead[1])

    # Modifies ahead of an own order that lower the quantity by bit 8 alone,
    # so the new quantity equals the old one in every other bit. Each group
    # of four orders fills the ways in order. The first group is read from
    # the SRAMs, the second forwarded from the order write two events ahead
    # and the third from the one just ahead.
    for s in range(vm.SLICES):
        instrument = 8 * s + 3
        filler = 8 * s + 2
        mine = case.order_id()
        groups = []
        taken = set()
        start = 0
        while len(groups) < 3:
            start += 1
            slots = [(way, (start + 67 * way) & 0xFF) for way in range(vm.WAYS)]
            if taken.isdisjoint(slots) and all(slot_free(case, s, slot) for slot in slots):
                groups.append(stacked_ids([index for _, index in slots]))
                taken.update(slots)
        case.wait_idle()
        for group in groups:
            for way, order_id in enumerate(group):
                steer_add(case, s, order_id, way, taken)
                case.add(instrument, order_id, 40, 0x12D)
        case.register(instrument, mine, case.handle())
        case.wait_idle()
        case.add(instrument, mine, 40, 20)
        for group in groups:
            for way, order_id in enumerate(group):
                if resting_way(case, instrument, order_id) != way:
                    raise AssertionError("order %#x is not in way %d" % (order_id, way))

        case.wait_idle()
        for order_id in groups[0]:
            case.modify(instrument, order_id, 40, 0x2D)

        fillers = []
        for order_id in groups[1]:
            fillers.append(case.order_id())
            case.wait_idle()
            case.partial(instrument, order_id, 1)
            case.add(filler, fillers[-1], 5, 10)
            case.modify(instrument, order_id, 40, 0x2C)

        for order_id in groups[2]:
            case.wait_idle()
            case.partial(instrument, order_id, 1)
            case.modify(instrument, order_id, 40, 0x2C)

        case.wait_idle()
        for order_id in groups[0] + groups[1] + groups[2] + [mine]:
            case.cancel(instrument, order_id)
        for order_id in fillers:
            case.cancel(filler, order_id)
    case.wait_idle()

    # Generation saturation: 63 rejoins leave later orders of unknown position
    instrument = 18
    front = case.order_id()
    mine = case.order_id()
    case.add(instrument, front, 12, 1000)
    case.register(instrument, mine, case.handle())
    case.wait_idle()
    case.add(instrument, mine, 12, 10)
    for n in range(64):
        case.modify(instrument, mine, 12, 11 + n)
    late = [case.order_id() for _ in range(3)]
    for order_id in late:
        case.add(instrument, order_id, 12, 300)
    case.cancel(instrument, late[0])
    case.partial(instrument, late[1], 100)
    case.partial(instrument, front, 100)
    case.execute(instrument, late[2], 50)
    case.wait_idle()

    # One execution changes every entry of a level
    for entry in list(case.block.slices[2].entries):
        if entry.order_id in case.resting(entry.instrument):
            case.cancel(entry.instrument, entry.order_id)
        else:
            case.release(entry.instrument, entry.handle)
    case.wait_idle()
    instrument = 20
    front = case.order_id()
    case.add(instrument, front, 44, 100000)
    owned = [(case.order_id(), case.handle()) for _ in range(case.block.own_entries)]
    for order_id, handle in owned:
        case.register(instrument, order_id, handle)
    case.wait_idle()
    for n, (order_id, handle) in enumerate(owned):
        case.add(instrument, order_id, 44, 10 + n)
    case.wait_idle()
    case.register(instrument, case.order_id(), case.handle())
    case.execute(instrument, front, 500)
    case.wait_idle()
    case.apb_read(vm.slice_register(2, vm.SREG_OWN_FULL))
    for order_id, handle in owned[:16]:
        case.cancel(instrument, order_id)

    # A notify goes ahead of queued events, so the releases wait for the cancels
    case.wait_idle()
    for order_id, handle in owned[16:]:
        case.release(instrument, handle)
    case.wait_idle()

    # Own orders outside the window
    instrument = 25
    outside = case.order_id()
    resting = case.order_id()
    case.register(instrument, outside, case.handle())
    case.add(instrument, resting, 300, 20)
    case.add(instrument, case.order_id(), 40, 200)
    case.wait_idle()
    case.add(instrument, outside, 130, 30)
    case.register(instrument, resting, case.handle())
    case.wait_idle()
    case.modify(instrument, outside, 40, 30)
    case.modify(instrument, resting, 40, 20)
    case.modify(instrument, outside, 500, 30)
    case.partial(instrument, outside, 5)
    case.cancel(instrument, outside)
    case.execute(instrument, resting, 20)

    # Random cancels of unknown position, for every quotient digit of the divide
    instrument = 26
    rng = case.rng
    for _ in range(4):
        case.wait_idle()
        others = [case.order_id() for _ in range(10)]
        mine = case.order_id()
        for n, order_id in enumerate(others):
            case.add(instrument, order_id, 70, rng.choice([1, 2, 3, 7, 100, 999, rng.randint(1, 1 << 20)]))
            if n == 4:
                case.add(instrument, mine, 70, rng.randint(1, 5000))
        case.wait_idle()
        case.register(instrument, mine, case.handle())
        case.wait_idle()
        for order_id in rng.sample(others, len(others)):
            quantity = case.resting(instrument)[order_id]["quantity"]
            if quantity > 1 and rng.random() < 0.5:
                case.partial(instrument, order_id, rng.randint(1, quantity - 1))
            else:
                case.cancel(instrument, order_id)
        case.cancel(instrument, mine)

    # Back-to-back cancels of unknown position, each changing several entries
    for s in range(vm.SLICES):
        instrument = 8 * s + 5
        case.wait_idle()
        others = [case.order_id() for _ in range(10)]
        mine = [case.order_id() for _ in range(5)]
        for n, order_id in enumerate(others):
            case.add(instrument, order_id, 60, 50 + 37 * n)
            if n % 2 == 1:
                case.add(instrument, mine[n // 2], 60, 20 + n)
        case.wait_idle()
        for order_id in mine:
            case.register(instrument, order_id, case.handle())
        case.wait_idle()
        for n, order_id in enumerate(others):
            if n % 3 == 0:
                case.partial(instrument, order_id, 10 + n)
            else:
                case.cancel(instrument, order_id)
        for order_id in mine:
            case.cancel(instrument, order_id)

    # A level whose total saturated: the cancel removes at least the total
    instrument = 27
    big = case.order_id()
    mine = case.order_id()
    case.add(instrument, mine, 90, 10)
    case.add(instrument, big, 90, vm.MASK32)
    case.wait_idle()
    case.register(instrument, mine, case.handle())
    case.wait_idle()
    case.cancel(instrument, big)
    case.cancel(instrument, mine)

    # Release by handle in every entry, with the other half of the array
    # freed first and then last. Handles use their upper bits.
    instrument = 19
    slice_ = case.block.slices[instrument >> 3]
    case.wait_idle()
    if slice_.entries:
        raise AssertionError("own entries of slice 2 are still in use")
    handles = [0x2A0 | n | (n & 5) << 11 | 0x8000 * (n & 1) for n in range(case.block.own_entries)]
    half = case.block.own_entries // 2
    for first, second in ((handles[half:], handles[:half]), (handles[:half], handles[half:])):
        for handle in handles:
            case.register(instrument, case.order_id(), handle, gap=3)
        case.wait_idle()
        for group in (first, second):
            for handle in group:
                case.release(instrument, handle, gap=3)
            case.wait_idle()

    # Pro-rata on a level total of a power of two, where the quotient digits
    # are exact, in an entry whose handle has bits above 8 set
    order_id = case.order_id()
    mine = case.order_id()
    case.add(instrument, order_id, 33, 100)
    case.add(instrument, mine, 33, 28)
    case.wait_idle()
    case.register(instrument, mine, 0x2A5)
    case.wait_idle()
    case.partial(instrument, order_id, 77)
    case.wait_idle()
    case.partial(instrument, order_id, 11)
    case.wait_idle()
    case.release(instrument, 0x2A5)
    case.cancel(instrument, order_id)
    case.cancel(instrument, mine)

    # Cancels beside held own-order updates
    held_output_cancels(case)

    case.wait_idle()
    case.counters()
    case.wait_idle()
    case.clear_counters()
    case.write()


def held_output_cancels(case, quiet=QUIET_CYCLES):
    """Cancels that change no own entry, while older updates of the slice's
    entries still wait for the merge. Every slice holds all its entries at
    one level behind a large order, so that an execution of that order
    changes every entry. Executions in all four slices share the
    queue-position output a quarter each, and the tested slice's second
    execution is held until its first set of updates has left the entries.
    Its cancel, on another level, comes once the slice has been quiet for
    the bench's window, so the bench times it as an isolated event. The
    second set of updates leaves the entries about 35 cycles later, so a
    longer gap tests nothing."""
    case.wait_idle()
    for slice_ in case.block.slices:
        for entry in list(slice_.entries):
            if entry.order_id in case.resting(entry.instrument):
                case.cancel(entry.instrument, entry.order_id)
            else:
                case.release(entry.instrument, entry.handle)
    case.wait_idle()

    fronts = []
    loners = []
    for s in range(vm.SLICES):
        instrument = 8 * s + 6
        fronts.append(case.order_id())
        case.add(instrument, fronts[s], 50, 100000)
        owned = [case.order_id() for _ in range(case.block.own_entries)]
        for order_id in owned:
            case.register(instrument, order_id, case.handle())
        case.wait_idle()
        for n, order_id in enumerate(owned):
            case.add(instrument, order_id, 50, 10 + n)
        loners.append(case.order_id())
        case.add(instrument, loners[s], 70, 40)
    case.wait_idle()

    for tested in range(vm.SLICES):
        others = [s for s in range(vm.SLICES) if s != tested]
        case.execute(8 * tested + 6, fronts[tested], 500)
        for s in others:
            case.execute(8 * s + 6, fronts[s], 500)
        case.execute(8 * tested + 6, fronts[tested], 500)
        for s in others:
            case.execute(8 * s + 6, fronts[s], 500)
        case.cancel(8 * tested + 6, loners[tested], gap=quiet)
        case.wait_idle()


def case_ecc():
    case = Case("ecc", 16, 80000)
    case.configure(all_enabled())
    used = set()

    inject = case.inject
    injected = case.injected

    for s in range(vm.SLICES):
        instrument = 8 * s + 1
        other = 8 * s + 2

        # Single error in an order word, then the order is hit
        hit = case.order_id()
        inject(s, 0, 60)
        case.add(instrument, hit, 10, 100)
        injected()
        case.partial(instrument, hit, 10)
        case.cancel(instrument, hit)

        # Single errors in a check bit and the parity bit, hit by modify and execute
        for bit in (118, 124):
            target = case.order_id()
            inject(s, 0, bit)
            case.add(instrument, target, 11, 50)
            injected()
            case.modify(instrument, target, 12, 40)
            case.execute(instrument, target, 40)

        # Single error in an order word that another order's lookup reads
        victim = case.order_id()
        inject(s, 0, 95)
        case.add(instrument, victim, 13, 70)
        injected()
        used.add(victim)
        way = next(w for w in range(vm.WAYS)
                   if vm.ORDER_CODE.decode(case.block.slices[s].ways[w][vm.hash_index(w, victim)])[1] >> 7
                   & 0xFFFFFFFFFF == victim)
        passer = colliding_id(victim, way, used, 0x6100000000 + s * 0x1000000)
        used.add(passer)
        case.add(other, passer, 14, 30)
        case.cancel(instrument, victim)
        case.cancel(other, passer)

        # Single error in a level word, then a later add at the level with a
        # younger add right behind it
        first = case.order_id()
        inject(s, 1, 10)
        case.add(instrument, first, 20, 100)
        injected()
        case.add(other, case.order_id(), 21, 5)
        case.add(instrument, case.order_id(), 20, 40)
        case.add(instrument, case.order_id(), 20, 60)
        case.add(instrument, case.order_id(), 20, 80)
        case.cancel(instrument, first)

        # Double error in a level word
        inject(s, 1, 3, 40)
        case.add(instrument, case.order_id(), 30, 100)
        injected()
        case.add(instrument, case.order_id(), 30, 45)
        case.wait_idle()
        case.apb_read(vm.REG_STALE)
        case.apb_write(vm.REG_STALE, 1 << instrument)

    # Double error in another instrument's order word
    s = 1
    owner = 13
    reader = 9
    lost = case.order_id()
    inject(s, 0, 85, 100)
    case.add(owner, lost, 50, 500)
    injected()
    used.add(lost)
    way = next(w for w in range(vm.WAYS)
               if vm.ORDER_CODE.decode(case.block.slices[s].ways[w][vm.hash_index(w, lost)])[1] >> 7
               & 0xFFFFFFFFFF == lost)
    reader_id = colliding_id(lost, way, used, 0x6200000000)
    used.add(reader_id)
    case.add(reader, reader_id, 60, 40)
    case.wait_idle()
    case.apb_read(vm.REG_STALE)
    through = colliding_id(lost, way, used, 0x6300000000)
    case.add(10, through, 61, 20)
    case.cancel(reader, reader_id)
    case.cancel(10, through)
    case.cancel(owner, lost)
    case.add(owner, case.order_id(), 50, 1)
    case.wait_idle()
    case.apb_read(vm.REG_STALE)

    # A single error at every data bit of a level word, read as the new level
    # of a modify. The order moves between two levels, and the error is
    # written into the level it moves to.
    instrument = 4
    mover = case.order_id()
    case.add(instrument, mover, 100, 7)
    for bit in range(vm.LEVEL_CODE.data_bits):
        target = 101 if bit % 2 == 0 else 100
        inject(0, 1, bit)
        case.add(instrument, case.order_id(), target, 1 + bit)
        injected()
        case.modify(instrument, mover, target, 7 + bit % 2)
    case.wait_idle()

    # A modify replayed for an order-word error, whose new level has a single
    # and then a double error of its own
    s = 2
    instrument = 19
    for tick, level_bits in ((90, (7, None)), (95, (12, 30))):
        inject(s, 1, *level_bits)
        case.add(instrument, case.order_id(), tick, 10)
        injected()
        mover = case.order_id()
        inject(s, 0, 60)
        case.add(instrument, mover, tick + 1, 20)
        injected()
        case.modify(instrument, mover, tick, 25)
        case.add(instrument, case.order_id(), tick, 30)
        case.wait_idle()
    case.apb_read(vm.REG_STALE)

    # Scrub of an old epoch over another instrument's word whose instrument
    # field has a single error, and an event replayed while the scrub runs
    s = 3
    kept_instrument = 26
    retired = 27
    kept = case.order_id()
    inject(s, 0, 3)
    case.add(kept_instrument, kept, 15, 10)
    injected()
    late = next(order_id for order_id in range(0x6400000000, 0x6400100000)
                if min(vm.hash_index(way, order_id) for way in range(vm.WAYS)) >= 200)
    inject(s, 0, 60)
    case.add(kept_instrument, late, 16, 40)
    injected()
    for n in range(6):
        case.add(retired, case.order_id(), 20 + n, 5)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << retired))
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << retired)
    case.partial(kept_instrument, late, 15)
    for n in range(6):
        case.add(retired, case.order_id(), 20 + n, 6)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    case.cancel(kept_instrument, kept)
    case.cancel(kept_instrument, late)
    case.wait_idle()

    # The same in every slice for each bit of valid, epoch and instrument, on
    # words in way 0
    kept_instrument = {s: 8 * s + 6 for s in range(vm.SLICES)}
    kept_orders = {s: [] for s in range(vm.SLICES)}
    candidates = iter(range(0x6600000000, 0x6700000000))
    for s in range(vm.SLICES):
        ways = case.block.slices[s].ways
        for bit in range(6):
            order_id = next(order_id for order_id in candidates
                            if not vm.ORDER_CODE.decode(ways[0][vm.hash_index(0, order_id)])[1] & 1)
            inject(s, 0, bit)
            case.add(kept_instrument[s], order_id, 60 + bit, 3)
            injected()
            kept_orders[s].append(order_id)
    mask = sum(1 << (8 * s + 4) for s in range(vm.SLICES))
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~mask)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | mask)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    for s in range(vm.SLICES):
        for order_id in kept_orders[s]:
            case.cancel(kept_instrument[s], order_id)
    case.wait_idle()

    # Whether the scrubber corrects the words it passes is not specified, so
    # the count of corrections is cleared unread.
    for s in range(vm.SLICES):
        case.apb_write(vm.slice_register(s, vm.SREG_ECC_CORRECTED), 0)
    case.counters()
    case.apb_write(vm.REG_STALE, vm.MASK32)
    case.apb_read(vm.REG_STALE)

    double_error_occupancy(case, 2, (3, 4))
    double_error_occupancy(case, 1, (0, 1))
    case.wait_idle()
    case.clear_counters()
    case.write()


def double_error_occupancy(case, s, bits):
    """OCCUPANCY around an order word that a double error drops, with the
    flipped bits in the word's valid, epoch or instrument field."""
    instrument = 8 * s + 2
    occupancy = vm.slice_register(s, vm.SREG_OCCUPANCY)

    # Slice emptied by an enable of all its instruments
    slice_mask = 0xFF << 8 * s
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~slice_mask)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | slice_mask)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    case.apb_write(vm.slice_register(s, vm.SREG_ECC_DOUBLE), 0)
    case.apb_read(occupancy, value=0)

    # Add stored with both bits flipped
    order_id = case.order_id()
    case.inject(s, 0, *bits)
    case.add(instrument, order_id, case.base(instrument) + 9, 100)
    case.injected()
    case.apb_read(occupancy, value=1)

    # Partial cancel reads the word and drops it
    case.partial(instrument, order_id, 40)
    case.wait_idle()
    case.apb_read(vm.slice_register(s, vm.SREG_ECC_DOUBLE), value=1)
    case.apb_read(vm.REG_STALE)
    case.apb_read(occupancy, value=0)

    # Enable of the instrument takes the lost word back
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument))
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << instrument)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    case.apb_read(occupancy, value=0)
    case.apb_write(vm.REG_STALE, vm.MASK32)


def case_resets():
    case = Case("resets", 17, 60000)
    case.configure(all_enabled(), {5: 0x500})
    everything = [i for i in range(32) if i & 7 != 7]
    random_traffic(case, 80, everything)

    # Core reset in mid-traffic. Events offered around E1 to E3 must vanish.
    junk = vm.encode_event(vm.OP_ADD, 2, 0, 0x7FFFFFFFFF, 3, 3)
    case.command(CMD_CORE_RESET, 0, 160, junk)
    case.block = vm.Block(own_entries)
    case.ignored_notify(vm.NT_REGISTER, 1, 0x1111, 0xAAAA, hold=True)
    case.event(vm.OP_ADD, 2, 0, 0x2222, 9, 9, post=True)
    case.apb_read(vm.REG_STATUS, value=0)
    walking = []
    for n in range(6):
        order_id = case.order_id()
        handle = case.handle()
        case.register(8 * (n % 4) + 3, order_id, handle, gap=1)
        walking.append((8 * (n % 4) + 3, order_id, handle))
    case.command(CMD_WAIT_READY)
    case.apb_read(vm.REG_STATUS)
    case.counters()
    case.configure(all_enabled())
    case.add(1, 0x1111, 20, 10)
    for instrument, order_id, handle in walking:
        case.add(instrument, order_id, 20, 10)
    random_traffic(case, 60, everything)

    # APB reset in mid-traffic, then an access in its first cycle after
    case.command(CMD_APB_RESET, 0, 6, case.block.enable)
    random_traffic(case, 150, everything)
    case.command(CMD_APB_JOIN)
    random_traffic(case, 40, everything)
    case.wait_idle()
    case.counters()

    # An APB reset of one pclk cycle, which ends before the interrupted
    # write's acknowledge is back. The next access must get its own response.
    case.command(CMD_APB_RESET, 0, 1, case.block.enable)
    random_traffic(case, 60, everything)
    case.command(CMD_APB_JOIN)
    case.wait_idle()

    # A short core reset
    random_traffic(case, 40, everything)
    case.command(CMD_CORE_RESET, 0, 6, junk)
    case.block = vm.Block(own_entries)
    case.event(vm.OP_ADD, 9, 0, 0x3333, 9, 9)
    case.command(CMD_WAIT_READY)
    case.configure(0xFF00)
    random_traffic(case, 40, list(range(8, 15)))
    case.wait_idle()
    case.counters()

    # Two replays held by the walk
    case.command(CMD_CORE_RESET, 0, 6, junk)
    case.block = vm.Block(own_entries)
    walk_backlog(case)
    case.command(CMD_WAIT_READY)
    case.wait_idle()
    case.counters()

    # Three replays held by the walk, with no entry free
    case.command(CMD_CORE_RESET, 0, 6, junk)
    case.block = vm.Block(own_entries)
    walk_full_entries(case)
    case.command(CMD_WAIT_READY)
    case.wait_idle()
    case.counters([0])
    case.write()


def walk_notifies(case, steps):
    """Sends (slice, action) steps as notifies at one per cycle, the first four
    cycles after a core reset ends. An idle step leaves one cycle empty, and a
    turn registers until the slice holds twelve entries and then releases."""
    instruments = [1, 9, 17, 25]
    handles = [[] for _ in range(vm.SLICES)]
    gap = 4
    for slice_index, action in steps:
        if action == "idle":
            gap += 1
            continue
        if action == "turn":
            action = "register" if len(handles[slice_index]) < 12 else "release"
        if action == "register":
            handle = case.handle()
            case.register(instruments[slice_index], case.order_id(), handle, gap=gap)
            handles[slice_index].append(handle)
        else:
            case.release(instruments[slice_index], handles[slice_index].pop(0), gap=gap)
        gap = 0


def walk_backlog(case):
    """Notifies at one per cycle during the table walk. Slices 1 to 3 keep the
    merge busy, so slice 0's queue-position queue in the spine fills, and a
    release of slice 0 that then finds an update pending is cancelled. We send
    two such releases two slots apart, each followed by an empty slot. While
    replays waited for the end of the walk, the second was cancelled with the
    first still queued and S2 empty. Replays now go ahead of new notifies in
    the walk, so the first replays before the second issues, and the run
    checks that both close in order.

    We found these counts by trying patterns against the RTL. They depend on
    the merge's arbitration and on the slot phase that the reset leaves (the
    first notify goes four cycles after it)."""

    # Slice 1 stores half of a flood of sixteen
    steps = [(1, "register")] * 16

    # Slice 0 every two cycles, slices 1 to 3 between
    feed = [(0, "register"), (1, "release"), (0, "register"), (2, "turn")]
    steady = [(0, "release"), (2, "turn"), (0, "register"), (3, "turn")]
    slice_one = [(1, "release"), (2, "turn"), (1, "register"), (3, "turn")]
    steps += feed + steady * 6 + slice_one + steady * 4 + feed * 2

    # The two releases
    steps += [(0, "release"), (2, "turn"), (0, "idle"), (3, "turn")] * 2
    walk_notifies(case, steps)


def walk_full_entries(case):
    """The pattern of walk_backlog, with slice 0 registering instead of
    releasing in some of its steady groups, so that all its own entries are
    taken when the first release (A) is cancelled. After one empty slot comes
    a second release (B) with a register (C) right behind it, so B is
    cancelled with C in S2 while A is still queued. The queue must then hold
    A, B and C in that order. A last register (R) follows C.

    The model frees A and B before it takes C and R, so it accepts both. Any
    notify that issues during the walk ahead of a waiting replay breaks that
    order, and R is then refused for want of an entry. Only three notifies of
    slice 0 follow A, so its notify queue cannot overflow even if they all
    wait for the walk.

    The counts were found against the RTL with 16 entries, as in
    walk_backlog, and depend on the same arbitration and slot phase."""
    steps = [(1, "register")] * 16

    # Slice 0 fills its entries
    feed = [(0, "register"), (1, "release"), (0, "register"), (2, "turn")]
    fill = [(0, "register"), (2, "turn"), (0, "register"), (3, "turn")]
    steady = [(0, "release"), (2, "turn"), (0, "register"), (3, "turn")]
    slice_one = [(1, "release"), (2, "turn"), (1, "register"), (3, "turn")]
    spare = case.block.own_entries - 6
    steps += feed + fill * (spare // 2) + [(0, "register"), (2, "turn")] * (spare % 2)
    steps += steady + slice_one + steady * 4 + feed * 2

    # A, an empty slot, then B, C and R
    steps += [(0, "release"), (2, "turn"), (0, "idle"), (3, "turn")]
    steps += [(0, "release"), (2, "turn"), (0, "register"), (3, "turn"), (0, "register"), (2, "turn")]
    walk_notifies(case, steps)

    # Full before A, and nothing refused
    slice_zero = case.block.slices[0]
    assert len(slice_zero.entries) == slice_zero.own_entries and slice_zero.counters["own_full"] == 0


def case_capacity():
    case = Case("capacity", 18, 120000)
    case.configure(all_enabled())

    # Every index bit of every way must tell slots apart. A group of ids that
    # share their four slots fills them and the stash, then each of 32 ids one
    # index bit away from the group still finds its own slot.
    for s in range(vm.SLICES):
        instrument = 8 * s + 5
        group = shared_slot_ids(20, prefix=0x1200000000 + (s << 32))
        neighbours = []
        for bit in range(32):
            order_id = group[0] ^ id_with_hash(1 << bit)
            flipped = [vm.hash_index(way, order_id) ^ vm.hash_index(way, group[0]) for way in range(vm.WAYS)]
            if flipped[bit // 8] != 1 << bit % 8 or sum(flipped) != 1 << bit % 8:
                raise AssertionError("neighbour id differs in more than one index bit")
            neighbours.append(order_id)
        for order_id in group:
            case.add(instrument, order_id, 30, 1)
        for order_id in neighbours:
            case.add(instrument, order_id, 31, 2)

        # The relocator moves four stash entries into the freed ways. A
        # witness order keeps their level total above zero, so a word
        # changed on the move shows in the updates of their cancels.
        for order_id in group[:4]:
            case.cancel(instrument, order_id)
        case.wait_idle()
        witness = case.order_id()
        case.add(instrument, witness, 30, 1000)
        for order_id in group[4:] + neighbours + [witness]:
            case.cancel(instrument, order_id)
    case.wait_idle()

    # Fill slice 1 to 768 orders with churn, one event every three cycles
    rng = case.rng
    instruments = list(range(8, 15))
    live = []
    while len(live) < 768:
        instrument = rng.choice(instruments)
        if live and rng.random() < 0.12:
            victim = live.pop(rng.randrange(len(live)))
            case.cancel(victim[0], victim[1], gap=2)
            continue
        order_id = rng.getrandbits(40)
        price = rng.randint(0, 127) if rng.random() < 0.5 else rng.randint(200, 1 << 20)
        case.add(instrument, order_id, price, rng.randint(1, 100), gap=2)
        live.append((instrument, order_id))
    case.wait_idle(quiet=200)
    case.apb_read(vm.slice_register(1, vm.SREG_OCCUPANCY), value=768)
    case.counters([1])
    case.apb_read(vm.REG_STALE, value=0)
    for n in range(40):
        victim = live.pop(rng.randrange(len(live)))
        case.cancel(victim[0], victim[1], gap=2)
        order_id = rng.getrandbits(40)
        case.add(victim[0], order_id, rng.randint(0, 127), 5, gap=2)
        live.append((victim[0], order_id))
    case.wait_idle(quiet=200)
    case.counters([1])

    # Overflow: ids that share all four slots fill them and the stash
    shared = shared_slot_ids(22, prefix=0x4400000000)
    instrument = 26
    for n, order_id in enumerate(shared[:20]):
        case.add(instrument, order_id, 10 + n % 3, 10)
    case.wait_idle(quiet=100)
    case.apb_read(vm.slice_register(3, vm.SREG_STASH), value=16, mask=vm.MASK32)
    case.add(instrument, shared[20], 12, 10)
    case.wait_idle()
    case.apb_read(vm.REG_STALE)
    case.counters([3])
    case.cancel(instrument, shared[3])
    case.cancel(instrument, shared[15])
    case.add(instrument, shared[20], 11, 10)
    case.add(instrument, shared[21], 12, 10)
    case.wait_idle(quiet=100)
    for order_id in shared[:22]:
        if order_id not in (shared[3], shared[15]):
            case.execute(instrument, order_id, 4)
    case.wait_idle()
    case.counters([3])

    # Relocation through successive victim ways. X finds its four slots held
    # by A0 to A3, and A0 finds its own three other slots held by B1 to B3, so
    # a relocator that always displaced one way would swap X and A0 forever.
    instrument = 20
    sets = {"a": 0xA1, "b": 0xB2, "c": 0xC3, "d": 0xD4, "e": 0xE5, "f": 0xF6, "g": 0x17,
            "h": 0x28, "i": 0x39, "j": 0x4A, "k": 0x5B, "l": 0x6C, "m": 0x7D}

    def slots(*names):
        return id_with_hash(sum(sets[name] << 8 * way for way, name in enumerate(names)))

    first = slots("a", "e", "f", "g")
    chain = [first, slots("a", "e", "h", "i"), slots("a", "e", "f", "j"),
             shared_slot_ids(1, prefix=first)[0], slots("a", "b", "k", "l"),
             slots("a", "b", "c", "m")]
    last = slots("a", "b", "c", "d")
    chain += [last, shared_slot_ids(1, prefix=last)[0]]
    for n, order_id in enumerate(chain):
        case.add(instrument, order_id, 60 + n % 3, 5 + n)
    case.wait_idle()
    case.poll(vm.slice_register(2, vm.SREG_STASH), 0, vm.MASK32, limit=40)
    case.apb_read(vm.slice_register(2, vm.SREG_OCCUPANCY))
    for order_id in chain:
        case.cancel(instrument, order_id)
    case.wait_idle()

    # Sixteen stash entries, then removals one at a time. After each the
    # stash must settle at exactly the orders that the four ways cannot hold.
    # Slices 1 and 3 still hold the orders of the fill and the overflow.
    for s in (0, 2):
        instrument = 8 * s + 3
        group = shared_slot_ids(20, prefix=0x5800000000 + (s << 32))
        for order_id in group:
            case.add(instrument, order_id, 90 + s, 3)
        case.wait_idle()
        for n, order_id in enumerate(group):
            case.poll(vm.slice_register(s, vm.SREG_STASH), max(len(group) - n - 4, 0), vm.MASK32, limit=40)
            case.cancel(instrument, order_id)
            case.wait_idle()
        case.poll(vm.slice_register(s, vm.SREG_STASH), 0, vm.MASK32, limit=40)
        case.apb_read(vm.slice_register(s, vm.SREG_OCCUPANCY))

    # A relocation that frees its stash entry must leave the other entries
    # alone. The fillers hold entries 0 to 8, so the fifth swapped order
    # lands in entry 9 and keeps trading places with the ways. With the
    # fillers gone, moved lands in entry 0 and leaves it through the
    # blockers, whose other slots are free, so the last relocation displaces
    # nothing and no later one writes entry 9 again.
    instrument = 18
    fillers = shared_slot_ids(13, prefix=0x6300000000)
    swapped = shared_slot_ids(5, prefix=0x6400000000)
    for order_id in fillers:
        case.add(instrument, order_id, 70, 4)
    case.wait_idle()
    for order_id in swapped:
        case.add(instrument, order_id, 71, 6)
    case.wait_idle()
    case.poll(vm.slice_register(2, vm.SREG_STASH), 10, vm.MASK32, limit=40)
    for order_id in fillers:
        case.cancel(instrument, order_id)
    case.wait_idle()
    case.poll(vm.slice_register(2, vm.SREG_STASH), 1, vm.MASK32, limit=40)
    indices = [0x35, 0x9C, 0x4E, 0xD1]
    spare = [[0x62, 0x07, 0xB8], [0x2A, 0xF3], [0x8D]]
    blockers = []
    for way in range(vm.WAYS):
        held = indices[:way + 1] + (spare[way] if way < 3 else [])
        blockers.append(id_with_hash(sum(index << 8 * w for w, index in enumerate(held))))
    moved = shared_slot_ids(1, prefix=blockers[3])[0]
    used = set(vm.candidate_slots(fillers[0]) + vm.candidate_slots(swapped[0]))
    if any(slot in used for order_id in blockers for slot in vm.candidate_slots(order_id)):
        raise AssertionError("the relocation chain shares a slot with the swapped group")
    for n, order_id in enumerate(blockers + [moved]):
        case.add(instrument, order_id, 72 + n, 8 + n)
    case.wait_idle(quiet=100)
    case.poll(vm.slice_register(2, vm.SREG_STASH), 1, vm.MASK32, limit=40)
    case.apb_read(vm.slice_register(2, vm.SREG_OCCUPANCY))
    for order_id in swapped + blockers + [moved]:
        case.cancel(instrument, order_id)
    case.wait_idle()
    case.poll(vm.slice_register(2, vm.SREG_STASH), 0, vm.MASK32, limit=40)

    # Window test of stash words. The upper price bits (0x300) and those of
    # the base (0x0FF) differ in a run of ten low bits, as base + 1 would,
    # but are not base + 1, so these orders are outside the window. Sixteen
    # of them sit in the stash at any time.
    instrument = 6
    base = 0x0FF << 7 | 0x40
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument))
    case.apb_write(vm.slice_register(0, vm.SREG_BASE + 4 * 6), base)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << instrument)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    outside = shared_slot_ids(20, prefix=0x6600000000)
    for order_id in outside:
        case.add(instrument, order_id, 0x300 << 7 | 0x10, 5)
    case.add(instrument, case.order_id(), base + 3, 5)
    case.wait_idle()
    for order_id in outside:
        case.partial(instrument, order_id, 1)
    for order_id in outside:
        case.cancel(instrument, order_id)
    case.wait_idle()

    # Slice 3 still holds the overflow group. Once only four of its orders
    # are left, the relocator must have moved all of them into the ways.
    instrument = 26
    keep = shared[4:8]
    for order_id in shared[:22]:
        if order_id not in keep + [shared[3], shared[15]]:
            case.cancel(instrument, order_id)
    case.wait_idle()
    case.poll(vm.slice_register(3, vm.SREG_STASH), 0, vm.MASK32, limit=40)
    case.apb_read(vm.slice_register(3, vm.SREG_OCCUPANCY))

    case.wait_idle()
    case.counters([3])

    # Enables in the middle of relocation. Orders of instruments 1 and 2
    # share four slots, so the relocator swaps words in every idle slot, and
    # the op behind each enable still reads instrument 1's words as resident.
    # A word of the cleared instrument that it displaces must not be taken
    # off the new count.
    group = shared_slot_ids(8 + 4 * 6, prefix=0x6800000000)
    for order_id in group[:8]:
        case.add(2, order_id, case.base(2) + 80, 2)
    for turn in range(6):
        for order_id in group[8 + 4 * turn:12 + 4 * turn]:
            case.add(1, order_id, case.base(1) + 81, 3)
        case.wait_idle(quiet=50)
        case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << 1))
        case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << 1)
        case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
        case.apb_read(vm.slice_register(0, vm.SREG_OCCUPANCY))
    for order_id in group[:8]:
        case.cancel(2, order_id)
    case.wait_idle()
    case.poll(vm.slice_register(0, vm.SREG_STASH), 0, vm.MASK32, limit=40)
    case.apb_read(vm.slice_register(0, vm.SREG_OCCUPANCY))

    # Slice 2 filled to 768 orders at add rates below saturation, with ids
    # that step through the low bits, bits 12 to 21 and bits 30 to 39
    sequential = [0x3000000 + k for k in range(768)]
    strided = [k << 12 | 0x5A5 for k in range(768)]
    high = [0x25A5A5A5A ^ k << 30 for k in range(768)]
    for ids, gap in ((sequential, 3), (strided, 9), (strided, 5), (high, 5)):
        fill_to_capacity(case, ids, gap)

    case.wait_idle()
    case.clear_counters()
    case.write()


def fill_to_capacity(case, ids, gap):
    """768 adds into an emptied slice 2, one every gap + 1 cycles, on its
    eight instruments in turn. None may be lost."""
    slice_mask = 0xFF << 16
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~slice_mask)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | slice_mask)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    case.apb_write(vm.REG_STALE, slice_mask)
    case.apb_write(vm.slice_register(2, vm.SREG_ADD_OVERFLOW), 0)
    case.apb_read(vm.slice_register(2, vm.SREG_OCCUPANCY), value=0)

    rng = case.rng
    for k, order_id in enumerate(ids):
        instrument = 16 + k % 8
        case.add(instrument, order_id, case.base(instrument) + rng.randint(0, 127), 5, gap=gap)

    # The counts are read after 3,000 idle cycles of relocation, so that a
    # word that the relocator drops shows too.
    case.wait_idle(quiet=3000, timeout=4000)
    case.apb_read(vm.slice_register(2, vm.SREG_ADD_OVERFLOW), value=0)
    case.apb_read(vm.slice_register(2, vm.SREG_OCCUPANCY), value=768)
    case.apb_read(vm.REG_STALE, value=0, mask=slice_mask)


def case_saturation():
    case = Case("saturation", 19, 80000)
    case.configure(all_enabled() | 1 << 7)
    modify_rate(case)
    rng = case.rng
    books = {0: [], 8: []}
    for instrument in books:
        for n in range(30):
            order_id = case.order_id()
            case.add(instrument, order_id, 20 + n, 100 + n)
            books[instrument].append(order_id)
        for n in range(4):
            order_id = case.order_id()
            case.register(instrument, order_id, case.handle())
            case.wait_idle()
            case.add(instrument, order_id, 20 + 5 * n, 10)
            books[instrument].append(order_id)
    case.wait_idle()
    case.command(CMD_READY_MARK)
    for n in range(700):
        instrument = 0 if n % 2 == 0 else 8
        order_id = rng.choice(books[instrument])
        case.modify(instrument, order_id, rng.randint(0, 127), rng.randint(1, 300))
    case.command(CMD_READY_CHECK, 0, 2)
    case.wait_idle()
    case.counters([0, 1])

    # Full level queues. Price moves in all four slices give two updates per
    # event against one per cycle at the output.
    books = {8 * s + 3: [] for s in range(vm.SLICES)}
    for instrument, book in books.items():
        for n in range(12):
            order_id = case.order_id()
            case.add(instrument, order_id, 40 + n, 20 + n)
            book.append(order_id)
    case.wait_idle()
    case.command(CMD_READY_MARK)
    for n in range(240):
        instrument = 8 * (n % vm.SLICES) + 3
        case.modify(instrument, rng.choice(books[instrument]), rng.randint(0, 127), rng.randint(1, 300))
    case.command(CMD_READY_CHECK, 0, 2)
    case.wait_idle()

    # Full queue-position queues. Every free own entry of each slice joins
    # one level behind a front order, and each execute of the front order
    # moves them all, so the four slices offer one update per cycle each
    # against one per cycle at the output.
    fronts = {}
    for s in range(vm.SLICES):
        instrument = 8 * s + 2
        front = case.order_id()
        case.add(instrument, front, 50, 5000)
        fronts[instrument] = front
        free = own_entries - len(case.block.slices[s].entries)
        mine = [case.order_id() for _ in range(free)]
        for order_id in mine:
            case.register(instrument, order_id, case.handle())
        case.wait_idle()
        for n, order_id in enumerate(mine):
            case.add(instrument, order_id, 50, 10 + n)
    case.wait_idle()
    for _ in range(4):
        for instrument, front in fronts.items():
            case.execute(instrument, front, 3)
    case.wait_idle()
    case.write()


def modify_rate(case):
    """Price moves back to back in one slice, measured. Each makes two
    level updates, which the level output takes at one per cycle, so the
    slice must still take one event every two cycles."""
    rng = case.rng
    orders = []
    for n in range(100):
        instrument = n % vm.LOCAL_INSTRUMENTS
        order_id = case.order_id()
        case.add(instrument, order_id, case.base(instrument) + rng.randint(0, 127), rng.randint(1, 300))
        orders.append((instrument, order_id))
    case.wait_idle()

    case.command(CMD_MEASURE_START)
    for _ in range(1000):
        instrument, order_id = rng.choice(orders)
        base = case.base(instrument)
        tick = case.resting(instrument)[order_id]["price"] - base
        case.modify(instrument, order_id, base + rng.choice([t for t in range(128) if t != tick]),
                    rng.randint(1, 300))
    case.command(CMD_MEASURE_END, 0, SATURATED_RATE_LIMIT)
    case.wait_idle()

    for instrument, order_id in orders:
        case.cancel(instrument, order_id)
    case.wait_idle()


def case_enable():
    case = Case("enable", 20, 80000)
    case.configure(all_enabled() & ~(1 << 9), {20: 0})
    rng = case.rng

    # Enable while notifies arrive at one per two cycles into the same slice
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << 9)
    others = [0, 1, 2, 16, 17, 24, 25, 26]
    held = []
    for n in range(120):
        instrument = 8 + [0, 2, 3, 4][n % 4]
        if len(held) >= 6 and n % 2 == 1:
            case.release(*held.pop(0), gap=0)
        else:
            handle = case.handle()
            case.register(instrument, case.order_id(), handle, gap=0)
            held.append((instrument, handle))
        target = rng.choice(others)
        case.add(target, case.order_id(), rng.randint(0, 127), rng.randint(1, 99))
    for instrument, handle in held:
        case.release(instrument, handle)
    case.wait_idle()
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    case.apb_read(vm.REG_NOTIFY_DROPS + 4)
    case.apb_read(vm.REG_INSTR_ENABLE)
    random_traffic(case, 40, [9])

    # Active own entries return to waiting when their instrument is enabled
    instrument = 11
    orders = [case.order_id() for _ in range(6)]
    mine = orders[2]
    resting = orders[4]
    handle_mine = case.handle()
    handle_resting = case.handle()
    case.register(instrument, mine, handle_mine)
    case.wait_idle()
    for n, order_id in enumerate(orders):
        case.add(instrument, order_id, 64, 100 + n)
    case.wait_idle()
    case.register(instrument, resting, handle_resting)
    case.wait_idle()
    case.partial(instrument, orders[0], 30)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument))
    case.add(instrument, case.order_id(), 64, 100)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << instrument)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    for n, order_id in enumerate(orders):
        case.add(instrument, order_id, 64, 100 + n)
    case.wait_idle()
    case.release(instrument, handle_resting)
    case.cancel(instrument, mine)

    # Stale recovery: the book is cleared, stale stays until software clears it
    instrument = 12
    book = [case.order_id() for _ in range(30)]
    for n, order_id in enumerate(book):
        case.add(instrument, order_id, 10 + n % 8, 50 + n)
    case.cancel(instrument, case.order_id())
    case.wait_idle()
    case.apb_read(vm.REG_STALE)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument))
    case.apb_write(vm.slice_register(1, vm.SREG_ENABLE), case.block.enable >> 8 & 0xFF | 1 << 4)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    case.apb_read(vm.REG_STALE)
    case.add(instrument, case.order_id(), 12, 7)
    for n, order_id in enumerate(book):
        case.add(instrument, order_id, 10 + n % 8, 50 + n)
    case.wait_idle()
    case.apb_write(vm.REG_STALE, 1 << instrument)
    for order_id in book[:5]:
        case.cancel(instrument, order_id)

    # Window move: disable, base write, enable, replay
    instrument = 20
    book = [(case.order_id(), 10 + 7 * n) for n in range(12)]
    for order_id, price in book:
        case.add(instrument, order_id, price, 30)
    case.wait_idle()
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument))
    case.add(instrument, case.order_id(), 15, 30)
    case.apb_write(vm.slice_register(2, vm.SREG_BASE + 4 * 4), 40)
    case.apb_read(vm.slice_register(2, vm.SREG_BASE + 4 * 4))
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << instrument)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    for order_id, price in book:
        case.add(instrument, order_id, price, 30)
    for order_id, price in book[::3]:
        case.cancel(instrument, order_id)

    # A second enable right after the first waits for the older epoch
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument))
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << instrument)
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument))
    case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << instrument)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    case.add(instrument, case.order_id(), 45, 30)
    case.wait_idle()

    # Four clears bring an epoch back to its value, so every old word must have
    # been retired by then, also those whose valid or epoch bit has a single
    # error. The orders of a neighbouring instrument stay.
    wrapped = [8 * s + 6 for s in range(vm.SLICES)]
    old_orders = {instrument: [case.order_id() for _ in range(5)] for instrument in wrapped}

    # The orders with an error sit in way 0 in the last sets that the
    # scrubber reaches. The first adds after the fourth enable come before it
    # gets there, so they would find any old word left alive.
    candidates = iter(range(0x6500000000, 0x6600000000))
    for instrument in wrapped:
        ways = case.block.slices[instrument >> 3].ways
        for n in range(3):
            old_orders[instrument][n] = next(
                order_id for order_id in candidates
                if min(vm.hash_index(way, order_id) for way in range(vm.WAYS)) >= 192
                and not vm.ORDER_CODE.decode(ways[0][vm.hash_index(0, order_id)])[1] & 1)
    neighbours = {instrument: [case.order_id() for _ in range(3)] for instrument in wrapped}
    for instrument in wrapped:
        for bit, order_id in enumerate(old_orders[instrument][:3]):
            case.inject(instrument >> 3, 0, bit)
            case.add(instrument, order_id, 40 + bit, 10)
            case.injected()
        for order_id in old_orders[instrument][3:]:
            case.add(instrument, order_id, 45, 10)
        for order_id in neighbours[instrument]:
            case.add(instrument - 1, order_id, 50, 20)
    mask = sum(1 << instrument for instrument in wrapped)
    for round_index in range(4):
        if round_index:
            case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
        case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~mask)
        case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | mask)
    for instrument in wrapped:
        for n, order_id in enumerate(old_orders[instrument]):
            case.add(instrument, order_id, 40 + n, 10)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    for instrument in wrapped:
        for order_id in old_orders[instrument]:
            case.cancel(instrument, order_id)
        for order_id in neighbours[instrument]:
            case.cancel(instrument - 1, order_id)
    case.wait_idle()

    # Events of an instrument wait at the slice input while its bank is
    # cleared. Old levels at both ends and the middle of the window would show
    # in the first updates if an event got through before the clear.
    ticks = (0, 1, 64, 126, 127)
    for instrument in (10, 14):
        base = case.base(instrument)
        for tick in ticks:
            case.add(instrument, case.order_id(), base + tick, 40 + tick)
        case.wait_idle()
        case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument))
        case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << instrument, quiet=True)
        for tick in ticks:
            case.add(instrument, case.order_id(), base + tick, 5)
        case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
        for tick in ticks:
            case.add(instrument, case.order_id(), base + tick, 6)
        case.wait_idle()

    # Four enables written back to back. Each write must wait for the older
    # epoch to be retired, or the fourth brings the epoch back while the
    # scrubber has yet to reach these orders, which sit in the last sets.
    instrument = 27
    late = last_set_ids(4, 0x6700000000)
    for n, order_id in enumerate(late):
        case.add(instrument, order_id, 30 + n, 10)
    case.wait_idle()
    for _ in range(4):
        case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable & ~(1 << instrument), quiet=True)
        case.apb_write(vm.REG_INSTR_ENABLE, case.block.enable | 1 << instrument, quiet=True)
    for n, order_id in enumerate(late):
        case.add(instrument, order_id, 30 + n, 10)
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    for order_id in late:
        case.cancel(instrument, order_id)
    case.wait_idle()

    for s in range(vm.SLICES):
        enable_under_feed(case, 8 * s + 3, 8 * s + 4)

    # The scrubber may or may not count what it corrects
    for s in range(vm.SLICES):
        case.apb_write(vm.slice_register(s, vm.SREG_ECC_CORRECTED), 0)
    case.counters()
    case.write()


def enable_under_feed(case, instrument, feeder):
    """An enable written while its older epoch is still being retired and
    the slice takes an event every two cycles from another instrument. Such
    a feed leaves the scrubber no idle slot, so the write completes in time
    only if the scrubber gets slots of its own. The old orders are then
    added again, and any word left unretired shows as a duplicate."""
    rng = case.rng
    base = case.base(instrument)
    feeder_base = case.base(feeder)
    enabled = case.block.enable
    disabled = enabled & ~(1 << instrument)
    old = [case.order_id() for _ in range(200)]
    for order_id in old:
        case.add(instrument, order_id, base + rng.randint(0, 127), rng.randint(1, 99))
    case.wait_idle()

    # Retirement of the old epoch starts, then the instrument is disabled again
    case.apb_write(vm.REG_INSTR_ENABLE, disabled, quiet=True)
    case.apb_write(vm.REG_INSTR_ENABLE, enabled, quiet=True)
    case.apb_write(vm.REG_INSTR_ENABLE, disabled, quiet=True)

    # At one event every two cycles, the 2,000 events after the write keep
    # the feed going for at least 4,000 cycles, well past the limit.
    book = []
    for n in range(2400):
        if n == 400:
            case.apb_timed_write(vm.REG_INSTR_ENABLE, enabled, ENABLE_WAIT_CYCLES)
        if len(book) < 16 or n % 2 == 1:
            order_id = case.order_id()
            case.add(feeder, order_id, feeder_base + rng.randint(0, 127), rng.randint(1, 99))
            book.append(order_id)
        else:
            case.cancel(feeder, book.pop(0))
    case.command(CMD_APB_JOIN)
    case.wait_idle()

    # Old words must all be retired
    case.poll(vm.REG_INSTR_BUSY, 0, vm.MASK32)
    for order_id in old:
        case.add(instrument, order_id, base + rng.randint(0, 127), rng.randint(1, 99))
    case.wait_idle()
    case.apb_read(vm.REG_STALE)


def case_notify():
    case = Case("notify", 21, 80000)
    case.configure(all_enabled())
    for s in range(vm.SLICES):
        instrument = 8 * s + 4
        filler = 8 * s + 5
        front = case.order_id()
        case.add(instrument, front, 50, 400)

        # Notify and add offered together while the slice is busy: the notify goes first
        first = case.order_id()
        case.wait_idle()
        for _ in range(3):
            case.add(filler, case.order_id(), 5, 10)
        case.register(instrument, first, case.handle(), hold=True)
        case.add(instrument, first, 50, 40)

        # Add, then its notify in the next cycle: the order is already resting
        second = case.order_id()
        case.wait_idle()
        case.add(instrument, second, 50, 60)
        case.register(instrument, second, case.handle())
        case.wait_idle()

        # Register of an order resting outside the window, then estimated effects
        outside = case.order_id()
        case.add(instrument, outside, 400, 25)
        case.wait_idle()
        case.register(instrument, outside, case.handle())
        case.wait_idle()
        case.add(instrument, case.order_id(), 50, 100)
        case.partial(instrument, front, 100)
        case.execute(instrument, front, 50)
        case.cancel(instrument, first)
        case.modify(instrument, second, 50, 30)
        case.modify(instrument, outside, 51, 25)
        case.modify(instrument, second, 52, 30)
        case.release(instrument, 0xFFFF)

    # OWN_FULL, and every entry of every slice used and freed
    for s in range(vm.SLICES):
        case.wait_idle()
        instrument = 8 * s + 6
        handles = []
        for _ in range(case.block.own_entries - len(case.block.slices[s].entries)):
            handle = case.handle()
            case.register(instrument, case.order_id(), handle)
            handles.append(handle)
        case.wait_idle()
        refused = case.order_id()
        case.register(instrument, refused, case.handle())
        case.register(instrument, refused, case.handle())
        case.wait_idle()
        case.add(instrument, refused, 10, 10)
        case.apb_read(vm.slice_register(s, vm.SREG_OWN_FULL))
        case.release(instrument, handles[5])
        case.wait_idle()
        late = case.order_id()
        case.register(instrument, late, case.handle())
        case.wait_idle()
        case.add(instrument, late, 10, 10)
        for handle in handles:
            case.release(instrument, handle)
    case.wait_idle()

    # Notifies at one per cycle overflow the notify queue of slice 1. They
    # release handles that no entry holds, so a dropped one changes nothing.
    # The slice drains at least one notify every two cycles, so at most half
    # of them can be dropped.
    flood = 40
    for n in range(flood):
        case.release(14, 0xF000 + n, gap=0)
    case.wait_idle()
    case.apb_range(vm.REG_NOTIFY_DROPS + 4, 1, flood // 2)
    case.apb_read(vm.REG_NOTIFY_DROPS)
    case.apb_write(vm.REG_NOTIFY_DROPS + 4, 0)
    case.apb_read(vm.REG_NOTIFY_DROPS + 4)
    for n in range(flood):
        case.release(14, 0xF000 + n, gap=1)
    case.wait_idle()
    case.apb_read(vm.REG_NOTIFY_DROPS + 4)
    case.counters()
    case.wait_idle()
    case.clear_counters()
    case.write()


CASES = [case_directed, case_latency, case_workload, case_hazards, case_own, case_ecc,
         case_resets, case_capacity, case_saturation, case_enable, case_notify]


def main():
    global own_entries
    names = [build.__name__[len("case_"):] for build in CASES]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own-entries", type=int, default=vm.OWN_ENTRIES,
                        help="OWN_ENTRIES of the synthesized slice, 16 to 48 (default %(default)s)")
    parser.add_argument("runs", nargs="*", metavar="RUN",
                        help="runs to write, of %s (default: all)" % ", ".join(names))
    arguments = parser.parse_args()
    if not 16 <= arguments.own_entries <= 48:
        parser.error("--own-entries must be between 16 and 48")
    for name in arguments.runs:
        if name not in names:
            parser.error("unknown run %s" % name)
    own_entries = arguments.own_entries
    os.makedirs(CASE_DIR, exist_ok=True)
    for build, name in zip(CASES, names):
        if arguments.runs and name not in arguments.runs:
            continue
        build()


if __name__ == "__main__":
    main()
