#!/usr/bin/env python3
import argparse
import os
import random
import struct
import sys

import dre_encoder
import dre_model
import workload as traffic
from dre_encoder import Capture, directed_block, pack
from workload import STAMP_BASE, build_frame, capture, flow_number

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


# CASES

@case
def smoke():
    captures = capture(1, seed=1, error_period=5)
    return pack(captures, 0, STAMP_BASE, records_per_block=3), 0


@case
def workload():
    return traffic.workload_blocks(0), 0


@case
def small():
    """Back-to-back 64-byte frames at 400 Gb/s line rate, stamps at 1 ns."""
    captures = []
    for number in range(4 * 56):
        index = number % 5
        stamp = STAMP_BASE + (number + 1) * 176 // 100
        captures.append(Capture(stamp, flow_number(index), 0, build_frame(index, 64, number // 5)))
    return pack(captures, 0x10, STAMP_BASE), 0x10


@case
def contexts():
    rng = random.Random(7)
    flows = (0, 7, 64, 127)
    numbers = [0] * 4
    captures = []
    stamp = STAMP_BASE
    for block in range(3):
        for _ in range(12):
            which = rng.randrange(4)
            length = rng.choice((64, 64, 128, 576))
            stamp += traffic.wire_time(length) + rng.randint(0, 16)
            frame = build_frame(which + 4, length, numbers[which])
            captures.append(Capture(stamp, flows[which], 0, frame))
            numbers[which] += 1
    blocks = pack(captures, 0x20, STAMP_BASE, records_per_block=12)

    # A last block whose first record is bad, so nothing but its start
    # clears the contexts that the register port reads after the case.
    tail = captures[-2:]
    bad = dre_encoder.encode_block(0x23, tail[0].stamp, tail)
    blocks.append(dre_encoder.with_bad_record(bad, 0, "length"))
    return blocks, 0x20


@case
def idle():
    """Four blocks, one a lane, whose stamps lie 50,000 ns past the stamp base."""
    base = STAMP_BASE + 50000
    captures = []
    stamp = base
    for number in range(12):
        index = 8 + number % 3
        length = (64, 576, 64, 1500, 64)[number % 5]
        stamp += traffic.wire_time(length) + 3
        captures.append(Capture(stamp, flow_number(index), 0, build_frame(index, length, number)))
    blocks = pack(captures, 0x30, base, records_per_block=3)

    # Each block starts with 40 empty sequences, whose walk gives the copy
    # engine no op, and reaches its lane after the lane has gone idle. The
    # lane must keep its clock on for the parser alone.
    for block in blocks:
        block.sequences = [(b"", 0, 0)] * 40 + block.sequences
    blocks[1].gap = 2000
    blocks[2].gap = 500
    blocks[3].gap = 500
    return blocks, 0x30


@case
def errors():
    captures = capture(24, seed=3, error_period=11)
    blocks = pack(captures, 100, STAMP_BASE)
    by_seq = {block.seq: block for block in blocks}
    stream = []
    for block in blocks:
        seq = block.seq
        if seq == 104:
            block = dre_encoder.with_wrong_crc(block)
        elif seq == 107:
            block = dre_encoder.with_bad_offset(block)
        elif seq == 110:
            block = dre_encoder.with_long_match(block)
        elif seq == 113:
            block = dre_encoder.with_short_tail(block)
        elif seq == 116:
            continue
        elif seq == 118:
            # the last four beats arrive 300 cycles apart, so the header walk
            # after the offset error waits for input
            block = dre_encoder.with_offset_then_long_match(block)
            block.tail_gap = 300
            block.tail_beats = 4
        elif seq == 119:
            block = dre_encoder.with_bad_record(block, 2, "length")
        elif seq == 122:
            block = dre_encoder.with_bad_record(block, 1, "flow")
        elif seq == 123:
            block = dre_encoder.with_offset_then_long_match(block)
        elif seq == 124:
            block = dre_encoder.with_offset_then_short_header(block)
        elif seq == 125:
            block = dre_encoder.with_offset_then_short_tail(block)
        elif seq == 126:
            block = dre_encoder.with_bad_record(block, 0, "flow")
        elif seq == 127:
            block = dre_encoder.with_bad_record(block, 0, "length")
        elif seq == 128:
            block = dre_encoder.with_odd_length(block)
        stream.append(block)
        if seq == 121:
            stale = dre_encoder.EncodedBlock(117, by_seq[117].stamp, by_seq[117].decoded,
                                             list(by_seq[117].sequences), by_seq[117].captures)
            stale.stale = True
            stream.append(stale)
    if max(block.seq for block in stream) < 129:
        raise ValueError("errors case too short")
    return stream, 100


@case
def lengths():
    """Decoded lengths ending at every 8-byte step of the last row, and the limits."""
    rng = random.Random(11)
    first = 0xFFFFFFF8
    blocks = []
    seq = first
    stamp = STAMP_BASE
    numbers = [0] * 32

    def frames(total, literal_only=False):
        nonlocal stamp
        captures = []
        while total:
            if total <= 2056:
                packet = total - 8 - rng.randrange(0, 8) if total >= 48 else total - 8
            else:
                packet = rng.randint(32, min(2048, total - 48))
            packet = max(packet, 32)
            index = rng.randrange(3) if literal_only is False else rng.randrange(32)
            stamp += traffic.wire_time(packet) + rng.randint(0, 8)
            captures.append(Capture(stamp, flow_number(index), 0, build_frame(index, packet, numbers[index])))
            numbers[index] += 1
            total -= 8 + dre_model.pad8(packet)
        return captures

    totals = [40, 48, 56, 64, 72, 80, 88, 96]
    totals += [64 * rows + residue for rows, residue in zip((16, 24, 32, 40, 48, 56, 60, 62), range(8, 72, 8))]
    totals += [4096]
    for total in totals:
        base = stamp
        block = dre_encoder.encode_block(seq, base, frames(total))
        if block.natural_length() > dre_model.BLOCK_BYTES:
            raise ValueError("block of %d bytes does not fit" % total)
        blocks.append(block)
        seq = (seq + 1) & 0xFFFFFFFF

    # all literals, so the compressed block is exactly 4,096 bytes
    base = stamp
    captures = frames(4000, literal_only=True)
    decoded = dre_encoder.records(captures, base)
    sequences = [(decoded[start:start + 255], 0, 0) for start in range(0, len(decoded), 255)]
    block = dre_encoder.EncodedBlock(seq, base, decoded, sequences, captures)
    if block.natural_length() != 4096:
        raise ValueError("literal block is %d bytes" % block.natural_length())
    blocks.append(block)
    seq = (seq + 1) & 0xFFFFFFFF

    # smallest block: a 32-byte packet from two literals, 38 bytes compressed
    base = stamp
    block = directed_block(seq, base, [(bytes([0x20, 0x00]), 38, 2)])
    blocks.append(block)
    seq = (seq + 1) & 0xFFFFFFFF
    return blocks, first


@case
def records():
    """Frames of 32 to 63 bytes, records that end past their block, and bad headers in a last row."""
    rng = random.Random(13)
    first = 0x50
    blocks = []
    seq = first
    stamp = STAMP_BASE
    numbers = [0] * 32

    def frames(lengths):
        nonlocal stamp
        captures = []
        for length in lengths:
            index = 12 + rng.randrange(6)
            stamp += traffic.wire_time(length) + rng.randint(0, 4)
            captures.append(Capture(stamp, flow_number(index), rng.randrange(2) if length < 48 else 0,
                                    build_frame(index, length, numbers[index])))
            numbers[index] += 1
        return captures

    # short frames, often two headers in one row
    for count in range(17, 25):
        base = stamp
        blocks.append(dre_encoder.encode_block(seq, base, frames([rng.randint(32, 63) for _ in range(count)])))
        seq += 1

    # The last record claims more bytes than its block holds. The longer frames
    # are caught by the aligner in a later beat, the shorter ones in their first
    # beat or, with the header in the last row, by the walker.
    for last, extra in ((576, 64), (200, 300), (1500, 8), (130, 24), (72, 40), (40, 16),
                        (48, 56), (56, 8), (64, 1000), (100, 72)):
        base = stamp
        lengths = [rng.choice((64, 128, 576)) for _ in range(rng.randint(1, 4))] + [last]
        blocks.append(with_long_record(dre_encoder.encode_block(seq, base, frames(lengths)), extra))
        seq += 1

    # bad fields in a header in the block's last row
    for field in ("flow", "flags", "length"):
        base = stamp
        lengths = [rng.choice((64, 576)) for _ in range(3)] + [rng.randint(32, 40)]
        blocks.append(dre_encoder.with_bad_record(dre_encoder.encode_block(seq, base, frames(lengths)), 3, field))
        seq += 1

    # a good block after the bad ones, to show that they leave nothing behind
    base = stamp
    blocks.append(dre_encoder.encode_block(seq, base, frames([64, 40, 576, 33])))
    return blocks, first


@case
def overruns():
    """Records past their block's end whose packet has a beat that ends exactly at that end."""
    first = 228
    blocks = []
    seq = first
    stamp = STAMP_BASE
    numbers = [0] * 32

    def frames(plan):
        nonlocal stamp
        captures = []
        for length, flow in plan:
            index = flow % 32
            stamp += traffic.wire_time(length) + 3
            captures.append(Capture(stamp, flow, 0, build_frame(index, length, numbers[index])))
            numbers[index] += 1
        return captures

    # Each bad block is followed by a good one, which goes to the next lane.
    # The entries give the records before the bad one, the bad record's frame
    # and claimed length, and where its packet starts and the block ends.
    plan = [
        ([(64, 20), (168, 21)], (256, 41), 399, 256, 512),   # word 0 of row 4, the fourth beat ends there
        ([(200, 22), (224, 23)], (64, 43), 65, 448, 512),    # word 0 of the last row, the first beat
        ([(100, 24), (152, 25)], (192, 44), 300, 280, 472),  # word 3, the third beat, in its second row
        ([(120, 26), (280, 27)], (64, 45), 150, 424, 488),   # word 5, the first beat, in its second row
        ([(64, 28), (160, 29)], (128, 46), 129, 248, 376),   # word 7, the second beat, one byte claimed past it
    ]
    following = [[(182, 42)], [(576, 30), (64, 31)], [(128, 33), (40, 34)], [(1500, 35)], [(64, 36), (200, 37)]]

    base = stamp
    blocks.append(dre_encoder.encode_block(seq, base, frames([(64, 38), (576, 39)])))
    seq += 1
    for (before, (length, flow), claimed, start, end), after in zip(plan, following):
        base = stamp
        block = dre_encoder.encode_block(seq, base, frames(before + [(length, flow)]))
        block = with_long_record(block, claimed - length)
        packet = sum(8 + dre_model.pad8(frame) for frame, _ in before) + dre_model.RECORD_HEADER_BYTES
        if packet != start or block.decoded_length != end or packet + length != end:
            raise ValueError("block %d: packet at %d ending at %d, planned %d and %d"
                             % (seq, packet, block.decoded_length, start, end))
        if (end - start) % dre_model.BEAT_BYTES != 0 or claimed <= end - start:
            raise ValueError("block %d: no beat of the packet ends at the block's end" % seq)
        blocks.append(block)
        seq += 1
        base = stamp
        blocks.append(dre_encoder.encode_block(seq, base, frames(after)))
        seq += 1
    return blocks, first


def with_long_record(block, extra):
    """Makes the last record's length field claim `extra` bytes more than the block holds."""
    data = bytearray(block.decoded)
    position = 0
    index = 0
    while True:
        length = struct.unpack_from("<H", data, position)[0]
        following = position + dre_model.RECORD_HEADER_BYTES + dre_model.pad8(length)
        if following >= len(data):
            break
        position = following
        index += 1
    claimed = length + extra
    if claimed > dre_model.PACKET_MAX:
        raise ValueError("block %d: a claimed length of %d is out of range" % (block.seq, claimed))
    struct.pack_into("<H", data, position, claimed)
    decoded = bytes(data)
    rebuilt = dre_encoder.EncodedBlock(block.seq, block.stamp, decoded, dre_encoder.parse(decoded), block.captures)
    rebuilt.record_error = True
    rebuilt.bad_record = index
    return rebuilt


@case
def history():
    """Short sequences of 3 to 7 bytes, then a match at every offset from 1 to 80."""
    rng = random.Random(5)
    plans = [
        [(offset, rng.randint(8, 48)) for offset in range(1, 81)],
        [(offset, rng.randint(8, 48)) for offset in range(80, 0, -1)],
        [(offset, rng.randint(100, 255)) for offset in range(1, 33)],
    ]
    blocks = []
    seq = 0x40
    stamp = STAMP_BASE
    flows = iter(range(40, 128))
    for plan in plans:
        while plan:
            sequences = []
            start_stamp = stamp
            length = 0
            record = 0
            pending = b""
            while plan and record < 2:
                prelude = bytes(rng.randrange(256) for _ in range(88))
                body = [(prelude, 0, 0)]
                written = 8 + len(prelude)
                while plan and written < 1700:
                    for _ in range(rng.randint(2, 4)):
                        total = rng.randint(3, 7)
                        if rng.random() < 0.3:
                            body.append((bytes(rng.randrange(256) for _ in range(total)), 0, 0))
                        else:
                            count = rng.randint(0, total - 3)
                            body.append((bytes(rng.randrange(256) for _ in range(count)), total - count,
                                         rng.randint(1, min(64, length + written))))
                        written += total
                    offset, match = plan.pop(0)
                    count = rng.randint(0, 3)
                    body.append((bytes(rng.randrange(256) for _ in range(count)), match, offset))
                    written += count + match
                packet = written - 8
                delta = traffic.wire_time(packet) + 5
                stamp += delta
                header = (packet.to_bytes(2, "little") + bytes([next(flows), 0]) + delta.to_bytes(4, "little"))
                first = pending + header + body[0][0]
                sequences.append((first, 0, 0))
                sequences += body[1:]
                pending = bytes(dre_model.pad8(packet) - packet)
                length += 8 + dre_model.pad8(packet)
                record += 1
            if pending:
                sequences.append((pending, 0, 0))
            block = directed_block(seq, start_stamp, fold_literals(sequences))
            blocks.append(block)
            seq += 1

    # Pairs of short sequences in one write, the second matching back into the
    # first's bytes. These are not folded, so a literal run can stand alone.
    for _ in range(2):
        sequences = []
        start_stamp = stamp
        length = 0
        for record in range(2):
            body = [(bytes(rng.randrange(256) for _ in range(40)), 0, 0)]
            written = 40
            while written < 1400:
                literal_a = rng.randint(1, 12)
                match_a = rng.choice((0, 0, rng.randint(1, 4)))
                literal_b = rng.randint(0, 3)
                room = 16 - literal_a - match_a - literal_b
                if room < 1:
                    continue
                offset_b = rng.randint(literal_b + 1, literal_a + match_a + literal_b)
                body.append((bytes(rng.randrange(256) for _ in range(literal_a)), match_a,
                             rng.randint(1, written) if match_a else 0))
                body.append((bytes(rng.randrange(256) for _ in range(literal_b)), rng.randint(1, room), offset_b))
                written += literal_a + match_a + literal_b + body[-1][1]
                if rng.random() < 0.5:
                    filler = rng.randint(1, 15)
                    body.append((bytes(rng.randrange(256) for _ in range(filler)), 0, 0))
                    written += filler
            delta = traffic.wire_time(written) + 5
            stamp += delta
            header = written.to_bytes(2, "little") + bytes([next(flows), 0]) + delta.to_bytes(4, "little")
            padding = bytes(dre_model.pad8(written) - written)
            sequences.append((header + body[0][0], 0, 0))
            sequences += body[1:]
            sequences.append((padding, 0, 0) if padding else (b"", 0, 0))
            length += 8 + dre_model.pad8(written)
        sequences = [sequence for sequence in sequences if sequence[0] or sequence[1]]
        blocks.append(directed_block(seq, start_stamp, sequences))
        seq += 1

    # Second sequences of a write whose match runs 14 or 15 bytes at an offset
    # of 2 to 12, so the repeat of match B reaches its 14th byte. A 16-byte
    # literal run fills the write ahead of each pair, so the pair starts a write.
    # The block must go to lane 0, because the lane's sign-off configuration
    # checks that instance.
    shapes = [
        (2, 0, 0, 14),
        (1, 0, 1, 14),
        (1, 0, 0, 15),
        (1, 1, 0, 14),
    ]
    start_stamp = stamp
    body = [(bytes(rng.randrange(256) for _ in range(40)), 0, 0)]
    written = 40
    starts = []
    for literal_a, match_a, literal_b, match_b in shapes:
        for offset_b in range(2, 13):
            fresh = bytes(rng.sample(range(256), 16 + literal_a + literal_b))
            body.append((fresh[:16], 0, 0))
            written += 16
            starts.append(written)

            # The 14th byte of match B must differ from the first byte of its pattern.
            for offset_a in (range(written, 0, -1) if match_a else [0]):
                trial = body + [(fresh[16:16 + literal_a], match_a, offset_a),
                                (fresh[16 + literal_a:], match_b, offset_b)]
                data = dre_encoder.expand(trial)
                if data[13 - match_b] != data[-match_b - offset_b]:
                    break
            else:
                raise ValueError("no pair for offset %d" % offset_b)
            body = trial
            written += literal_a + match_a + literal_b + match_b

    delta = traffic.wire_time(written) + 5
    stamp += delta
    header = written.to_bytes(2, "little") + bytes([next(flows), 0]) + delta.to_bytes(4, "little")
    padding = bytes(dre_model.pad8(written) - written)
    sequences = [(header + body[0][0], 0, 0)] + body[1:] + ([(padding, 0, 0)] if padding else [])
    ops = dre_model.schedule_ops([len(literals) + length for literals, length, _ in sequences])
    for position in starts:
        if [dre_model.RECORD_HEADER_BYTES + position, 16] not in ops:
            raise ValueError("the pair at %d does not fill one write" % position)
    if seq % 4 != 0:
        raise ValueError("block %d does not go to lane 0" % seq)
    blocks.append(directed_block(seq, start_stamp, sequences))
    return blocks, 0x40


def fold_literals(sequences):
    """Joins literal-only sequences into the next sequence's literals where the field allows."""
    folded = []
    pending = b""
    for literals, length, offset in sequences:
        literals = pending + literals
        pending = b""
        if length == 0:
            pending = literals
            continue
        while len(literals) > 255:
            folded.append((literals[:240], 0, 0))
            literals = literals[240:]
        folded.append((literals, length, offset))
    while pending:
        folded.append((pending[:240], 0, 0))
        pending = pending[240:]
    return folded


# WRITING

def beats_of(blocks):
    beats = []
    for block in blocks:
        beats += block.beats(getattr(block, "gap", 0), getattr(block, "tail_gap", 0), getattr(block, "tail_beats", 1))
    return beats


def check_against_captures(name, blocks, result):
    """Every drained block must give back its captured frames, and every block its planned status."""
    for block, decoded in zip(blocks, result.blocks):
        status = decoded.status & 0x3
        if status != block.expected_status:
            raise ValueError("%s: block %d decodes with status %d, expected %d"
                             % (name, block.seq, status, block.expected_status))
        if bool(decoded.status & dre_model.STATUS_STALE) != getattr(block, "stale", False):
            raise ValueError("%s: block %d stale flag differs" % (name, block.seq))
        if not block.captures or decoded.status & 0x13:
            continue
        captures = block.captures[:block.bad_record] if block.record_error else block.captures
        expected = [(capture.stamp, capture.flow, capture.flags, capture.frame) for capture in captures]
        produced = [(packet.stamp, packet.flow, packet.flags, packet.data) for packet in decoded.packets]
        if expected != produced:
            raise ValueError("%s: block %d does not give back its captured frames" % (name, block.seq))


def write_case(name, blocks, expected_seq):
    for block in blocks:
        if block.natural_length() > dre_model.BLOCK_BYTES or block.decoded_length > dre_model.BLOCK_BYTES:
            raise ValueError("%s: block %d is too long" % (name, block.seq))
    beats = beats_of(blocks)
    result = dre_model.run(beats, expected_seq)
    check_against_captures(name, blocks, result)
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    files = {"dma.hex": dre_model.dma_lines(beats)}
    files.update(dre_model.expected_files(result))
    for file_name, lines in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    counters = result.counters
    print("%-9s %3d blocks %5d beats %7d B decoded %4d packets %5d MAC beats" % (
        name, counters["blocks"], counters["dma_beats"], counters["decoded_bytes"],
        counters["packets"], counters["mac_beats"]))
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        function = CASES.get(name)
        if function is None:
            print("unknown case %s" % name)
            return 1
        blocks, expected_seq = function()
        write_case(name, blocks, expected_seq)
    return 0


if __name__ == "__main__":
    sys.exit(main())
