"""AES-128 encryption, built from its definition."""


def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def gf256_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def gf256_inverse(value):
    # a^254 = a^-1 in GF(2^8), and 0 maps to 0
    result = 1
    power = value
    exponent = 254
    while exponent:
        if exponent & 1:
            result = gf256_multiply(result, power)
        power = gf256_multiply(power, power)
        exponent >>= 1
    return result if value else 0


def _affine(value):
    result = 0x63
    for shift in range(5):
        rotated = ((value << shift) | (value >> (8 - shift))) & 0xFF
        result ^= rotated
    return result


SBOX = tuple(_affine(gf256_inverse(byte)) for byte in range(256))


def sub_bytes(state):
    return [SBOX[byte] for byte in state]


def shift_rows(state):
    # state byte 4c+r is row r of column c; row r rotates left by r
    return [state[4 * ((column + row) % 4) + row] for column in range(4) for row in range(4)]


def mix_columns(state):
    result = []
    for column in range(4):
        s0, s1, s2, s3 = state[4 * column:4 * column + 4]
        result += [
            gf256_multiply(s0, 2) ^ gf256_multiply(s1, 3) ^ s2 ^ s3,
            s0 ^ gf256_multiply(s1, 2) ^ gf256_multiply(s2, 3) ^ s3,
            s0 ^ s1 ^ gf256_multiply(s2, 2) ^ gf256_multiply(s3, 3),
            gf256_multiply(s0, 3) ^ s1 ^ s2 ^ gf256_multiply(s3, 2),
        ]
    return result


def add_round_key(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


def expand_key(key):
    """Eleven 16-byte round keys from a 16-byte cipher key."""
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    round_constant = 1
    for i in range(4, 44):
        word = list(words[i - 1])
        if i % 4 == 0:
            word = word[1:] + word[:1]
            word = [SBOX[byte] for byte in word]
            word[0] ^= round_constant
            round_constant = _xtime(round_constant)
        words.append([a ^ b for a, b in zip(words[i - 4], word)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def encrypt_block(key, block):
    """Encrypt 16 bytes under a 16-byte key (bytes in, bytes out)."""
    round_keys = expand_key(bytes(key))
    state = add_round_key(list(block), round_keys[0])
    for round_index in range(1, 10):
        state = sub_bytes(state)
        state = shift_rows(state)
        state = mix_columns(state)
        state = add_round_key(state, round_keys[round_index])
    state = sub_bytes(state)
    state = shift_rows(state)
    state = add_round_key(state, round_keys[10])
    return bytes(state)


def encrypt_int(key, block):
    """Encrypt a 128-bit integer, byte 0 of the state being bits 127:120."""
    result = encrypt_block(key.to_bytes(16, "big"), block.to_bytes(16, "big"))
    return int.from_bytes(result, "big")
