#!/usr/bin/env python3
"""Hand-worked checks of the psel reference model."""

import os
import sys
import traceback
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import psel_model as model  # noqa: E402


def test_token_examples():
    assert model.literal_token(True, ord("a")) == 0x80000061
    assert model.match_token(False, 4, 100) == 0x5A206401
    assert model.decode_token(0x5A206401) == (0, 100, 4)


def test_hash_abcd():
    # "abcd" = 61 62 63 64, as 9-bit values
    #   b0           = 0_0110_0001              = 0x061
    #   rol9(0x62,3) = 0x310 & 0x1FF | 0x62>>6  = 0x110 | 0x001 = 0x111
    #   rol9(0x63,6) = 0x18C0 & 0x1FF | 0x63>>3 = 0x0C0 | 0x00C = 0x0CC
    #   rol9(0x64,1) = 0x0C8
    #   0x061 ^ 0x111 = 0x170, ^ 0x0CC = 0x1BC, ^ 0x0C8 = 0x174
    assert model.hash4(b"abcd", 0) == 0x174


def test_hash_wraps():
    # ff ff ff ff: rol3 = 0x1FB, rol6 = 0x1C0 | 0x1F = 0x1DF, rol1 = 0x1FE
    #   0x0FF ^ 0x1FB = 0x104, ^ 0x1DF = 0x0DB, ^ 0x1FE = 0x125
    assert model.hash4(b"\xff\xff\xff\xff", 0) == 0x125


def test_hash_past_page_end():
    # bytes beyond position 4095 read as 0, so the last position hashes its own byte
    page = bytearray(model.PAGE_BYTES)
    page[4095] = 0x61
    assert model.hash4(page, 4095) == 0x061
    assert model.hash4(page, 4094) == model.rol9(0x61, 3)


def test_length_symbols():
    expected = {3: (257, 0), 4: (258, 0), 10: (264, 0), 11: (265, 1), 12: (265, 1),
                13: (266, 1), 18: (268, 1), 19: (269, 2), 22: (269, 2), 23: (270, 2),
                27: (271, 2), 30: (271, 2), 31: (272, 2), 32: (272, 2), 258: (285, 0)}
    for length, (symbol, extra) in expected.items():
        assert (model.lsym(length), model.lextra(length)) == (symbol, extra), length


def test_distance_codes():
    expected = {1: 0, 2: 1, 4: 3, 5: 4, 6: 4, 7: 5, 8: 5, 9: 6, 12: 6, 13: 7, 16: 7,
                17: 8, 24: 8, 25: 9, 32: 9, 33: 10, 97: 13, 100: 13, 128: 13,
                2048: 21, 2049: 22, 3072: 22, 3073: 23, 4093: 23, 4096: 23}
    for distance, code in expected.items():
        assert model.dcode(distance) == code, distance
    assert [model.dextra(code) for code in (0, 3, 4, 5, 13, 22, 23)] == [0, 0, 1, 1, 5, 10, 10]


def test_fixed_prices():
    ll_len, d_len = model.fixed_lengths()
    assert model.literal_price(ll_len, ord("a")) == 8
    assert model.literal_price(ll_len, 143) == 8
    assert model.literal_price(ll_len, 144) == 9
    assert model.length_price(ll_len, 3) == 7
    assert model.length_price(ll_len, 11) == 8
    assert model.length_price(ll_len, 32) == 9
    assert ll_len[280] == 8 and len(ll_len) == 288
    assert model.distance_price(d_len, model.dcode(1)) == 5
    assert model.distance_price(d_len, model.dcode(100)) == 10
    assert model.distance_price(d_len, model.dcode(4093)) == 15


