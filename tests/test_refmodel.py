import filecmp
import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "refmodel"))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
from lugger_ise_ref import (  # noqa: E402
    ALIGN, BOUND, ERR_BOUND, ERR_FRAMING, ERR_READ, FRAMING, HEADER, INDEX, INVALIDATE,
    INVALIDATE_KEY, KEY_LIMIT, KEY_MISSING, KEY_TABLE_LOW, MASK32, PERMISSION, PUTS_DONE, SLVERR,
    WRITE, WRITE_LEAD, Beat, Header, KeyEntry, LuggerIseModel, ModelError)

BASE = 0x10_0000_0000
INDICES = 0x1_0000_0000


def model_with_key(base=BASE, length=1 << 20, valid=True, writable=True, key=1):
    model = LuggerIseModel()
    model.register_write(KEY_TABLE_LOW, 0x4000)
    model.register_write(KEY_LIMIT, 16)
    model.load(0x4000 + key * 16, KeyEntry(base, length, valid, writable).encode())
    return model


def load_indices(model, values, wide=0, address=INDICES):
    width = 8 if wide else 4
    model.load(address & ~63, bytes(64 * (1 + (len(values) * width + 63) // 64)))
    model.load(address, b"".join(v.to_bytes(width, "little") for v in values))
    return address


def beats(count, size, last_at=None, extra=0):
    total = -(-count * size // 64) if last_at is None else last_at + 1
    total += extra
    return [Beat(bytes(range(number, number + 64)), (1 << 64) - 1, number == total - 1)
            for number in range(total)]


def test_header_round_trip():
    header = Header(key=0xDEADBEEF, index_address=0x1234_5678_9ABC_DEF0, count=65535,
                    index_wide=1, size_code=2, reserved=0, tag=0xA5)
    assert Header.decode(header.encode()) == header


def test_elements_go_to_their_channels_in_element_order():
    model = model_with_key()
    address = load_indices(model, [0, 16, 32, 48, 0])
    model.stream = beats(5, 16)
    put = model.put(Header(key=1, index_address=address, count=5, size_code=1))
    assert put.completion.status == 0 and put.completion.dropped == 0
    assert [write.channel for write in put.writes] == [0, 1, 2, 3, 0]
    assert [write.address for write in put.writes] == [BASE, BASE + 256, BASE + 512, BASE + 768, BASE]
    memory = model.final_memory()
    assert bytes(memory[BASE][0][:16]) == put.writes[-1].data


def test_early_tlast_drops_the_rest_and_next_put_realigns():
    model = model_with_key()
    address = load_indices(model, list(range(12)))
    model.stream = beats(12, 16, last_at=1) + beats(12, 16, extra=2)
    first = model.put(Header(key=1, index_address=address, count=12, size_code=1))
    assert first.completion.status == FRAMING
    assert first.completion.dropped == 4
    second = model.put(Header(key=1, index_address=address, count=12, size_code=1))
    assert second.completion.status == FRAMING and len(second.writes) == 12
    assert model.stream_position == len(model.stream)
    assert model.counters[ERR_FRAMING] == 2


def test_wide_indices_of_two_to_the_32_are_out_of_bound():
    model = model_with_key(length=0x1000)
    address = load_indices(model, [1, 1 << 32, (1 << 64) - 1], wide=1)
    model.stream = beats(3, 8)
    put = model.put(Header(key=1, index_address=address, count=3, index_wide=1, size_code=0))
    assert put.completion.status == BOUND and put.completion.dropped == 2
    assert model.counters[ERR_BOUND] == 2


def test_whole_put_errors_keep_their_order_and_framing():
    model = model_with_key(base=BASE + 8, writable=False, valid=False)
    address = load_indices(model, [0, 1])
    model.stream = beats(2, 16, extra=1)
    put = model.put(Header(key=1, index_address=address, count=2, size_code=1))
    assert put.completion.status == KEY_MISSING | FRAMING and put.completion.dropped == 2

    model = model_with_key(base=BASE + 8, writable=False)
    model.stream = beats(2, 16)
    assert model.put(Header(key=1, index_address=address, count=2)).completion.status == PERMISSION

    model = model_with_key(base=BASE + 8)
    model.stream = beats(2, 16)
    assert model.put(Header(key=1, index_address=address, count=2)).completion.status == ALIGN

    model = model_with_key()
    model.stream = beats(2, 16, extra=1)
    put = model.put(Header(key=1, index_address=address + 2, count=2))
    assert put.completion.status == HEADER and model.stream_position == 2


def test_poisoned_block_and_write_error():
    model = model_with_key()
    address = load_indices(model, list(range(32)))
    model.memory.read_errors[address + 64] = SLVERR
    model.memory.write_errors[BASE] = SLVERR
    model.stream = beats(32, 16)
    put = model.put(Header(key=1, index_address=address, count=32, size_code=1))
    assert put.completion.status == INDEX | WRITE
    assert put.completion.dropped == 16
    assert model.counters[ERR_READ] == 1


def test_index_written_by_an_earlier_put_has_two_answers():
    model = model_with_key(base=INDICES, key=1)
    model.load(0x4000 + 2 * 16, KeyEntry(BASE, 1 << 20).encode())
    reader = load_indices(model, [0] * 8, address=INDICES + 0x1000)
    writer = load_indices(model, [0x1000 // 32], address=INDICES + 0x2000)
    new = b"".join((32).to_bytes(4, "little") for _ in range(8))
    model.stream = [Beat(new + bytes(32), (1 << 64) - 1, True), Beat(bytes(64), (1 << 64) - 1, False),
                    Beat(bytes(64), (1 << 64) - 1, False), Beat(bytes(64), (1 << 64) - 1, False),
                    Beat(bytes(64), (1 << 64) - 1, True)]
    model.put(Header(key=1, index_address=writer, count=1, size_code=2))
    put = model.put(Header(key=2, index_address=reader, count=8, size_code=2))
    assert all(write.alternative == BASE for write in put.writes)
    assert all(write.address == BASE + 1024 for write in put.writes)


def test_invalidate_makes_the_next_put_read_the_table_again():
    model = model_with_key()
    address = load_indices(model, [0])
    model.stream = beats(1, 16) + beats(1, 16)
    model.put(Header(key=1, index_address=address, count=1))
    model.software_write(0x4000 + 16, KeyEntry(BASE, 1 << 20, writable=False).encode())
    model.register_write(INVALIDATE_KEY, 1)
    model.register_write(INVALIDATE, 1)
    put = model.put(Header(key=1, index_address=address, count=1))
    assert put.completion.status == PERMISSION and model.key_reads == 2


def test_write_bound_counts_from_the_oldest_puts_last_write():
    model = model_with_key()
    address = load_indices(model, [0, 16, 16, 32])
    model.stream = beats(2, 16) + beats(2, 16) + beats(4, 16)
    model.put(Header(key=1, index_address=address, count=2, size_code=1))
    model.put(Header(key=1, index_address=address + 8, count=2, size_code=1))
    model.put(Header(key=1, index_address=address, count=4, size_code=1))
    assert WRITE_LEAD == 2047
    assert [model.writes_allowed(0, channel) for channel in range(4)] == [2048, 2048, 2047, 2047]
    assert [model.writes_allowed(1, channel) for channel in range(4)] == [2048, 2049, 2048, 2047]
    assert [model.writes_allowed(2, channel) for channel in range(4)] == [2049, 2051, 2049, 2047]

    model.core_reset(len(model.stream))
    model.register_write(KEY_TABLE_LOW, 0x4000)
    model.register_write(KEY_LIMIT, 16)
    model.stream += beats(1, 16)
    model.put(Header(key=1, index_address=address, count=1, size_code=1))
    assert model.writes_allowed(3, 0) == 2048


def test_wrap_case_stops_wr1_within_the_bound():
    case = gen_cases.wrap_run()
    allowed = case.model.writes_allowed(0, 1)
    assert allowed == 1 + WRITE_LEAD
    assert len(case.model.channel_writes()[1]) > gen_cases.WRITE_NUMBERS
    stall = next(operation for operation in case.ops if operation[0] == gen_cases.OPS["wait_stall"])
    assert stall[1] == 1 and allowed - 47 == stall[3]


def test_dropped_case_holds_the_largest_puts_and_their_followers():
    case = gen_cases.dropped_run()
    largest = [put for put in case.model.puts if put.header.count == 65535]
    assert [put.completion.status for put in largest] == [KEY_MISSING, FRAMING]
    assert all(len(put.index_blocks) == 8193 for put in largest)
    for put in largest:
        follower = case.model.puts[put.number + 1]
        assert follower.completion.status == 0 and len(follower.writes) == follower.header.count


def test_waiting_puts_carry_a_tag_and_key_of_their_own():
    case = gen_cases.errors_run()
    pairs = [(put.header.tag, put.header.key) for put in case.model.puts]
    waiting = [pair for pair in pairs if pair[0] >= 0xB4]
    assert len(waiting) == 13
    assert all(pairs.count(pair) == 1 for pair in waiting)
    assert len({tag for tag, _ in waiting}) == len(waiting) and len({key for _, key in waiting}) == len(waiting)


def test_counters_saturate_and_clear_on_write():
    model = LuggerIseModel()
    model.counters[PUTS_DONE] = MASK32
    model.count(PUTS_DONE)
    assert model.register_read(PUTS_DONE) == MASK32
    model.register_write(PUTS_DONE, 5)
    assert model.register_read(PUTS_DONE) == 0


def test_key_changed_without_invalidate_is_rejected():
    model = model_with_key()
    address = load_indices(model, [0])
    model.stream = beats(1, 16) + beats(1, 16)
    model.put(Header(key=1, index_address=address, count=1))
    model.software_write(0x4000 + 16, KeyEntry(BASE + 4096, 1 << 20).encode())
    with pytest.raises(ModelError):
        model.put(Header(key=1, index_address=address, count=1))


def test_payload_that_ends_inside_a_put_is_rejected():
    model = model_with_key()
    address = load_indices(model, list(range(8)))
    model.stream = beats(8, 16)[:1]
    model.stream[0].last = False
    with pytest.raises(ModelError):
        model.put(Header(key=1, index_address=address, count=8))


def test_committed_cases_match_the_generator(tmp_path):
    for case in gen_cases.build_all():
        case.write(str(tmp_path / case.name))
        committed = os.path.join(gen_cases.CASES, case.name)
        names = sorted(os.listdir(tmp_path / case.name))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / case.name, committed, names, shallow=False)
        assert not mismatch and not errors, f"{case.name}: regenerate tests/cases ({mismatch + errors})"
