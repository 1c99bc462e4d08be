from model.crc import crc32

DATA = 0b01
STATUS = 0b10
INIT = 0b11
PAYLOAD_DWORDS = 16
DATA_DWORDS = 20


def data_header(slot, seq, ack, credit, sof, eof, count):
    if not 0 <= count < PAYLOAD_DWORDS:
        raise ValueError("count is valid dwords minus 1")
    return ((DATA << 30) | ((slot & 1) << 29) | ((seq & 31) << 24) | ((ack & 31) << 19)
            | ((credit & 31) << 14) | (int(sof) << 13) | (int(eof) << 12) | (count << 8))


def totals_header(kind, ack, credit, nak=(0, 0), init_seen=0, ready=0, fresh=0):
    """STATUS or INIT header; ack, credit and nak are per slot."""
    return ((kind << 30) | ((ack[0] & 31) << 25) | ((credit[0] & 31) << 20)
            | ((ack[1] & 31) << 15) | ((credit[1] & 31) << 10) | (int(nak[0]) << 9)
            | (int(nak[1]) << 8) | (int(init_seen) << 7) | (int(ready) << 6) | (int(fresh) << 5))


def parse_header(header):
    """Fields of a header as a dict, or None for fill or a reserved bit set."""
    kind = header >> 30
    if kind == DATA:
        if header & 0xFF:
            return None
        return {"kind": "DATA", "slot": (header >> 29) & 1, "seq": (header >> 24) & 31,
                "ack": (header >> 19) & 31, "credit": (header >> 14) & 31,
                "sof": (header >> 13) & 1, "eof": (header >> 12) & 1, "count": (header >> 8) & 15}
    if kind in (STATUS, INIT):
        if header & 0x1F:
            return None
        fields = {"kind": "STATUS" if kind == STATUS else "INIT",
                  "ack": ((header >> 25) & 31, (header >> 15) & 31),
                  "credit": ((header >> 20) & 31, (header >> 10) & 31),
                  "nak": ((header >> 9) & 1, (header >> 8) & 1)}
        if kind == INIT:
            if fields["nak"] != (0, 0):
                return None
            fields.update(init_seen=(header >> 7) & 1, ready=(header >> 6) & 1,
                          fresh=(header >> 5) & 1)
        return fields
    return None


def control_packet(header):
    return [header, crc32([header])]


def data_packet(header, payload, spare=None):
    """The 20 dwords of a DATA packet; spare is a STATUS packet or fill."""
    count = (header >> 8) & 15
    if len(payload) != count + 1:
        raise ValueError("payload length does not match count")
    body = [header] + list(payload) + [0] * (PAYLOAD_DWORDS - len(payload))
    spare = spare if spare is not None else [0, 0]
    return body + [crc32(body)] + list(spare)


def packet_blocks(dwords):
    """(control, payload dwords) blocks of a packet; a lone control packet takes one block."""
    dwords = list(dwords) + [0] * (-len(dwords) % 4)
    return [(index == 0, dwords[4 * index:4 * index + 4]) for index in range(len(dwords) // 4)]


def parse_packet(dwords):
    """Header fields, payload and CRC check of a packet starting at dwords[0]."""
    fields = parse_header(dwords[0])
    if fields is None:
        return None
    if fields["kind"] == "DATA":
        body = dwords[:1 + PAYLOAD_DWORDS]
        fields["payload"] = body[1:2 + fields["count"]]
        fields["crc_ok"] = crc32(body) == dwords[1 + PAYLOAD_DWORDS]
        spare = parse_packet(dwords[18:20]) if dwords[18] else None
        fields["spare"] = spare if spare and spare["kind"] != "DATA" else None
    else:
        fields["crc_ok"] = crc32(dwords[:1]) == dwords[1]
    return fields


def frame_with_crc(dwords):
    """A frame body with its frame CRC appended as the last dword."""
    return list(dwords) + [crc32(dwords)]


def slice_frame(frame):
    """Frame dwords to (sof, eof, count, payload) packet slices of 16 dwords."""
    slices = []
    for start in range(0, len(frame), PAYLOAD_DWORDS):
        chunk = frame[start:start + PAYLOAD_DWORDS]
        eof = start + PAYLOAD_DWORDS >= len(frame)
        slices.append((start == 0, eof, len(chunk) - 1, chunk))
    return slices


def join_slices(slices):
    """Packets of one connection back to frames, as the reassembly buffer does."""
    frames = []
    current = None
    for sof, eof, count, payload in slices:
        if sof:
            current = []
        if current is None:
            continue
        current.extend(payload[:count + 1])
        if eof:
            frames.append(current)
            current = None
    return frames
