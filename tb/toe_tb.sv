package toe_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // FRAME LAYOUT
  localparam int BEAT_BYTES = 32;
  localparam int ETHERNET_BYTES = 14;
  localparam int VLAN_BYTES = 4;
  localparam int IP_BYTES = 20;
  localparam int TCP_BYTES = 20;
  localparam int MINIMUM_FRAME = 60;
  localparam int WINDOW = 256;
  localparam int EXTENTS = 128;
  localparam int HOLES_PER_CONN = 4;
  localparam int CONNECTIONS = 2048;

  // TCP FLAGS
  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  // DESCRIPTOR KINDS
  localparam int KIND_SYN_ACK = 0;
  localparam int KIND_ACK = 1;
  localparam int KIND_FIN_ACK = 2;
  localparam int KIND_RST = 3;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SECRET0 = 12'h010;
  localparam logic [11:0] REG_SECRET1 = 12'h020;
  localparam logic [11:0] REG_FLOW_KEY = 12'h030;
  localparam logic [11:0] REG_RESOLVER = 12'h040;
  localparam logic [11:0] REG_MAX_QUERY_LENGTH = 12'h060;
  localparam logic [11:0] REG_QUERIES_PER_CONNECTION = 12'h064;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h068;
  localparam logic [11:0] REG_EPOCH_CYCLES = 12'h06C;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h080;
  localparam logic [11:0] REG_COUNTER = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h544F4501;

  // COUNTERS
  localparam int SEGMENTS = 0;
  localparam int NOT_RESOLVER = 1;
  localparam int CHECKSUM_FAIL = 2;
  localparam int SYN = 3;
  localparam int COOKIE_FAIL = 4;
  localparam int OPENED = 5;
  localparam int UNKNOWN = 6;
  localparam int COLLISION = 7;
  localparam int NO_EXTENT = 8;
  localparam int OUTSIDE = 9;
  localparam int QUERIES = 10;
  localparam int INVALID_QUERY = 11;
  localparam int RESETS = 12;
  localparam int CLOSED = 13;
  localparam int AGED = 14;
  localparam int ADMITTED = 15;
  localparam int COUNTERS = 16;

  function automatic string counter_name(int i);
    string names[COUNTERS] = '{"SEGMENTS", "NOT_RESOLVER", "CHECKSUM_FAIL", "SYN", "COOKIE_FAIL",
                               "OPENED", "UNKNOWN", "COLLISION", "NO_EXTENT", "OUTSIDE", "QUERIES",
                               "INVALID_QUERY", "RESETS", "CLOSED", "AGED", "ADMITTED"};
    return names[i];
  endfunction

  // QUERY FORMS
  typedef enum int {
    QUERY_VALID,
    QUERY_QR,
    QUERY_OPCODE,
    QUERY_QDCOUNT_ZERO,
    QUERY_QDCOUNT_TWO,
    QUERY_ANCOUNT,
    QUERY_NSCOUNT,
    QUERY_ARCOUNT
  } query_form_t;

  // FRAME CORRUPTION
  typedef enum int {
    INTACT,
    BAD_CHECKSUM_FIELD,
    BAD_PAYLOAD,
    SHORT_FRAME,
    CUT_FRAME
  } corruption_t;

  typedef logic [7:0] byte_queue_t[$];

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // AHB TRANSFER
  class transfer;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit done;
    bit aborted;

    function new(bit is_write, logic [11:0] at, logic [31:0] value = 0, logic [2:0] bytes = 3'd2);
      write = is_write;
      address = at;
      wdata = value;
      size = bytes;
    endfunction
  endclass

  function automatic transfer access(bit is_write, logic [11:0] at, logic [31:0] value = 0,
                                     logic [2:0] bytes = 3'd2);
    transfer t = new(is_write, at, value, bytes);
    return t;
  endfunction

  // RANDOM SOURCE
  // A private generator keeps a run repeatable whatever the simulator does with $urandom.
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // CHECKSUMS
  function automatic logic [15:0] fold(logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [15:0] ip_checksum(byte_queue_t bytes, int first, int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2) begin
      logic [7:0] low = (i + 1 < count) ? bytes[first + i + 1] : 8'h00;
      sum += {16'h0, bytes[first + i], low};
    end
    return ~fold(sum);
  endfunction

  function automatic logic [15:0] tcp_checksum(logic [31:0] source, logic [31:0] destination,
                                               byte_queue_t bytes, int first, int count);
    logic [31:0] sum = 0;
    sum += {16'h0, source[31:16]} + {16'h0, source[15:0]};
    sum += {16'h0, destination[31:16]} + {16'h0, destination[15:0]};
    sum += 32'd6 + count;
    for (int i = 0; i < count; i += 2) begin
      logic [7:0] low = (i + 1 < count) ? bytes[first + i + 1] : 8'h00;
      sum += {16'h0, bytes[first + i], low};
    end
    return ~fold(sum);
  endfunction

  // FLOW HASH
  function automatic logic [31:0] toeplitz(logic [127:0] key, logic [31:0] client_address,
                                           logic [31:0] server_address, logic [15:0] client_port,
                                           logic [15:0] server_port);
    logic [95:0] flow = {client_address, server_address, client_port, server_port};
    logic [31:0] hash = 0;
    for (int j = 0; j < 96; j++) begin
      if (flow[95 - j]) hash ^= 32'(key >> (96 - j));
    end
    return hash;
  endfunction

  // SIPHASH-2-4
  function automatic logic [63:0] rotate(logic [63:0] value, int bits);
    return (value << bits) | (value >> (64 - bits));
  endfunction

  function automatic void sip_round(ref logic [63:0] v0, ref logic [63:0] v1,
                                    ref logic [63:0] v2, ref logic [63:0] v3);
    v0 += v1;
    v1 = rotate(v1, 13);
    v1 ^= v0;
    v0 = rotate(v0, 32);
    v2 += v3;
    v3 = rotate(v3, 16);
    v3 ^= v2;
    v0 += v3;
    v3 = rotate(v3, 21);
    v3 ^= v0;
    v2 += v1;
    v1 = rotate(v1, 17);
    v1 ^= v2;
    v2 = rotate(v2, 32);
  endfunction

  // Message bytes arrive most significant first, key byte i is secret bits 8i+7:8i.
  function automatic logic [63:0] siphash(logic [127:0] secret, logic [127:0] message);
    logic [63:0] v0 = secret[63:0] ^ 64'h736f6d6570736575;
    logic [63:0] v1 = secret[127:64] ^ 64'h646f72616e646f6d;
    logic [63:0] v2 = secret[63:0] ^ 64'h6c7967656e657261;
    logic [63:0] v3 = secret[127:64] ^ 64'h7465646279746573;
    logic [63:0] word;
    logic [63:0] tail = 64'd16 << 56;
    for (int block = 0; block < 2; block++) begin
      for (int b = 0; b < 8; b++) word[8 * b +: 8] = message[127 - 8 * (8 * block + b) -: 8];
      v3 ^= word;
      sip_round(v0, v1, v2, v3);
      sip_round(v0, v1, v2, v3);
      v0 ^= word;
    end
    v3 ^= tail;
    sip_round(v0, v1, v2, v3);
    sip_round(v0, v1, v2, v3);
    v0 ^= tail;
    v2 ^= 64'hff;
    repeat (4) sip_round(v0, v1, v2, v3);
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  // DNS QUERIES
  function automatic byte_queue_t make_query(random_source random, int length, query_form_t form,
                                             bit additional);
    byte_queue_t query;
    for (int i = 0; i < length; i++) query.push_back(8'(random.next()));
    query[2] = {1'b0, 4'h0, 2'b00, query[2][0]};
    query[4] = 8'h00;
    query[5] = 8'h01;
    query[6] = 8'h00;
    query[7] = 8'h00;
    query[8] = 8'h00;
    query[9] = 8'h00;
    query[10] = 8'h00;
    query[11] = {7'h0, additional};
    case (form)
      QUERY_QR: query[2][7] = 1'b1;
      QUERY_OPCODE: query[2][6:3] = 4'(random.range(1, 15));
      QUERY_QDCOUNT_ZERO: query[5] = 8'h00;
      QUERY_QDCOUNT_TWO: query[5] = 8'h02;
      QUERY_ANCOUNT: query[7] = 8'h01;
      QUERY_NSCOUNT: query[8] = 8'h01;
      QUERY_ARCOUNT: query[11] = 8'h02;
      default: ;
    endcase
    return query;
  endfunction

  function automatic bit header_valid(byte_queue_t stream, int first, int length, int maximum);
    if (length < 17 || length > maximum) return 0;
    if (stream[first + 2][7] != 1'b0) return 0;
    if (stream[first + 2][6:3] != 4'h0) return 0;
    if ({stream[first + 4], stream[first + 5]} != 16'd1) return 0;
    if ({stream[first + 6], stream[first + 7]} != 16'd0) return 0;
    if ({stream[first + 8], stream[first + 9]} != 16'd0) return 0;
    if ({stream[first + 10], stream[first + 11]} > 16'd1) return 0;
    return 1;
  endfunction

  // EXPECTED OUTPUTS
  class expected_response;
    int kind;
    logic [31:0] seq;
    logic [31:0] ack;
    int window_low;
    int window_high;
    int consumed;                                 // first unconsumed stream offset after the event
    bit optional;
    string label;
  endclass

  class expected_query;
    byte_queue_t bytes;
    longint ingress_cycle = -1;                   // last beat of the segment that completed it
    longint latency = -1;                         // from there to its first beat on m_axis
    string label;
  endclass

  class cookie_expectation;
    logic [31:0] isn;
    logic [31:0] cookie;
  endclass

  // INGRESS FRAME
  class frame;
    logic [255:0] data[$];
    logic [31:0] keep[$];
    logic [199:0] user;
    int gap;                                      // idle cycles before the first beat
    int beat_gap;                                 // idle cycles after each beat but the last
    longint first_taken = -1;                     // cycles of its first and last beat
    longint last_taken = -1;
    expected_query completes[$];
    string label;
  endclass

  // CLIENT AND ITS CONNECTION AS THE BLOCK SHOULD SEE IT
  class client;
    int number;
    logic [31:0] address;
    logic [15:0] port;
    logic [31:0] server_address;
    logic [15:0] server_port;
    int resolver;
    logic [10:0] index;
    logic [15:0] tag;
    logic [31:0] isn;
    logic [31:0] cookie;
    bit have_cookie;
    byte_queue_t stream;
    int query_starts[$];

    bit open;
    int rcv_nxt;
    int consumed;
    int hole_start[$];
    int hole_end[$];
    int served;
    bit admitted;
    int consumed_acked;

    expected_response responses[$];
    expected_query queries[$];
    cookie_expectation synacks[$];
    int admissions;
    int sent;                                     // next stream offset for paced senders
    int right_edge;                               // advertised, as a stream offset
    bit settled;                                  // no consumption in flight since the last settle
    int phase;
    client successor;                             // later connection of the same flow

    function string name();
      return $sformatf("client %0d (index %0d)", number, index);
    endfunction

    function logic [31:0] seq_at(int offset);
      return isn + 32'd1 + 32'(offset);
    endfunction

    function bit holds_extent();
      return open && (rcv_nxt != consumed || hole_start.size() != 0);
    endfunction

    function bit quiet();
      foreach (responses[i]) if (!responses[i].optional) return 0;
      return queries.size() == 0 && synacks.size() == 0 && admissions == 0;
    endfunction

    function string waiting();
      string text = name();
      if (responses.size() != 0)
        text = {text, $sformatf(" %0d descriptors (next kind %0d ack %0d)", responses.size(),
                                responses[0].kind, responses[0].ack - isn - 1)};
      if (queries.size() != 0) text = {text, $sformatf(" %0d queries", queries.size())};
      if (synacks.size() != 0) text = {text, $sformatf(" %0d SYN-ACKs", synacks.size())};
      if (admissions != 0) text = {text, $sformatf(" %0d admissions", admissions)};
      return text;
    endfunction

    // Appends one length-prefixed message and returns its stream offset.
    function int add_query(random_source random, int length, query_form_t form = QUERY_VALID,
                           bit additional = 0);
      byte_queue_t body = make_query(random, length, form, additional);
      int start = stream.size();
      query_starts.push_back(start);
      stream.push_back(8'(length >> 8));
      stream.push_back(8'(length));
      foreach (body[i]) stream.push_back(body[i]);
      return start;
    endfunction

    function void add_bytes(byte_queue_t bytes);
      foreach (bytes[i]) stream.push_back(bytes[i]);
    endfunction

    // A cut one byte into a prefix resets the connection in this revision.
    function bit splits_prefix(int offset);
      foreach (query_starts[i]) if (query_starts[i] + 1 == offset) return 1;
      return 0;
    endfunction
  endclass

  // CONFIGURATION MIRROR, CONNECTION MODEL AND SCOREBOARD
  class model;
    logic [127:0] secret[2];
    bit key_select;
    logic [127:0] flow_key;
    logic [31:0] resolver_address[4];
    logic [15:0] resolver_port[4];
    bit resolver_enable[4];
    int max_query_length = 254;
    int queries_per_connection = 4;

    random_source random;
    client clients[$];
    client slot[int];
    client by_key[logic [49:0]];
    client admission_owner[int][$];
    bit index_taken[int];
    int counter_low[COUNTERS];
    int counter_high[COUNTERS];
    longint worst_latency = -1;
    int latency_samples;
    int next_number;

    function new(random_source source);
      random = source;
      reset();
    endfunction

    // Everything the block holds goes at a core reset.
    function void reset();
      secret[0] = 0;
      secret[1] = 0;
      key_select = 0;
      flow_key = 0;
      foreach (resolver_address[r]) begin
        resolver_address[r] = 0;
        resolver_port[r] = 0;
        resolver_enable[r] = 0;
      end
      max_query_length = 254;
      queries_per_connection = 4;
      foreach (clients[i]) begin
        clients[i].open = 0;
        clients[i].responses.delete();
        clients[i].queries.delete();
        clients[i].synacks.delete();
        clients[i].admissions = 0;
        clients[i].hole_start.delete();
        clients[i].hole_end.delete();
      end
      clients.delete();
      slot.delete();
      by_key.delete();
      admission_owner.delete();
      index_taken.delete();
      foreach (counter_low[i]) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
      end
    endfunction

    function void count(int which, int amount = 1);
      counter_low[which] += amount;
      counter_high[which] += amount;
    endfunction

    function void count_maybe(int which);
      counter_high[which] += 1;
    endfunction

    function void clear_counters(logic [15:0] mask);
      for (int i = 0; i < COUNTERS; i++) begin
        if (mask[i]) begin
          counter_low[i] = 0;
          counter_high[i] = 0;
        end
      end
    endfunction

    // FLOWS
    function logic [49:0] key_of(logic [31:0] address, logic [15:0] port, int resolver);
      return {address, port, 2'(resolver)};
    endfunction

    function int match_resolver(logic [31:0] address, logic [15:0] port);
      for (int r = 0; r < 4; r++)
        if (resolver_enable[r] && resolver_address[r] == address && resolver_port[r] == port)
          return r;
      return -1;
    endfunction

    function void place(client c, logic [31:0] address, logic [15:0] port, int resolver);
      logic [31:0] hash;
      c.address = address;
      c.port = port;
      c.resolver = resolver;
      c.server_address = resolver_address[resolver];
      c.server_port = resolver_port[resolver];
      hash = toeplitz(flow_key, address, c.server_address, port, c.server_port);
      c.index = hash[10:0];
      c.tag = hash[26:11];
    endfunction

    function client add_client(int resolver, int alignment = -1, int index = -1);
      client c = new();
      c.number = next_number++;
      for (int tries = 0; ; tries++) begin
        logic [31:0] address = {8'd10, 24'(random.next())};
        logic [15:0] port = 16'(random.range(1024, 65535));
        if (tries > 100000) fail("bench sequencing: no free connection index");
        place(c, address, port, resolver);
        if (!index_taken.exists(c.index) && !by_key.exists(key_of(address, port, resolver)) &&
            (index < 0 || c.index == 11'(index)))
          break;
      end
      c.isn = random.next();
      if (alignment >= 0) c.isn[7:0] = 8'(alignment - 1);
      index_taken[c.index] = 1;
      by_key[key_of(c.address, c.port, resolver)] = c;
      clients.push_back(c);
      return c;
    endfunction

    // A second flow on the same connection index with another tag.
    function client add_colliding_client(client other);
      client c = new();
      c.number = next_number++;
      for (int tries = 0; ; tries++) begin
        logic [15:0] port = 16'(random.range(1024, 65535));
        if (tries > 100000) fail("bench sequencing: no colliding flow found");
        place(c, other.address, port, other.resolver);
        if (c.index == other.index && c.tag != other.tag) break;
      end
      c.isn = random.next();
      by_key[key_of(c.address, c.port, c.resolver)] = c;
      clients.push_back(c);
      return c;
    endfunction

    // A flow whose hash bits 26:0 differ from another's by exactly the given bits. The hash
    // is linear in the client address and port, so the change to those 48 bits is solved
    // over GF(2) against the flow key. The top byte of the address is kept where it is free.
    function client add_aliasing_client(client other, logic [26:0] difference);
      client c = new();
      logic [47:0] row[27];
      logic [26:0] target = difference;
      int pivot[27];
      int rank = 0;
      logic [47:0] pivots = 0;
      logic [47:0] change;
      c.number = next_number++;

      // one column per client bit
      for (int i = 0; i < 27; i++) row[i] = 0;
      for (int j = 0; j < 48; j++) begin
        logic [47:0] single = 48'd1 << j;
        logic [31:0] column = toeplitz(flow_key, single[47:16], 32'h0, single[15:0], 16'h0);
        for (int i = 0; i < 27; i++) row[i][j] = column[i];
      end

      // reduced row echelon form
      for (int j = 0; j < 48 && rank < 27; j++) begin
        int found = -1;
        for (int i = rank; i < 27 && found < 0; i++) if (row[i][j]) found = i;
        if (found < 0) continue;
        if (found != rank) begin
          logic [47:0] swap_row = row[found];
          logic swap_bit = target[found];
          row[found] = row[rank];
          target[found] = target[rank];
          row[rank] = swap_row;
          target[rank] = swap_bit;
        end
        for (int i = 0; i < 27; i++) begin
          if (i != rank && row[i][j]) begin
            row[i] ^= row[rank];
            target[i] ^= target[rank];
          end
        end
        pivot[rank] = j;
        pivots[j] = 1'b1;
        rank++;
      end
      for (int i = rank; i < 27; i++)
        if (target[i]) fail("bench sequencing: no client change gives the hash difference");

      // free bits at random, then each pivot bit from its row
      for (int tries = 0; ; tries++) begin
        logic [31:0] upper;
        logic [31:0] address;
        logic [15:0] port;
        if (tries > 1000) fail("bench sequencing: no aliasing flow found");
        upper = random.next();
        change = {upper[15:0], random.next()} & ~pivots;
        change[47:40] = 8'h0;
        for (int r = 0; r < rank; r++) change[pivot[r]] = target[r] ^ (^(row[r] & change));
        address = other.address ^ change[47:16];
        port = other.port ^ change[15:0];
        place(c, address, port, other.resolver);
        if (port >= 16'd1024 && !by_key.exists(key_of(address, port, other.resolver))) break;
      end
      if (c.index != other.index || {c.tag, c.index} != ({other.tag, other.index} ^ difference))
        fail($sformatf("bench sequencing: aliasing flow has index %0d tag %04x, not %0d %04x",
                       c.index, c.tag, other.index, other.tag ^ difference[26:11]));
      c.isn = random.next();
      by_key[key_of(c.address, c.port, c.resolver)] = c;
      clients.push_back(c);
      return c;
    endfunction

    // A later connection of an existing flow, with its own ISN and stream.
    function client add_same_flow(client other);
      client c = new();
      client last = other;
      c.number = next_number++;
      place(c, other.address, other.port, other.resolver);
      c.isn = random.next();
      while (last.successor != null) last = last.successor;
      last.successor = c;
      clients.push_back(c);
      return c;
    endfunction

    // A flow chosen in full, for a cookie worked out beforehand.
    function client add_fixed_client(logic [31:0] address, logic [15:0] port, int resolver,
                                      logic [31:0] isn);
      client c = new();
      c.number = next_number++;
      place(c, address, port, resolver);
      c.isn = isn;
      by_key[key_of(address, port, resolver)] = c;
      clients.push_back(c);
      return c;
    endfunction

    function logic [31:0] expected_cookie(client c, logic [31:0] isn, bit select);
      logic [63:0] hash = siphash(secret[select],
                                  {c.address, c.server_address, c.port, c.server_port, isn});
      return {select, hash[30:0]};
    endfunction

    function int extents_in_use();
      int total = 0;
      foreach (slot[i]) if (slot[i].holds_extent()) total++;
      return total;
    endfunction

    // FRAME BUILDING
    function frame build(client c, logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
                         byte_queue_t payload, corruption_t corruption, int options, bit vlan,
                         int lead);
      frame f = new();
      byte_queue_t bytes;
      int ip_start = lead + ETHERNET_BYTES + (vlan ? VLAN_BYTES : 0);
      int tcp_start = ip_start + IP_BYTES;
      int tcp_length = TCP_BYTES + options;
      int payload_start = tcp_start + tcp_length;
      int segment_length = tcp_length + payload.size();
      logic [15:0] checksum;
      int length;

      // Bytes ahead of the Ethernet header stand for an upstream shim, which can make the TCP
      // header offset odd.
      for (int i = 0; i < lead; i++) bytes.push_back(8'hA0 + 8'(i));
      for (int i = 0; i < 6; i++) bytes.push_back(i == 0 ? 8'h02 : 8'(i));
      for (int i = 0; i < 6; i++) bytes.push_back(i == 0 ? 8'h02 : 8'(16 + i));
      if (vlan) begin
        bytes.push_back(8'h81);
        bytes.push_back(8'h00);
        bytes.push_back(8'h00);
        bytes.push_back(8'h2A);
      end
      bytes.push_back(8'h08);
      bytes.push_back(8'h00);

      bytes.push_back(8'h45);
      bytes.push_back(8'h00);
      bytes.push_back(8'((IP_BYTES + segment_length) >> 8));
      bytes.push_back(8'(IP_BYTES + segment_length));
      bytes.push_back(8'(c.number >> 8));
      bytes.push_back(8'(c.number));
      bytes.push_back(8'h40);
      bytes.push_back(8'h00);
      bytes.push_back(8'd64);
      bytes.push_back(8'd6);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      for (int i = 3; i >= 0; i--) bytes.push_back(c.address[8 * i +: 8]);
      for (int i = 3; i >= 0; i--) bytes.push_back(c.server_address[8 * i +: 8]);
      checksum = ip_checksum(bytes, ip_start, IP_BYTES);
      bytes[ip_start + 10] = checksum[15:8];
      bytes[ip_start + 11] = checksum[7:0];

      bytes.push_back(c.port[15:8]);
      bytes.push_back(c.port[7:0]);
      bytes.push_back(c.server_port[15:8]);
      bytes.push_back(c.server_port[7:0]);
      for (int i = 3; i >= 0; i--) bytes.push_back(seq[8 * i +: 8]);
      for (int i = 3; i >= 0; i--) bytes.push_back(ack[8 * i +: 8]);
      bytes.push_back(8'(tcp_length / 4) << 4);
      bytes.push_back(flags);
      bytes.push_back(8'hFF);
      bytes.push_back(8'hFF);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      for (int i = 0; i < options; i++) begin
        if (i == 0) bytes.push_back(8'h02);
        else if (i == 1) bytes.push_back(8'h04);
        else if (i == 2) bytes.push_back(8'h05);
        else if (i == 3) bytes.push_back(8'hB4);
        else bytes.push_back(8'h01);
      end
      // A corrupted payload also gets a wrong checksum, so no byte pattern can cancel out.
      foreach (payload[i]) begin
        bytes.push_back(corruption == BAD_PAYLOAD ? payload[i] ^ 8'h5A : payload[i]);
      end
      checksum = tcp_checksum(c.address, c.server_address, bytes, tcp_start, segment_length);
      if (corruption == BAD_CHECKSUM_FIELD || corruption == BAD_PAYLOAD) checksum ^= 16'h0100;
      bytes[tcp_start + 16] = checksum[15:8];
      bytes[tcp_start + 17] = checksum[7:0];
      while (bytes.size() < MINIMUM_FRAME) bytes.push_back(8'h00);
      if (corruption == SHORT_FRAME) begin
        while (bytes.size() > payload_start + payload.size() - 3) void'(bytes.pop_back());
      end
      if (corruption == CUT_FRAME) begin
        while (bytes.size() > payload_start + 40) void'(bytes.pop_back());
      end

      length = bytes.size();
      for (int beat = 0; beat * BEAT_BYTES < length; beat++) begin
        logic [255:0] data = 0;
        logic [31:0] keep = 0;
        for (int lane = 0; lane < BEAT_BYTES; lane++) begin
          int at = beat * BEAT_BYTES + lane;
          if (at < length) begin
            data[8 * lane +: 8] = bytes[at];
            keep[lane] = 1'b1;
          end
        end
        f.data.push_back(data);
        f.keep.push_back(keep);
      end
      f.user = {16'(segment_length), 8'(payload_start), 8'(tcp_start), flags, ack, seq,
                c.server_port, c.port, c.server_address, c.address};
      return f;
    endfunction

    // SYN
    function frame syn(client c, corruption_t corruption = INTACT, int options = 0,
                       bit vlan = 0, int lead = 0);
      byte_queue_t none;
      frame f = build(c, c.isn, 32'h0, FLAG_SYN, none, corruption, options, vlan, lead);
      f.label = $sformatf("SYN of %s", c.name());
      count(SEGMENTS);
      if (match_resolver(c.server_address, c.server_port) < 0) begin
        count(NOT_RESOLVER);
      end else if (corruption != INTACT) begin
        count(CHECKSUM_FAIL);
      end else begin
        cookie_expectation e = new();
        e.isn = c.isn;
        e.cookie = expected_cookie(c, c.isn, key_select);
        c.synacks.push_back(e);
        count(SYN);
      end
      return f;
    endfunction

    // SEGMENT OF THE CLIENT'S STREAM
    // The outcome is worked out here, in arrival order, so a test must leave the block time to
    // settle wherever the outcome would depend on internal timing (closes, merges, verdicts).
    function frame segment(client c, int start, int finish, logic [7:0] flags = FLAG_ACK,
                           corruption_t corruption = INTACT, bit voided = 0, int ack_offset = 1,
                           int options = 0, bit vlan = 0, int lead = 0);
      byte_queue_t payload;
      logic [31:0] ack = c.cookie + 32'(ack_offset);
      logic [31:0] seq = c.seq_at(start);
      frame f;
      for (int i = start; i < finish; i++) payload.push_back(c.stream[i]);
      f = build(c, seq, ack, flags, payload, corruption, options, vlan, lead);
      f.label = $sformatf("segment [%0d,%0d) flags %02x of %s", start, finish, flags, c.name());
      count(SEGMENTS);
      if (match_resolver(c.server_address, c.server_port) < 0) begin
        count(NOT_RESOLVER);
        return f;
      end
      if (corruption != INTACT) begin
        count(CHECKSUM_FAIL);
        if (slot.exists(c.index) && slot[c.index] == c) begin
          c.hole_start.delete();
          c.hole_end.delete();
        end
        return f;
      end
      if (voided) return f;
      if ((flags & FLAG_SYN) != 0 || (flags & FLAG_ACK) == 0) begin
        count(UNKNOWN);
        return f;
      end
      apply(c, f, start, finish, flags, seq, ack);
      return f;
    endfunction

    function void apply(client c, frame f, int start, int finish, logic [7:0] flags,
                        logic [31:0] seq, logic [31:0] ack);
      bit rst = (flags & FLAG_RST) != 0;
      bit fin = (flags & FLAG_FIN) != 0;
      int length = finish - start;
      int right_edge;
      bit advanced = 0;
      bit accepted_fin = 0;
      int acked_before = c.consumed_acked;

      if (!slot.exists(c.index)) begin
        logic [31:0] cookie = ack - 32'd1;
        if (rst) begin
          count(UNKNOWN);
          return;
        end
        if (cookie != expected_cookie(c, seq - 32'd1, cookie[31])) begin
          count(COOKIE_FAIL);
          return;
        end
        if (length > 0 && extents_in_use() >= EXTENTS) begin
          count(NO_EXTENT);
          return;
        end
        count(OPENED);
        slot[c.index] = c;
        c.open = 1;
        c.rcv_nxt = start;
        c.consumed = start;
        c.consumed_acked = start;
        acked_before = start;
        c.hole_start.delete();
        c.hole_end.delete();
        c.served = 0;
        c.admitted = 0;
      end else if (slot[c.index] != c) begin
        count(COLLISION);
        return;
      end

      // Beyond the advertised edge the outcome depends on how far the block's own count of
      // consumed bytes lags, so the model only follows such a segment once the block is quiet.
      if (length > 0 && !c.settled && finish > c.right_edge)
        fail($sformatf("bench sequencing: %s sends to %0d beyond its advertised edge %0d",
                       c.name(), finish, c.right_edge));

      if (rst) begin
        if (start == c.rcv_nxt) close(c);
        else count_maybe(OUTSIDE);
        return;
      end
      if (length == 0 && !fin && start >= c.rcv_nxt) return;

      right_edge = c.consumed + WINDOW;
      if (length == 0) begin
        accepted_fin = fin && start == c.rcv_nxt;
      end else if (finish <= c.rcv_nxt) begin
      end else if (start <= c.rcv_nxt) begin
        if (!c.holds_extent() && extents_in_use() >= EXTENTS) begin
          count(NO_EXTENT);
          return;
        end
        if ((finish < right_edge ? finish : right_edge) > c.rcv_nxt) begin
          c.rcv_nxt = finish < right_edge ? finish : right_edge;
          advanced = 1;
        end
        accepted_fin = fin && finish == c.rcv_nxt;
      end else if (start < right_edge && c.hole_start.size() < HOLES_PER_CONN) begin
        if (!c.holds_extent() && extents_in_use() >= EXTENTS) begin
          count(NO_EXTENT);
          return;
        end
        c.hole_start.push_back(start);
        c.hole_end.push_back(finish < right_edge ? finish : right_edge);
      end else begin
        count(OUTSIDE);
      end

      extract(c, f, 1, accepted_fin, ack, acked_before);
      if (advanced) merge(c, ack);
    endfunction

    // Hole ranges that the committed rcv_nxt reaches are merged one by one, lowest first.
    function void merge(client c, logic [31:0] ack);
      forever begin
        int pick = -1;
        if (!c.open) return;
        foreach (c.hole_start[i])
          if (c.hole_start[i] <= c.rcv_nxt && (pick < 0 || c.hole_start[i] < c.hole_start[pick]))
            pick = i;
        if (pick < 0) return;
        if (c.hole_end[pick] > c.rcv_nxt) c.rcv_nxt = c.hole_end[pick];
        c.hole_start.delete(pick);
        c.hole_end.delete(pick);
        extract(c, null, 0, 0, ack, c.consumed_acked);
      end
    endfunction

    function void push_response(client c, int kind, logic [31:0] seq, int ack_offset,
                                int window_low, int window_high, string label);
      expected_response r = new();
      r.kind = kind;
      r.seq = seq;
      r.ack = c.seq_at(ack_offset);
      r.window_low = window_low < 0 ? 0 : window_low;
      r.window_high = window_high;
      r.consumed = c.consumed;
      r.label = label;
      c.responses.push_back(r);
    endfunction

    // The extractor's walk over the committed bytes of one event.
    function void extract(client c, frame f, bit carried, bit fin, logic [31:0] ack,
                          int acked_before);
      int consumed_at_start = c.consumed;
      int remaining;
      forever begin
        int length;
        remaining = c.rcv_nxt - c.consumed;
        if (remaining < 2) break;
        length = {c.stream[c.consumed], c.stream[c.consumed + 1]};
        if (remaining < 2 + length) break;
        if (header_valid(c.stream, c.consumed + 2, length, max_query_length)) begin
          expected_query q = new();
          for (int i = 0; i < length; i++) q.bytes.push_back(c.stream[c.consumed + 2 + i]);
          q.label = $sformatf("query at %0d of %s", c.consumed, c.name());
          if (f != null) f.completes.push_back(q);
          c.queries.push_back(q);
          count(QUERIES);
          c.consumed += 2 + length;
          c.settled = 0;
          c.served++;
          if (!c.admitted) begin
            c.admitted = 1;
            c.admissions++;
            admission_owner[int'(c.index)].push_back(c);
            count(ADMITTED);
          end
          if (c.served == queries_per_connection) begin
            push_response(c, KIND_FIN_ACK, ack, c.rcv_nxt, WINDOW - (c.rcv_nxt - c.consumed),
                          WINDOW, "FIN-ACK after the last query");
            count(CLOSED);
            close(c);
            return;
          end
        end else begin
          count(INVALID_QUERY);
          push_response(c, KIND_RST, ack, c.rcv_nxt, 0, 0, "RST for an invalid query");
          count(RESETS);
          close(c);
          return;
        end
      end
      if (remaining == 1) begin
        push_response(c, KIND_RST, ack, c.rcv_nxt, 0, 0, "RST for a split prefix");
        count(RESETS);
        close(c);
        return;
      end
      if (fin) begin
        int high = WINDOW - (c.rcv_nxt - c.consumed);
        int low = c.consumed != consumed_at_start ? high : WINDOW - (c.rcv_nxt - acked_before);
        push_response(c, KIND_FIN_ACK, ack, c.rcv_nxt + 1, low, high, "FIN-ACK for a FIN");
        count(CLOSED);
        close(c);
        return;
      end
      begin
        int high = WINDOW - (c.rcv_nxt - c.consumed);
        int low = c.consumed != consumed_at_start ? high : WINDOW - (c.rcv_nxt - acked_before);
        push_response(c, KIND_ACK, ack, c.rcv_nxt, low, high, carried ? "ACK" : "merge ACK");
        c.responses[$].optional = !carried;
      end
    endfunction

    function void close(client c);
      if (slot.exists(c.index) && slot[c.index] == c) slot.delete(c.index);
      c.open = 0;
      c.hole_start.delete();
      c.hole_end.delete();
    endfunction

    function void age(client c);
      count(AGED);
      close(c);
    endfunction

    // CHECKS ON THE OUTPUTS
    function client find(logic [31:0] address, logic [15:0] port, int resolver, string what);
      logic [49:0] key = key_of(address, port, resolver);
      if (!by_key.exists(key))
        fail($sformatf("%s for an unknown flow %08x:%0d resolver %0d", what, address, port,
                       resolver));
      return by_key[key];
    endfunction

    // A flow that opens again can still owe outputs of its earlier connection, and the
    // interface orders outputs only within a connection. Each descriptor or query therefore
    // goes to the connection of the flow that expects it next, or else to the first one that
    // expects any.
    function client response_owner(client first, int kind, logic [31:0] ack);
      client waiting = null;
      for (client c = first; c != null; c = c.successor) begin
        if (kind == KIND_SYN_ACK) begin
          if (c.synacks.size() != 0 && c.synacks[0].isn + 32'd1 == ack) return c;
          if (c.synacks.size() != 0 && waiting == null) waiting = c;
        end else begin
          if (c.responses.size() != 0 && c.responses[0].ack == ack) return c;
          if (c.responses.size() != 0 && waiting == null) waiting = c;
        end
      end
      return waiting != null ? waiting : first;
    endfunction

    function client query_owner(client first, logic [255:0] data);
      client waiting = null;
      for (client c = first; c != null; c = c.successor) begin
        if (c.queries.size() != 0) begin
          bit same = 1;
          for (int i = 0; i < BEAT_BYTES && i < c.queries[0].bytes.size(); i++)
            if (data[8 * i +: 8] != c.queries[0].bytes[i]) same = 0;
          if (same) return c;
          if (waiting == null) waiting = c;
        end
      end
      return waiting != null ? waiting : first;
    endfunction

    function void check_response(logic [127:0] data);
      int kind = data[1:0];
      int resolver = data[3:2];
      int window = data[12:4];
      logic [15:0] port = data[31:16];
      logic [31:0] address = data[63:32];
      logic [31:0] ack = data[95:64];
      logic [31:0] seq = data[127:96];
      client c = response_owner(find(address, port, resolver, "descriptor"), kind, ack);
      if (data[15:13] != 0) fail($sformatf("descriptor for %s has reserved bits set", c.name()));
      if (kind == KIND_SYN_ACK) begin
        cookie_expectation e;
        if (c.synacks.size() == 0) fail($sformatf("SYN-ACK for %s that sent no SYN", c.name()));
        e = c.synacks.pop_front();
        if (ack != e.isn + 1)
          fail($sformatf("SYN-ACK for %s acknowledges %08x, expected %08x", c.name(), ack,
                         e.isn + 1));
        if (window != WINDOW)
          fail($sformatf("SYN-ACK for %s advertises %0d", c.name(), window));
        if (seq != e.cookie)
          fail($sformatf("SYN-ACK for %s carries cookie %08x, expected %08x", c.name(), seq,
                         e.cookie));
        c.cookie = seq;
        c.have_cookie = 1;
        if (c.right_edge == 0) c.right_edge = WINDOW;
      end else begin
        expected_response e;
        if (c.responses.size() == 0)
          fail($sformatf("unexpected descriptor kind %0d ack %0d window %0d for %s", kind,
                         ack - c.isn - 1, window, c.name()));
        // The specification lists no ACK for a hole merge, so one is taken where it fits
        // and skipped otherwise.
        e = c.responses.pop_front();
        while (e.optional && c.responses.size() != 0 &&
               (kind != e.kind || ack != e.ack || window < e.window_low || window > e.window_high))
          e = c.responses.pop_front();
        if (kind != e.kind || seq != e.seq || ack != e.ack || window < e.window_low ||
            window > e.window_high)
          fail({$sformatf("descriptor for %s: kind %0d seq %08x ack %0d window %0d, ", c.name(),
                          kind, seq, ack - c.isn - 1, window),
                $sformatf("expected %s kind %0d seq %08x ack %0d window %0d to %0d", e.label,
                          e.kind, e.seq, e.ack - c.isn - 1, e.window_low, e.window_high)});
        // A skipped ACK and the required one behind it cannot be told apart when they carry
        // the same fields, so the required one becomes optional once either has been seen.
        if (e.optional && c.responses.size() != 0 && kind == c.responses[0].kind &&
            seq == c.responses[0].seq && ack == c.responses[0].ack &&
            window >= c.responses[0].window_low && window <= c.responses[0].window_high)
          c.responses[0].optional = 1;
        c.consumed_acked = e.consumed;
        if (kind == KIND_ACK) c.right_edge = int'(ack - c.isn - 1) + window;
      end
    endfunction

    function void check_admission(logic [63:0] data);
      int index = data[46:36];
      int pick = 0;
      client owners[$];
      client c;
      if (!admission_owner.exists(index) || admission_owner[index].size() == 0)
        fail($sformatf("unexpected admission message %016x", data));
      // Two flows of one index are two connections, whose admissions can leave in any order.
      owners = admission_owner[index];
      foreach (owners[i]) begin
        if (owners[i].address == data[31:0] && 2'(owners[i].resolver) == data[33:32]) begin
          pick = i;
          break;
        end
      end
      c = owners[pick];
      admission_owner[index].delete(pick);
      if (data[31:0] != c.address || data[33:32] != 2'(c.resolver) || data[35:34] != 2'd1 ||
          data[63:47] != 0)
        fail($sformatf("admission message %016x for %s, expected address %08x resolver %0d", data,
                       c.name(), c.address, c.resolver));
      c.admissions--;
    endfunction

    function string pending();
      foreach (clients[i]) if (!clients[i].quiet()) return clients[i].waiting();
      return "";
    endfunction
  endclass

endpackage

module toe_tb;
  import toe_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real clk_period = 0.943;
  real hclk_period = 2.5;
  longint watchdog_cycles = 120000;
  random_source random;
  random_source ready_random;
  random_source junk_random;
  model sb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;
  longint hcycle = 0;

  // DESIGN PORTS
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [199:0] s_axis_tuser = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [127:0] m_axis_tuser;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [127:0] rsp_data;
  logic adm_valid;
  logic adm_ready = 1'b0;
  logic [63:0] adm_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  toe dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .adm_valid(adm_valid),
    .adm_ready(adm_ready),
    .adm_data(adm_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog at cycle %0d", cycle));
  end

  always @(posedge hclk) hcycle <= hcycle + 1;

  // The bench drives every input and samples every output on the falling edge, so that no
  // order among the rising-edge processes, gated clocks included, can change what it sees.

  // CORE RESET MONITOR
  // Counts edges with rst_n low and high. The pin is synchronized over three edges, and the
  // outputs then have three more edges to go idle, so the idle check starts at the seventh edge
  // and holds for six edges after the release. Outputs are judged only once a reset has acted,
  // because a gate-level run starts from a random state.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_armed = 0;
  bit outputs_live = 0;
  longint tready_rise_cycle = -1;

  always @(negedge clk) begin
    int low;
    int high;
    low = rst_n ? 0 : core_low_edges + 1;
    high = rst_n ? core_high_edges + 1 : 0;
    if (low >= 7) core_armed = 1;
    if (core_armed && (low >= 7 || (rst_n && high <= 6))) begin
      if (s_axis_tready || m_axis_tvalid || rsp_valid || adm_valid)
        fail($sformatf("outputs not idle %0d edges after the core reset %s", rst_n ? high : low,
                       rst_n ? "ended" : "began"));
    end
    if (core_armed && rst_n && high <= 256 && s_axis_tready)
      fail($sformatf("s_axis_tready rose %0d cycles after the core reset, before the table clear",
                     high));
    if (core_armed && rst_n && high == 300 && tready_rise_cycle < 0 && !s_axis_tready)
      fail("s_axis_tready still low 300 cycles after the core reset");
    if (core_armed && rst_n && s_axis_tready && tready_rise_cycle < 0) tready_rise_cycle = cycle;
    if (!rst_n) tready_rise_cycle = -1;
    core_low_edges = low;
    core_high_edges = high;
    outputs_live <= core_armed && rst_n && high > 6;
  end

  // INGRESS SOURCE
  frame ingress_queue[$];
  frame ingress_frame;
  int ingress_beat = 0;
  int ingress_gap = 0;
  longint measure_start = -1;
  longint measure_end = -1;
  int measured_beats = 0;
  int measured_segments = 0;
  int ingress_stalls = 0;

  function automatic bit ingress_idle();
    return ingress_frame == null && ingress_queue.size() == 0;
  endfunction

  function automatic void send(frame f, int gap = 0, int beat_gap = 0);
    f.gap = gap;
    f.beat_gap = beat_gap;
    ingress_queue.push_back(f);
  endfunction

  // A beat presented on the falling edge is taken on the next rising edge when s_axis_tready
  // is high, since every output of the block comes from a register.
  always @(negedge clk) begin
    if (!rst_n) begin
      ingress_queue.delete();
      ingress_frame = null;
      ingress_beat = 0;
      s_axis_tvalid = 1'b0;
    end else begin
      if (ingress_frame == null && ingress_queue.size() != 0) begin
        ingress_frame = ingress_queue.pop_front();
        ingress_beat = 0;
        ingress_gap = ingress_frame.gap;
      end
      // Other inputs carry junk while tvalid is low inside a frame.
      if (ingress_frame != null && ingress_gap > 0) begin
        ingress_gap--;
        s_axis_tvalid = 1'b0;
        if (ingress_beat != 0) begin
          s_axis_tdata = {junk_random.wide(), junk_random.wide()};
          s_axis_tlast = 1'(junk_random.below(2));
        end
      end else if (ingress_frame != null) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = ingress_frame.data[ingress_beat];
        s_axis_tkeep = ingress_frame.keep[ingress_beat];
        s_axis_tlast = ingress_beat == ingress_frame.data.size() - 1;
        s_axis_tuser = ingress_beat == 0 ? ingress_frame.user : 200'(junk_random.wide());
        if (s_axis_tready) begin
          if (ingress_beat == 0) ingress_frame.first_taken = cycle;
          if (s_axis_tlast) ingress_frame.last_taken = cycle;
          if (cycle >= measure_start && cycle < measure_end) begin
            measured_beats++;
            if (ingress_beat == 0) measured_segments++;
          end
          if (s_axis_tlast) begin
            if (ingress_frame.completes.size() != 0) ingress_frame.completes[0].ingress_cycle = cycle;
            ingress_frame = null;
          end else begin
            ingress_beat++;
            ingress_gap = ingress_frame.beat_gap;
          end
        end else if (core_high_edges > 300) begin
          ingress_stalls++;
        end
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {junk_random.wide(), junk_random.wide()};
      end
    end
  end

  // OUTPUT BACKPRESSURE
  // Index 0 is m_axis, 1 is rsp and 2 is adm.
  int ready_percent[3] = '{100, 100, 100};
  longint stall_until[3] = '{0, 0, 0};

  function automatic bit choose_ready(int which);
    if (cycle < stall_until[which]) return 0;
    return ready_random.below(100) < ready_percent[which];
  endfunction

  // QUERY EGRESS SINK
  client egress_client;
  expected_query egress_query;
  int egress_offset = 0;
  logic [127:0] egress_user;
  bit egress_hold = 0;
  logic [416:0] egress_held;

  function automatic void egress_beat();
    int length;
    int lanes;
    if (egress_query == null) begin
      egress_user = m_axis_tuser;
      egress_client = sb.query_owner(sb.find(egress_user[31:0], egress_user[79:64],
                                             int'(egress_user[105:104]), "query"), m_axis_tdata);
      if (egress_user[63:32] != egress_client.server_address ||
          egress_user[95:80] != egress_client.server_port ||
          egress_user[116:106] != egress_client.index || egress_user[127:117] != 0)
        fail($sformatf("query tuser %032x does not match %s", egress_user, egress_client.name()));
      if (egress_client.queries.size() == 0)
        fail($sformatf("unexpected query of %0d bytes from %s", egress_user[103:96],
                       egress_client.name()));
      egress_query = egress_client.queries.pop_front();
      if (int'(egress_user[103:96]) != egress_query.bytes.size())
        fail($sformatf("query length %0d, expected %0d for %s", egress_user[103:96],
                       egress_query.bytes.size(), egress_query.label));
      if (egress_query.ingress_cycle >= 0) begin
        longint latency = cycle - egress_query.ingress_cycle;
        egress_query.latency = latency;
        sb.latency_samples++;
        if (latency > sb.worst_latency) sb.worst_latency = latency;
      end
      egress_offset = 0;
    end else if (m_axis_tuser != egress_user) begin
      fail($sformatf("query tuser changed within %s", egress_query.label));
    end
    length = egress_query.bytes.size();
    lanes = length - egress_offset < BEAT_BYTES ? length - egress_offset : BEAT_BYTES;
    if (m_axis_tkeep != 32'((64'd1 << lanes) - 1) || m_axis_tlast != (egress_offset + lanes == length))
      fail($sformatf("query beat at byte %0d of %s has tkeep %08x tlast %0d", egress_offset,
                     egress_query.label, m_axis_tkeep, m_axis_tlast));
    for (int lane = 0; lane < lanes; lane++) begin
      if (m_axis_tdata[8 * lane +: 8] != egress_query.bytes[egress_offset + lane])
        fail($sformatf("query byte %0d of %s is %02x, expected %02x", egress_offset + lane,
                       egress_query.label, m_axis_tdata[8 * lane +: 8],
                       egress_query.bytes[egress_offset + lane]));
    end
    egress_offset += lanes;
    if (m_axis_tlast) egress_query = null;
  endfunction

  always @(negedge clk) begin
    m_axis_tready = choose_ready(0);
    if (rst_n && outputs_live) begin
      if (egress_hold &&
          (!m_axis_tvalid || egress_held != {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
        fail("m_axis beat changed or withdrawn while held off");
      if (m_axis_tvalid && m_axis_tready) egress_beat();
      egress_hold = m_axis_tvalid && !m_axis_tready;
      egress_held = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    end else begin
      egress_hold = 1'b0;
      egress_query = null;
    end
  end

  // RESPONSE DESCRIPTOR SINK
  bit response_hold = 0;
  logic [127:0] response_held;

  always @(negedge clk) begin
    rsp_ready = choose_ready(1);
    if (rst_n && outputs_live) begin
      if (response_hold && (!rsp_valid || rsp_data != response_held))
        fail("rsp descriptor changed or withdrawn while held off");
      if (rsp_valid && rsp_ready) sb.check_response(rsp_data);
      response_hold = rsp_valid && !rsp_ready;
      response_held = rsp_data;
    end else begin
      response_hold = 1'b0;
    end
  end

  // ADMISSION SINK
  bit admission_hold = 0;
  logic [63:0] admission_held;

  always @(negedge clk) begin
    adm_ready = choose_ready(2);
    if (rst_n && outputs_live) begin
      if (admission_hold && (!adm_valid || adm_data != admission_held))
        fail("adm message changed or withdrawn while held off");
      if (adm_valid && adm_ready) sb.check_admission(adm_data);
      admission_hold = adm_valid && !adm_ready;
      admission_held = adm_data;
    end else begin
      admission_hold = 1'b0;
    end
  end

  // AHB-LITE MASTER
  // The master works on falling edges: it reads the data-phase response of the current cycle
  // and drives this cycle's address phase and write data, which the slave samples on the next
  // rising edge.
  task automatic drive_address(transfer t);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = t.address;
    ahb_hwrite = t.write;
    ahb_hsize = t.size;
    ahb_hburst = 3'(random.below(8));
    ahb_hprot = 4'(random.below(16));
    ahb_hmastlock = 1'b0;
  endtask

  // In the register run, idle cycles carry junk address and control, which a slave that
  // decodes outside the address phase would take.
  bit ahb_idle_junk = 0;

  task automatic drive_idle();
    ahb_hsel = 1'(random.below(2));
    ahb_htrans = 2'b00;
    if (ahb_idle_junk) begin
      ahb_haddr = 12'(random.next());
      ahb_hwrite = 1'(random.below(2));
      ahb_hsize = 3'(random.below(8));
    end
  endtask

  // One process owns the bus. It takes transfers from a queue back to back, each address
  // phase overlapping the previous data phase, and checks the responses. A fabric reset
  // abandons whatever is queued once it acts, in the cycle after the third edge following the
  // pin, as it would for a master reset through its own synchronizer.
  transfer ahb_queue[$];
  transfer ahb_current;
  transfer ahb_presented;
  transfer ahb_written;
  int fabric_low_edges = 0;
  bit fabric_armed = 0;
  bit ahb_error_first = 0;
  int ahb_waited = 0;

  always @(negedge hclk) begin
    fabric_low_edges = hresetn ? 0 : fabric_low_edges + 1;
    if (fabric_low_edges >= 5) fabric_armed = 1;
    if (fabric_low_edges >= 5 && (!ahb_hreadyout || ahb_hresp))
      fail("AHB response not OKAY and ready during the fabric reset");
    if (fabric_low_edges >= 4) begin
      if (ahb_current != null) ahb_current.aborted = 1;
      if (ahb_presented != null) ahb_presented.aborted = 1;
      foreach (ahb_queue[i]) ahb_queue[i].aborted = 1;
      ahb_queue.delete();
      ahb_current = null;
      ahb_presented = null;
      ahb_error_first = 0;
      ahb_waited = 0;
      drive_idle();
    end else begin
      if (ahb_current != null && ahb_written != ahb_current) begin
        ahb_hwdata = ahb_current.write ? ahb_current.wdata : random.next();
        ahb_written = ahb_current;
      end
      if (ahb_presented == null && ahb_queue.size() != 0) begin
        ahb_presented = ahb_queue.pop_front();
        drive_address(ahb_presented);
      end else if (ahb_presented == null) begin
        drive_idle();
      end
      if (ahb_hreadyout) begin
        if (ahb_current != null) begin
          if (ahb_hresp && !ahb_error_first)
            fail($sformatf("ERROR response to %03x without its first cycle", ahb_current.address));
          if (!ahb_hresp && ahb_error_first)
            fail($sformatf("ERROR response to %03x ended as OKAY", ahb_current.address));
          ahb_current.rdata = ahb_hrdata;
          ahb_current.error = ahb_hresp;
          ahb_current.done = 1;
        end
        ahb_current = ahb_presented;
        ahb_presented = null;
        ahb_error_first = 0;
        ahb_waited = 0;
      end else begin
        if (!ahb_hresp && ahb_error_first)
          fail($sformatf("ERROR response to %03x withdrawn", ahb_current.address));
        ahb_error_first = ahb_hresp;
        ahb_waited++;
        if (ahb_waited > 2000)
          fail($sformatf("AHB transfer to %03x never completes", ahb_current.address));
      end
    end
  end

  // IDLE BUS RESPONSE
  // AHB-Lite requires a zero-wait OKAY whenever no transfer is in its data phase, and an IDLE
  // or unselected cycle is such a cycle. A fabric reset that has acted ends any data phase.
  bit ahb_data_phase = 0;

  always @(posedge hclk) begin
    if (fabric_low_edges >= 4)
      ahb_data_phase <= 1'b0;
    else if (ahb_hready)
      ahb_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  always @(negedge hclk) begin
    if (fabric_armed && !ahb_data_phase && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("AHB response %s with no transfer in its data phase",
                     ahb_hresp ? "ERROR" : "not ready"));
  end

  task automatic ahb_run(transfer ops[$]);
    foreach (ops[i]) ahb_queue.push_back(ops[i]);
    while (!ops[$].done && !ops[$].aborted) @(posedge hclk);
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] value,
                            output logic [31:0] rdata, output bit error, input logic [2:0] size = 2);
    transfer t = new(write, address, value, size);
    transfer ops[$];
    ops.push_back(t);
    ahb_run(ops);
    rdata = t.rdata;
    error = t.error;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    ahb_access(1, address, value, rdata, error);
    if (error) fail($sformatf("write to %03x answered ERROR", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_access(0, address, 0, value, error);
    if (error) fail($sformatf("read of %03x answered ERROR", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %03x reads %08x, expected %08x %s", address, value, expected, what));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size = 2,
                              string what = "");
    logic [31:0] rdata;
    bit error;
    ahb_access(write, address, 32'hFFFF_FFFF, rdata, error, size);
    if (!error) fail($sformatf("transfer to %03x size %0d answered OKAY %s", address, size, what));
  endtask

  task automatic expect_counter(int which, int low, int high);
    logic [31:0] value;
    read_register(REG_COUNTER + 12'(4 * which), value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("counter %s reads %0d, expected %0d to %0d", counter_name(which), value, low,
                     high));
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++) expect_counter(i, sb.counter_low[i], sb.counter_high[i]);
  endtask

  // COMMON SEQUENCES
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Waits until the ingress has drained, every expected output has been seen and the
  // outputs have stayed quiet for a while, so that late or extra outputs are caught here.
  task automatic settle(int quiet_cycles = 40, int limit = 20000);
    int quiet = 0;
    longint start = cycle;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      if (ingress_idle() && sb.pending() == "" && !m_axis_tvalid && !rsp_valid && !adm_valid)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        if (!ingress_idle()) fail("ingress stalled, s_axis_tready stays low");
        if (sb.pending() != "") fail({"outputs missing for ", sb.pending()});
        fail("outputs never go quiet");
      end
    end
    foreach (sb.clients[i]) sb.clients[i].settled = 1;
  endtask

  // Waits until every client of the group has seen the outputs that it expects, counting from
  // the end of any output stall.
  task automatic wait_outputs(client group[$], string variant, int limit = 2000);
    longint start;
    while (cycle < stall_until[0] || cycle < stall_until[1] || cycle < stall_until[2])
      @(posedge clk);
    start = cycle;
    forever begin
      client late = null;
      foreach (group[i]) if (late == null && !group[i].quiet()) late = group[i];
      if (late == null) break;
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: outputs missing for %s", variant, late.waiting()));
    end
  endtask

  // Holds a segment back until it fits the window that the block last advertised.
  task automatic send_within_window(client c, int finish, int gap = 0);
    longint start = cycle;
    while (finish > c.right_edge) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("window of %s never reaches %0d", c.name(), finish));
    end
    send(sb.segment(c, c.sent, finish), gap);
    c.sent = finish;
  endtask

  task automatic wait_cookie(client c);
    longint start = cycle;
    while (c.synacks.size() != 0 || !c.have_cookie) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("no SYN-ACK for %s", c.name()));
    end
  endtask

  task automatic handshake(client c, int data_bytes = 0, int options = 0, bit vlan = 0);
    send(sb.syn(c));
    wait_cookie(c);
    send(sb.segment(c, 0, data_bytes, .options(options), .vlan(vlan)));
  endtask

  // Sends one segment per whole query, from the client's send pointer on.
  function automatic void send_queries(client c, int count, int gap = 0);
    for (int i = 0; i < count && c.sent < c.stream.size(); i++) begin
      int length = {c.stream[c.sent], c.stream[c.sent + 1]};
      send(sb.segment(c, c.sent, c.sent + 2 + length), gap);
      c.sent += 2 + length;
    end
  endfunction

  function automatic client query_client(int resolver, int count, int low = 17, int high = 40);
    client c = sb.add_client(resolver);
    repeat (count) void'(c.add_query(random, random.range(low, high)));
    return c;
  endfunction

  task automatic configure(int max_length = 254, int queries = 4, int age = 4,
                           int epoch = 65535);
    transfer ops[$];
    sb.flow_key = random.wide();
    sb.secret[0] = random.wide();
    sb.secret[1] = random.wide();
    sb.key_select = 0;
    for (int r = 0; r < 4; r++) begin
      sb.resolver_address[r] = {8'd198, 8'd51, 8'd100, 8'(10 + r)};
      sb.resolver_port[r] = r == 3 ? 16'd5353 : 16'd53;
      sb.resolver_enable[r] = 1;
    end
    sb.max_query_length = max_length;
    sb.queries_per_connection = queries;
    for (int w = 0; w < 4; w++) begin
      ops.push_back(access(1, REG_FLOW_KEY + 12'(4 * w), sb.flow_key[32 * w +: 32]));
      ops.push_back(access(1, REG_SECRET0 + 12'(4 * w), sb.secret[0][32 * w +: 32]));
      ops.push_back(access(1, REG_SECRET1 + 12'(4 * w), sb.secret[1][32 * w +: 32]));
    end
    for (int r = 0; r < 4; r++) begin
      ops.push_back(access(1, REG_RESOLVER + 12'(8 * r), sb.resolver_address[r]));
      ops.push_back(access(1, REG_RESOLVER + 12'(8 * r + 4),
                                  {1'b1, 15'h0, sb.resolver_port[r]}));
    end
    ops.push_back(access(1, REG_CONTROL, 0));
    ops.push_back(access(1, REG_MAX_QUERY_LENGTH, max_length));
    ops.push_back(access(1, REG_QUERIES_PER_CONNECTION, queries));
    ops.push_back(access(1, REG_AGE_LIMIT, age));
    ops.push_back(access(1, REG_EPOCH_CYCLES, epoch));
    foreach (ops[i]) write_register(ops[i].address, ops[i].wdata);
  endtask

  task automatic set_queries_per_connection(int queries);
    write_register(REG_QUERIES_PER_CONNECTION, queries);
    sb.queries_per_connection = queries;
  endtask

  // RESETS
  // Each reset pin changes a quarter period after its clock's rising edge, clear of both the
  // edge that samples it and the falling edge on which the bench drives and samples.
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    sb.reset();
    ingress_queue.delete();
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic assert_fabric_reset();
    @(posedge hclk);
    #(hclk_period / 4.0);
    hresetn = 1'b0;
  endtask

  longint fabric_release_hcycle = 0;

  task automatic release_fabric_reset();
    @(posedge hclk);
    #(hclk_period / 4.0);
    hresetn = 1'b1;
    fabric_release_hcycle = hcycle;
  endtask

  // Polls until register transfers are served again after a core reset.
  // A transfer before the fabric reset has ended may be ignored, so polling starts after it.
  task automatic wait_core_ready();
    logic [31:0] value;
    bit error = 1;
    longint start;
    wait_hclk(3);
    start = hcycle;
    while (error) begin
      ahb_access(0, REG_ID, 0, value, error);
      if (hcycle - start > 1000) fail("register transfers still answered ERROR after the reset");
    end
    if (value != ID_VALUE) fail($sformatf("ID reads %08x", value));
    read_register(REG_STATUS, value);
    if (!value[0]) fail("STATUS shows the table clear unfinished while registers answer");
    while (tready_rise_cycle < 0) @(posedge clk);
  endtask

  task automatic power_up(int hclk_cycles);
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(hclk_cycles);
    fork
      release_core_reset();
      release_fabric_reset();
    join
    wait_core_ready();
  endtask

  // WORKLOAD
  // Clients open, send their queries in 10-byte segments in round robin and close after the
  // last allowed query, and a new client takes the place of each one that has finished.
  int workload_opening = 40;
  int workload_alignment = 0;
  int workload_lifetime = 6;
  int workload_unopened = 0;
  int workload_segment = 10;

  function automatic client workload_client(int resolver, bit first_generation);
    client c = sb.add_client(resolver, workload_alignment);
    int base;
    int remaining;
    if (first_generation) begin
      int half = workload_opening / 2 - 2;
      void'(c.add_query(random, half));
      void'(c.add_query(random, half));
      c.sent = workload_opening;
      base = workload_opening;
      remaining = workload_lifetime - 2;
      workload_unopened++;
    end else begin
      c.sent = workload_segment;
      base = 0;
      remaining = workload_lifetime;
    end
    for (int i = 0; i < remaining; i++) begin
      int length;
      do begin
        length = random.range(17, 40);
      end while (i < remaining - 1 &&
                 (c.stream.size() + 2 + length - base) % workload_segment == workload_segment - 1);
      void'(c.add_query(random, length));
    end
    c.phase = first_generation ? 4 : 0;
    return c;
  endfunction

  function automatic frame workload_next(ref client active[$], ref int turn);
    for (int tries = 0; tries < active.size(); tries++) begin
      client c;
      if (turn >= active.size()) turn = 0;
      c = active[turn];
      turn++;
      case (c.phase)
        0, 4: begin
          c.phase = c.phase + 1;
          return sb.syn(c);
        end
        1, 5: begin
          if (c.have_cookie) begin
            if (c.phase == 5) workload_unopened--;
            c.phase = 2;
            return sb.segment(c, 0, c.sent);
          end
        end
        2: begin
          int finish = c.sent + workload_segment;
          frame f;
          if (finish > c.stream.size()) finish = c.stream.size();
          f = sb.segment(c, c.sent, finish);
          c.sent = finish;
          if (finish == c.stream.size()) active[turn - 1] = workload_client(c.resolver, 0);
          return f;
        end
        default: ;
      endcase
    end
    return null;
  endfunction

  task automatic test_workload(int variant);
    client active[$];
    int turn = 0;
    int window = 4000;
    int population = 112;
    int beats;
    int segments;
    int paired_beats = 1000;
    int keepalive_beats = 1000;
    workload_alignment = variant == 1 ? 0 : 8'h50;
    workload_opening = variant == 1 ? 40 : 38;
    configure(.queries(workload_lifetime));
    for (int i = 0; i < population; i++) active.push_back(workload_client(i % 4, 1));

    forever begin
      @(posedge clk);
      if (measure_start < 0 && workload_unopened == 0) begin
        measure_start = cycle + 64;
        measure_end = measure_start + window;
      end
      if (measure_end >= 0 && cycle >= measure_end) break;
      while (ingress_queue.size() < 2) begin
        frame f = workload_next(active, turn);
        if (f == null) break;
        send(f);
      end
    end

    beats = measured_beats * 1000 / window;
    segments = measured_segments * 1000 / window;
    $display("FIGURE beats_per_kcycle %0d", beats);
    $display("FIGURE segments_per_kcycle %0d", segments);
    settle();
    if (variant == 2) begin
      check_counters();
      paired_rate(paired_beats);
      keepalive_rate(keepalive_beats);
    end
    if (beats < 1000 || segments < 500 || paired_beats < 1000)
      fail($sformatf("sustained rate %0d beats and %0d segments per 1000 cycles%s", beats,
                     segments, variant == 2 ? $sformatf(", %0d beats with two queries a segment",
                                                        paired_beats) : ""));
    if (keepalive_beats < 1000)
      fail($sformatf("%0d beats per 1000 cycles with keepalives", keepalive_beats));
  endtask

  // KEEPALIVES
  // Five connections in turn send three-beat segments of two 17-byte queries, as in the
  // two-query run, each connection every 25 cycles. After each walked segment comes a
  // two-beat keepalive, one byte below rcv_nxt, of the connection whose walked segment came
  // three turns earlier. Every keepalive thus arrives 13 cycles after its connection's walked
  // segment and 12 before the next one, at least the walk time of 10 cycles and two more, so
  // the rate must hold. The traffic follows the two-query run, whose connections hold no
  // bytes, without a reset.
  task automatic keepalive_rate(output int beats);
    // Eight queues for five turns, since Verilator 5.046 mixes up the queues of an array whose
    // size is not a power of two when a loop fills them.
    client turns[8][$];
    client walked[5];
    int window = 1000;
    int per_client = 6;
    int turn = 0;
    bit keepalive = 0;
    for (int k = 0; k < window / (25 * per_client) + 3; k++) begin
      for (int t = 0; t < 5; t++) begin
        client c = sb.add_client(t % 4, 32 * random.below(8));
        repeat (2 * per_client) void'(c.add_query(random, 17));
        turns[t].push_back(c);
        send(sb.syn(c));
      end
    end
    settle();
    foreach (turns[t, k]) send(sb.segment(turns[t][k], 0, 0));
    settle();

    measured_beats = 0;
    measure_start = cycle + 64;
    measure_end = measure_start + window;
    while (cycle < measure_end) begin
      @(posedge clk);
      while (ingress_queue.size() < 2) begin
        client c;
        if (!keepalive) begin
          if (turns[turn].size() == 0)
            fail("bench sequencing: too few clients for the keepalive traffic");
          c = turns[turn][0];
          send(sb.segment(c, c.sent, c.sent + 38));
          c.sent += 38;
          walked[turn] = c;
          if (c.sent == c.stream.size()) void'(turns[turn].pop_front());
        end else begin
          c = walked[(turn + 3) % 5];
          if (c != null) send(sb.segment(c, c.sent - 1, c.sent - 1));
          turn = (turn + 1) % 5;
        end
        keepalive = !keepalive;
      end
    end
    beats = measured_beats * 1000 / window;
    $display("FIGURE keepalive_beats_per_kcycle %0d", beats);
    settle();
  endtask

  // TWO QUERIES A SEGMENT
  // Four connections in turn send three-beat segments of two 17-byte queries at one beat a
  // cycle, each connection every twelve cycles. The core is reset first, because the workload
  // leaves most extents holding bytes. Each client is opened beforehand and sends six segments
  // inside its first window, then the next client of its turn takes over. Its stream starts
  // at a multiple of 32, so the first prefixes lie in lanes 0, 6, 12, 18, 24 and 30, where
  // the interface holds the full rate for this traffic.
  task automatic paired_rate(output int beats);
    client turns[4][$];
    int window = 2000;
    int per_client = 6;
    int turn = 0;
    assert_core_reset();
    wait_clk(50);
    release_core_reset();
    wait_core_ready();
    configure(.queries(15));
    for (int k = 0; k < window / (3 * per_client * 4) + 3; k++) begin
      for (int t = 0; t < 4; t++) begin
        client c = sb.add_client(t, 32 * random.below(8));
        repeat (2 * per_client) void'(c.add_query(random, 17));
        turns[t].push_back(c);
        send(sb.syn(c));
      end
    end
    settle();
    foreach (turns[t, k]) send(sb.segment(turns[t][k], 0, 0));
    settle();

    measured_beats = 0;
    measure_start = cycle + 64;
    measure_end = measure_start + window;
    while (cycle < measure_end) begin
      @(posedge clk);
      while (ingress_queue.size() < 2) begin
        client c;
        if (turns[turn].size() == 0)
          fail("bench sequencing: too few clients for the paired traffic");
        c = turns[turn][0];
        send(sb.segment(c, c.sent, c.sent + 38));
        c.sent += 38;
        if (c.sent == c.stream.size()) void'(turns[turn].pop_front());
        turn = (turn + 1) % 4;
      end
    end
    beats = measured_beats * 1000 / window;
    $display("FIGURE row56_beats_per_kcycle %0d", beats);
    settle();
  endtask

  // LATENCY
  task automatic test_latency();
    longint burst_span[2];
    int burst_stalls[2];
    configure();
    for (int i = 0; i < 18; i++) begin
      client c = sb.add_client(i % 4, random.below(256));
      case (i % 3)
        0: begin
          void'(c.add_query(random, random.range(17, 40)));
          handshake(c, c.stream.size());
        end
        1: begin
          void'(c.add_query(random, 17));
          handshake(c, 10);
          settle();
          send(sb.segment(c, 10, 19));
        end
        default: begin
          void'(c.add_query(random, random.range(28, 40)));
          handshake(c);
          settle();
          send(sb.segment(c, 0, c.stream.size()));
        end
      endcase
      settle();
    end

    // Every start lane of a one-query segment, as a handshake ACK that
    // carries it and as a plain segment after the ACK, each sent on both
    // phases of the table's two-cycle slot. The slow shapes are rare in
    // random draws, so they are swept.
    for (int a = 0; a < 256; a++) begin
      client c = sb.add_client(a % 4, a);
      bit carried = a[5];
      void'(c.add_query(random, 24 + a % 17));
      if (!carried) begin
        handshake(c);
        settle();
      end else begin
        send(sb.syn(c));
        wait_cookie(c);
      end
      while (cycle % 2 != longint'(a[6])) @(negedge clk);
      send(sb.segment(c, 0, c.stream.size()));
      settle();
    end
    $display("FIGURE uncontended_latency_cycles %0d", sb.worst_latency);
    if (sb.latency_samples == 0) fail("no query latency was measured");
    if (sb.worst_latency > 28)
      fail($sformatf("uncontended latency %0d cycles, limit 28", sb.worst_latency));
    hole_fill();
    rst_latency();
    rst_flood();
    rst_close_rate();
    close_burst(FLAG_RST, 0, burst_span[0], burst_stalls[0]);
    close_burst(FLAG_RST, 10, burst_span[1], burst_stalls[1]);
    if (burst_span[0] != 1200 || burst_stalls[0] != 0 || burst_span[1] != 1200 || burst_stalls[1] != 0)
      fail({$sformatf("rst_close_burst: 1,200 beats taken in %0d cycles, s_axis_tready low in %0d; ",
                      burst_span[0], burst_stalls[0]),
            $sformatf("with 10 bytes held in 128 connections, in %0d cycles, low in %0d",
                      burst_span[1], burst_stalls[1])});
    test_fin_close();
    fin_data_long();
  endtask

  // FIN closes back to back, then the closes by FIN that the bursts leave out.
  task automatic test_fin_close();
    longint burst_span[2];
    int burst_stalls[2];
    close_burst(FLAG_FIN, 0, burst_span[0], burst_stalls[0]);
    close_burst(FLAG_FIN, 10, burst_span[1], burst_stalls[1]);
    if (burst_span[0] != 1200 || burst_stalls[0] != 0 || burst_span[1] != 1200 || burst_stalls[1] != 0)
      fail({$sformatf("fin_close_burst: 1,200 beats taken in %0d cycles, s_axis_tready low in %0d; ",
                      burst_span[0], burst_stalls[0]),
            $sformatf("with 10 bytes held in 128 connections, in %0d cycles, low in %0d",
                      burst_span[1], burst_stalls[1])});
    fin_close_edges();
  endtask

  // Sends one segment that completes no query itself and measures from the cycle in which its
  // last beat is taken to the cycle in which the next query beat leaves. A marker in the
  // frame's list takes the ingress cycle, since the scoreboard times only queries that a
  // segment completes directly.
  task automatic timed_fill(client c, int start, int finish, output longint latency);
    expected_query marker = new();
    frame f = sb.segment(c, start, finish);
    longint began = cycle;
    if (f.completes.size() != 0)
      fail($sformatf("bench sequencing: %s completes a query itself", f.label));
    marker.label = f.label;
    f.completes.push_back(marker);
    send(f);
    latency = -1;
    while (latency < 0) begin
      @(negedge clk);
      #(clk_period / 4.0);
      if (marker.ingress_cycle >= 0 && m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tuser[116:106] != c.index)
          fail($sformatf("query of connection %0d leaves before the one that %s completes",
                         m_axis_tuser[116:106], f.label));
        latency = cycle - marker.ingress_cycle;
      end
      if (cycle - began > 2000) fail($sformatf("no query leaves after %s", f.label));
    end
  endtask

  // Queries that become whole only when held ranges are merged. With one range, bytes 16 to
  // 31 of a 30-byte query are held and bytes 0 to 15 fill the gap, from 16 start lanes on
  // both phases of the table's slot. With four, the four slots hold adjacent ranges of a
  // 40-byte query, sent in four orders, so that each merge's event leads to the next and the
  // last one completes the query. The interface bounds these apart from the 28-cycle limit.
  task automatic hole_fill();
    int orders[4][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1}};
    longint latency;
    longint worst_one = -1;
    longint worst_four = -1;
    for (int k = 0; k < 16; k++) begin
      client c = sb.add_client(k % 4, 5 * k % 32 + 32 * random.below(8));
      void'(c.add_query(random, 30));
      handshake(c);
      settle();
      send(sb.segment(c, 16, 32));
      settle();
      while (cycle % 2 != k % 2) @(negedge clk);
      timed_fill(c, 0, 16, latency);
      if (latency > worst_one) worst_one = latency;
      settle();
    end

    for (int k = 0; k < 8; k++) begin
      client c = sb.add_client(k % 4, random.below(256));
      void'(c.add_query(random, 40));
      handshake(c);
      settle();
      foreach (orders[k % 4][i]) begin
        int range = orders[k % 4][i];
        send(sb.segment(c, 10 + 8 * range, 18 + 8 * range));
      end
      settle();
      while (cycle % 2 != k / 4) @(negedge clk);
      timed_fill(c, 0, 10, latency);
      if (latency > worst_four) worst_four = latency;
      settle();
    end

    $display("FIGURE hole_fill_latency_cycles %0d", worst_one);
    $display("FIGURE hole_fill_four_ranges_latency_cycles %0d", worst_four);
    if (worst_one > 42 || worst_four > 93)
      fail({$sformatf("query completed by held ranges after %0d cycles with one ", worst_one),
            $sformatf("(limit 42) and %0d with four in turn (limit 93)", worst_four)});
  endtask

  // Core reset and the default configuration, which also empties the bench's model.
  task automatic core_restart();
    assert_core_reset();
    wait_clk(50);
    release_core_reset();
    wait_core_ready();
    configure();
  endtask

  // An RST of a flow without a connection is taken in the two cycles right ahead of a segment
  // that completes one query of an open, idle connection. The query's first byte is placed in
  // each of the 32 stream lanes at five lengths, and each lane meets both phases of the
  // table's slot. The 28-cycle bound holds here with nothing added for the RST.
  task automatic rst_latency();
    int lengths[5] = '{17, 32, 33, 64, 120};
    client target[160];
    client other[160];
    longint worst = -1;
    int worst_case = 0;
    int misses = 0;

    // open every target connection
    foreach (target[k]) begin
      target[k] = sb.add_client(k % 4, lane_alignment(k % 32, 2));
      void'(target[k].add_query(random, lengths[k / 32]));
      other[k] = sb.add_client((k + 1) % 4);
      other[k].cookie = random.next();
      send(sb.syn(target[k]));
    end
    settle();
    foreach (target[k]) send(sb.segment(target[k], 0, 0));
    settle();

    // RST, then the query segment from the next cycle on
    foreach (target[k]) begin
      frame reset_segment;
      frame query_segment;
      longint latency;
      while (cycle % 2 != (k + k / 32) % 2) @(negedge clk);
      reset_segment = sb.segment(other[k], 0, 0, FLAG_ACK | FLAG_RST);
      query_segment = sb.segment(target[k], 0, target[k].stream.size());
      send(reset_segment);
      send(query_segment);
      settle();
      latency = query_segment.completes[0].latency;
      if (latency > 28) misses++;
      if (latency > worst) begin
        worst = latency;
        worst_case = k;
      end
    end
    check_counters();

    $display("FIGURE rst_latency_cycles %0d", worst);
    if (misses != 0)
      fail({$sformatf("rst_latency: query beat %0d cycles after the last segment beat ", worst),
            $sformatf("(lane %0d, %0d bytes), above the limit of 28 in %0d of %0d cases",
                      worst_case % 32, lengths[worst_case / 32], misses, $size(target))});
  endtask

  // 1,500 two-beat RSTs of flows without a connection, queued at once, so that frame k is
  // offered in the cycles 2k and 2k + 1 after the first. Each is counted as UNKNOWN, and the
  // 3,000 beats must be taken in 3,000 cycles.
  task automatic rst_flood();
    frame flood[$];
    int stalls;
    longint span;
    core_restart();
    for (int k = 0; k < 1500; k++) begin
      client c = sb.add_client(k % 4);
      c.cookie = random.next();
      flood.push_back(sb.segment(c, 0, 0, FLAG_ACK | FLAG_RST));
    end

    stalls = ingress_stalls;
    foreach (flood[k]) send(flood[k]);
    while (flood[$].last_taken < 0) @(posedge clk);
    stalls = ingress_stalls - stalls;
    span = flood[$].last_taken - flood[0].first_taken + 1;
    $display("FIGURE rst_flood_cycles %0d", span);
    settle();
    check_counters();
    if (span > 2 * flood.size())
      fail($sformatf("rst_flood: %0d beats taken in %0d cycles, s_axis_tready low in %0d",
                     2 * flood.size(), span, stalls));
  endtask

  // Sixteen connection slots take turns, one frame a turn, with no idle cycle. Each slot runs
  // one client after another: a SYN, the handshake ACK without data (the bench works out the
  // cookie, so the ACK need not wait for the SYN-ACK), then two segments of one query of 17
  // to 32 bytes or one segment of two 17-byte queries, and last an RST at rcv_nxt. A new
  // client then takes the slot. A one-query segment is three beats with a walk of 1.4
  // request cycles and 9 of walk time, a two-query segment three beats with 2.4 and 10, and
  // every other frame two beats without a walk, so any ten segments stay inside both walk
  // budgets. Frames of one slot come 16 frames apart, past the walk time and the 8-cycle
  // spacing. The first prefix of a two-query segment lies in lane 0 to 26, 30 or 31, where
  // the second query is replayed.
  task automatic rst_close_rate();
    int lanes[$];
    client occupant[16];
    bit paired[16];
    frame traffic[$];
    int beats = 0;
    int closes = 0;
    int stalls;
    longint span;
    core_restart();
    for (int lane = 0; lane < 32; lane++) if (lane < 27 || lane > 29) lanes.push_back(lane);

    // frames in arrival order
    for (int turn = 0; beats < 8000; turn = (turn + 1) % 16) begin
      client c = occupant[turn];
      frame f;
      if (c == null) begin
        paired[turn] = !paired[turn];
        if (paired[turn]) begin
          c = sb.add_client(random.below(4), lane_alignment(lanes[random.below(lanes.size())], 0));
          repeat (2) void'(c.add_query(random, 17));
        end else begin
          c = sb.add_client(random.below(4), random.below(256));
          repeat (2) void'(c.add_query(random, random.range(17, 32)));
        end
        c.cookie = sb.expected_cookie(c, c.isn, sb.key_select);
        c.right_edge = WINDOW;
        c.phase = 1;
        occupant[turn] = c;
        f = sb.syn(c);
      end else if (c.phase == 1) begin
        c.phase = 2;
        f = sb.segment(c, 0, 0);
      end else if (c.sent < c.stream.size()) begin
        int finish = paired[turn] || c.sent != 0 ? c.stream.size() : c.query_starts[1];
        f = sb.segment(c, c.sent, finish);
        c.sent = finish;
      end else begin
        f = sb.segment(c, c.sent, c.sent, FLAG_ACK | FLAG_RST);
        occupant[turn] = null;
        closes++;
      end
      traffic.push_back(f);
      beats += f.data.size();
    end

    stalls = ingress_stalls;
    foreach (traffic[k]) send(traffic[k]);
    while (traffic[$].last_taken < 0) @(posedge clk);
    stalls = ingress_stalls - stalls;
    span = traffic[$].last_taken - traffic[0].first_taken + 1;
    $display("FIGURE rst_close_held_cycles %0d", stalls);
    settle();
    check_counters();
    if (stalls != 0)
      fail($sformatf("rst_close_rate: a beat held off in %0d cycles, %0d beats and %0d RSTs in %0d",
                     stalls, beats, closes, span));
  endtask

  // 600 connections, opened by handshake ACKs without data, are closed by two-beat RST+ACKs
  // or FIN+ACKs at rcv_nxt, queued at once after 300 idle cycles, so that frame k is offered
  // in the cycles 2k and 2k + 1 after the first. With held bytes, the connections of the
  // first 128 closes take every extent beforehand, each with the prefix and 8 bytes of a
  // 40-byte query. The caller checks that the 1,200 beats are taken in 1,200 cycles. The
  // scoreboard checks each FIN-ACK and the CLOSED count. Each flow then sends a handshake ACK
  // for a new ISN, which must find its slot free and open, and the first 128 of them carry
  // 10 bytes, which need every extent free again.
  task automatic close_burst(logic [7:0] flag, int held, output longint span, output int stalls);
    client opened[$];
    frame burst[$];
    string variant = flag == FLAG_FIN ? "fin_close_burst" : "rst_close_burst";
    if (held != 0) variant = {variant, "_held"};
    core_restart();
    for (int k = 0; k < 600; k++) begin
      client c = sb.add_client(k % 4);
      void'(c.add_query(random, 40));
      c.cookie = sb.expected_cookie(c, c.isn, sb.key_select);
      c.right_edge = WINDOW;
      opened.push_back(c);
      send(sb.segment(c, 0, 0));
    end
    settle();
    expect_counter(OPENED, 600, 600);
    if (held != 0) begin
      for (int k = 0; k < EXTENTS; k++) begin
        send(sb.segment(opened[k], 0, held));
        opened[k].sent = held;
      end
      settle();
    end

    // the burst
    wait_clk(300);
    foreach (opened[k])
      burst.push_back(sb.segment(opened[k], opened[k].sent, opened[k].sent, FLAG_ACK | flag));
    stalls = ingress_stalls;
    foreach (burst[k]) send(burst[k]);
    while (burst[$].last_taken < 0) @(posedge clk);
    stalls = ingress_stalls - stalls;
    span = burst[$].last_taken - burst[0].first_taken + 1;
    $display("FIGURE %s_cycles %0d", variant, span);
    $display("FIGURE %s_tready_low_cycles %0d", variant, stalls);
    settle();
    if (flag == FLAG_FIN) expect_counter(CLOSED, 600, 600);
    if (flag == FLAG_FIN) expect_counter(CLOSED, 600, 600);

    // every slot and extent free again
    foreach (opened[k]) begin
      client renewed = sb.add_same_flow(opened[k]);
      void'(renewed.add_query(random, 40));
      renewed.cookie = sb.expected_cookie(renewed, renewed.isn, sb.key_select);
      renewed.right_edge = WINDOW;
      send(sb.segment(renewed, 0, k < EXTENTS ? 10 : 0));
    end
    settle();
    check_counters();
    expect_counter(OPENED, 1200, 1200);
  endtask

  // Closes by FIN without data that the bursts leave out. First a FIN at rcv_nxt with a bad
  // checksum, which must leave the connection open for its query and a later good FIN. Then
  // 128 connections each hold 10 bytes of a 40-byte query, so every extent is taken, and a
  // write of MAX_QUERY_LENGTH makes the block forget the length. Each FIN at rcv_nxt is then
  // walked and answered with FIN-ACK, and a handshake ACK of each flow with 10 bytes must
  // open again, which needs every extent back.
  task automatic fin_close_edges();
    client kept;
    client held[EXTENTS];
    core_restart();
    kept = sb.add_client(1);
    void'(kept.add_query(random, 30));
    handshake(kept);
    settle();
    send(sb.segment(kept, 0, 0, FLAG_ACK | FLAG_FIN, .corruption(BAD_CHECKSUM_FIELD)));
    settle();
    send(sb.segment(kept, 0, kept.stream.size()));
    settle();
    send(sb.segment(kept, kept.stream.size(), kept.stream.size(), FLAG_ACK | FLAG_FIN));
    settle();

    foreach (held[k]) begin
      held[k] = sb.add_client(k % 4);
      void'(held[k].add_query(random, 40));
      held[k].cookie = sb.expected_cookie(held[k], held[k].isn, sb.key_select);
      held[k].right_edge = WINDOW;
      send(sb.segment(held[k], 0, 0));
    end
    settle();
    foreach (held[k]) send(sb.segment(held[k], 0, 10));
    settle();
    write_register(REG_MAX_QUERY_LENGTH, 200);
    sb.max_query_length = 200;
    foreach (held[k]) send(sb.segment(held[k], 10, 10, FLAG_ACK | FLAG_FIN));
    settle();
    foreach (held[k]) begin
      client renewed = sb.add_same_flow(held[k]);
      void'(renewed.add_query(random, 40));
      renewed.cookie = sb.expected_cookie(renewed, renewed.isn, sb.key_select);
      renewed.right_edge = WINDOW;
      send(sb.segment(renewed, 0, 10));
    end
    settle();
    check_counters();
    expect_counter(OPENED, 2 * EXTENTS + 1, 2 * EXTENTS + 1);
    expect_counter(CLOSED, EXTENTS + 1, EXTENTS + 1);
    expect_counter(NO_EXTENT, 0, 0);
    fin_data_close();
  endtask

  // A FIN with data at rcv_nxt that is not walked. After a core reset the connection takes the
  // lowest extent with the prefix and 8 bytes of a 40-byte query, and then sends 5 more bytes
  // with the FIN. Right behind it 24 new flows on the same table bank open back to back with 10
  // bytes each, all at stream offset 0. Two of them would share an extent if the extent came
  // back twice or before the block let it go, and their queries, completed later, would come
  // out wrong. The first pass frees the block in the FIN's header op and returns the extent at
  // the FIN's dispatch. In the second a segment of another connection fails its checksum right
  // ahead of the FIN, so the FIN keeps its block and closes by a delta, which the 24 flows hold
  // back, and the extent must come back only with the delta.
  task automatic fin_data_close();
    for (int kept = 0; kept < 2; kept++) begin
      client closing;
      client failing;
      client opener[24];
      frame burst[$];
      core_restart();
      closing = sb.add_client(0);
      void'(closing.add_query(random, 40));
      handshake(closing);
      settle();
      send(sb.segment(closing, 0, 10));
      settle();
      if (kept != 0) begin
        failing = sb.add_client(1, 0, (int'(closing.index) + 1029) % 2048);
        void'(failing.add_query(random, 30));
        handshake(failing);
        settle();
        burst.push_back(sb.segment(failing, 0, 10, .corruption(BAD_CHECKSUM_FIELD)));
      end
      foreach (opener[j]) begin
        opener[j] = sb.add_client(j % 4, 0, (int'(closing.index) + 8 * (j + 1)) % 2048);
        void'(opener[j].add_query(random, 40));
        opener[j].cookie = sb.expected_cookie(opener[j], opener[j].isn, sb.key_select);
        opener[j].right_edge = WINDOW;
      end
      burst.push_back(sb.segment(closing, 10, 15, FLAG_ACK | FLAG_FIN));
      foreach (opener[j]) burst.push_back(sb.segment(opener[j], 0, 10));
      foreach (burst[k]) send(burst[k]);
      settle();
      foreach (opener[j]) send(sb.segment(opener[j], 10, opener[j].stream.size()));
      if (kept != 0) send(sb.segment(failing, 0, failing.stream.size()));
      settle();
      check_counters();
    end
    walked_fin_order();
  endtask

  // Four FINs without data that are walked again after a write of MAX_QUERY_LENGTH, and right
  // behind them a segment of connection C that completes a 17-byte query, then C's next query.
  // The walked FINs send no delta. A delta of theirs would return ahead of C's and let C's ACK
  // leave before C's own delta lands, and C's next segment, applied in between, would then
  // send the first query again. The next segment comes 4 to 35 idle cycles behind the first,
  // one try each.
  task automatic walked_fin_order();
    for (int attempt = 0; attempt < 32; attempt++) begin
      client walked[4];
      client c;
      foreach (walked[k]) begin
        walked[k] = sb.add_client(k % 4);
        void'(walked[k].add_query(random, 40));
        walked[k].cookie = sb.expected_cookie(walked[k], walked[k].isn, sb.key_select);
        walked[k].right_edge = WINDOW;
        send(sb.segment(walked[k], 0, 0));
      end
      c = sb.add_client(attempt % 4);
      repeat (2) void'(c.add_query(random, 17));
      c.cookie = sb.expected_cookie(c, c.isn, sb.key_select);
      c.right_edge = WINDOW;
      send(sb.segment(c, 0, 0));
      settle();
      foreach (walked[k]) send(sb.segment(walked[k], 0, 10));
      settle();
      sb.max_query_length = attempt % 2 == 0 ? 200 : 254;
      write_register(REG_MAX_QUERY_LENGTH, sb.max_query_length);
      foreach (walked[k]) send(sb.segment(walked[k], 10, 10, FLAG_ACK | FLAG_FIN));
      send(sb.segment(c, 0, c.query_starts[1]));
      send(sb.segment(c, c.query_starts[1], c.stream.size()), attempt + 4);
      settle();
    end
    check_counters();
  endtask


  // A FIN with data longer than two beats is taken before its checksum is in, so it closes by a
  // delta. 32 connections each hold the prefix and 8 bytes of a 40-byte query and then send the
  // other 32 bytes with FIN in a three-beat frame, back to back, and each query must come out
  // before its FIN-ACK.
  task automatic fin_data_long();
    client held[32];
    core_restart();
    foreach (held[k]) begin
      held[k] = sb.add_client(k % 4);
      void'(held[k].add_query(random, 40));
      held[k].cookie = sb.expected_cookie(held[k], held[k].isn, sb.key_select);
      held[k].right_edge = WINDOW;
      send(sb.segment(held[k], 0, 10));
    end
    settle();
    foreach (held[k]) send(sb.segment(held[k], 10, held[k].stream.size(), FLAG_ACK | FLAG_FIN));
    settle();
    check_counters();
    expect_counter(CLOSED, 32, 32);
  endtask

  // A segment fails its checksum and a two-beat FIN right behind it carries the rest of the
  // query. Neither is acknowledged, so the client sends both again, and the query must then be
  // served and the FIN answered.
  task automatic fin_data_rollback();
    core_restart();
    for (int k = 0; k < 4; k++) begin
      client c = sb.add_client(k);
      void'(c.add_query(random, 30));
      handshake(c);
      settle();
      send(sb.segment(c, 0, 10));
      settle();
      send(sb.segment(c, 10, 22, .corruption(BAD_CHECKSUM_FIELD)));
      send(sb.segment(c, 22, c.stream.size(), FLAG_ACK | FLAG_FIN, .voided(1)));
      settle();
      send(sb.segment(c, 10, 22));
      send(sb.segment(c, 22, c.stream.size(), FLAG_ACK | FLAG_FIN));
      settle();
    end
    check_counters();
    expect_counter(CLOSED, 4, 4);
  endtask

  // Two-beat ACK+FIN frames with 8 bytes reach 130 free slots with wrong cookies, 20 cycles
  // apart. Each opens its slot with an extent and fails its cookie, and the rollback must give
  // the extent back, so that 128 new connections with data then all open.
  task automatic fin_open_bad_cookie();
    client forged[130];
    client fresh[EXTENTS];
    core_restart();
    foreach (forged[k]) begin
      forged[k] = sb.add_client(k % 4);
      void'(forged[k].add_query(random, 30));
      forged[k].cookie = random.next();
      send(sb.segment(forged[k], 0, 8, FLAG_ACK | FLAG_FIN), 20);
    end
    settle();
    foreach (fresh[k]) begin
      fresh[k] = sb.add_client(k % 4);
      void'(fresh[k].add_query(random, 30));
      fresh[k].cookie = sb.expected_cookie(fresh[k], fresh[k].isn, sb.key_select);
      fresh[k].right_edge = WINDOW;
      send(sb.segment(fresh[k], 0, 10));
    end
    settle();
    check_counters();
    expect_counter(NO_EXTENT, 0, 0);
    expect_counter(COOKIE_FAIL, 130, 130);
  endtask

  // HANDSHAKE
  task automatic test_handshake();
    client c[4];
    client bad;
    client keyed[5];
    client first;
    client second;
    client probe;
    client stranger;
    client shim;
    client carried;
    logic [127:0] new_secret;
    configure();

    // SYN-ACK fields on every resolver, with options and a VLAN tag on some frames
    for (int r = 0; r < 4; r++) begin
      c[r] = query_client(r, 3);
      send(sb.syn(c[r], .options(r == 1 ? 4 : 0), .vlan(r == 2)));
    end
    settle();
    send(sb.segment(c[0], 0, c[0].query_starts[1]));
    send(sb.segment(c[1], 0, 0));
    send(sb.segment(c[2], 0, c[2].query_starts[1], .vlan(1)));
    send(sb.segment(c[3], 0, c[3].query_starts[1], .options(12)));
    settle();
    send(sb.segment(c[1], 0, c[1].query_starts[2]));
    send(sb.syn(c[0]));
    settle();
    send(sb.segment(c[0], c[0].query_starts[1], c[0].stream.size()));
    settle();

    // bad cookie, then a follower on the pending slot, then a later segment and the right ACK
    bad = query_client(0, 3, 30, 30);
    send(sb.syn(bad));
    wait_cookie(bad);
    send(sb.segment(bad, 0, 32, .ack_offset(2)));
    send(sb.segment(bad, 32, 64, .voided(1)));
    settle();
    send(sb.segment(bad, 64, 96));
    settle();
    send(sb.segment(bad, 0, 32));
    settle();
    send(sb.segment(bad, 32, 96));
    settle();

    // key select change: cookies of the old key stay valid until its secret is rewritten
    keyed[0] = query_client(1, 1);
    send(sb.syn(keyed[0]));
    settle();
    write_register(REG_CONTROL, 1);
    sb.key_select = 1;
    keyed[1] = query_client(2, 1);
    send(sb.syn(keyed[1]));
    settle();
    if (!keyed[1].cookie[31] || keyed[0].cookie[31]) fail("cookie bit 31 ignores the key select");
    send(sb.segment(keyed[0], 0, keyed[0].stream.size()));
    send(sb.segment(keyed[1], 0, keyed[1].stream.size()));
    settle();
    keyed[2] = query_client(3, 1);
    send(sb.syn(keyed[2]));
    settle();
    write_register(REG_CONTROL, 0);
    sb.key_select = 0;
    keyed[3] = query_client(0, 1);
    send(sb.syn(keyed[3]));
    settle();
    new_secret = random.wide();
    for (int w = 0; w < 4; w++) write_register(REG_SECRET0 + 12'(4 * w), new_secret[32 * w +: 32]);
    sb.secret[0] = new_secret;
    send(sb.segment(keyed[3], 0, keyed[3].stream.size()));
    send(sb.segment(keyed[2], 0, keyed[2].stream.size()));
    settle();
    keyed[4] = query_client(1, 1);
    handshake(keyed[4], keyed[4].stream.size());
    settle();

    // collision: a second flow on an occupied index is dropped until the first one closes
    first = query_client(2, 2);
    second = sb.add_colliding_client(first);
    void'(second.add_query(random, 25));
    handshake(first, first.query_starts[1]);
    send(sb.syn(second));
    settle();
    send(sb.segment(second, 0, second.stream.size()));
    settle();
    send(sb.segment(first, first.query_starts[1], first.stream.size(), FLAG_ACK | FLAG_FIN));
    settle();
    send(sb.segment(second, 0, second.stream.size()));
    settle();

    // frames that are neither a SYN nor an ACK segment, and frames for no resolver
    probe = query_client(0, 1);
    probe.cookie = random.next();
    send(sb.segment(probe, 0, 0, FLAG_SYN | FLAG_ACK));
    send(sb.segment(probe, 0, 0, FLAG_FIN));
    send(sb.segment(probe, 0, 0, FLAG_RST | FLAG_ACK));
    send(sb.segment(probe, 0, 0));
    stranger = query_client(1, 1);
    stranger.server_port = 16'd54;
    send(sb.syn(stranger));
    stranger.server_port = sb.resolver_port[1];
    stranger.server_address = 32'hC633_6463;
    send(sb.syn(stranger));
    write_register(REG_RESOLVER + 12'h1C, {16'h0, sb.resolver_port[3]});
    sb.resolver_enable[3] = 0;
    probe = query_client(3, 1);
    send(sb.syn(probe));
    settle();
    write_register(REG_RESOLVER + 12'h1C, {1'b1, 15'h0, sb.resolver_port[3]});
    sb.resolver_enable[3] = 1;
    send(sb.syn(probe, BAD_CHECKSUM_FIELD));
    settle();
    send(sb.syn(probe));
    wait_cookie(probe);
    send(sb.segment(probe, 0, probe.stream.size()));
    settle();

    // odd TCP header offsets, from a shim ahead of the Ethernet header
    shim = query_client(2, 2);
    send(sb.syn(shim, .lead(1)));
    wait_cookie(shim);
    send(sb.segment(shim, 0, shim.query_starts[1], .lead(3)));
    send(sb.segment(shim, shim.query_starts[1], shim.stream.size(), .corruption(BAD_PAYLOAD),
                    .lead(5)));
    settle();
    send(sb.segment(shim, shim.query_starts[1], shim.stream.size(), .vlan(1), .lead(1)));
    settle();

    // The secret and flow below were found by a search on the reference model, which gives
    // the cookie 28a9a16f. In SipRound 5 their v2 + v1 carries from bit 23 to bit 55 through
    // bits that all propagate, which random flows almost never do.
    new_secret = 128'h404952f7392fef93_74e04cd1370d8053;
    for (int w = 0; w < 4; w++) write_register(REG_SECRET0 + 12'(4 * w), new_secret[32 * w +: 32]);
    sb.secret[0] = new_secret;
    carried = sb.add_fixed_client(32'h0A4C348C, 16'd15156, 0, 32'h6C19111A);
    if (sb.expected_cookie(carried, carried.isn, 0) != 32'h28A9A16F)
      fail("bench SipHash disagrees with the reference model");
    send(sb.syn(carried));
    settle();

    long_syn();
    paused_syn();
    rst_then_reopen();
    late_update_alias();
  endtask

  // Open connections whose queries go between the SYNs below, each with four queries.
  task automatic open_talkers(output client talker[8]);
    foreach (talker[k]) begin
      talker[k] = query_client(k % 4, 4);
      send(sb.syn(talker[k]));
    end
    settle();
    foreach (talker[k]) send(sb.segment(talker[k], 0, 0));
    settle();
  endtask

  // A SYN of 16 beats that carries the first 450 bytes of its client's stream. The block
  // answers it as any SYN and keeps none of its bytes, so the client sends them again once
  // the connection is open.
  function automatic frame long_syn_frame(client c, corruption_t corruption);
    byte_queue_t payload;
    frame f = sb.syn(c, corruption);
    for (int i = 0; i < 450; i++) payload.push_back(c.stream[i]);
    f = sb.build(c, c.isn, 32'h0, FLAG_SYN, payload, corruption, 0, 0, 0);
    f.label = $sformatf("long SYN of %s", c.name());
    if (f.data.size() != 16)
      fail($sformatf("bench sequencing: long SYN of %0d beats", f.data.size()));
    return f;
  endfunction

  // Long SYNs, passing, with a bad checksum and ending three bytes short, each followed at
  // once by a two-beat SYN and by queries of open connections.
  task automatic long_syn();
    client talker[8];
    client caller[8];
    client follower[8];
    corruption_t corruptions[4] = '{INTACT, BAD_PAYLOAD, INTACT, SHORT_FRAME};
    open_talkers(talker);

    foreach (caller[k]) begin
      caller[k] = sb.add_client(k % 4);
      while (caller[k].stream.size() < 450)
        void'(caller[k].add_query(random, random.range(17, 60)));
      follower[k] = query_client((k + 1) % 4, 2);
      send(long_syn_frame(caller[k], corruptions[k % 4]));
      send(sb.syn(follower[k], k % 8 == 6 ? BAD_CHECKSUM_FIELD : INTACT));
      send_queries(talker[k], 1);
      send_queries(talker[(k + 3) % 8], 1);
    end
    settle();

    // the answered clients open with the bytes that their SYN carried
    foreach (caller[k])
      if (caller[k].have_cookie) send(sb.segment(caller[k], 0, caller[k].query_starts[2]));
    foreach (follower[k])
      if (follower[k].have_cookie) send(sb.segment(follower[k], 0, follower[k].stream.size()));
    foreach (talker[k]) send_queries(talker[k], 2);
    settle();
    check_counters();
  endtask

  // SYNs whose source holds tvalid low before their last beat, of two beats and of three (40
  // option bytes), each followed at once by a two-beat SYN. Every pairing of a passing and a
  // failing checksum is sent, so a verdict paired with the wrong SYN shows as a SYN-ACK too
  // many or too few.
  task automatic paused_syn();
    client talker[8];
    client caller[32];
    client follower[32];
    int pauses[8] = '{12, 12, 1, 5, 12, 12, 9, 16};
    open_talkers(talker);

    foreach (caller[k]) begin
      caller[k] = query_client(k % 4, 2);
      follower[k] = query_client((k + 2) % 4, 2);
      send(sb.syn(caller[k], k % 2 == 1 ? BAD_CHECKSUM_FIELD : INTACT, .options(k >= 16 ? 40 : 0)),
           0, pauses[k / 4]);
      send(sb.syn(follower[k], k % 4 >= 2 ? BAD_PAYLOAD : INTACT));
      send_queries(talker[k % 8], 1);
    end
    settle();

    foreach (caller[k])
      if (caller[k].have_cookie) send(sb.segment(caller[k], 0, caller[k].stream.size()));
    foreach (follower[k])
      if (follower[k].have_cookie) send(sb.segment(follower[k], 0, follower[k].stream.size()));
    settle();
    check_counters();
  endtask

  // An RST at rcv_nxt frees the slot at once, so a handshake ACK of the same flow for a new
  // ISN right behind it opens a new connection. The ACK's first beat is taken spacing cycles
  // after the RST's last beat. With hold set, every output is held off for hold cycles, from
  // 40 cycles before the RST or, with early set, from before the first connection's query.
  task automatic reopen_after_rst(int resolver, int spacing, int hold, bit early,
                                  bit syn_between);
    client old;
    client renewed;
    frame rst_segment;
    frame ack_segment;
    longint start;
    int taken;
    string variant = $sformatf("rst_then_reopen, spacing %0d", spacing);
    if (hold != 0) variant = {variant, early ? ", outputs held off from the first query" :
                                               ", outputs held off"};
    if (syn_between) variant = {variant, ", SYN between"};

    // first connection, one 30-byte query
    old = query_client(resolver, 1, 30, 30);
    // A second query keeps the first connection's walk waiting for m_axis at the RST.
    if (early) void'(old.add_query(random, 20));
    send(sb.syn(old));
    wait_cookie(old);
    if (hold != 0 && early) begin
      for (int k = 0; k < 3; k++) stall_until[k] = cycle + hold;
      wait_clk(20);
    end
    send(sb.segment(old, 0, old.stream.size()));
    if (early) wait_clk(90);
    else settle();

    // the same flow with a new ISN, a 58-byte query and a 20-byte one
    renewed = sb.add_same_flow(old);
    void'(renewed.add_query(random, 58));
    void'(renewed.add_query(random, 20));
    renewed.cookie = sb.expected_cookie(renewed, renewed.isn, sb.key_select);
    renewed.right_edge = WINDOW;

    // RST and handshake ACK
    if (hold != 0 && !early) begin
      for (int k = 0; k < 3; k++) stall_until[k] = cycle + hold;
      wait_clk(40);
    end
    rst_segment = sb.segment(old, old.stream.size(), old.stream.size(), FLAG_ACK | FLAG_RST);
    send(rst_segment);
    if (syn_between) send(sb.syn(renewed));
    ack_segment = sb.segment(renewed, 0, renewed.query_starts[1]);
    send(ack_segment, syn_between ? spacing - 3 : spacing - 1);
    while (ack_segment.first_taken < 0) @(posedge clk);
    taken = int'(ack_segment.first_taken - rst_segment.last_taken);
    if (taken != spacing) fail($sformatf("bench sequencing: %s, ACK taken %0d cycles after the RST",
                                         variant, taken));

    // OPENED, the query, the admission and the ACK of 60
    while (cycle < stall_until[0]) @(posedge clk);
    start = cycle;
    while (!old.quiet() || !renewed.quiet()) begin
      @(negedge clk);
      if (cycle - start > 2000)
        fail($sformatf("%s: outputs missing for %s", variant,
                       old.quiet() ? renewed.waiting() : old.waiting()));
    end
    settle();

    // the new connection goes on from its own rcv_nxt
    send(sb.segment(renewed, renewed.query_starts[1], renewed.stream.size()));
    settle();
    check_counters();
  endtask

  task automatic rst_then_reopen();
    int spacings[9] = '{1, 2, 3, 5, 7, 9, 11, 17, 40};
    foreach (spacings[k]) reopen_after_rst(k % 4, spacings[k], 0, 0, 0);
    foreach (spacings[k]) reopen_after_rst((k + 2) % 4, spacings[k], 300, 0, 0);
    foreach (spacings[k]) reopen_after_rst((k + 1) % 4, spacings[k], 600, 1, 0);
    reopen_after_rst(2, 200, 600, 1, 0);
    reopen_after_rst(1, 3, 0, 0, 1);
    reopen_after_rst(2, 40, 0, 0, 1);
    reopen_after_rst(3, 5, 300, 0, 1);
    reopen_after_rst(0, 40, 600, 1, 1);
  endtask

  // Flows P and Q share a connection index, and Q's flow tag is P's with bit 0 flipped. P's
  // RST frees its connection while P's query is still being consumed, and Q's handshake ACK
  // opens the slot right behind it, gap idle cycles after the RST. No late update of P may
  // change Q. Each try starts from a core reset, so every block is at its first incarnation.
  task automatic alias_after_rst(int gap, int hold);
    client p;
    client q;
    client group[$];
    string variant = $sformatf("late_update_alias, gap %0d", gap);
    if (hold != 0) variant = {variant, ", outputs held off"};

    assert_core_reset();
    wait_clk(50);
    release_core_reset();
    wait_core_ready();
    configure();

    // P with one 43-byte query, Q with queries of 49, 42 and 59 bytes
    p = query_client(random.below(4), 1, 43, 43);
    q = sb.add_aliasing_client(p, 27'd1 << 11);
    void'(q.add_query(random, 49));
    void'(q.add_query(random, 42));
    void'(q.add_query(random, 59));
    group = '{p, q};
    send(sb.syn(q));
    send(sb.syn(p));
    wait_cookie(q);
    wait_cookie(p);
    wait_clk(10);
    send(sb.segment(p, 0, 0));
    wait_clk(50);

    // P's query, P's RST and Q's handshake ACK with two queries, back to back
    if (hold != 0) for (int k = 0; k < 3; k++) stall_until[k] = cycle + hold;
    send(sb.segment(p, 0, 45));
    send(sb.segment(p, 45, 45, FLAG_ACK | FLAG_RST), gap);
    send(sb.segment(q, 0, q.query_starts[2]));
    wait_outputs(group, variant);
    wait_clk(100);

    // Q's third query
    send(sb.segment(q, q.query_starts[2], q.stream.size()));
    wait_outputs(group, variant);
    settle();
    check_counters();
  endtask

  task automatic late_update_alias();
    for (int gap = 0; gap < 3; gap++) alias_after_rst(gap, 0);
    alias_after_rst(0, 300);
    alias_after_rst(2, 150);
  endtask

  // REORDERING
  function automatic client even_client(int resolver, int length, int count);
    client c = sb.add_client(resolver);
    repeat (count) void'(c.add_query(random, length));
    return c;
  endfunction

  task automatic test_reorder();
    client a;
    client b;
    client c;
    client d;
    client repeater;
    client wide;
    client follower;
    client edge_client[4];
    client cut[48];
    int lengths[4] = '{17, 20, 28, 40};
    configure(.queries(15));
    a = even_client(0, 28, 5);
    b = even_client(1, 28, 3);
    c = even_client(2, 28, 4);
    d = sb.add_client(3);
    void'(d.add_query(random, 240));
    repeat (3) void'(d.add_query(random, 28));
    handshake(a);
    handshake(b);
    handshake(c);
    handshake(d);
    settle();

    // four holes, a fifth range past the limit, then filled one at a time
    send(sb.segment(a, 0, 10));
    for (int k = 0; k < 4; k++) send(sb.segment(a, 20 + 20 * k, 30 + 20 * k));
    send(sb.segment(a, 100, 110));
    settle();
    for (int k = 0; k < 5; k++) begin
      send(sb.segment(a, 10 + 20 * k, 20 + 20 * k));
      settle();
    end
    send(sb.segment(a, 100, 150));
    settle();

    // adjacent holes merge in a chain behind one segment
    send(sb.segment(b, 0, 10));
    for (int k = 0; k < 4; k++) send(sb.segment(b, 20 + 10 * k, 30 + 10 * k));
    settle();
    send(sb.segment(b, 10, 20));
    settle();
    send(sb.segment(b, 60, 90));
    settle();

    // duplicates, partial overlap and overlapping holes
    send(sb.segment(c, 0, 30));
    settle();
    send(sb.segment(c, 0, 30));
    settle();
    send(sb.segment(c, 29, 29));
    settle();
    send(sb.segment(c, 20, 40));
    send(sb.segment(c, 60, 80));
    send(sb.segment(c, 70, 90));
    settle();
    send(sb.segment(c, 40, 65));
    settle();
    send(sb.segment(c, 0, 50));
    send(sb.segment(c, 90, 120));
    settle();

    // the right edge of the window
    send(sb.segment(d, 0, 100));
    settle();
    send(sb.segment(d, 256, 266));
    send(sb.segment(d, 100, 300));
    settle();
    send(sb.segment(d, 256, d.stream.size()));
    settle();

    // resends that repeat many bytes below rcv_nxt, with idle cycles between their beats
    repeater = even_client(0, 28, 8);
    handshake(repeater);
    settle();
    send(sb.segment(repeater, 0, 70));
    settle();
    send(sb.segment(repeater, 0, 140), 0, 2);
    settle();
    send(sb.segment(repeater, 0, repeater.stream.size()), 0, 1);
    settle();

    // a handshake ACK that carries more than the window
    wide = even_client(1, 28, 11);
    send(sb.syn(wide));
    settle();
    send(sb.segment(wide, 0, 300));
    settle();
    send(sb.segment(wide, 256, wide.stream.size()), 0, 12);
    settle();

    // an in-order segment right behind the one that reaches a held range
    follower = even_client(2, 28, 3);
    handshake(follower);
    settle();
    send(sb.segment(follower, 0, 10));
    send(sb.segment(follower, 20, 30));
    settle();
    send(sb.segment(follower, 10, 25));
    send(sb.segment(follower, 25, 35));
    settle();
    send(sb.segment(follower, 35, follower.stream.size()));
    settle();

    // four held ranges, the last two bytes past a segment that completes a query
    // When the query's consumption lands before the last merge, only the next prefix stays held.
    foreach (lengths[i]) begin
      edge_client[i] = even_client(i, lengths[i], 3);
      handshake(edge_client[i]);
    end
    settle();
    foreach (edge_client[i]) begin
      int query_end = lengths[i] + 2;
      send(sb.segment(edge_client[i], query_end - 10, query_end - 5));
      send(sb.segment(edge_client[i], query_end - 6, query_end));
      send(sb.segment(edge_client[i], query_end - 5, query_end - 2));
      send(sb.segment(edge_client[i], query_end - 1, query_end + 2));
    end
    settle();
    foreach (edge_client[i]) begin
      send(sb.segment(edge_client[i], 0, lengths[i] + 2));
      settle();
    end
    foreach (edge_client[i])
      send(sb.segment(edge_client[i], lengths[i] + 4, edge_client[i].stream.size()));
    settle();

    // A range cut at the right edge goes one cycle later in each try behind the segment that
    // reaches a held range, so that in some try it meets the merge one cycle ahead. The merge
    // leaves rcv_nxt as it is and nothing is consumed before the cut, so the order is free.
    for (int g = 0; g < 48; g++) begin
      cut[g] = sb.add_client(g % 4);
      void'(cut[g].add_query(random, 250));
      repeat (2) void'(cut[g].add_query(random, 28));
      handshake(cut[g]);
    end
    settle();
    foreach (cut[g]) send(sb.segment(cut[g], 40, 45));
    settle();
    foreach (cut[g]) begin
      send(sb.segment(cut[g], 0, 45));
      send(sb.segment(cut[g], 250, 300), g);
      settle();
    end
    foreach (cut[g]) send(sb.segment(cut[g], 45, 250));
    settle();
    foreach (cut[g]) send(sb.segment(cut[g], 256, cut[g].stream.size()));
    settle();
  endtask

  // CHECKSUM FAILURES
  task automatic test_checksum();
    client c[12];
    client retry[40];
    int lengths[$];
    configure(.queries(15));
    lengths = '{30, 40, 20, 20};
    c[0] = sb.add_client(0);
    foreach (lengths[i]) void'(c[0].add_query(random, lengths[i]));
    c[1] = even_client(1, 30, 1);
    c[2] = sb.add_client(2);
    void'(c[2].add_query(random, 48));
    void'(c[2].add_query(random, 98));
    c[3] = sb.add_client(3);
    void'(c[3].add_query(random, 48));
    void'(c[3].add_query(random, 60));
    c[4] = sb.add_client(0);
    void'(c[4].add_query(random, 98));
    void'(c[4].add_query(random, 98));
    void'(c[4].add_query(random, 48));
    c[5] = even_client(1, 198, 1);
    c[6] = even_client(2, 198, 1);
    c[7] = sb.add_client(3);
    void'(c[7].add_query(random, 98));
    void'(c[7].add_query(random, 48));
    void'(c[7].add_query(random, 98));
    c[8] = even_client(0, 18, 2);
    c[9] = even_client(1, 30, 1);
    c[10] = even_client(2, 30, 1);
    c[11] = even_client(3, 48, 3);
    for (int i = 0; i < 8; i++) handshake(c[i]);
    handshake(c[9]);
    handshake(c[11]);
    settle();

    // a failure with later segments of the connection in flight
    send(sb.segment(c[0], 0, 32));
    send(sb.segment(c[0], 32, 50, .corruption(BAD_PAYLOAD)));
    send(sb.segment(c[0], 50, 74, .voided(1)));
    send(sb.segment(c[0], 74, 96, .voided(1)));
    settle();
    send(sb.segment(c[0], 32, 50));
    send(sb.segment(c[0], 50, 74));
    send(sb.segment(c[0], 74, 96));
    send(sb.segment(c[0], 96, 118));
    settle();

    // the first query is completed by a voided segment, so its admission must come once
    send(sb.segment(c[1], 0, 10, .corruption(BAD_CHECKSUM_FIELD)));
    send(sb.segment(c[1], 10, 32, .voided(1)));
    settle();
    send(sb.segment(c[1], 0, 10));
    send(sb.segment(c[1], 10, 32));
    settle();

    // a failed out-of-order range must not move rcv_nxt to its start
    send(sb.segment(c[2], 100, 150, .corruption(BAD_PAYLOAD)));
    settle();
    send(sb.segment(c[2], 0, 50));
    settle();
    send(sb.segment(c[2], 50, 150));
    settle();

    // a failed retransmission below rcv_nxt changes nothing
    send(sb.segment(c[3], 0, 50));
    settle();
    send(sb.segment(c[3], 0, 50, .corruption(BAD_PAYLOAD)));
    settle();
    send(sb.segment(c[3], 50, 100));
    settle();
    send(sb.segment(c[3], 100, 112));
    settle();

    // a held range beyond a failing segment must not be merged against the speculative rcv_nxt
    send(sb.segment(c[4], 200, 250));
    settle();
    send(sb.segment(c[4], 0, 10));
    send(sb.segment(c[4], 10, 200, .corruption(BAD_PAYLOAD)));
    settle();
    send(sb.segment(c[4], 10, 200));
    settle();
    send(sb.segment(c[4], 200, 250));
    settle();

    // held [100,200), a corrupted retransmission [0,200), then a good [0,100)
    send(sb.segment(c[5], 100, 200));
    settle();
    send(sb.segment(c[5], 0, 200, .corruption(BAD_PAYLOAD)));
    wait_clk(80);
    send(sb.segment(c[5], 0, 100));
    settle();
    send(sb.segment(c[5], 100, 200));
    settle();
    send(sb.segment(c[6], 100, 200));
    settle();
    send(sb.segment(c[6], 0, 200, .corruption(BAD_PAYLOAD)));
    send(sb.segment(c[6], 0, 100, .voided(1)));
    settle();
    send(sb.segment(c[6], 0, 200));
    settle();

    // rcv_nxt 100, a bad [200,250) and a good [100,150) right behind it
    send(sb.segment(c[7], 0, 100));
    settle();
    send(sb.segment(c[7], 200, 250, .corruption(BAD_PAYLOAD)));
    send(sb.segment(c[7], 100, 150, .voided(1)));
    settle();
    send(sb.segment(c[7], 100, 150));
    settle();
    send(sb.segment(c[7], 150, 250));
    settle();

    // a corrupted handshake ACK opens nothing, and its follower goes with it
    send(sb.syn(c[8]));
    wait_cookie(c[8]);
    send(sb.segment(c[8], 0, 20, .corruption(BAD_CHECKSUM_FIELD)));
    sb.count_maybe(OPENED);
    send(sb.segment(c[8], 20, 40, .voided(1)));
    settle();
    send(sb.segment(c[8], 0, 20));
    send(sb.segment(c[8], 20, 40));
    settle();

    // a frame that ends inside its segment, and a corrupted SYN
    send(sb.segment(c[9], 0, 32, .corruption(SHORT_FRAME)));
    settle();
    send(sb.segment(c[9], 0, 32));
    send(sb.syn(c[10], BAD_PAYLOAD));
    settle();
    handshake(c[10], 32);
    settle();

    // a frame that ends long before its segment does
    send(sb.segment(c[11], 0, 150, .corruption(CUT_FRAME)));
    settle();
    send(sb.segment(c[11], 0, 150));
    settle();

    // A good resend follows a corrupted handshake ACK one cycle later in each try, so that in
    // some try it meets the rollback that frees the slot one cycle ahead. A voided resend opens
    // nothing, so every client sends it once more, and no try may count NO_EXTENT.
    for (int g = 0; g < 40; g++) begin
      retry[g] = even_client(g % 4, 20, 1);
      send(sb.syn(retry[g]));
    end
    settle();
    foreach (retry[g]) begin
      send(sb.segment(retry[g], 0, 22, .corruption(BAD_CHECKSUM_FIELD)));
      sb.count_maybe(OPENED);
      send(sb.segment(retry[g], 0, 22), g);
      wait_clk(120);
    end
    foreach (retry[g]) begin
      client resent = retry[g];
      send(sb.segment(resent, 0, 22));
      resent.responses[resent.responses.size() - 1].optional = 1;
    end
    settle();
    rst_checksum_fail();
    core_restart();
    review_fin_rollback();
    fin_data_rollback();
    fin_open_bad_cookie();
  endtask

  function automatic void flip_frame_bit(frame f, int at, int bit_index);
    f.data[at / BEAT_BYTES][8 * (at % BEAT_BYTES) + bit_index] ^= 1'b1;
  endfunction

  // An RST at rcv_nxt whose checksum fails is dropped, and its connection stays open. A copy of
  // the next segment, taken spacing cycles after the RST, may still wait for the RST's verdict,
  // so it may be dropped or accepted. A second copy sent once every verdict is out must be
  // accepted, or acknowledged again as a duplicate. With hold set, every output is held off for
  // hold cycles from 40 cycles before the RST or, with early set, from before the query
  // segment, whose outputs then still wait at the RST.
  task automatic failed_rst(int resolver, int spacing, bit header_bit, int hold, bit early);
    client c;
    client group[$];
    frame rst_segment;
    frame copy;
    expected_query copy_query;
    expected_response copy_response;
    int saved_rcv_nxt;
    int saved_consumed;
    int saved_served;
    longint start;
    int taken;
    string variant = $sformatf("rst_checksum_fail, spacing %0d", spacing);
    variant = {variant, header_bit ? ", window bit flipped" : ", bad checksum field"};
    if (hold != 0) variant = {variant, early ? ", outputs held off from the query" :
                                               ", outputs held off"};

    // open, then one 38-byte query
    c = query_client(resolver, 1, 38, 38);
    void'(c.add_query(random, 39));
    group.push_back(c);
    send(sb.syn(c));
    wait_cookie(c);
    wait_clk(10);
    send(sb.segment(c, 0, 0));
    if (hold != 0 && early) for (int k = 0; k < 3; k++) stall_until[k] = cycle + hold;
    send(sb.segment(c, 0, 40), 2);
    if (!early) wait_outputs(group, variant);
    wait_clk(100);

    // RST at rcv_nxt with a failing checksum
    if (hold != 0 && !early) begin
      for (int k = 0; k < 3; k++) stall_until[k] = cycle + hold;
      wait_clk(40);
    end
    rst_segment = sb.segment(c, 40, 40, FLAG_ACK | FLAG_RST, BAD_CHECKSUM_FIELD);
    // The checksum field gets its right value back and a bit of the window field flips instead.
    if (header_bit) begin
      flip_frame_bit(rst_segment, ETHERNET_BYTES + IP_BYTES + 16, 0);
      flip_frame_bit(rst_segment, ETHERNET_BYTES + IP_BYTES + 14, 3);
    end

    // first copy of the next query segment
    saved_rcv_nxt = c.rcv_nxt;
    saved_consumed = c.consumed;
    saved_served = c.served;
    copy = sb.segment(c, 40, 81);
    if (copy.completes.size() != 1)
      fail($sformatf("bench sequencing: %s, the model closed the connection", variant));
    copy_query = c.queries[$];
    copy_response = c.responses[$];
    send(rst_segment);
    send(copy, spacing - 1);
    while (copy.first_taken < 0) @(posedge clk);
    taken = int'(copy.first_taken - rst_segment.last_taken);
    if (taken != spacing)
      fail($sformatf("bench sequencing: %s, copy taken %0d cycles after the RST", variant, taken));

    // Whatever the copy still owes after 1,000 cycles was dropped behind the RST's verdict, and
    // the model forgets it.
    while (cycle < stall_until[0] || cycle < stall_until[1] || cycle < stall_until[2])
      @(posedge clk);
    start = cycle;
    while (!c.quiet() && cycle - start < 1000) @(negedge clk);
    if (!c.quiet()) begin
      if (c.queries.size() != 1 || c.queries[0] != copy_query || c.responses.size() != 1 ||
          c.responses[0] != copy_response || c.admissions != 0)
        fail($sformatf("%s: outputs missing for %s", variant, c.waiting()));
      void'(c.queries.pop_back());
      void'(c.responses.pop_back());
      c.rcv_nxt = saved_rcv_nxt;
      c.consumed = saved_consumed;
      c.served = saved_served;
      sb.count(QUERIES, -1);
    end

    // second copy, after every verdict
    send(sb.segment(c, 40, 81));
    wait_outputs(group, variant);
    settle();
    check_counters();
  endtask

  task automatic rst_checksum_fail();
    int spacings[4] = '{20, 60, 150, 300};
    set_queries_per_connection(4);
    foreach (spacings[k]) failed_rst(k % 4, spacings[k], 0, 0, 0);
    foreach (spacings[k]) failed_rst((k + 1) % 4, spacings[k], 1, 0, 0);
    failed_rst(2, 20, 0, 400, 0);
    failed_rst(3, 150, 1, 400, 0);
    failed_rst(0, 20, 1, 600, 1);
    failed_rst(1, 300, 0, 600, 1);
  endtask

  // LENGTH PREFIXES AND CLOSES
  // A client whose segment of three 17-byte queries starts at the given lane of a cell, as its
  // first data or behind one query of its own, with a 20-byte query after them.
  function automatic client lane_client(int lane, bit behind);
    int lead = behind ? random.range(17, 40) : 0;
    int offset = behind ? lead + 2 : 0;
    client c = sb.add_client(random.below(4), (32 * random.below(8) + lane - offset + 512) % 256);
    if (behind) void'(c.add_query(random, lead));
    repeat (3) void'(c.add_query(random, 17));
    void'(c.add_query(random, 20));
    c.sent = offset;
    return c;
  endfunction

  function automatic frame lane_segment(client c);
    frame f = sb.segment(c, c.sent, c.sent + 57);
    c.sent += 57;
    return f;
  endfunction

  // Holds m_axis off for some cycles, from now when delay is negative, or else from delay
  // cycles after the client's next query has begun to leave.
  task automatic hold_egress(client c, int delay, int cycles);
    int waiting = c.queries.size();
    longint start = cycle;
    if (delay >= 0) begin
      while (c.queries.size() == waiting) begin
        @(negedge clk);
        if (cycle - start > 2000) fail($sformatf("no query of %s leaves", c.name()));
      end
      wait_clk(delay);
    end
    stall_until[0] = cycle + cycles;
  endtask

  task automatic test_prefix();
    client many;
    client spread;
    client edges;
    client split;
    client invalid[9];
    query_form_t forms[9];
    client finisher[2];
    client resetter[2];
    client racer[2];
    client pacer;
    client limited;
    client lone;
    client trailing;
    client tiny[4];
    client single[8];
    client shaped[$];
    client filler[8];
    int lanes[4] = '{25, 26, 30, 31};
    int lengths[$];
    configure(.max_length(100), .queries(15));

    // several queries in one segment and one query over several segments
    many = sb.add_client(0);
    lengths = '{20, 25, 30, 40};
    foreach (lengths[i]) void'(many.add_query(random, lengths[i]));
    spread = even_client(1, 100, 1);
    edges = sb.add_client(2);
    void'(edges.add_query(random, 17));
    void'(edges.add_query(random, 100));
    void'(edges.add_query(random, 30, QUERY_VALID, 1));
    handshake(many);
    handshake(spread);
    handshake(edges);
    settle();
    send(sb.segment(many, 0, many.stream.size()));
    for (int k = 0; k < 6; k++) send(sb.segment(spread, 17 * k, 17 * k + 17));
    send(sb.segment(edges, 0, edges.stream.size()));
    settle();

    // a prefix split after its first byte resets the connection in this revision
    split = sb.add_client(3);
    void'(split.add_query(random, 20));
    void'(split.add_query(random, 30));
    handshake(split);
    settle();
    send(sb.segment(split, 0, 23));
    settle();

    // a handshake ACK of one byte, and one byte after a complete query
    lone = even_client(0, 20, 1);
    handshake(lone, 1);
    trailing = even_client(1, 20, 2);
    handshake(trailing, 22);
    settle();
    send(sb.segment(trailing, 22, 23));
    settle();

    // one failed header check each
    forms = '{QUERY_QR, QUERY_OPCODE, QUERY_QDCOUNT_ZERO, QUERY_QDCOUNT_TWO, QUERY_ANCOUNT,
              QUERY_NSCOUNT, QUERY_ARCOUNT, QUERY_VALID, QUERY_VALID};
    for (int k = 0; k < 9; k++) begin
      invalid[k] = sb.add_client(k % 4);
      void'(invalid[k].add_query(random, 20));
      void'(invalid[k].add_query(random, k == 7 ? 16 : k == 8 ? 101 : 30, forms[k]));
      void'(invalid[k].add_query(random, 20));
      handshake(invalid[k]);
    end
    settle();
    for (int k = 0; k < 9; k++) send(sb.segment(invalid[k], 0, 22));
    settle();
    for (int k = 0; k < 9; k++) send(sb.segment(invalid[k], 22, invalid[k].stream.size()));
    settle();

    // client FIN with its data and after it, client RST at rcv_nxt and elsewhere
    for (int k = 0; k < 2; k++) begin
      finisher[k] = even_client(k, 24, 2);
      resetter[k] = even_client(k + 2, 24, 2);
      handshake(finisher[k]);
      handshake(resetter[k], 10);
    end
    settle();
    send(sb.segment(finisher[0], 0, 52, FLAG_ACK | FLAG_FIN));
    send(sb.segment(finisher[1], 0, 26));
    settle();
    send(sb.segment(finisher[1], 26, 26, FLAG_ACK | FLAG_FIN));
    send(sb.segment(resetter[0], 10, 10, FLAG_ACK | FLAG_RST));
    send(sb.segment(resetter[1], 15, 15, FLAG_ACK | FLAG_RST));
    settle();
    send(sb.segment(resetter[0], 10, 26));
    send(sb.segment(resetter[1], 10, 52));
    settle();

    // back-to-back segments completing queries, racing the extractor's write-back
    racer[0] = query_client(0, 14, 17, 40);
    racer[1] = query_client(1, 14, 17, 40);
    handshake(racer[0]);
    handshake(racer[1]);
    settle();
    for (int k = 1; k <= 14; k++) begin
      send_within_window(racer[0], k < 14 ? racer[0].query_starts[k] : racer[0].stream.size(),
                         k % 4);
    end
    for (int k = 1; k <= 14; k++) begin
      send_within_window(racer[1],
                         k < 14 ? racer[1].query_starts[k] + 5 : racer[1].stream.size(), k % 3);
    end
    settle();

    // a client sending back to back up to the advertised right edge
    pacer = sb.add_client(2);
    lengths = '{100, 17, 60, 90, 30, 100, 45, 80, 19, 100, 66, 33};
    foreach (lengths[i]) void'(pacer.add_query(random, lengths[i]));
    handshake(pacer);
    settle();
    pacer.sent = 0;
    while (pacer.sent < pacer.stream.size()) begin
      int cut = pacer.sent + 10;
      if (cut > pacer.stream.size()) cut = pacer.stream.size();
      if (pacer.splits_prefix(cut)) cut--;
      send_within_window(pacer, cut);
      while (ingress_queue.size() > 1) @(posedge clk);
    end
    settle();

    // four clients interleave segments of two to five bytes back to back, so that writes of
    // partial cells meet the reads of completed queries in the buffer
    foreach (tiny[i]) begin
      tiny[i] = query_client(i, 6, 17, 36);
      handshake(tiny[i]);
    end
    settle();
    for (int step = 0; ; step++) begin
      bit more = 0;
      foreach (tiny[i]) begin
        int cut = tiny[i].sent + 2 + (step + i) % 4;
        if (tiny[i].sent >= tiny[i].stream.size()) continue;
        if (cut > tiny[i].stream.size()) cut = tiny[i].stream.size();
        if (tiny[i].splits_prefix(cut)) cut++;
        send(sb.segment(tiny[i], tiny[i].sent, cut));
        tiny[i].sent = cut;
        more = 1;
      end
      if (!more) break;
    end
    settle();

    // the query limit closes the connection and discards what follows
    set_queries_per_connection(3);
    limited = query_client(3, 5, 17, 30);
    handshake(limited);
    settle();
    send(sb.segment(limited, 0, limited.stream.size()));
    settle();
    set_queries_per_connection(15);

    // A plain one-byte segment on an open connection that holds nothing, as its first data
    // and after a query acknowledged on an earlier segment, with the byte at lanes 0, 31, 16
    // and one drawn. Each must be reset, and the rest of the stream, sent later, must find the
    // slot free and fail as a handshake.
    foreach (single[i]) begin
      int lane = i % 4 == 0 ? 0 : i % 4 == 1 ? 31 : i % 4 == 2 ? 16 : random.below(32);
      int offset = i < 4 ? 0 : 22;
      single[i] = sb.add_client(i % 4, (32 * random.below(8) + lane - offset + 256) % 256);
      void'(single[i].add_query(random, 20));
      void'(single[i].add_query(random, 20));
      single[i].sent = offset;
      handshake(single[i]);
    end
    settle();
    for (int i = 4; i < 8; i++) send(sb.segment(single[i], 0, single[i].sent));
    settle();
    foreach (single[i]) begin
      while (cycle % 2 != i % 2) @(negedge clk);
      send(sb.segment(single[i], single[i].sent, single[i].sent + 1));
      settle();
    end
    check_counters();
    foreach (single[i]) send(sb.segment(single[i], single[i].sent + 1, single[i].stream.size()));
    settle();

    // Four-beat segments of three 17-byte queries from lanes 25 and 26, where the second query
    // ends at or next to the last lane of a cell and the third prefix starts or is split at the
    // boundary, and from lanes 30 and 31, where a query lies in one cell behind a prefix at the
    // end of the cell before. Every shape goes with every output ready, with m_axis held off
    // while its queries leave, and back to back among other clients' segments.
    for (int k = 0; k < 8 * 15; k++) shaped.push_back(lane_client(lanes[k % 4], k / 4 % 2));
    foreach (filler[i]) begin
      filler[i] = query_client(i % 4, 12, 60, 90);
      send(sb.syn(filler[i]));
    end
    foreach (shaped[k]) send(sb.syn(shaped[k]));
    settle();
    foreach (filler[i]) send(sb.segment(filler[i], 0, 0));
    foreach (shaped[k]) send(sb.segment(shaped[k], 0, shaped[k].sent));
    settle();

    // every output ready
    for (int k = 0; k < 8; k++) begin
      send(lane_segment(shaped[k]));
      settle();
    end

    // m_axis held off before the first query or as the second or third one is offered
    // One-beat queries of a segment leave about nine cycles apart, so the holds begin 5 to 9
    // and 14 to 18 cycles after the first query.
    for (int k = 8; k < 8 * 12; k++) begin
      int step = k / 8 - 1;
      send(lane_segment(shaped[k]));
      if (step == 0) hold_egress(shaped[k], -1, 40);
      else hold_egress(shaped[k], step <= 5 ? step + 4 : step + 8, 2 + step % 5);
      settle();
    end

    // back to back with segments of other clients, one ahead and three behind
    for (int k = 8 * 12; k < 8 * 15; k++) begin
      send_queries(filler[k % 8], 1);
      send(lane_segment(shaped[k]));
      for (int i = 1; i < 4; i++) send_queries(filler[(k + 2 * i) % 8], 1);
      if (k % 4 == 3) settle();
    end
    settle();

    // the connections stay open for one more query
    foreach (shaped[k]) send_queries(shaped[k], 1);
    settle();

    two_query_segments();
    finishing_walks();
    failed_then_replay();
    rewound_walk();
    long_then_replay();
    failed_long_query();
  endtask

  // The first two queries of a client in one three-beat segment, as its handshake ACK or
  // after an empty one, on one phase of the table's two-cycle slot, with m_axis held off for
  // some cycles from the segment on.
  task automatic query_pair(client c, bit carried, int parity, int hold);
    if (carried) begin
      send(sb.syn(c));
      wait_cookie(c);
    end else begin
      handshake(c);
      settle();
    end
    while (cycle % 2 != parity) @(negedge clk);
    send(sb.segment(c, 0, c.query_starts[2]));
    c.sent = c.query_starts[2];
    if (hold > 0) hold_egress(c, -1, hold);
    settle();
  endtask

  // Two 17-byte queries in one three-beat segment, most with the first prefix in lane 0. At a
  // limit of one query the first closes the connection with FIN-ACK, and a first query with
  // QR set resets it. The second query never leaves, and the rest of the stream, sent later,
  // must find the slot free and fail as a handshake.
  task automatic two_query_segments();
    client limited[10];
    client invalid[8];
    int lanes[10] = '{0, 0, 0, 0, 0, 16, 27, 28, 29, 30};
    int holds[10] = '{0, 0, 30, 24, 0, 0, 0, 0, 0, 0};

    set_queries_per_connection(1);
    foreach (limited[k]) begin
      limited[k] = sb.add_client(k % 4, 32 * random.below(8) + lanes[k]);
      repeat (2) void'(limited[k].add_query(random, 17));
      void'(limited[k].add_query(random, 20));
      write_register(REG_COUNTER_CLEAR, 32'(1) << QUERIES);
      sb.clear_counters(16'(1) << QUERIES);
      query_pair(limited[k], k != 4, k % 2, holds[k]);
      expect_counter(QUERIES, 1, 1);
    end
    foreach (limited[k]) send(sb.segment(limited[k], limited[k].sent, limited[k].stream.size()));
    settle();
    set_queries_per_connection(15);
    check_counters();

    foreach (invalid[k]) begin
      invalid[k] = sb.add_client(k % 4, 32 * random.below(8) + lanes[k]);
      void'(invalid[k].add_query(random, 17, QUERY_QR));
      void'(invalid[k].add_query(random, 17));
      void'(invalid[k].add_query(random, 20));
      query_pair(invalid[k], k != 4, k % 2, holds[k]);
    end
    foreach (invalid[k]) send(sb.segment(invalid[k], invalid[k].sent, invalid[k].stream.size()));
    settle();
    check_counters();
  endtask

  // A segment completes one query and brings the prefix and three bytes of a 40-byte query,
  // and the next adds ten bytes, which leaves that query incomplete. The second ACK must
  // still follow the first. A third segment ends the query, and each try moves the second
  // and third segments by a few cycles across the first walk's end and delta. As soon as the
  // second ACK is seen the client fills the window it advertised, which must be taken whole.
  task automatic finishing_walks();
    client racer[64];
    int second_gaps[4] = '{0, 4, 8, 14};
    foreach (racer[t]) begin
      racer[t] = sb.add_client(t % 4, random.below(256));
      void'(racer[t].add_query(random, random.range(17, 40)));
      void'(racer[t].add_query(random, 40));
      while (racer[t].stream.size() < 320)
        void'(racer[t].add_query(random, random.range(17, 40)));
      handshake(racer[t]);
    end
    settle();

    foreach (racer[t]) begin
      client c = racer[t];
      int second = c.query_starts[1];
      int third = c.query_starts[2];
      int advertised;
      longint start = cycle;
      send(sb.segment(c, 0, second + 5));
      send(sb.segment(c, second + 5, second + 15), second_gaps[t / 16]);
      send(sb.segment(c, second + 15, third), t % 16);
      c.sent = third;
      while (c.responses.size() > 1) begin
        @(posedge clk);
        if (cycle - start > 2000) fail($sformatf("no ACK of the second segment of %s", c.name()));
      end
      advertised = c.right_edge;
      if (c.splits_prefix(advertised)) advertised--;
      if (advertised > c.sent) begin
        send(sb.segment(c, c.sent, advertised));
        c.sent = advertised;
      end
      send_within_window(c, c.stream.size());
      settle();
    end
  endtask


  // Alignment of a new client that puts the stream byte at the given offset in the given lane.
  function automatic int lane_alignment(int lane, int offset);
    return (32 * random.below(8) + lane - offset + 512) % 256;
  endfunction

  // Walk A's first 17-byte query has QR set, and the cells of its visit hold a valid one
  // behind it for a replay. Walk B follows with two valid 17-byte queries, the second of them
  // a replay. A's first prefix lies in lane 0 or 30, so its payload covers two or three cells,
  // and B's segment follows after 0 to 3 idle cycles on both phases of the table's slot, which
  // moves B's visit over the cycles around A's empty cycle. Each shape goes twice, at other
  // cells of the extents, since the banks move the visits too. A is reset and sends nothing,
  // and both of B's queries leave. The rest of each stream is sent afterwards: A's must find the
  // slot free and fail as a handshake, and B's third query must leave.
  task automatic failed_then_replay();
    int first_lanes[2] = '{0, 30};
    int second_lanes[2] = '{0, 12};
    client first[64];
    client second[64];
    foreach (first[k]) begin
      first[k] = sb.add_client(k % 4, lane_alignment(first_lanes[k % 2], 0));
      void'(first[k].add_query(random, 17, QUERY_QR));
      void'(first[k].add_query(random, 17));
      void'(first[k].add_query(random, 20));
      second[k] = sb.add_client((k + 1) % 4, lane_alignment(second_lanes[k / 2 % 2], 0));
      repeat (2) void'(second[k].add_query(random, 17));
      void'(second[k].add_query(random, 20));
      send(sb.syn(first[k]));
      send(sb.syn(second[k]));
    end
    settle();
    foreach (first[k]) begin
      send(sb.segment(first[k], 0, 0));
      send(sb.segment(second[k], 0, 0));
    end
    settle();

    foreach (first[k]) begin
      while (cycle % 2 != k / 16 % 2) @(negedge clk);
      send(sb.segment(first[k], 0, 38));
      send(sb.segment(second[k], 0, 38), k / 4 % 4);
      settle();
    end
    check_counters();

    foreach (first[k]) begin
      send(sb.segment(first[k], 38, first[k].stream.size()));
      send(sb.segment(second[k], 38, second[k].stream.size()));
    end
    settle();
  endtask

  // Walk A's 40-byte first query is of unknown length, so its first visit reads the prefix
  // and every visit issued behind it is rewound. A's segment holds the query alone, which
  // keeps one empty cycle after that visit, or with a 17-byte query behind it, which keeps
  // two, from lane 0 or 5. Walk B has two of its four queries served and follows after 0 to 3
  // idle cycles with its third and fourth, 17 bytes each from lane 0, 12, 26 or 30, and a
  // fifth. B's rewound first visit must be counted once: A's queries leave whole, B's third
  // and fourth leave and B closes with FIN-ACK, the fifth discarded. The rest of A's stream
  // must then leave, and the rest of B's must find the slot free.
  task automatic rewound_walk();
    int first_lanes[2] = '{0, 5};
    int second_lanes[4] = '{0, 12, 26, 30};
    int first_ends[64];
    client first[64];
    client second[64];
    set_queries_per_connection(4);
    foreach (first[k]) begin
      first[k] = sb.add_client(k % 4, lane_alignment(first_lanes[k / 2 % 2], 0));
      void'(first[k].add_query(random, 40));
      void'(first[k].add_query(random, 17));
      void'(first[k].add_query(random, 20));
      first_ends[k] = k % 2 == 0 ? 42 : 61;
      second[k] = sb.add_client((k + 2) % 4, lane_alignment(second_lanes[k / 4 % 4], 44));
      repeat (2) void'(second[k].add_query(random, 20));
      repeat (2) void'(second[k].add_query(random, 17));
      repeat (2) void'(second[k].add_query(random, 20));
      send(sb.syn(first[k]));
      send(sb.syn(second[k]));
    end
    settle();
    foreach (first[k]) begin
      send(sb.segment(first[k], 0, 0));
      send(sb.segment(second[k], 0, 44));
    end
    settle();

    foreach (first[k]) begin
      while (cycle % 2 != (k / 2 + k / 16) % 2) @(negedge clk);
      send(sb.segment(first[k], 0, first_ends[k]));
      send(sb.segment(second[k], 44, 104), k / 16);
      settle();
    end
    check_counters();

    foreach (first[k]) begin
      send(sb.segment(first[k], first_ends[k], first[k].stream.size()));
      send(sb.segment(second[k], 104, second[k].stream.size()));
    end
    settle();
    set_queries_per_connection(15);
  endtask

  // A 40-byte query and a 17-byte one behind it in one segment, the first prefix in lanes 0
  // to 7, so that the second prefix lies in the cells of the long query's first visit. The
  // long query's length is read by that visit, or by an earlier segment that brought its
  // prefix and eight bytes. Its two beats must leave as one message, with the short query
  // after it, with m_axis always ready and ready on half of the cycles.
  task automatic long_then_replay();
    client c[32];
    foreach (c[k]) begin
      c[k] = sb.add_client(k % 4, lane_alignment(k % 8, 0));
      void'(c[k].add_query(random, 40));
      void'(c[k].add_query(random, 17));
      void'(c[k].add_query(random, 20));
      c[k].sent = k / 8 % 2 == 0 ? 0 : 10;
      send(sb.syn(c[k]));
    end
    settle();
    foreach (c[k]) send(sb.segment(c[k], 0, c[k].sent));
    settle();

    foreach (c[k]) begin
      ready_percent[0] = k < 16 ? 100 : 50;
      while (cycle % 2 != (k + k / 8) % 2) @(negedge clk);
      send(sb.segment(c[k], c[k].sent, 61));
      settle();
    end
    ready_percent[0] = 100;
    check_counters();

    foreach (c[k]) send(sb.segment(c[k], 61, c[k].stream.size()));
    settle();
  endtask

  // A 40-byte query with QR set, whose length an earlier segment read, so that the segment
  // completing it issues both its visits back to back, or whose length a replay read behind a
  // valid 17-byte query, so that it takes a pass of its own. The first prefix lies in lanes 0
  // to 21, with m_axis always ready or ready on 60% of the cycles. Nothing of the 40-byte
  // query may leave and the connection is reset. The rest of the stream, sent later, must
  // find the slot free and fail as a handshake.
  task automatic failed_long_query();
    int starts[32];
    int ends[32];
    client c[32];
    foreach (c[k]) begin
      c[k] = sb.add_client(k % 4, lane_alignment(3 * (k / 2 % 8), 0));
      if (k % 2 == 1) void'(c[k].add_query(random, 17));
      void'(c[k].add_query(random, 40, QUERY_QR));
      void'(c[k].add_query(random, 20));
      starts[k] = k % 2 == 0 ? 10 : 0;
      ends[k] = k % 2 == 0 ? 42 : 61;
      send(sb.syn(c[k]));
    end
    settle();
    foreach (c[k]) send(sb.segment(c[k], 0, starts[k]));
    settle();

    foreach (c[k]) begin
      ready_percent[0] = k < 16 ? 100 : 60;
      while (cycle % 2 != k / 4 % 2) @(negedge clk);
      send(sb.segment(c[k], starts[k], ends[k]));
      settle();
    end
    ready_percent[0] = 100;
    check_counters();

    foreach (c[k]) send(sb.segment(c[k], ends[k], c[k].stream.size()));
    settle();
  endtask

  // AGING
  task automatic test_aging();
    client idle;
    client busy;
    client done;
    client neighbour[2];
    longint last;
    configure(.age(2), .epoch(1024));
    idle = even_client(0, 30, 2);
    busy = even_client(1, 30, 3);
    done = even_client(2, 30, 1);
    handshake(idle, 10);
    handshake(busy, 10);
    handshake(done, 32);

    // connections on the indices next to an idle one age in the same sweep
    for (int k = 0; k < 2; k++) begin
      neighbour[k] = sb.add_client(3, -1, (int'(idle.index) + k + 1) % CONNECTIONS);
      void'(neighbour[k].add_query(random, 30));
      handshake(neighbour[k], 10);
    end
    settle();
    last = cycle;
    busy.sent = 10;

    // keep one connection busy while the others age
    while (cycle - last < 4400) begin
      if (busy.sent < 60 && (cycle - last) % 400 < 2 && ingress_idle()) begin
        send(sb.segment(busy, busy.sent, busy.sent + 2));
        busy.sent += 2;
      end
      @(posedge clk);
      if (cycle - last == 900) begin
        expect_counter(AGED, 0, 0);
      end
    end
    sb.age(idle);
    sb.age(done);
    foreach (neighbour[k]) sb.age(neighbour[k]);
    settle();
    expect_counter(AGED, 4, 4);

    send(sb.segment(idle, 10, 32));
    send(sb.segment(busy, busy.sent, busy.stream.size()));
    settle();
  endtask

  // REGISTERS
  task automatic test_ahb();
    logic [31:0] value;
    transfer ops[$];
    logic [11:0] unmapped[$];
    int held[$];
    int stored[$];
    configure();
    ahb_idle_junk = 1;
    expect_register(REG_ID, ID_VALUE);
    read_register(REG_STATUS, value);
    if (!value[0]) fail("STATUS bit 0 clear after the table clear");

    // read-write registers
    write_register(REG_CONTROL, 1);
    expect_register(REG_CONTROL, 1);
    write_register(REG_CONTROL, 0);
    expect_register(REG_CONTROL, 0);
    for (int w = 0; w < 4; w++) begin
      value = random.next();
      write_register(REG_FLOW_KEY + 12'(4 * w), value);
      expect_register(REG_FLOW_KEY + 12'(4 * w), value);
    end
    for (int r = 0; r < 4; r++) begin
      value = random.next();
      write_register(REG_RESOLVER + 12'(8 * r), value);
      expect_register(REG_RESOLVER + 12'(8 * r), value);
      value = {1'(r % 2), 15'h0, 16'(random.next())};
      write_register(REG_RESOLVER + 12'(8 * r + 4), value);
      expect_register(REG_RESOLVER + 12'(8 * r + 4), value);
    end

    // only the field bits are stored
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 1, "for CONTROL");
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 0, "for CONTROL");
    write_register(REG_RESOLVER + 12'h04, 32'h7FFF_1234);
    expect_register(REG_RESOLVER + 12'h04, 32'h0000_1234, "for RESOLVER_PORT0");
    write_register(REG_QUERIES_PER_CONNECTION, 32'hFFFF_FFF7);
    expect_register(REG_QUERIES_PER_CONNECTION, 7, "for QUERIES_PER_CONNECTION");
    write_register(REG_MAX_QUERY_LENGTH, 32'h0000_0100);
    expect_register(REG_MAX_QUERY_LENGTH, 17, "for MAX_QUERY_LENGTH");
    write_register(REG_EPOCH_CYCLES, 32'hFFFF_0800);
    expect_register(REG_EPOCH_CYCLES, 32'h0000_0800, "for EPOCH_CYCLES");

    // limits are stored as the nearest held value
    held = '{17, 254, 100, 5, 0, 255, 16};
    stored = '{17, 254, 100, 17, 17, 254, 17};
    foreach (held[i]) begin
      write_register(REG_MAX_QUERY_LENGTH, held[i]);
      expect_register(REG_MAX_QUERY_LENGTH, stored[i], "for MAX_QUERY_LENGTH");
    end
    held = '{1, 15, 7, 0};
    stored = '{1, 15, 7, 1};
    foreach (held[i]) begin
      write_register(REG_QUERIES_PER_CONNECTION, held[i]);
      expect_register(REG_QUERIES_PER_CONNECTION, stored[i], "for QUERIES_PER_CONNECTION");
    end
    held = '{2, 12, 9, 15, 0, 1};
    stored = '{2, 12, 9, 12, 2, 2};
    foreach (held[i]) begin
      write_register(REG_AGE_LIMIT, held[i]);
      expect_register(REG_AGE_LIMIT, stored[i], "for AGE_LIMIT");
    end
    held = '{1024, 65535, 5000, 5, 0, 1023};
    stored = '{1024, 65535, 5000, 1024, 1024, 1024};
    foreach (held[i]) begin
      write_register(REG_EPOCH_CYCLES, held[i]);
      expect_register(REG_EPOCH_CYCLES, stored[i], "for EPOCH_CYCLES");
    end

    // secrets are write-only
    for (int w = 0; w < 8; w++) begin
      write_register(REG_SECRET0 + 12'(4 * w), random.next() | 1);
      expect_register(REG_SECRET0 + 12'(4 * w), 0, "for a secret");
    end

    // sizes and alignment
    write_register(REG_CONTROL, 0);
    expect_error(0, REG_ID, 0);
    expect_error(0, REG_ID, 1);
    expect_error(0, REG_ID, 3);
    expect_error(0, REG_ID + 2, 2);
    expect_error(0, REG_MAX_QUERY_LENGTH + 1, 2);
    expect_error(1, REG_CONTROL, 0);
    expect_error(1, REG_CONTROL, 1);
    expect_error(1, REG_CONTROL + 2, 2);
    expect_error(0, 12'h070, 1);
    expect_register(REG_CONTROL, 0, "after refused writes");

    // unmapped addresses
    unmapped = '{12'h00C, 12'h070, 12'h07C, 12'h084, 12'h0FC, 12'h140, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, "for an unmapped address");
    end

    // back-to-back transfers with an error among them
    ops.push_back(access(1, REG_CONTROL, 1));
    ops.push_back(access(0, REG_CONTROL));
    ops.push_back(access(0, REG_ID, 0, 1));
    ops.push_back(access(0, REG_ID));
    ops.push_back(access(1, REG_AGE_LIMIT, 6));
    ops.push_back(access(0, 12'h200));
    ops.push_back(access(0, REG_AGE_LIMIT));
    ops.push_back(access(1, REG_CONTROL, 0));
    ahb_run(ops);
    if (ops[0].error || ops[1].error || ops[1].rdata != 1 || !ops[2].error || ops[3].error ||
        ops[3].rdata != ID_VALUE || ops[4].error || ops[5].error || ops[5].rdata != 0 ||
        ops[6].error || ops[6].rdata != 6 || ops[7].error)
      fail("back-to-back transfers answered wrongly");

    // counters across the crossing, and their clear
    configure();
    for (int i = 0; i < 5; i++) begin
      client c = sb.add_client(i % 4);
      send(sb.syn(c));
    end
    begin
      client c = sb.add_client(0);
      c.server_port = 16'd54;
      send(sb.syn(c));
      send(sb.segment(c, 0, 0));
      c.server_port = 16'd53;
      send(sb.syn(c, BAD_CHECKSUM_FIELD));
      send(sb.segment(c, 0, 0, FLAG_SYN | FLAG_ACK));
      send(sb.segment(c, 0, 0, FLAG_RST | FLAG_ACK));
    end
    settle();
    check_counters();
    write_register(REG_COUNTER_CLEAR, 32'h0000_0009);
    sb.clear_counters(16'h0009);
    check_counters();
    write_register(REG_COUNTER_CLEAR, 32'h0000_FFFF);
    sb.clear_counters(16'hFFFF);
    check_counters();
    for (int i = 0; i < 3; i++) begin
      client c = query_client(i, 1);
      handshake(c, c.stream.size());
    end
    settle();
  endtask

  // BACKPRESSURE
  task automatic burst(client group[$], int count);
    for (int k = 0; k < count; k++) send_queries(group[k % group.size()], 1);
  endtask

  task automatic stall_output(int which, int cycles, client group[$], int count, string what);
    ingress_stalls = 0;
    stall_until[which] = cycle + cycles;
    burst(group, count);
    while (cycle < stall_until[which]) @(posedge clk);
    if (ingress_stalls == 0)
      fail($sformatf("s_axis_tready never fell while %s was held off", what));
    settle();
  endtask

  task automatic test_backpressure();
    client group[$];
    client fresh[$];
    client others[$];
    client holder[4];
    client tracked[$];
    configure(.queries(15));
    for (int i = 0; i < 24; i++) begin
      group.push_back(query_client(i % 4, 13));
      send(sb.syn(group[i]));
    end
    settle();
    foreach (group[i]) send(sb.segment(group[i], 0, 0));
    settle();

    for (int which = 0; which < 2; which++) begin
      ready_percent[which] = 30;
      burst(group, 48);
      settle();
      ready_percent[which] = 100;
      stall_output(which, 700, group, 60, which == 0 ? "m_axis" : "rsp");
    end

    for (int i = 0; i < 72; i++) begin
      fresh.push_back(query_client(i % 4, 1));
      send(sb.syn(fresh[i]));
    end
    settle();
    ingress_stalls = 0;
    stall_until[2] = cycle + 900;
    for (int i = 0; i < 48; i++) send(sb.segment(fresh[i], 0, fresh[i].stream.size()));
    while (cycle < stall_until[2]) @(posedge clk);
    if (ingress_stalls == 0) fail("s_axis_tready never fell while adm was held off");
    settle();
    ready_percent[2] = 20;
    for (int i = 48; i < 72; i++) send(sb.segment(fresh[i], 0, fresh[i].stream.size()));
    settle();
    ready_percent[2] = 100;

    ready_percent = '{40, 40, 40};
    burst(group, 60);
    settle();
    ready_percent = '{100, 100, 100};

    // four held ranges each, all reached by one segment that sits among other clients'
    // segments while m_axis is held off, so that the merges meet a full verdict queue
    for (int i = 0; i < 12; i++) begin
      others.push_back(query_client(i % 4, 5));
      send(sb.syn(others[i]));
    end
    foreach (holder[i]) begin
      holder[i] = even_client(i, 28, 3);
      send(sb.syn(holder[i]));
    end
    settle();
    foreach (others[i]) send(sb.segment(others[i], 0, 0));
    foreach (holder[i]) begin
      send(sb.segment(holder[i], 0, 0));
      for (int k = 0; k < 4; k++) send(sb.segment(holder[i], 20 + 5 * k, 40 + 5 * k));
    end
    settle();
    stall_until[0] = cycle + 500;
    burst(others, 8);
    foreach (holder[i]) send(sb.segment(holder[i], 0, 40));
    burst(others, 40);
    while (cycle < stall_until[0]) @(posedge clk);
    settle();
    foreach (holder[i]) send(sb.segment(holder[i], 50, holder[i].stream.size()));
    settle();

    // Sixteen clients are tracked at once while m_axis is held off, so the last one takes the
    // sixteenth tracking entry. Its two segments go back to back, and the second event waits
    // at the head of the event queue for the walk of the first, which counts two queries.
    set_queries_per_connection(4);
    for (int i = 0; i < 16; i++) begin
      tracked.push_back(query_client(i % 4, 4, i < 15 ? 33 : 17, i < 15 ? 40 : 30));
      send(sb.syn(tracked[i]));
    end
    settle();
    foreach (tracked[i]) send(sb.segment(tracked[i], 0, 0));
    settle();
    stall_until[0] = cycle + 400;
    for (int i = 0; i < 15; i++) send_queries(tracked[i], 1);
    send(sb.segment(tracked[15], 0, tracked[15].query_starts[2]));
    tracked[15].sent = tracked[15].query_starts[2];
    send_queries(tracked[15], 1);
    while (cycle < stall_until[0]) @(posedge clk);
    settle();
    foreach (tracked[i]) send_queries(tracked[i], 4);
    settle();
  endtask

  // RESETS
  bit traffic_on = 0;
  bit traffic_running = 0;

  task automatic traffic(int population);
    client active[$];
    int turn = 0;
    traffic_running = 1;
    workload_alignment = -1;
    for (int i = 0; i < population; i++) active.push_back(workload_client(i % 4, 0));
    while (traffic_on) begin
      @(posedge clk);
      if (ingress_queue.size() == 0) begin
        frame f = workload_next(active, turn);
        if (f != null) send(f, 2);
      end
    end
    traffic_running = 0;
  endtask

  task automatic start_traffic(int population);
    traffic_on = 1;
    fork
      traffic(population);
    join_none
    wait_clk(400);
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_running) @(posedge clk);
  endtask

  // The reset ends three hclk edges after the pin rises. A transfer started before that may
  // be ignored, and the first one whose address phase follows the end must be served.
  task automatic fabric_reset_end(bit early);
    logic [31:0] value;
    bit error;
    if (early) begin
      ahb_access(0, REG_ID, 0, value, error);
      if (error || (value != 0 && value != ID_VALUE))
        fail($sformatf("transfer inside the fabric reset's end answered %0d with %08x", error,
                       value));
    end
    while (hcycle < fabric_release_hcycle + 3) @(posedge hclk);
    ahb_access(0, REG_ID, 0, value, error);
    if (error || value != ID_VALUE)
      fail($sformatf("first transfer after the fabric reset answered %0d with %08x", error,
                     value));
  endtask

  task automatic check_reset_values();
    expect_register(REG_CONTROL, 0, "after a core reset");
    expect_register(REG_FLOW_KEY, 0, "after a core reset");
    expect_register(REG_RESOLVER, 0, "after a core reset");
    expect_register(REG_RESOLVER + 4, 0, "after a core reset");
    expect_register(REG_MAX_QUERY_LENGTH, 254, "after a core reset");
    expect_register(REG_QUERIES_PER_CONNECTION, 4, "after a core reset");
    expect_register(REG_AGE_LIMIT, 4, "after a core reset");
    expect_register(REG_EPOCH_CYCLES, 65535, "after a core reset");
  endtask

  task automatic prove_alive();
    client c = query_client(random.below(4), 2);
    handshake(c, c.query_starts[1]);
    settle();
    send(sb.segment(c, c.query_starts[1], c.stream.size()));
    settle();
  endtask

  // Times one register write, in hclk cycles from its address phase to its last data cycle.
  task automatic time_transfer(output int cycles);
    longint start;
    logic [31:0] rdata;
    bit error;
    start = hcycle;
    ahb_access(1, REG_AGE_LIMIT, 5, rdata, error);
    cycles = int'(hcycle - start);
  endtask

  // A core reset lands while segments that failed their checksum wait in order behind queries
  // that m_axis holds off. Each try sends 1 to 12 query segments and then 12 failing segments
  // of 12 other open connections, so that in some try the oldest segment still waiting at the
  // reset has failed and its connection's rcv_nxt has been restored. After the reset, the
  // first segment is a handshake ACK with a whole query that fails its checksum. It must open
  // nothing, so its good retransmission opens the connection and sends the query.
  task automatic failed_segment_reset();
    for (int count = 1; count <= 12; count++) begin
      client held[$];
      client failing[$];
      client probe;
      configure();
      for (int k = 0; k < count; k++) begin
        held.push_back(query_client(k % 4, 1));
        handshake(held[k]);
      end
      for (int k = 0; k < 12; k++) begin
        failing.push_back(query_client(k % 4, 1));
        handshake(failing[k]);
      end
      settle();

      stall_until[0] = cycle + 1000000;
      foreach (held[k]) send(sb.segment(held[k], 0, held[k].stream.size()));
      foreach (failing[k])
        send(sb.segment(failing[k], 0, failing[k].stream.size(), .corruption(BAD_PAYLOAD)));
      wait_clk(400);
      assert_core_reset();
      stall_until[0] = 0;
      wait_clk(43);
      release_core_reset();
      wait_core_ready();
      check_reset_values();

      configure();
      probe = query_client(random.below(4), 1);
      send(sb.syn(probe));
      wait_cookie(probe);
      send(sb.segment(probe, 0, probe.stream.size(), .corruption(BAD_CHECKSUM_FIELD)));
      sb.count_maybe(OPENED);
      settle();
      send(sb.segment(probe, 0, probe.stream.size()));
      settle();
      check_counters();
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    int span;
    workload_lifetime = 4;
    configure();

    // fabric reset alone in mid-traffic, with a transfer and a beat right after it
    start_traffic(16);
    assert_fabric_reset();
    wait_hclk(16 + random.below(8));
    begin
      client c = sb.add_client(0);
      release_fabric_reset();
      send(sb.syn(c));
      fabric_reset_end(0);
    end
    expect_register(REG_FLOW_KEY + 4, sb.flow_key[63:32], "after a fabric reset");
    wait_clk(300);
    stop_traffic();
    settle();
    check_counters();

    // core reset alone in mid-traffic, with a transfer and a beat right after it
    start_traffic(16);
    stop_traffic();
    assert_core_reset();
    wait_hclk(8);
    expect_error(1, REG_CONTROL, 2, "during the core reset");
    wait_clk(43 + random.below(40));
    fork
      release_core_reset();
      begin
        client c;
        @(posedge rst_n);
        c = sb.add_client(0);
        send(sb.syn(c));
      end
      begin
        @(posedge rst_n);
        expect_error(1, REG_CONTROL, 2, "right after the core reset");
      end
    join
    wait_core_ready();
    check_reset_values();
    check_counters();
    configure();
    prove_alive();

    failed_segment_reset();

    // each reset at its minimum length, alone and together, from a random point
    for (int which = 0; which < 3; which++) begin
      start_traffic(8);
      wait_clk(random.below(200));
      if (which != 1) stop_traffic();
      fork
        if (which != 1) assert_core_reset();
        if (which != 0) assert_fabric_reset();
      join
      #40.0;
      fork
        if (which != 1) release_core_reset();
        if (which != 0) release_fabric_reset();
      join
      if (which != 1) begin
        wait_core_ready();
        check_reset_values();
        configure();
      end else begin
        fabric_reset_end(1);
        stop_traffic();
        settle();
      end
      prove_alive();
    end

    // no replay of the last write after a core reset, with either parity of transfers
    for (int extra = 0; extra < 2; extra++) begin
      write_register(REG_MAX_QUERY_LENGTH, 100);
      expect_register(REG_MAX_QUERY_LENGTH, 100);
      if (extra != 0) expect_register(REG_ID, ID_VALUE);
      write_register(REG_QUERIES_PER_CONNECTION, 7);
      assert_core_reset();
      wait_clk(50);
      release_core_reset();
      wait_core_ready();
      check_reset_values();
    end

    // a core reset landing in each cycle of a register write, from a few cycles before its
    // address phase, because the AHB side sees the reset only after its synchronizers
    time_transfer(span);
    for (int offset = -8; offset <= 3 * span; offset++) begin
      fork
        begin
          if (offset < 0) wait_clk(-offset);
          ahb_access(1, REG_QUERIES_PER_CONNECTION, 5 + (offset + 8) % 9, value, error);
        end
        begin
          @(posedge hclk);
          if (offset > 0) wait_clk(offset);
          assert_core_reset();
          wait_clk(43);
          release_core_reset();
        end
      join
      wait_core_ready();
      expect_register(REG_QUERIES_PER_CONNECTION, 4, $sformatf("with the reset %0d cycles in",
                                                               offset));
    end

    // a fabric reset landing in each cycle of a register write
    configure();
    for (int offset = 0; offset <= span + 1; offset++) begin
      int previous = 20 + offset;
      int after = 60 + offset;
      write_register(REG_MAX_QUERY_LENGTH, previous);
      fork
        ahb_access(1, REG_MAX_QUERY_LENGTH, after, value, error);
        begin
          @(posedge hclk);
          wait_hclk(offset);
          assert_fabric_reset();
          wait_hclk(16);
          release_fabric_reset();
          wait_hclk(3);
        end
      join
      read_register(REG_MAX_QUERY_LENGTH, value);
      if (value != previous && value != after)
        fail($sformatf("MAX_QUERY_LENGTH reads %0d after a fabric reset %0d cycles in", value,
                       offset));
      write_register(REG_AGE_LIMIT, 2 + offset % 11);
      expect_register(REG_AGE_LIMIT, 2 + offset % 11, "after a fabric reset");
    end
    write_register(REG_MAX_QUERY_LENGTH, 254);

    // a counter clear as the last transfer must not come back after a fabric reset
    for (int extra = 0; extra < 2; extra++) begin
      if (extra != 0) expect_register(REG_ID, ID_VALUE);
      write_register(REG_COUNTER_CLEAR, 32'h0000_FFFF);
      sb.clear_counters(16'hFFFF);
      for (int i = 0; i < 3; i++) send(sb.syn(sb.add_client(i)));
      settle();
      assert_fabric_reset();
      wait_hclk(16);
      release_fabric_reset();
      fabric_reset_end(0);
      check_counters();
    end
    prove_alive();
  endtask

  // CONNECTION LIMIT
  task automatic test_limits();
    client group[$];
    client paired[$];
    int over = 12;
    configure();
    for (int i = 0; i < EXTENTS + over; i++) begin
      group.push_back(even_client(i % 4, 30, 1));
      send(sb.syn(group[i]));
    end
    settle();
    foreach (group[i]) send(sb.segment(group[i], 0, 0));
    settle();
    foreach (group[i]) send(sb.segment(group[i], 0, 10));
    settle();
    for (int i = 0; i < EXTENTS; i++) send(sb.segment(group[i], 10, 32));
    settle();
    for (int i = EXTENTS; i < EXTENTS + over; i++) send(sb.segment(group[i], 0, 10));
    settle();
    for (int i = EXTENTS; i < EXTENTS + over; i++) send(sb.segment(group[i], 10, 32));
    settle();

    // every pool descriptor held at once, four ranges on each extent
    for (int i = 0; i < EXTENTS; i++) begin
      void'(group[i].add_query(random, 60));
      for (int k = 0; k < 4; k++) send(sb.segment(group[i], 42 + 10 * k, 47 + 10 * k));
    end
    settle();
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < EXTENTS; i++)
        send(sb.segment(group[i], k == 0 ? 32 : 37 + 10 * k, k == 4 ? 94 : 42 + 10 * k));
      settle();
    end

    // A query length found by one event and used by a later one, for queries of distinct
    // lengths on every extent, so that a length kept for one connection and replaced by
    // another's shows as a wrong or missing query. The segments are sent in the same order
    // each time, so every connection's length waits behind the other connections' lengths.
    for (int i = 0; i < EXTENTS; i++) begin
      void'(group[i].add_query(random, 17 + i * 53 % 184));
      void'(group[i].add_query(random, 17 + (i * 71 + 40) % 184));
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < EXTENTS; i++) begin
        int second = group[i].query_starts[3];
        send(sb.segment(group[i], k == 0 ? 94 : k == 1 ? 104 : second + 10,
                        k == 0 ? 104 : k == 1 ? second + 10 : group[i].stream.size()));
      end
      settle();
    end

    // The same while the connections stay tracked: both segments of a query go back to back,
    // first with m_axis held off so that the events of many connections wait together.
    for (int i = 0; i < 64; i++) begin
      paired.push_back(sb.add_client(i % 4));
      void'(paired[i].add_query(random, 30 + i * 29 % 160));
      void'(paired[i].add_query(random, 30 + (i * 37 + 80) % 160));
      send(sb.syn(paired[i]));
    end
    settle();
    foreach (paired[i]) send(sb.segment(paired[i], 0, 0));
    settle();
    stall_until[0] = cycle + 600;
    foreach (paired[i]) begin
      send(sb.segment(paired[i], 0, 12));
      send(sb.segment(paired[i], 12, paired[i].query_starts[1]));
    end
    settle();
    for (int k = 0; k < 64; k += 16) begin
      for (int i = k; i < k + 16; i++)
        send(sb.segment(paired[i], paired[i].query_starts[1], paired[i].query_starts[1] + 12));
      for (int i = k; i < k + 16; i++)
        send(sb.segment(paired[i], paired[i].query_starts[1] + 12, paired[i].stream.size()));
    end
    settle();

    long_segments();
    lowered_query_limit();
  endtask

  // Sixteen-beat segments back to back at one beat a cycle, in four rounds that start on
  // either cycle parity. Each connection holds the prefix of a 252-byte query, and each
  // segment brings 458 bytes from its rcv_nxt. The window takes the query and the next
  // prefix, and the rest is dropped and sent again in the next round. A walk then costs 12.2
  // request cycles in 16 beats, so every beat must be taken at once. The fourth query closes
  // each connection.
  task automatic long_segments();
    client group[16];
    int beats = 0;
    int stalls = 0;
    int rate;
    foreach (group[i]) begin
      group[i] = sb.add_client(i % 4);
      repeat (6) void'(group[i].add_query(random, 252));
      send(sb.syn(group[i]));
    end
    settle();
    foreach (group[i]) send(sb.segment(group[i], 0, 2));
    settle();

    for (int round = 0; round < 4; round++) begin
      int round_start = ingress_stalls;
      while (cycle % 2 != round % 2) @(negedge clk);
      foreach (group[i]) begin
        frame f = sb.segment(group[i], group[i].rcv_nxt, group[i].rcv_nxt + 458);
        if (f.data.size() != 16)
          fail($sformatf("bench sequencing: long segment of %0d beats", f.data.size()));
        send(f);
        beats += 16;
      end
      settle();
      stalls += ingress_stalls - round_start;
    end
    rate = beats * 1000 / (beats + stalls);
    $display("FIGURE long_segment_beats_per_kcycle %0d", rate);
    if (rate < 1000) fail($sformatf("%0d beats of long segments waited %0d cycles", beats, stalls));
  endtask

  // A walked segment of a connection whose served queries already reach a lowered limit. No
  // query leaves, and the connection is answered with FIN-ACK and freed.
  function automatic frame limit_segment(client c, int finish);
    byte_queue_t payload;
    frame f;
    if (!c.open || c.served < sb.queries_per_connection || c.sent != c.rcv_nxt ||
        finish > c.consumed + WINDOW)
      fail($sformatf("bench sequencing: %s is not held at the query limit", c.name()));
    for (int i = c.sent; i < finish; i++) payload.push_back(c.stream[i]);
    f = sb.build(c, c.seq_at(c.sent), c.cookie + 32'd1, FLAG_ACK, payload, INTACT, 0, 0, 0);
    f.label = $sformatf("segment [%0d,%0d) at the query limit of %s", c.sent, finish, c.name());
    sb.count(SEGMENTS);
    c.rcv_nxt = finish;
    c.sent = finish;
    sb.push_response(c, KIND_FIN_ACK, c.cookie + 32'd1, c.rcv_nxt,
                     WINDOW - (c.rcv_nxt - c.consumed), WINDOW, "FIN-ACK at a lowered limit");
    sb.count(CLOSED);
    sb.close(c);
    return f;
  endfunction

  // QUERIES_PER_CONNECTION goes from 4 to 2 while other connections' walks are in flight, and
  // those walks send at most one query each, so either value gives them the same outcome.
  // Every segment of the held connections arrives after the write. Those that have sent two
  // or three queries send no more: a segment that is not walked is acknowledged, and the next
  // one, which completes a query, is answered with FIN-ACK. A connection with one query sent
  // sends one more and closes, one with none goes on. A closed connection's next segment
  // finds its slot free and fails as a handshake.
  task automatic lowered_query_limit();
    client held[12];
    client busy[32];
    frame later[$];
    frame mixed[$];
    foreach (held[k]) begin
      held[k] = query_client(k % 4, 6);
      send(sb.syn(held[k]));
    end
    foreach (busy[k]) begin
      busy[k] = query_client(k % 4, 3);
      send(sb.syn(busy[k]));
    end
    settle();
    foreach (held[k]) begin
      held[k].sent = held[k].query_starts[k % 4] + 5;
      send(sb.segment(held[k], 0, held[k].sent));
    end
    foreach (busy[k]) send(sb.segment(busy[k], 0, 0));
    settle();

    // walks in flight across the register write
    foreach (busy[k]) begin
      send(sb.segment(busy[k], 0, 12));
      send(sb.segment(busy[k], 12, busy[k].query_starts[1] + 5));
      busy[k].sent = busy[k].query_starts[1] + 5;
    end
    wait_clk(24);
    set_queries_per_connection(2);
    if (ingress_idle()) fail("bench sequencing: the traffic ended before the limit write did");

    foreach (held[k]) begin
      client c = held[k];
      int next = c.query_starts[k % 4 + 1];
      if (k % 4 >= 2) begin
        later.push_back(sb.segment(c, c.sent, c.sent + 4));
        c.sent += 4;
        later.push_back(limit_segment(c, next));
      end else begin
        later.push_back(sb.segment(c, c.sent, next));
        c.sent = next;
      end
    end
    foreach (busy[k]) begin
      mixed.push_back(sb.segment(busy[k], busy[k].sent, busy[k].query_starts[2]));
      if (k % 2 == 1 && later.size() != 0) mixed.push_back(later.pop_front());
    end
    foreach (later[i]) mixed.push_back(later[i]);
    foreach (mixed[i]) send(mixed[i]);
    settle();

    foreach (held[k])
      if (k % 4 != 0) send(sb.segment(held[k], held[k].sent, held[k].sent + 10));
    settle();
    set_queries_per_connection(4);
    check_counters();
  endtask

  // REVIEW CASES OF THE CLOSE BY FIN
  // Connections opened without data, each closed by a two-beat FIN that carries bytes 0 to 5
  // of its first query (the prefix and four bytes), back to back. Each FIN brings a prefix that
  // no walk has read, so it costs 1.4 request cycles and a walk time of 9, which the rate
  // conditions allow. The FIN frees its block in its header op and sends the table no delta.
  task automatic review_fin_data_burst(int count, bit fin);
    client opened[$];
    frame burst[$];
    int stalls;
    longint span;
    configure();
    for (int k = 0; k < count; k++) begin
      client c = sb.add_client(k % 4);
      void'(c.add_query(random, 40));
      c.cookie = sb.expected_cookie(c, c.isn, sb.key_select);
      c.right_edge = WINDOW;
      opened.push_back(c);
      send(sb.segment(c, 0, 0));
    end
    settle();
    wait_clk(300);
    foreach (opened[k])
      burst.push_back(sb.segment(opened[k], 0, 6, fin ? FLAG_ACK | FLAG_FIN : FLAG_ACK));
    stalls = ingress_stalls;
    foreach (burst[k]) send(burst[k]);
    while (burst[$].last_taken < 0) @(posedge clk);
    stalls = ingress_stalls - stalls;
    span = burst[$].last_taken - burst[0].first_taken + 1;
    $display("FIGURE review_fin_data_burst_%0d_%0d_cycles %0d", fin, count, span);
    $display("FIGURE review_fin_data_burst_%0d_%0d_tready_low_cycles %0d", fin, count, stalls);
    settle();
    check_counters();
    if (span != 2 * count)
      fail($sformatf("fin_data_burst: %0d beats taken in %0d cycles, s_axis_tready low in %0d",
                     2 * count, span, stalls));
  endtask

  // A segment that completes a query fails its checksum and the FIN without data at its end
  // follows at once. Neither is acknowledged, so the client sends both again, and the query
  // must then be served and the FIN answered.
  task automatic review_fin_rollback();
    configure();
    for (int k = 0; k < 4; k++) begin
      client c = sb.add_client(k);
      void'(c.add_query(random, 30));
      handshake(c);
      settle();
      send(sb.segment(c, 0, 10));
      settle();
      send(sb.segment(c, 10, c.stream.size(), .corruption(BAD_CHECKSUM_FIELD)));
      send(sb.segment(c, c.stream.size(), c.stream.size(), FLAG_ACK | FLAG_FIN, .voided(1)));
      settle();
      send(sb.segment(c, 10, c.stream.size()));
      send(sb.segment(c, c.stream.size(), c.stream.size(), FLAG_ACK | FLAG_FIN));
      settle();
    end
    check_counters();
  endtask

  // FINs without data longer than two beats (TCP options, with and without a VLAN tag) or
  // with a pause between their two beats, each right ahead of a segment of another idle
  // connection that completes one query; then 600 three-beat FINs back to back.
  task automatic review_fin_long();
    client target[64];
    client other[64];
    client opened[$];
    frame burst[$];
    longint worst = -1;
    int stalls;
    longint span;
    configure();
    foreach (target[k]) begin
      target[k] = sb.add_client(k % 4, lane_alignment(k % 32, 2));
      void'(target[k].add_query(random, k % 2 == 0 ? 17 : 33));
      other[k] = sb.add_client((k + 1) % 4);
      void'(other[k].add_query(random, 20));
      other[k].cookie = sb.expected_cookie(other[k], other[k].isn, sb.key_select);
      other[k].right_edge = WINDOW;
      send(sb.syn(target[k]));
    end
    settle();
    foreach (target[k]) begin
      send(sb.segment(target[k], 0, 0));
      send(sb.segment(other[k], 0, 0));
    end
    settle();
    foreach (target[k]) begin
      frame close_segment;
      frame query_segment;
      while (cycle % 2 != (k + k / 32) % 2) @(negedge clk);
      case (k % 4)
        0: close_segment = sb.segment(other[k], 0, 0, FLAG_ACK | FLAG_FIN, .options(12));
        1: close_segment = sb.segment(other[k], 0, 0, FLAG_ACK | FLAG_FIN, .options(8), .vlan(1));
        2: close_segment = sb.segment(other[k], 0, 0, FLAG_ACK | FLAG_FIN, .options(40), .vlan(1));
        default: close_segment = sb.segment(other[k], 0, 0, FLAG_ACK | FLAG_FIN);
      endcase
      query_segment = sb.segment(target[k], 0, target[k].stream.size());
      send(close_segment, 0, k % 4 == 3 ? 1 : 0);
      send(query_segment);
      settle();
      if (query_segment.completes[0].latency > worst) worst = query_segment.completes[0].latency;
    end
    check_counters();
    $display("FIGURE review_fin_long_latency_cycles %0d", worst);

    for (int k = 0; k < 600; k++) begin
      client c = sb.add_client(k % 4);
      void'(c.add_query(random, 40));
      c.cookie = sb.expected_cookie(c, c.isn, sb.key_select);
      c.right_edge = WINDOW;
      opened.push_back(c);
      send(sb.segment(c, 0, 0));
    end
    settle();
    wait_clk(300);
    foreach (opened[k])
      burst.push_back(sb.segment(opened[k], 0, 0, FLAG_ACK | FLAG_FIN, .options(12)));
    stalls = ingress_stalls;
    foreach (burst[k]) send(burst[k]);
    while (burst[$].last_taken < 0) @(posedge clk);
    stalls = ingress_stalls - stalls;
    span = burst[$].last_taken - burst[0].first_taken + 1;
    $display("FIGURE review_fin_long_burst_cycles %0d", span);
    $display("FIGURE review_fin_long_burst_tready_low_cycles %0d", stalls);
    settle();
    check_counters();
    if (worst > 28 || span != 1800)
      fail($sformatf("fin_long: latency %0d cycles; 1,800 beats taken in %0d cycles", worst, span));
  endtask

  // 128 connections each hold the prefix and 7 bytes of a 17-byte query, and then send the
  // other 10 bytes in two-beat segments back to back, with or without FIN. Each walk knows its
  // length, sends one query and costs 1.4 request cycles and a walk time of 9. Without FIN each
  // walk sends the table a delta for its consumption, and with FIN none.
  task automatic review_query_burst(bit fin);
    client held[EXTENTS];
    frame burst[$];
    int stalls;
    longint span;
    configure();
    foreach (held[k]) begin
      held[k] = sb.add_client(k % 4);
      void'(held[k].add_query(random, 17));
      held[k].cookie = sb.expected_cookie(held[k], held[k].isn, sb.key_select);
      held[k].right_edge = WINDOW;
      send(sb.segment(held[k], 0, 0));
    end
    settle();
    foreach (held[k]) send(sb.segment(held[k], 0, 9));
    settle();
    wait_clk(300);
    foreach (held[k])
      burst.push_back(sb.segment(held[k], 9, 19, fin ? FLAG_ACK | FLAG_FIN : FLAG_ACK));
    stalls = ingress_stalls;
    foreach (burst[k]) send(burst[k]);
    while (burst[$].last_taken < 0) @(posedge clk);
    stalls = ingress_stalls - stalls;
    span = burst[$].last_taken - burst[0].first_taken + 1;
    $display("FIGURE review_query_burst_%0d_cycles %0d", fin, span);
    $display("FIGURE review_query_burst_%0d_tready_low_cycles %0d", fin, stalls);
    settle();
    check_counters();
    if (span != 2 * EXTENTS)
      fail($sformatf("query_burst: %0d beats taken in %0d cycles, s_axis_tready low in %0d",
                     2 * EXTENTS, span, stalls));
  endtask

  // MAIN
  initial begin
    int clk_ps;
    int hclk_phase_ps;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) * 1000003 + test_name.len());
    for (int i = 0; i < test_name.len(); i++) void'(random.range(0, test_name[i]));
    ready_random = new(longint'(seed) + 77);
    junk_random = new(longint'(seed) + 91);
    sb = new(random);
    clk_ps = $rtoi(clk_period * 1000.0 + 0.5);
    hclk_phase_ps = random.range(100, 2400);

    fork
      forever begin
        #((clk_ps / 2) * 1ps) clk = 1'b1;
        #((clk_ps - clk_ps / 2) * 1ps) clk = 1'b0;
      end
      begin
        #(hclk_phase_ps * 1ps);
        forever begin
          #(hclk_period / 2.0) hclk = 1'b1;
          #(hclk_period / 2.0) hclk = 1'b0;
        end
      end
    join_none

    power_up(test_name == "resets" ? 16 : 24);
    case (test_name)
      "workload": test_workload(seed == 2 ? 2 : 1);
      "latency": test_latency();
      "fin_close": test_fin_close();
      "handshake": test_handshake();
      "reorder": test_reorder();
      "checksum": test_checksum();
      "prefix": test_prefix();
      "aging": test_aging();
      "ahb": test_ahb();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "limits": test_limits();
      "review_fin_data_burst": review_fin_data_burst(600, 1);
      "review_fin_data_burst_128": review_fin_data_burst(128, 1);
      "review_data_burst_128": review_fin_data_burst(128, 0);
      "review_fin_rollback": review_fin_rollback();
      "review_fin_long": review_fin_long();
      "review_query_burst": review_query_burst(0);
      "review_fin_query_burst": review_query_burst(1);
      default: fail({"unknown test ", test_name});
    endcase
    settle();
    check_counters();
    $display("BENCH PASS");
    $finish;
  end

endmodule
