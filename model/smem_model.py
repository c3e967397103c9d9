#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# smem_model.py : reference model of the SMEM seeding cluster
# -----------------------------------------------------------------------------
import argparse
import os
import sys
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
BASES          = "ACGT"
SORT_BASES     = 288
COMPARE_BASES  = 32
MAX_READ_BASES = 256
STEP_SATURATE  = 65535
BEAT_BASES     = 64
BEAT_BYTES     = 16
LINE_BASES     = 256
ENTRY_BYTES    = 16

# A window at base b reads words b >> 5 and (b >> 5) + 1. The compare can
# start at sa + 256 (a used-up query of 256 bases), so a search reads up to
# 319 bases past a sampled position.
WINDOW_REACH   = MAX_READ_BASES + 2 * COMPARE_BASES - 1

MASK32  = (1 << 32) - 1
MASK128 = (1 << 128) - 1


# -----------------------------------------------------------------------------
# Bases
# -----------------------------------------------------------------------------
def encode_bases(text):
    return bytes(BASES.index(ch) for ch in text.upper())


def decode_bases(codes):
    return "".join(BASES[c] for c in codes)


def pack_bases(codes):
    word = 0
    for i, code in enumerate(codes):
        word |= (code & 3) << (2 * i)
    return word


def unpack_bases(word, count):
    return bytes((word >> (2 * i)) & 3 for i in range(count))


# -----------------------------------------------------------------------------
# Index
# -----------------------------------------------------------------------------
def prefix_lcp(text, a, b):
    """Common prefix of the suffixes at a and b over the first SORT_BASES."""
    k = 0
    while k < SORT_BASES and text[a + k] == text[b + k]:
        k += 1
    return k


def bisection_tree(n):
    """Yield (lo, mid, hi) for every rank, as the search visits them."""
    stack = [(0, n + 1)]
    while stack:
        lo, hi = stack.pop()
        if hi - lo <= 1:
            continue
        mid = (lo + hi) >> 1
        yield lo, mid, hi
        stack.append((mid, hi))
        stack.append((lo, mid))


class Index:
    """Sampled suffix array with its bisection-tree prefix tables.

    Lists sa, lcp_lo and lcp_hi are indexed by rank 0 to n + 1, and the
    virtual ranks 0 and n + 1 hold zeros. The reference is kept padded with
    A (code 0) far enough for every window that a search can read.
    """

    def __init__(self, reference, sa, lcp_lo, lcp_hi, step=None):
        self.reference = bytes(reference)
        self.n = len(sa) - 2
        self.sa = list(sa)
        self.lcp_lo = list(lcp_lo)
        self.lcp_hi = list(lcp_hi)
        self.step = step
        reach = max(self.sa[1:self.n + 1], default=0) + WINDOW_REACH + 1
        pad = max(0, reach - len(self.reference))
        self.padded = self.reference + bytes(pad + SORT_BASES)
        self.table = list(zip(self.sa, self.lcp_lo, self.lcp_hi))

    @classmethod
    def build(cls, reference, step):
        reference = bytes(reference)
        if not reference or step < 1:
            raise ValueError("empty reference or bad sampling step")
        padded = reference + bytes(SORT_BASES)
        positions = range(0, len(reference), step)
        order = sorted(positions, key=lambda p: (padded[p:p + SORT_BASES], p))
        n = len(order)
        if n > (1 << 24) - 2:
            raise ValueError("too many ranks for SA_COUNT")

        sa = [0] + order + [0]
        lcp_lo = [0] * (n + 2)
        lcp_hi = [0] * (n + 2)
        for lo, mid, hi in bisection_tree(n):
            if lo != 0:
                lcp_lo[mid] = prefix_lcp(padded, sa[mid], sa[lo])
            if hi != n + 1:
                lcp_hi[mid] = prefix_lcp(padded, sa[mid], sa[hi])
        return cls(reference, sa, lcp_lo, lcp_hi, step)

    @classmethod
    def from_memory(cls, memory, sample_base, ref_base, n):
        """Rebuild the index as the lanes see it in a memory image."""
        sa = [0] * (n + 2)
        lcp_lo = [0] * (n + 2)
        lcp_hi = [0] * (n + 2)
        for rank in range(1, n + 1):
            entry = memory.read(sample_base + ENTRY_BYTES * rank)
            sa[rank] = entry & MASK32
            lcp_lo[rank] = (entry >> 32) & 0xFFFF
            lcp_hi[rank] = (entry >> 48) & 0xFFFF

        reach = max(sa[1:n + 1], default=0) + WINDOW_REACH + 1
        beats = (reach + BEAT_BASES - 1) // BEAT_BASES
        reference = bytearray()
        for beat in range(beats):
            word = memory.read(ref_base + BEAT_BYTES * beat)
            reference += unpack_bases(word, BEAT_BASES)
        return cls(reference, sa, lcp_lo, lcp_hi)


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class SearchResult:
    length: int
    position: int
    steps: int


