#!/usr/bin/env python3
import os
import random
import shutil
import sys
import tempfile
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dre_encoder
import dre_model
import gen_cases
import workload


def decode(encoded):
    """Decodes an encoded block through its DMA beats, as the engine receives it."""
    lanes, order = dre_model.split_blocks(encoded.beats())
    return order[0]


class CrcTest(unittest.TestCase):
    def test_check_string(self):
        self.assertEqual(dre_model.crc32(b"123456789"), 0xCBF43926)

    def test_against_zlib(self):
        rng = random.Random(1)
        for length in (0, 1, 7, 8, 63, 4096):
            data = bytes(rng.randrange(256) for _ in range(length))
            self.assertEqual(dre_model.crc32(data), zlib.crc32(data))

    def test_wrong_string_differs(self):
        self.assertNotEqual(dre_model.crc32(b"123456780"), 0xCBF43926)


class RoundTripTest(unittest.TestCase):
    def test_workload_blocks(self):
        for encoded in workload.workload_blocks():
            block = decode(encoded)
            self.assertEqual(block.status, dre_model.RESULT_GOOD)
            self.assertEqual(block.decoded, encoded.decoded)

    def test_packets_come_back(self):
        captures = workload.capture(4, seed=9)
        blocks = dre_encoder.pack(captures, 5, workload.STAMP_BASE)
        beats = gen_cases.beats_of(blocks)
        result = dre_model.run(beats, 5)
        produced = [(packet.stamp, packet.flow, packet.flags, packet.data) for packet in result.packets]
        expected = [(capture.stamp, capture.flow, capture.flags, capture.frame) for capture in captures]
        self.assertEqual(produced, expected)

    def test_random_and_repetitive_data(self):
        rng = random.Random(2)
        samples = [
            bytes(rng.randrange(256) for _ in range(4096)),
            bytes(4096),
            bytes(rng.randrange(4) for _ in range(3000)),
            (b"abcdefgh" * 600)[:4096],
        ]
        for data in samples:
            sequences = dre_encoder.parse(data)
            self.assertEqual(dre_encoder.expand(sequences), data)
            for literals, length, offset in sequences:
                self.assertLessEqual(len(literals), 255)
                self.assertLessEqual(length, 255)
                self.assertTrue(length == 0 or 1 <= offset <= 4096)


class OpRuleTest(unittest.TestCase):
    def test_examples(self):
        cases = [
            ([16], 1),
            ([17], 2),
            ([8, 8], 1),
            ([8, 8, 8], 2),
            ([20, 12], 2),
            ([20, 13], 3),
            ([255], 16),
            ([240, 240], 30),
            ([33, 15, 1], 4),
        ]
        for lengths, ops in cases:
            self.assertEqual(len(dre_model.schedule_ops(lengths)), ops, lengths)

    def test_ops_cover_every_byte(self):
        rng = random.Random(3)
        lengths = [rng.randint(1, 300) for _ in range(200)]
        ops = dre_model.schedule_ops(lengths)
        position = 0
        for start, count in ops:
            self.assertEqual(start, position)
            self.assertTrue(1 <= count <= 16)
            position += count
        self.assertEqual(position, sum(lengths))

    def test_workload_rate(self):
        sizes = workload.rate_table(workload.workload_blocks(), (16,))
        decoded = sum(entry["bytes"] for entry in sizes.values())
        ops = sum(entry["ops"][16] for entry in sizes.values())
        self.assertGreaterEqual(decoded / ops, 14.0)


class ErrorTest(unittest.TestCase):
    def blocks(self):
        return dre_encoder.pack(workload.capture(2, seed=4), 0, workload.STAMP_BASE)

    def test_injected_errors(self):
        injections = [
            (dre_encoder.with_wrong_crc, dre_model.RESULT_CRC),
            (dre_encoder.with_bad_offset, dre_model.RESULT_OFFSET),
            (dre_encoder.with_long_match, dre_model.RESULT_LENGTH),
            (dre_encoder.with_short_tail, dre_model.RESULT_LENGTH),
        ]
        for inject, status in injections:
            block = decode(inject(self.blocks()[0]))
            self.assertEqual(block.status, status, inject.__name__)

    def test_flipped_data_byte_fails_crc(self):
        encoded = self.blocks()[0]
        literals, length, offset = encoded.sequences[0]
        encoded.sequences[0] = (bytes([literals[0] ^ 1]) + literals[1:], length, offset)
        self.assertEqual(decode(encoded).status, dre_model.RESULT_CRC)

    def test_bad_record(self):
        encoded = dre_encoder.with_bad_record(self.blocks()[0], 1, "flags")
        result = dre_model.run(encoded.beats(), 0)
        self.assertEqual(result.counters["COUNT_RECORD_ERRORS"], 1)
        self.assertEqual(len(result.packets), 1)

    def test_record_past_block_end(self):
        encoded = gen_cases.with_long_record(self.blocks()[0], 64)
        result = dre_model.run(encoded.beats(), 0)
        self.assertEqual(result.counters["COUNT_RECORD_ERRORS"], 1)
        self.assertEqual(len(result.packets), encoded.bad_record)


class CaseFileTest(unittest.TestCase):
    def test_generated_cases_match_model(self):
        names = sorted(os.listdir(gen_cases.CASES_DIR))
        cases = [name for name in names if os.path.isdir(os.path.join(gen_cases.CASES_DIR, name))]
        self.assertEqual(len(cases), len(gen_cases.CASES))
        for name in cases:
            self.assertEqual(dre_model.check_case(os.path.join(gen_cases.CASES_DIR, name)), [], name)

    def test_tampered_case_fails(self):
        folder = tempfile.mkdtemp()
        try:
            copy = os.path.join(folder, "smoke")
            shutil.copytree(os.path.join(gen_cases.CASES_DIR, "smoke"), copy)
            path = os.path.join(copy, "mac.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[3] = lines[3][:-2] + ("0" if lines[3][-2] != "0" else "1") + "\n"
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertNotEqual(dre_model.check_case(copy), [])
        finally:
            shutil.rmtree(folder)


if __name__ == "__main__":
    unittest.main()
