#!/usr/bin/env python3
"""Generate the testbench pages of psel and their expected tokens and histograms."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import psel_model as model  # noqa: E402

PAGE = model.PAGE_BYTES
SEGMENT = model.SEGMENT_SIZE


class Lcg:
    """64-bit linear congruential generator, so the pages never depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & (1 << 64) - 1

    def next32(self):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) & (1 << 64) - 1
        return self.state >> 32

    def below(self, bound):
        return self.next32() % bound

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def byte(self):
        return self.next32() >> 24

    def choice(self, items):
        return items[self.below(len(items))]

    def chance(self, percent):
        return self.below(100) < percent

    def bytes(self, count):
        return bytes(self.byte() for _ in range(count))


WORDS = """
the of and to in is that for it as was with be by on not he this are or his
from at which but have an they you were her she there been one all we their
has would when if so no will can more other its into some time what could
about than them only then these two may first any like over new such after
most also made before through back where much way even well because each
under while last might great same another found still between never should
page block data engine segment match length distance code table symbol
literal stream token window buffer clock cycle memory bucket candidate
search cost trace estimate histogram parse offset value register count
""".split()


def fill(out, count, rng, maker):
    end = len(out) + count
    while len(out) < end:
        maker(out, end, rng)
    del out[end:]


def make_text(out, end, rng):
    sentence = []
    for n in range(rng.between(4, 14)):
        word = rng.choice(WORDS)
        if n == 0:
            word = word.capitalize()
        sentence.append(word)
        if n > 1 and rng.chance(8):
            sentence[-1] += ","
    text = " ".join(sentence) + rng.choice([". ", ". ", ". ", "? ", ".\n", ".\n\n"])
    out.extend(text.encode())


def make_runs(out, end, rng):
    value = rng.byte()
    out.extend(bytes([value]) * rng.choice([rng.between(3, 12), rng.between(13, 40), rng.between(41, 150)]))
    out.extend(rng.bytes(rng.between(1, 16)))


def make_random(out, end, rng):
    out.extend(rng.bytes(end - len(out)))


def make_zeros(out, end, rng):
    out.extend(bytes(end - len(out)))


SHORT_ALPHABET = b"abcdefghijklmnopqrstuvwxyz012345"


def make_short(out, end, rng):
    # Pieces of four bytes copied from earlier in the page, and pieces of
    # three whose next piece starts with the byte that followed the source
    # (but not with the two), so that the parse prefers length 3 there.
    # Most sources lie within 400 bytes, because older ones have often left
    # their head-table bucket.
    if len(out) % SEGMENT == 0:
        fresh = 96 if len(out) < SEGMENT else 24
        out.extend(rng.choice(SHORT_ALPHABET) for _ in range(fresh))
        return
    start = len(out)
    reach = 3000 if rng.chance(15) else 400
    low = max(0, start - reach)
    for _ in range(200):
        source = rng.between(low, start - 8)
        if rng.chance(35):
            follow = out[source + 3]
            followers = [o for o in range(max(0, start - 400), start - 8)
                         if out[o] == follow and o != source + 3 and out[o + 1] != out[source + 4]]
            if followers:
                following = rng.choice(followers)
                out.extend(out[source:source + 3])
                out.extend(out[following:following + 4])
                return
        else:
            out.extend(out[source:source + 4])
            return
    out.extend(rng.choice(SHORT_ALPHABET) for _ in range(4))


def page_text(rng):
    out = bytearray()
    fill(out, PAGE, rng, make_text)
    return out


def page_runs(rng):
    out = bytearray()
    fill(out, PAGE, rng, make_runs)
    return out


def page_random(rng):
    return bytearray(rng.bytes(PAGE))


def page_zeros(rng):
    return bytearray(PAGE)


def page_short(rng):
    out = bytearray()
    for _ in range(model.SEGMENT_COUNT):
        fill(out, SEGMENT, rng, make_short)
    return out


def page_mixed(rng):
    out = bytearray()
    fill(out, SEGMENT, rng, make_text)
    fill(out, SEGMENT, rng, make_random)
    fill(out, SEGMENT, rng, make_runs)
    fill(out, SEGMENT, rng, make_short)
    fill(out, SEGMENT, rng, make_zeros)

    # segment 5 ends 20 bytes into a repeat of 100 random bytes
    fill(out, 300, rng, make_text)
    source = len(out)
    fill(out, 100, rng, make_random)
    fill(out, SEGMENT - 420, rng, make_text)
    out.extend(out[source:source + 100])
    fill(out, 7 * SEGMENT - len(out), rng, make_runs)
    fill(out, SEGMENT, rng, make_text)
    return out


def page_candidate1(rng):
    # Each phrase is followed later by a decoy that shares only its first
    # bytes and then by the phrase again. The decoy becomes the newest
    # entry of the phrase's bucket, so the longer match is candidate 1.
    out = bytearray()
    phrases = []
    while len(out) < PAGE:
        step = rng.below(4)
        if step == 0 or len(phrases) < 3:
            phrase = rng.bytes(rng.between(12, 40))
            phrases.append(phrase)
            out.extend(phrase)
        elif step == 1:
            phrase = rng.choice(phrases)
            out.extend(phrase[:rng.between(4, 9)])
            out.extend(rng.bytes(rng.between(1, 6)))
        elif step == 2:
            out.extend(rng.choice(phrases))
        else:
            fill(out, rng.between(5, 30), rng, make_text)
    return out[:PAGE]