@dataclass(frozen=True)
class StepTrace:
    mid: int
    rule: str
    k0: int
    matched: int
    lo: int
    hi: int


def search(index, query, q, trace=None):
    """Longest prefix of query[0:q] that starts at a sampled position."""
    reference = index.padded
    table = index.table

    lo, hi = 0, index.n + 1
    l, r = 0, 0
    lo_pos, hi_pos = 0, 0
    resume_mid = False
    k_mid = 0
    steps = 0

    while hi - lo > 1:
        mid = (lo + hi) >> 1
        steps += 1
        sa, llcp, rlcp = table[mid]

        # Prefix values
        if resume_mid:
            k0 = k_mid
        elif l >= r and llcp > l:
            lo, lo_pos = mid, sa
            if trace is not None:
                trace.append(StepTrace(mid, "lo_by_lcp_lo", l, 0, lo, hi))
            continue
        elif l >= r and llcp < l:
            hi, r, hi_pos = mid, llcp, sa
            if trace is not None:
                trace.append(StepTrace(mid, "hi_by_lcp_lo", l, 0, lo, hi))
            continue
        elif l >= r:
            k0 = l
        elif rlcp > r:
            hi, hi_pos = mid, sa
            if trace is not None:
                trace.append(StepTrace(mid, "hi_by_lcp_hi", r, 0, lo, hi))
            continue
        elif rlcp < r:
            lo, l, lo_pos = mid, rlcp, sa
            if trace is not None:
                trace.append(StepTrace(mid, "lo_by_lcp_hi", r, 0, lo, hi))
            continue
        else:
            k0 = r

        # Compare of up to 32 bases
        limit = min(COMPARE_BASES, q - k0)
        i = 0
        while i < limit and query[k0 + i] == reference[sa + k0 + i]:
            i += 1

        # Update
        resume_mid = False
        if i < limit and query[k0 + i] > reference[sa + k0 + i]:
            lo, l, lo_pos = mid, k0 + i, sa
            rule = "lo_by_compare"
        elif i < limit:
            hi, r, hi_pos = mid, k0 + i, sa
            rule = "hi_by_compare"
        elif k0 + limit == q:
            hi, r, hi_pos = mid, q, sa
            rule = "hi_query_used_up"
        else:
            resume_mid = True
            k_mid = k0 + COMPARE_BASES
            rule = "resume_mid"
        if trace is not None:
            trace.append(StepTrace(mid, rule, k0, i, lo, hi))

    if l >= r:
        return SearchResult(l, lo_pos, steps)
    return SearchResult(r, hi_pos, steps)


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Record:
    end: bool
    read_id: int
    length: int
    position: int = 0
    query_pos: int = 0
    steps: int = 0
    reseed: bool = False
    lane: int = 0

    def encode(self):
        word = self.position & MASK32
        word |= (self.length & 0x1FF) << 32
        word |= (self.query_pos & 0xFF) << 48
        word |= (self.read_id & 0xFFFF) << 64
        word |= (self.steps & 0xFFFF) << 80
        word |= (self.lane & 0x7) << 96
        word |= int(self.reseed) << 126
        word |= int(self.end) << 127
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            end=bool((word >> 127) & 1),
            read_id=(word >> 64) & 0xFFFF,
            length=(word >> 32) & 0x1FF,
            position=word & MASK32,
            query_pos=(word >> 48) & 0xFF,
            steps=(word >> 80) & 0xFFFF,
            reseed=bool((word >> 126) & 1),
            lane=(word >> 96) & 0x7,
        )

    def describe(self):
        if self.end:
            return (f"end  read {self.read_id:#06x} length {self.length} "
                    f"steps {self.steps} lane {self.lane}")
        flag = " reseed" if self.reseed else ""
        return (f"seed read {self.read_id:#06x} query_pos {self.query_pos} "
                f"length {self.length} position {self.position} "
                f"lane {self.lane}{flag}")


