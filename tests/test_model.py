# Reference model tests

import json
from pathlib import Path

import pytest

from model import gdr_model as gdr
from model.gdr_model import Access, Gustine, make_word, remove_duplicates

CASES = Path(__file__).parent / "cases"
D = gdr.CHAIN_DEPTH


def load(name):
    return json.loads((CASES / name).read_text())


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def distinct(count, chi=5):
    # Build tracks that match on one layer at most, so each needs its own stage
    # Layer i holds a + i * b modulo 31, a line that two different tracks cross once at most.
    tracks = []
    for n in range(count):
        a, b = n % 31, n // 31
        tracks.append(make_word([(a + i * b) % 31 + 1 for i in range(6)], chi, n))
    return tracks


def event(words, eoe_alone=False):
    cycles = [(1, 0, word) for word in words]
    if eoe_alone or not cycles:
        cycles.append((0, 1, 0))
    else:
        cycles[-1] = (1, 1, cycles[-1][2])
    return cycles


def started(depth=D):
    # Swallow the resynchronization event that follows every core reset
    block = Gustine(depth)
    block.run([event([], eoe_alone=True)] * gdr.SECTORS)
    return block


def send(block, sector, cycles, room=True):
    output = []
    for cycle in cycles:
        fitter = [(0, 0, 0)] * gdr.SECTORS
        fitter[sector] = cycle
        rooms = [room] * gdr.SECTORS
        output.extend(block.edge(fitter=fitter, room=rooms)[2])
    return output


def counts(block, sector):
    return block.sectors[sector].event_count, block.sectors[sector].overflow_count


# Track word fields

def test_fields_round_trip():
    word = make_word([1, 2, 3, 4, 5, 31], 9, 0x2ABCDEF1)
    assert gdr.stub_ids(word) == (1, 2, 3, 4, 5, 31)
    assert gdr.chi_square_bin(word) == 9
    assert gdr.parameters(word) == 0x2ABCDEF1
    assert word & 0x1F == 1
    assert (word >> 25) & 0x1F == 31
    assert (word >> 30) & 0xF == 9


def test_fields_reject_wide_values():
    with pytest.raises(ValueError):
        make_word([32, 0, 0, 0, 0, 0])
    with pytest.raises(ValueError):
        make_word([0] * 6, 16)
    with pytest.raises(ValueError):
        make_word([0] * 5)


def test_match_count_ignores_zero_stubs():
    a = make_word([0, 0, 0, 7, 8, 9])
    b = make_word([0, 0, 0, 7, 8, 1])
    assert gdr.match_count(a, b) == 2
    assert gdr.match_count(make_word([0] * 6), make_word([0] * 6)) == 0


@pytest.mark.parametrize("threshold, duplicate", [(2, True), (3, True), (4, False)])
def test_duplicate_at_threshold(threshold, duplicate):
    a = make_word([1, 2, 3, 4, 5, 6])
    b = make_word([1, 2, 3, 9, 9, 9])
    assert gdr.is_duplicate(a, b, threshold) is duplicate


# Chain cases from the table

CHAIN = load("chain.json")


@pytest.mark.parametrize("case", CHAIN["cases"], ids=[c["name"] for c in CHAIN["cases"]])
def test_chain_case(case):
    tracks = {name: make_word(t["stubs"], t["chi"], t.get("params", 0))
              for name, t in CHAIN["tracks"].items()}
    result = remove_duplicates([tracks[n] for n in case["event"]],
                               case["threshold"], case.get("depth", D))
    assert result.kept == [tracks[n] for n in case["kept"]]
    assert result.lost == case.get("lost", 0)


def test_chain_rejects_threshold_outside_range():
    for threshold in (0, 1, 5, 7):
        with pytest.raises(ValueError):
            remove_duplicates([], threshold)


def test_chain_exactly_full():
    words = distinct(D)
    result = remove_duplicates(words, 3)
    assert result.kept == words
    assert result.lost == 0


def test_chain_overflow_counts_each_lost_track():
    words = distinct(D + 5)
    result = remove_duplicates(words, 3)
    assert result.kept == words[:D]
    assert result.lost == 5


# Stream splitting cases

STREAMS = load("streams.json")


