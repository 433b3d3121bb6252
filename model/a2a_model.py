"""Reference model of a2a_seq at its ports, one collective at a time."""

from dataclasses import dataclass, field

WORD_BYTES = 32
GRANULE_BYTES = 16
STAGING_BYTES = 16384
MAX_PEERS = 1024

ERROR_NONE = 0
ERROR_BAD_DESCRIPTOR = 1
ERROR_BAD_HEADER = 2
ERROR_BAD_LENGTH = 3
ERROR_ABORTED = 4
ERROR_RESET = 5

# register field widths
PEERS_MASK = (1 << 11) - 1
RANK_MASK = (1 << 10) - 1
BLOCK_BYTES_MASK = (1 << 14) - 1
COLL_ID_MASK = (1 << 16) - 1


@dataclass(frozen=True)
class Descriptor:
    peers: int
    rank: int
    block_bytes: int
    coll_id: int

    @classmethod
    def from_registers(cls, peers, rank, block_bytes, coll_id):
        """Keeps only the bits that the PEERS, RANK, BLOCK_BYTES and COLL_ID fields hold."""
        return cls(peers & PEERS_MASK, rank & RANK_MASK,
                   block_bytes & BLOCK_BYTES_MASK, coll_id & COLL_ID_MASK)

    @property
    def rounds(self):
        return (self.peers - 1).bit_length()

    @property
    def words(self):
        return ceil_div(self.peers * self.block_bytes, WORD_BYTES)

    def check(self):
        accepted = (2 <= self.peers <= MAX_PEERS
                    and self.rank < self.peers
                    and self.block_bytes > 0
                    and self.block_bytes % GRANULE_BYTES == 0
                    and self.peers * self.block_bytes <= STAGING_BYTES)
        return ERROR_NONE if accepted else ERROR_BAD_DESCRIPTOR

    def send_peer(self, k):
        return (self.rank + (1 << k)) % self.peers

    def receive_peer(self, k):
        return (self.rank - (1 << k)) % self.peers

    def sent_indices(self, k):
        return [i for i in range(self.peers) if i >> k & 1]

    def data_beats(self, k):
        return ceil_div(len(self.sent_indices(k)) * self.block_bytes, WORD_BYTES)


@dataclass(frozen=True)
class Header:
    dest: int
    source: int
    round: int
    coll_id: int
    beats: int

    @property
    def word(self):
        return (self.dest | self.source << 16 | self.round << 32
                | self.coll_id << 48 | self.beats << 64)

    @classmethod
    def from_word(cls, word):
        return cls(dest=word & 0x3FF,
                   source=word >> 16 & 0x3FF,
                   round=word >> 32 & 0xF,
                   coll_id=word >> 48 & 0xFFFF,
                   beats=word >> 64 & 0xFFFF)


@dataclass(frozen=True)
class Beat:
    data: int
    header: bool = False
    last: bool = False


@dataclass
class Message:
    header: Header
    data: list

    @property
    def beats(self):
        """The message as net_tx shows it: header beat, then data beats with last on the final one."""
        out = [Beat(self.header.word, header=True)]
        for position, word in enumerate(self.data):
            out.append(Beat(word, last=position == len(self.data) - 1))
        return out


@dataclass
class Outcome:
    error: int = ERROR_NONE
    messages: list = field(default_factory=list)
    host_out: list = field(default_factory=list)


