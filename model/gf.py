"""GF(2^64) arithmetic and the counter hash."""

MASK64 = (1 << 64) - 1
MASK56 = (1 << 56) - 1

# x^64 + x^4 + x^3 + x + 1 without the x^64 term
REDUCTION = 0x1B


def clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def reduce(value):
    while value >> 64:
        high = value >> 64
        value = (value & MASK64) ^ clmul(high, REDUCTION)
    return value


def multiply(a, b):
    return reduce(clmul(a & MASK64, b & MASK64))


def square(a):
    return multiply(a, a)


def power(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = multiply(result, a)
        a = square(a)
        exponent >>= 1
    return result


def square_matrix():
    """Column j is the square of x^j, so bit i of K is the XOR of H bits j
    whose column has bit i set (the fixed XOR network for K = H^2)."""
    return [square(1 << j) for j in range(64)]


def square_by_network(h, columns=None):
    columns = columns or square_matrix()
    result = 0
    for j in range(64):
        if (h >> j) & 1:
            result ^= columns[j]
    return result


def network_taps():
    """For each bit i of K, the H bits that feed its XOR."""
    columns = square_matrix()
    return [[j for j in range(64) if (columns[j] >> i) & 1] for i in range(64)]


def hash_direct(key, words):
    """sum(w[i] * H^(8-i)) over the eight words."""
    total = 0
    for i, word in enumerate(words):
        total ^= multiply(word, power(key, len(words) - i))
    return total


def hash_horner(key, words):
    accumulator = 0
    for word in words:
        accumulator = multiply(accumulator ^ word, key)
    return accumulator


def hash_two_chains(key, words):
    """The lane's schedule: even and odd Horner chains keyed by K = H^2,
    the last odd step by H, and the two chains XORed."""
    key_squared = square(key)
    even = 0
    for word in words[0::2]:
        even = multiply(even ^ word, key_squared)
    odd = 0
    odd_words = words[1::2]
    for index, word in enumerate(odd_words):
        step_key = key if index == len(odd_words) - 1 else key_squared
        odd = multiply(odd ^ word, step_key)
    return even ^ odd


def hash_words(key, words):
    return hash_horner(key, words)
