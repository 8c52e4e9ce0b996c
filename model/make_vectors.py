"""Write stimulus and expected outputs of the reference model for $readmemh.

Usage: python3 model/make_vectors.py [output folder, default tests/cases]

Each case NAME gives six files in the output folder. Every file is plain hex,
one value per line, most significant digit first. The first line of every
file is the number of entries that follow, so a testbench reads a file into
an array that is wide enough for its entries and takes element 0 as the count.

=======================  ====  ==============================================
File                     Bits  Entry
=======================  ====  ==============================================
NAME_registers.hex       44    {address[11:0], data[31:0]}, one AHB write each,
                                in order, all before the first beat
NAME_ingress.hex         497   {idle[7:0], tlast, tkeep[31:0], tuser[199:0],
                                tdata[255:0]}, one beat each
NAME_egress.hex          417   {tuser[127:0], tlast, tkeep[31:0], tdata[255:0]},
                                one expected m_axis beat each, in order
NAME_responses.hex       128   rsp_data of each expected descriptor, in order
NAME_admissions.hex      64    adm_data of each expected message, in order
NAME_counters.hex        32    COUNTER0 to COUNTER15 after the last output
=======================  ====  ==============================================

``idle`` is the number of cycles with ``s_axis_tvalid`` low before the beat
is offered. The cases leave 64 idle cycles before the first beat of every
frame, which is more than the latency of a segment, so no two segments are in
the block together and the outputs have one order.
"""

import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.toe_model import (ACK, FIN, REGISTERS, RST, SYN, WIDE_REGISTERS,  # noqa: E402
                             Block, dns_query, make_frame, with_prefix)

FRAME_GAP = 64

SETTINGS = [
    ("FLOW_KEY", 0x6D5A56DA255B0EC24167253D43A38FB0),
    ("COOKIE_SECRET0", 0x0F0E0D0C0B0A09080706050403020100),
    ("COOKIE_SECRET1", 0x8899AABBCCDDEEFF0011223344556677),
    ("RESOLVER_ADDRESS0", 0x0A000035),
    ("RESOLVER_PORT0", 53 | 1 << 31),
    ("RESOLVER_ADDRESS1", 0x0A000135),
    ("RESOLVER_PORT1", 5353 | 1 << 31),
    ("QUERIES_PER_CONNECTION", 3),
]


class Client:
    def __init__(self, block, frames, address, resolver_address, resolver_port, port, isn):
        self.block = block
        self.frames = frames
        self.flow = (address, resolver_address, port, resolver_port)
        self.isn = isn
        self.next = isn + 1
        self.ours = 0

    def push(self, seq, ack, flags, payload=b"", corrupt=False):
        frame = make_frame(*self.flow, seq, ack, flags, payload, corrupt)
        self.frames.append(frame)
        self.block.push(frame)

    def syn(self):
        self.push(self.isn, 0, SYN)
        self.ours = self.block.responses[-1].seq + 1

    def send(self, payload=b"", offset=0, flags=ACK, corrupt=False):
        self.push(self.next + offset, self.ours, flags, payload, corrupt)


def basic_case():
    """Handshakes, several queries per segment, split queries, a hole, a
    checksum failure, both closes and both resets."""
    block = Block()
    writes = []
    for name, value in SETTINGS:
        block.set_register(name, value)
        for word in range(4 if name in WIDE_REGISTERS else 1):
            writes.append((REGISTERS[name] + 4 * word, (value >> (32 * word)) & 0xFFFFFFFF))
    frames = []

    # Three queries, the last closes the connection
    first = Client(block, frames, 0xC0A80107, 0x0A000035, 53, 40000, 0x10000000)
    first.syn()
    stream = with_prefix(dns_query(1))
    first.send(stream)
    first.next += len(stream)
    first.send(with_prefix(dns_query(2)) + with_prefix(dns_query(3, name=b"\x03www\x00")))

    # Split query, hole, checksum failure and FIN. The failure also drops the
    # held range, so the client sends it again.
    second = Client(block, frames, 0xC0A80208, 0x0A000135, 5353, 51000, 0xFFFFFFF0)
    second.syn()
    second.send()
    stream = with_prefix(dns_query(4)) + with_prefix(dns_query(5, name=b"\x04mail\x03net\x00"))
    second.send(stream[:7])
    second.send(stream[7:20], offset=7)
    second.send(stream[33:], offset=33)
    second.send(stream[20:33], offset=20, corrupt=True)
    second.send(stream[20:33], offset=20)
    second.send(stream[33:], offset=33)
    second.next += len(stream)
    second.send(flags=ACK | FIN)

    # Split length prefix
    third = Client(block, frames, 0xC0A80309, 0x0A000035, 53, 42000, 0x00000100)
    third.syn()
    third.send(with_prefix(dns_query(6)) + b"\x00")

    # Invalid header on the handshake ACK
    fourth = Client(block, frames, 0xC0A8040A, 0x0A000035, 53, 43000, 0x7FFFFFFF)
    fourth.syn()
    fourth.send(with_prefix(dns_query(7, flags=0x8100)))

    # No resolver, and an RST for no connection
    stray = Client(block, frames, 0xC0A8050B, 0x0A000035, 54, 44000, 5)
    stray.push(5, 0, SYN)
    stray = Client(block, frames, 0xC0A8050B, 0x0A000035, 53, 44000, 5)
    stray.push(6, 9, RST | ACK)

    return writes, frames, block


def frame_beats(frame):
    beats = []
    for start in range(0, len(frame.data), 32):
        chunk = frame.data[start:start + 32]
        idle = FRAME_GAP if start == 0 else 0
        last = start + 32 >= len(frame.data)
        tkeep = (1 << len(chunk)) - 1
        word = int.from_bytes(chunk, "little") | frame.tuser() << 256 | tkeep << 456
        beats.append(word | int(last) << 488 | idle << 489)
    return beats


def write_file(path, values, bits):
    digits = (bits + 3) // 4
    lines = [f"{len(values):0{digits}x}"] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(folder, name, writes, frames, block):
    folder.mkdir(parents=True, exist_ok=True)
    egress = []
    for query in block.queries:
        for tdata, tkeep, tlast in query.beats():
            egress.append(tdata | tkeep << 256 | int(tlast) << 288 | query.tuser() << 289)
    write_file(folder / f"{name}_registers.hex", [address << 32 | data for address, data in writes], 44)
    write_file(folder / f"{name}_ingress.hex", [b for frame in frames for b in frame_beats(frame)], 497)
    write_file(folder / f"{name}_egress.hex", egress, 417)
    write_file(folder / f"{name}_responses.hex", [r.word() for r in block.responses], 128)
    write_file(folder / f"{name}_admissions.hex", [a.word() for a in block.admissions], 64)
    write_file(folder / f"{name}_counters.hex", block.counters, 32)


def main(argv):
    folder = Path(argv[1]) if len(argv) > 1 else Path(__file__).resolve().parents[1] / "tests" / "cases"
    write_case(folder, "basic", *basic_case())


if __name__ == "__main__":
    main(sys.argv)