def ceil_div(a, b):
    return -(-a // b)


def pack(data, words):
    """Bytes to 256-bit words, little-endian, zero padded to the given count."""
    data = bytes(data).ljust(words * WORD_BYTES, b"\0")
    return [int.from_bytes(data[w * WORD_BYTES:(w + 1) * WORD_BYTES], "little")
            for w in range(words)]


def unpack(words, length):
    data = b"".join(word.to_bytes(WORD_BYTES, "little") for word in words)
    return data[:length]


class NetRxPort:
    """Message boundaries at net_rx, kept across collectives and cleared by a reset.

    A message whose first beat was taken is taken up to its last beat, even
    after its collective stopped. After a reset, data beats are dropped until
    the first header beat, since the NIC may still offer the rest of a message
    that the reset cut off.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.discarding = True
        self.in_message = False

    def drain(self, beats):
        """Drops the rest of a begun message and returns the beats after its last one."""
        beats = list(beats)
        while self.in_message and beats:
            self.in_message = not beats.pop(0).last
        return beats

    def take(self, beats):
        """Returns the beats that reach the checks, after any drain and discard."""
        kept = []
        for beat in self.drain(beats):
            if self.discarding and not beat.header:
                continue
            if beat.header:
                self.discarding = False
            kept.append(beat)
        return kept

    def taken(self, beats, used):
        """Marks the first used beats as taken; a stop drains the rest of the message."""
        for beat in list(beats)[:used]:
            self.in_message = not beat.last
        return self.drain(list(beats)[used:])


class Collective:
    """One collective as the block runs it, driven round by round."""

    def __init__(self, descriptor):
        self.descriptor = descriptor
        self.error = descriptor.check()
        self.blocks = None
        self.round = 0
        self.used = 0

    def ingress(self, stream):
        """Takes the host_in stream (bytes, at least P x B) and places block j at index (j - R) mod P."""
        d = self.descriptor
        if self.error:
            return
        stream = bytes(stream)
        if len(stream) < d.peers * d.block_bytes:
            raise ValueError("host stream shorter than P x B")
        host_blocks = [stream[j * d.block_bytes:(j + 1) * d.block_bytes] for j in range(d.peers)]
        self.blocks = [host_blocks[(i + d.rank) % d.peers] for i in range(d.peers)]

    def message_out(self):
        d = self.descriptor
        k = self.round
        indices = d.sent_indices(k)
        payload = b"".join(self.blocks[i] for i in indices)
        header = Header(dest=d.send_peer(k), source=d.rank, round=k,
                        coll_id=d.coll_id, beats=d.data_beats(k))
        return Message(header, pack(payload, header.beats))

    def receive(self, beats):
        """Takes the net_rx beats of the current round, up to the first last beat; returns the error code."""
        d = self.descriptor
        k = self.round
        beats = list(beats)
        expected = Header(dest=d.rank, source=d.receive_peer(k), round=k,
                          coll_id=d.coll_id, beats=d.data_beats(k))

        # header beat
        self.used = 1
        if not beats or not beats[0].header or beats[0].last:
            return self.stop(ERROR_BAD_LENGTH)
        if Header.from_word(beats[0].data) != expected:
            return self.stop(ERROR_BAD_HEADER)

        # data beats
        data = []
        for beat in beats[1:]:
            self.used += 1
            if beat.header:
                return self.stop(ERROR_BAD_LENGTH)
            data.append(beat.data)
            final = len(data) == expected.beats
            if beat.last != final:
                return self.stop(ERROR_BAD_LENGTH)
            if final:
                break
        if len(data) < expected.beats:
            raise ValueError("message ended before its last beat was offered")

        # replace the sent indices with the arrivals
        payload = unpack(data, len(d.sent_indices(k)) * d.block_bytes)
        for position, i in enumerate(d.sent_indices(k)):
            self.blocks[i] = payload[position * d.block_bytes:(position + 1) * d.block_bytes]
        self.round += 1
        return ERROR_NONE

    def stop(self, error):
        self.error = error
        return error

    def egress(self):
        """host_out words with last, blocks in source rank order from index (R - s) mod P."""
        d = self.descriptor
        stream = b"".join(self.blocks[(d.rank - s) % d.peers] for s in range(d.peers))
        words = pack(stream, d.words)
        return [(word, position == len(words) - 1) for position, word in enumerate(words)]


def run(descriptor, host_in, arrivals, port=None):
    """Runs one collective at one rank.

    arrivals holds, for each round, the list of beats offered on net_rx. The
    message of a round is given in full even when that round then stops on an
    error, although the port may complete it with zero data beats. A port
    carries the message boundaries over from earlier collectives and resets;
    without one, the collective starts clean.
    """
    collective = Collective(descriptor)
    outcome = Outcome(error=collective.error)
    if outcome.error:
        return outcome
    collective.ingress(host_in)
    for k in range(descriptor.rounds):
        outcome.messages.append(collective.message_out())
        beats = arrivals[k] if port is None else port.take(arrivals[k])
        outcome.error = collective.receive(beats)
        if port is not None:
            port.taken(beats, collective.used)
        if outcome.error:
            return outcome
    outcome.host_out = collective.egress()
    return outcome


def nic_messages(beats):
    """Whole messages as the NIC takes them from net_tx.

    A header beat always begins a new message, so a message that a reset cut
    off before its last beat is dropped when the next header arrives.
    """
    messages = []
    current = None
    for beat in beats:
        if beat.header:
            current = [beat]
        elif current is not None:
            current.append(beat)
        if current is not None and beat.last:
            messages.append(current)
            current = None
    return messages


def run_system(descriptors, host_inputs):
    """Runs P ranks against each other and returns each rank's host_out words."""
    collectives = [Collective(d) for d in descriptors]
    for collective, stream in zip(collectives, host_inputs):
        if collective.error:
            raise ValueError("descriptor refused")
        collective.ingress(stream)
    for k in range(descriptors[0].rounds):
        messages = [c.message_out() for c in collectives]
        for message in messages:
            error = collectives[message.header.dest].receive(message.beats)
            if error:
                raise ValueError(f"rank {message.header.dest} stopped with error {error}")
    return [c.egress() for c in collectives]