def page_far(rng):
    # Segment 0 is random and segments 1 to 5 are zeros, so segment 0's
    # positions stay in the head table. Segments 6 and 7 copy pieces of
    # segment 0 (distances up to 4093, codes 22 and 23). The page ends with
    # bytes 0 to 2, and byte 3 is 0, so the hash of position 4093 reads a 0
    # beyond the page end and finds position 0 at distance 4093.
    while True:
        out = bytearray(rng.bytes(SEGMENT))
        out[3] = 0
        out.extend(bytes(5 * SEGMENT))
        while len(out) < PAGE - 3:
            length = rng.between(4, 48)
            source = rng.between(8, SEGMENT - length)
            out.extend(out[source:source + length])
            out.extend(rng.bytes(rng.between(0, 3)))
        del out[PAGE - 3:]
        out.extend(out[0:3])
        target = model.hash4(out, 0)
        if all(model.hash4(out, p) != target for p in range(1, PAGE - 3)):
            return out


def page_dual(rng):
    # Groups of three cut copies of one random block, each group shorter
    # than the one before, so that both head entries of a copy's first
    # position reach its length at two distance codes. Every match length
    # from 32 down to 3 then chooses between the candidates.
    out = bytearray()
    while True:
        block = rng.bytes(40)
        out.extend(block)
        out.extend(block)
        for length in range(32, 2, -1):
            for _ in range(3):
                out.extend(block[:length])
                junk = rng.byte()
                while junk == block[length]:
                    junk = rng.byte()
                out.append(junk)
                if len(out) >= PAGE:
                    return out[:PAGE]


def hash_partner(target, avoid, rng):
    # Four bytes with the given hash whose first byte is not avoid
    while True:
        tail = rng.bytes(3)
        first = target ^ model.rol9(tail[0], 3) ^ model.rol9(tail[1], 6) ^ model.rol9(tail[2], 1)
        if first < 256 and first != avoid:
            return bytes([first]) + tail


def decoyed_copy(out, source, copy, gap, rng):
    # Appends source, a decoy with the same hash but another first byte, and copy, gap bytes after
    # the end of source. The decoy takes the newest entry of the bucket, so copy finds source as
    # candidate 1 and nothing as candidate 0. Returns False, with out as it was, when another
    # position in between hashes to that bucket too.
    start = len(out)
    target = model.hash4(source, 0)
    out.extend(source)
    before = rng.between(1, gap - 5)
    out.extend(rng.bytes(before))
    decoy = len(out)
    out.extend(hash_partner(target, source[0], rng))
    out.extend(rng.bytes(gap - before - 4))
    copy_start = len(out)
    out.extend(copy)
    if any(model.hash4(out, p) == target for p in range(start + 1, copy_start) if p != decoy):
        del out[start:]
        return False
    return True


def page_decoy(rng):
    # Segment s copies phrases of lengths 4 + s + 8k behind decoys, and the byte after each copy
    # differs from the one after its source, so every length from 4 to 32 is candidate 1's alone
    # once. Then four 4-byte words repeat between random bytes, so that pass B prices lengths 4
    # and up below length 3.
    # The segment ends in a decoyed 3-byte copy whose source is followed by the first byte of the
    # next segment (0 after the last, as the hash reads beyond the page), so the two hash alike
    # and the segment end clips the match to exactly 3 bytes.
    firsts = rng.bytes(model.SEGMENT_COUNT) + bytes(1)
    out = bytearray()
    for s in range(model.SEGMENT_COUNT):
        out.append(firsts[s])
        for length in range(4 + s, model.MAX_MATCH + 1, 8):
            while True:
                phrase = rng.bytes(length)
                follower = rng.byte()
                if decoyed_copy(out, phrase + bytes([follower]), phrase + bytes([follower ^ 0x55]),
                                rng.between(6, 10), rng):
                    break
        words = [rng.bytes(4) for _ in range(4)]
        distance = rng.between(20, 30)
        source = SEGMENT * (s + 1) - 3 - distance
        while len(out) < source:
            out.extend(rng.choice(words))
            out.extend(rng.bytes(rng.between(1, 3)))
        del out[source:]
        while True:
            phrase = rng.bytes(3)
            if decoyed_copy(out, phrase + firsts[s + 1:s + 2], phrase, distance - 4, rng):
                break
    return out


def token_positions(segment):
    position = SEGMENT * segment.index
    for word in segment.tokens:
        _, distance, value = model.decode_token(word)
        yield position, distance, value
        position += 1 if distance is None else value


def matches_of(result):
    return [(position, distance, length)
            for segment in result.segments
            for position, distance, length in token_positions(segment)
            if distance is not None]


def expect_text(result):
    return result.matches >= 100 and result.literals >= 500