def test_estimate():
    # T = 20: fl(T) = 4, so an unused symbol gets 6, a count of 1 gets 5,
    # a count of 5 gets 4 - 2 + 1 = 3 and a count of 20 gets 1
    histogram = [0] * model.HIST_SIZE
    histogram[ord("a")] = 5
    histogram[ord("b")] = 1
    histogram[ord("c")] = 14
    ll_len, d_len = model.estimate_lengths(histogram, 20, 0)
    assert (ll_len[ord("a")], ll_len[ord("b")], ll_len[ord("c")], ll_len[0]) == (3, 5, 2, 6)
    assert d_len == [5] * 32
    histogram[ord("c")] = 20
    histogram[model.DIST_BASE + 13] = 3
    ll_len, d_len = model.estimate_lengths(histogram, 20, 3)
    assert ll_len[ord("c")] == 1
    assert (d_len[13], d_len[0]) == (1, 3)


def test_histogram_words():
    # length 4 and distance 100 fall in words 51 and 60, a literal "a" in word 19
    assert model.seg_hist_word_index(model.lsym(4)) == 51
    assert model.seg_hist_word_index(model.DIST_BASE + model.dcode(100)) == 60
    assert model.seg_hist_word_index(ord("a")) == 19
    histogram = [0] * model.HIST_SIZE
    histogram[model.END_OF_BLOCK] = 1
    histogram[319] = 0xABCD
    beats = model.hist_beats(histogram)
    assert beats[64] == 1 and beats[79] == 0xABCD << 48


def test_cost_pass_by_hand():
    # Every literal costs 4 ("b" costs 6) and every match of length 3 to 10
    # at distance 1 to 4 costs 8. All positions are "a" literals except:
    #   509  cand0 (3, dist 1)                   lit 4+8=12, l3 8+0=8       -> 0x83, cost 8
    #   508  cand0 (4, dist 1)                   lit 12, l3 8+4=12, l4 8    -> 0x84, cost 8
    #   507  cand0 (5, dist 1), cand1 (5, dist 3) lit 12, both reach 8 at l5 -> 0x85, cost 8
    #   506  cand0 (5, dist 1)                   lit 4+8=12, best l5 8+4=12 -> literal, cost 12
    #   505  "b", cand0 (4, dist 1)              lit 6+12=18, l3 = l4 = 16  -> 0x83, cost 16
    # with cost[510] = 8, cost[511] = 4 and cost[504] = 20.
    records = [(ord("a"), (0, 0, 0), (0, 0, 0))] * model.SEGMENT_SIZE
    records[509] = (ord("a"), (3, 1, 0), (0, 0, 0))
    records[508] = (ord("a"), (4, 1, 0), (0, 0, 0))
    records[507] = (ord("a"), (5, 1, 0), (5, 3, 2))
    records[506] = (ord("a"), (5, 1, 0), (0, 0, 0))
    records[505] = (ord("b"), (4, 1, 0), (0, 0, 0))
    ll_len = [4] * 288
    ll_len[ord("b")] = 6
    d_len = [4] * 32
    ties = [set() for _ in range(model.SEGMENT_SIZE)]
    choices, cost = model.cost_pass(records, ll_len, d_len, ties)
    assert cost[504:] == [20, 16, 12, 8, 8, 8, 8, 4, 0]
    assert choices[504:] == [0, 0x83, 0, 0x85, 0x84, 0x83, 0, 0]
    assert (ties[507], ties[506], ties[505]) == ({"candidate"}, {"literal"}, {"length"})
    assert cost[0] == 4 * 505 + 16
    tokens, histogram, total, matches, path = model.trace(records, choices, first=True)
    assert (total, matches) == (507, 2)
    assert path[-2:] == [505, 508]
    assert tokens[0] == 0x80000061
    assert tokens[-2:] == [model.match_token(False, 3, 1), model.match_token(False, 4, 1)]
    assert histogram[ord("a")] == 505 and histogram[ord("b")] == 0
    assert histogram[257] == 1 and histogram[258] == 1 and histogram[model.DIST_BASE] == 2


def test_decoder():
    tokens = [model.literal_token(True, ord("a")), model.literal_token(False, ord("b")),
              model.match_token(False, 4, 2)]
    assert model.decode_tokens(tokens) == b"ababab"
    for bad in ([tokens[1]], [tokens[0], tokens[0]], [tokens[0], tokens[2]],
                [tokens[0], tokens[1], tokens[2] ^ 1 << 25]):
        try:
            model.decode_tokens(bad)
        except model.ModelError:
            continue
        raise AssertionError(f"decoder took {bad}")


