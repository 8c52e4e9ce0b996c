MASK64 = (1 << 64) - 1


def _rotate(value, bits):
    return ((value << bits) | (value >> (64 - bits))) & MASK64


def _sip_round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK64
    v1 = _rotate(v1, 13) ^ v0
    v0 = _rotate(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = _rotate(v3, 16) ^ v2
    v0 = (v0 + v3) & MASK64
    v3 = _rotate(v3, 21) ^ v0
    v2 = (v2 + v1) & MASK64
    v1 = _rotate(v1, 17) ^ v2
    v2 = _rotate(v2, 32)
    return v0, v1, v2, v3


def siphash24(key, message):
    """SipHash-2-4 of a byte string under a 16-byte key, as a 64-bit integer."""
    k0 = int.from_bytes(key[0:8], "little")
    k1 = int.from_bytes(key[8:16], "little")
    v = [
        k0 ^ 0x736F6D6570736575,
        k1 ^ 0x646F72616E646F6D,
        k0 ^ 0x6C7967656E657261,
        k1 ^ 0x7465646279746573,
    ]

    # Message words
    whole = len(message) - len(message) % 8
    for start in range(0, whole, 8):
        word = int.from_bytes(message[start:start + 8], "little")
        v[3] ^= word
        v = list(_sip_round(*_sip_round(*v)))
        v[0] ^= word

    # Last word with the length
    last = ((len(message) & 0xFF) << 56) | int.from_bytes(message[whole:], "little")
    v[3] ^= last
    v = list(_sip_round(*_sip_round(*v)))
    v[0] ^= last

    # Finalization
    v[2] ^= 0xFF
    for _ in range(4):
        v = list(_sip_round(*v))
    return v[0] ^ v[1] ^ v[2] ^ v[3]


def toeplitz(key, data):
    """Toeplitz hash of data under key, both byte strings, first bit first."""
    key_bits = int.from_bytes(key, "big")
    key_length = len(key) * 8
    result = 0
    for j in range(len(data) * 8):
        if data[j // 8] & (0x80 >> (j % 8)):
            result ^= (key_bits >> (key_length - 32 - j)) & 0xFFFFFFFF
    return result


def flow_hash(flow_key, client_address, resolver_address, client_port, resolver_port):
    # Key bit 127 is the first key bit, so the key is taken big-endian.
    data = (client_address.to_bytes(4, "big") + resolver_address.to_bytes(4, "big")
            + client_port.to_bytes(2, "big") + resolver_port.to_bytes(2, "big"))
    return toeplitz(flow_key.to_bytes(16, "big"), data)


def ones_complement_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for start in range(0, len(data), 2):
        total += (data[start] << 8) | data[start + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def tcp_pseudo_header(source, destination, segment_length):
    return (source.to_bytes(4, "big") + destination.to_bytes(4, "big")
            + b"\x00\x06" + segment_length.to_bytes(2, "big"))
