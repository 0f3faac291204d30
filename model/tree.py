"""Tree geometry, node and transfer formats, nonces and MACs."""

from . import aes
from . import gf

LEVELS = 4
LINE_KIND = 4
LINE_BITS = 19
ROOT_COUNT = 128
NODE_COUNT = (65536, 8192, 1024, 128)
ADDRESS_MASK = (1 << 48) - 1
COUNTER_MASK = gf.MASK56
MAC_MASK = gf.MASK56


# Path of a line

def node_index(line, level):
    return line >> (3 * level + 3)


def counter_slot(line, level):
    return (line >> (3 * level)) & 7


def root_index(line):
    return line >> 12


def node_address(node_base, level_offset, level, index):
    return (node_base + 64 * (level_offset[level] + index)) & ADDRESS_MASK


def line_address(line):
    return 64 * line


def cache_set(level, index):
    return (index & 0x3F) ^ (level * 0b010101)


# Node format

def node_counters(words):
    return [word & COUNTER_MASK for word in words]


def node_mac(words):
    mac = 0
    for i, word in enumerate(words):
        mac |= ((word >> 56) & 0x7F) << (7 * i)
    return mac


def pack_node(counters, mac):
    return [(counters[i] & COUNTER_MASK) | (((mac >> (7 * i)) & 0x7F) << 56) for i in range(8)]


# Nonce, pad and MACs

def nonce(kind, address, counter):
    return (kind << 120) | ((counter & COUNTER_MASK) << 64) | (address & ADDRESS_MASK)


def pad(cipher_key, nonce_value):
    return aes.encrypt_int(cipher_key, nonce_value) & gf.MASK64


def node_mac_expected(hash_key, cipher_key, level, address, parent_counter, counters):
    digest = gf.hash_words(hash_key, [c & COUNTER_MASK for c in counters])
    return (digest ^ pad(cipher_key, nonce(level, address, parent_counter))) & MAC_MASK


def line_mac_expected(hash_key, cipher_key, line, line_counter, words):
    digest = gf.hash_words(hash_key, [w & gf.MASK64 for w in words])
    return (digest ^ pad(cipher_key, nonce(LINE_KIND, line_address(line), line_counter))) & MAC_MASK


def node_intact(hash_key, cipher_key, level, address, parent_counter, words):
    expected = node_mac_expected(hash_key, cipher_key, level, address, parent_counter,
                                 node_counters(words))
    return node_mac(words) == expected


def seal_node(hash_key, cipher_key, level, address, parent_counter, counters):
    mac = node_mac_expected(hash_key, cipher_key, level, address, parent_counter, counters)
    return pack_node(counters, mac)


# Front end words

OP_READ = 0
OP_WRITE = 1
OP_INITIALIZE = 2
OP_RESERVED = 3

KIND_COUNTER = 0
KIND_LINE_CHECK = 1
KIND_WRITE_TAG = 2
KIND_INITIALIZE_DONE = 3

STATUS_PASS = 0
STATUS_FAIL = 1
STATUS_REFUSED = 2


def request_descriptor(op, request_id, line=0, level=0, index=0):
    if op == OP_INITIALIZE:
        low = ((level & 3) << 16) | (index & 0xFFFF)
    else:
        low = line & ((1 << LINE_BITS) - 1)
    return ((op & 3) << 62) | ((request_id & 0xF) << 58) | low


def decode_request(descriptor):
    return {
        "op": (descriptor >> 62) & 3,
        "id": (descriptor >> 58) & 0xF,
        "line": descriptor & ((1 << LINE_BITS) - 1),
        "level": (descriptor >> 16) & 3,
        "index": descriptor & 0xFFFF,
    }


def response_word(kind, status, request_id, value=0):
    return ((kind & 3) << 62) | ((status & 3) << 60) | ((request_id & 0xF) << 56) | (value & gf.MASK56)


def decode_response(word):
    return ((word >> 62) & 3, (word >> 60) & 3, (word >> 56) & 0xF, word & gf.MASK56)


# Channel words

def metadata_read(request_id, level, address):
    return ((request_id & 0xF) << 59) | ((level & 3) << 57) | (address & ADDRESS_MASK)


def metadata_write(level, address):
    return (1 << 63) | ((level & 3) << 57) | (address & ADDRESS_MASK)


CHANNEL_NODE = 0
CHANNEL_READ_LINE = 1
CHANNEL_WRITE_LINE = 2


def beats(words):
    """Two 256-bit beats of an object, word i of a beat at bits 64i+63..64i."""
    result = []
    for beat in range(2):
        value = 0
        for i in range(4):
            value |= (words[4 * beat + i] & gf.MASK64) << (64 * i)
        result.append(value)
    return result


def words_from_beats(beat0, beat1):
    return [((beat0 if i < 4 else beat1) >> (64 * (i % 4))) & gf.MASK64 for i in range(8)]


def sideband(kind, request_id, beat, payload=0):
    return ((kind & 3) << 62) | ((request_id & 0xF) << 58) | ((beat & 1) << 57) | (payload & gf.MASK56)
