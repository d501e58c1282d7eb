# ============================================================================
# fields.py   Vector formats and bit-field packing
# ============================================================================

VECTOR_MIN = -8192
VECTOR_MAX = 8191


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def check_vector(vector):
    for component in vector:
        if not VECTOR_MIN <= component <= VECTOR_MAX:
            raise ValueError(f"vector {vector} out of range")


def pack_vector32(vector):
    check_vector(vector)
    x, y = vector
    return (x & 0xFFFF) | ((y & 0xFFFF) << 16)


def unpack_vector32(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_vector28(vector):
    check_vector(vector)
    x, y = vector
    return (x & 0x3FFF) | ((y & 0x3FFF) << 14)


def unpack_vector28(word):
    return (to_signed(word, 14), to_signed(word >> 14, 14))


def transpose_vector(vector):
    return (vector[1], vector[0])


def add_vectors(first, second):
    return (first[0] + second[0], first[1] + second[1])


def subtract_vectors(first, second):
    return (first[0] - second[0], first[1] - second[1])


def put_field(word, low, width, value):
    if not 0 <= value < (1 << width):
        raise ValueError(f"value {value} does not fit {width} bits")
    return word | (value << low)


def get_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)
