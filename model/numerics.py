"""Bit-exact arithmetic of albite_fde on plain Python integers."""

import math


# Helpers

def rshift(value, amount):
    if amount > 0:
        return (value + (1 << (amount - 1))) >> amount
    return value << -amount


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


def sat16(value):
    return saturate(value, 16)


def sat13(value):
    return saturate(value, 13)


def bitlen(value):
    return value.bit_length()


def magnitude(value):
    return max(abs(value[0]), abs(value[1]))


def block_shift(largest):
    return max(0, bitlen(largest) - 12)


# Packing

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_complex(word32):
    return (to_signed(word32, 16), to_signed(word32 >> 16, 16))


def pack_complex(value):
    real, imag = value
    assert -32768 <= real <= 32767 and -32768 <= imag <= 32767, value
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def unpack_word(word64):
    return (unpack_complex(word64 & 0xFFFFFFFF), unpack_complex(word64 >> 32))


def pack_word(low, high):
    return pack_complex(low) | (pack_complex(high) << 32)


def digitrev(index):
    result = 0
    for _ in range(4):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


# Twiddles

TWIDDLE_REAL = [round(16384 * math.cos(2 * math.pi * m / 256)) for m in range(256)]
TWIDDLE_IMAG = [round(-16384 * math.sin(2 * math.pi * m / 256)) for m in range(256)]


def twiddle_index(pass_index, position, k):
    stride = 64 >> (2 * pass_index)
    return (k * (position % stride) * (64 // stride)) % 256


# Butterfly

def butterfly(inputs, shift, twiddles):
    """inputs: four complex values a0..a3; twiddles: m for outputs 1 to 3."""
    a0, a1, a2, a3 = [(rshift(x[0], shift), rshift(x[1], shift)) for x in inputs]

    t0 = (a0[0] + a2[0], a0[1] + a2[1])
    t1 = (a0[0] - a2[0], a0[1] - a2[1])
    t2 = (a1[0] + a3[0], a1[1] + a3[1])
    t3 = (a1[0] - a3[0], a1[1] - a3[1])

    y0 = (t0[0] + t2[0], t0[1] + t2[1])
    y1 = (t1[0] + t3[1], t1[1] - t3[0])
    y2 = (t0[0] - t2[0], t0[1] - t2[1])
    y3 = (t1[0] - t3[1], t1[1] + t3[0])

    outputs = [(sat16(y0[0]), sat16(y0[1]))]
    for y, m in zip((y1, y2, y3), twiddles):
        wr = TWIDDLE_REAL[m]
        wi = TWIDDLE_IMAG[m]
        real = sat16(rshift(y[0] * wr - y[1] * wi, 14))
        imag = sat16(rshift(y[0] * wi + y[1] * wr, 14))
        outputs.append((real, imag))
    return outputs


# Whole transform, position order, used to check the unit-by-unit engine

def transform_reference(samples, first_shift, inverse=False, bypass=False):
    """Returns (values by position after pass 3, shifts)."""
    values = list(samples)
    if inverse:
        values = [(x[0], -x[1]) for x in values]
    if bypass:
        return values, [0, 0, 0, 0]

    shifts = []
    shift = first_shift
    for pass_index in range(4):
        shifts.append(shift)
        stride = 64 >> (2 * pass_index)
        outputs = [None] * 256
        for base in range(256):
            if (base // stride) % 4:
                continue
            inputs = [values[base + k * stride] for k in range(4)]
            twiddles = [twiddle_index(pass_index, base, k) for k in (1, 2, 3)]
            for k, value in enumerate(butterfly(inputs, shift, twiddles)):
                outputs[base + k * stride] = value
        values = outputs
        shift = block_shift(max(magnitude(v) for v in values))
    return values, shifts


# Estimator

def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def accumulate_term(spectrum, reference, log2_count):
    product = complex_multiply(spectrum, reference)
    amount = 16 + log2_count
    # The first block stores the term without the sum, so it is clamped to
    # the accumulator width as a later block's sum is.
    return (sat16(rshift(product[0], amount)), sat16(rshift(product[1], amount)))


def accumulate(previous, previous_exponent, term, exponent):
    new_exponent = max(previous_exponent, exponent)
    real = sat16(rshift(previous[0], new_exponent - previous_exponent) + rshift(term[0], new_exponent - exponent))
    imag = sat16(rshift(previous[1], new_exponent - previous_exponent) + rshift(term[1], new_exponent - exponent))
    return (real, imag), new_exponent


def weight_fraction_bits(largest_accumulator):
    return bitlen(largest_accumulator) + 10


def weight_unclamped(accumulator, exponent, fraction_bits, noise, occupied):
    """The weight rounded but not yet saturated to 16 bits, so a case can
    tell a clamped weight from one that lies at full scale."""
    if 6 - 2 * exponent >= 0:
        sigma = noise << (6 - 2 * exponent)
    else:
        sigma = noise >> (2 * exponent - 6)
    power = accumulator[0] * accumulator[0] + accumulator[1] * accumulator[1] + sigma
    if not occupied or power == 0:
        return (0, 0)

    width = bitlen(power)
    if width >= 16:
        divisor = power >> (width - 16)
    else:
        divisor = power << (16 - width)
    assert (1 << 15) <= divisor < (1 << 16)
    reciprocal = (1 << 31) // divisor

    amount = 15 + width - fraction_bits
    return (rshift(accumulator[0] * reciprocal, amount), rshift(-accumulator[1] * reciprocal, amount))


def weight(accumulator, exponent, fraction_bits, noise, occupied):
    real, imag = weight_unclamped(accumulator, exponent, fraction_bits, noise, occupied)
    return (sat16(real), sat16(imag))


# Equalizer and egress

def equalize(weight_value, spectrum, fraction_bits):
    product = complex_multiply(weight_value, spectrum)
    amount = fraction_bits - 8
    return (sat13(rshift(product[0], amount)), sat13(rshift(product[1], amount)))


def egress_scale(result, shift):
    # Output conjugation first, so the imaginary part is a 17-bit value.
    real, imag = result[0], -result[1]
    return (sat16(rshift(real, shift)), sat16(rshift(imag, shift)))
