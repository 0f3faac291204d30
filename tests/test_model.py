"""Tests of the reference model."""

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import aes, gf, tree  # noqa: E402
from model.engine import (Engine, REG_CONTROL, REG_STATUS, REG_KEY_LO, REG_KEY_HI,  # noqa: E402
                          REG_BASE_LO, REG_BASE_HI, REG_LEVEL_OFFSET, REG_ROOT_INDEX,
                          REG_ROOT_LO, REG_ROOT_HI, REG_ID, STATUS_IDLE, STATUS_READY,
                          STATUS_TREE_LOST, STATUS_REFUSED_BIT)
from model.tree import (OP_READ, OP_WRITE, OP_INITIALIZE, OP_RESERVED, KIND_COUNTER,  # noqa: E402
                        KIND_LINE_CHECK, KIND_WRITE_TAG, KIND_INITIALIZE_DONE,
                        STATUS_PASS, STATUS_FAIL, STATUS_REFUSED)

CIPHER_KEY = 0x000102030405060708090A0B0C0D0E0F
HASH_KEY = 0x9E3779B97F4A7C15
NODE_BASE = 0x0000_4000_0000
OFFSETS = [0, 65536, 65536 + 8192, 65536 + 8192 + 1024]


# Cipher

def test_aes_known_answer():
    # FIPS-197 Appendix C.1
    key = 0x000102030405060708090A0B0C0D0E0F
    plaintext = 0x00112233445566778899AABBCCDDEEFF
    assert aes.encrypt_int(key, plaintext) == 0x69C4E0D86A7B0430D8CDB78070B4C55A


def test_sbox_is_a_permutation_with_known_entries():
    assert sorted(aes.SBOX) == list(range(256))
    assert aes.SBOX[0x00] == 0x63
    assert aes.SBOX[0x01] == 0x7C
    assert aes.SBOX[0x53] == 0xED


def test_pad_is_low_half_of_ciphertext():
    value = tree.nonce(2, 0x1234_5678_9AC0, 77)
    assert tree.pad(CIPHER_KEY, value) == aes.encrypt_int(CIPHER_KEY, value) & gf.MASK64


# GF(2^64)

def test_gf_identity_and_zero():
    rng = random.Random(1)
    for _ in range(20):
        a = rng.getrandbits(64)
        assert gf.multiply(a, 1) == a
        assert gf.multiply(1, a) == a
        assert gf.multiply(a, 0) == 0


def test_gf_commutative_and_distributive():
    rng = random.Random(2)
    for _ in range(20):
        a, b, c = (rng.getrandbits(64) for _ in range(3))
        assert gf.multiply(a, b) == gf.multiply(b, a)
        assert gf.multiply(a, b ^ c) == gf.multiply(a, b) ^ gf.multiply(a, c)
        assert gf.multiply(gf.multiply(a, b), c) == gf.multiply(a, gf.multiply(b, c))


def test_gf_products_worked_by_hand():
    # x^63 * x = x^64 = x^4 + x^3 + x + 1
    assert gf.multiply(1 << 63, 2) == 0x1B
    # (x^63 + 1) * x^2 = x^65 + x^2 = x^5 + x^4 + x
    assert gf.multiply((1 << 63) | 1, 4) == 0x32
    # x^63 * x^63 = x^62 * (x^4 + x^3 + x + 1) = x^63 + x^62 + x^6 + x^4 + x^3 + x
    assert gf.multiply(1 << 63, 1 << 63) == 0xC00000000000005A


def test_squaring_is_linear_and_matches_network():
    rng = random.Random(3)
    columns = gf.square_matrix()
    for _ in range(20):
        a, b = rng.getrandbits(64), rng.getrandbits(64)
        assert gf.square(a ^ b) == gf.square(a) ^ gf.square(b)
        assert gf.square_by_network(a, columns) == gf.multiply(a, a)
    # below x^64 a square only spreads the bits, so bit 2j of K takes H bit j
    taps = gf.network_taps()
    for j in range(32):
        assert j in taps[2 * j]
        assert all(tap >= 32 for tap in taps[2 * j + 1])


# Hash

def test_hash_forms_agree():
    rng = random.Random(4)
    for _ in range(10):
        key = rng.getrandbits(64)
        words = [rng.getrandbits(64) for _ in range(8)]
        direct = gf.hash_direct(key, words)
        assert gf.hash_horner(key, words) == direct
        assert gf.hash_two_chains(key, words) == direct