def test_search_head_table():
    # "abcdabcdabcd...": position 4 finds 0, position 8 finds 4 then 0
    page = (b"abcd" * 3 + b"xyz!") + bytes(model.PAGE_BYTES - 16)
    head = model.new_head_table()
    records = model.search_segment(page, head, 0)
    assert records[0] == (ord("a"), (0, 0, 0), (0, 0, 0))
    assert records[4] == (ord("a"), (8, 4, 3), (0, 0, 0))
    assert records[8] == (ord("a"), (4, 4, 3), (4, 8, 5))
    assert records[13] == (ord("y"), (0, 0, 0), (0, 0, 0))
    # the run of zeros is clipped at the segment end
    assert records[510] == (0, (0, 0, 0), (0, 0, 0))
    assert records[509] == (0, (3, 1, 0), (3, 2, 1))
    # {10'b0, dcode1 5, dcode0 3, dist1 8, len1 4, dist0 4, len0 4, byte 61}
    assert model.cand_record(records[8]) == 0x000A300810010461


def test_zeros_page():
    result = model.run_page(bytes(model.PAGE_BYTES))
    assert result.tokens[0] == 0x80000000
    assert all(word >> 30 & 1 for word in result.tokens[1:])
    assert len(result.tokens) == 129
    assert result.histogram[model.END_OF_BLOCK] == 1
    assert result.histogram[model.DIST_BASE] == 128


# Deflate bases, for an encoder that does not share the model's tables
LENGTH_BASES = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59,
                67, 83, 99, 115, 131, 163, 195, 227, 258]
DISTANCE_BASES = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385,
                  513, 769, 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DISTANCE_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9,
                  10, 10, 11, 11, 12, 12, 13, 13]


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def bits(self, value, count):
        self.value |= value << self.count
        self.count += count

    def huffman(self, code, count):
        self.bits(int(f"{code:0{count}b}"[::-1], 2), count)

    def literal_length(self, symbol):
        if symbol < 144:
            self.huffman(0x30 + symbol, 8)
        elif symbol < 256:
            self.huffman(0x190 + symbol - 144, 9)
        elif symbol < 280:
            self.huffman(symbol - 256, 7)
        else:
            self.huffman(0xC0 + symbol - 280, 8)


def fixed_block(tokens):
    """Tokens as one final fixed-Huffman Deflate block; returns (bytes, bits of the tokens)."""
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(1, 2)
    for word in tokens:
        _, distance, value = model.decode_token(word)
        if distance is None:
            writer.literal_length(value)
            continue
        symbol = word >> 20 & 0x1F
        code = word >> 25 & 0x1F
        writer.literal_length(256 + symbol)
        writer.bits(value - LENGTH_BASES[symbol - 1], LENGTH_EXTRA[symbol - 1])
        writer.huffman(code, 5)
        writer.bits(distance - DISTANCE_BASES[code], DISTANCE_EXTRA[code])
    token_bits = writer.count - 3
    writer.literal_length(256)
    return writer.value.to_bytes((writer.count + 7) // 8, "little"), token_bits


def test_tokens_inflate():
    # zlib must inflate the page's tokens, and the fixed-code size of pass A
    # of segment 0 must equal that pass's cost
    text = b"psel prices every parse of a segment, and the cheapest parse wins. "
    page = bytearray((text * 70)[:model.PAGE_BYTES])
    for n in range(0, model.PAGE_BYTES, 37):
        page[n] = n * 7 & 0xFF
    result = model.run_page(bytes(page))
    data, _ = fixed_block(result.tokens)
    assert zlib.decompress(data, -15) == bytes(page)
    segment = result.segments[0]
    tokens_a = model.trace(segment.records, segment.choices_a, first=True)[0]
    _, bits = fixed_block(tokens_a)
    assert bits == segment.cost_a[0]


def main():
    if not __debug__:
        print("asserts are off under python -O, so nothing would be checked")
        print("0 passed, 1 failed")
        return 1
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
