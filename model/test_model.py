#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py : self-test of the reference model and committed cases
# -----------------------------------------------------------------------------
import contextlib
import io
import os
import random
import shutil
import sys
import tempfile
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import smem_model as model

CASES_DIR = os.path.join(gen_cases.REPO, "tests", "cases")


# -----------------------------------------------------------------------------
# Independent helpers
# -----------------------------------------------------------------------------
def longest_match(padded, positions, query, q):
    """Brute force: the longest prefix of query shared with any suffix."""
    best = 0
    for position in positions:
        k = 0
        while k < q and query[k] == padded[position + k]:
            k += 1
        best = max(best, k)
    return best


def text_lcp(text, a, b):
    return len(os.path.commonprefix([text[a:a + 288], text[b:b + 288]]))


def tree_pairs(lo, hi, pairs):
    if hi - lo <= 1:
        return
    mid = (lo + hi) // 2
    pairs[mid] = (lo, hi)
    tree_pairs(lo, mid, pairs)
    tree_pairs(mid, hi, pairs)


def make_indexes():
    rng = random.Random(0x7E57)
    indexes = []
    for length, step, repeats in ((300, 1, False), (1000, 3, True),
                                  (2500, 8, True), (5000, 16, True),
                                  (700, 5, True)):
        reference = gen_cases.make_reference(rng, length, step, repeats)
        indexes.append(model.Index.build(reference, step))

    # Degenerate references: one rank, two ranks, and all ties
    indexes.append(model.Index.build(gen_cases.random_bases(rng, 1), 1))
    indexes.append(model.Index.build(gen_cases.random_bases(rng, 40), 30))
    indexes.append(model.Index.build(bytes(600), 7))
    tandem = (gen_cases.random_bases(rng, 5) * 200)[:1000]
    indexes.append(model.Index.build(tandem, 5))
    return rng, indexes


def make_queries(rng, index, count):
    reference = index.reference
    positions = index.sa[1:index.n + 1]
    queries = []
    for _ in range(count):
        q = rng.choice([1, 2, 5, 19, 31, 32, 33, 64, 100, 255, 256,
                        rng.randrange(1, 257)])
        kind = rng.randrange(5)
        if kind == 0:
            query = gen_cases.random_bases(rng, q)
        elif kind == 1:
            start = rng.choice(positions)
            query = gen_cases.window(reference, start, q)
        elif kind == 2:
            start = rng.randrange(len(reference))
            query = gen_cases.substitute(
                rng, gen_cases.window(reference, start, q),
                count=rng.randrange(0, 4))
        elif kind == 3:
            query = bytes(q)
        else:
            start = max(0, len(reference) - rng.randrange(1, q + 1))
            query = gen_cases.window(reference, start, q)
        queries.append(query)
    return queries


