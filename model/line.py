from model import rs

PAYLOAD_BITS = 128
BLOCK_BITS = 150
WORD_BITS = 40
CONTROL_HEADER = 0b01      # h0 = 1, h1 = 0, h0 in bit 0
DATA_HEADER = 0b10


class Scrambler:
    """Self-synchronous x^58 + x^39 + 1 over payload bits, all ones after reset."""

    def __init__(self):
        self.history = (1 << 58) - 1        # bit 0 is the newest line bit

    def _shift(self, line_bit):
        self.history = ((self.history << 1) | line_bit) & ((1 << 58) - 1)

    def _tap(self):
        return ((self.history >> 38) ^ (self.history >> 57)) & 1

    def scramble(self, payload):
        out = 0
        for n in range(PAYLOAD_BITS):
            bit = ((payload >> n) & 1) ^ self._tap()
            self._shift(bit)
            out |= bit << n
        return out

    def descramble(self, payload):
        out = 0
        for n in range(PAYLOAD_BITS):
            line_bit = (payload >> n) & 1
            out |= (line_bit ^ self._tap()) << n
            self._shift(line_bit)
        return out


def payload_of_dwords(dwords):
    if len(dwords) != 4:
        raise ValueError("a block holds four dwords")
    return sum((dword & 0xFFFFFFFF) << (32 * index) for index, dword in enumerate(dwords))


def dwords_of_payload(payload):
    return [(payload >> (32 * index)) & 0xFFFFFFFF for index in range(4)]


def _symbols(bits, count):
    return [(bits >> (10 * k)) & 0x3FF for k in range(count)]


def _bits(symbols):
    return sum(symbol << (10 * k) for k, symbol in enumerate(symbols))


def encode_pair(scrambler, block_a, block_b):
    """Two (control, payload) blocks to two 150-bit line blocks, bit 0 sent first."""
    bodies = []
    for control, payload in (block_a, block_b):
        header = CONTROL_HEADER if control else DATA_HEADER
        bodies.append(header | (scrambler.scramble(payload) << 2))
    parity = rs.encode(_symbols(bodies[0] | (bodies[1] << 130), rs.K))
    line_a = bodies[0] | (_bits(parity[0:2]) << 130)
    line_b = bodies[1] | (_bits(parity[2:4]) << 130)
    return line_a, line_b


def codeword_of_pair(line_a, line_b):
    """The 30 symbols of a line block pair, in send order."""
    message = _symbols((line_a & ((1 << 130) - 1)) | ((line_b & ((1 << 130) - 1)) << 130), rs.K)
    parity = _symbols(line_a >> 130, 2) + _symbols(line_b >> 130, 2)
    return message + parity


def pair_of_codeword(symbols):
    body = _bits(symbols[:rs.K])
    line_a = (body & ((1 << 130) - 1)) | (_bits(symbols[26:28]) << 130)
    line_b = (body >> 130) | (_bits(symbols[28:30]) << 130)
    return line_a, line_b


def decode_pair(descrambler, line_a, line_b):
    """Correct and descramble a line block pair.

    Returns ([(control, payload, valid header), ...] for A and B, corrected
    symbol count), or (None, None) when the codeword cannot be corrected. The
    descrambler takes the received bits either way, as in the receiver.
    """
    result = rs.decode(codeword_of_pair(line_a, line_b))
    if result is None:
        for line in (line_a, line_b):
            descrambler.descramble((line >> 2) & ((1 << PAYLOAD_BITS) - 1))
        return None, None
    line_a, line_b = pair_of_codeword(result[0])
    blocks = []
    for line in (line_a, line_b):
        header = line & 0b11
        payload = descrambler.descramble((line >> 2) & ((1 << PAYLOAD_BITS) - 1))
        blocks.append((header == CONTROL_HEADER, payload, header in (CONTROL_HEADER, DATA_HEADER)))
    return blocks, len(result[1])


IDLE = (1, 0)


def line_blocks(blocks):
    """Line blocks from reset for a list of (control, payload) blocks.

    An odd list is closed with an idle block, since blocks go in pairs.
    """
    scrambler = Scrambler()
    blocks = list(blocks)
    if len(blocks) % 2:
        blocks.append(IDLE)
    out = []
    for index in range(0, len(blocks), 2):
        out.extend(encode_pair(scrambler, blocks[index], blocks[index + 1]))
    return out


def gearbox(line_blocks_sent):
    """150-bit blocks to 40-bit words, the first word starting with block A.

    Bits left over at the end, short of a whole word, are not returned.
    """
    stream = 0
    length = 0
    words = []
    for block in line_blocks_sent:
        stream |= block << length
        length += BLOCK_BITS
        while length >= WORD_BITS:
            words.append(stream & ((1 << WORD_BITS) - 1))
            stream >>= WORD_BITS
            length -= WORD_BITS
    return words


def ungearbox(words, offset=0):
    """40-bit words back to 150-bit blocks, starting at bit offset."""
    stream = 0
    length = 0
    for index, word in enumerate(words):
        stream |= word << (WORD_BITS * index)
        length += WORD_BITS
    stream >>= offset
    length -= offset
    return [(stream >> (BLOCK_BITS * index)) & ((1 << BLOCK_BITS) - 1)
            for index in range(length // BLOCK_BITS)]