def seed_record(read_id, query_pos, length, position, reseed):
    return Record(end=False, read_id=read_id, length=length,
                  position=position, query_pos=query_pos, reseed=reseed)


def end_record(read_id, length, steps):
    return Record(end=True, read_id=read_id, length=length,
                  steps=min(steps, STEP_SATURATE))


# -----------------------------------------------------------------------------
# Searches of a read
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class SearchOfRead:
    start: int
    result: SearchResult
    reseed: bool
    emitted: bool


def process_read(index, read_id, bases, length, min_seed_len, reseed_len,
                 searches=None, trace=None):
    """Records of one read, seeds in emission order and the end record."""
    records = []
    minimum = max(min_seed_len, 1)
    p = 0
    resume = None
    total_steps = 0

    while p + minimum <= length:
        result = search(index, bases[p:length], length - p, trace)
        total_steps += result.steps
        emitted = result.length >= minimum
        if emitted:
            records.append(seed_record(read_id, p, result.length,
                                       result.position, resume is not None))
        if searches is not None:
            searches.append(SearchOfRead(p, result, resume is not None,
                                         emitted))

        if resume is None and reseed_len != 0 and result.length >= reseed_len:
            resume = p + result.length
            p = p + (result.length >> 1)
        elif resume is not None:
            p = resume
            resume = None
        else:
            p = p + max(result.length, 1)

    records.append(end_record(read_id, length, total_steps))
    return records


# -----------------------------------------------------------------------------
# Read beats
# -----------------------------------------------------------------------------
def effective_length(length_field):
    return min(length_field & 0x1FF, MAX_READ_BASES)


def read_beats(read_id, length_field, bases, spare_bits=0):
    """Header beat and data beats of one read.

    Bases past the read length that are given in bases fill the rest of the
    last data beat. spare_bits goes to header bits [127:25].
    """
    length = effective_length(length_field)
    if len(bases) < length:
        raise ValueError("fewer bases than the read length")
    header = (read_id & 0xFFFF) | ((length_field & 0x1FF) << 16)
    header |= (spare_bits << 25) & MASK128
    beats = [header]
    count = (length + BEAT_BASES - 1) // BEAT_BASES
    for k in range(count):
        beats.append(pack_bases(bases[BEAT_BASES * k:BEAT_BASES * (k + 1)]))
    return beats


@dataclass(frozen=True)
class Read:
    read_id: int
    length: int
    bases: bytes


def parse_reads(beats):
    """Split a beat stream into reads as the read input does."""
    reads = []
    i = 0
    while i < len(beats):
        header = beats[i]
        read_id = header & 0xFFFF
        length = effective_length(header >> 16)
        count = (length + BEAT_BASES - 1) // BEAT_BASES
        data = beats[i + 1:i + 1 + count]
        if len(data) != count:
            raise ValueError(f"read {read_id:#06x} is cut off")
        bases = bytearray()
        for word in data:
            bases += unpack_bases(word, BEAT_BASES)
        reads.append(Read(read_id, length, bytes(bases[:length])))
        i += 1 + count
    return reads


