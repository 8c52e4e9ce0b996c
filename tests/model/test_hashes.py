import random

import pytest

from model.hashes import flow_hash, siphash24, toeplitz
from model.toe_model import make_frame

# Reference outputs of the SipHash paper and its reference code for key
# 00..0f and messages 00..(n-1), as the little-endian 64-bit result.
SIPHASH_VECTORS = [
    0x726FDB47DD0E0E31, 0x74F839C593DC67FD, 0x0D6C8009D9A94F5A, 0x85676696D7FB7E2D,
    0xCF2794E0277187B7, 0x18765564CD99A68D, 0xCBC9466E58FEE3CE, 0xAB0200F58B01D137,
    0x93F5F5799A932462, 0x9E0082DF0BA9E4B0, 0x7A5DBBC594DDB9F3, 0xF4B32F46226BADA7,
    0x751E8FBC860EE5FB, 0x14EA5627C0843D90, 0xF723CA908E7AF2EE, 0xA129CA6149BE45E5,
]

# RSS verification key and cases (source, destination, source port,
# destination port, hash over addresses only, hash with ports).
RSS_KEY = bytes.fromhex(
    "6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa")
RSS_CASES = [
    ("66.9.149.187", "161.142.100.80", 2794, 1766, 0x323E8FC2, 0x51CCC178),
    ("199.92.111.2", "65.69.140.83", 14230, 4739, 0xD718262A, 0xC626B0EA),
    ("24.19.198.95", "12.22.207.184", 12898, 38024, 0xD2D0A5DE, 0x5C2B394A),
]


def address(text):
    return int.from_bytes(bytes(int(part) for part in text.split(".")), "big")


@pytest.mark.parametrize("length", range(16))
def test_siphash_reference_vectors(length):
    assert siphash24(bytes(range(16)), bytes(range(length))) == SIPHASH_VECTORS[length]


@pytest.mark.parametrize("case", RSS_CASES)
def test_toeplitz_rss_vectors(case):
    source, destination, source_port, destination_port, addresses_only, with_ports = case
    addresses = address(source).to_bytes(4, "big") + address(destination).to_bytes(4, "big")
    ports = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
    assert toeplitz(RSS_KEY, addresses) == addresses_only
    assert toeplitz(RSS_KEY, addresses + ports) == with_ports


def test_flow_hash_follows_the_bit_definition():
    generator = random.Random(7)
    for _ in range(20):
        key = generator.getrandbits(128)
        fields = [generator.getrandbits(32), generator.getrandbits(32),
                  generator.getrandbits(16), generator.getrandbits(16)]
        packed = (fields[0] << 64) | (fields[1] << 32) | (fields[2] << 16) | fields[3]
        expected = 0
        for i in range(32):
            bit = 0
            for j in range(96):
                bit ^= (packed >> (95 - j) & 1) & (key >> (96 + i - j) & 1)
            expected |= bit << i
        assert flow_hash(key, *fields) == expected


def test_checksum_pass_fail_and_short_frame():
    frame = make_frame(0xC0A80107, 0x0A000035, 40000, 53, 5, 9, 0x18, b"\x00\x11" + bytes(17))
    assert frame.checksum_ok()
    assert not make_frame(0xC0A80107, 0x0A000035, 40000, 53, 5, 9, 0x18, b"abc", corrupt=True).checksum_ok()
    frame.data = frame.data[:60]
    assert not frame.checksum_ok()