# -----------------------------------------------------------------------------
# Index
# -----------------------------------------------------------------------------
class IndexTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.rng, cls.indexes = make_indexes()

    def test_ranks_sorted(self):
        for index in self.indexes:
            text = model.decode_bases(index.reference) + "A" * 288
            sampled = list(range(0, len(index.reference), index.step))
            self.assertEqual(sorted(index.sa[1:index.n + 1]), sampled)
            keys = [(text[p:p + 288], p) for p in index.sa[1:index.n + 1]]
            self.assertEqual(keys, sorted(keys))
            self.assertEqual((index.sa[0], index.sa[index.n + 1]), (0, 0))

    def test_prefix_tables(self):
        for index in self.indexes:
            text = model.decode_bases(index.reference) + "A" * 288
            pairs = {}
            tree_pairs(0, index.n + 1, pairs)
            self.assertEqual(sorted(pairs), list(range(1, index.n + 1)))
            for mid, (lo, hi) in pairs.items():
                want_lo = 0 if lo == 0 else text_lcp(text, index.sa[mid],
                                                     index.sa[lo])
                want_hi = 0 if hi == index.n + 1 else text_lcp(
                    text, index.sa[mid], index.sa[hi])
                self.assertEqual(index.lcp_lo[mid], want_lo, f"rank {mid}")
                self.assertEqual(index.lcp_hi[mid], want_hi, f"rank {mid}")
            for rank in (0, index.n + 1):
                self.assertEqual(index.lcp_lo[rank], 0)
                self.assertEqual(index.lcp_hi[rank], 0)

    def test_full_prefix_ties_present(self):
        full = sum(value == 288 for index in self.indexes
                   for value in index.lcp_lo + index.lcp_hi)
        self.assertGreater(full, 0)


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------
class SearchTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.rng, cls.indexes = make_indexes()

    def test_longest_prefix_against_brute_force(self):
        checked = 0
        for index in self.indexes:
            positions = index.sa[1:index.n + 1]
            for query in make_queries(self.rng, index, 250):
                q = len(query)
                result = model.search(index, query, q)
                want = longest_match(index.padded, positions, query, q)
                label = f"n {index.n} query {model.decode_bases(query)}"
                self.assertEqual(result.length, want, label)
                if want:
                    self.assertIn(result.position, positions, label)
                    got = longest_match(index.padded, [result.position],
                                        query, q)
                    self.assertEqual(got, want, label)
                depth = index.n.bit_length()
                self.assertGreaterEqual(result.steps, 1, label)
                self.assertLessEqual(result.steps, depth + q // 32, label)
                checked += 1
        self.assertGreater(checked, 2000)

    def test_every_rule_taken(self):
        rules = set()
        for index in self.indexes:
            for query in make_queries(self.rng, index, 100):
                trace = []
                model.search(index, query, len(query), trace)
                rules.update(step.rule for step in trace)
        self.assertEqual(rules, {
            "lo_by_lcp_lo", "hi_by_lcp_lo", "hi_by_lcp_hi", "lo_by_lcp_hi",
            "lo_by_compare", "hi_by_compare", "hi_query_used_up",
            "resume_mid"})

    def test_full_match_resumes_at_one_mid(self):
        index = self.indexes[3]
        start = index.sa[index.n // 2]
        query = index.padded[start:start + 256]
        trace = []
        result = model.search(index, query, 256, trace)
        self.assertEqual(result.length, 256)
        resumed = [step for step in trace if step.rule == "resume_mid"]
        self.assertGreaterEqual(len(resumed), 7)
        self.assertEqual(len({step.mid for step in resumed}), 1)


# -----------------------------------------------------------------------------
# Searches of a read
# -----------------------------------------------------------------------------
def expected_seeds(index, bases, length, min_seed_len, reseed_len):
    """Section 2.4 on brute-force match lengths: (start, length, reseed)."""
    positions = index.sa[1:index.n + 1]
    minimum = max(min_seed_len, 1)
    seeds = []
    p = 0
    resume = None
    while p + minimum <= length:
        match = longest_match(index.padded, positions, bases[p:length],
                              length - p)
        if match >= minimum:
            seeds.append((p, match, resume is not None))
        if resume is None and reseed_len and match >= reseed_len:
            resume, p = p + match, p + match // 2
        elif resume is not None:
            p, resume = resume, None
        else:
            p += max(match, 1)
    return seeds


class ReadTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.rng, cls.indexes = make_indexes()

    def test_seeds_against_brute_force(self):
        reseeds = 0
        for index in self.indexes[1:5]:
            for _ in range(30):
                length = self.rng.randrange(0, 257)
                start = self.rng.randrange(len(index.reference))
                bases = gen_cases.substitute(
                    self.rng, gen_cases.window(index.reference, start, length),
                    rate=0.02)
                min_seed_len = self.rng.choice([0, 1, 12, 19, 40])
                reseed_len = self.rng.choice([0, 0, 1, 20, 60])
                records = model.process_read(index, 0x55AA, bases, length,
                                             min_seed_len, reseed_len)
                want = expected_seeds(index, bases, length, min_seed_len,
                                      reseed_len)
                got = [(r.query_pos, r.length, r.reseed)
                       for r in records[:-1]]
                self.assertEqual(got, want)
                reseeds += sum(item[2] for item in want)
                end = records[-1]
                self.assertTrue(end.end)
                self.assertEqual((end.read_id, end.length), (0x55AA, length))
                for record in records[:-1]:
                    self.assertFalse(record.end)
                    self.assertEqual(longest_match(
                        index.padded, [record.position],
                        bases[record.query_pos:length],
                        length - record.query_pos), record.length)
        self.assertGreater(reseeds, 0)

    def test_short_and_empty_reads(self):
        index = self.indexes[2]
        for length in (0, 1, 18):
            records = model.process_read(index, 7, bytes(length), length,
                                         19, 0)
            self.assertEqual(records, [model.end_record(7, length, 0)])

    def test_steps_saturate(self):
        def slow_search(index, query, q, trace=None):
            return model.SearchResult(1, 0, 40000)

        with mock.patch.object(model, "search", slow_search):
            records = model.process_read(self.indexes[0], 1, bytes(4), 4,
                                         1, 0)
        self.assertEqual(len(records), 5)
        self.assertEqual(records[-1].steps, 65535)


# -----------------------------------------------------------------------------
# Encodings
# -----------------------------------------------------------------------------
class EncodingTest(unittest.TestCase):

    def test_record_fields(self):
        seed = model.seed_record(0x1234, 0x56, 256, 0x89ABCDEF, True)
        self.assertEqual(f"{seed.encode():032x}",
                         "40000000000012340056010089abcdef")
        end = model.end_record(0xFFFF, 256, 0xBEEF)
        self.assertEqual(f"{end.encode():032x}",
                         "80000000beefffff0000010000000000")

    def test_record_round_trip(self):
        rng = random.Random(1)
        for _ in range(500):
            record = model.Record(
                end=bool(rng.getrandbits(1)), read_id=rng.getrandbits(16),
                length=rng.randrange(0, 257), position=rng.getrandbits(32),
                query_pos=rng.getrandbits(8), steps=rng.getrandbits(16),
                reseed=bool(rng.getrandbits(1)), lane=rng.getrandbits(3))
            word = record.encode()
            self.assertEqual(model.Record.decode(word), record)
            self.assertEqual(word >> 99 & ((1 << 27) - 1), 0)
            self.assertEqual(word >> 41 & 0x7F, 0)
            self.assertEqual(word >> 56 & 0xFF, 0)

    def test_read_beat_fields(self):
        beats = model.read_beats(0xABCD, 200, model.encode_bases("ACGT" * 50))
        self.assertEqual(len(beats), 5)
        self.assertEqual(beats[0], 0x00C8ABCD)
        self.assertEqual(beats[1], int("e4" * 16, 16))
        self.assertEqual(len(model.read_beats(1, 0, b"")), 1)
        self.assertEqual(len(model.read_beats(1, 300, bytes(256))), 5)

    def test_read_beat_round_trip(self):
        rng = random.Random(2)
        beats = []
        reads = []
        for read_id in range(200):
            field = rng.choice([0, 1, 63, 64, 65, 128, 255, 256, 300, 511,
                                rng.randrange(0, 257)])
            length = min(field, 256)
            padded = -(-length // 64) * 64
            bases = gen_cases.random_bases(rng, padded)
            beats += model.read_beats(read_id, field, bases,
                                      rng.getrandbits(103))
            reads.append(model.Read(read_id, length, bases[:length]))
        self.assertEqual(model.parse_reads(beats), reads)

    def test_memory_image_round_trip(self):
        rng, indexes = make_indexes()
        memory = model.MemoryImage()
        placements = [(index, 0x1000 + 0x40000 * i, 0x21010 + 0x40000 * i)
                      for i, index in enumerate(indexes[1:4])]
        for index, sample_base, ref_base in placements:
            memory.place_index(index, sample_base, ref_base)
        for index, sample_base, ref_base in placements:
            copy = model.Index.from_memory(memory, sample_base, ref_base,
                                           index.n)
            self.assertEqual(copy.table, index.table)
            for query in make_queries(rng, index, 50):
                self.assertEqual(model.search(copy, query, len(query)),
                                 model.search(index, query, len(query)))

    def test_config_registers(self):
        config = model.Config(0x12_3456_7890, 0xAB_0000_1000, 4063, 19, 48, 6)
        words = config.registers()
        self.assertEqual(words, [0x34567890, 0x12, 0x00001000, 0xAB, 4063,
                                 0x00300013, 6])
        self.assertEqual(model.Config.from_registers(words), config)


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------
def listing(folder):
    files = []
    for root, _, names in os.walk(folder):
        for name in names:
            files.append(os.path.relpath(os.path.join(root, name), folder))
    return sorted(files)


class CasesTest(unittest.TestCase):

    def test_committed_cases_are_fresh(self):
        self.assertTrue(os.path.isdir(CASES_DIR), CASES_DIR)
        with tempfile.TemporaryDirectory() as fresh:
            gen_cases.generate(fresh)
            self.assertEqual(listing(CASES_DIR), listing(fresh))
            for name in listing(fresh):
                with open(os.path.join(fresh, name), "rb") as handle:
                    want = handle.read()
                with open(os.path.join(CASES_DIR, name), "rb") as handle:
                    got = handle.read()
                self.assertTrue(got == want, f"{name} differs from a fresh "
                                "generation; run python3 model/gen_cases.py")

    def test_cases_rerun_from_memory_image(self):
        folders = [os.path.join(CASES_DIR, name)
                   for name in sorted(os.listdir(CASES_DIR))
                   if os.path.isdir(os.path.join(CASES_DIR, name))]
        self.assertGreaterEqual(len(folders), 7)
        with contextlib.redirect_stdout(io.StringIO()):
            self.assertEqual(model.main(["check"] + folders), 0)

    def test_check_fails_on_a_changed_record(self):
        with tempfile.TemporaryDirectory() as folder:
            for name in os.listdir(os.path.join(CASES_DIR, "tiny")):
                shutil.copy(os.path.join(CASES_DIR, "tiny", name), folder)
            path = os.path.join(folder, "expected.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[1] = f"{int(lines[1], 16) ^ (1 << 40):032x}\n"
            with open(path, "w") as handle:
                handle.writelines(lines)
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                self.assertEqual(model.main(["check", folder]), 1)
            self.assertIn("FAIL", output.getvalue())

    def test_file_headers_and_sizes(self):
        for name in listing(CASES_DIR):
            path = os.path.join(CASES_DIR, name)
            if name.endswith(".hex"):
                with open(path) as handle:
                    self.assertEqual(handle.readline().rstrip("\n"),
                                     gen_cases.HEADER, name)
            if name.endswith("mem.hex"):
                self.assertLess(os.path.getsize(path), 2_000_000, name)


if __name__ == "__main__":
    unittest.main()
