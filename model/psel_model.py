#!/usr/bin/env python3
"""Reference model of psel, the Deflate optimal-parse selector."""

import argparse
import os
import sys
from collections import Counter

PAGE_BYTES = 4096
SEGMENT_SIZE = 512
SEGMENT_COUNT = PAGE_BYTES // SEGMENT_SIZE
BUCKET_COUNT = 512
MAX_MATCH = 32
MIN_MATCH = 3
LL_SYMBOLS = 288
DIST_SYMBOLS = 32
DIST_BASE = LL_SYMBOLS
HIST_SIZE = LL_SYMBOLS + DIST_SYMBOLS
END_OF_BLOCK = 256
HIST_BEATS = HIST_SIZE // 4
MAX_CODE_LENGTH = 15


class ModelError(Exception):
    pass


def check(condition, message):
    # Raise instead of assert so that python -O keeps every self-check.
    if not condition:
        raise ModelError(message)


# Hash

def rol9(value, amount):
    value &= 0x1FF
    if amount == 0:
        return value
    return ((value << amount) | (value >> (9 - amount))) & 0x1FF


def page_byte(page, position):
    return page[position] if position < PAGE_BYTES else 0


def hash4(page, position):
    return (page_byte(page, position)
            ^ rol9(page_byte(page, position + 1), 3)
            ^ rol9(page_byte(page, position + 2), 6)
            ^ rol9(page_byte(page, position + 3), 1))


# Deflate length and distance codes

_LENGTH_GROUPS = [
    # first symbol, first length, extra bits, symbols in the group
    (257, 3, 0, 8),
    (265, 11, 1, 4),
    (269, 19, 2, 4),
    (273, 35, 3, 4),
    (277, 67, 4, 4),
    (281, 131, 5, 4),
]


def _length_table():
    table = {}
    for first_symbol, first_length, extra, count in _LENGTH_GROUPS:
        for n in range(count):
            symbol = first_symbol + n
            base = first_length + (n << extra)
            top = base + (1 << extra) - 1
            if symbol == 284:
                top = 257
            for length in range(base, top + 1):
                table[length] = (symbol, extra, base)
    table[258] = (285, 0, 258)
    return table


LENGTH_TABLE = _length_table()


def lsym(length):
    return LENGTH_TABLE[length][0]


def lextra(length):
    return LENGTH_TABLE[length][1]


def dextra(code):
    return 0 if code < 4 else code // 2 - 1


def dcode(distance):
    check(1 <= distance <= 32768, f"distance {distance} out of range")
    if distance <= 4:
        return distance - 1
    extra = (distance - 1).bit_length() - 2
    return 2 * extra + 2 + (((distance - 1) >> extra) & 1)


# Code lengths and prices

def fixed_lengths():
    ll_len = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
    d_len = [5] * DIST_SYMBOLS
    return ll_len, d_len


def literal_price(ll_len, byte):
    return ll_len[byte]


def length_price(ll_len, length):
    symbol, extra, _ = LENGTH_TABLE[length]
    return ll_len[symbol] + extra


def distance_price(d_len, code):
    return d_len[code] + dextra(code)


def floor_log2(value):
    check(value >= 1, "floor_log2 of zero")
    return value.bit_length() - 1


def _estimate(total, counts):
    lengths = []
    for count in counts:
        if count == 0:
            lengths.append(min(MAX_CODE_LENGTH, floor_log2(total) + 2))
        else:
            lengths.append(max(1, min(MAX_CODE_LENGTH,
                                      floor_log2(total) - floor_log2(count) + 1)))
    return lengths


def estimate_lengths(histogram, tokens, matches):
    check(tokens >= 16, f"segment with {tokens} tokens")
    ll_len = _estimate(tokens, histogram[:LL_SYMBOLS])
    if matches == 0:
        d_len = [5] * DIST_SYMBOLS
    else:
        d_len = _estimate(matches, histogram[DIST_BASE:])
    return ll_len, d_len


# Head-table search

def new_head_table():
    # Bucket entries are positions, None where the entry is not valid.
    return [[None, None] for _ in range(BUCKET_COUNT)]


