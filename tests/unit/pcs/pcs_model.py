#!/usr/bin/env python3
import argparse
import random

FIELD_POLY = 0x409  # x^10 + x^3 + 1

EXP = [0] * 2046
LOG = [0] * 1024
value = 1
for power in range(1023):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x400:
        value ^= FIELD_POLY
for power in range(1023, 2046):
    EXP[power] = EXP[power - 1023]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def poly_mul(p, q):
    """Polynomials as coefficient lists, lowest power first."""
    out = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            out[i + j] ^= gf_mul(a, b)
    return out


GENERATOR = [1]
for root in range(4):
    GENERATOR = poly_mul(GENERATOR, [EXP[root], 1])


def rs_parity(message):
    """Parity symbols 0 to 3 of 26 message symbols (symbol k is the coefficient of x^(29-k))."""
    remainder = [0, 0, 0, 0]  # coefficients of x^3, x^2, x^1, x^0
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for j in range(4):
            remainder[j] ^= gf_mul(feedback, GENERATOR[3 - j])
    return remainder


def syndromes(symbols):
    """Syndromes S0 to S3 of 30 symbols in polynomial order (x^29 first)."""
    out = []
    for i in range(4):
        acc = 0
        for symbol in symbols:
            acc = gf_mul(acc, EXP[i]) ^ symbol
        out.append(acc)
    return out


class Scrambler:
    def __init__(self):
        self.history = [1] * 58  # history[-1] is the newest scrambled bit

    def scramble(self, payload):
        out = 0
        for n in range(128):
            bit = ((payload >> n) & 1) ^ self.history[-39] ^ self.history[-58]
            self.history = self.history[1:] + [bit]
            out |= bit << n
        return out


def header(control):
    return 0b01 if control else 0b10  # h0 is bit 0


def symbols_of(bits, count):
    return [(bits >> (10 * k)) & 0x3FF for k in range(count)]


def codeword(scrambler, block_a, block_b):
    """Two (control, payload) blocks to one 300-bit codeword, block A first."""
    body_a = header(block_a[0]) | (scrambler.scramble(block_a[1]) << 2)
    body_b = header(block_b[0]) | (scrambler.scramble(block_b[1]) << 2)
    message = symbols_of(body_a | (body_b << 130), 26)
    parity = rs_parity(message)
    line_a = body_a | (parity[0] << 130) | (parity[1] << 140)
    line_b = body_b | (parity[2] << 130) | (parity[3] << 140)
    return line_a | (line_b << 150)


def line_words(blocks):
    """Words sent after reset for the given blocks (the first codeword is idle)."""
    scrambler = Scrambler()
    stream = []
    pairs = [((1, 0), (1, 0))] + list(zip(blocks[0::2], blocks[1::2]))
    for block_a, block_b in pairs:
        stream.append(codeword(scrambler, block_a, block_b))
    bits = 0
    for index, word in enumerate(stream):
        bits |= word << (300 * index)
    total = 300 * len(stream)
    return [(bits >> (40 * w)) & ((1 << 40) - 1) for w in range(total // 40)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=64)
    parser.add_argument("--out", required=True, help="folder for blocks.hex and words.hex")
    parser.add_argument("--constants", action="store_true", help="print the reset constants of pcs_tx")
    args = parser.parse_args()

    if args.constants:
        scrambler = Scrambler()
        first = codeword(scrambler, (1, 0), (1, 0))
        state = 0
        for index, bit in enumerate(scrambler.history):
            state |= bit << index
        print("idle codeword 300'h%075x" % first)
        print("scrambler state 58'h%015x" % state)
        print("generator", GENERATOR)

    rng = random.Random(args.seed)
    blocks = []
    for _ in range(args.blocks):
        control = rng.random() < 0.25
        payload = 0 if rng.random() < 0.1 else rng.getrandbits(128)
        blocks.append((int(control), payload))
    words = line_words(blocks)
    with open(f"{args.out}/blocks.hex", "w") as handle:
        for control, payload in blocks:
            handle.write("%033x\n" % ((control << 128) | payload))
    with open(f"{args.out}/words.hex", "w") as handle:
        for word in words:
            handle.write("%010x\n" % word)


if __name__ == "__main__":
    main()