def test_hash_is_linear_in_the_words():
    rng = random.Random(5)
    key = rng.getrandbits(64)
    a = [rng.getrandbits(64) for _ in range(8)]
    b = [rng.getrandbits(64) for _ in range(8)]
    assert gf.hash_words(key, [x ^ y for x, y in zip(a, b)]) == gf.hash_words(key, a) ^ gf.hash_words(key, b)
    assert gf.hash_words(key, [0] * 8) == 0


def test_hash_single_word_powers():
    key = 0x0123456789ABCDEF
    for i in range(8):
        words = [0] * 8
        words[i] = 1
        assert gf.hash_words(key, words) == gf.power(key, 8 - i)


# Formats

def test_node_pack_round_trip():
    rng = random.Random(6)
    counters = [rng.getrandbits(56) for _ in range(8)]
    mac = rng.getrandbits(56)
    words = tree.pack_node(counters, mac)
    assert all(word >> 63 == 0 for word in words)
    assert tree.node_counters(words) == counters
    assert tree.node_mac(words) == mac
    # MAC bits 7i+6..7i sit in word i bits 62:56
    assert (words[3] >> 56) & 0x7F == (mac >> 21) & 0x7F


def test_nonce_layout():
    value = tree.nonce(4, 0xFFFF_FFFF_FFFF_FFFF, tree.COUNTER_MASK)
    assert value >> 120 == 4
    assert (value >> 64) & tree.COUNTER_MASK == tree.COUNTER_MASK
    assert (value >> 48) & 0xFFFF == 0
    assert value & tree.ADDRESS_MASK == tree.ADDRESS_MASK


def test_path_indices_and_addresses():
    line = 0b101_110_011_010_001_111_000 & ((1 << 19) - 1)
    assert [tree.node_index(line, k) for k in range(4)] == [line >> 3, line >> 6, line >> 9, line >> 12]
    assert [tree.counter_slot(line, k) for k in range(4)] == [line & 7, (line >> 3) & 7,
                                                               (line >> 6) & 7, (line >> 9) & 7]
    assert tree.root_index(line) == line >> 12
    assert tree.node_address(NODE_BASE, OFFSETS, 2, 5) == NODE_BASE + 64 * (OFFSETS[2] + 5)
    assert tree.node_address((1 << 48) - 64, [1, 0, 0, 0], 0, 0) == 0
    assert tree.cache_set(0, 0x41) == 0x01
    assert tree.cache_set(3, 0x00) == 0x3F
    assert tree.cache_set(1, 0x3F) == 0x2A


def test_descriptor_and_response_fields():
    descriptor = tree.request_descriptor(OP_WRITE, 9, line=0x7FFFF)
    assert descriptor == (1 << 62) | (9 << 58) | 0x7FFFF
    descriptor = tree.request_descriptor(OP_INITIALIZE, 1, level=3, index=127)
    assert descriptor == (2 << 62) | (1 << 58) | (3 << 16) | 127
    assert tree.decode_response(tree.response_word(2, 1, 15, 0xABC)) == (2, 1, 15, 0xABC)
    assert tree.metadata_write(2, 0x40) == (1 << 63) | (2 << 57) | 0x40
    assert tree.metadata_read(5, 1, 0x80) == (5 << 59) | (1 << 57) | 0x80
    words = list(range(1, 9))
    assert tree.words_from_beats(*tree.beats(words)) == words


# Engine

def make_engine(lines, roots=None):
    engine = Engine(CIPHER_KEY)
    engine.configure(HASH_KEY, NODE_BASE, OFFSETS, roots)
    engine.initialize_region(lines)
    engine.register_write(REG_CONTROL, 1)
    return engine


def flush(engine):
    engine.register_write(REG_CONTROL, 0)
    assert engine.register_read(REG_STATUS) & STATUS_IDLE
    engine.register_write(REG_CONTROL, 1)


def responses(words):
    return [tree.decode_response(word) for word in words]


def write(engine, request_id, line, data):
    return responses(engine.request(tree.request_descriptor(OP_WRITE, request_id, line), data))


def read(engine, request_id, line, data, mac):
    return responses(engine.request(tree.request_descriptor(OP_READ, request_id, line), data, mac))


