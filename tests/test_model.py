import json
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from stlf_model import ENTRIES, Beat, Block, beat_fragments, is_older  # noqa: E402

CASES = json.loads((pathlib.Path(__file__).parent / "cases" / "model_examples.json").read_text())


def element_data(count):
    """Element i holds bytes equal to i in every byte of its slot."""
    return bytes(i for i in range(count) for _ in range(8)) + bytes(32 - 8 * count)


def beat_of(spec, attr=0):
    return Beat(int(spec["addr"], 16), spec["stride"] & 0xFFFFFFFF, spec["size"], spec["count"],
                element_data(spec["count"]), attr)


def memory(fill):
    return bytes([fill]) * 32


def one_byte_group(block, sector, offset, value, age=None):
    data = bytes([value]) + bytes(31)
    return block.group([Beat((sector << 5) + offset, 0, 1, 1, data)], age=age)


@pytest.mark.parametrize("case", CASES, ids=[case["name"] for case in CASES])
def test_worked_example(case):
    block = Block()
    fragments = [0] * 4
    for spec in case["beats"]:
        for fragment in beat_fragments(beat_of(spec)):
            fragments[fragment.slice] += 1
    assert fragments == case["fragments_per_slice"]

    age = block.group([beat_of(spec) for spec in case["beats"]], age=0)
    assert block.groups[0].counts == case["entries_per_slice"]
    block.commit()
    writes = block.drain()
    assert [(w.sector, w.mask) for w in writes] == [(int(d["sector"], 16), int(d["mask"], 16)) for d in case["drain"]]
    for write, expected in zip(writes, case["drain"]):
        for offset, value in expected.get("bytes", {}).items():
            assert write.data[int(offset)] == value
        assert all(write.data[b] == 0 for b in range(32) if not write.mask >> b & 1)
    for _ in writes:
        block.ack()
    assert block.done == [age]


def test_older_rule():
    assert is_older(5, 6)
    assert not is_older(6, 6)
    assert is_older(250, 2)
    assert is_older(0, 128)
    assert not is_older(0, 129)
    assert not is_older(7, 6)


def test_later_beat_wins_and_one_write_per_sector():
    block = Block()
    first = Beat(0x4000, 1, 1, 4, bytes([1, 0, 0, 0, 0, 0, 0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 3, 0, 0, 0, 0, 0, 0, 0, 4]) + bytes(7))
    second = Beat(0x4001, 0, 1, 1, bytes([9]) + bytes(31))
    block.group([first, second], age=10)
    block.commit()
    writes = block.drain()
    assert len(writes) == 1
    assert writes[0].mask == 0xF
    assert list(writes[0].data[:4]) == [1, 9, 3, 4]
    assert block.slices[0].coalesces == 1
    assert block.slices[0].fragments == 2


def test_youngest_older_group_wins_per_byte():
    block = Block()
    sector = 0x300
    one_byte_group(block, sector, 0, 0x11, age=20)
    one_byte_group(block, sector, 0, 0x22)
    one_byte_group(block, sector, 1, 0x33)
    data, hit, err, passes = block.load(sector, 22, memory(0xEE))
    assert data[0] == 0x22 and data[1] == 0xEE and hit == 0x1
    data, hit, err, passes = block.load(sector, 23, memory(0xEE))
    assert data[:2] == bytes([0x22, 0x33]) and hit == 0x3 and passes == 2
    data, hit, _, _ = block.load(sector, 20, memory(0xEE))
    assert hit == 0 and data == memory(0xEE)


def test_four_entries_in_one_bank_give_four_passes():
    block = Block()
    for offset in range(4):
        one_byte_group(block, 0x500, offset, offset, age=40 if offset == 0 else None)
    _, hit, _, passes = block.load(0x500, 44, memory(0))
    assert hit == 0xF and passes == 4
    assert block.slices[0].extra_passes == 3


def test_acknowledged_write_is_no_longer_seen():
    block = Block()
    one_byte_group(block, 0x600, 3, 0x77, age=1)
    block.commit()
    writes = block.drain()
    _, hit, _, _ = block.load(0x600, 2, memory(0))
    assert hit == 0x8
    block.ack()
    _, hit, _, _ = block.load(0x600, 2, memory(0))
    assert hit == 0
    assert block.done == [1]
    assert writes[0].data[3] == 0x77


def test_capacity_violation_drops_and_flags():
    block = Block()
    beats = [Beat((0x800 + 4 * i) << 5, 0, 1, 1, bytes([i]) + bytes(31)) for i in range(ENTRIES + 1)]
    beats.append(Beat(0x800 << 5 | 31, 0, 1, 1, bytes([0x5A]) + bytes(31)))
    block.group(beats, age=3)
    assert block.slices[0].dropped == 1
    assert block.groups[0].overflow
    block.commit()
    writes = block.drain()
    assert len(writes) == ENTRIES
    assert all(write.err for write in writes)
    assert writes[0].mask == (1 << 31) | 1


def test_protocol_errors():
    block = Block()
    block.group([Beat(0x100, 8, 8, 4, bytes(32), attr=5), Beat(0x120, 8, 8, 4, bytes(32), attr=6)], age=9)
    assert block.groups[0].attr == 5
    assert block.protocol_errors == 1
    block.group([Beat(0x200, 8, 8, 4, bytes(32))], age=77)
    assert block.groups[1].age == 10
    assert block.protocol_errors == 2
    block.commit()
    block.commit()
    block.commit()
    assert block.protocol_errors == 3
    assert not block.squash(9)
    assert block.protocol_errors == 4
    block.ack()
    assert block.stray_acks == 1


def test_squash_removes_younger_groups_and_reuses_the_age():
    block = Block()
    one_byte_group(block, 0x700, 0, 1, age=50)
    one_byte_group(block, 0x700, 1, 2)
    one_byte_group(block, 0x700, 2, 3)
    assert block.squash(51)
    assert [group.age for group in block.groups] == [50]
    assert block.written == [50]
    _, hit, _, _ = block.load(0x700, 60, memory(0))
    assert hit == 0x1
    assert one_byte_group(block, 0x700, 5, 4) == 51


def test_parity_inject_marks_forwarded_and_drained_bytes():
    block = Block()
    block.slices[1].inject = True
    one_byte_group(block, 0x901, 2, 0x10, age=0)
    block.slices[1].inject = False
    one_byte_group(block, 0x905, 2, 0x20)
    _, _, err, _ = block.load(0x901, 2, memory(0))
    assert err
    _, _, err, _ = block.load(0x905, 2, memory(0))
    assert not err
    block.commit()
    block.commit()
    assert [write.err for write in block.drain()] == [True]
    assert [write.err for write in block.drain()] == [False]
    assert block.slices[1].forward_errors == 1
    assert block.slices[1].drain_errors == 1
