import struct

from dre_model import (BEAT_BYTES, BLOCK_BYTES, BLOCK_HEADER_BYTES, CONTEXT_BYTES, LANE_COUNT,
                       RECORD_HEADER_BYTES, SEQUENCE_HEADER_BYTES, crc32, pad8)

LITERAL_LIMIT = 255
MATCH_LIMIT = 255
MINIMUM_MATCH = 16       # shorter matches are sent as literals
ALIGN_BYTES = 16         # a run cut into pieces is cut on whole ops
HASH_BYTES = 4
CHAIN_DEPTH = 48


class Capture:
    """One captured frame with its absolute stamp."""

    def __init__(self, stamp, flow, flags, frame):
        self.stamp = stamp
        self.flow = flow
        self.flags = flags
        self.frame = frame


# RECORDS

def record_size(capture):
    return RECORD_HEADER_BYTES + pad8(len(capture.frame))


def records(captures, base_stamp):
    """Decoded data of one block. Every context starts cleared."""
    contexts = {}
    stamp = base_stamp
    data = bytearray()
    for capture in captures:
        frame = capture.frame
        context = contexts.get(capture.flow, bytes(CONTEXT_BYTES))
        coded = bytes(a ^ b for a, b in zip(frame[:CONTEXT_BYTES], context)) + frame[CONTEXT_BYTES:]
        contexts[capture.flow] = frame[:CONTEXT_BYTES]
        delta = (capture.stamp - stamp) & 0xFFFFFFFFFFFFFFFF
        if delta >> 32:
            raise ValueError("stamp delta %d does not fit 32 bits" % delta)
        stamp = capture.stamp
        data += struct.pack("<HBBI", len(frame), capture.flow, capture.flags, delta)
        data += coded + bytes(pad8(len(frame)) - len(frame))
    return bytes(data)


# LZ PARSE

def match_length(data, source, target, limit):
    length = 0
    while length + 16 <= limit and data[source + length:source + length + 16] == data[target + length:target + length + 16]:
        length += 16
    while length < limit and data[source + length] == data[target + length]:
        length += 1
    return length


def split_sequence(literals, length, offset):
    """Sequences for a literal run and the match after it, within the field limits."""
    sequences = []
    piece = LITERAL_LIMIT // ALIGN_BYTES * ALIGN_BYTES
    while len(literals) > LITERAL_LIMIT:
        sequences.append((literals[:piece], 0, 0))
        literals = literals[piece:]
    while length > MATCH_LIMIT:
        # end the piece on a whole op so that no op is left part empty
        piece = (len(literals) + MATCH_LIMIT) // ALIGN_BYTES * ALIGN_BYTES - len(literals)
        sequences.append((literals, piece, offset))
        literals = b""
        length -= piece
    if literals or length:
        sequences.append((literals, length, offset if length else 0))
    return sequences


def parse(data, minimum=None):
    """Greedy longest match against the block so far, nearest source on a tie."""
    minimum = minimum or MINIMUM_MATCH
    chains = {}
    sequences = []
    literal_start = 0
    position = 0
    size = len(data)

    def insert(index):
        if index + HASH_BYTES <= size:
            chains.setdefault(data[index:index + HASH_BYTES], []).append(index)

    while position < size:
        best_length = 0
        best_offset = 0
        if position + minimum <= size:
            candidates = chains.get(data[position:position + HASH_BYTES], ())
            for source in reversed(candidates[-CHAIN_DEPTH:]):
                length = match_length(data, source, position, size - position)
                if length > best_length:
                    best_length = length
                    best_offset = position - source
                if position + length == size:
                    break
        if best_length >= minimum:
            sequences += split_sequence(data[literal_start:position], best_length, best_offset)
            for index in range(position, position + best_length):
                insert(index)
            position += best_length
            literal_start = position
        else:
            insert(position)
            position += 1
    if literal_start < size:
        sequences += split_sequence(data[literal_start:], 0, 0)
    return sequences


# BLOCKS