@pytest.mark.parametrize("case", STREAMS["cases"], ids=[c["name"] for c in STREAMS["cases"]])
def test_stream_case(case):
    events, open_words = gdr.split_events(case["cycles"])
    assert [e.words for e in events] == case["events"]
    assert open_words == case["open"]


def test_stream_records_eoe_encoding():
    events, _ = gdr.split_events([(1, 1, 1), (1, 0, 2), (0, 1, 0), (0, 1, 0)])
    assert [(e.words, e.eoe_with_word) for e in events] == [([1], True), ([2], False), ([], False)]


# Output of one sector

@pytest.mark.parametrize("kept", [1, 2, 3, D])
def test_one_out_last_per_event(kept):
    block = started()
    words = distinct(kept)

    # Add a duplicate of every kept track to the event
    words = words + [w | (9 << 30) for w in words]
    output = send(block, 2, event(words))

    assert [o.data for o in output] == words[:kept]
    assert [o.last for o in output] == [False] * (kept - 1) + [True]
    assert {(o.sector, o.event) for o in output} == {(2, 0)}


def test_eoe_alone_gives_same_output():
    words = distinct(3)
    with_word = send(started(), 0, event(words))
    alone = send(started(), 0, event(words, eoe_alone=True) + [(0, 0, 0)])
    assert with_word == alone


def test_parameters_carried_unchanged():
    block = started()
    word = make_word([1, 2, 3, 4, 5, 6], 3, 0x3FFFFFFF)
    output = send(block, 1, event([word]))
    assert output[0].data == word
    assert gdr.parameters(output[0].data) == 0x3FFFFFFF


def test_empty_event_counts_without_output():
    block = started()
    assert send(block, 0, [(0, 1, 0)]) == []
    assert counts(block, 0) == (1, 0)
    assert block.sectors[0].event_number == 1


def test_truncation_after_128_words():
    block = started()
    first = make_word([1, 2, 3, 4, 5, 6], 5)
    late = make_word([7, 8, 9, 10, 11, 12], 0)

    # Fill 128 words with duplicates, then send two distinct tracks that must not arrive
    output = send(block, 3, event([first] * gdr.EVENT_WORDS + [late, late]))

    assert [o.data for o in output] == [first]
    assert output[0].last
    assert counts(block, 3) == (1, 2)


def test_truncation_keeps_128th_word():
    block = started()
    filler = make_word([1, 2, 3, 4, 5, 6], 5)
    last = make_word([7, 8, 9, 10, 11, 12], 5)
    output = send(block, 0, event([filler] * 127 + [last]))
    assert [o.data for o in output] == [filler, last]
    assert counts(block, 0) == (1, 0)


def test_chain_overflow_counted_per_sector():
    block = started()
    output = send(block, 1, event(distinct(D + 3)))
    assert len(output) == D
    assert counts(block, 1) == (1, 3)
    assert counts(block, 0) == (0, 0)


def test_dropped_event_counts_words_and_advances_number():
    block = started()
    send(block, 0, event(distinct(2)))
    assert send(block, 0, event(distinct(5)), room=False) == []
    output = send(block, 0, event(distinct(1)))
    assert [o.event for o in output] == [2]
    assert counts(block, 0) == (3, 5)


def test_disabled_sector_drops_events():
    block = started()
    block.write_register(gdr.SECTOR_ENABLE, 0b1101)
    assert send(block, 1, event(distinct(4))) == []
    assert counts(block, 1) == (1, 4)
    output = send(block, 0, event(distinct(1)))
    assert output[0].event == 0


def test_event_numbers_show_gaps():
    block = started()
    numbers = []
    numbers += [o.event for o in send(block, 2, event(distinct(1)))]
    send(block, 2, [(0, 1, 0)])
    send(block, 2, event(distinct(3)), room=False)
    numbers += [o.event for o in send(block, 2, event(distinct(1)))]
    assert numbers == [0, 3]
    assert counts(block, 2) == (4, 3)


def test_event_number_wraps_at_256():
    block = started()
    for _ in range(256):
        send(block, 0, [(0, 1, 0)])
    output = send(block, 0, event(distinct(1)))
    assert output[0].event == 0
    assert counts(block, 0) == (257, 0)


