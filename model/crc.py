POLY = 0x04C11DB7


def crc32_update(crc, dword):
    """One dword into the shift register, bit 31 first, no inversion."""
    for bit in range(31, -1, -1):
        feedback = ((crc >> 31) ^ (dword >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= POLY
    return crc


def crc32(dwords):
    """Packet and frame CRC: initial value all ones and final inversion."""
    crc = 0xFFFFFFFF
    for dword in dwords:
        crc = crc32_update(crc, dword & 0xFFFFFFFF)
    return crc ^ 0xFFFFFFFF


def crc32_bytes(data):
    """The same CRC over bytes, each taken bit 7 first."""
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= POLY
    return crc ^ 0xFFFFFFFF
