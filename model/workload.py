#!/usr/bin/env python3
import argparse
import random
import struct
import sys

import dre_encoder
from dre_encoder import Capture, pack
from dre_model import RECORD_HEADER_BYTES, pad8, schedule_ops

FRAME_SIZES = (64, 576, 1500)
SIZE_MIX = (7, 4, 1)
TRAIN_LIMITS = (12, 6, 2)
FLOW_CLASSES = (range(0, 18), range(18, 28), range(28, 32))
STAMP_BASE = 0xFFFFF000          # 4,096 ns below 2^32, so the running stamp carries into bit 32
WORKLOAD_SEED = 400
WORKLOAD_GROUPS = 176
LINK_GBPS = 400
WIRE_OVERHEAD = 24               # FCS, preamble and minimum gap, in bytes


# FLOWS AND FRAMES

def flow_number(index):
    return (37 * index + 5) % 128


def payload_pattern(index, length=2048):
    state = index + 1
    pattern = bytearray()
    for _ in range(length):
        state = (1103515245 * state + 12345) & 0x7FFFFFFF
        pattern.append((state >> 16) & 0xFF)
    return bytes(pattern)


PATTERNS = [payload_pattern(index) for index in range(32)]


def ip_checksum(header):
    total = sum(struct.unpack(">10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def build_frame(index, length, number):
    """Frame `number` of flow `index`. Frames under 64 bytes are the first bytes of a 64-byte frame."""
    full = max(length, 64)
    ethernet = bytes([0x02, 0, 0, 0, 0x01, index, 0x02, 0, 0, 0, 0x02, index, 0x08, 0x00])
    source = bytes([10, 1, index, 1])
    destination = bytes([10, 2, index, 1])
    ip = struct.pack(">BBHHHBBH4s4s", 0x45, 0, full - 14, (1000 * index + number) & 0xFFFF,
                     0x4000, 64, 17, 0, source, destination)
    ip = ip[:10] + struct.pack(">H", ip_checksum(ip)) + ip[12:]
    udp = struct.pack(">HHHH", 49152 + index, 5001, full - 34, 0)
    payload = struct.pack(">I", number & 0xFFFFFFFF) + PATTERNS[index][:full - 46]
    return (ethernet + ip + udp + payload)[:length]


def wire_time(length):
    return -(-(length + WIRE_OVERHEAD) * 8 // LINK_GBPS)


# CAPTURE

def capture(groups, seed, stamp=STAMP_BASE, error_period=97):
    """Captured frames in arrival order, 12 frames a group in the 7:4:1 mix."""
    rng = random.Random(seed)
    numbers = [0] * 32
    trains = [[0, 0] for _ in FRAME_SIZES]
    captures = []
    for _ in range(groups):
        order = [size for size, count in enumerate(SIZE_MIX) for _ in range(count)]
        rng.shuffle(order)
        for size in order:
            train = trains[size]
            if train[1] == 0:
                train[0] = rng.choice(FLOW_CLASSES[size])
                train[1] = rng.randint(1, TRAIN_LIMITS[size])
            train[1] -= 1
            index = train[0]
            length = FRAME_SIZES[size]
            gap = 0 if rng.random() < 0.5 else rng.randint(1, 24)
            stamp += wire_time(length) + gap
            flags = 1 if error_period and len(captures) % error_period == error_period - 1 else 0
            captures.append(Capture(stamp, flow_number(index), flags, build_frame(index, length, numbers[index])))
            numbers[index] += 1
    return captures


def workload_blocks(first_seq=0):
    captures = capture(WORKLOAD_GROUPS, WORKLOAD_SEED)
    return pack(captures, first_seq, STAMP_BASE)


# LANE RATE

def rate_table(blocks, widths=(14, 15, 16)):
    """Per frame size: records, sequences, bytes and ops, with ops shared by the bytes they carry."""
    sizes = {}
    for block in blocks:
        owner = []
        for capture in block.captures:
            owner += [len(capture.frame)] * (RECORD_HEADER_BYTES + pad8(len(capture.frame)))
        lengths = [len(literals) + length for literals, length, _ in block.sequences]
        position = 0
        for length in lengths:
            entry = sizes.setdefault(owner[position], new_entry(widths))
            entry["sequences"].append(length)
            position += length
        for capture in block.captures:
            entry = sizes.setdefault(len(capture.frame), new_entry(widths))
            entry["records"] += 1
            entry["bytes"] += RECORD_HEADER_BYTES + pad8(len(capture.frame))
        for width in widths:
            for start, count in schedule_ops(lengths, width):
                for position in range(start, start + count):
                    sizes[owner[position]]["ops"][width] += 1.0 / count
    return sizes


def new_entry(widths):
    return {"records": 0, "bytes": 0, "sequences": [], "ops": dict.fromkeys(widths, 0.0)}


def print_rate(blocks, widths=(14, 15, 16)):
    sizes = rate_table(blocks, widths)
    compressed = sum(block.natural_length() for block in blocks)
    decoded = sum(block.decoded_length for block in blocks)
    print("blocks %d, records %d, decoded %d B, compressed %d B (%.1f%%)" % (
        len(blocks), sum(len(block.captures) for block in blocks), decoded, compressed, 100.0 * compressed / decoded))
    print()
    header = "frame  records  record B  seq/record  mean seq B  " + "  ".join(
        "ops/rec@%d  B/op@%d" % (width, width) for width in widths)
    print(header)
    totals = dict.fromkeys(widths, 0.0)
    for frame in sorted(sizes):
        entry = sizes[frame]
        records = entry["records"]
        sequences = entry["sequences"]
        row = "%5d  %7d  %8d  %10.2f  %10.1f" % (
            frame, records, entry["bytes"] // records, len(sequences) / records, sum(sequences) / len(sequences))
        for width in widths:
            ops = entry["ops"][width]
            totals[width] += ops
            row += "  %9.2f  %7.2f" % (ops / records, entry["bytes"] / ops)
        print(row)
    row = "%5s  %7d  %8s  %10s  %10s" % ("all", sum(entry["records"] for entry in sizes.values()), "", "", "")
    for width in widths:
        row += "  %9s  %7.2f" % ("", decoded / totals[width])
    print(row)
    beats = sum(-(-block.natural_length() // 64) for block in blocks)
    rows = sum(-(-block.decoded_length // 64) for block in blocks)
    frames = sum(-(-len(capture.frame) // 64) for block in blocks for capture in block.captures)
    print()
    print("one transfer a cycle carries: DMA %.1f, drain %.1f, MAC %.1f decoded B per cycle" % (
        decoded / beats, decoded / rows, decoded / frames))
    lengths = sorted(length for entry in sizes.values() for length in entry["sequences"])
    print()
    print("sequence lengths: %d sequences, min %d, median %d, max %d, %d of 16 B or less" % (
        len(lengths), lengths[0], lengths[len(lengths) // 2], lengths[-1], sum(1 for length in lengths if length <= 16)))


def main():
    parser = argparse.ArgumentParser(description="The sustained workload.")
    parser.add_argument("--rate", action="store_true", help="print the lane rate by the op rule")
    parser.add_argument("--minimum-match", type=int, default=dre_encoder.MINIMUM_MATCH,
                        help="encoder's shortest match")
    parser.add_argument("--align", type=int, default=dre_encoder.ALIGN_BYTES,
                        help="encoder's cut of long runs, in bytes")
    arguments = parser.parse_args()
    dre_encoder.MINIMUM_MATCH = arguments.minimum_match
    dre_encoder.ALIGN_BYTES = arguments.align
    blocks = workload_blocks()
    if arguments.rate:
        print_rate(blocks)
    else:
        print("%d blocks, %d decoded bytes" % (len(blocks), sum(block.decoded_length for block in blocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