def match_length(page, candidate, position, limit):
    length = 0
    while length < limit and page[candidate + length] == page[position + length]:
        length += 1
    return length


def search_segment(page, head, segment, max_match=MAX_MATCH):
    """Records (byte, candidate 0, candidate 1) of one segment; head is updated."""
    end = SEGMENT_SIZE * (segment + 1)
    records = []
    for position in range(SEGMENT_SIZE * segment, end):
        bucket = head[hash4(page, position)]
        limit = min(max_match, end - position)
        candidates = []
        for entry in bucket:
            length = 0
            if entry is not None:
                length = match_length(page, entry, position, limit)
            if length < MIN_MATCH:
                candidates.append((0, 0, 0))
            else:
                distance = position - entry
                candidates.append((length, distance, dcode(distance)))
        bucket[1] = bucket[0]
        bucket[0] = position
        records.append((page[position], candidates[0], candidates[1]))
    return records


def cand_record(record):
    byte, (len0, dist0, dcode0), (len1, dist1, dcode1) = record
    return (byte
            | len0 << 8
            | dist0 << 14
            | len1 << 26
            | dist1 << 32
            | dcode0 << 44
            | dcode1 << 49)


def cand_words(records):
    return [cand_record(records[2 * n]) | cand_record(records[2 * n + 1]) << 64
            for n in range(SEGMENT_SIZE // 2)]


# Cost pass

def choice_byte(candidate, length):
    return 0x80 | candidate << 6 | length


def cost_pass(records, ll_len, d_len, ties=None):
    """Backward pass over one segment; returns (choices, cost[0..512]).

    When ties is a list of 512 sets, each position's set receives the tie
    rules that decided it: 'literal' (the literal equals the best match),
    and for a chosen match 'candidate' (both candidates reach the best) and
    'length' (two lengths of the winning candidate reach the best).
    """
    cost = [0] * (SEGMENT_SIZE + 1)
    choices = [0] * SEGMENT_SIZE
    for i in range(SEGMENT_SIZE - 1, -1, -1):
        byte, *candidates = records[i]
        literal = literal_price(ll_len, byte) + cost[i + 1]
        best = None
        best_choice = 0
        reach = [[], []]
        for k, (length, distance, code) in enumerate(candidates):
            if length == 0:
                continue
            check(i + length <= SEGMENT_SIZE, "match past the segment end")
            distance_bits = distance_price(d_len, code)
            for l in range(MIN_MATCH, length + 1):
                arrival = length_price(ll_len, l) + distance_bits + cost[i + l]
                reach[k].append((arrival, l))
                if best is None or arrival < best:
                    best = arrival
                    best_choice = choice_byte(k, l)
        if best is None or literal <= best:
            cost[i] = literal
            choices[i] = 0
        else:
            cost[i] = best
            choices[i] = best_choice
        if ties is not None and best is not None:
            winners = [[l for arrival, l in reach[k] if arrival == best] for k in (0, 1)]
            if literal == best:
                ties[i].add("literal")
            elif choices[i]:
                if winners[0] and winners[1]:
                    ties[i].add("candidate")
                if len(winners[0] or winners[1]) > 1:
                    ties[i].add("length")
        check(cost[i] < 1 << 14, "cost overflow")
    return choices, cost


def choice_words(choices):
    words = []
    for n in range(SEGMENT_SIZE // 8):
        word = 0
        for j in range(8):
            word |= choices[8 * n + j] << (8 * j)
        words.append(word)
    return words


# Trace and tokens

def literal_token(first, byte):
    return int(first) << 31 | byte


def match_token(first, length, distance):
    code = dcode(distance)
    return (int(first) << 31
            | 1 << 30
            | code << 25
            | (lsym(length) - 256) << 20
            | distance << 8
            | (length - MIN_MATCH))


def trace(records, choices, first=False):
    """Forward pass; returns (tokens, histogram, T, D, path)."""
    histogram = [0] * HIST_SIZE
    tokens = []
    path = []
    matches = 0
    i = 0
    while i < SEGMENT_SIZE:
        path.append(i)
        choice = choices[i]
        byte = records[i][0]
        if choice == 0:
            tokens.append(literal_token(first, byte))
            histogram[byte] += 1
            i += 1
        else:
            k = (choice >> 6) & 1
            length = choice & 0x3F
            candidate_length, distance, code = records[i][1 + k]
            check(MIN_MATCH <= length <= candidate_length, "choice beyond the candidate")
            tokens.append(match_token(first, length, distance))
            histogram[lsym(length)] += 1
            histogram[DIST_BASE + code] += 1
            matches += 1
            i += length
        first = False
    check(i == SEGMENT_SIZE, "trace overran the segment end")
    return tokens, histogram, len(tokens), matches, path


def seg_hist_words(histogram):
    words = []
    for n in range(HIST_SIZE // 5):
        word = 0
        for j in range(5):
            word |= histogram[5 * n + j] << (12 * j)
        words.append(word)
    return words


def seg_hist_word_index(index):
    return index // 5


def page_hist_word_index(index):
    return index // 4


def hist_beats(histogram):
    beats = []
    for w in range(HIST_BEATS):
        beat = 0
        for j in range(4):
            beat |= histogram[4 * w + j] << (16 * j)
        beats.append(beat)
    return beats


# Decoder

def decode_token(word):
    """Fields of one token word, with its upper bits checked against D and L."""
    first = word >> 31 & 1
    is_match = word >> 30 & 1
    code = word >> 25 & 0x1F
    symbol = word >> 20 & 0x1F
    distance = word >> 8 & 0xFFF
    low = word & 0xFF
    if not is_match:
        check(code == 0 and symbol == 0 and distance == 0,
              f"literal token {word:08x} with match fields")
        return first, None, low
    length = low + MIN_MATCH
    check(distance >= 1, f"match token {word:08x} with distance 0")
    check(length in LENGTH_TABLE, f"match token {word:08x} with bad length")
    check(code == dcode(distance), f"match token {word:08x} with wrong distance code")
    check(symbol == lsym(length) - 256, f"match token {word:08x} with wrong length symbol")
    return first, distance, length


def decode_tokens(words):
    out = bytearray()
    for n, word in enumerate(words):
        first, distance, value = decode_token(word)
        check(first == (n == 0), f"first flag wrong on token {n}")
        if distance is None:
            out.append(value)
        else:
            check(distance <= len(out), f"token {n} reaches before the page")
            for _ in range(value):
                out.append(out[-distance])
    return bytes(out)


def count_tokens(words):
    histogram = [0] * HIST_SIZE
    for word in words:
        _, distance, value = decode_token(word)
        if distance is None:
            histogram[value] += 1
        else:
            histogram[lsym(value)] += 1
            histogram[DIST_BASE + dcode(distance)] += 1
    histogram[END_OF_BLOCK] = 1
    return histogram


# Page

class SegmentResult:
    def __init__(self, index):
        self.index = index
        self.records = None
        self.lengths_a = None
        self.lengths_b = None
        self.choices_a = None
        self.choices_b = None
        self.cost_a = None
        self.cost_b = None
        self.histogram_a = None
        self.tokens_a = 0
        self.matches_a = 0
        self.tokens = []
        self.ties_b = Counter()
        self.path_ties_b = Counter()
        self.candidate1_b = 0
        self.candidate1_longer_b = 0


class PageResult:
    def __init__(self, page, max_match):
        self.page = page
        self.max_match = max_match
        self.segments = []
        self.tokens = []
        self.histogram = [0] * HIST_SIZE

    @property
    def matches(self):
        return sum(1 for word in self.tokens if word >> 30 & 1)

    @property
    def literals(self):
        return len(self.tokens) - self.matches

    @property
    def bits(self):
        # Each segment's tokens priced with the lengths of its own pass B.
        return sum(segment.cost_b[0] for segment in self.segments)


def run_page(page, max_match=MAX_MATCH):
    check(len(page) == PAGE_BYTES, f"page of {len(page)} bytes")
    check(16 <= max_match <= 32, f"MAX_MATCH {max_match} outside 16 to 32")
    page = bytes(page)
    result = PageResult(page, max_match)
    head = new_head_table()
    ll_len, d_len = fixed_lengths()
    for s in range(SEGMENT_COUNT):
        segment = SegmentResult(s)
        records = search_segment(page, head, s, max_match)
        segment.records = records

        # pass A
        segment.lengths_a = (ll_len, d_len)
        segment.choices_a, segment.cost_a = cost_pass(records, ll_len, d_len)
        _, histogram_a, tokens_a, matches_a, _ = trace(records, segment.choices_a)
        segment.histogram_a = histogram_a
        segment.tokens_a = tokens_a
        segment.matches_a = matches_a

        # length estimate
        ll_len, d_len = estimate_lengths(histogram_a, tokens_a, matches_a)

        # pass B
        segment.lengths_b = (ll_len, d_len)
        ties = [set() for _ in range(SEGMENT_SIZE)]
        segment.choices_b, segment.cost_b = cost_pass(records, ll_len, d_len, ties)
        tokens, histogram_b, _, _, path = trace(records, segment.choices_b, first=(s == 0))
        segment.tokens = tokens
        for i in range(SEGMENT_SIZE):
            segment.ties_b.update(ties[i])
        for i in path:
            segment.path_ties_b.update(ties[i])
            choice = segment.choices_b[i]
            if choice & 0xC0 == 0xC0:
                segment.candidate1_b += 1
                if records[i][2][0] > records[i][1][0]:
                    segment.candidate1_longer_b += 1
        result.tokens.extend(tokens)
        for index in range(HIST_SIZE):
            result.histogram[index] += histogram_b[index]
        result.segments.append(segment)

    result.histogram[END_OF_BLOCK] = 1
    check(decode_tokens(result.tokens) == page, "tokens do not decode to the page")
    check(count_tokens(result.tokens) == result.histogram, "histogram differs from the tokens")
    return result


# Files

def read_page_hex(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    lines = [line for line in lines if line]
    check(len(lines) == PAGE_BYTES // 16, f"{path}: {len(lines)} beats, expected 256")
    page = bytearray()
    for number, line in enumerate(lines):
        check(len(line) == 32, f"{path}: beat {number} is not 32 hex digits")
        beat = int(line, 16)
        page.extend(beat.to_bytes(16, "little"))
    return bytes(page)


def page_hex_lines(page):
    return [f"{int.from_bytes(page[16 * k:16 * k + 16], 'little'):032x}"
            for k in range(PAGE_BYTES // 16)]


def token_hex_lines(tokens):
    return [f"{len(tokens):08x}"] + [f"{word:08x}" for word in tokens]


def hist_hex_lines(histogram):
    return [f"{beat:016x}" for beat in hist_beats(histogram)]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def length_hex_lines(lengths):
    ll_len, d_len = lengths
    return [f"{value:x}" for value in ll_len + d_len]


def write_dump(result, directory):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "page.hex"), page_hex_lines(result.page))
    write_lines(os.path.join(directory, "tok.hex"), token_hex_lines(result.tokens))
    write_lines(os.path.join(directory, "hist.hex"), hist_hex_lines(result.histogram))
    for segment in result.segments:
        stem = os.path.join(directory, f"seg{segment.index}")
        write_lines(stem + ".cand.hex", [f"{word:032x}" for word in cand_words(segment.records)])
        write_lines(stem + ".len_a.hex", length_hex_lines(segment.lengths_a))
        write_lines(stem + ".len_b.hex", length_hex_lines(segment.lengths_b))
        write_lines(stem + ".choice_a.hex", [f"{word:016x}" for word in choice_words(segment.choices_a)])
        write_lines(stem + ".choice_b.hex", [f"{word:016x}" for word in choice_words(segment.choices_b)])
        write_lines(stem + ".cost_a.hex", [f"{value:04x}" for value in segment.cost_a])
        write_lines(stem + ".cost_b.hex", [f"{value:04x}" for value in segment.cost_b])
        write_lines(stem + ".seg_hist.hex", [f"{word:016x}" for word in seg_hist_words(segment.histogram_a)])
        write_lines(stem + ".td.hex", [f"{segment.tokens_a:04x}", f"{segment.matches_a:04x}"])
        write_lines(stem + ".tok.hex", token_hex_lines(segment.tokens))


# Report

def describe_token(word):
    first, distance, value = decode_token(word)
    mark = " first" if first else ""
    if distance is None:
        shown = chr(value) if 0x20 <= value < 0x7F else "."
        return f"literal 0x{value:02x} '{shown}'{mark}"
    return f"match length {value} distance {distance} (symbol {lsym(value)}, code {dcode(distance)}){mark}"


def summary_lines(result):
    lines = [
        f"tokens {len(result.tokens)}, matches {result.matches}, literals {result.literals}, "
        f"bits {result.bits} (each segment under its pass B lengths), MAX_MATCH {result.max_match}",
    ]
    for segment in result.segments:
        lines.append(
            f"segment {segment.index}: T {segment.tokens_a} D {segment.matches_a}, "
            f"pass B tokens {len(segment.tokens)} bits {segment.cost_b[0]}")
    return lines


def tie_lines(result):
    path = Counter()
    every = Counter()
    candidate1 = 0
    longer = 0
    for segment in result.segments:
        path.update(segment.path_ties_b)
        every.update(segment.ties_b)
        candidate1 += segment.candidate1_b
        longer += segment.candidate1_longer_b
    rules = ("literal", "candidate", "length")
    return [
        "pass B ties on the token path: " + ", ".join(f"{rule} {path[rule]}" for rule in rules),
        "pass B ties at all positions: " + ", ".join(f"{rule} {every[rule]}" for rule in rules),
        f"pass B tokens from candidate 1: {candidate1} ({longer} longer than candidate 0, "
        f"{candidate1 - longer} cheaper at equal or shorter length)",
    ]


DUMP_FILES = """\
dump files (one set per segment N):
  segN.cand.hex      u_cand words, 256 lines of 32 hex digits
  segN.len_a.hex     code lengths priced by pass A, 320 lines (ll_len 0-287, d_len 288-319)
  segN.len_b.hex     code lengths priced by pass B, same layout
  segN.choice_a.hex  u_choice words of pass A, 64 lines of 16 hex digits (word i/8 of the half)
  segN.choice_b.hex  u_choice words of pass B, same layout
  segN.cost_a.hex    cost[0..512] of pass A, 513 lines of 4 hex digits
  segN.cost_b.hex    cost[0..512] of pass B
  segN.seg_hist.hex  u_seg_hist words after trace A, 64 lines of 16 hex digits
  segN.td.hex        T then D of pass A, 4 hex digits each
  segN.tok.hex       token count then the segment's tokens
and page.hex, tok.hex and hist.hex for the whole page."""


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reference model of psel: tokens and histogram of one page.",
        epilog=DUMP_FILES,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("page", help="page file, 256 lines of 32 hex digits")
    parser.add_argument("--max-match", type=int, default=MAX_MATCH)
    parser.add_argument("--dump", metavar="DIR", help="write per-segment intermediate files into DIR")
    parser.add_argument("--quiet", action="store_true", help="print the summary only")
    args = parser.parse_args(argv)

    try:
        page = read_page_hex(args.page)
        result = run_page(page, args.max_match)
    except (ModelError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    if not args.quiet:
        for n, word in enumerate(result.tokens):
            print(f"tok {n:4d} {word:08x}  {describe_token(word)}")
        for w, beat in enumerate(hist_beats(result.histogram)):
            counts = " ".join(f"{result.histogram[4 * w + j]:5d}" for j in range(4))
            print(f"hist {w:2d} {beat:016x}  indices {4 * w}-{4 * w + 3}: {counts}")
    for line in summary_lines(result) + tie_lines(result):
        print(line)
    if args.dump:
        write_dump(result, args.dump)
        print(f"dump written to {args.dump}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
