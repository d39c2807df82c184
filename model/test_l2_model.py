"""Reference model self-test"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from l2_model import L2Model, Request, merge, split_address  # noqa: E402


def memory_word(line, beat):
    return random.Random(line * 4 + beat).getrandbits(128)


def address(slice_number, set_number, tag, beat=0):
    return (tag << 15) | (set_number << 9) | (slice_number << 6) | (beat << 4)


def load(model, port, addr, identifier=0):
    model.submit(Request(port, identifier, False, addr))
    return model.perform(port)


def store(model, port, addr, data, byte_enables=0xFFFF, identifier=0):
    model.submit(Request(port, identifier, True, addr, data, byte_enables))
    return model.perform(port)


def test_random_traffic():
    generator = random.Random(1)
    model = L2Model(memory_word)
    image = {}
    addresses = [address(generator.randrange(2), generator.randrange(2), generator.randrange(10),
                         generator.randrange(4)) for _ in range(60)]

    for step in range(4000):
        port = generator.randrange(4)
        addr = generator.choice(addresses)
        beat_address = addr >> 4
        expected = image.get(beat_address, memory_word(addr >> 6, (addr >> 4) & 3))
        if generator.random() < 0.4:
            data = generator.getrandbits(128)
            byte_enables = generator.choice([0xFFFF, generator.getrandbits(16)])
            response = store(model, port, addr, data, byte_enables, step & 63)
            assert not response.error
            image[beat_address] = merge(expected, data, byte_enables)
        else:
            response = load(model, port, addr, step & 63)
            assert not response.error
            assert response.data == expected, hex(addr)
        assert response.identifier == step & 63
    assert model.evicts, "no dirty victim was evicted"
    print(f"random traffic: 4000 requests, {len(model.misses)} misses, {len(model.evicts)} evicts")


def test_partial_stores_walk_a_beat():
    model = L2Model(memory_word)
    addr = address(3, 5, 7, 2)
    expected = memory_word(addr >> 6, 2)
    for byte in range(16):
        data = (0xA0 + byte) << (8 * byte)
        store(model, byte % 4, addr, data, 1 << byte)
        expected = merge(expected, data, 1 << byte)
    assert load(model, 0, addr).data == expected
    print("partial stores: 16 byte stores merged into one beat")


def test_misses_to_one_set():
    model = L2Model(memory_word)
    lines = [address(1, 6, tag) for tag in range(9)]
    for tag, addr in enumerate(lines):
        store(model, tag % 4, addr, tag + 1)
    for tag, addr in enumerate(lines):
        assert load(model, 0, addr).data == tag + 1
    evicted = {line for line, _ in model.evicts}
    assert len(evicted) >= 5
    for line, beats in model.evicts:
        assert beats[0] != 0
    print(f"one set: 9 dirty lines, {len(model.evicts)} evicts, data kept")


def test_replay_and_repair():
    model = L2Model(memory_word)
    addr = address(2, 4, 9, 1)
    load(model, 0, addr)

    # inject into copy A through a store drain
    assert not model.apb_write(0x100, 0x21)
    store(model, 0, addr, 0x1234)
    assert model.apb_read(0x100)[0] == 0x20

    response = load(model, 1, addr)
    assert response.data == 0x1234 and not response.error
    entry = model.apb_read(0x120)[0]
    assert entry == 1 | (1 << 1) | (0 << 3) | (4 << 5) | (2 << 11), hex(entry)
    assert model.apb_read(0x104)[0] == 1

    # repair clears the error
    model.write_repairs()
    load(model, 1, addr)
    assert model.apb_read(0x10C)[0] == 1
    print("replay: error in copy A logged once, repaired")


def test_repair_dropped_by_newer_store():
    model = L2Model(memory_word)
    addr = address(4, 10, 3, 0)
    load(model, 0, addr)
    model.apb_write(0x100, 0x41)
    store(model, 0, addr, 0x55)
    load(model, 0, addr)
    assert len(model.slices[4].repairs) == 1
    store(model, 2, addr, 0x66)
    assert not model.slices[4].repairs
    model.write_repairs()
    assert load(model, 3, addr).data == 0x66
    print("repair ordering: newer store drops the repair")


def test_tag_repair_dropped_by_refill():
    model = L2Model(memory_word)
    slice_number, set_number = 5, 20
    for tag in range(4):
        load(model, 0, address(slice_number, set_number, tag))

    # corrupt copy A's tag of the line made dirty
    model.apb_write(0x100, 0x55)
    store(model, 0, address(slice_number, set_number, 0), 5)
    assert load(model, 0, address(slice_number, set_number, 1)).error is False
    assert load(model, 0, address(slice_number, set_number, 0)).data == 5
    repairs = model.slices[slice_number].repairs
    assert len(repairs) == 1 and repairs[0].is_tag
    way = repairs[0].way
    for tag in range(4, 12):
        load(model, 0, address(slice_number, set_number, tag))
        if not model.slices[slice_number].repairs:
            break
    assert not model.slices[slice_number].repairs
    print(f"tag repair: dropped when way {way} was refilled")


def test_both_copies_bad():
    model = L2Model(memory_word)
    addr = address(6, 8, 1, 3)
    store(model, 0, addr, 0xBEEF)
    slice_number, set_number, beat, _ = split_address(addr)
    model.upset(slice_number, 0, set_number, 0, beat)
    model.upset(slice_number, 1, set_number, 0, beat)
    response = load(model, 0, addr)
    assert response.error
    assert store(model, 0, addr, 1).error
    model.upset(slice_number, 1, set_number, 0, beat)
    assert load(model, 0, addr).data == 0xBEEF
    assert model.apb_read(0x108)[0] == 2
    print("both copies bad: err returned, store not performed")


def test_errors_in_different_ways():
    model = L2Model(memory_word)
    slice_number, set_number, beat = 3, 12, 2
    lines = [address(slice_number, set_number, tag, beat) for tag in range(4)]
    expected = [load(model, 0, addr).data for addr in lines]

    # way 3 bad in copy A, which the even set reads, and way 1 bad in copy B
    model.upset(slice_number, 0, set_number, 3, beat)
    model.upset(slice_number, 1, set_number, 1, beat)

    # loads of ways 0 and 1 need only their own beat in copy A
    for way in (0, 1):
        response = load(model, 0, lines[way])
        assert response.data == expected[way] and not response.error
    assert not model.slices[slice_number].repairs
    assert model.apb_read(0x104)[0] == 2 and model.apb_read(0x108)[0] == 0

    # way 3 replays from copy B, whose error in way 1 leaves way 3 good
    response = load(model, 0, lines[3])
    assert response.data == expected[3] and not response.error
    assert model.apb_read(0x104)[0] == 4 and model.apb_read(0x108)[0] == 0

    # a store needs the whole row, which neither copy holds intact
    assert store(model, 0, lines[0], 7).error
    assert model.apb_read(0x108)[0] == 1
    print("errors in different ways of the two copies: loads answered, store refused")


def test_registers():
    model = L2Model(memory_word)
    assert model.apb_read(0x000) == (0x4E4C3201, False)
    assert model.apb_write(0x004, 0xCAFE) is False
    assert model.apb_read(0x004)[0] == 0xCAFE
    assert model.apb_read(0x114) == (0, True)
    assert model.apb_read(0x002) == (0, True)

    # fill the log past its end
    addr = address(0, 2, 0)
    load(model, 0, addr)
    for _ in range(9):
        model.upset(0, 0, 2, 0, 0)
        load(model, 0, addr)
        model.upset(0, 0, 2, 0, 0)
    assert model.apb_read(0x10C)[0] == 8 | (1 << 8)
    assert model.apb_read(0x104)[0] == 9
    model.apb_write(0x008, 1)
    assert model.registers.irq
    model.apb_write(0x110, 3)
    assert model.apb_read(0x10C)[0] == 0 and model.apb_read(0x104)[0] == 0
    assert not model.registers.irq

    # each reset alone
    model.apb_write(0x100, 0x31)
    model.hold_core_reset(True)
    assert model.apb_read(0x100) == (0, True)
    assert model.apb_read(0x00C)[0] & 1
    model.hold_core_reset(False)
    assert model.apb_read(0x100) == (0, False)
    assert model.apb_read(0x004)[0] == 0xCAFE
    model.apb_reset()
    assert model.apb_read(0x004)[0] == 0 and model.apb_read(0x008)[0] == 0
    print("registers: map, log overflow, counters, irq and resets")


def test_core_reset_loses_dirty_data():
    model = L2Model(memory_word)
    addr = address(7, 1, 2)
    store(model, 0, addr, 0x99)
    model.core_reset()
    assert load(model, 0, addr).data == memory_word(addr >> 6, 0)
    print("core reset: dirty data lost, memory image returned")


def test_port_order_to_one_beat():
    model = L2Model(memory_word)
    addr = address(1, 1, 1)
    model.submit(Request(0, 1, True, addr, 7))
    model.submit(Request(0, 2, False, addr))
    model.submit(Request(0, 3, False, address(2, 1, 1)))
    assert model.perform(0, 2).identifier == 3
    try:
        model.perform(0, 1)
    except ValueError:
        pass
    else:
        raise AssertionError("load overtook a store to its beat")
    assert model.perform(0).identifier == 1
    assert model.perform(0).data == 7
    print("port order: overtaking within one beat refused")


def test_revision_b_writes_repairs_ahead():
    slice_number = 2
    lines = [address(slice_number, 2 * index, 5, index % 4) for index in range(7)]
    found = {}
    for revision_b in (False, True):
        model = L2Model(memory_word, revision_b=revision_b)
        for addr in lines:
            load(model, 0, addr)

        # seven bad beats in copy A, found with no idle cycle between
        for addr in lines:
            _, set_number, beat, _ = split_address(addr)
            model.upset(slice_number, 0, set_number, 0, beat)
        for addr in lines:
            assert load(model, 1, addr).data == memory_word(addr >> 6, (addr >> 4) & 3)
        one_slice = model.slices[slice_number]
        queued = [repair.set_number for repair in one_slice.repairs]
        if revision_b:
            assert queued == [4, 6, 8, 10, 12], queued
            assert one_slice.ahead_writes == 2
        else:
            assert len(queued) == 7 and one_slice.ahead_writes == 0

        # look them up again before any idle cycle
        for addr in lines:
            assert load(model, 2, addr).data == memory_word(addr >> 6, (addr >> 4) & 3)
        found[revision_b] = model.apb_read(0x104)[0]
        model.write_repairs()
        for addr in lines:
            load(model, 3, addr)
        assert model.apb_read(0x104)[0] == found[revision_b]
    assert found == {False: 14, True: 12}, found
    print("revision B: the two oldest of seven repairs written ahead, two reports fewer")


def test_revision_b_keeps_results():
    generator = random.Random(5)
    pool = [address(generator.randrange(2), generator.randrange(8), generator.randrange(6),
                    generator.randrange(4)) for _ in range(40)]
    steps = []
    for step in range(3000):
        draw = generator.random()
        if draw < 0.01:
            steps.append(("idle",))
        elif draw < 0.15:
            slice_number, set_number, beat, _ = split_address(generator.choice(pool))
            kind = None if generator.random() < 0.2 else beat
            steps.append(("upset", slice_number, set_number & 1, set_number, generator.randrange(4), kind))
        elif draw < 0.5:
            steps.append(("store", generator.randrange(4), generator.choice(pool), generator.getrandbits(128),
                          generator.choice([0xFFFF, generator.getrandbits(16)])))
        else:
            steps.append(("load", generator.randrange(4), generator.choice(pool)))

    # run the same steps through both revisions
    results = {}
    for revision_b in (False, True):
        model = L2Model(memory_word, revision_b=revision_b)
        responses = []
        for step in steps:
            if step[0] == "idle":
                model.write_repairs()
            elif step[0] == "upset":
                model.upset(*step[1:])
            elif step[0] == "store":
                responses.append(store(model, step[1], step[2], step[3], step[4]))
            else:
                responses.append(load(model, step[1], step[2]))
            assert not revision_b or all(len(one.repairs) < 6 for one in model.slices)
        ahead = sum(one.ahead_writes for one in model.slices)
        results[revision_b] = (responses, model.apb_read(0x104)[0], ahead)
    assert results[False][0] == results[True][0], "responses differ between the revisions"
    assert results[True][1] <= results[False][1]
    assert results[True][2] > 0 and results[False][2] == 0
    print(f"revision B: same {len(results[True][0])} responses, {results[True][1]} reports against "
          f"{results[False][1]}, {results[True][2]} repairs written ahead")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
