"""Checks of the reference model against worked examples of the specification."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import vauxite_model as vm  # noqa: E402


def enabled_block():
    block = vm.Block()
    block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32)
    return block


def add(block, instrument, order_id, price, quantity, side=0):
    return block.event(vm.encode_event(vm.OP_ADD, instrument, side, order_id, price, quantity))


def reduce(block, opcode, instrument, order_id, quantity=0, price=0):
    return block.event(vm.encode_event(opcode, instrument, 0, order_id, price, quantity))


def register(block, instrument, order_id, handle):
    return block.notify(vm.encode_notify(vm.NT_REGISTER, instrument, 0, order_id, handle))


def level_fields(update):
    data = update.data
    return {"total": vm.field(data, 38, 32), "count": vm.field(data, 70, 11),
            "price": vm.field(data, 6, 32), "stale": vm.field(data, 81, 1)}


def qpos_fields(update):
    data = update.data
    return {"handle": vm.field(data, 0, 16), "ahead": vm.field(data, 16, 32),
            "state": vm.field(data, 48, 2)}


# Pro-rata rule

def test_pro_rata_one_percent():
    # q = 100, T = 10,000: e = 6, m = 41, R = 3,203 of 320,000
    assert vm.pro_rata(320000, 100, 10000) == 316797
    assert vm.reported_ahead(316797) == 4950


def test_pro_rata_small_total():
    # q = 1, T = 3: e = 1, m = 43, R = 6,450 of 19,200
    assert vm.pro_rata(19200, 1, 3) == 12750
    assert vm.reported_ahead(12750) == 199


def test_pro_rata_whole_level():
    assert vm.pro_rata(6400, 50, 50) == 0
    assert vm.pro_rata(6400, 70, 50) == 0


def test_fifty_small_cancels_do_not_drift():
    ahead = 64 * 5000
    total = 10000
    for _ in range(50):
        ahead = vm.pro_rata(ahead, 100, total)
        total -= 100
    assert abs(vm.reported_ahead(ahead) - 2500) <= 25


def test_reported_ahead_rounds_halves_up():
    assert vm.reported_ahead(31) == 0
    assert vm.reported_ahead(32) == 1
    assert vm.reported_ahead(None) == vm.UNKNOWN_AHEAD
    assert vm.reported_ahead(64 << 32) == vm.MASK32


def test_fifty_cancels_through_the_block():
    block = enabled_block()
    small = list(range(100, 150))
    for order_id in small:
        add(block, 2, order_id, 20, 100)
    add(block, 2, 999, 20, 5000)
    first = register(block, 2, 999, 7)
    assert qpos_fields(first[0]) == {"handle": 7, "ahead": 5000, "state": vm.ESTIMATED}
    for order_id in small:
        reduce(block, vm.OP_CANCEL, 2, order_id)
    entry = block.slices[0].entries[0]
    assert abs(vm.reported_ahead(entry.ahead) - 2500) <= 25


# Generation rule

def test_generation_ahead_and_behind():
    block = enabled_block()
    add(block, 9, 1, 40, 100)
    register(block, 9, 2, 5)
    updates = add(block, 9, 2, 40, 30)
    assert qpos_fields(updates[1]) == {"handle": 5, "ahead": 100, "state": vm.ACTIVE}
    add(block, 9, 3, 40, 70)
    updates = reduce(block, vm.OP_CANCEL, 9, 3)
    assert [update.output for update in updates] == ["lvl"]
    updates = reduce(block, vm.OP_PCANCEL, 9, 1, 40)
    assert qpos_fields(updates[1])["ahead"] == 60
    updates = reduce(block, vm.OP_EXECUTE, 9, 1, 60)
    assert qpos_fields(updates[1])["ahead"] == 0


def test_generation_saturates_and_resets():
    block = enabled_block()
    add(block, 17, 1, 12, 1000)
    register(block, 17, 2, 9)
    add(block, 17, 2, 12, 10)
    for n in range(70):
        reduce(block, vm.OP_MODIFY, 17, 2, 11 + n, price=12)
    entry = block.slices[2].entries[0]
    assert entry.generation == vm.GEN_MAX
    add(block, 17, 3, 12, 300)
    updates = reduce(block, vm.OP_CANCEL, 17, 3)
    # q = 300, T = 1,380: e = 2, m = 56, R = 14,000 of 64,000
    assert qpos_fields(updates[1])["ahead"] == 781

    block = enabled_block()
    add(block, 1, 1, 7, 10)
    register(block, 1, 2, 3)
    add(block, 1, 2, 7, 10)
    reduce(block, vm.OP_CANCEL, 1, 1)
    reduce(block, vm.OP_CANCEL, 1, 2)
    add(block, 1, 4, 7, 10)
    assert block.slices[0].resident[(1, 4)]["generation"] == 0


def test_own_order_outside_the_window():
    block = enabled_block()
    register(block, 3, 1, 4)
    updates = add(block, 3, 1, 300, 20)
    assert [update.output for update in updates] == ["qpos"]
    assert qpos_fields(updates[0]) == {"handle": 4, "ahead": vm.UNKNOWN_AHEAD, "state": vm.ESTIMATED}
    add(block, 3, 2, 40, 70)
    updates = reduce(block, vm.OP_MODIFY, 3, 1, 20, price=40)
    assert qpos_fields(updates[-1]) == {"handle": 4, "ahead": 70, "state": vm.ACTIVE}
    updates = reduce(block, vm.OP_MODIFY, 3, 1, 20, price=200)
    assert qpos_fields(updates[-1]) == {"handle": 4, "ahead": vm.UNKNOWN_AHEAD, "state": vm.ESTIMATED}


def test_duplicate_add_sends_no_update_and_marks_stale():
    block = enabled_block()
    add(block, 5, 1, 30, 10)
    assert add(block, 5, 1, 30, 10) == []
    assert block.stale == 1 << 5
    updates = reduce(block, vm.OP_CANCEL, 5, 1)
    assert level_fields(updates[0]) == {"total": 0, "count": 0, "price": 30, "stale": 1}


def test_stale_bit_on_the_marking_event():
    block = enabled_block()
    add(block, 6, 1, 30, 10)
    updates = reduce(block, vm.OP_MODIFY, 6, 3, 5, price=30)
    assert updates == []
    assert block.stale == 1 << 6
    block.apb_write(vm.REG_STALE, 1 << 6)
    block.apb_write(vm.REG_ECC_INJECT, 1 | 1 << 1 | 1 << 4 | 3 << 8 | 40 << 16)
    add(block, 6, 4, 31, 10)
    updates = add(block, 6, 5, 31, 10)
    assert block.stale == 1 << 6
    assert level_fields(updates[0]) == {"total": 10, "count": 1, "price": 31, "stale": 1}
    assert not updates[0].stale_free


def test_modify_same_price_rules():
    block = enabled_block()
    add(block, 4, 1, 10, 100)
    add(block, 4, 2, 10, 50)
    updates = reduce(block, vm.OP_MODIFY, 4, 1, 60, price=10)
    assert level_fields(updates[0])["total"] == 110
    updates = reduce(block, vm.OP_MODIFY, 4, 1, 60, price=10)
    assert level_fields(updates[0])["total"] == 110
    updates = reduce(block, vm.OP_MODIFY, 4, 1, 30, price=11)
    assert [level_fields(update)["price"] for update in updates] == [10, 11]


def test_quantity_clamps():
    block = enabled_block()
    add(block, 4, 1, 64, 0xC0000000)
    updates = add(block, 4, 2, 64, 0xC0000000)
    assert level_fields(updates[0])["total"] == vm.MASK32
    reduce(block, vm.OP_CANCEL, 4, 1)
    updates = reduce(block, vm.OP_CANCEL, 4, 2)
    assert level_fields(updates[0]) == {"total": 0, "count": 0, "price": 64, "stale": 0}


# SEC-DED

def test_data_positions():
    assert vm.ORDER_CODE.positions[:5] == [3, 5, 6, 7, 9]
    assert vm.LEVEL_CODE.positions[:5] == [3, 5, 6, 7, 9]


def test_secded_single_and_double_errors():
    rng = random.Random(3)
    for code, width in ((vm.ORDER_CODE, 125), (vm.LEVEL_CODE, 57)):
        assert code.decode(0) == ("ok", 0)
        for _ in range(200):
            data = rng.getrandbits(code.data_bits)
            word = code.encode(data)
            assert code.decode(word) == ("ok", data)
            first = rng.randrange(width)
            assert code.decode(word ^ 1 << first) == ("corrected", data)
            second = rng.choice([bit for bit in range(width) if bit != first])
            assert code.decode(word ^ 1 << first ^ 1 << second)[0] == "double"


def test_double_error_in_another_instruments_word():
    block = enabled_block()
    block.apb_write(vm.REG_ECC_INJECT, 1 | 1 << 2 | 1 << 4 | 85 << 8 | 100 << 16)
    add(block, 13, 0x123, 50, 500)
    way = next(w for w in range(vm.WAYS)
               if vm.ORDER_CODE.decode(block.slices[1].ways[w][vm.hash_index(w, 0x123)])[1] >> 7
               & 0xFFFFFFFFFF == 0x123)
    reader = gen_cases.colliding_id(0x123, way, {0x123}, 0x1000)
    updates = add(block, 9, reader, 60, 40)
    assert level_fields(updates[0])["stale"] == 1
    assert not updates[0].stale_free
    assert block.stale == 1 << 9 | 1 << 13
    assert block.slices[1].counters["ecc_double"] == 1


def test_double_error_counts_one_lost_order():
    # Bits 3 and 4 move the word to local instrument 1, bits 0 and 1 make it
    # read invalid and of another epoch
    for s, bits, stale in ((2, (3, 4), 1 << 17 | 1 << 18), (1, (0, 1), 1 << 10)):
        block = enabled_block()
        instrument = 8 * s + 2
        block.apb_write(vm.REG_ECC_INJECT, 1 | s << 2 | 1 << 4 | bits[0] << 8 | bits[1] << 16)
        add(block, instrument, 0x4D2, 9, 100)
        assert block.slices[s].occupancy() == 1
        assert reduce(block, vm.OP_PCANCEL, instrument, 0x4D2, 40) == []
        assert block.slices[s].counters["ecc_double"] == 1
        assert block.stale == stale
        assert block.slices[s].occupancy() == 0
        block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32 & ~(1 << instrument))
        block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32)
        assert block.slices[s].occupancy() == 0
        assert block.slices[s].lost == 0


def test_lost_words_taken_back_up_to_the_cleared_count():
    block = enabled_block()
    first, second = 0x111, 0x222
    for order_id in (first, second):
        add(block, 1, order_id, 5, 10)
        block.apb_write(vm.REG_ECC_INJECT, 1 | 1 << 4 | 10 << 8 | 20 << 16)
        reduce(block, vm.OP_CANCEL, 1, order_id)
    slice_ = block.slices[0]
    assert slice_.occupancy() == 0

    # The cancels left two invalid words with double errors, which the adds
    # of the same ids find and drop
    for order_id in (first, second):
        add(block, 1, order_id, 5, 10)
    assert slice_.lost == 2
    assert slice_.occupancy() == 0
    for order_id in (first, second):
        reduce(block, vm.OP_CANCEL, 1, order_id)
    assert slice_.table_count[1] == 0
    assert slice_.occupancy() == 0
    add(block, 1, 0x333, 5, 10)
    add(block, 2, 0x444, 5, 10)
    assert slice_.occupancy() == 0

    block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32 & ~(1 << 1))
    block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32)
    assert slice_.lost == 1
    assert slice_.occupancy() == 0
    block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32 & ~(1 << 3))
    block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32)
    assert slice_.lost == 1
    block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32 & ~(1 << 2))
    block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32)
    assert slice_.lost == 0
    assert slice_.occupancy() == 0


# Hashes and capacity

def test_hash_masks_follow_the_xorshift_formula():
    assert vm.xorshift_masks() == vm.HASH_MASK


def test_overflow_of_ids_that_share_their_slots():
    block = enabled_block()
    shared = gen_cases.shared_slot_ids(21)
    for order_id in shared[:20]:
        add(block, 26, order_id, 10, 10)
    assert len(block.slices[3].stash) == vm.STASH_ENTRIES
    assert add(block, 26, shared[20], 10, 10) == []
    assert block.slices[3].counters["add_overflow"] == 1
    assert block.stale >> 26 & 1
    updates = add(block, 26, shared[0], 11, 10)
    assert updates == []
    updates = reduce(block, vm.OP_EXECUTE, 26, shared[0], 1)
    assert level_fields(updates[0]) == {"total": 199, "count": 20, "price": 10, "stale": 1}


def resident_in_ways(slice_, local):
    resident = 0
    for way in slice_.ways:
        for word in way:
            data = vm.ORDER_CODE.decode(word)[1]
            if data & 1 and vm.field(data, 3, 3) == local and vm.field(data, 1, 2) == slice_.epoch[local]:
                resident += 1
    return resident


def test_random_fill_to_capacity_loses_nothing():
    block = enabled_block()
    rng = random.Random(5)
    for _ in range(768):
        add(block, 8 + rng.randrange(7), rng.getrandbits(40), 300, 1)
    assert block.slices[1].occupancy() == 768
    assert block.slices[1].counters["add_overflow"] == 0
    for order_id, order in list(block.slices[1].resident.items())[::3]:
        reduce(block, vm.OP_CANCEL, 8 + order_id[0], order_id[1])
    slice_ = block.slices[1]
    assert slice_.table_count == [resident_in_ways(slice_, local) for local in range(vm.LOCAL_INSTRUMENTS)]
    assert slice_.occupancy() == 512


def test_structured_ids_fill_to_capacity():
    c = 0x25A5A5A5A
    for ids in ([0x3000000 + k for k in range(768)],
                [k * 4096 + 0x5A5 for k in range(768)],
                [c ^ k << 30 for k in range(768)]):
        block = enabled_block()
        for k, order_id in enumerate(ids):
            add(block, 16 + k % 8, order_id, k % 128, 5)
        assert block.slices[2].counters["add_overflow"] == 0
        assert block.slices[2].occupancy() == 768


def test_ids_one_index_bit_apart():
    base = gen_cases.shared_slot_ids(1)[0]
    for bit in range(32):
        order_id = base ^ gen_cases.id_with_hash(1 << bit)
        flipped = [vm.hash_index(way, order_id) ^ vm.hash_index(way, base) for way in range(vm.WAYS)]
        assert flipped == [1 << bit % 8 if way == bit // 8 else 0 for way in range(vm.WAYS)]


# Enable

def test_four_enables_free_orders_in_the_last_sets():
    block = enabled_block()
    late = gen_cases.last_set_ids(4, 0x6700000000)
    for n, order_id in enumerate(late):
        assert min(vm.hash_index(way, order_id) for way in range(vm.WAYS)) >= 224
        add(block, 27, order_id, 30 + n, 10)
    epoch = block.slices[3].epoch[3]
    for _ in range(4):
        block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32 & ~(1 << 27))
        block.apb_write(vm.REG_INSTR_ENABLE, vm.MASK32)
    assert block.slices[3].epoch[3] == epoch

    for n, order_id in enumerate(late):
        updates = add(block, 27, order_id, 30 + n, 10)
        expected = {"total": 10, "count": 1, "price": 30 + n, "stale": 0}
        assert [level_fields(update) for update in updates] == [expected]
    assert block.stale == 0
    assert block.slices[3].counters["not_found"] == 0
