// Reference arithmetic for the engine's testbench: AES-128, GF(2^64) hash, nonces, node and line MACs
`timescale 1ns / 1ps

package ite_tb_pkg;

  typedef bit [63:0] word_t;
  typedef bit [511:0] node_t;
  typedef bit [7:0][55:0] counters_t;
  typedef bit [10:0][127:0] round_keys_t;

  // descriptor and response codes
  // minimum reset lengths of the interface specification, in edges of each reset's own clock
  localparam int RST_N_MIN_EDGES = 28;
  localparam int REG_RST_N_MIN_EDGES = 3;

  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_INIT = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [1:0] RSP_COUNTER = 2'd0;
  localparam bit [1:0] RSP_LINE = 2'd1;
  localparam bit [1:0] RSP_TAG = 2'd2;
  localparam bit [1:0] RSP_INIT = 2'd3;

  localparam bit [1:0] ST_PASS = 2'd0;
  localparam bit [1:0] ST_FAIL = 2'd1;
  localparam bit [1:0] ST_REFUSED = 2'd2;

  localparam bit [1:0] BEAT_NODE = 2'd0;
  localparam bit [1:0] BEAT_READ_LINE = 2'd1;
  localparam bit [1:0] BEAT_WRITE_LINE = 2'd2;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_KEY_LO = 16'h0010;
  localparam bit [15:0] REG_KEY_HI = 16'h0014;
  localparam bit [15:0] REG_BASE_LO = 16'h0018;
  localparam bit [15:0] REG_BASE_HI = 16'h001C;
  localparam bit [15:0] REG_OFFSET0 = 16'h0020;
  localparam bit [15:0] REG_ROOT_INDEX = 16'h0100;
  localparam bit [15:0] REG_ROOT_LO = 16'h0104;
  localparam bit [15:0] REG_ROOT_HI = 16'h0108;

  localparam bit [31:0] ID_VALUE = 32'h4954_4531;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_TREE_LOST = 2;
  localparam int STATUS_REFUSED = 3;
  localparam int STATUS_ABORTED = 4;

  localparam int LEVEL_NODES [4] = '{65536, 8192, 1024, 128};

  // the cipher pipeline's key
  localparam bit [127:0] BENCH_CIPHER_KEY = 128'h2B7E_1516_28AE_D2A6_ABF7_1588_09CF_4F3C;

  // what the tree model knows of a node
  localparam byte NODE_UNKNOWN = 0;
  localparam byte NODE_GOOD = 1;
  localparam byte NODE_BAD = 2;

  // throughput window: a stream of full misses, the first line responses left out
  localparam int MISS_STREAM_SLOTS = 320;
  localparam int REFILL_DELAY_SLOTS = 24;
  localparam int REFILL_SLOTS_IN_FLIGHT = 10;
  localparam int WINDOW_SKIP = 32;
  localparam int WINDOW_MIN_READS = 500;
  localparam int CONTENDED_BOUND_TENTHS = 102;
  localparam int ENGINE_IDS = 16;

  // bounds of the port monitors of every run, each also a plusarg
  localparam int CH_IN_STALL_BOUND = 16;
  localparam int REG_ACK_BOUND = 16;
  localparam int FE_REQ_READY_LOW_BOUND = 0;

  // idle after a refused request: one reg_clk cycle for STATUS to follow
  localparam real IDLE_AFTER_RESPONSE_NS = 10.0;

  // register reads cut by rst_n, and full misses with late pads
  localparam real RESET_READ_STEP_NS = 0.7;
  localparam int LATE_PADS_ROOTS = 50;
  localparam int LATE_PADS_READS = 200;

  // when the channel sends a request's line
  localparam int LINES_EARLY = 0;
  localparam int LINES_LATE = 1;
  localparam int LINES_MIXED = 2;

  // front end, channel and cipher records
  typedef struct {
    bit [1:0] op;
    int line;
    int level;
    int index;
    int line_delay;
    int group;
    int slot;
  } stimulus_t;

  // a slot of the miss stream and what the ports showed of its refill
  typedef struct {
    int pair;
    int s3;
    int target;
    int target_visit;
    int l3_fetches;
    longint l3_last;
    int target_fetches;
    longint target_first;
    longint target_last;
    int settled;
    longint settled_first;
  } stream_slot_t;

  typedef struct {
    bit busy;
    bit taken;
    bit refused;
    stimulus_t stim;
    int serial;
    longint t_desc;
    longint t_first;
    longint t_last;
    int expected;
    int received;
    bit [1:0][63:0] response;
    bit [1:0] check_value;
    int fetches;
  } request_t;

  typedef struct {
    int id;
    bit [1:0] kind;
    int line;
    node_t data;
    bit [55:0] mac;
    longint t_eligible;
    bit after_nodes;
  } line_item_t;

  typedef struct {
    bit write;
    int id;
    int level;
    bit [47:0] address;
  } mreq_t;

  typedef struct {
    int id;
    int level;
    node_t data;
    longint t_ready;
  } node_reply_t;

  typedef struct {
    bit [63:0] pad;
    longint t_ready;
  } pad_item_t;

  // the bench's configurations
  localparam bit [63:0] KEY_FIRST = 64'h4DDF_6AE9_DE6B_A001;
  localparam bit [47:0] BASE_FIRST = 48'h0012_3440_0000;
  localparam bit [63:0] KEY_SECOND = 64'hB263_F681_C53D_BF4B;
  localparam bit [47:0] BASE_SECOND = 48'hFFFF_FFC0_0000;

  // Methods of a class rather than package functions, so that the simulator keeps one copy
  // of each instead of expanding it at every call.
  class ite_ref;

    // GF(2^64), modulus x^64+x^4+x^3+x+1
    static function automatic word_t gf_mul(word_t a, word_t b);
      word_t product = '0;
      word_t shifted = a;
      for (int i = 0; i < 64; i++) begin
        if (b[i]) product ^= shifted;
        shifted = shifted[63] ? ((shifted << 1) ^ 64'h1B) : (shifted << 1);
      end
      return product;
    endfunction

    // sum(w[i] * H^(8-i)) by Horner's rule
    static function automatic word_t hash_words(node_t words, word_t key);
      word_t accumulator = '0;
      for (int i = 0; i < 8; i++)
        accumulator = gf_mul(accumulator ^ words[64*i +: 64], key);
      return accumulator;
    endfunction

    static function automatic word_t hash_counters(counters_t counters, word_t key);
      node_t words = '0;
      for (int i = 0; i < 8; i++)
        words[64*i +: 56] = counters[i];
      return hash_words(words, key);
    endfunction

    // AES-128 (FIPS-197)
    static function automatic bit [7:0] gf8_mul(bit [7:0] a, bit [7:0] b);
      bit [7:0] product = '0;
      for (int i = 0; i < 8; i++) begin
        if (b[i]) product ^= a;
        a = a[7] ? ((a << 1) ^ 8'h1B) : (a << 1);
      end
      return product;
    endfunction

    static function automatic bit [2047:0] make_sbox();
      bit [2047:0] table_bits;
      for (int x = 0; x < 256; x++) begin
        bit [7:0] inverse = 8'h00;
        bit [7:0] value;
        bit [7:0] result;
        if (x != 0) begin
          // x^254 is the multiplicative inverse
          bit [7:0] power = 8'h01;
          for (int e = 0; e < 254; e++)
            power = gf8_mul(power, 8'(x));
          inverse = power;
        end
        value = inverse;
        result = value ^ {value[6:0], value[7]} ^ {value[5:0], value[7:6]}
               ^ {value[4:0], value[7:5]} ^ {value[3:0], value[7:4]} ^ 8'h63;
        table_bits[8*x +: 8] = result;
      end
      return table_bits;
    endfunction

    static bit [2047:0] sbox_table;
    static bit sbox_ready;

    static function automatic bit [7:0] sbox(bit [7:0] x);
      if (!sbox_ready) begin
        sbox_table = make_sbox();
        sbox_ready = 1;
      end
      return sbox_table[8*x +: 8];
    endfunction

    static function automatic bit [31:0] sub_word(bit [31:0] w);
      return {sbox(w[31:24]), sbox(w[23:16]), sbox(w[15:8]), sbox(w[7:0])};
    endfunction

    static function automatic round_keys_t aes_expand(bit [127:0] key);
      round_keys_t keys;
      bit [31:0] w [44];
      bit [7:0] rcon = 8'h01;
      for (int i = 0; i < 4; i++)
        w[i] = key[127 - 32*i -: 32];
      for (int i = 4; i < 44; i++) begin
        bit [31:0] temp = w[i-1];
        if (i % 4 == 0) begin
          temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
          rcon = gf8_mul(rcon, 8'h02);
        end
        w[i] = w[i-4] ^ temp;
      end
      for (int r = 0; r < 11; r++)
        keys[r] = {w[4*r], w[4*r+1], w[4*r+2], w[4*r+3]};
      return keys;
    endfunction

    // byte 0 of the state is bits 127:120
    static function automatic bit [127:0] aes_encrypt(round_keys_t keys, bit [127:0] plain);
      bit [7:0] s [16];
      bit [7:0] t [16];
      bit [127:0] state = plain ^ keys[0];
      for (int i = 0; i < 16; i++)
        s[i] = state[127 - 8*i -: 8];
      for (int round = 1; round <= 10; round++) begin
        for (int i = 0; i < 16; i++)
          s[i] = sbox(s[i]);
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 4; c++)
            t[r + 4*c] = s[r + 4*((c + r) % 4)];
        if (round != 10) begin
          for (int c = 0; c < 4; c++) begin
            bit [7:0] a0 = t[4*c];
            bit [7:0] a1 = t[4*c+1];
            bit [7:0] a2 = t[4*c+2];
            bit [7:0] a3 = t[4*c+3];
            s[4*c]   = gf8_mul(a0, 8'h02) ^ gf8_mul(a1, 8'h03) ^ a2 ^ a3;
            s[4*c+1] = a0 ^ gf8_mul(a1, 8'h02) ^ gf8_mul(a2, 8'h03) ^ a3;
            s[4*c+2] = a0 ^ a1 ^ gf8_mul(a2, 8'h02) ^ gf8_mul(a3, 8'h03);
            s[4*c+3] = gf8_mul(a0, 8'h03) ^ a1 ^ a2 ^ gf8_mul(a3, 8'h02);
          end
        end else begin
          for (int i = 0; i < 16; i++)
            s[i] = t[i];
        end
        for (int i = 0; i < 16; i++)
          s[i] ^= keys[round][127 - 8*i -: 8];
      end
      for (int i = 0; i < 16; i++)
        state[127 - 8*i -: 8] = s[i];
      return state;
    endfunction

    // nonce: type, parent counter, zero, byte address
    static function automatic bit [127:0] make_nonce(bit [7:0] kind, bit [55:0] counter, bit [47:0] address);
      return {kind, counter, 16'h0000, address};
    endfunction

    // node word i: counter in 55:0, MAC bits 7i+6..7i in 62:56, bit 63 zero
    static function automatic node_t pack_node(counters_t counters, bit [55:0] mac);
      node_t node = '0;
      for (int i = 0; i < 8; i++) begin
        node[64*i +: 56] = counters[i];
        node[64*i + 56 +: 7] = mac[7*i +: 7];
      end
      return node;
    endfunction

    static function automatic counters_t node_counters(node_t node);
      counters_t counters;
      for (int i = 0; i < 8; i++)
        counters[i] = node[64*i +: 56];
      return counters;
    endfunction

    static function automatic bit [55:0] node_mac(node_t node);
      bit [55:0] mac;
      for (int i = 0; i < 8; i++)
        mac[7*i +: 7] = node[64*i + 56 +: 7];
      return mac;
    endfunction

    static function automatic string level_name(int level);
      return (level == 4) ? "line" : $sformatf("L%0d", level);
    endfunction

    static function automatic int node_index(int level, int line);
      return line >> (3 * (level + 1));
    endfunction

    static function automatic int node_slot(int level, int line);
      return (line >> (3 * level)) & 7;
    endfunction

    static function automatic int node_key(int level, int index);
      return (level << 16) | index;
    endfunction

  endclass

endpackage
