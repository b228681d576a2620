#!/usr/bin/env python3
import argparse
import os
import struct
import sys

LANE_COUNT = 4
LANE_BYTES = 16
BLOCK_BYTES = 4096
BLOCK_HEADER_BYTES = 32
SEQUENCE_HEADER_BYTES = 4
BEAT_BYTES = 64
RECORD_HEADER_BYTES = 8
CONTEXT_BYTES = 32
FLOW_COUNT = 128
PACKET_MIN = 32
PACKET_MAX = 2048

RESULT_GOOD = 0
RESULT_CRC = 1
RESULT_OFFSET = 2
RESULT_LENGTH = 3

# blocks.hex status bits above the lane result
STATUS_STALE = 0x10
STATUS_RECORD_ERROR = 0x20

SUMMARY_NAMES = (
    "dma_beats", "mac_beats", "packets", "decoded_bytes",
    "COUNT_BLOCKS", "COUNT_CRC_ERRORS", "COUNT_OFFSET_ERRORS",
    "COUNT_LENGTH_ERRORS", "COUNT_STALE", "COUNT_LOST",
    "COUNT_RECORD_ERRORS", "EXPECTED_SEQ", "blocks",
)


# CRC-32 (IEEE 802.3, reflected)

def _crc_table():
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data, crc=0):
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def pad8(length):
    return (length + 7) & ~7


# OP SCHEDULE

