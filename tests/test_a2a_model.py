import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from a2a_model import (  # noqa: E402
    ERROR_BAD_DESCRIPTOR, ERROR_BAD_HEADER, ERROR_BAD_LENGTH, ERROR_NONE,
    Beat, Descriptor, Header, NetRxPort, nic_messages, pack, run, run_system, unpack,
)

COLL_ID = 0x1234


def block(source, dest, size):
    """Block that rank source sends to rank dest; every byte names the pair."""
    return bytes((source * 37 + dest * 11 + b) & 0xFF for b in range(size))


def host_stream(rank, peers, size):
    return b"".join(block(rank, dest, size) for dest in range(peers))


def message(dest, source, k, blocks, size, coll_id=COLL_ID):
    """Hand-built net_rx message carrying the given (source, dest) blocks."""
    payload = b"".join(block(s, d, size) for s, d in blocks)
    data = pack(payload, -(-len(payload) // 32))
    header = Header(dest=dest, source=source, round=k, coll_id=coll_id, beats=len(data))
    beats = [Beat(header.word, header=True)]
    beats += [Beat(word, last=i == len(data) - 1) for i, word in enumerate(data)]
    return beats


def payload_of(msg, size, count):
    return unpack(msg.data, size * count)


# Example of the interface document: P = 4, R = 1, B = 16

def test_example_p4_rank1():
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    arrivals = [
        message(1, 0, 0, [(0, 1), (0, 3)], 16),
        message(1, 3, 1, [(3, 1), (2, 1)], 16),
    ]
    out = run(d, host_stream(1, 4, 16), arrivals)
    assert out.error == ERROR_NONE

    # round 0: indices 1 and 3 to rank 2
    first = out.messages[0]
    assert first.header == Header(dest=2, source=1, round=0, coll_id=COLL_ID, beats=1)
    assert first.header.word == 0x0001_1234_0000_0001_0002
    assert payload_of(first, 16, 2) == block(1, 2, 16) + block(1, 0, 16)

    # round 1: indices 2 and 3 to rank 3, index 3 now holding rank 0's block
    second = out.messages[1]
    assert second.header == Header(dest=3, source=1, round=1, coll_id=COLL_ID, beats=1)
    assert payload_of(second, 16, 2) == block(1, 3, 16) + block(0, 3, 16)

    # host_out: sources 0, 1, 2, 3 from indices 1, 0, 3, 2
    assert [last for _, last in out.host_out] == [False, True]
    expected = b"".join(block(s, 1, 16) for s in range(4))
    assert unpack([w for w, _ in out.host_out], 64) == expected


def test_beats_as_sent():
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    out = run(d, host_stream(1, 4, 16), [message(1, 0, 0, [(0, 1), (0, 3)], 16),
                                         message(1, 3, 1, [(3, 1), (2, 1)], 16)])
    beats = out.messages[0].beats
    assert [(b.header, b.last) for b in beats] == [(True, False), (False, True)]
    assert beats[1].data == int.from_bytes(block(1, 2, 16) + block(1, 0, 16), "little")


# P = 2, one round

@pytest.mark.parametrize("size,beats,words", [(16, 1, 1), (48, 2, 3)])
def test_p2(size, beats, words):
    d = Descriptor(peers=2, rank=0, block_bytes=size, coll_id=7)
    out = run(d, host_stream(0, 2, size), [message(0, 1, 0, [(1, 0)], size, coll_id=7)])
    assert out.error == ERROR_NONE
    assert out.messages[0].header == Header(dest=1, source=0, round=0, coll_id=7, beats=beats)
    assert unpack(out.messages[0].data, beats * 32) == block(0, 1, size).ljust(beats * 32, b"\0")
    assert len(out.host_out) == words
    data = unpack([w for w, _ in out.host_out], words * 32)
    assert data == (block(0, 0, size) + block(1, 0, size)).ljust(words * 32, b"\0")


# P = 3, 16 B: every rank worked by hand

P3_OUT = {0: [(0, 1), (0, 2)], 1: [(1, 2), (1, 0)], 2: [(2, 0), (2, 1)]}
P3_IN = {0: [(2, 0), (1, 0)], 1: [(0, 1), (2, 1)], 2: [(1, 2), (0, 2)]}


@pytest.mark.parametrize("rank", [0, 1, 2])
def test_p3_16_bytes(rank):
    d = Descriptor(peers=3, rank=rank, block_bytes=16, coll_id=COLL_ID)
    arrivals = [message(rank, (rank - 1) % 3, 0, [P3_IN[rank][0]], 16),
                message(rank, (rank - 2) % 3, 1, [P3_IN[rank][1]], 16)]
    out = run(d, host_stream(rank, 3, 16), arrivals)
    assert out.error == ERROR_NONE
    for k in range(2):
        msg = out.messages[k]
        assert msg.header == Header(dest=(rank + (1 << k)) % 3, source=rank, round=k,
                                    coll_id=COLL_ID, beats=1)
        assert payload_of(msg, 16, 1) == block(*P3_OUT[rank][k], 16)
        assert msg.data[0] >> (8 * 16) == 0
    assert len(out.host_out) == 2
    assert [last for _, last in out.host_out] == [False, True]
    data = unpack([w for w, _ in out.host_out], 64)
    assert data == b"".join(block(s, rank, 16) for s in range(3)) + bytes(16)


def test_ingress_ignores_bytes_past_the_blocks():
    d = Descriptor(peers=3, rank=0, block_bytes=16, coll_id=COLL_ID)
    arrivals = [message(0, 2, 0, [(2, 0)], 16), message(0, 1, 1, [(1, 0)], 16)]
    clean = run(d, host_stream(0, 3, 16), arrivals)
    dirty = run(d, host_stream(0, 3, 16) + b"\xff" * 16, arrivals)
    assert clean.host_out == dirty.host_out
    assert clean.host_out[-1][0] >> 128 == 0


# Full systems: every rank ends with the block that each source sent it

@pytest.mark.parametrize("peers,size", [
    (2, 16), (3, 48), (4, 16), (5, 16), (6, 80), (7, 16),
    (8, 32), (9, 48), (13, 48), (16, 64), (33, 16), (64, 256),
])
def test_system(peers, size):
    descriptors = [Descriptor(peers, r, size, COLL_ID) for r in range(peers)]
    outputs = run_system(descriptors, [host_stream(r, peers, size) for r in range(peers)])
    words = -(-peers * size // 32)
    for rank, host_out in enumerate(outputs):
        assert len(host_out) == words
        assert [last for _, last in host_out] == [False] * (words - 1) + [True]
        expected = b"".join(block(s, rank, size) for s in range(peers))
        assert unpack([w for w, _ in host_out], words * 32) == expected.ljust(words * 32, b"\0")


@pytest.mark.parametrize("peers,k,count", [(5, 0, 2), (5, 1, 2), (5, 2, 1), (6, 2, 2), (1024, 9, 512)])
def test_sent_block_count(peers, k, count):
    assert len(Descriptor(peers, 0, 16, 0).sent_indices(k)) == count


# Descriptor checks

@pytest.mark.parametrize("peers,rank,size,error", [
    (2, 0, 16, ERROR_NONE),
    (1024, 1023, 16, ERROR_NONE),
    (2, 1, 8192, ERROR_NONE),
    (4, 0, 48, ERROR_NONE),
    (1, 0, 16, ERROR_BAD_DESCRIPTOR),
    (0, 0, 16, ERROR_BAD_DESCRIPTOR),
    (1025, 0, 16, ERROR_BAD_DESCRIPTOR),
    (4, 4, 16, ERROR_BAD_DESCRIPTOR),
    (4, 0, 0, ERROR_BAD_DESCRIPTOR),
    (4, 0, 8, ERROR_BAD_DESCRIPTOR),
    (4, 0, 24, ERROR_BAD_DESCRIPTOR),
    (1024, 0, 32, ERROR_BAD_DESCRIPTOR),
    (2, 0, 8208, ERROR_BAD_DESCRIPTOR),
])
def test_descriptor_check(peers, rank, size, error):
    d = Descriptor(peers, rank, size, 0)
    assert d.check() == error
    if error:
        out = run(d, bytes(peers * size), [])
        assert out.error == error
        assert out.messages == [] and out.host_out == []


def test_register_fields_truncate():
    assert Descriptor.from_registers(2048 + 4, 1, 16, 0x1_0005).peers == 4
    assert Descriptor.from_registers(2048, 0, 16, 0).check() == ERROR_BAD_DESCRIPTOR
    assert Descriptor.from_registers(4, 1024 + 1, 16, 0).rank == 1
    assert Descriptor.from_registers(4, 0, 16384 + 16, 0).block_bytes == 16


# Bad headers and lengths at P = 4, R = 1, B = 16, round 0 from rank 0

def good_round0():
    return message(1, 0, 0, [(0, 1), (0, 3)], 16)


def replace_header(original, **fields):
    header = Header.from_word(original[0].data)
    values = dict(dest=header.dest, source=header.source, round=header.round,
                  coll_id=header.coll_id, beats=header.beats)
    values.update(fields)
    return [Beat(Header(**values).word, header=True)] + original[1:]


def run_round0(beats, size=16):
    d = Descriptor(peers=4, rank=1, block_bytes=size, coll_id=COLL_ID)
    return run(d, host_stream(1, 4, size), [beats, message(1, 3, 1, [(3, 1), (2, 1)], size)])


@pytest.mark.parametrize("field,value", [
    ("dest", 2), ("source", 2), ("round", 1), ("coll_id", COLL_ID + 1), ("beats", 2),
])
def test_bad_header(field, value):
    out = run_round0(replace_header(good_round0(), **{field: value}))
    assert out.error == ERROR_BAD_HEADER
    assert len(out.messages) == 1 and out.host_out == []


def test_data_beat_in_place_of_header():
    out = run_round0(good_round0()[1:])
    assert out.error == ERROR_BAD_LENGTH


def two_beat_round0():
    return message(1, 0, 0, [(0, 1), (0, 3)], 32)


def test_two_beat_message_is_good():
    assert run_round0(two_beat_round0(), size=32).error == ERROR_NONE


def test_last_too_early():
    beats = two_beat_round0()
    beats[1] = Beat(beats[1].data, last=True)
    assert run_round0(beats, size=32).error == ERROR_BAD_LENGTH


def test_no_last_on_final_beat():
    beats = two_beat_round0()
    beats[2] = Beat(beats[2].data, last=False)
    beats.append(Beat(0, last=True))
    assert run_round0(beats, size=32).error == ERROR_BAD_LENGTH


def test_header_inside_message():
    beats = two_beat_round0()
    beats.insert(2, beats[0])
    assert run_round0(beats, size=32).error == ERROR_BAD_LENGTH


def test_last_on_header_beat():
    beats = good_round0()
    beats[0] = Beat(beats[0].data, header=True, last=True)
    assert run_round0(beats).error == ERROR_BAD_LENGTH


def test_bad_header_in_round1():
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    out = run(d, host_stream(1, 4, 16), [good_round0(), message(1, 2, 1, [(3, 1), (2, 1)], 16)])
    assert out.error == ERROR_BAD_HEADER
    assert len(out.messages) == 2


# Message boundaries across resets and stops, P = 4, R = 1, B = 16

def stale_beats(count):
    """Data beats left from a message that a reset or a stop cut off."""
    return [Beat(0x5A00 + i, last=i == count - 1) for i in range(count)]


def test_remnant_after_reset_is_dropped():
    port = NetRxPort()
    port.reset()
    out = run_round0(stale_beats(156) + good_round0(), size=16)
    assert out.error == ERROR_BAD_LENGTH
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    out = run(d, host_stream(1, 4, 16), [stale_beats(156) + good_round0(),
                                         message(1, 3, 1, [(3, 1), (2, 1)], 16)], port)
    assert out.error == ERROR_NONE
    expected = b"".join(block(s, 1, 16) for s in range(4))
    assert unpack([w for w, _ in out.host_out], 64) == expected


def test_remnant_without_last_is_dropped():
    port = NetRxPort()
    port.reset()
    beats = [Beat(7), Beat(8)] + good_round0()
    assert port.take(beats) == good_round0()


def test_discard_ends_at_the_first_header():
    port = NetRxPort()
    port.reset()
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    round1 = message(1, 3, 1, [(3, 1), (2, 1)], 16)
    out = run(d, host_stream(1, 4, 16), [good_round0(), round1[1:]], port)
    assert out.error == ERROR_BAD_LENGTH
    assert not port.discarding


def test_data_first_in_a_later_collective_is_an_error():
    port = NetRxPort()
    port.reset()
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    round1 = message(1, 3, 1, [(3, 1), (2, 1)], 16)
    assert run(d, host_stream(1, 4, 16), [good_round0(), round1], port).error == ERROR_NONE
    assert run(d, host_stream(1, 4, 16), [good_round0()[1:], round1], port).error == ERROR_BAD_LENGTH


def test_header_with_last_after_reset_is_an_error():
    port = NetRxPort()
    port.reset()
    beats = good_round0()
    beats[0] = Beat(beats[0].data, header=True, last=True)
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    out = run(d, host_stream(1, 4, 16), [stale_beats(3) + beats], port)
    assert out.error == ERROR_BAD_LENGTH
    assert not port.discarding


def test_drain_carries_into_the_next_collective():
    """An abort after 100 of 257 beats; the other 157 come with the next window shown."""
    port = NetRxPort()
    port.reset()
    cut = [Beat(Header(1, 0, 0, 0x77, 256).word, header=True)] + stale_beats(256)
    assert port.take(cut[:101]) == cut[:101]
    port.taken(cut[:101], 101)
    assert port.in_message
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    out = run(d, host_stream(1, 4, 16), [cut[101:] + good_round0(),
                                         message(1, 3, 1, [(3, 1), (2, 1)], 16)], port)
    assert out.error == ERROR_NONE
    assert not port.in_message


def test_drain_after_an_error_holds_headers():
    """A header inside the rest of a drained message is drained with it."""
    port = NetRxPort()
    port.reset()
    bad = replace_header(two_beat_round0(), source=2)
    d = Descriptor(peers=4, rank=1, block_bytes=32, coll_id=COLL_ID)
    out = run(d, host_stream(1, 4, 32), [bad[:2]], port)
    assert out.error == ERROR_BAD_HEADER
    assert port.in_message
    assert port.take([bad[0], Beat(1, last=True)] + good_round0()) == good_round0()


def test_reset_ends_a_drain():
    port = NetRxPort()
    port.reset()
    cut = [Beat(Header(1, 0, 0, 0x77, 256).word, header=True)] + stale_beats(256)
    port.taken(port.take(cut[:50]), 50)
    port.reset()
    assert port.take(cut[50:] + good_round0()) == good_round0()


def test_nic_drops_a_message_cut_by_a_reset():
    d = Descriptor(peers=4, rank=1, block_bytes=16, coll_id=COLL_ID)
    out = run(d, host_stream(1, 4, 16), [good_round0(), message(1, 3, 1, [(3, 1), (2, 1)], 16)])
    first, second = (m.beats for m in out.messages)
    cut = [Beat(Header(2, 1, 0, 0x77, 256).word, header=True)] + [Beat(i) for i in range(100)]
    assert nic_messages(cut + first + second) == [first, second]