def test_initialize_gives_a_tree_that_verifies():
    lines = [0, 7, 8, 4095, 4096, 0x7FFFF]
    engine = make_engine(lines)
    for line in lines:
        assert engine.verify_memory_path(line)
    node = engine.memory.read(engine.address(0, 0))
    assert tree.node_counters(node) == [0] * 8
    expected = tree.pad(CIPHER_KEY, tree.nonce(0, engine.address(0, 0), 0)) & tree.MAC_MASK
    assert tree.node_mac(node) == expected
    got = read(engine, 0, 7, [0] * 8, tree.line_mac_expected(HASH_KEY, CIPHER_KEY, 7, 0, [0] * 8))
    assert got == [(KIND_COUNTER, STATUS_PASS, 0, 0), (KIND_LINE_CHECK, STATUS_PASS, 0, 0)]


def test_initialize_is_refused_while_enabled():
    engine = make_engine([0])
    got = responses(engine.request(tree.request_descriptor(OP_INITIALIZE, 3, level=1, index=0)))
    assert got == [(KIND_INITIALIZE_DONE, STATUS_REFUSED, 3, 0)]


def test_write_then_read():
    line = 0x12345
    engine = make_engine([line, line ^ 1])
    data = [0x1111 * (i + 1) for i in range(8)]
    first = write(engine, 2, line, data)
    assert first[0] == (KIND_COUNTER, STATUS_PASS, 2, 1)
    tag = first[1][3]
    assert first[1] == (KIND_WRITE_TAG, STATUS_PASS, 2, tree.line_mac_expected(HASH_KEY, CIPHER_KEY, line, 1, data))
    assert write(engine, 3, line, data)[0] == (KIND_COUNTER, STATUS_PASS, 3, 2)
    tag = write(engine, 4, line, data)[1][3]
    got = read(engine, 5, line, data, tag)
    assert got == [(KIND_COUNTER, STATUS_PASS, 5, 3), (KIND_LINE_CHECK, STATUS_PASS, 5, 0)]
    # the sibling line shares every node but keeps its own counter
    assert read(engine, 6, line ^ 1, [0] * 8, 0)[0] == (KIND_COUNTER, STATUS_PASS, 6, 0)
    assert engine.roots[tree.root_index(line)] == 3

    # after writeback the memory holds an intact path
    flush(engine)
    assert engine.verify_memory_path(line)
    assert read(engine, 7, line, data, tag)[1] == (KIND_LINE_CHECK, STATUS_PASS, 7, 0)
    assert read(engine, 8, line, data, tag ^ 1)[1] == (KIND_LINE_CHECK, STATUS_FAIL, 8, 0)


def test_write_after_eviction_of_upper_levels():
    # Lines 4096m + 8 put their L1 node in the set of L1 node 0 and their L0 node
    # elsewhere, so four reads of them push L1 node 0 out while L0 node 0 stays.
    line = 0
    engine = make_engine([line])
    write(engine, 0, line, [1] * 8)
    others = [4096 * m + 8 for m in range(1, 5)]
    assert all(tree.cache_set(1, tree.node_index(other, 1)) == tree.cache_set(1, 0) for other in others)
    engine.register_write(REG_CONTROL, 0)
    engine.initialize_region(others)
    engine.register_write(REG_CONTROL, 1)
    write(engine, 1, line, [1] * 8)
    for number, other in enumerate(others):
        read(engine, number, other, [0] * 8, 0)
    assert engine.cache.find(1, 0) is None
    assert engine.cache.find(0, 0) is not None
    got = write(engine, 9, line, [2] * 8)
    assert got[0] == (KIND_COUNTER, STATUS_PASS, 9, 3)
    flush(engine)
    assert engine.verify_memory_path(line)


def test_sequence_of_requests():
    line = 0xB8
    engine = make_engine([line])
    # L0 and L1 of this line fall in one set, so a full miss needs two ways of it
    assert tree.cache_set(0, tree.node_index(line, 0)) == tree.cache_set(1, tree.node_index(line, 1))
    data = [3] * 8
    got = responses(engine.run([
        (tree.request_descriptor(OP_WRITE, 1, line), data),
        (tree.request_descriptor(OP_READ, 2, line), data,
         tree.line_mac_expected(HASH_KEY, CIPHER_KEY, line, 1, data)),
        (tree.request_descriptor(OP_INITIALIZE, 3, level=0, index=0),),
    ]))
    assert got == [
        (KIND_COUNTER, STATUS_PASS, 1, 1),
        (KIND_WRITE_TAG, STATUS_PASS, 1, tree.line_mac_expected(HASH_KEY, CIPHER_KEY, line, 1, data)),
        (KIND_COUNTER, STATUS_PASS, 2, 1),
        (KIND_LINE_CHECK, STATUS_PASS, 2, 0),
        (KIND_INITIALIZE_DONE, STATUS_REFUSED, 3, 0),
    ]