def schedule_ops(lengths, width=LANE_BYTES):
    """Ops of one block as [first decoded byte, byte count], by the lane's op rule."""
    ops = []
    position = 0
    index = 0
    while index < len(lengths):
        length = lengths[index]
        index += 1
        if length == 0:
            continue
        count = -(-length // width)
        for part in range(count - 1):
            ops.append([position + part * width, width])
        tail = length - (count - 1) * width
        op = [position + (count - 1) * width, tail]
        position += length
        if index < len(lengths) and tail + lengths[index] <= width:
            op[1] += lengths[index]
            position += lengths[index]
            index += 1
        ops.append(op)
    return ops


# BLOCK DECODE

class Block:
    def __init__(self, lane, data, beats):
        self.lane = lane
        self.data = data
        self.beats = beats
        self.seq = 0
        self.decoded_length = 0
        self.compressed_length = 0
        self.crc = 0
        self.stamp = 0
        self.status = RESULT_GOOD
        self.decoded = b""
        self.sequences = []
        self.packets = []


def decode_block(block):
    data = block.data
    header = data[:BLOCK_HEADER_BYTES].ljust(BLOCK_HEADER_BYTES, b"\0")
    block.seq, block.decoded_length, block.compressed_length, block.crc = struct.unpack_from("<IHHI", header, 0)
    block.stamp = struct.unpack_from("<Q", header, 16)[0]

    # header range and the beat that carries the last byte
    decoded_length = block.decoded_length
    compressed_length = block.compressed_length
    if not (8 <= decoded_length <= BLOCK_BYTES and decoded_length % 8 == 0):
        block.status = RESULT_LENGTH
        return block
    if not (BLOCK_HEADER_BYTES + SEQUENCE_HEADER_BYTES <= compressed_length <= BLOCK_BYTES):
        block.status = RESULT_LENGTH
        return block
    tail_error = -(-compressed_length // BEAT_BYTES) != block.beats or compressed_length > len(data)

    # sequences; after an offset error the headers are still walked, so that a
    # later length error gives the higher code, as the lane's parser does
    output = bytearray()
    count = 0
    position = BLOCK_HEADER_BYTES
    parse_error = RESULT_GOOD
    end = min(compressed_length, len(data))
    while position < compressed_length:
        if position + SEQUENCE_HEADER_BYTES > end:
            parse_error = RESULT_LENGTH
            break
        literal_length, match_length, offset = struct.unpack_from("<BBH", data, position)
        position += SEQUENCE_HEADER_BYTES
        if position + literal_length > end or count + literal_length + match_length > decoded_length:
            parse_error = RESULT_LENGTH
            break
        if parse_error == RESULT_GOOD and match_length and (offset == 0 or offset > count + literal_length):
            parse_error = RESULT_OFFSET
        count += literal_length + match_length
        if parse_error == RESULT_GOOD:
            output += data[position:position + literal_length]
            for _ in range(match_length):
                output.append(output[-offset])
            block.sequences.append((literal_length, match_length, offset))
        position += literal_length
    if parse_error != RESULT_LENGTH and count != decoded_length:
        parse_error = RESULT_LENGTH

    status = parse_error
    if tail_error:
        status = RESULT_LENGTH
    if status == RESULT_GOOD and crc32(output) != block.crc:
        status = RESULT_CRC
    block.status = status
    block.decoded = bytes(output)
    return block


# DMA BEATS

def split_blocks(beats):
    """Blocks per lane, in each lane's order, and all blocks in DMA order of their last beat."""
    pending = [[] for _ in range(LANE_COUNT)]
    lanes = [[] for _ in range(LANE_COUNT)]
    order = []
    for gap, lane, last, keep, data in beats:
        pending[lane].append((keep, data))
        if last:
            payload = bytearray()
            for beat_keep, beat_data in pending[lane]:
                count = bin(beat_keep).count("1")
                payload += beat_data[:count]
            block = Block(lane, bytes(payload), len(pending[lane]))
            decode_block(block)
            lanes[lane].append(block)
            order.append(block)
            pending[lane] = []
    leftover = sum(len(beats_left) for beats_left in pending)
    if leftover:
        raise ValueError("%d beats without a last beat" % leftover)
    return lanes, order


# TOP: SEQUENCE TABLE

def drain_order(lanes, expected_seq):
    counters = dict.fromkeys(SUMMARY_NAMES, 0)
    queues = [list(lane) for lane in lanes]
    drained = []
    expected = expected_seq & 0xFFFFFFFF
    while any(queues):
        queue = queues[expected % LANE_COUNT]
        if not queue:
            raise ValueError("lane %d has no block for sequence %d while other lanes hold blocks"
                             % (expected % LANE_COUNT, expected))
        block = queue[0]
        difference = signed32(block.seq - expected)
        if block.status == RESULT_GOOD:
            if difference == 0:
                drained.append(queue.pop(0))
                counters["COUNT_BLOCKS"] += 1
                expected = (expected + 1) & 0xFFFFFFFF
            elif difference < 0:
                queue.pop(0)
                block.status |= STATUS_STALE
                counters["COUNT_STALE"] += 1
            else:
                counters["COUNT_LOST"] += 1
                expected = (expected + 1) & 0xFFFFFFFF
        else:
            name = {RESULT_CRC: "COUNT_CRC_ERRORS", RESULT_OFFSET: "COUNT_OFFSET_ERRORS",
                    RESULT_LENGTH: "COUNT_LENGTH_ERRORS"}[block.status]
            counters[name] += 1
            queue.pop(0)
            if difference == 0:
                expected = (expected + 1) & 0xFFFFFFFF
            else:
                block.status |= STATUS_STALE
                counters["COUNT_STALE"] += 1
    return drained, counters, expected


# RECORD PARTITION

class Packet:
    def __init__(self, stamp, flow, flags, data):
        self.stamp = stamp
        self.flow = flow
        self.flags = flags
        self.data = data


def rebuild_packets(block):
    """Packets of one drained block, and whether a bad record ended it."""
    contexts = {}
    stamp = block.stamp
    data = block.decoded
    position = 0
    packets = []
    while position < len(data):
        length, flow, flags, delta = struct.unpack_from("<HBBI", data, position)
        end = position + RECORD_HEADER_BYTES + length
        if not PACKET_MIN <= length <= PACKET_MAX or flow & 0x80 or flags & 0xFE or end > len(data):
            return packets, True
        body = data[position + RECORD_HEADER_BYTES:end]
        context = contexts.get(flow, bytes(CONTEXT_BYTES))
        head = bytes(a ^ b for a, b in zip(body[:CONTEXT_BYTES], context))
        contexts[flow] = head
        stamp = (stamp + delta) & 0xFFFFFFFFFFFFFFFF
        packets.append(Packet(stamp, flow, flags, head + body[CONTEXT_BYTES:]))
        position += RECORD_HEADER_BYTES + pad8(length)
    return packets, False


def mac_beats(packet):
    beats = []
    length = len(packet.data)
    for start in range(0, length, BEAT_BYTES):
        chunk = packet.data[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= length
        flags = 1 | ((packet.flags & 1) << 1) if last else 0
        beats.append((flags, (1 << len(chunk)) - 1, chunk))
    return beats


# WHOLE ENGINE

class Result:
    pass


def run(beats, expected_seq):
    lanes, order = split_blocks(beats)
    drained, counters, final_seq = drain_order(lanes, expected_seq)
    packets = []
    for block in drained:
        block_packets, record_error = rebuild_packets(block)
        block.packets = block_packets
        packets += block_packets
        if record_error:
            block.status |= STATUS_RECORD_ERROR
            counters["COUNT_RECORD_ERRORS"] += 1
    result = Result()
    result.lanes = lanes
    result.blocks = order
    result.drained = drained
    result.packets = packets
    result.mac = [beat for packet in packets for beat in mac_beats(packet)]
    result.final_seq = final_seq
    counters["dma_beats"] = len(beats)
    counters["mac_beats"] = len(result.mac)
    counters["packets"] = len(packets)
    counters["decoded_bytes"] = sum(block.decoded_length for block in drained)
    counters["EXPECTED_SEQ"] = expected_seq & 0xFFFFFFFF
    counters["blocks"] = len(order)
    result.counters = counters
    return result


# CASE FILES

def hex_bytes(data, count):
    return bytes(data).ljust(count, b"\0")[::-1].hex()


def dma_lines(beats):
    return ["%04x%02x%02x%016x%s" % (gap, lane, last, keep, hex_bytes(data, BEAT_BYTES))
            for gap, lane, last, keep, data in beats]


def expected_files(result):
    files = {}
    files["mac.hex"] = ["%02x%016x%s" % (flags, keep, hex_bytes(data, BEAT_BYTES))
                        for flags, keep, data in result.mac]
    files["packets.hex"] = ["%016x%04x%02x%02x" % (packet.stamp, len(packet.data), packet.flow, packet.flags)
                            for packet in result.packets]
    files["blocks.hex"] = ["%08x%02x%02x%04x" % (block.seq, block.status, block.lane, block.decoded_length)
                           for block in result.blocks]
    words = [result.counters[name] & 0xFFFFFFFF for name in SUMMARY_NAMES]
    files["summary.hex"] = ["%08x" % word for word in words + [0] * (16 - len(words))]
    return files


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_dma(path):
    beats = []
    for number, line in enumerate(read_hex(path), 1):
        if len(line) != 152:
            raise ValueError("%s:%d: %d digits, expected 152" % (path, number, len(line)))
        gap = int(line[0:4], 16)
        lane = int(line[4:6], 16)
        last = int(line[6:8], 16)
        keep = int(line[8:24], 16)
        data = bytes.fromhex(line[24:])[::-1]
        if lane >= LANE_COUNT:
            raise ValueError("%s:%d: tdest %d" % (path, number, lane))
        beats.append((gap, lane, last, keep, data))
    return beats


def read_expected_seq(case):
    return int(read_hex(os.path.join(case, "summary.hex"))[11], 16)


def check_case(case):
    """Differences between a case's expected files and the model run on its dma.hex."""
    result = run(read_dma(os.path.join(case, "dma.hex")), read_expected_seq(case))
    problems = []
    for name, lines in expected_files(result).items():
        path = os.path.join(case, name)
        if not os.path.exists(path):
            problems.append("%s: missing" % path)
            continue
        stored = read_hex(path)
        if len(stored) != len(lines):
            problems.append("%s: %d lines, model gives %d" % (path, len(stored), len(lines)))
        for number, (have, want) in enumerate(zip(stored, lines), 1):
            if have.lower() != want:
                problems.append("%s:%d: differs from the model" % (path, number))
                break
    return problems


# LANE OPS REPORT

def lane_report(result, widths=(14, 15, 16)):
    lines = ["lane  blocks  decoded  sequences  " + "  ".join("ops@%d   B/op" % width for width in widths)]
    totals = [0, 0, 0] + [0] * len(widths)
    for lane, blocks in enumerate(result.lanes):
        good = [block for block in blocks if block.status & 0x3 == RESULT_GOOD]
        decoded = sum(len(block.decoded) for block in good)
        sequences = sum(len(block.sequences) for block in good)
        ops = [sum(len(schedule_ops([a + b for a, b, _ in block.sequences], width)) for block in good)
               for width in widths]
        row = [len(good), decoded, sequences] + ops
        totals = [a + b for a, b in zip(totals, row)]
        lines.append(format_row(str(lane), row, widths))
    lines.append(format_row("all", totals, widths))
    return "\n".join(lines)


def format_row(label, row, widths):
    text = "%-4s  %6d  %7d  %9d" % (label, row[0], row[1], row[2])
    for index, width in enumerate(widths):
        ops = row[3 + index]
        text += "  %6d %6.2f" % (ops, row[1] / ops if ops else 0.0)
    return text


def main():
    parser = argparse.ArgumentParser(description="Decode a case's dma.hex with the reference model.")
    parser.add_argument("case", help="case folder, or a case name under tests/cases")
    parser.add_argument("--check", action="store_true", help="compare the case's expected files with the model")
    arguments = parser.parse_args()

    case = arguments.case
    if not os.path.isdir(case):
        case = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", case)
    if arguments.check:
        problems = check_case(case)
        for problem in problems:
            print(problem)
        print("FAIL" if problems else "PASS", os.path.normpath(case))
        return 1 if problems else 0

    result = run(read_dma(os.path.join(case, "dma.hex")), read_expected_seq(case))
    print(lane_report(result))
    print()
    for name in SUMMARY_NAMES:
        print("%-20s %d" % (name, result.counters[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
