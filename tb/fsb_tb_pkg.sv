// Constants, flit layout and CRC of the link layer, shared by the benches
package fsb_tb_pkg;

  // Receive front: input register, FIFO write, pointer synchronizer, read register
  localparam int FRONT_CYCLES = 6;
  // The bit select adds a cycle when the latest lane has bit offset 0
  localparam int BIT_ZERO_CYCLES = 1;

  // The link domain is in reset from the fourth link cycle after link_rst_n falls
  localparam int RESET_ASSERT_CYCLES = 4;

  // Reset minimum lengths, and how late the APB side sees a link reset start and end
  localparam real LINK_RESET_MIN_NS = 50.0;
  localparam real APB_RESET_MIN_NS = 30.0;
  localparam real APB_LINK_RESET_SEEN_NS = 30.0;
  localparam real APB_LINK_RESET_LAG_NS = 40.0;

  // Latency bounds
  localparam int RX_LATENCY_BOUND = 10;
  localparam int REPLAY_LATENCY_BOUND = 8;
  localparam int NAK_ACCEPT_CYCLES = 5;
  localparam int QUAD_TX_CYCLES = 3;
  localparam int QUAD_SHARE_CYCLES = 3;

  // Flit format
  localparam int LANES = 32;
  localparam int QUADS = 8;
  localparam int CLASSES = 5;
  localparam int MESSAGE_BITS = 992;
  localparam int SHARE_MESSAGE_BITS = 124;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // Sequence, replay and credits
  localparam int SEQ_MOD = 1024;
  localparam int REPLAY_DEPTH = 256;
  localparam int MAX_OUTSTANDING = 255;
  localparam int DUPLICATE_WINDOW = 511;
  localparam int IDLE_EVERY = 16;
  localparam int RETRAIN_NAKS = 8;
  localparam int HUNT_FAILS = 4;
  localparam int HUNT_CYCLES = 80;
  localparam int RECEIVE_STRIPE = 128;

  // Training period
  localparam logic [15:0] MARKER = 16'h7FFE;
  localparam logic [15:0] END_MARKER = 16'h3FFE;
  localparam logic [15:0] STATUS_NOT_READY = 16'h0000;
  localparam logic [15:0] STATUS_READY = 16'h5555;
  localparam int TRAIN_PERIOD = 32;

  // Largest lane skew spread: DESKEW_WORDS - 2 whole words plus any bit offset, 175 bits at 12
  localparam int DESKEW_WORDS = 12;
  localparam int SKEW_MAX_BITS = (DESKEW_WORDS - 2) * 16 + 15;

  // Only messages taken fewer than this many cycles before the first word after the last flit may be lost unsent
  localparam int PACK_CYCLES = 12;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_POOL_A = 12'h010;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h030;
  localparam logic [11:0] REG_NAKS = 12'h034;
  localparam logic [11:0] REG_REPLAYS = 12'h038;
  localparam logic [11:0] REG_RETRAINS = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h46534231;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam int POOL_DEFAULT = 25;
  localparam int POOL_TOTAL_MAX = 125;

  // Header word H
  localparam int H_SEQ = 0;
  localparam int H_ACK = 10;
  localparam int H_NAK = 20;
  localparam int H_ECHO = 28;
  localparam int H_CREDIT = 36;
  localparam int H_SLOT = 76;
  localparam int H_OWNER = 85;
  localparam int H_RESERVED = 87;

  typedef struct packed {
    logic payload;
    logic [9:0] seq;
    logic [9:0] ack;
    logic [7:0] nak;
    logic [7:0] echo;
    logic [4:0][7:0] credit;
    logic [2:0][2:0] slot;
    logic [1:0] owner;
    logic reserved;
  } header_t;

  typedef struct packed {
    logic [511:0] data;
    logic [2:0][127:0] cmd;
    logic [95:0] hdr;
    logic [31:0] crc;
  } flit_t;

  typedef struct packed {
    logic [127:0] cmd;
    logic has_data;
    logic [511:0] data;
  } message_t;

  // Queues live in small objects: arrays of queues are unreliable in some simulators
  class fsb_fifo #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T head();
      return items[0];
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function void set(int index, T item);
      items[index] = item;
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Receiver protocol state, shared by our receiver and our copy of the far one
  typedef struct {
    int unsigned expected;
    int unsigned nak_count;
    bit discarding;
    bit answered;
    int naks_in_discard;
  } receiver_t;

  localparam int EVENT_ACCEPT = 1;
  localparam int EVENT_NAK = 2;
  localparam int EVENT_CRC = 4;
  localparam int EVENT_RETRAIN = 8;

  function automatic string class_name(int c);
    string names = "ABCDE";
    return names.substr(c, c);
  endfunction

  function automatic bit class_has_data_port(int c);
    return c == 2 || c == 3;
  endfunction

  // Serial number comparison
  function automatic bit advances(int unsigned v, int unsigned u, int bits);
    int unsigned difference = (v - u) & ((1 << bits) - 1);
    return difference >= 1 && difference <= (1 << (bits - 1)) - 1;
  endfunction

  function automatic int unsigned mod_distance(int unsigned to, int unsigned from, int bits);
    return (to - from) & ((1 << bits) - 1);
  endfunction

  // Header packing
  function automatic logic [95:0] header_pack(header_t h);
    logic [87:0] word;
    logic [95:0] hdr;
    word = '0;
    word[H_SEQ +: 10] = h.seq;
    word[H_ACK +: 10] = h.ack;
    word[H_NAK +: 8] = h.nak;
    word[H_ECHO +: 8] = h.echo;
    word[H_CREDIT +: 40] = h.credit;
    word[H_SLOT +: 3] = h.slot[0];
    word[H_SLOT + 3 +: 3] = h.slot[1];
    word[H_SLOT + 6 +: 3] = h.slot[2];
    word[H_OWNER +: 2] = h.owner;
    word[H_RESERVED] = h.reserved;
    for (int q = 0; q < QUADS; q++) begin
      hdr[12 * q] = h.payload;
      for (int i = 0; i < 11; i++)
        hdr[12 * q + 1 + i] = word[11 * q + i];
    end
    return hdr;
  endfunction

  function automatic header_t header_unpack(logic [95:0] hdr);
    logic [87:0] word;
    header_t h;
    for (int q = 0; q < QUADS; q++)
      for (int i = 0; i < 11; i++)
        word[11 * q + i] = hdr[12 * q + 1 + i];
    h.payload = hdr[0];
    h.seq = word[H_SEQ +: 10];
    h.ack = word[H_ACK +: 10];
    h.nak = word[H_NAK +: 8];
    h.echo = word[H_ECHO +: 8];
    h.credit = word[H_CREDIT +: 40];
    h.slot[0] = word[H_SLOT +: 3];
    h.slot[1] = word[H_SLOT + 3 +: 3];
    h.slot[2] = word[H_SLOT + 6 +: 3];
    h.owner = word[H_OWNER +: 2];
    h.reserved = word[H_RESERVED];
    return h;
  endfunction

  function automatic logic [7:0] type_copies(logic [95:0] hdr);
    logic [7:0] copies;
    for (int q = 0; q < QUADS; q++)
      copies[q] = hdr[12 * q];
    return copies;
  endfunction

  // Striping into quad shares
  function automatic logic [63:0] share_beat0(flit_t f, int q);
    return {f.data[64 * q +: 4], f.cmd[2][16 * q +: 16], f.cmd[1][16 * q +: 16],
            f.cmd[0][16 * q +: 16], f.hdr[12 * q +: 12]};
  endfunction

  function automatic logic [63:0] share_beat1(flit_t f, int q);
    return {f.crc[4 * q +: 4], f.data[64 * q + 4 +: 60]};
  endfunction

  function automatic logic [511:0] flit_beat(flit_t f, int beat);
    logic [511:0] word;
    for (int q = 0; q < QUADS; q++)
      word[64 * q +: 64] = beat == 0 ? share_beat0(f, q) : share_beat1(f, q);
    return word;
  endfunction

  function automatic flit_t flit_from_beats(logic [511:0] beat0, logic [511:0] beat1);
    flit_t f;
    for (int q = 0; q < QUADS; q++) begin
      logic [63:0] s0;
      logic [63:0] s1;
      s0 = beat0[64 * q +: 64];
      s1 = beat1[64 * q +: 64];
      f.hdr[12 * q +: 12] = s0[11:0];
      f.cmd[0][16 * q +: 16] = s0[27:12];
      f.cmd[1][16 * q +: 16] = s0[43:28];
      f.cmd[2][16 * q +: 16] = s0[59:44];
      f.data[64 * q +: 4] = s0[63:60];
      f.data[64 * q + 4 +: 60] = s1[59:0];
      f.crc[4 * q +: 4] = s1[63:60];
    end
    return f;
  endfunction

  // CRC, one message bit a step
  function automatic logic [31:0] crc_shift(logic [31:0] register, logic bit_in);
    logic feedback;
    feedback = register[31] ^ bit_in;
    register = {register[30:0], 1'b0};
    if (feedback)
      register ^= CRC_POLY;
    return register;
  endfunction

  function automatic logic [31:0] crc_local(logic [63:0] beat0, logic [63:0] beat1);
    logic [31:0] register;
    register = '0;
    for (int i = 0; i < 64; i++)
      register = crc_shift(register, beat0[i]);
    for (int i = 0; i < 60; i++)
      register = crc_shift(register, beat1[i]);
    return register;
  endfunction

  function automatic logic [31:0] crc_field(flit_t f);
    logic [31:0] register;
    register = '0;
    for (int q = 0; q < QUADS; q++) begin
      logic [63:0] s0;
      logic [63:0] s1;
      s0 = share_beat0(f, q);
      s1 = share_beat1(f, q);
      for (int i = 0; i < 64; i++)
        register = crc_shift(register, s0[i]);
      for (int i = 0; i < 60; i++)
        register = crc_shift(register, s1[i]);
    end
    return register ^ 32'hFFFF_FFFF;
  endfunction

  function automatic bit crc_ok(flit_t f);
    return crc_field(f) == f.crc;
  endfunction

  function automatic logic [15:0] train_word(int position, int status);
    if (position == 0)
      return status == 2 ? END_MARKER : MARKER;
    if (position == 1)
      return status == 0 ? STATUS_NOT_READY : STATUS_READY;
    return 16'h0000;
  endfunction

  function automatic logic [127:0] random_bits128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [511:0] random_bits512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // Commands carry the class and a serial number in their low bits to ease debugging
  function automatic message_t random_message(int c, int unsigned serial, bit with_data);
    message_t m;
    m.cmd = random_bits128();
    m.cmd[31:0] = {c[3:0], serial[27:0]};
    m.has_data = class_has_data_port(c) ? with_data : 1'b0;
    m.data = random_bits512();
    return m;
  endfunction

  // A NAK on entering the discard state, another only once the last one was answered
  function automatic receiver_t receiver_error(receiver_t s, inout int events);
    if (!s.discarding || s.answered) begin
      if (!s.discarding)
        s.naks_in_discard = 0;
      s.discarding = 1;
      s.nak_count = (s.nak_count + 1) % 256;
      s.answered = 0;
      s.naks_in_discard++;
      events |= EVENT_NAK;
      if (s.naks_in_discard >= RETRAIN_NAKS)
        events |= EVENT_RETRAIN;
    end
    return s;
  endfunction

  function automatic receiver_t leave_discard(receiver_t s);
    s.discarding = 0;
    s.naks_in_discard = 0;
    return s;
  endfunction

  // Sequence, discard and NAK rules for one received flit; a gap is judged after the flit's own echo
  function automatic receiver_t receiver_step(receiver_t s, flit_t f, output int events);
    header_t h;
    int unsigned distance;
    events = 0;
    if (!crc_ok(f)) begin
      events |= EVENT_CRC;
      return receiver_error(s, events);
    end
    h = header_unpack(f.hdr);
    if (h.echo == s.nak_count)
      s.answered = 1;
    distance = mod_distance(h.seq, s.expected, 10);
    if (distance == 0) begin
      if (h.payload) begin
        events |= EVENT_ACCEPT;
        s.expected = (s.expected + 1) % SEQ_MOD;
      end
      s = leave_discard(s);
    end else if (distance <= SEQ_MOD - 1 - DUPLICATE_WINDOW)
      s = receiver_error(s, events);
    return s;
  endfunction

  function automatic bit message_equal(message_t expected, message_t seen, int c);
    if (expected.cmd !== seen.cmd)
      return 0;
    if (!class_has_data_port(c))
      return 1;
    if (expected.has_data !== seen.has_data)
      return 0;
    return !expected.has_data || expected.data === seen.data;
  endfunction

endpackage
