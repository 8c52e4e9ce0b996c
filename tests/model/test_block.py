from model.hashes import flow_hash, siphash24
from model.toe_model import (ACK, COUNTER, FIN, RST, SYN, Block, dns_query, make_frame,
                             with_prefix)

RESOLVER = 0x0A000035
CLIENT = 0xC0A80107
FLOW_KEY = 0x6D5A56DA255B0EC24167253D43A38FB0
SECRET0 = 0x000102030405060708090A0B0C0D0E0F
SECRET1 = 0xF0E0D0C0B0A090807060504030201000


def make_block(**registers):
    settings = {"FLOW_KEY": FLOW_KEY, "COOKIE_SECRET0": SECRET0, "COOKIE_SECRET1": SECRET1,
                "RESOLVER_ADDRESS0": RESOLVER, "RESOLVER_PORT0": 53 | 1 << 31}
    settings.update(registers)
    return Block(settings)


class Client:
    def __init__(self, block, port=40000, isn=0xFFFFFF00):
        self.block = block
        self.port = port
        self.isn = isn
        self.next = (isn + 1) & 0xFFFFFFFF
        self.ours = 0

    def frame(self, payload=b"", offset=0, flags=ACK, corrupt=False, ack=None):
        return make_frame(CLIENT, RESOLVER, self.port, 53, self.next + offset,
                          self.ours if ack is None else ack, flags, payload, corrupt)

    def syn(self):
        self.block.push(make_frame(CLIENT, RESOLVER, self.port, 53, self.isn, 0, SYN))
        self.ours = (self.block.responses[-1].seq + 1) & 0xFFFFFFFF

    def send(self, payload=b"", offset=0, flags=ACK, corrupt=False):
        self.block.push(self.frame(payload, offset, flags, corrupt))

    def open(self, payload=b""):
        self.syn()
        self.send(payload)

    def index(self):
        return flow_hash(FLOW_KEY, CLIENT, RESOLVER, self.port, 53) & 0x7FF


def counters(block, *names):
    return [block.counters[COUNTER[name]] for name in names]


def test_handshake_and_one_query():
    block = make_block()
    client = Client(block)
    client.syn()
    synack = block.responses[0]
    message = CLIENT.to_bytes(4, "big") + RESOLVER.to_bytes(4, "big") + (40000).to_bytes(2, "big")
    message += (53).to_bytes(2, "big") + client.isn.to_bytes(4, "big")
    digest = siphash24(SECRET0.to_bytes(16, "little"), message)
    assert (synack.kind, synack.ack, synack.window) == ("SYN-ACK", client.next, 256)
    assert synack.seq == digest & 0x7FFFFFFF

    client.send()
    assert counters(block, "OPENED", "COOKIE_FAIL") == [1, 0]
    assert len(block.responses) == 1

    query = dns_query()
    client.send(with_prefix(query))
    assert [q.data for q in block.queries] == [query]
    user = block.queries[0].tuser()
    assert user & 0xFFFFFFFF == CLIENT
    assert (user >> 96) & 0xFF == len(query)
    assert (user >> 106) & 0x7FF == client.index()
    response = block.responses[-1]
    assert (response.kind, response.window) == ("ACK", 256)
    assert response.ack == (client.next + len(query) + 2) & 0xFFFFFFFF
    assert response.seq == client.ours
    assert block.admissions[0].word() == CLIENT | 1 << 34 | client.index() << 36
    assert counters(block, "SEGMENTS", "SYN", "QUERIES", "ADMITTED") == [3, 1, 1, 1]


def test_two_queries_in_one_segment_on_the_handshake_ack():
    block = make_block()
    first = dns_query(1)
    second = dns_query(2, name=b"\x03www\x07example\x03org\x00")
    Client(block).open(with_prefix(first) + with_prefix(second))
    assert [q.data for q in block.queries] == [first, second]
    assert len(block.admissions) == 1
    assert [(r.kind, r.window) for r in block.responses[1:]] == [("ACK", 256)]


def test_query_over_three_segments():
    block = make_block()
    client = Client(block)
    client.open()
    stream = with_prefix(dns_query())
    parts = [stream[:5], stream[5:20], stream[20:]]
    sent = 0
    for part in parts:
        client.send(part, offset=sent)
        sent += len(part)
    assert [r.window for r in block.responses[1:]] == [251, 236, 256]
    assert [r.ack - client.next for r in block.responses[1:]] == [5, 20, len(stream)]
    assert len(block.queries) == 1


def test_split_prefix_resets():
    block = make_block()
    client = Client(block)
    client.open()
    stream = with_prefix(dns_query()) + b"\x00"
    client.send(stream)
    assert len(block.queries) == 1
    reset = block.responses[-1]
    assert (reset.kind, reset.window, reset.ack) == ("RST", 0, (client.next + len(stream)) & 0xFFFFFFFF)
    assert counters(block, "RESETS", "INVALID_QUERY") == [1, 0]
    assert block.table == {}