def test_counters_wrap_at_32_bits():
    block = started()
    block.sectors[0].event_count = gdr.MASK32
    block.sectors[0].overflow_count = gdr.MASK32
    send(block, 0, event(distinct(1)), room=False)
    assert counts(block, 0) == (0, 0)


def test_sectors_keep_own_event_numbers():
    block = started()
    send(block, 0, [(0, 1, 0)] * 3)
    streams = [event([w]) for w in distinct(4)]
    output = block.run(streams)
    assert [(o.sector, o.event) for o in output] == [(0, 3), (1, 0), (2, 0), (3, 0)]


# Admission

def test_admission_sampled_at_first_word():
    block = started()
    words = distinct(3)

    # Send the first word with room, then the rest while the buffer is short
    output = send(block, 0, event(words)[:1])
    output += send(block, 0, event(words)[1:], room=False)
    assert [o.data for o in output] == words


def test_enable_write_during_event_has_no_effect():
    block = started()
    words = distinct(3)
    cycles = event(words)
    send(block, 0, cycles[:1])
    block.write_register(gdr.SECTOR_ENABLE, 0)
    output = send(block, 0, cycles[1:])
    assert [o.data for o in output] == words
    assert send(block, 0, event(words)) == []


def test_enable_write_seen_from_next_edge():
    block = started()
    fitter = [(1, 1, distinct(1)[0])] + [(0, 0, 0)] * 3
    _, response, output = block.edge(fitter=fitter, write=Access(gdr.SECTOR_ENABLE, 0))
    assert response == gdr.OKAY
    assert len(output) == 1
    assert block.sector_enable == 0


def test_threshold_copy_per_event():
    block = started()
    a = make_word([1, 2, 3, 4, 5, 6])
    b = make_word([1, 2, 3, 9, 9, 9])
    assert len(send(block, 0, event([a, b]))) == 1
    block.write_register(gdr.THRESHOLD, 4)
    assert len(send(block, 0, event([a, b]))) == 2


def test_threshold_override_keeps_replay_copy():
    block = started()
    a = make_word([1, 2, 3, 4, 5, 6])
    b = make_word([1, 2, 3, 9, 9, 9])
    send(block, 0, [(1, 0, a)])
    block.write_register(gdr.THRESHOLD, 4)
    fitter = [(1, 1, b)] + [(0, 0, 0)] * 3
    assert len(block.edge(fitter=fitter, threshold=3)[2]) == 1


# Resets

def test_power_up_drops_first_event():
    block = Gustine()
    assert send(block, 0, event(distinct(4))) == []
    assert counts(block, 0) == (0, 4)
    output = send(block, 0, event(distinct(1)))
    assert output[0].event == 0
    assert counts(block, 0) == (1, 4)


def test_core_reset_mid_event_drops_tail():
    block = started()
    send(block, 0, event(distinct(2)))
    send(block, 0, [(1, 0, w) for w in distinct(20)])
    block.write_register(gdr.THRESHOLD, 4)

    block.core_reset()
    assert counts(block, 0) == (0, 0)
    assert block.threshold == 4

    # Send the tail of the cut event, then a whole one
    assert send(block, 0, event(distinct(6))) == []
    assert counts(block, 0) == (0, 6)
    output = send(block, 0, event(distinct(2)))
    assert [o.event for o in output] == [0, 0]
    assert counts(block, 0) == (1, 6)


def test_core_reset_with_lone_eoe_resync():
    block = started()
    block.core_reset()
    assert send(block, 0, [(0, 1, 0)]) == []
    assert counts(block, 0) == (0, 0)
    assert send(block, 0, [(0, 1, 0)]) == []
    assert counts(block, 0) == (1, 0)


def test_register_reset_keeps_counters():
    block = started()
    send(block, 0, event(distinct(D + 1)))
    block.write_register(gdr.THRESHOLD, 2)
    block.write_register(gdr.SECTOR_ENABLE, 1)
    block.register_reset()
    assert block.read_register(gdr.THRESHOLD) == (3, gdr.OKAY)
    assert block.read_register(gdr.SECTOR_ENABLE) == (0xF, gdr.OKAY)
    assert counts(block, 0) == (1, 1)


# Registers

REGISTERS = load("registers.json")