# -----------------------------------------------------------------------------
# Memory image
# -----------------------------------------------------------------------------
class MemoryImage:
    """Sparse 16-byte beats by byte address; absent beats read 0."""

    def __init__(self):
        self.beats = {}

    def write(self, address, value):
        if address % BEAT_BYTES:
            raise ValueError(f"unaligned beat address {address:#x}")
        if address in self.beats:
            raise ValueError(f"beat {address:#x} written twice")
        self.beats[address] = value & MASK128

    def read(self, address):
        return self.beats.get(address - address % BEAT_BYTES, 0)

    def place_index(self, index, sample_base, ref_base):
        """Write the sample table and the padded reference."""
        # Sample table; bits [95:64] carry the rank, which the lanes ignore
        for rank in range(1, index.n + 1):
            entry = index.sa[rank]
            entry |= index.lcp_lo[rank] << 32
            entry |= index.lcp_hi[rank] << 48
            entry |= rank << 64
            self.write(sample_base + ENTRY_BYTES * rank, entry)

        # Reference through the end of the last line a window can reach
        reach = max(index.sa[1:index.n + 1]) + WINDOW_REACH + 1
        lines = -(-max(reach, len(index.reference)) // LINE_BASES)
        stored = lines * LINE_BASES
        bases = index.padded[:stored]
        bases += bytes(stored - len(bases))
        for beat in range(stored // BEAT_BASES):
            chunk = bases[BEAT_BASES * beat:BEAT_BASES * (beat + 1)]
            self.write(ref_base + BEAT_BYTES * beat, pack_bases(chunk))
        return stored

    def lines(self):
        """Every beat from address 0 to the last one written."""
        if not self.beats:
            return []
        last = max(self.beats) // BEAT_BYTES
        return [self.beats.get(BEAT_BYTES * i, 0) for i in range(last + 1)]


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Config:
    sample_base: int
    ref_base: int
    sa_count: int
    min_seed_len: int
    reseed_len: int
    context_limit: int

    @property
    def seed_cfg(self):
        return (self.min_seed_len & 0x1FF) | ((self.reseed_len & 0x1FF) << 16)

    def registers(self):
        return [
            self.sample_base & MASK32,
            (self.sample_base >> 32) & 0xFF,
            self.ref_base & MASK32,
            (self.ref_base >> 32) & 0xFF,
            self.sa_count & 0xFFFFFF,
            self.seed_cfg,
            self.context_limit & 0xF,
        ]

    @classmethod
    def from_registers(cls, words):
        return cls(
            sample_base=words[0] | ((words[1] & 0xFF) << 32),
            ref_base=words[2] | ((words[3] & 0xFF) << 32),
            sa_count=words[4] & 0xFFFFFF,
            min_seed_len=words[5] & 0x1FF,
            reseed_len=(words[5] >> 16) & 0x1FF,
            context_limit=words[6] & 0xF,
        )


def run_reads(index, reads, config):
    """Expected records of a read stream, grouped by read in input order."""
    records = []
    for read in reads:
        records += process_read(index, read.read_id, read.bases, read.length,
                                config.min_seed_len, config.reseed_len)
    return records


# -----------------------------------------------------------------------------
# Hex files
# -----------------------------------------------------------------------------
def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def check_case(folder, suffix):
    config_words = read_hex(f"{folder}/config{suffix}.hex")
    config = Config.from_registers(config_words)
    lines = read_hex(f"{folder}/mem.hex")
    memory = MemoryImage()
    for i, value in enumerate(lines):
        if value:
            memory.write(BEAT_BYTES * i, value)

    index = Index.from_memory(memory, config.sample_base, config.ref_base,
                              config.sa_count)
    beats = read_hex(f"{folder}/reads{suffix}.hex")
    reads = parse_reads(beats)
    records = run_reads(index, reads, config)
    expected = read_hex(f"{folder}/expected{suffix}.hex")

    problems = []
    steps = sum(record.steps for record in records if record.end)
    counts = [len(reads), len(beats), len(records), steps, len(lines)]
    if config_words[7:12] != counts:
        problems.append(f"config counts {config_words[7:12]} != {counts}")
    got = [record.encode() for record in records]
    for i, (word, want) in enumerate(zip(got, expected)):
        if word != want:
            problems.append(f"record {i}: model {word:032x} file {want:032x}")
            break
    if len(got) != len(expected):
        problems.append(f"{len(got)} records from the model, "
                        f"{len(expected)} in the file")

    name = folder + (" index " + suffix[1:] if suffix else "")
    for problem in problems:
        print(f"FAIL {name}: {problem}")
    if not problems:
        print(f"PASS {name}: {len(reads)} reads, {len(records)} records, "
              f"{steps} steps")
    return not problems


def main(argv=None):
    parser = argparse.ArgumentParser(prog="smem_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser(
        "check", help="rerun a case from its memory image and compare")
    check.add_argument("folders", nargs="+")
    decode = commands.add_parser(
        "decode", help="print the records of a hex file")
    decode.add_argument("file")
    args = parser.parse_args(argv)

    if args.command == "decode":
        for word in read_hex(args.file):
            print(Record.decode(word).describe())
        return 0

    passed = True
    for folder in args.folders:
        if not os.path.isdir(folder):
            print(f"FAIL {folder}: not a case folder")
            passed = False
            continue
        passed &= check_case(folder, "")
        if os.path.exists(os.path.join(folder, "config_b.hex")):
            passed &= check_case(folder, "_b")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