def test_invalid_header_resets():
    block = make_block()
    client = Client(block)
    client.open()
    client.send(with_prefix(dns_query(counts=(2, 0, 0, 0))))
    assert block.queries == []
    assert block.responses[-1].kind == "RST"
    assert counters(block, "INVALID_QUERY", "RESETS") == [1, 1]


def test_out_of_order_segment_then_the_gap():
    block = make_block()
    client = Client(block)
    client.open()
    stream = with_prefix(dns_query())
    client.send(stream[10:], offset=10)
    assert block.queries == []
    hole_ack = block.responses[-1]
    assert (hole_ack.kind, hole_ack.ack, hole_ack.window) == ("ACK", client.next, 256)
    client.send(stream[:10])
    gap_ack = block.responses[-1]
    assert (gap_ack.ack - client.next, gap_ack.window) == (10, 246)
    assert len(block.queries) == 1
    connection = block.table[client.index()]
    assert (connection.held, connection.holes, block.holes_used) == (0, [], 0)


def test_checksum_failure_changes_nothing():
    block = make_block()
    client = Client(block)
    client.open()
    stream = with_prefix(dns_query())
    client.send(stream[:8])
    client.send(stream[8:], offset=8, corrupt=True)
    assert counters(block, "CHECKSUM_FAIL") == [1]
    assert len(block.responses) == 2
    client.send(stream[8:], offset=8)
    assert len(block.queries) == 1


def test_failure_voids_later_segments_in_flight():
    block = make_block()
    client = Client(block)
    client.open()
    stream = with_prefix(dns_query())
    block.push_group([client.frame(stream[:10], corrupt=True), client.frame(stream[10:], 10)])
    assert len(block.responses) == 1
    assert block.table[client.index()].rcv_nxt == client.next
    block.push_group([client.frame(stream[:10]), client.frame(stream[10:], 10)])
    assert len(block.queries) == 1
    assert [r.ack - client.next for r in block.responses[1:]] == [10, len(stream)]


def test_query_limit_closes_with_fin_ack():
    block = make_block(QUERIES_PER_CONNECTION=2)
    client = Client(block)
    client.open()
    stream = b"".join(with_prefix(dns_query(n)) for n in range(3))
    client.send(stream)
    assert len(block.queries) == 2
    assert block.responses[-1].kind == "FIN-ACK"
    assert counters(block, "CLOSED") == [1]
    assert block.table == {}


def test_fin_after_query():
    block = make_block()
    client = Client(block)
    client.open()
    stream = with_prefix(dns_query())
    client.send(stream, flags=ACK | FIN)
    assert len(block.queries) == 1
    closing = block.responses[-1]
    assert (closing.kind, closing.ack - client.next) == ("FIN-ACK", len(stream) + 1)


def test_bad_cookie_drops_the_data():
    block = make_block()
    client = Client(block)
    client.syn()
    client.ours ^= 0x40
    client.send(with_prefix(dns_query()))
    assert block.queries == []
    assert counters(block, "COOKIE_FAIL", "OPENED") == [1, 0]
    assert block.table == {}


def test_not_resolver_unknown_and_rst():
    block = make_block()
    block.push(make_frame(CLIENT, RESOLVER, 40000, 54, 1, 0, SYN))
    block.push(make_frame(CLIENT, RESOLVER, 40000, 53, 1, 0, RST | ACK))
    assert counters(block, "NOT_RESOLVER", "UNKNOWN") == [1, 1]
    client = Client(block)
    client.open()
    client.send(flags=ACK | RST)
    assert block.table == {}
    assert len(block.responses) == 1


def test_aging_frees_idle_connections():
    block = make_block(AGE_LIMIT=3)
    client = Client(block)
    client.open()
    block.advance_epochs(2)
    assert block.table
    block.advance_epochs(1)
    assert block.table == {}
    assert counters(block, "AGED") == [1]


def test_registers_hold_their_ranges():
    block = make_block()
    for address, written, stored in [(0x060, 3, 17), (0x060, 255, 254), (0x064, 0, 1),
                                     (0x068, 1, 2), (0x06C, 5, 1024), (0x044, 0xFFFFFFFF, 0x8000FFFF)]:
        block.write_register(address, written)
        assert block.read_register(address) == stored
    assert block.read_register(0x010) == 0
    assert block.read_register(0x030) == FLOW_KEY & 0xFFFFFFFF
    block.counters[3] = 9
    block.write_register(0x080, 1 << 3)
    assert block.read_register(0x10C) == 0