def test_tamper_fails_and_changes_nothing():
    line = 100
    engine = make_engine([line])
    write(engine, 0, line, [5] * 8)
    flush(engine)
    root_before = engine.roots[tree.root_index(line)]
    engine.memory.flip_bit(engine.address(1, tree.node_index(line, 1)), 4, 17)
    got = write(engine, 1, line, [6] * 8)
    assert got == [(KIND_COUNTER, STATUS_FAIL, 1, 0), (KIND_WRITE_TAG, STATUS_FAIL, 1, 0)]
    assert engine.roots[tree.root_index(line)] == root_before
    got = read(engine, 2, line, [5] * 8, 0)
    assert got == [(KIND_COUNTER, STATUS_FAIL, 2, 0), (KIND_LINE_CHECK, STATUS_FAIL, 2, 0)]
    # a failed fetch installs nothing, so L0 is not trusted next time
    assert engine.cache.find(0, tree.node_index(line, 0)) is None
    engine.memory.flip_bit(engine.address(1, tree.node_index(line, 1)), 4, 17)
    assert read(engine, 3, line, [5] * 8, 0)[0] == (KIND_COUNTER, STATUS_PASS, 3, 1)


def test_tampered_mac_bit_fails():
    line = 9
    engine = make_engine([line])
    engine.memory.flip_bit(engine.address(3, 0), 7, 62)
    assert read(engine, 0, line, [0] * 8, 0)[0] == (KIND_COUNTER, STATUS_FAIL, 0, 0)


def test_bit_63_is_ignored():
    line = 9
    engine = make_engine([line])
    engine.memory.flip_bit(engine.address(2, 0), 0, 63)
    assert read(engine, 0, line, [0] * 8, 0)[0] == (KIND_COUNTER, STATUS_PASS, 0, 0)


@pytest.mark.parametrize("levels", [(3, 2), (3, 2, 1, 0), (0,)])
def test_replay_fails(levels):
    # An old but self-consistent set of nodes is put back after a newer write.
    line = 0x2345
    engine = make_engine([line])
    data = [7] * 8
    write(engine, 0, line, data)
    flush(engine)
    old = engine.memory.snapshot()
    write(engine, 1, line, data)
    flush(engine)
    for level in levels:
        address = engine.address(level, tree.node_index(line, level))
        engine.memory.write(address, old[address])
    got = read(engine, 2, line, data, 0)
    assert got == [(KIND_COUNTER, STATUS_FAIL, 2, 0), (KIND_LINE_CHECK, STATUS_FAIL, 2, 0)]
    for level in range(4):
        assert engine.cache.find(level, tree.node_index(line, level)) is None


def test_refusals():
    engine = Engine(CIPHER_KEY)
    engine.configure(HASH_KEY, NODE_BASE, OFFSETS)
    got = responses(engine.request(tree.request_descriptor(OP_READ, 1, 0)))
    assert got == [(KIND_COUNTER, STATUS_REFUSED, 1, 0), (KIND_LINE_CHECK, STATUS_REFUSED, 1, 0)]
    got = responses(engine.request(tree.request_descriptor(OP_WRITE, 2, 0)))
    assert got == [(KIND_COUNTER, STATUS_REFUSED, 2, 0), (KIND_WRITE_TAG, STATUS_REFUSED, 2, 0)]
    got = responses(engine.request(tree.request_descriptor(OP_RESERVED, 3, 0)))
    assert [r[1] for r in got] == [STATUS_REFUSED, STATUS_REFUSED]
    engine.reset(tag_walk_done=False)
    got = responses(engine.request(tree.request_descriptor(OP_INITIALIZE, 4, level=0, index=0)))
    assert got == [(KIND_INITIALIZE_DONE, STATUS_REFUSED, 4, 0)]