class EncodedBlock:
    def __init__(self, seq, stamp, decoded, sequences, captures=()):
        self.seq = seq & 0xFFFFFFFF
        self.stamp = stamp & 0xFFFFFFFFFFFFFFFF
        self.decoded = decoded
        self.sequences = sequences
        self.captures = list(captures)
        self.crc = crc32(decoded)
        self.decoded_length = len(decoded)
        self.compressed_length = None
        self.expected_status = 0
        self.record_error = False

    def body(self):
        data = bytearray()
        for literals, length, offset in self.sequences:
            data += struct.pack("<BBH", len(literals), length, offset) + literals
        return bytes(data)

    def natural_length(self):
        return BLOCK_HEADER_BYTES + len(self.body())

    def compressed(self):
        body = self.body()
        length = self.compressed_length
        if length is None:
            length = BLOCK_HEADER_BYTES + len(body)
        header = struct.pack("<IHHIIQQ", self.seq, self.decoded_length, length, self.crc, 0, self.stamp, 0)
        return header + body

    def beats(self, gap=0, tail_gap=0, tail_beats=1):
        """Beats of the block; the first waits gap idle cycles, each of the last tail_beats tail_gap."""
        data = self.compressed()
        beats = []
        count = -(-len(data) // BEAT_BYTES)
        for start in range(0, len(data), BEAT_BYTES):
            chunk = data[start:start + BEAT_BYTES]
            last = 1 if start + BEAT_BYTES >= len(data) else 0
            wait = gap if start == 0 else tail_gap if start // BEAT_BYTES >= count - tail_beats else 0
            beats.append((wait, self.seq % LANE_COUNT, last, (1 << len(chunk)) - 1, chunk))
        return beats


def encode_block(seq, stamp, captures):
    decoded = records(captures, stamp)
    return EncodedBlock(seq, stamp, decoded, parse(decoded), captures)


def pack(captures, first_seq, base_stamp, records_per_block=None):
    """Blocks of whole records, at most BLOCK_BYTES decoded and compressed, numbered from first_seq."""
    blocks = []
    index = 0
    seq = first_seq
    stamp = base_stamp
    while index < len(captures):
        count = 0
        size = 0
        while index + count < len(captures) and size + record_size(captures[index + count]) <= BLOCK_BYTES:
            if records_per_block is not None and count == records_per_block:
                break
            size += record_size(captures[index + count])
            count += 1
        if count == 0:
            raise ValueError("record larger than a block")
        while True:
            block = encode_block(seq, stamp, captures[index:index + count])
            if block.natural_length() <= BLOCK_BYTES:
                break
            count -= 1
        blocks.append(block)
        stamp = captures[index + count - 1].stamp
        index += count
        seq += 1
    return blocks


# ERROR INJECTION

def with_wrong_crc(block):
    block.crc ^= 0x00010000
    block.expected_status = 1
    return block


def with_bad_offset(block):
    """Points one mid-block match past the bytes decoded so far."""
    position = 0
    candidates = []
    for index, (literals, length, offset) in enumerate(block.sequences):
        position += len(literals)
        if length:
            candidates.append((index, position))
        position += length
    index, position = candidates[len(candidates) // 2]
    literals, length, _ = block.sequences[index]
    block.sequences[index] = (literals, length, position + 1)
    block.expected_status = 2
    return block


def with_long_match(block):
    """Adds a match that runs past decoded_length."""
    block.sequences.append((b"", 16, 8))
    block.expected_status = 3
    return block


def with_offset_then_long_match(block):
    """An offset error in mid-block, and a match past decoded_length at the end."""
    with_bad_offset(block)
    return with_long_match(block)


def with_offset_then_short_header(block):
    """An offset error in the first match, and decoded_length cut so that the next sequence runs past it."""
    count = 0
    for index, (literals, length, offset) in enumerate(block.sequences):
        if length and index + 1 < len(block.sequences):
            block.sequences[index] = (literals, length, count + len(literals) + 1)
            count += len(literals) + length
            following = len(block.sequences[index + 1][0]) + block.sequences[index + 1][1]
            if pad8(count) >= count + following or pad8(count) < 8:
                raise ValueError("block %d: no room for a short decoded_length" % block.seq)
            block.decoded_length = pad8(count)
            block.expected_status = 3
            return block
        count += len(literals) + length
    raise ValueError("block %d has no match to corrupt" % block.seq)


def with_offset_then_short_tail(block):
    with_bad_offset(block)
    return with_short_tail(block)


def with_odd_length(block):
    """Four more literal bytes, so decoded_length is no multiple of 8 while the CRC matches."""
    decoded = block.decoded + bytes(4)
    rebuilt = EncodedBlock(block.seq, block.stamp, decoded, parse(decoded), block.captures)
    rebuilt.expected_status = 3
    return rebuilt


def with_short_tail(block):
    """Claims one beat more than the DMA sends, so tlast comes early."""
    block.compressed_length = block.natural_length() + BEAT_BYTES
    if block.compressed_length > BLOCK_BYTES:
        raise ValueError("block too long for a short tail")
    block.expected_status = 3
    return block


def with_bad_record(block, record, field):
    """Corrupts one record header before coding, so the lane sees a good block."""
    data = bytearray(block.decoded)
    position = 0
    for _ in range(record):
        length = struct.unpack_from("<H", data, position)[0]
        position += RECORD_HEADER_BYTES + pad8(length)
    if field == "length":
        struct.pack_into("<H", data, position, 2100)
    elif field == "flow":
        data[position + 2] |= 0x80
    elif field == "flags":
        data[position + 3] |= 0x04
    decoded = bytes(data)
    rebuilt = EncodedBlock(block.seq, block.stamp, decoded, parse(decoded), block.captures)
    rebuilt.record_error = True
    rebuilt.bad_record = record
    return rebuilt


# DIRECTED SEQUENCES

def expand(sequences):
    data = bytearray()
    for literals, length, offset in sequences:
        data += literals
        if length and not 1 <= offset <= len(data):
            raise ValueError("offset %d at %d" % (offset, len(data)))
        for _ in range(length):
            data.append(data[-offset])
    return bytes(data)


def directed_block(seq, stamp, sequences):
    return EncodedBlock(seq, stamp, expand(sequences), list(sequences))