def expect_runs(result):
    lengths = [length for _, _, length in matches_of(result)]
    return lengths.count(result.max_match) >= 20 and min(lengths) < 8


def expect_random(result):
    return result.matches == 0


def expect_zeros(result):
    matches = matches_of(result)
    return (result.literals == 1
            and all(distance == 1 for _, distance, _ in matches)
            and all(length in (result.max_match, result.max_match - 1) for _, _, length in matches))


def expect_short(result):
    matches = matches_of(result)
    short = sum(1 for _, _, length in matches if length <= 4)
    threes = sum(1 for _, _, length in matches if length == 3)
    in_a_row = sum(1 for before, after in zip(result.tokens, result.tokens[1:])
                   if before >> 30 & 1 and after >> 30 & 1)
    distances = {distance for _, distance, _ in matches}
    return short >= 0.8 * len(matches) and threes >= 50 and in_a_row >= 400 and len(distances) >= 200


def expect_mixed(result):
    # segment 5 ends in a match that the segment end cuts short
    end = 6 * SEGMENT
    page = result.page
    *_, (position, distance, length) = token_positions(result.segments[5])
    return (distance is not None and position + length == end
            and length < result.max_match and page[end] == page[end - distance])


def expect_candidate1(result):
    return sum(segment.candidate1_b for segment in result.segments) >= 50


def expect_far(result):
    _, distance, length = model.decode_token(result.tokens[-1])
    codes = {model.dcode(distance) for _, distance, _ in matches_of(result)}
    return distance == PAGE - 3 and length == 3 and {22, 23} <= codes


def expect_dual(result):
    # lengths at which a chosen match had both candidates in reach, at two codes
    lengths = set()
    for segment in result.segments:
        for position, distance, length in token_positions(segment):
            if distance is None:
                continue
            _, first, second = segment.records[position - SEGMENT * segment.index]
            if first[0] >= length and second[0] >= length and first[2] != second[2]:
                lengths.add(length)
    return len(lengths) >= 20


def candidate1_alone(result):
    # Lengths that pass B takes from candidate 1 on the token path where the record holds exactly
    # that length and candidate 0 less, and the segments where this happens at position 509 with
    # a length from 4 to 7 priced below length 3
    lengths = set()
    clipped = []
    for segment in result.segments:
        for position, distance, length in token_positions(segment):
            index = position - SEGMENT * segment.index
            if distance is None or segment.choices_b[index] != model.choice_byte(1, length):
                continue
            _, first, second = segment.records[index]
            if second[0] != length or first[0] >= length:
                continue
            lengths.add(length)
            ll_len = segment.lengths_b[0]
            if (index == SEGMENT - 3 and min(model.length_price(ll_len, l) for l in range(4, 8))
                    < model.length_price(ll_len, 3)):
                clipped.append(segment.index)
    return lengths, clipped


def expect_decoy(result):
    lengths, clipped = candidate1_alone(result)
    return lengths >= set(range(model.MIN_MATCH, result.max_match + 1)) and len(clipped) >= 6 and 7 in clipped


CASES = [
    ("text", 0x7465787431, page_text, expect_text),
    ("runs", 0x72756E7332, page_runs, expect_runs),
    ("random", 0x72616E6433, page_random, expect_random),
    ("zeros", 0, page_zeros, expect_zeros),
    ("short", 0x73686F7234, page_short, expect_short),
    ("mixed", 0x6D69786535, page_mixed, expect_mixed),
    ("cand1", 0x63616E6436, page_candidate1, expect_candidate1),
    ("far", 0x6661727237, page_far, expect_far),
    ("dual", 0x6475616C38, page_dual, expect_dual),
    ("decoy", 0x6465636F39, page_decoy, expect_decoy),
]


def case_files(name, result):
    return {
        f"{name}.page.hex": model.page_hex_lines(result.page),
        f"{name}.tok.hex": model.token_hex_lines(result.tokens),
        f"{name}.hist.hex": model.hist_hex_lines(result.histogram),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE, help="output folder (default: this folder)")
    parser.add_argument("--max-match", type=int, default=model.MAX_MATCH)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder instead of writing them")
    args = parser.parse_args(argv)

    passed = 0
    failed = 0
    for name, seed, maker, expect in CASES:
        page = bytes(maker(Lcg(seed)))
        result = model.run_page(page, args.max_match)
        print(f"{name}:")
        for line in model.summary_lines(result) + model.tie_lines(result):
            print("  " + line)
        lengths, clipped = candidate1_alone(result)
        print(f"  candidate 1 alone at its exact length on the token path: {len(lengths)} lengths, "
              f"at position 509 in {len(clipped)} segments")
        if expect(result):
            passed += 1
        else:
            print(f"  FAILED: the page does not show what the case is for ({expect.__name__})")
            failed += 1
        for filename, lines in case_files(name, result).items():
            path = os.path.join(args.out, filename)
            text = "\n".join(lines) + "\n"
            if args.check:
                try:
                    with open(path) as handle:
                        same = handle.read() == text
                except OSError:
                    same = False
                if same:
                    passed += 1
                else:
                    print(f"  FAILED: {path} differs from the model")
                    failed += 1
            else:
                os.makedirs(args.out, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
