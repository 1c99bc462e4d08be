import random
import sys
import zlib

from model import crc, line, packets, rs, vectors

RESULTS = []


def check(name, condition):
    RESULTS.append((name, bool(condition)))
    print("%s %s" % ("PASS" if condition else "FAIL", name))


def reverse_bits(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


# GF(2^10)

def test_field():
    check("alpha^10 = alpha^3 + 1", rs.EXP[10] == rs.EXP[3] ^ 1)
    check("alpha has order 1023", len(set(rs.EXP[:1023])) == 1023 and rs.EXP[1023] == 1)
    check("every nonzero element has an inverse",
          all(rs.mul(a, rs.div(1, a)) == 1 for a in range(1, 1024)))
    check("generator has roots alpha^0 to alpha^3 and degree 4",
          len(rs.GENERATOR) == 5 and all(
              rs.EXP[0] and not _poly_value(rs.GENERATOR, rs.EXP[root]) for root in range(4)))


def _poly_value(poly, x):
    total = 0
    for coefficient in reversed(poly):
        total = rs.mul(total, x) ^ coefficient
    return total


# RS(30,26)

def test_rs(rng):
    clean = []
    for _ in range(200):
        message = [rng.randrange(1024) for _ in range(rs.K)]
        clean.append(message + rs.encode(message))
    check("encoded codewords have zero syndromes", all(not any(rs.syndromes(c)) for c in clean))
    check("codeword divisible by g(x) in coefficient order",
          all(not _poly_value(list(reversed(c)), rs.EXP[root]) for c in clean[:20] for root in range(4)))

    single = all(rs.decode(_damage(c, [p], rng)) == (c, [p]) for c in clean[:20] for p in range(rs.N))
    check("every single symbol error is corrected", single)

    double = True
    for codeword in clean:
        positions = sorted(rng.sample(range(rs.N), 2))
        double &= rs.decode(_damage(codeword, positions, rng)) == (codeword, positions)
    check("random double symbol errors are corrected", double)

    honest = True
    for codeword in clean:
        damaged = _damage(codeword, rng.sample(range(rs.N), 3), rng)
        result = rs.decode(damaged)
        if result is not None:
            honest &= not any(rs.syndromes(result[0])) and len(result[1]) <= 2
    check("three errors give no answer or a codeword within two symbols", honest)


def _damage(codeword, positions, rng):
    damaged = list(codeword)
    for position in positions:
        damaged[position] ^= rng.randrange(1, 1024)
    return damaged


# SCRAMBLER, BLOCKS AND GEARBOX

def test_line(rng):
    sender, receiver = line.Scrambler(), line.Scrambler()
    payloads = [rng.getrandbits(128) for _ in range(20)]
    check("descrambler undoes the scrambler",
          [receiver.descramble(sender.scramble(p)) for p in payloads] == payloads)

    sender, receiver = line.Scrambler(), line.Scrambler()
    receiver.history = rng.getrandbits(58)
    sender.scramble(payloads[0])
    receiver.descramble(sender.scramble(0))
    check("descrambler locks after 58 bits from any state",
          receiver.descramble(sender.scramble(payloads[1])) == payloads[1])

    check("idle block scrambled from reset is not all zero",
          line.line_blocks([line.IDLE, line.IDLE])[0] >> 2 != 0)

    blocks = [(rng.random() < 0.3, rng.getrandbits(128)) for _ in range(16)]
    sent = line.line_blocks(blocks)
    check("first block carries its sync header in bits 0 and 1",
          sent[0] & 3 == (line.CONTROL_HEADER if blocks[0][0] else line.DATA_HEADER))
    words = line.gearbox(sent)
    check("first word starts with bit 0 of block A", words[0] == sent[0] & ((1 << 40) - 1))
    check("gearbox gives 15 words for 4 blocks", len(line.gearbox(sent[:4])) == 15)
    check("gearbox round trip", line.ungearbox(words) == sent)

    descrambler = line.Scrambler()
    received = []
    clean = True
    for index in range(0, len(sent), 2):
        line_a, line_b = sent[index], sent[index + 1]
        symbols = line.codeword_of_pair(line_a, line_b)
        for position in rng.sample(range(rs.N), index // 2 % 3):
            symbols[position] ^= rng.randrange(1, 1024)
        decoded, count = line.decode_pair(descrambler, *line.pair_of_codeword(symbols))
        clean &= count == index // 2 % 3
        received += [(bool(control), payload) for control, payload, _ in decoded]
    check("blocks survive encode, up to two symbol errors and decode",
          clean and received == [(bool(c), p) for c, p in blocks])


# CRC-32

def test_crc(rng):
    check("CRC of '123456789' is 0xFC891918", crc.crc32_bytes(b"123456789") == 0xFC891918)
    data = bytes(rng.getrandbits(8) for _ in range(64))
    reflected = zlib.crc32(bytes(reverse_bits(b, 8) for b in data))
    check("CRC agrees with the reflected library CRC on reflected bits",
          crc.crc32_bytes(data) == reverse_bits(reflected, 32))
    dwords = [int.from_bytes(data[i:i + 4], "big") for i in range(0, 64, 4)]
    check("dword CRC equals byte CRC, bit 31 first", crc.crc32(dwords) == crc.crc32_bytes(data))


# PACKETS AND FRAMES

def test_packets(rng):
    fields_ok = True
    for _ in range(200):
        slot, seq, ack, credit = rng.randrange(2), rng.randrange(32), rng.randrange(32), rng.randrange(32)
        sof, eof, count = rng.randrange(2), rng.randrange(2), rng.randrange(16)
        parsed = packets.parse_header(packets.data_header(slot, seq, ack, credit, sof, eof, count))
        fields_ok &= parsed == {"kind": "DATA", "slot": slot, "seq": seq, "ack": ack,
                                "credit": credit, "sof": sof, "eof": eof, "count": count}
        totals = (rng.randrange(32), rng.randrange(32)), (rng.randrange(32), rng.randrange(32))
        parsed = packets.parse_header(packets.totals_header(packets.INIT, *totals, init_seen=1, fresh=1))
        fields_ok &= parsed["ack"] == totals[0] and parsed["credit"] == totals[1]
        fields_ok &= (parsed["init_seen"], parsed["ready"], parsed["fresh"]) == (1, 0, 1)
    check("header fields round trip", fields_ok)
    check("reserved bits or fill give no packet",
          packets.parse_header(0) is None and packets.parse_header(packets.data_header(0, 0, 0, 0, 1, 1, 0) | 1) is None)

    status = packets.control_packet(packets.totals_header(packets.STATUS, (1, 2), (3, 4), nak=(1, 0)))
    header = packets.data_header(1, 7, 1, 3, 1, 0, 15)
    payload = [rng.getrandbits(32) for _ in range(16)]
    packet = packets.data_packet(header, payload, status)
    parsed = packets.parse_packet(packet)
    check("DATA packet is 20 dwords in five blocks, the first a control block",
          len(packet) == 20 and [c for c, _ in packets.packet_blocks(packet)] == [True] + [False] * 4)
    check("DATA packet parses with a good CRC and its spare STATUS",
          parsed["crc_ok"] and parsed["payload"] == payload and parsed["spare"]["nak"] == (1, 0)
          and parsed["spare"]["crc_ok"])
    flipped = True
    for index in range(18):
        damaged = list(packet)
        damaged[index] ^= 1 << rng.randrange(32)
        parsed = packets.parse_packet(damaged)
        flipped &= parsed is None or not parsed["crc_ok"]
    check("a flipped bit in header, payload or CRC fails the packet", flipped)

    frames_ok = True
    for length in range(7, 264):
        frame = packets.frame_with_crc([rng.getrandbits(32) for _ in range(length - 1)])
        slices = packets.slice_frame(frame)
        frames_ok &= len(slices) == -(-length // 16)
        frames_ok &= all(count == 15 for _, eof, count, _ in slices if not eof)
        frames_ok &= packets.join_slices(slices) == [frame]
        frames_ok &= packets.crc32(frame[:-1]) == frame[-1]
    check("frames of 7 to 263 dwords slice and join", frames_ok)


# COMMITTED VECTORS

def test_vectors():
    same = True
    for name, (width, values) in vectors.generate().items():
        path = vectors.os.path.join(vectors.OUT_DIR, name)
        try:
            with open(path) as handle:
                lines = [l.strip() for l in handle if l.strip() and not l.startswith("//")]
        except OSError:
            lines = None
        same &= lines == ["%0*x" % (width, v) for v in values]
    check("committed vectors match the generator", same)


def main():
    rng = random.Random(1)
    test_field()
    test_rs(rng)
    test_line(rng)
    test_crc(rng)
    test_packets(rng)
    test_vectors()
    failed = sum(1 for _, ok in RESULTS if not ok)
    print("%d passed, %d failed" % (len(RESULTS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
