import os
import random
import sys

from model import crc, line, packets, rs

OUT_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "model")
BANNER = "// written by python3 -m model.vectors, do not edit"


def codeword_value(symbols):
    return sum(symbol << (10 * k) for k, symbol in enumerate(symbols))


def rs_cases(rng):
    """Received codewords, their corrections and corrected symbol counts (3: uncorrectable)."""
    messages = [[0] * rs.K, [0x3FF] * rs.K] + [[rng.randrange(1024) for _ in range(rs.K)] for _ in range(30)]
    received, corrected, status = [], [], []
    for index, message in enumerate(messages):
        codeword = message + rs.encode(message)
        errors = index % 4                  # 0, 1, 2 or 3 symbol errors
        damaged = list(codeword)
        for position in rng.sample(range(rs.N), errors):
            damaged[position] ^= rng.randrange(1, 1024)
        result = rs.decode(damaged)
        received.append(codeword_value(damaged))
        if result is None:
            corrected.append(codeword_value(damaged))
            status.append(3)
        else:
            corrected.append(codeword_value(result[0]))
            status.append(len(result[1]))
    return received, corrected, status


def line_case():
    """Blocks from reset: two idle blocks, an INIT alone, and a DATA packet with a STATUS.

    Eight blocks are four codewords, which end on a word boundary.
    """
    init = packets.control_packet(packets.totals_header(packets.INIT, (0, 0), (0, 0), fresh=1))
    status = packets.control_packet(packets.totals_header(packets.STATUS, (3, 0), (2, 0)))
    header = packets.data_header(0, 0, 3, 2, sof=1, eof=1, count=9)
    payload = packets.frame_with_crc([0x01000000 + index for index in range(9)])
    data = packets.data_packet(header, payload, status)
    blocks = [line.IDLE, line.IDLE]
    for packet in (init, data):
        for control, dwords in packets.packet_blocks(packet):
            blocks.append((int(control), line.payload_of_dwords(dwords)))
    return blocks, line.gearbox(line.line_blocks(blocks))


def crc_cases(rng):
    """Each case: the dword count, the dwords, then the CRC."""
    messages = [[0x00000000], [0xFFFFFFFF], [0x31323334, 0x35363738], [0x80000000] * 3]
    messages += [[rng.getrandbits(32) for _ in range(length)] for length in (1, 4, 17)]
    values = []
    for message in messages:
        values += [len(message)] + message + [crc.crc32(message)]
    return values


def write(name, width, values):
    with open(os.path.join(OUT_DIR, name), "w") as handle:
        handle.write(BANNER + "\n")
        for value in values:
            handle.write("%0*x\n" % (width, value))


def generate():
    rng = random.Random(2026)
    received, corrected, status = rs_cases(rng)
    blocks, words = line_case()
    return {
        "rs_received.hex": (75, received),
        "rs_corrected.hex": (75, corrected),
        "rs_status.hex": (1, status),
        "line_blocks.hex": (33, [(control << 128) | payload for control, payload in blocks]),
        "line_words.hex": (10, words),
        "crc_cases.hex": (8, crc_cases(rng)),
    }


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    for name, (width, values) in generate().items():
        write(name, width, values)
        print("wrote %s, %d values" % (os.path.join(OUT_DIR, name), len(values)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