def test_register_steps():
    block = Gustine()
    for index, step in enumerate(REGISTERS["steps"]):
        if step[0] == "r":
            _, offset, data, response = step
            got = block.read_register(number(offset))
            assert got == (number(data), response), f"step {index}: {step}"
        else:
            _, offset, data, wstrb, response = step
            got = block.write_register(number(offset), number(data), number(wstrb))
            assert got == response, f"step {index}: {step}"


def test_chain_depth_register_follows_depth():
    assert Gustine(24).read_register(gdr.CHAIN_DEPTH_REG) == (24, gdr.OKAY)


def test_read_only_write_changes_nothing():
    block = started()
    send(block, 2, event(distinct(D + 2)))
    for offset in (0x08, 0x18, 0x28):
        assert block.write_register(offset, 0, 0xF) == gdr.SLVERR
    assert counts(block, 2) == (1, 2)
    assert block.read_register(0x18) == (1, gdr.OKAY)
    assert block.read_register(0x28) == (2, gdr.OKAY)


def test_counter_clear_by_bit():
    block = started()
    for sector in range(gdr.SECTORS):
        send(block, sector, event(distinct(D + 1)))
    assert block.write_register(gdr.COUNTER_CLEAR, 0b0101) == gdr.OKAY
    assert [counts(block, k) for k in range(4)] == [(0, 0), (1, 1), (0, 0), (1, 1)]


def test_counter_clear_needs_byte_zero():
    block = started()
    send(block, 0, event(distinct(D + 1)))
    assert block.write_register(gdr.COUNTER_CLEAR, 0xF, 0xE) == gdr.OKAY
    assert counts(block, 0) == (1, 1)


def test_counter_clear_leaves_event_number():
    block = started()
    send(block, 0, [(0, 1, 0)] * 2)
    block.write_register(gdr.COUNTER_CLEAR, 1)
    output = send(block, 0, event(distinct(1)))
    assert output[0].event == 2
    assert counts(block, 0) == (1, 0)


# Requests that meet at one edge

def test_write_and_read_same_register():
    block = started()
    read, response, _ = block.edge(read=gdr.THRESHOLD, write=Access(gdr.THRESHOLD, 4))
    assert read == (3, gdr.OKAY)
    assert response == gdr.OKAY
    assert block.read_register(gdr.THRESHOLD) == (4, gdr.OKAY)


def test_clear_loses_increment_of_same_edge():
    block = started()
    send(block, 0, event(distinct(1)))

    # End an empty event and a dropped word at the edge that clears
    fitter = [(1, 1, 0)] + [(0, 0, 0)] * 3
    read, response, _ = block.edge(fitter=fitter, room=[False] * 4,
                                   read=gdr.EVENT_COUNT, write=Access(gdr.COUNTER_CLEAR, 1))
    assert read == (1, gdr.OKAY)
    assert response == gdr.OKAY
    assert counts(block, 0) == (0, 0)

    send(block, 0, event(distinct(2)), room=False)
    assert counts(block, 0) == (1, 2)


def test_clear_spares_other_sectors_increment():
    block = started()
    fitter = [(0, 1, 0), (0, 1, 0), (0, 0, 0), (0, 0, 0)]
    block.edge(fitter=fitter, write=Access(gdr.COUNTER_CLEAR, 0b0001))
    assert counts(block, 0) == (0, 0)
    assert counts(block, 1) == (1, 0)


def test_read_and_increment_same_edge():
    block = started()
    fitter = [(0, 0, 0), (0, 0, 0), (0, 0, 0), (1, 1, 0)]
    read, _, _ = block.edge(fitter=fitter, room=[False] * 4,
                            read=gdr.OVERFLOW_COUNT + 12)
    assert read == (0, gdr.OKAY)
    assert block.read_register(gdr.OVERFLOW_COUNT + 12) == (1, gdr.OKAY)
    assert block.read_register(gdr.EVENT_COUNT + 12) == (1, gdr.OKAY)


def test_failed_write_at_edge_changes_nothing():
    block = started()
    read, response, _ = block.edge(read=gdr.THRESHOLD, write=Access(gdr.THRESHOLD, 6))
    assert response == gdr.SLVERR
    assert block.threshold == 3
    assert block.edge(write=Access(0x40, 1))[1] == gdr.SLVERR