def test_register_commit_rules():
    engine = Engine(CIPHER_KEY)
    assert engine.register_read(REG_ID) == 0x49544531
    assert engine.register_read(REG_STATUS) == STATUS_IDLE | STATUS_READY | STATUS_TREE_LOST
    engine.configure(HASH_KEY, NODE_BASE, OFFSETS, [5] * 128)
    assert engine.key_h == HASH_KEY
    assert engine.key_k == gf.square(HASH_KEY)
    assert engine.node_base == NODE_BASE
    assert engine.register_read(REG_BASE_LO) == NODE_BASE & 0xFFFFFFC0
    engine.initialize_region([0])
    engine.register_write(REG_CONTROL, 1)
    assert engine.register_read(REG_STATUS) == STATUS_READY

    # commits are refused while not idle, shadows still take writes
    engine.register_write(REG_KEY_LO, 0xDEADBEEF)
    engine.register_write(REG_KEY_HI, 0x1)
    engine.register_write(REG_BASE_HI, 0x7)
    engine.register_write(REG_LEVEL_OFFSET + 8, 99)
    engine.register_write(REG_ROOT_INDEX, 4)
    engine.register_write(REG_ROOT_LO, 0x1234)
    engine.register_write(REG_ROOT_HI, 0x56)
    assert engine.key_h == HASH_KEY
    assert engine.node_base == NODE_BASE
    assert engine.level_offset == OFFSETS
    assert engine.roots[4] == 5
    assert engine.register_read(REG_ROOT_LO) == 5
    assert engine.register_read(REG_KEY_LO) == 0xDEADBEEF
    assert engine.register_read(REG_STATUS) & STATUS_REFUSED_BIT
    engine.register_write(REG_STATUS, STATUS_REFUSED_BIT)
    assert not engine.register_read(REG_STATUS) & STATUS_REFUSED_BIT

    # a read leaves a valid row, so idle waits for the stop to invalidate it
    read(engine, 0, 0, [0] * 8, 0)
    engine.register_write(REG_CONTROL, 0)
    assert engine.register_read(REG_STATUS) & STATUS_IDLE
    engine.register_write(REG_ROOT_HI, 0x56)
    assert engine.roots[4] == (0x56 << 32) | 0x1234
    assert engine.register_read(REG_ROOT_HI) == 0x56
    engine.register_write(REG_KEY_HI, 0x1)
    assert engine.key_h == (1 << 32) | 0xDEADBEEF
    assert engine.register_read(0x0200) == 0


def test_reset_loses_the_cached_tree():
    line = 3
    engine = make_engine([line])
    write(engine, 0, line, [1] * 8)
    engine.reset()
    assert engine.register_read(REG_STATUS) & STATUS_TREE_LOST
    engine.configure(HASH_KEY, NODE_BASE, OFFSETS, list(engine.roots))
    engine.register_write(REG_CONTROL, 1)
    assert not engine.register_read(REG_STATUS) & STATUS_TREE_LOST
    # the dirty nodes never reached memory, while the root moved on
    assert read(engine, 1, line, [1] * 8, 0)[0] == (KIND_COUNTER, STATUS_FAIL, 1, 0)


def test_random_traffic_on_honest_memory():
    # Counters follow a plain count of writes per line, through evictions and writebacks.
    rng = random.Random(7)
    lines = [rng.getrandbits(19) for _ in range(24)] + [4096 * m + 8 for m in range(1, 6)] + [0, 1]
    engine = make_engine(lines)
    writes = {line: 0 for line in lines}
    tags = {line: tree.line_mac_expected(HASH_KEY, CIPHER_KEY, line, 0, [0] * 8) for line in lines}
    data = {line: [0] * 8 for line in lines}
    for number in range(300):
        line = rng.choice(lines)
        request_id = number % 16
        if rng.random() < 0.5:
            data[line] = [rng.getrandbits(64) for _ in range(8)]
            writes[line] += 1
            got = write(engine, request_id, line, data[line])
            assert got[0] == (KIND_COUNTER, STATUS_PASS, request_id, writes[line])
            tags[line] = got[1][3]
        else:
            got = read(engine, request_id, line, data[line], tags[line])
            assert got == [(KIND_COUNTER, STATUS_PASS, request_id, writes[line]),
                           (KIND_LINE_CHECK, STATUS_PASS, request_id, 0)]
        if number % 100 == 99:
            flush(engine)
    flush(engine)
    for line in lines:
        assert engine.verify_memory_path(line)


def test_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), str(tmp_path)], check=True)
    for name in ("pad_vectors.txt", "hash_vectors.txt"):
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / name).read_text()


def test_vectors_match_the_lane_schedule():
    for line in (ROOT / "tests" / "cases" / "hash_vectors.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = [int(field, 16) for field in line.split()]
        key, key_squared, words, digest = fields[0], fields[1], fields[2:10], fields[10]
        assert gf.square_by_network(key) == key_squared
        assert gf.hash_two_chains(key, words) == digest
