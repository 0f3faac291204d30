// Self-checking top-level testbench of the integrity-tree engine
`timescale 1ns / 1ps

// The class below takes its delays from the compilation unit, which the four-state simulator
// would otherwise give a precision of 1 ns, rounding the sub-nanosecond drive delays to 0.
timeunit 1ns;
timeprecision 1ps;

// every port of the engine, driven and sampled by the bench
interface ite_tb_if (input logic clk, input logic reg_clk);
  logic rst_n;
  logic reg_rst_n;

  // front end
  logic fe_req_valid;
  logic fe_req_ready;
  logic [63:0] fe_req_desc;
  logic fe_rsp_valid;
  logic fe_rsp_ready;
  logic [63:0] fe_rsp_data;

  // channel
  logic ch_mreq_valid;
  logic ch_mreq_ready;
  logic [63:0] ch_mreq_desc;
  logic ch_in_valid;
  logic ch_in_ready;
  logic [255:0] ch_in_data;
  logic [63:0] ch_in_side;
  logic ch_wb_valid;
  logic ch_wb_ready;
  logic [255:0] ch_wb_data;

  // cipher pipeline
  logic cph_nonce_valid;
  logic [127:0] cph_nonce;
  logic cph_nonce_credit;
  logic cph_pad_valid;
  logic [63:0] cph_pad;
  logic cph_pad_credit;

  // register port
  logic rp_req;
  logic rp_write;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic [31:0] rp_rdata;

  // scan
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
endinterface

import ite_tb_pkg::*;

// The neighbour models, the tree model and the tests. They live in a class because the
// simulator copies a module's tasks into every caller, which made the bench too slow to build.
class ite_bench;

  virtual ite_tb_if vif;

  // run settings
  real period_ns;
  real drive_ns;
  string test_name;
  int unsigned seed;
  int lanes;

  function new(virtual ite_tb_if bench_if);
    vif = bench_if;
  endfunction

  // Reporting and random numbers

  longint cycle;
  int error_count;
  int check_count;

  task finish_fail();
    print_monitor_figures();
    $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $error("testbench checks failed");
    $finish;
  endtask

  function void fail(string message);
    error_count++;
    $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function void note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  bit [31:0] rng_state;

  function int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function int rand_below(int limit);
    if (limit <= 1) return 0;
    return int'(rand32() % limit);
  endfunction

  function bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function bit [63:0] mix64(bit [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Cipher key and reference checks at time 0

  round_keys_t bench_keys;

  function bit [63:0] pad_of(bit [127:0] nonce);
    bit [127:0] cipher = ite_ref::aes_encrypt(bench_keys, nonce);
    return cipher[63:0];
  endfunction

  task reference_self_test();
    round_keys_t keys;
    bit [127:0] cipher;
    node_t words;
    keys = ite_ref::aes_expand(128'h0001_0203_0405_0607_0809_0A0B_0C0D_0E0F);
    cipher = ite_ref::aes_encrypt(keys, 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF);
    if (cipher !== 128'h69C4_E0D8_6A7B_0430_D8CD_B780_70B4_C55A)
      fail($sformatf("AES-128 known answer: got %h", cipher));

    // nonce byte order: type in byte 0 of the state
    cipher = ite_ref::aes_encrypt(keys, 128'h0400_0000_0000_0001_0000_0000_0000_0040);
    if (cipher[63:0] !== 64'hC276_BEED_E387_DCF4)
      fail($sformatf("AES-128 nonce vector: got %h", cipher[63:0]));

    // x^63 * x = x^4+x^3+x+1
    if (ite_ref::gf_mul(64'h8000_0000_0000_0000, 64'h2) !== 64'h1B)
      fail("GF(2^64) reduction");
    words = '0;
    words[64*7 +: 64] = 64'h1;
    if (ite_ref::hash_words(words, 64'h2) !== 64'h2)
      fail("hash of w[7] = 1");
    words = '1;
    if (ite_ref::hash_words(words, 64'hFFFF_FFFF_FFFF_FFFF) !== 64'h9B64_9B64_93B8_B2D0)
      fail("hash of all ones");
    bench_keys = ite_ref::aes_expand(BENCH_CIPHER_KEY);
    check_count += 5;
  endtask

  // Configuration and tree model


  bit [63:0] cfg_key;
  bit [47:0] cfg_base;
  bit [31:0] cfg_offset [4];
  bit [55:0] root [128];
  bit root_touched [128];
  bit model_enable;

  byte node_state [int];
  counters_t node_value [int];

  node_t node_mem [longint];
  bit mem_junk;
  byte init_pending [longint];
  byte init_refused [longint];

  // set by a test while the engine can't be idle, so that initializes are refused
  bit model_busy;

  node_t line_data [int];
  bit [55:0] line_mac [int];

  function bit [47:0] node_address(int level, int index);
    bit [47:0] units = 48'(cfg_offset[level]) + 48'(index);
    return cfg_base + (units << 6);
  endfunction

  function int decode_node(int level, bit [47:0] address);
    bit [47:0] relative = address - cfg_base;
    bit [47:0] units = ((relative >> 6) - 48'(cfg_offset[level])) & 48'h03FF_FFFF_FFFF;
    if (relative[5:0] != 6'd0) return -1;
    if (units >= 48'(LEVEL_NODES[level])) return -1;
    return int'(units);
  endfunction

  function bit [55:0] node_mac_for(int level, bit [47:0] address, bit [55:0] parent,
                                             counters_t counters);
    word_t digest = ite_ref::hash_counters(counters, cfg_key);
    word_t pad = pad_of(ite_ref::make_nonce(8'(level), parent, address));
    return digest[55:0] ^ pad[55:0];
  endfunction

  function node_t sealed_node(int level, bit [47:0] address, bit [55:0] parent,
                                        counters_t counters);
    return ite_ref::pack_node(counters, node_mac_for(level, address, parent, counters));
  endfunction

  function bit node_intact(int level, bit [47:0] address, bit [55:0] parent, node_t node);
    return ite_ref::node_mac(node) == node_mac_for(level, address, parent, ite_ref::node_counters(node));
  endfunction

  function node_t junk_node(bit [47:0] address);
    node_t node;
    for (int i = 0; i < 8; i++)
      node[64*i +: 64] = mix64({16'hA5A5, address} + 64'(i)) & 64'h7FFF_FFFF_FFFF_FFFF;
    return node;
  endfunction

  // a node never written reads as the initialized tree
  function node_t mem_read(int level, bit [47:0] address);
    if (node_mem.exists(longint'(address))) return node_mem[longint'(address)];
    if (mem_junk) return junk_node(address);
    return sealed_node(level, address, 56'd0, '0);
  endfunction

  function void mem_write(bit [47:0] address, node_t node);
    node_mem[longint'(address)] = node;
  endfunction

  function bit [55:0] parent_counter(int level, int index);
    if (level == 3) return root[index];
    return node_value[ite_ref::node_key(level + 1, index >> 3)][index & 7];
  endfunction

  function bit node_check(int level, int index, bit [55:0] parent);
    int key = ite_ref::node_key(level, index);
    if (!node_state.exists(key) || node_state[key] == NODE_UNKNOWN) begin
      bit [47:0] address = node_address(level, index);
      node_t content = mem_read(level, address);
      if (node_intact(level, address, parent, content)) begin
        node_state[key] = NODE_GOOD;
        node_value[key] = ite_ref::node_counters(content);
      end else begin
        node_state[key] = NODE_BAD;
      end
    end
    return node_state[key] == NODE_GOOD;
  endfunction

  function bit path_check(int line, output bit [55:0] counter);
    bit [55:0] parent = root[line >> 12];
    counter = '0;
    for (int level = 3; level >= 0; level--) begin
      int index = ite_ref::node_index(level, line);
      if (!node_check(level, index, parent)) return 0;
      parent = node_value[ite_ref::node_key(level, index)][ite_ref::node_slot(level, line)];
    end
    counter = parent;
    return 1;
  endfunction

  function void path_increment(int line);
    for (int level = 0; level < 4; level++) begin
      int key = ite_ref::node_key(level, ite_ref::node_index(level, line));
      counters_t counters = node_value[key];
      counters[ite_ref::node_slot(level, line)] = counters[ite_ref::node_slot(level, line)] + 56'd1;
      node_value[key] = counters;
    end
    root[line >> 12] = root[line >> 12] + 56'd1;
    root_touched[line >> 12] = 1;
  endfunction

  // cache contents are unknown to the bench, so forget all verdicts after an idle stop
  function void forget_tree();
    node_state.delete();
    node_value.delete();
  endfunction

  function node_t junk_line(int line);
    node_t data;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = mix64({32'h5EED_0000 + 32'(seed), 32'(line)} * 8 + 64'(i));
    return data;
  endfunction

  function bit [55:0] line_mac_for(node_t data, int line, bit [55:0] counter);
    word_t digest = ite_ref::hash_words(data, cfg_key);
    word_t pad = pad_of(ite_ref::make_nonce(8'd4, counter, 48'(line) << 6));
    return digest[55:0] ^ pad[55:0];
  endfunction

  // a line never written reads as stored with a correct MAC
  function void line_fetch(int line, bit path_passed, bit [55:0] counter,
                                     output node_t data, output bit [55:0] mac);
    if (!line_data.exists(line) && path_passed) begin
      line_data[line] = junk_line(line);
      line_mac[line] = line_mac_for(line_data[line], line, counter);
    end
    if (line_data.exists(line)) begin
      data = line_data[line];
      mac = line_mac[line];
    end else begin
      data = junk_line(line);
      mac = '0;
    end
  endfunction

  function void clear_memory();
    node_mem.delete();
    line_data.delete();
    line_mac.delete();
    init_pending.delete();
    init_refused.delete();
    forget_tree();
    for (int r = 0; r < 128; r++) begin
      root[r] = '0;
      root_touched[r] = 0;
    end
  endfunction

  // Run knobs

  int fe_req_gap_pct;
  int fe_rsp_stall_pct;
  int ch_mreq_stall_pct;
  int ch_wb_stall_pct;
  int ch_wb_low_cycles;
  int ch_wb_high_cycles;
  int ch_latency;
  int ch_jitter;
  int ch_l0_extra;
  int ch_in_gap_pct;
  int ch_beat_gap;
  int line_mode;
  int line_late_delay;
  int cph_latency;
  int cph_jitter;
  int cph_credit_delay;
  int max_outstanding;
  int watchdog_cycles;
  int force_id;
  int ch_mreq_allowed;
  bit pad_hold;


  function void default_knobs();
    fe_req_gap_pct = 0;
    fe_rsp_stall_pct = 0;
    ch_mreq_stall_pct = 0;
    ch_wb_stall_pct = 0;
    ch_wb_low_cycles = 0;
    ch_wb_high_cycles = 0;
    ch_latency = 40;
    ch_jitter = 0;
    ch_l0_extra = 0;
    ch_in_gap_pct = 0;
    ch_beat_gap = 0;
    line_mode = LINES_EARLY;
    line_late_delay = 60;
    cph_latency = 12;
    cph_jitter = 0;
    cph_credit_delay = 2;
    max_outstanding = 16;
    watchdog_cycles = 4000;
    force_id = -1;
    ch_mreq_allowed = -1;
    pad_hold = 0;
  endfunction

  function void stress_knobs();
    fe_req_gap_pct = 20;
    fe_rsp_stall_pct = 25;
    ch_mreq_stall_pct = 25;
    ch_wb_stall_pct = 30;
    ch_latency = 20 + rand_below(40);
    ch_jitter = 20;
    ch_in_gap_pct = 15;
    line_mode = LINES_MIXED;
    cph_latency = 4 + rand_below(20);
    cph_jitter = 6;
    cph_credit_delay = 1 + rand_below(8);
  endfunction

  // Sampled outputs (taken at the falling edge, so they hold at the next rising edge)

  logic s_fe_req_ready;
  logic s_fe_rsp_valid;
  logic [63:0] s_fe_rsp_data;
  logic s_ch_mreq_valid;
  logic [63:0] s_ch_mreq_desc;
  logic s_ch_in_ready;
  logic s_ch_wb_valid;
  logic [255:0] s_ch_wb_data;
  logic s_cph_nonce_valid;
  logic [127:0] s_cph_nonce;
  logic s_cph_pad_credit;
  logic s_rst_n;

  task sampler();
    forever begin
    @(negedge vif.clk);
    s_fe_req_ready = vif.fe_req_ready;
    s_fe_rsp_valid = vif.fe_rsp_valid;
    s_fe_rsp_data = vif.fe_rsp_data;
    s_ch_mreq_valid = vif.ch_mreq_valid;
    s_ch_mreq_desc = vif.ch_mreq_desc;
    s_ch_in_ready = vif.ch_in_ready;
    s_ch_wb_valid = vif.ch_wb_valid;
    s_ch_wb_data = vif.ch_wb_data;
    s_cph_nonce_valid = vif.cph_nonce_valid;
    s_cph_nonce = vif.cph_nonce;
    s_cph_pad_credit = vif.cph_pad_credit;
    s_rst_n = vif.rst_n;
    s_rst_low_rises = rst_low_rises;
    end
  endtask

  // rising edges of clk that have seen rst_n low in a row
  int rst_low_rises;
  int s_rst_low_rises;

  task reset_edge_counter();
    forever begin
      @(posedge vif.clk);
      if (vif.rst_n !== 1'b1) rst_low_rises++;
      else rst_low_rises = 0;
    end
  endtask

  // Front end model



  stimulus_t stim_q [$];
  request_t request_table [16];
  request_t done_q [$];
  int present_id;
  int serial_count;
  int outstanding_count;
  longint last_progress;
  longint last_take_cycle;
  int status_count [4];

  // Throughput window. It opens at a line response of the measured group, once the first
  // WINDOW_SKIP reads have completed, in a cycle that ends with every ID held by a read
  // (accepted, or presented on fe_req), and closes when the group's last read is presented.
  // Every cycle of the window must end with all IDs held.

  int window_group;
  int window_completed;
  bit window_completion_seen;
  longint window_open_cycle;
  longint window_close_cycle;
  int window_reads;
  int window_short_cycles;
  longint window_first_short;
  int window_partial_reads;
  string window_first_partial;
  int window_node_nonces;
  int window_line_nonces;

  function void window_start(int group);
    window_group = group;
    window_completed = 0;
    window_completion_seen = 0;
    window_open_cycle = -1;
    window_close_cycle = -1;
    window_reads = 0;
    window_short_cycles = 0;
    window_first_short = -1;
    window_partial_reads = 0;
    window_first_partial = "";
    window_node_nonces = 0;
    window_line_nonces = 0;
  endfunction

  // the line response, a read's last, completes it and frees its ID
  function void window_completion(request_t request);
    window_completed++;
    window_completion_seen = 1;
    if (window_open_cycle < 0 || window_close_cycle >= 0) return;
    window_reads++;
    if (request.stim.op != OP_READ || request.fetches != 4) begin
      if (window_partial_reads == 0)
        window_first_partial = $sformatf("%s with %0d node reads", describe(request), request.fetches);
      window_partial_reads++;
    end
  endfunction

  function void window_step();
    if (window_group == 0) return;
    if (window_open_cycle < 0) begin
      if (window_completion_seen && window_completed >= WINDOW_SKIP && outstanding_count == ENGINE_IDS
          && stim_q.size() > 0) begin
        window_open_cycle = cycle;
      end
    end else if (window_close_cycle < 0) begin
      if (outstanding_count < ENGINE_IDS) begin
        if (window_short_cycles == 0) window_first_short = cycle;
        window_short_cycles++;
      end
      if (stim_q.size() == 0) begin
        window_close_cycle = cycle;
      end
    end
    window_completion_seen = 0;
  endfunction

  // cycles a read, rounded half up to one or two decimals, from exact integers
  function string cycles_per_read(longint cycles, int reads, int decimals);
    longint scale = decimals == 2 ? 100 : 10;
    longint scaled = (2 * scale * cycles + longint'(reads)) / (2 * longint'(reads));
    return decimals == 2 ? $sformatf("%0d.%02d", scaled / scale, scaled % scale)
                         : $sformatf("%0d.%0d", scaled / scale, scaled % scale);
  endfunction

  function stimulus_t make_stim(bit [1:0] op, int line, int group, int line_delay);
    stimulus_t stim;
    stim.op = op;
    stim.line = line;
    stim.level = 0;
    stim.index = 0;
    stim.line_delay = line_delay;
    stim.group = group;
    stim.slot = -1;
    return stim;
  endfunction

  function void issue(bit [1:0] op, int line, int group = 0, int line_delay = -1);
    stim_q.push_back(make_stim(op, line, group, line_delay));
  endfunction

  function void issue_init(int level, int index);
    stimulus_t stim = make_stim(OP_INIT, 0, 0, -1);
    stim.level = level;
    stim.index = index;
    stim_q.push_back(stim);
  endfunction

  function string describe(request_t request);
    if (request.stim.op == OP_INIT)
      return $sformatf("initialize of %s node %0d (#%0d, descriptor at cycle %0d)", ite_ref::level_name(request.stim.level),
                       request.stim.index, request.serial, request.t_desc);
    return $sformatf("%s of line 0x%05h (#%0d, descriptor at cycle %0d)",
                     request.stim.op == OP_WRITE ? "write" : (request.stim.op == OP_READ ? "read" : "reserved"),
                     request.stim.line, request.serial, request.t_desc);
  endfunction

  function bit [63:0] response_word(bit [1:0] kind, bit [1:0] status, int id, bit [55:0] value);
    return {kind, status, 4'(id), value};
  endfunction

  function bit [63:0] request_descriptor(stimulus_t stim, int id);
    if (stim.op == OP_INIT)
      return {stim.op, 4'(id), 39'd0, 1'b0, 2'(stim.level), 16'(stim.index)};
    return {stim.op, 4'(id), 39'd0, 19'(stim.line)};
  endfunction

  // lines waiting for the channel

  line_item_t line_q [$];

  function void queue_line(int id, bit [1:0] kind, int line, node_t data, bit [55:0] mac,
                                     int line_delay);
    line_item_t item;
    int mode = line_mode;
    item.id = id;
    item.kind = kind;
    item.line = line;
    item.data = data;
    item.mac = mac;
    item.after_nodes = 0;
    if (mode == LINES_MIXED) mode = chance(50) ? LINES_EARLY : LINES_LATE;
    if (line_delay >= 0) begin
      item.t_eligible = cycle + line_delay;
    end else if (mode == LINES_EARLY) begin
      item.t_eligible = cycle + rand_below(3);
    end else begin
      item.t_eligible = cycle + line_late_delay + rand_below(20);
      item.after_nodes = 1;
    end
    line_q.push_back(item);
  endfunction

  // Verdicts are taken in descriptor order, the order in which requests whose paths meet
  // take effect.
  function request_t evaluate(request_t request, int id);
    stimulus_t stim = request.stim;
    bit [55:0] counter;
    bit passed;
    node_t data;
    bit [55:0] mac;
    request.received = 0;
    request.check_value = 2'b11;
    request.refused = !model_enable || stim.op == OP_RESERVED;

    if (stim.op == OP_INIT) begin
      bit [47:0] address = node_address(stim.level, stim.index);
      request.expected = 1;
      if (model_enable || model_busy) begin
        request.response[0] = response_word(RSP_INIT, ST_REFUSED, id, '0);
        init_refused[longint'(address)] = 8'(stim.level);
      end else begin
        request.response[0] = response_word(RSP_INIT, ST_PASS, id, '0);
        request.check_value = 2'b00;
        init_pending[longint'(address)] = 8'(stim.level);
        init_refused.delete(longint'(address));
        node_state[ite_ref::node_key(stim.level, stim.index)] = NODE_UNKNOWN;
      end
      return request;
    end

    request.expected = 2;
    if (stim.op == OP_RESERVED) begin
      request.response[0] = response_word(RSP_COUNTER, ST_REFUSED, id, '0);
      request.response[1] = response_word(RSP_LINE, ST_REFUSED, id, '0);
      queue_line(id, BEAT_READ_LINE, stim.line, junk_line(stim.line), '0, stim.line_delay);
      return request;
    end

    if (!model_enable) begin
      if (stim.op == OP_READ) begin
        line_fetch(stim.line, 0, '0, data, mac);
        request.response[0] = response_word(RSP_COUNTER, ST_REFUSED, id, '0);
        request.response[1] = response_word(RSP_LINE, ST_REFUSED, id, '0);
        queue_line(id, BEAT_READ_LINE, stim.line, data, mac, stim.line_delay);
      end else begin
        request.response[0] = response_word(RSP_COUNTER, ST_REFUSED, id, '0);
        request.response[1] = response_word(RSP_TAG, ST_REFUSED, id, '0);
        queue_line(id, BEAT_WRITE_LINE, stim.line, junk_line(stim.line + 7), '0, stim.line_delay);
      end
      return request;
    end

    passed = path_check(stim.line, counter);
    if (stim.op == OP_READ) begin
      line_fetch(stim.line, passed, counter, data, mac);
      if (passed) begin
        request.response[0] = response_word(RSP_COUNTER, ST_PASS, id, counter);
        if (mac == line_mac_for(data, stim.line, counter)) begin
          // a passing line check carries no defined value
          request.response[1] = response_word(RSP_LINE, ST_PASS, id, '0);
          request.check_value[1] = 0;
        end else begin
          request.response[1] = response_word(RSP_LINE, ST_FAIL, id, '0);
        end
      end else begin
        request.response[0] = response_word(RSP_COUNTER, ST_FAIL, id, '0);
        request.response[1] = response_word(RSP_LINE, ST_FAIL, id, '0);
      end
      queue_line(id, BEAT_READ_LINE, stim.line, data, mac, stim.line_delay);
    end else begin
      data = junk_line(stim.line ^ (serial_count << 19));
      if (passed) begin
        path_increment(stim.line);
        counter = counter + 56'd1;
        mac = line_mac_for(data, stim.line, counter);
        line_data[stim.line] = data;
        line_mac[stim.line] = mac;
        request.response[0] = response_word(RSP_COUNTER, ST_PASS, id, counter);
        request.response[1] = response_word(RSP_TAG, ST_PASS, id, mac);
      end else begin
        request.response[0] = response_word(RSP_COUNTER, ST_FAIL, id, '0);
        request.response[1] = response_word(RSP_TAG, ST_FAIL, id, '0);
      end
      queue_line(id, BEAT_WRITE_LINE, stim.line, data, '0, stim.line_delay);
    end
    return request;
  endfunction

  function void take_response(logic [63:0] word);
    int id = int'(word[59:56]);
    bit [63:0] expected;
    bit [63:0] mask;
    last_progress = cycle;
    if ($isunknown(word)) begin
      fail($sformatf("response word has unknown bits: %h", word));
      return;
    end
    if (!request_table[id].busy || !request_table[id].taken
        || request_table[id].received >= request_table[id].expected) begin
      fail($sformatf("unexpected response %h for ID %0d, which has no response due", word, id));
      return;
    end
    expected = request_table[id].response[request_table[id].received];
    mask = request_table[id].check_value[request_table[id].received] ? '1 : 64'hFF00_0000_0000_0000;
    check_count++;
    if ((word & mask) != (expected & mask))
      fail($sformatf("response %0d of %s, ID %0d: expected kind %0d status %0d value %h, got kind %0d status %0d ID %0d value %h",
                     request_table[id].received + 1, describe(request_table[id]), id,
                     expected[63:62], expected[61:60], expected[55:0],
                     word[63:62], word[61:60], word[59:56], word[55:0]));
    status_count[word[61:60]]++;
    if (request_table[id].received == 0) request_table[id].t_first = cycle;
    request_table[id].t_last = cycle;
    request_table[id].received++;
    if (request_table[id].received == request_table[id].expected) begin
      done_q.push_back(request_table[id]);
      if (window_group != 0 && request_table[id].stim.group == window_group) window_completion(request_table[id]);
      request_table[id].busy = 0;
      request_table[id].taken = 0;
      outstanding_count--;
    end
  endfunction

  // A stream takes IDs in rotation, the order in which the dispatch picks waiting requests.
  bit id_rotation;

  function int free_id();
    int candidates [$];
    if (id_rotation) begin
      for (int step = 1; step <= 16; step++)
        if (!request_table[(present_id + step) % 16].busy) return (present_id + step) % 16;
      return -1;
    end
    for (int id = 0; id < 16; id++)
      if (!request_table[id].busy) candidates.push_back(id);
    if (candidates.size() == 0) return -1;
    return candidates[rand_below(candidates.size())];
  endfunction

  function void fe_step();
    stream_top_up();
    if (vif.fe_rsp_ready === 1'b1 && s_fe_rsp_valid === 1'b1) take_response(s_fe_rsp_data);

    if (vif.fe_req_valid === 1'b1 && s_fe_req_ready === 1'b1) begin
      request_table[present_id].taken = 1;
      request_table[present_id].t_desc = cycle;
      last_take_cycle = cycle;
      request_table[present_id] = evaluate(request_table[present_id], present_id);
      vif.fe_req_valid = 0;
      last_progress = cycle;
    end

    if (vif.fe_req_valid !== 1'b1 && stim_q.size() > 0 && outstanding_count < max_outstanding
        && !chance(fe_req_gap_pct)) begin
      int id = force_id < 0 ? free_id() : (request_table[force_id].busy ? -1 : force_id);
      if (id >= 0) begin
        request_t request;
        request.busy = 1;
        request.taken = 0;
        request.stim = stim_q.pop_front();
        request.serial = serial_count++;
        request.expected = 0;
        request.received = 0;
        request.fetches = 0;
        request_table[id] = request;
        present_id = id;
        outstanding_count++;
        vif.fe_req_desc = request_descriptor(request.stim, id);
        vif.fe_req_valid = 1;
      end
    end

    vif.fe_rsp_ready = !chance(fe_rsp_stall_pct);
  endfunction

  function void fe_drop();
    for (int id = 0; id < 16; id++) begin
      request_table[id].busy = 0;
      request_table[id].taken = 0;
    end
    stim_q.delete();
    line_q.delete();
    outstanding_count = 0;
    vif.fe_req_valid = 0;
    vif.fe_rsp_ready = 0;
  endfunction

  // Channel model



  mreq_t mreq_q [$];
  bit [255:0] wb_q [$];
  node_reply_t reply_q [$];
  int reads_pending [16];
  int wb_beats_allowed;
  longint last_reply_ready;
  int node_reads;
  int node_writes;

  bit in_busy;
  bit in_beat;
  bit in_is_node;
  int in_id;
  node_t in_object;
  bit [63:0] in_side;
  int in_stall_cycles;
  int ch_in_stall_max;
  int ch_in_stall_bound;
  bit ch_in_stall_failed;
  int in_gap_left;
  int wb_phase;
  bit [55:0] line_mac_of_object;

  function void apply_node_write(int level, bit [47:0] address, node_t node);
    mem_write(address, node);
    node_writes++;
    // A dirty node holds a counter above 0, so only an initialize writes this content.
    if (init_refused.exists(longint'(address)) && !init_pending.exists(longint'(address))) begin
      int init_level = init_refused[longint'(address)];
      check_count++;
      if (node == sealed_node(init_level, address, 56'd0, '0))
        fail($sformatf("refused initialize of %s node at %h wrote its node", ite_ref::level_name(init_level), address));
    end
    if (init_pending.exists(longint'(address))) begin
      int init_level = init_pending[longint'(address)];
      node_t expected = sealed_node(init_level, address, 56'd0, '0);
      check_count++;
      if (node != expected)
        fail($sformatf("initialize of %s node at %h wrote %h, expected %h", ite_ref::level_name(init_level),
                       address, node, expected));
      init_pending.delete(longint'(address));
    end
  endfunction

  function void accept_mreq(logic [63:0] desc);
    mreq_t request;
    int index;
    request.write = desc[63];
    request.id = int'(desc[62:59]);
    request.level = int'(desc[58:57]);
    request.address = desc[47:0];
    if ($isunknown(desc)) begin
      fail($sformatf("ch_mreq descriptor has unknown bits: %h", desc));
      return;
    end
    if (desc[56:48] != 9'd0 || desc[5:0] != 6'd0)
      fail($sformatf("ch_mreq descriptor %h: reserved bits set or address not 64-byte aligned", desc));
    index = decode_node(request.level, request.address);
    if (index < 0)
      fail($sformatf("ch_mreq %s of %s address %h is not a node of that level", request.write ? "write" : "read",
                     ite_ref::level_name(request.level), request.address));
    if (request.write) begin
      if (request.id != 0) fail($sformatf("ch_mreq write descriptor %h carries an ID", desc));
      wb_beats_allowed += 2;
    end else begin
      request_t owner = request_table[request.id];
      node_reads++;
      reads_pending[request.id]++;
      if (!owner.busy || !owner.taken)
        fail($sformatf("ch_mreq read of %s node %0d for ID %0d, which has no request outstanding",
                       ite_ref::level_name(request.level), index, request.id));
      else if (owner.stim.op == OP_INIT || owner.refused)
        fail($sformatf("ch_mreq read of %s node %0d for ID %0d, whose request fetches nothing: %s",
                       ite_ref::level_name(request.level), index, request.id, describe(owner)));
      else if (index >= 0 && index != ite_ref::node_index(request.level, owner.stim.line))
        fail($sformatf("ch_mreq read of %s node %0d for ID %0d is not on the path of its %s",
                       ite_ref::level_name(request.level), index, request.id, describe(owner)));
      if (owner.busy && owner.taken) begin
        request_table[request.id].fetches++;
        stream_fetch(request_table[request.id], request.level);
      end
    end
    mreq_q.push_back(request);
  endfunction

  function bit line_ready(line_item_t item);
    if (item.t_eligible > cycle) return 0;
    if (item.after_nodes && reads_pending[item.id] > 0) return 0;
    return 1;
  endfunction

  function void present_second_beat();
    vif.ch_in_valid = 1;
    vif.ch_in_data = in_object[511:256];
    vif.ch_in_side = {in_side[63:58], 1'b1, in_side[56:0]};
    if (!in_is_node && in_side[63:62] == BEAT_READ_LINE)
      vif.ch_in_side[55:0] = line_mac_of_object;
  endfunction

  function void ch_step();
    if (vif.ch_mreq_ready === 1'b1 && s_ch_mreq_valid === 1'b1) begin
      accept_mreq(s_ch_mreq_desc);
      if (ch_mreq_allowed > 0) ch_mreq_allowed--;
    end

    if (vif.ch_wb_ready === 1'b1 && s_ch_wb_valid === 1'b1) begin
      if (wb_beats_allowed <= 0) begin
        fail("ch_wb beat without a node write descriptor on ch_mreq");
      end else begin
        wb_beats_allowed--;
        for (int i = 0; i < 4; i++)
          if (s_ch_wb_data[64*i + 63] !== 1'b0)
            fail($sformatf("ch_wb word %0d has bit 63 set: %h", i, s_ch_wb_data[64*i +: 64]));
        wb_q.push_back(s_ch_wb_data);
      end
    end

    // serve requests in their transfer order
    while (mreq_q.size() > 0) begin
      mreq_t head = mreq_q[0];
      if (head.write) begin
        if (wb_q.size() < 2) break;
        apply_node_write(head.level, head.address, {wb_q[1], wb_q[0]});
        void'(wb_q.pop_front());
        void'(wb_q.pop_front());
      end else begin
        node_reply_t reply;
        longint ready_at = cycle + ch_latency + rand_below(ch_jitter + 1) + (head.level == 0 ? ch_l0_extra : 0);
        reply.id = head.id;
        reply.level = head.level;
        reply.data = mem_read(head.level, head.address);
        reply.t_ready = (ready_at > last_reply_ready) ? ready_at : last_reply_ready;
        last_reply_ready = reply.t_ready;
        reply_q.push_back(reply);
      end
      void'(mreq_q.pop_front());
    end

    // ch_in: two consecutive beats per object
    if (vif.ch_in_valid === 1'b1 && s_ch_in_ready === 1'b1) begin
      in_stall_cycles = 0;
      if (!in_beat) begin
        in_beat = 1;
        in_gap_left = ch_beat_gap;
        if (in_gap_left > 0) vif.ch_in_valid = 0;
        else present_second_beat();
      end else begin
        in_busy = 0;
        in_beat = 0;
        vif.ch_in_valid = 0;
        if (in_is_node) begin
          reads_pending[in_id]--;
          if (reads_pending[in_id] == 0 && request_table[in_id].busy && request_table[in_id].taken)
            stream_settled(request_table[in_id]);
        end
      end
    end else if (vif.ch_in_valid === 1'b1) begin
      in_stall_cycles++;
      if (in_stall_cycles == 100)
        fail("ch_in_ready low for 100 cycles with a beat waiting");
      if (in_stall_cycles > ch_in_stall_max) ch_in_stall_max = in_stall_cycles;
      if (in_stall_cycles > ch_in_stall_bound && !ch_in_stall_failed) begin
        ch_in_stall_failed = 1;
        fail($sformatf("ch_in_ready low for %0d cycles with a beat waiting, above the bound of %0d",
                       in_stall_cycles, ch_in_stall_bound));
      end
    end else if (in_busy && in_beat) begin
      // beat 1 held back: the two beats stay consecutive transfers with idle cycles between
      in_gap_left--;
      if (in_gap_left <= 0) present_second_beat();
    end

    if (!in_busy && !chance(ch_in_gap_pct)) begin
      bit node_available = reply_q.size() > 0 && reply_q[0].t_ready <= cycle;
      int line_index = -1;
      bit take_line;
      foreach (line_q[i])
        if (line_index < 0 && line_ready(line_q[i])) line_index = i;
      if (node_available && line_index >= 0)
        take_line = (line_mode == LINES_EARLY) ? 1 : (line_mode == LINES_LATE ? 0 : chance(50));
      else
        take_line = line_index >= 0;
      if (take_line) begin
        line_item_t item = line_q[line_index];
        line_q.delete(line_index);
        in_busy = 1;
        in_is_node = 0;
        in_id = item.id;
        in_object = item.data;
        in_side = {item.kind, 4'(item.id), 1'b0, 1'b0, 56'd0};
        line_mac_of_object = item.mac;
      end else if (node_available) begin
        node_reply_t reply = reply_q.pop_front();
        in_busy = 1;
        in_is_node = 1;
        in_id = reply.id;
        in_object = reply.data;
        in_side = {BEAT_NODE, 4'(reply.id), 1'b0, 1'b0, 54'd0, 2'(reply.level)};
      end
      if (in_busy) begin
        in_beat = 0;
        vif.ch_in_valid = 1;
        vif.ch_in_data = in_object[255:0];
        vif.ch_in_side = in_side;
      end
    end

    vif.ch_mreq_ready = !chance(ch_mreq_stall_pct) && ch_mreq_allowed != 0;
    if (ch_wb_low_cycles > 0) begin
      wb_phase = (wb_phase + 1) % (ch_wb_low_cycles + ch_wb_high_cycles);
      vif.ch_wb_ready = wb_phase >= ch_wb_low_cycles;
    end else begin
      vif.ch_wb_ready = !chance(ch_wb_stall_pct);
    end
  endfunction

  function void ch_drop();
    mreq_q.delete();
    wb_q.delete();
    reply_q.delete();
    for (int id = 0; id < 16; id++) reads_pending[id] = 0;
    wb_beats_allowed = 0;
    last_reply_ready = 0;
    in_busy = 0;
    in_beat = 0;
    in_stall_cycles = 0;
    in_gap_left = 0;
    vif.ch_in_valid = 0;
    vif.ch_mreq_ready = 0;
    vif.ch_wb_ready = 0;
  endfunction

  function bit channel_empty();
    return mreq_q.size() == 0 && wb_q.size() == 0 && reply_q.size() == 0 && !in_busy && line_q.size() == 0;
  endfunction

  // Cipher pipeline model


  pad_item_t pad_q [$];
  longint credit_q [$];
  int engine_nonce_credits;
  int pad_credits;
  longint last_pad_ready;
  longint last_credit_time;
  int nonce_count;

  function void check_nonce(logic [127:0] nonce);
    bit [7:0] kind = nonce[127:120];
    if ($isunknown(nonce)) begin
      fail($sformatf("nonce has unknown bits: %h", nonce));
      return;
    end
    if (kind > 8'd4 || nonce[63:48] != 16'd0)
      fail($sformatf("nonce %h: bad type or nonzero bits 63:48", nonce));
    else if (kind < 8'd4 && decode_node(int'(kind), nonce[47:0]) < 0)
      fail($sformatf("nonce %h: address is not an %s node", nonce, ite_ref::level_name(int'(kind))));
    else if (kind == 8'd4 && nonce[47:25] != 23'd0)
      fail($sformatf("nonce %h: line address outside the region", nonce));
  endfunction

  function void cph_step();
    if (s_cph_nonce_valid === 1'b1) begin
      pad_item_t item;
      longint ready_at = cycle + cph_latency + rand_below(cph_jitter + 1);
      longint credit_at = cycle + cph_credit_delay;
      nonce_count++;
      if (window_group != 0 && window_open_cycle >= 0 && window_close_cycle < 0) begin
        if (s_cph_nonce[127:120] == 8'd4) window_line_nonces++;
        else window_node_nonces++;
      end
      if (engine_nonce_credits <= 0)
        fail("cph_nonce_valid with no nonce credit left");
      engine_nonce_credits--;
      check_nonce(s_cph_nonce);
      item.pad = pad_of(s_cph_nonce);
      item.t_ready = (ready_at > last_pad_ready) ? ready_at : last_pad_ready + 1;
      last_pad_ready = item.t_ready;
      pad_q.push_back(item);
      credit_q.push_back((credit_at > last_credit_time) ? credit_at : last_credit_time + 1);
      last_credit_time = credit_q[$];
    end
    // a credit driven in the last step was counted by the engine at this edge
    if (vif.cph_nonce_credit === 1'b1) engine_nonce_credits++;

    if (s_cph_pad_credit === 1'b1) begin
      pad_credits++;
      if (pad_credits > 16) fail("cph_pad_credit returned with no pad outstanding");
    end

    vif.cph_pad_valid = 0;
    if (pad_q.size() > 0 && pad_q[0].t_ready <= cycle && pad_credits > 0 && !pad_hold) begin
      pad_item_t item = pad_q.pop_front();
      vif.cph_pad_valid = 1;
      vif.cph_pad = item.pad;
      pad_credits--;
    end

    vif.cph_nonce_credit = 0;
    if (credit_q.size() > 0 && credit_q[0] <= cycle) begin
      void'(credit_q.pop_front());
      vif.cph_nonce_credit = 1;
    end
  endfunction

  function void cph_drop();
    pad_q.delete();
    credit_q.delete();
    engine_nonce_credits = 16;
    pad_credits = 16;
    last_pad_ready = 0;
    last_credit_time = 0;
    vif.cph_pad_valid = 0;
    vif.cph_nonce_credit = 0;
  endfunction

  // Port monitors

  int rst_low_edges;
  longint rst_release_cycle;
  bit rst_seen_low;
  bit prev_rsp_pending;
  logic [63:0] prev_rsp_data;
  bit prev_mreq_pending;
  logic [63:0] prev_mreq_desc;
  bit prev_wb_pending;
  logic [255:0] prev_wb_data;
  bit fe_ready_up;
  int fe_ready_low_cycles;
  int fe_ready_low_bound;
  bit fe_ready_failed;

  function void monitor_step();
    bit quiet_due;
    if (s_rst_n !== 1'b1) begin
      rst_low_edges++;
      rst_seen_low = 1;
    end else if (rst_low_edges > 0) begin
      rst_low_edges = 0;
      rst_release_cycle = cycle;
    end

    // fe_req_ready, once up after a reset, stays up until rst_n falls again
    if (s_rst_n !== 1'b1) begin
      fe_ready_up = 0;
    end else if (s_fe_req_ready === 1'b1) begin
      fe_ready_up = 1;
    end else if (fe_ready_up) begin
      fe_ready_low_cycles++;
      if (fe_ready_low_cycles > fe_ready_low_bound && !fe_ready_failed) begin
        fe_ready_failed = 1;
        fail($sformatf("fe_req_ready fell without rst_n (%0d cycles low in the run, bound %0d): %b",
                       fe_ready_low_cycles, fe_ready_low_bound, s_fe_req_ready));
      end
    end

    // Outputs must be 0 from the third rising edge of clk that sees rst_n low, and until the tag
    // walk has ended, 64 cycles after the release at the least.
    quiet_due = (s_rst_n !== 1'b1 && s_rst_low_rises >= 3) || (s_rst_n === 1'b1 && rst_seen_low && cycle - rst_release_cycle <= 64);
    if (quiet_due) begin
      if (s_fe_req_ready !== 1'b0 || s_fe_rsp_valid !== 1'b0 || s_ch_in_ready !== 1'b0
          || s_ch_mreq_valid !== 1'b0 || s_ch_wb_valid !== 1'b0 || s_cph_nonce_valid !== 1'b0
          || s_cph_pad_credit !== 1'b0)
        fail($sformatf("port active %s rst_n (edge %0d): fe_req_ready %b fe_rsp_valid %b ch_in_ready %b ch_mreq_valid %b ch_wb_valid %b cph_nonce_valid %b cph_pad_credit %b",
                       s_rst_n ? "in the tag walk after" : "during", s_rst_n ? cycle - rst_release_cycle : s_rst_low_rises,
                       s_fe_req_ready, s_fe_rsp_valid, s_ch_in_ready, s_ch_mreq_valid, s_ch_wb_valid,
                       s_cph_nonce_valid, s_cph_pad_credit));
      check_count++;
    end

    if (vif.rst_n && rst_seen_low) begin
      if ($isunknown({s_fe_req_ready, s_fe_rsp_valid, s_ch_in_ready, s_ch_mreq_valid, s_ch_wb_valid,
                      s_cph_nonce_valid, s_cph_pad_credit}))
        fail("a control output of the engine is unknown after reset");

      // a sender keeps valid and payload until the transfer
      if (prev_rsp_pending && (s_fe_rsp_valid !== 1'b1 || s_fe_rsp_data !== prev_rsp_data))
        fail("fe_rsp_valid or fe_rsp_data changed before the transfer");
      if (prev_mreq_pending && (s_ch_mreq_valid !== 1'b1 || s_ch_mreq_desc !== prev_mreq_desc))
        fail("ch_mreq_valid or ch_mreq_desc changed before the transfer");
      if (prev_wb_pending && (s_ch_wb_valid !== 1'b1 || s_ch_wb_data !== prev_wb_data))
        fail("ch_wb_valid or ch_wb_data changed before the transfer");
    end
    prev_rsp_pending = vif.rst_n && s_fe_rsp_valid === 1'b1 && vif.fe_rsp_ready !== 1'b1;
    prev_rsp_data = s_fe_rsp_data;
    prev_mreq_pending = vif.rst_n && s_ch_mreq_valid === 1'b1 && vif.ch_mreq_ready !== 1'b1;
    prev_mreq_desc = s_ch_mreq_desc;
    prev_wb_pending = vif.rst_n && s_ch_wb_valid === 1'b1 && vif.ch_wb_ready !== 1'b1;
    prev_wb_data = s_ch_wb_data;
  endfunction

  function bit work_pending();
    return outstanding_count > 0 || stim_q.size() > 0 || (stream_group != 0 && stream_next < stream_slots);
  endfunction

  // every neighbour acts once a cycle, shortly after the rising edge
  task core_loop();
    cycle = 0;
    wait (drive_ns > 0.0);
    forever begin
      @(posedge vif.clk);
      #(drive_ns);
      cycle++;
      monitor_step();
      if (!vif.rst_n) begin
        fe_drop();
        ch_drop();
        cph_drop();
      end else begin
        fe_step();
        window_step();
        ch_step();
        cph_step();
      end
      if (!work_pending()) last_progress = cycle;
      if (cycle - last_progress > watchdog_cycles) begin
        fail($sformatf("watchdog: no front-end transfer for %0d cycles with %0d requests outstanding and %0d queued",
                       watchdog_cycles, outstanding_count, stim_q.size()));
        for (int id = 0; id < 16; id++)
          if (request_table[id].busy)
            $display("  waiting: ID %0d %s, %0d of %0d responses", id, describe(request_table[id]),
                     request_table[id].received, request_table[id].expected);
        finish_fail();
      end
      if (error_count >= 20) finish_fail();
    end
  endtask

  // Register host

  bit reg_busy;
  longint reg_accesses;
  real last_ack_time;
  real rst_release_time;
  bit reg_ack_seen_prev;
  longint ack_high_samples;

  // four-phase protocol monitor
  // a reset may drop an access in flight, so the handshake is judged only well clear of one
  task reg_monitor();
    real holdoff = 200.0;
    forever begin
      @(negedge vif.reg_clk);
      if (vif.reg_rst_n !== 1'b1 || vif.rst_n !== 1'b1) holdoff = $realtime + 200.0;
      if ($realtime > holdoff) begin
        if ($isunknown(vif.rp_ack)) fail("rp_ack is unknown");
        if (vif.rp_ack === 1'b1 && !reg_ack_seen_prev && vif.rp_req !== 1'b1)
          fail("rp_ack rose with rp_req low");
        if (vif.rp_ack !== 1'b1 && reg_ack_seen_prev && vif.rp_req === 1'b1)
          fail("rp_ack fell while rp_req was still high");
      end
      reg_ack_seen_prev = vif.rp_ack === 1'b1;
      if (reg_ack_seen_prev) ack_high_samples++;
    end
  endtask

  // reg_clk cycles from rp_req rising to rp_ack rising, sampled as the protocol monitor samples.
  // An access during which either reset was low is left out.
  int reg_ack_wait;
  int reg_ack_phase;
  int reg_ack_max;
  int reg_ack_bound;
  bit reg_ack_failed;

  task reg_ack_timer();
    forever begin
      @(negedge vif.reg_clk);
      if (vif.rp_req !== 1'b1) begin
        reg_ack_phase = 0;
      end else if (vif.rst_n !== 1'b1 || vif.reg_rst_n !== 1'b1) begin
        reg_ack_phase = 2;
      end else if (reg_ack_phase == 0) begin
        // an acknowledge already high belongs to an access that a reset cut
        reg_ack_phase = vif.rp_ack === 1'b1 ? 2 : 1;
        reg_ack_wait = 1;
      end else if (reg_ack_phase == 1) begin
        if (vif.rp_ack === 1'b1) begin
          reg_ack_phase = 2;
          if (reg_ack_wait > reg_ack_max) reg_ack_max = reg_ack_wait;
          if (reg_ack_wait > reg_ack_bound && !reg_ack_failed) begin
            reg_ack_failed = 1;
            fail($sformatf("rp_ack rose %0d reg_clk cycles after rp_req, above the bound of %0d (access to 0x%04h)",
                           reg_ack_wait, reg_ack_bound, vif.rp_addr));
          end
        end else begin
          reg_ack_wait++;
        end
      end
    end
  endtask

  // at_once raises the request in the current reg_clk cycle instead of after the next edge
  task reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                  output bit [31:0] rdata, input bit at_once = 0);
    int waited;
    while (reg_busy) @(posedge vif.reg_clk);
    reg_busy = 1;
    if (!at_once) begin
      @(posedge vif.reg_clk);
      #1.0;
    end
    vif.rp_write = write;
    vif.rp_addr = address;
    vif.rp_wdata = wdata;
    vif.rp_req = 1;
    waited = 0;
    do begin
      @(negedge vif.reg_clk);
      waited++;
    end while (vif.rp_ack !== 1'b1 && waited < 4000);
    if (vif.rp_ack !== 1'b1) begin
      fail($sformatf("register %s of 0x%04h: no rp_ack after %0d reg_clk cycles", write ? "write" : "read",
                     address, waited));
      finish_fail();
    end
    rdata = vif.rp_rdata;
    last_ack_time = $realtime;

    // hold the request a little at times, so that an early fall of rp_ack shows
    repeat (rand_below(4) == 0 ? 2 : 0) begin
      @(negedge vif.reg_clk);
      if (vif.rp_ack !== 1'b1 && vif.rst_n === 1'b1 && vif.reg_rst_n === 1'b1)
        fail($sformatf("register access to 0x%04h: rp_ack fell with rp_req high", address));
    end
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_req = 0;
    waited = 0;
    do begin
      @(negedge vif.reg_clk);
      waited++;
    end while (vif.rp_ack !== 1'b0 && waited < 4000);
    if (vif.rp_ack !== 1'b0) begin
      fail($sformatf("register access to 0x%04h: rp_ack stays high after rp_req fell", address));
      finish_fail();
    end
    reg_accesses++;
    reg_busy = 0;
  endtask

  task reg_write(input bit [15:0] address, input bit [31:0] wdata);
    bit [31:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task reg_read(input bit [15:0] address, output bit [31:0] rdata, input bit at_once = 0);
    reg_access(0, address, 32'd0, rdata, at_once);
    if ($isunknown(rdata)) fail($sformatf("register 0x%04h reads unknown bits %h", address, rdata));
  endtask

  task reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what, input bit at_once = 0);
    bit [31:0] value;
    reg_read(address, value, at_once);
    check_count++;
    if (value !== expected)
      fail($sformatf("register 0x%04h (%s): expected %h, read %h", address, what, expected, value));
  endtask

  task read_status(output bit [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[31:5] != 0) fail($sformatf("STATUS reserved bits set: %h", status));
  endtask

  task wait_status(input int bit_index, input bit value, input int limit, input string what);
    bit [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[bit_index] !== value && polls < limit);
    if (status[bit_index] !== value) begin
      fail($sformatf("STATUS bit %0d did not become %0d (%s) after %0d reads: %h", bit_index, value, what,
                     polls, status));
      finish_fail();
    end
  endtask

  task expect_status(input int bit_index, input bit value, input string what);
    bit [31:0] status;
    read_status(status);
    check_count++;
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d is %b, expected %0d (%s); STATUS %h", bit_index, status[bit_index],
                     value, what, status));
  endtask

  task write_key(bit [63:0] key);
    reg_write(REG_KEY_LO, key[31:0]);
    reg_write(REG_KEY_HI, key[63:32]);
  endtask

  task write_base(bit [47:0] base);
    reg_write(REG_BASE_LO, {base[31:6], 6'd0});
    reg_write(REG_BASE_HI, {16'd0, base[47:32]});
  endtask

  task write_root(int index, bit [55:0] value);
    reg_write(REG_ROOT_INDEX, 32'(index));
    reg_write(REG_ROOT_LO, value[31:0]);
    reg_write(REG_ROOT_HI, {8'd0, value[55:32]});
  endtask

  task read_root(int index, output bit [55:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_ROOT_INDEX, 32'(index));
    reg_read(REG_ROOT_LO, low);
    reg_read(REG_ROOT_HI, high);
    if (high[31:24] != 0) fail($sformatf("ROOT_HI reserved bits set: %h", high));
    value = {high[23:0], low};
  endtask

  task check_roots(input string when);
    bit [55:0] value;
    for (int r = 0; r < 128; r++)
      if (root_touched[r]) begin
        read_root(r, value);
        check_count++;
        if (value !== root[r])
          fail($sformatf("root counter %0d %s: expected %h, read %h", r, when, root[r], value));
      end
  endtask

  // Bring-up and control


  task write_config();
    write_key(cfg_key);
    write_base(cfg_base);
    for (int k = 0; k < 4; k++)
      reg_write(REG_OFFSET0 + 16'(4 * k), cfg_offset[k]);
  endtask

  // roots of the initialized tree are zero: one shadow write serves every index
  task write_zero_roots(input int count = 128);
    reg_write(REG_ROOT_LO, 32'd0);
    for (int r = 0; r < count; r++) begin
      reg_write(REG_ROOT_INDEX, 32'(r));
      reg_write(REG_ROOT_HI, 32'd0);
      root[r] = '0;
    end
  endtask

  task set_enable(bit value);
    reg_write(REG_CONTROL, {31'd0, value});
    model_enable = value;
  endtask

  // root_count limits the roots written to those that the run's traffic uses
  task bring_up(input bit enable, input bit expect_tree_lost, input int root_count = 128);
    wait_status(STATUS_READY, 1, 2000, "ready after rst_n");
    expect_status(STATUS_TREE_LOST, expect_tree_lost, "tree_lost after rst_n");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'd0, "CONTROL after rst_n");
    write_config();
    write_zero_roots(root_count);
    expect_status(STATUS_REFUSED, 0, "no commit refused at bring-up");
    if (enable) begin
      set_enable(1);
      expect_status(STATUS_TREE_LOST, 0, "tree_lost cleared by enable");
    end
  endtask

  task wait_cycles(int count);
    repeat (count) @(posedge vif.clk);
  endtask

  task wait_quiet();
    while (work_pending() || line_q.size() > 0) @(posedge vif.clk);
    wait_cycles(4);
  endtask

  task check_memory_image(input string when);
    int checked = 0;
    foreach (node_state[key]) begin
      if (node_state[key] == NODE_GOOD) begin
        int level = key >> 16;
        int index = key & 16'hFFFF;
        bit [47:0] address = node_address(level, index);
        node_t expected = sealed_node(level, address, parent_counter(level, index), node_value[key]);
        node_t actual = mem_read(level, address);
        node_t mask = '1;
        for (int i = 0; i < 8; i++) mask[64*i + 63] = 0;
        checked++;
        if ((actual & mask) != (expected & mask))
          fail($sformatf("memory image %s: %s node %0d at %h holds %h, the model %h", when, ite_ref::level_name(level),
                         index, address, actual, expected));
      end
    end
    check_count += checked;
    if (init_pending.size() != 0)
      fail($sformatf("memory image %s: %0d initialize writes never arrived", when, init_pending.size()));
    note($sformatf("memory image %s: %0d nodes match the model", when, checked));
  endtask

  // after an idle stop the cache holds nothing and memory is the whole tree
  task stop_idle(input string when);
    wait_quiet();
    set_enable(0);
    wait_status(STATUS_IDLE, 1, 4000, "idle after enable = 0");
    wait_cycles(8);
    if (!channel_empty()) fail("channel still busy while the engine reports idle");
    check_memory_image(when);
  endtask

  task restart();
    set_enable(1);
  endtask

  task pulse_core_reset(real low_ns);
    vif.rst_n = 0;
    #(low_ns);
    vif.rst_n = 1;
    rst_release_time = $realtime;
  endtask

  function void print_monitor_figures();
    $display("FIGURE ch_in_stall_cycles %0d", ch_in_stall_max);
    $display("FIGURE reg_ack_cycles %0d", reg_ack_max);
    $display("FIGURE fe_req_ready_low_cycles %0d", fe_ready_low_cycles);
  endfunction

  // gate-level runs fill every variable that is not set here at random
  function void clear_counters();
    cycle = 0;
    serial_count = 0;
    present_id = 0;
    last_progress = 0;
    last_take_cycle = 0;
    for (int i = 0; i < 4; i++) status_count[i] = 0;
    node_reads = 0;
    node_writes = 0;
    nonce_count = 0;
    wb_phase = 0;
    rst_low_edges = 0;
    rst_low_rises = 0;
    s_rst_low_rises = 0;
    rst_seen_low = 0;
    rst_release_cycle = 0;
    prev_rsp_pending = 0;
    prev_mreq_pending = 0;
    prev_wb_pending = 0;
    reg_busy = 0;
    reg_accesses = 0;
    reg_ack_seen_prev = 0;
    ack_high_samples = 0;
    last_ack_time = 0.0;
    rst_release_time = 0.0;
    line_mac_of_object = '0;
    window_group = 0;
    id_rotation = 0;
    stream_group = 0;
    stream_slots = 0;
    stream_next = 0;
    ch_in_stall_max = 0;
    ch_in_stall_failed = 0;
    in_stall_cycles = 0;
    fe_ready_up = 0;
    fe_ready_low_cycles = 0;
    fe_ready_failed = 0;
    reg_ack_phase = 0;
    reg_ack_wait = 0;
    reg_ack_max = 0;
    reg_ack_failed = 0;
    model_busy = 0;
  endfunction

  function void init_signals();
    vif.fe_req_valid = 0;
    vif.fe_req_desc = '0;
    vif.fe_rsp_ready = 0;
    vif.ch_mreq_ready = 0;
    vif.ch_in_valid = 0;
    vif.ch_in_data = '0;
    vif.ch_in_side = '0;
    vif.ch_wb_ready = 0;
    vif.cph_nonce_credit = 0;
    vif.cph_pad_valid = 0;
    vif.cph_pad = '0;
    vif.rp_req = 0;
    vif.rp_write = 0;
    vif.rp_addr = '0;
    vif.rp_wdata = '0;
    vif.scan_en = 0;
    vif.scan_in = '0;
  endfunction

  function void default_config();
    cfg_key = KEY_FIRST;
    cfg_base = BASE_FIRST;
    cfg_offset[3] = 32'd0;
    cfg_offset[2] = 32'd128;
    cfg_offset[1] = 32'd1152;
    cfg_offset[0] = 32'd9344;
    model_enable = 0;
  endfunction

  // line index from its root index and the four slots below it
  function int line_of(int r, int s3, int s2, int s1, int s0);
    return (r << 12) | (s3 << 9) | (s2 << 6) | (s1 << 3) | s0;
  endfunction

  function int ceil_div(longint numerator, longint denominator);
    return int'((numerator + denominator - 1) / denominator);
  endfunction

  // steady-state cycles per request of a group, from the spacing of their last responses
  function int group_cycles(int group, int skip);
    longint times [$];
    foreach (done_q[i])
      if (done_q[i].stim.group == group) times.push_back(done_q[i].t_last);
    times.sort();
    if (times.size() < 2 * skip + 2) return -1;
    return ceil_div(times[times.size() - 1 - skip] - times[skip], times.size() - 1 - 2 * skip);
  endfunction

  function int group_max_first_latency(int group);
    int worst = -1;
    foreach (done_q[i])
      if (done_q[i].stim.group == group && int'(done_q[i].t_first - done_q[i].t_desc) > worst)
        worst = int'(done_q[i].t_first - done_q[i].t_desc);
    return worst;
  endfunction

  // Test helpers


  function node_t flip_bit(node_t node, int bit_index);
    node[bit_index] = ~node[bit_index];
    return node;
  endfunction

  // only nodes that can't be cached are tampered with: fresh ones, or any after an idle stop
  function void tamper_node(int level, int index, node_t content);
    mem_write(node_address(level, index), content);
    node_state[ite_ref::node_key(level, index)] = NODE_UNKNOWN;
  endfunction

  function node_t node_of_line(int level, int line);
    return mem_read(level, node_address(level, ite_ref::node_index(level, line)));
  endfunction

  function void random_traffic(int count, int lines [$], int write_percent, int group = 0);
    for (int i = 0; i < count; i++)
      issue(chance(write_percent) ? OP_WRITE : OP_READ, lines[rand_below(lines.size())], group);
  endfunction

  task expect_refused_commit(input string what);
    expect_status(STATUS_REFUSED, 1, {what, " refused"});
    reg_write(REG_STATUS, 32'd1 << STATUS_REFUSED);
    expect_status(STATUS_REFUSED, 0, "refused cleared by writing 1");
  endtask

  task count_fetches(input int line, input string what);
    int reads_before = node_reads;
    issue(OP_READ, line);
    wait_quiet();
    note($sformatf("%s: read of line 0x%05h took %0d node reads", what, line, node_reads - reads_before));
  endtask

  // full misses on distinct L3 nodes, all counter indices 0, with the cache emptied first
  task worst_pass(input int group, input int variant);
    for (int m = 0; m < 128; m++)
      issue(OP_READ, line_of((m * 37 + variant * 11) % 128, 0, 0, 0, 0), group);
    wait_quiet();
  endtask

  // +test=directed

  task test_directed();
    int a;
    int b;
    int c;
    int d;
    int lines [$];
    bring_up(1, 1);
    reg_expect(REG_CONTROL, 32'd1, "CONTROL after enable");
    expect_status(STATUS_IDLE, 0, "not idle while enabled");

    // register map details
    for (int k = 0; k < 4; k++)
      reg_expect(REG_OFFSET0 + 16'(4 * k), cfg_offset[k], "LEVEL_OFFSET read back");
    reg_write(16'h0200, 32'h1234_5678);
    reg_expect(16'h0200, 32'd0, "unlisted address");
    reg_write(REG_ROOT_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_ROOT_INDEX, 32'h7F, "ROOT_INDEX reserved bits");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'd1, "CONTROL reserved bits");
    reg_write(REG_STATUS, 32'h0000_0007);
    expect_status(STATUS_READY, 1, "ready is not cleared by a write");
    expect_status(STATUS_TREE_LOST, 0, "tree_lost is not set by a write");
    reg_expect(REG_ID, ID_VALUE, "ID after writes elsewhere");

    // full miss, then a hit at each level in turn
    count_fetches(line_of(1, 0, 0, 0, 0), "full miss");
    count_fetches(line_of(1, 0, 0, 0, 3), "L0 hit");
    count_fetches(line_of(1, 0, 0, 2, 0), "L1 hit");
    count_fetches(line_of(1, 0, 3, 0, 0), "L2 hit");
    count_fetches(line_of(1, 4, 0, 0, 0), "L3 hit");

    // writes then reads of the same line
    a = line_of(2, 1, 1, 1, 1);
    issue(OP_WRITE, a);
    wait_quiet();
    issue(OP_READ, a);
    wait_quiet();
    issue(OP_WRITE, a);
    issue(OP_READ, a);
    issue(OP_READ, a);
    wait_quiet();

    // one L3 node with reads and writes in flight together, and an independent one beside it
    b = line_of(2, 1, 1, 1, 6);
    c = line_of(2, 5, 0, 0, 2);
    d = line_of(3, 2, 2, 2, 2);
    fe_rsp_stall_pct = 40;
    issue(OP_WRITE, a);
    issue(OP_READ, a);
    issue(OP_READ, d);
    issue(OP_WRITE, a);
    issue(OP_READ, b);
    issue(OP_WRITE, d);
    issue(OP_WRITE, b);
    issue(OP_READ, a);
    issue(OP_READ, c);
    issue(OP_READ, d);
    issue(OP_WRITE, c);
    issue(OP_READ, c);
    issue(OP_READ, a);
    issue(OP_WRITE, a);
    issue(OP_READ, a);
    issue(OP_READ, a);
    wait_quiet();

    // reads and writes mixed over two L3 nodes, every ID in use
    fe_rsp_stall_pct = 20;
    line_mode = LINES_MIXED;
    for (int i = 0; i < 24; i++)
      lines.push_back(line_of(2 + i % 2, i % 3, (i / 3) % 2, i % 4, i % 8));
    random_traffic(240, lines, 40);
    wait_quiet();
    fe_rsp_stall_pct = 0;
    line_mode = LINES_EARLY;

    // refused while disabled
    stop_idle("after directed traffic");
    check_roots("after directed traffic");
    issue(OP_READ, a);
    issue(OP_WRITE, a);
    issue(OP_READ, line_of(90, 1, 1, 1, 1));
    wait_quiet();
    restart();
    issue_init(0, 5);
    issue(OP_READ, a);
    wait_quiet();
    stop_idle("at the end");
  endtask

  // +test=tamper

  task replay_case(input int r, input int levels);
    int a = line_of(r, 1, 1, 1, 1);
    node_t old_nodes [4];
    node_t new_nodes [4];
    restart();
    issue(OP_WRITE, a);
    stop_idle($sformatf("before the %0d-level replay", levels));
    for (int k = 0; k < 4; k++) old_nodes[k] = node_of_line(k, a);
    restart();
    issue(OP_WRITE, a);
    stop_idle($sformatf("after the second write of the %0d-level replay", levels));
    for (int k = 0; k < 4; k++) new_nodes[k] = node_of_line(k, a);
    for (int k = 3; k >= 4 - levels; k--) tamper_node(k, ite_ref::node_index(k, a), old_nodes[k]);
    restart();
    issue(OP_READ, a);
    issue(OP_READ, line_of(r, 1, 6, 0, 0));
    issue(OP_READ, line_of(r, 1, 1, 1, 5));
    issue(OP_READ, line_of(r, 3, 0, 0, 0));
    wait_quiet();
    issue(OP_READ, a);
    issue(OP_WRITE, line_of(r, 1, 6, 0, 0));
    wait_quiet();
    for (int k = 3; k >= 4 - levels; k--) tamper_node(k, ite_ref::node_index(k, a), new_nodes[k]);
    issue(OP_READ, a);
    issue(OP_WRITE, a);
    issue(OP_READ, a);
    wait_quiet();
    set_enable(0);
    wait_status(STATUS_IDLE, 1, 4000, "idle after the replay");
  endtask

  // A write whose L3 node fails while its other node reads still wait on ch_mreq, and a read
  // that takes the same ID as soon as it is free. The write's later node reads belong to it,
  // so its second response can't come before they have gone out and come back.
  task failed_write_id_reuse(input int r);
    int w = line_of(r, 1, 2, 3, 4);
    int other = line_of(r + 1, 4, 3, 2, 1);
    node_t original = node_of_line(3, w);
    restart();
    tamper_node(3, r, flip_bit(original, 64 * 2 + 57));
    ch_mreq_allowed = 1;
    force_id = 9;
    issue(OP_WRITE, w, 0, 0);
    issue(OP_READ, other, 0, 0);
    wait_cycles(ch_latency + 300);
    ch_mreq_allowed = -1;
    wait_quiet();
    force_id = -1;
    tamper_node(3, r, original);
    issue(OP_READ, w);
    issue(OP_WRITE, w);
    issue(OP_READ, other);
    wait_quiet();
    stop_idle("after a failed write and the reuse of its ID");
  endtask

  // A read whose L3 node fails while its L0 node is still 300 cycles away, and reads on other
  // L3 nodes whose L0, L1 and L2 nodes fall in the same cache sets. Every path carries its own
  // counters, so a row that took the failed read's late node would show in a counter or in
  // the memory image.
  task failed_read_rows_reused(input int r);
    int a = line_of(r, 0, 7, 5, 0);
    int crowd [$];
    node_t original;
    for (int i = 1; i <= 4; i++) crowd.push_back(line_of(r + 8 * i, 0, 7, 5, 0));
    restart();
    for (int k = 0; k < 3; k++) issue(OP_WRITE, a);
    foreach (crowd[i])
      for (int k = 0; k <= i; k++) issue(OP_WRITE, crowd[i]);
    stop_idle("before the failed read");
    original = node_of_line(3, a);
    tamper_node(3, r, flip_bit(original, 64 + 58));
    restart();
    ch_l0_extra = 300;
    issue(OP_READ, a);
    wait_cycles(ch_latency + 80);
    foreach (crowd[i]) issue(OP_READ, crowd[i]);
    wait_quiet();
    ch_l0_extra = 0;
    tamper_node(3, r, original);
    issue(OP_READ, a);
    foreach (crowd[i]) issue(OP_WRITE, crowd[i]);
    foreach (crowd[i]) issue(OP_READ, crowd[i]);
    wait_quiet();
    stop_idle("after a failed read whose rows were wanted");
  endtask

  task test_tamper();
    int warm = line_of(1, 2, 2, 2, 2);
    int line;
    int bad;
    node_t original;
    bring_up(1, 1);
    issue(OP_WRITE, warm);
    issue(OP_READ, warm);
    wait_quiet();

    // a flipped counter bit and a flipped MAC bit at every level, on fresh paths
    for (int level = 0; level < 4; level++)
      for (int kind = 0; kind < 2; kind++) begin
        int index;
        int bit_index;
        line = line_of(8 + 2 * level + kind, 1, 2, 3, 4);
        index = ite_ref::node_index(level, line);
        original = node_of_line(level, line);
        bit_index = kind == 0 ? 64 * ite_ref::node_slot(level, line) + 3 * level + 1 : 64 * (level + 2) + 56 + kind + level;
        tamper_node(level, index, flip_bit(original, bit_index));
        note($sformatf("%s node %0d: flipped %s bit %0d", ite_ref::level_name(level), index,
                       kind == 0 ? "counter" : "MAC", bit_index));
        issue(OP_READ, line);
        issue(OP_READ, line ^ 1);
        if (level < 3) issue(OP_READ, line ^ (1 << (3 * (level + 1))));
        issue(OP_WRITE, line);
        wait_quiet();
        issue(OP_READ, line);
        wait_quiet();
        tamper_node(level, index, original);
        issue(OP_WRITE, line);
        issue(OP_READ, line);
        wait_quiet();
      end

    // bit 63 of a node word is ignored on reads
    line = line_of(18, 2, 2, 2, 2);
    tamper_node(2, ite_ref::node_index(2, line), flip_bit(node_of_line(2, line), 64 * 3 + 63));
    issue(OP_READ, line);
    issue(OP_WRITE, line);
    wait_quiet();

    // a line with a flipped MAC bit and one with a flipped data bit
    line = line_of(19, 0, 0, 0, 1);
    issue(OP_WRITE, line);
    wait_quiet();
    line_mac[line] = line_mac[line] ^ 56'h20;
    issue(OP_READ, line);
    wait_quiet();
    line_mac[line] = line_mac[line] ^ 56'h20;
    line_data[line] = flip_bit(line_data[line], 64 * 5 + 63);
    issue(OP_READ, line);
    wait_quiet();
    line_data[line] = flip_bit(line_data[line], 64 * 5 + 63);
    issue(OP_READ, line);
    wait_quiet();

    // a node that was cached, tampered with after an idle stop
    stop_idle("before tampering with a cached path");
    original = node_of_line(1, warm);
    tamper_node(1, ite_ref::node_index(1, warm), flip_bit(original, 64 * 2 + 60));
    restart();
    issue(OP_READ, warm);
    issue(OP_READ, line_of(1, 2, 2, 5, 0));
    wait_quiet();
    tamper_node(1, ite_ref::node_index(1, warm), original);
    issue(OP_READ, warm);
    wait_quiet();
    set_enable(0);
    wait_status(STATUS_IDLE, 1, 4000, "idle before the replays");

    // an old but self-consistent pair of nodes, then a whole old path
    replay_case(20, 2);
    replay_case(21, 4);

    // a bad L0 node with other reads waiting under the same L1 node
    restart();
    bad = line_of(22, 2, 3, 4, 0);
    tamper_node(0, ite_ref::node_index(0, bad), flip_bit(node_of_line(0, bad), 64 * 4 + 10));
    ch_latency = 80;
    issue(OP_READ, bad);
    issue(OP_READ, line_of(22, 2, 3, 5, 1));
    issue(OP_READ, line_of(22, 2, 3, 6, 2));
    issue(OP_READ, line_of(22, 2, 3, 4, 7));
    issue(OP_WRITE, line_of(22, 2, 3, 7, 3));
    issue(OP_READ, line_of(22, 2, 3, 7, 3));
    issue(OP_READ, bad);
    wait_quiet();
    ch_latency = 40;
    stop_idle("after the bad L0 node");

    // failures racing with late nodes, ID reuse and victim choice
    failed_write_id_reuse(24);
    failed_read_rows_reused(26);
    check_roots("at the end");
  endtask

  // +test=victims

  // A write on a cached path, then reads on other L3 nodes whose L0 nodes (or, when the write
  // misses at L0, whose L1 nodes) share a cache set with the write's. Pads come back slowly, so
  // the write is in flight while the reads look up.
  task crowded_write(input int r, input int crowd_root, input bit l0_hit);
    int a = line_of(r, 0, 7, 5, 0);
    int b = l0_hit ? a ^ 1 : line_of(r, 0, 7, 6, 1);
    issue(OP_READ, a);
    wait_quiet();
    cph_latency = 150;
    issue(OP_WRITE, b);
    for (int i = 0; i < 5; i++)
      issue(OP_READ, l0_hit ? line_of(crowd_root + 4 * i, 1 + i, 7, 5, 0) : line_of(crowd_root + 4 * i, 0, 7, i, 0));
    wait_quiet();
    cph_latency = 12;
    issue(OP_READ, b);
    issue(OP_READ, a);
    wait_quiet();
  endtask

  // A write that fetches its L0 node (or its L0 and L1 nodes) with pads late, and reads on
  // other L3 nodes whose nodes at those levels share the sets. The rows that the write
  // installs can't be taken as victims until they hold its new counters.
  task installed_write(input int r, input int crowd_root, input bit two_levels);
    int a = line_of(r, 0, 7, 5, 0);
    int b = two_levels ? line_of(r, 0, 6, 6, 1) : line_of(r, 0, 7, 6, 1);
    issue(OP_READ, a);
    wait_quiet();
    cph_latency = 150;
    issue(OP_WRITE, b);
    for (int i = 0; i < 5; i++)
      issue(OP_READ, two_levels ? line_of(crowd_root + 4 * i, 0, 6, 6, i) : line_of(crowd_root + 4 * i, 1 + i, 7, 6, 0));
    wait_quiet();
    cph_latency = 12;
    issue(OP_READ, b);
    issue(OP_WRITE, b);
    issue(OP_READ, a);
    wait_quiet();
  endtask

  task test_victims();
    int lines [$];
    bring_up(1, 1);

    // all counter indices 0: the L0 and L1 nodes share their low index bits
    ch_wb_low_cycles = 300;
    ch_wb_high_cycles = 25;
    ch_mreq_stall_pct = 10;
    line_mode = LINES_MIXED;
    for (int m = 0; m < 32; m++) issue(OP_WRITE, line_of(m * 4, 0, 0, 0, 0));
    wait_quiet();
    for (int m = 0; m < 32; m++) begin
      issue(OP_WRITE, line_of(m * 4, 0, 0, 0, 0));
      issue(OP_WRITE, line_of(m * 4, 0, 0, 0, 1));
    end
    wait_quiet();
    for (int m = 0; m < 32; m++) begin
      issue(OP_READ, line_of(m * 4, 0, 0, 0, 0));
      issue(OP_READ, line_of(m * 4, 0, 0, 0, 1));
    end
    wait_quiet();

    // dirty victims under random traffic, writebacks stalled for long stretches
    ch_wb_low_cycles = 150;
    ch_wb_high_cycles = 40;
    fe_rsp_stall_pct = 10;
    for (int i = 0; i < 64; i++) lines.push_back(line_of((i % 8) * 16 + 1, i % 4, 0, (i / 4) % 4, i % 3));
    random_traffic(400, lines, 50);
    wait_quiet();
    foreach (lines[i]) issue(OP_READ, lines[i]);
    wait_quiet();
    ch_wb_low_cycles = 0;
    ch_wb_stall_pct = 0;
    stop_idle("after dirty victims");
    check_roots("after dirty victims");

    // crowded writes, one hitting at L0 and one at L1, each on an empty cache
    line_mode = LINES_EARLY;
    fe_rsp_stall_pct = 0;
    ch_mreq_stall_pct = 0;
    restart();
    crowded_write(10, 30, 1);
    stop_idle("after a crowded write on an L0 hit");
    restart();
    crowded_write(11, 31, 0);
    stop_idle("after a crowded write on an L1 hit");
    check_roots("after crowded writes");

    // crowded writes on rows that they install
    restart();
    installed_write(12, 50, 0);
    stop_idle("after a crowded write that installs its L0 node");
    restart();
    installed_write(13, 51, 1);
    stop_idle("after a crowded write that installs its L0 and L1 nodes");
    check_roots("after crowded installs");
  endtask

  // +test=early_lines

  task test_early_lines();
    int a;
    bring_up(1, 1);
    line_mode = LINES_EARLY;
    ch_latency = 30;
    ch_l0_extra = 200;
    for (int i = 0; i < 48; i++) issue(OP_READ, line_of(32 + i % 6, i % 8, (i / 8) % 8, i % 5, i % 8));
    wait_quiet();

    // a read held behind a write on the same L0 node, with the read's line first
    a = line_of(40, 1, 2, 3, 4);
    issue(OP_WRITE, a, 0, 400);
    issue(OP_READ, a, 0, 0);
    issue(OP_READ, a ^ 1, 0, 0);
    issue(OP_WRITE, a ^ 2, 0, 0);
    issue(OP_READ, a ^ 2, 0, 300);
    issue(OP_READ, a, 0, 0);
    wait_quiet();

    // writes and reads with lines early and L0 late, 16 in flight
    for (int i = 0; i < 64; i++)
      issue(i % 3 == 0 ? OP_READ : OP_WRITE, line_of(44 + i % 4, i % 2, (i / 2) % 4, i % 8, (i / 8) % 8));
    wait_quiet();
    ch_l0_extra = 0;
    stop_idle("after late L0 nodes");

    // nonce credits returned 500 cycles late, with lines early and 16 reads in flight
    restart();
    cph_credit_delay = 500;
    for (int m = 0; m < 48; m++) issue(OP_READ, line_of(64 + m, m % 8, (m / 8) % 8, m % 3, m % 8));
    wait_quiet();
    cph_credit_delay = 2;
    stop_idle("after late nonce credits");

    // full misses whose nodes meet in cache sets, with lines early
    restart();
    miss_window(21, LINES_EARLY, "contended_miss_read_cycles", 1, CONTENDED_BOUND_TENTHS);
    stop_idle("at the end");
  endtask

  // +test=worst

  task test_worst();
    int cycles;
    bring_up(1, 1);
    line_mode = LINES_EARLY;
    worst_pass(1, 0);
    cycles = group_cycles(1, 16);
    stop_idle("after the worst pattern");
    restart();
    worst_pass(2, 5);
    if (group_cycles(2, 16) > cycles) cycles = group_cycles(2, 16);
    $display("FIGURE worst_miss_read_cycles %0d", cycles);
    stop_idle("at the end");
  endtask

  // +test=config

  task craft_path(input int line, input bit [55:0] root_value, input bit [55:0] counters_on_path [4]);
    bit [55:0] parent = root_value;
    for (int level = 3; level >= 0; level--) begin
      counters_t values = '0;
      int index = ite_ref::node_index(level, line);
      values[ite_ref::node_slot(level, line)] = counters_on_path[level];
      tamper_node(level, index, sealed_node(level, node_address(level, index), parent, values));
      parent = counters_on_path[level];
    end
  endtask

  task test_config();
    int old_lines [$];
    int fresh_lines [$];
    int region [$];
    int crafted;
    bit [55:0] value;
    bit [31:0] status;
    bit [55:0] path_counters [4];
    int init_keys [int];
    bring_up(1, 1);
    for (int i = 0; i < 6; i++) old_lines.push_back(line_of(3, i % 2, i % 3, 1, i));
    foreach (old_lines[i]) issue(OP_WRITE, old_lines[i]);
    wait_quiet();

    // commits while busy are refused and change nothing
    for (int i = 0; i < 48; i++) issue(i % 2 ? OP_READ : OP_WRITE, line_of(4, i % 4, 1, 2, i % 8));
    write_key(KEY_SECOND);
    expect_refused_commit("key commit while enabled");
    write_root(3, 56'h12_3456);
    expect_refused_commit("root commit while enabled");
    read_root(3, value);
    if (value !== root[3]) fail($sformatf("root 3 changed by a refused commit: %h, expected %h", value, root[3]));
    write_base(BASE_SECOND);
    expect_refused_commit("base commit while enabled");
    reg_write(REG_OFFSET0 + 16'd4, 32'h77);
    expect_refused_commit("offset commit while enabled");
    expect_status(STATUS_IDLE, 0, "not idle while enabled");
    wait_quiet();
    foreach (old_lines[i]) issue(OP_READ, old_lines[i]);
    wait_quiet();

    // a commit while draining: the dirty nodes can't leave with vif.ch_wb_ready held low
    for (int i = 0; i < 8; i++) issue(OP_WRITE, line_of(4, i % 4, 3, 3, i));
    wait_quiet();
    ch_wb_low_cycles = 1000000;
    ch_wb_high_cycles = 1;
    set_enable(0);
    read_status(status);
    if (status[STATUS_IDLE] == 0) begin
      write_key(KEY_SECOND);
      read_status(status);
      if (status[STATUS_IDLE] == 0) expect_refused_commit("key commit while draining");
      else note("engine went idle with ch_wb_ready low, draining case not checked");
    end else begin
      note("engine idle with no dirty node, draining case not checked");
    end
    ch_wb_low_cycles = 0;
    wait_status(STATUS_IDLE, 1, 4000, "idle after ch_wb_ready returns");
    wait_cycles(8);
    check_memory_image("after draining");

    // commits while idle take effect
    write_key(KEY_SECOND);
    cfg_key = KEY_SECOND;
    write_root(6, 56'h00AB_CDEF_0123_4567);
    root[6] = 56'h00AB_CDEF_0123_4567;
    root_touched[6] = 1;
    expect_status(STATUS_REFUSED, 0, "commits while idle");
    check_roots("after commits while idle");
    forget_tree();
    restart();
    for (int i = 0; i < 8; i++) fresh_lines.push_back(line_of(5, i % 2, i % 4, 0, i));
    foreach (old_lines[i]) issue(OP_READ, old_lines[i]);
    foreach (fresh_lines[i]) issue(OP_WRITE, fresh_lines[i]);
    foreach (fresh_lines[i]) issue(OP_READ, fresh_lines[i]);
    issue(OP_READ, line_of(6, 0, 0, 0, 0));
    wait_quiet();
    stop_idle("after the key change");

    // new base, offsets and roots: a crafted path, a re-initialized region and stale roots
    cfg_base = BASE_SECOND;
    cfg_offset[3] = 32'h100;
    cfg_offset[2] = 32'h300;
    cfg_offset[1] = 32'h800;
    cfg_offset[0] = 32'h1_0000;
    write_config();
    forget_tree();
    crafted = line_of(40, 1, 2, 3, 4);
    path_counters[3] = 56'd3;
    path_counters[2] = 56'd5;
    path_counters[1] = 56'd6;
    path_counters[0] = 56'd7;
    craft_path(crafted, 56'h55, path_counters);
    write_root(40, 56'h55);
    root[40] = 56'h55;
    root_touched[40] = 1;
    write_root(41, 56'd0);
    root[41] = 56'd0;
    root_touched[41] = 1;
    expect_status(STATUS_REFUSED, 0, "reconfiguration while idle");
    for (int i = 0; i < 6; i++) region.push_back(line_of(41, i % 3, i % 2, i, 7 - i));
    foreach (region[i])
      for (int level = 0; level < 4; level++) begin
        int index = ite_ref::node_index(level, region[i]);
        tamper_node(level, index, junk_node(node_address(level, index)));
        init_keys[ite_ref::node_key(level, index)] = 1;
      end
    foreach (init_keys[key]) issue_init(key >> 16, key & 16'hFFFF);
    wait_quiet();
    restart();
    issue(OP_READ, crafted);
    issue(OP_WRITE, crafted);
    issue(OP_READ, crafted);
    foreach (region[i]) issue(OP_READ, region[i]);
    foreach (region[i]) issue(OP_WRITE, region[i]);
    foreach (region[i]) issue(OP_READ, region[i]);
    foreach (fresh_lines[i]) issue(OP_READ, fresh_lines[i]);
    issue(OP_READ, line_of(7, 0, 0, 0, 0));
    wait_quiet();
    stop_idle("at the end");
    check_roots("at the end");
  endtask

  // +test=init

  // An initialize whose write becomes ready while a read waits for room in the metadata queue.
  // With ch_mreq_ready low, two full misses fill the queue and a third waits. The pad of the
  // initialize is released at the given offset from the one ch_mreq transfer that makes room
  // for the third read, so the initialize's write and the read's claim meet in some cycle.
  task init_against_claim(input int offset, input int r);
    int nonces_before;
    stop_idle($sformatf("before an initialize against a claim, offset %0d", offset));
    pad_hold = 1;
    nonces_before = nonce_count;
    issue_init(0, (100 << 9) + 64 + 8 * (offset + 8));
    while (nonce_count == nonces_before) @(posedge vif.clk);
    restart();
    ch_mreq_allowed = 0;
    for (int i = 0; i < 3; i++) issue(OP_READ, line_of(r + i, 1, 2, 3, 4));
    wait_cycles(150);
    if (offset < 0) begin
      pad_hold = 0;
      wait_cycles(-offset);
      ch_mreq_allowed = 1;
    end else begin
      ch_mreq_allowed = 1;
      wait_cycles(offset);
      pad_hold = 0;
    end
    wait_cycles(100);
    ch_mreq_allowed = -1;
    wait_quiet();
  endtask

  task test_init();
    int lines [$];
    int init_keys [int];
    mem_junk = 1;
    clear_memory();
    bring_up(0, 1);
    for (int i = 0; i < 24; i++) lines.push_back(line_of(i % 3 == 0 ? 7 : (i % 3 == 1 ? 9 : 70), i % 2, i % 4, i % 3, i));
    foreach (lines[i])
      for (int level = 0; level < 4; level++) init_keys[ite_ref::node_key(level, ite_ref::node_index(level, lines[i]))] = 1;
    foreach (init_keys[key]) issue_init(key >> 16, key & 16'hFFFF);
    wait_quiet();
    note($sformatf("%0d nodes initialized", init_keys.size()));
    wait_cycles(200);
    set_enable(1);
    expect_status(STATUS_TREE_LOST, 0, "tree_lost cleared by enable");
    line_mode = LINES_MIXED;
    foreach (lines[i]) issue(OP_WRITE, lines[i]);
    foreach (lines[i]) issue(OP_READ, lines[i]);
    random_traffic(120, lines, 50);
    // a path through a node that was never initialized
    issue(OP_READ, line_of(7, 0, 0, 0, 0) + 8 * 7);
    issue(OP_READ, line_of(70, 7, 7, 7, 7));
    issue_init(0, 3);
    wait_quiet();
    stop_idle("after traffic");

    // initialize writes still waiting for their pads when reads and writes start
    cph_latency = 300;
    for (int i = 0; i < 6; i++) issue_init(0, (100 << 9) + 8 * i);
    while (stim_q.size() > 0) @(posedge vif.clk);
    restart();
    ch_mreq_stall_pct = 70;
    random_traffic(48, lines, 25);
    wait_quiet();
    ch_mreq_stall_pct = 0;
    cph_latency = 12;

    // an initialize's write and a read's claim on a full metadata queue
    for (int offset = -6; offset <= 6; offset++) init_against_claim(offset, 80 + 3 * (offset + 6));
    stop_idle("at the end");
    check_roots("at the end");
  endtask

  // Reads for a stream that misses every level. There are only 128 L3 nodes, so each comes
  // back after some 64 slots, and its cache set must be refilled in between. A slot is two
  // reads, on L3 nodes P and P + 64, which share a set, each with an L2 node it never had
  // before. Their L0 and L2 nodes fall into the set of another L3 pair, the slot's target,
  // read at least REFILL_DELAY_SLOTS slots before. The set of a node is its index bits 5:0
  // with each bit pair XOR the level, as the node cache has it.
  //
  // The stream is chosen a slot at a time as the front end takes it, because a refill counts
  // only once the ports have shown it. Its four rows evict the target's rows only while all
  // four are pending together, and the dispatch takes reads that wait for node slots by ID,
  // not by age, so with lines late the two reads of a slot can claim 100 cycles apart. A
  // refill is done when all four of its fetches of the target set have left on ch_mreq before
  // either read has all its nodes back (a row stays pending until its read is verified), and
  // after both L3 fetches of the target's last visit. This takes fetches to leave in the order
  // of their claims. A pair comes back only after a refill is done.
  //
  // The plain stream also keeps the reads in flight from asking one set for more than its four
  // rows, since a claim that waits would slow the stream for reasons other than throughput.
  // The contended stream keeps only its target sets within four rows, because a refill whose
  // claims wait is seldom shown, and lets the L3 and L1 sets be asked for more, so that claims
  // wait for rows as they do under a user's addresses.

  int stream_group;
  int stream_slots;
  int stream_next;
  bit stream_contended;
  bit stream_refill_first;
  int stream_last_visit [64];
  bit stream_refilled [64];
  int stream_refills_open [64];
  bit [7:0] stream_used_s3 [64];
  stream_slot_t stream_slot_q [$];
  int stream_refills_done;
  int stream_refills_missed;

  function int stream_target(int pair, int s3);
    return (((pair & 7) ^ 2) << 3) | (s3 ^ 5);
  endfunction

  function void stream_begin(int group, int slots, bit contended);
    stream_group = group;
    stream_slots = slots;
    stream_next = 0;
    stream_contended = contended;
    stream_refill_first = !$test$plusargs("no_refill");
    stream_slot_q.delete();
    stream_refills_done = 0;
    stream_refills_missed = 0;
    for (int pair = 0; pair < 64; pair++) begin
      stream_last_visit[pair] = -1;
      stream_refilled[pair] = 0;
      stream_refills_open[pair] = 0;
      stream_used_s3[pair] = '0;
    end
  endfunction

  function void stream_top_up();
    while (stream_group != 0 && stream_next < stream_slots && stim_q.size() < 2)
      stream_add_slot();
  endfunction

  function void stream_add_slot();
    int slot = stream_next;
    int pending [64];
    longint best_score = -1;
    int best_pair = -1;
    int best_s3 = 0;
    bit best_refills = 0;
    stream_slot_t entry;

    // rows claimed by the slots still in flight, by set
    for (int set = 0; set < 64; set++) pending[set] = 0;
    for (int i = slot - REFILL_SLOTS_IN_FLIGHT; i < slot; i++)
      if (i >= 0) begin
        int pair = stream_slot_q[i].pair;
        int s3 = stream_slot_q[i].s3;
        pending[pair ^ 63] += 2;
        pending[((s3 ^ 2) << 3) | (pair & 7)] += 2;
        pending[stream_target(pair, s3) ^ 63] += 4;
      end

    // order of preference: no set over four rows (the contended stream: not the target set), a
    // refill due that no slot in flight makes, little contention (plain stream only), the pair
    // read longest ago
    for (int pair = 0; pair < 64; pair++) begin
      if (stream_refill_first && stream_last_visit[pair] >= 0 && !stream_refilled[pair]) continue;
      for (int s3 = 0; s3 < 8; s3++) begin
        int target = stream_target(pair, s3);
        int sets [3] = '{pair ^ 63, ((s3 ^ 2) << 3) | (pair & 7), target ^ 63};
        int rows [3] = '{2, 2, 4};
        int over = 0;
        int over_target = 0;
        int touched = 0;
        bit refills = stream_last_visit[target] >= 0 && !stream_refilled[target]
                      && slot - stream_last_visit[target] >= REFILL_DELAY_SLOTS;
        longint score;
        if (stream_used_s3[pair][s3]) continue;
        for (int a = 0; a < 3; a++) begin
          int total = pending[sets[a]];
          for (int b = 0; b < 3; b++)
            if (sets[b] == sets[a]) total += rows[b];
          if (total > 4) over++;
          if (total > 4 && a == 2) over_target++;
          touched += pending[sets[a]];
        end
        score = ((stream_contended ? over_target : over) == 0 ? 64'd1_000_000_000_000 : 64'd0)
              + (refills ? (stream_refills_open[target] == 0 ? 64'd200_000_000_000 : 64'd100_000_000_000) : 64'd0)
              + (stream_contended ? 64'd0 : longint'(300 - touched) * 100_000_000)
              + longint'(stream_last_visit[pair] < 0 ? 2000 : 1000 - stream_last_visit[pair]) * 1000
              + longint'(refills ? slot - stream_last_visit[target] : 0);
        if (score > best_score) begin
          best_score = score;
          best_pair = pair;
          best_s3 = s3;
          best_refills = refills;
        end
      end
    end
    stream_next++;
    if (best_pair < 0) begin
      fail($sformatf("miss stream: no L3 pair has had its set refilled at slot %0d (%0d refills done, %0d missed)",
                     slot, stream_refills_done, stream_refills_missed));
      stream_next = stream_slots;
      return;
    end

    entry = '{pair: best_pair, s3: best_s3, target: -1, target_visit: -1, default: 0};
    if (best_refills) begin
      entry.target = stream_target(best_pair, best_s3);
      entry.target_visit = stream_last_visit[entry.target];
      stream_refills_open[entry.target]++;
    end
    stream_slot_q.push_back(entry);
    stream_last_visit[best_pair] = slot;
    stream_refilled[best_pair] = 0;
    stream_used_s3[best_pair][best_s3] = 1;
    for (int half = 0; half < 2; half++) begin
      stimulus_t stim = make_stim(OP_READ, line_of(best_pair + 64 * half, best_s3, (best_pair & 7) ^ 5,
                                                   best_s3 ^ 2, slot % 8), stream_group, -1);
      stim.slot = slot;
      stim_q.push_back(stim);
    end
  endfunction

  function bit stream_member(request_t request);
    return stream_group != 0 && request.stim.group == stream_group && request.stim.slot >= 0
           && request.stim.slot < stream_slot_q.size();
  endfunction

  // a node read of a stream read left on ch_mreq
  function void stream_fetch(request_t request, int level);
    int slot = request.stim.slot;
    if (!stream_member(request)) return;
    if (level == 3) begin
      stream_slot_q[slot].l3_fetches++;
      stream_slot_q[slot].l3_last = cycle;
    end else if (level == 0 || level == 2) begin
      if (stream_slot_q[slot].target_fetches == 0) stream_slot_q[slot].target_first = cycle;
      stream_slot_q[slot].target_fetches++;
      stream_slot_q[slot].target_last = cycle;
    end
  endfunction

  // the last of a stream read's four nodes came in on ch_in
  function void stream_settled(request_t request);
    stream_slot_t entry;
    stream_slot_t visit;
    if (!stream_member(request) || request.fetches != 4) return;
    entry = stream_slot_q[request.stim.slot];
    if (entry.settled == 0) entry.settled_first = cycle;
    entry.settled++;
    if (entry.settled == 2 && entry.target >= 0) begin
      visit = stream_slot_q[entry.target_visit];
      stream_refills_open[entry.target]--;
      if (entry.target_fetches == 4 && entry.target_last < entry.settled_first
          && visit.l3_fetches == 2 && visit.l3_last < entry.target_first
          && stream_last_visit[entry.target] == entry.target_visit) begin
        stream_refilled[entry.target] = 1;
        stream_refills_done++;
      end else begin
        stream_refills_missed++;
      end
    end
    stream_slot_q[request.stim.slot] = entry;
  endfunction

  // Full misses kept 16 in flight, measured over the window. A bound in tenths of a cycle, when
  // given, fails the run above it.
  task miss_window(input int group, input int mode, input string figure, input bit contended = 0,
                   input int bound_tenths = 0);
    int in_flight_cap = ENGINE_IDS;
    int issue_gap_pct = 0;
    int stream_slots = MISS_STREAM_SLOTS;
    int errors_before = error_count;
    longint cycles;
    longint hashed;
    string lines_name = contended ? "early, contended" : (mode == LINES_EARLY ? "early" : (mode == LINES_LATE ? "late" : "mixed"));
    void'($value$plusargs("max_in_flight=%d", in_flight_cap));
    void'($value$plusargs("issue_gap_pct=%d", issue_gap_pct));
    void'($value$plusargs("miss_stream_slots=%d", stream_slots));
    void'($value$plusargs("nonce_credit_delay=%d", cph_credit_delay));
    line_mode = mode;
    ch_latency = 40;
    max_outstanding = in_flight_cap;
    fe_req_gap_pct = issue_gap_pct;
    id_rotation = 1;
    window_start(group);
    stream_begin(group, stream_slots, contended);
    stream_top_up();
    wait_quiet();
    stream_group = 0;
    window_group = 0;
    id_rotation = 0;
    max_outstanding = ENGINE_IDS;
    fe_req_gap_pct = 0;
    cph_credit_delay = 2;

    check_count++;
    if (window_open_cycle < 0 || window_close_cycle < 0) begin
      fail($sformatf("throughput window with lines %s could not be formed: %0d IDs were never all held at a line response after the first %0d (reads in flight capped at %0d)",
                     lines_name, ENGINE_IDS, WINDOW_SKIP, in_flight_cap));
      return;
    end
    cycles = window_close_cycle - window_open_cycle;
    note($sformatf("window with lines %s: cycles %0d to %0d, %0d cycles, %0d line responses, %s cycles a read, %0d refills shown and %0d not",
                   lines_name, window_open_cycle, window_close_cycle, cycles, window_reads,
                   window_reads > 0 ? cycles_per_read(cycles, window_reads, 2) : "no",
                   stream_refills_done, stream_refills_missed));
    if (window_short_cycles > 0)
      fail($sformatf("throughput window with lines %s: fewer than %0d reads in flight at the end of %0d of its cycles, first at cycle %0d",
                     lines_name, ENGINE_IDS, window_short_cycles, window_first_short));
    if (window_reads < WINDOW_MIN_READS)
      fail($sformatf("throughput window with lines %s holds %0d reads, fewer than %0d",
                     lines_name, window_reads, WINDOW_MIN_READS));
    if (window_partial_reads > 0)
      fail($sformatf("throughput window with lines %s: %0d reads did not miss every level, first %s",
                     lines_name, window_partial_reads, window_first_partial));
    if (error_count != errors_before) return;

    // Each object that a lane hashes issues one nonce as it starts and takes eight lane cycles.
    // The stream holds only reads, so every nonce of the window is a node or a read line.
    hashed = window_node_nonces + window_line_nonces;
    $display("FIGURE %s %s", figure, cycles_per_read(cycles, window_reads, 1));
    note($sformatf("lanes busy %s%% of the window with lines %s: %0d objects hashed (%0d nodes, %0d lines), 8 lane cycles each, over 4 lanes and %0d cycles",
                   cycles_per_read(800 * hashed, 4 * int'(cycles), 1), lines_name, hashed, window_node_nonces,
                   window_line_nonces, cycles));
    if (bound_tenths > 0 && 10 * cycles > longint'(bound_tenths) * window_reads)
      fail($sformatf("throughput window with lines %s: %s cycles a read, above the bound of %0d.%0d",
                     lines_name, cycles_per_read(cycles, window_reads, 2), bound_tenths / 10, bound_tenths % 10));
  endtask

  // +test=workload

  task test_workload();
    int hit_cycles;
    bring_up(1, 1);
    miss_window(1, LINES_EARLY, "miss_read_cycles");
    stop_idle("after the full misses");
    restart();
    line_mode = LINES_EARLY;

    // L0 hits one at a time, each just after its node was fetched, over 64 neighbouring L0 nodes
    for (int n = 0; n < 64; n++) begin
      int line = (((5 << 9) + 200 + n) << 3) | (n % 8);
      issue(OP_READ, line);
      wait_quiet();
      issue(OP_READ, line ^ 1, 3);
      wait_quiet();
    end
    foreach (done_q[i])
      if (done_q[i].stim.group == 3 && done_q[i].t_first - done_q[i].t_desc > 6)
        note($sformatf("L0 hit on line 0x%05h: descriptor at cycle %0d, counter response at cycle %0d",
                       done_q[i].stim.line, done_q[i].t_desc, done_q[i].t_first));
    hit_cycles = group_max_first_latency(3);
    $display("FIGURE hit_latency_cycles %0d", hit_cycles);
    check_count++;
    if (hit_cycles > 6 || hit_cycles < 0)
      fail($sformatf("L0 hit gave its counter response %0d cycles after the descriptor, the limit is 6", hit_cycles));
    stop_idle("at the end");
  endtask

  // +test=mixed_lines

  task test_mixed_lines();
    bring_up(1, 1);
    miss_window(11, LINES_LATE, "late_miss_read_cycles");
    stop_idle("after the full misses with lines late");
    restart();
    miss_window(12, LINES_MIXED, "mixed_miss_read_cycles");
    stop_idle("at the end");
  endtask

  // +test=reset

  // rst_n low for exactly the given number of rising edges of clk
  task core_reset(input int edges);
    @(posedge vif.clk);
    #0.1;
    vif.rst_n = 0;
    repeat (edges) @(posedge vif.clk);
    #0.1;
    vif.rst_n = 1;
    rst_release_time = $realtime;
  endtask

  // reg_rst_n low for exactly the given number of rising edges of reg_clk. The host is reset
  // with the port, so its request falls too.
  task port_reset(input int edges);
    vif.reg_rst_n = 0;
    vif.rp_req = 0;
    repeat (edges) @(posedge vif.reg_clk);
    #0.3;
    check_count++;
    if (edges >= 3 && vif.rp_ack !== 1'b0) fail("rp_ack not 0 after the third reg_clk edge of reg_rst_n");
    #0.2;
    vif.reg_rst_n = 1;
  endtask

  // neighbours dropped their transfers while rst_n was low; software reloads the tree
  task reset_models_after_core_reset();
    model_enable = 0;
    clear_memory();
  endtask

  // Called at the release of rst_n. A descriptor in the first clk cycle is held until the tag
  // walk has ended and is refused; a STATUS read in the first reg_clk cycle reports the core
  // reset, and ready while the walk can't have ended only as 0.
  task first_cycle_after_core_reset(input int line);
    bit [31:0] early;
    bit [31:0] status;
    bit [31:0] value;
    real early_ack;
    reset_models_after_core_reset();
    issue(OP_READ, line);
    reg_read(REG_STATUS, early, 1);
    early_ack = last_ack_time;
    reg_write(REG_ROOT_INDEX, 32'd42);
    read_status(status);
    reg_read(REG_ROOT_INDEX, value);
    check_count += 3;
    if (!status[STATUS_ABORTED]) begin
      if (!early[STATUS_TREE_LOST]) fail($sformatf("STATUS just after rst_n: tree_lost not set (%h)", early));
      if (early[STATUS_READY] && early_ack - rst_release_time < 64.0 * period_ns)
        fail($sformatf("STATUS.ready read as 1 %0.1f ns after rst_n, before the tag walk can have ended",
                       early_ack - rst_release_time));
      if (value != 32'd42) fail($sformatf("register write just after rst_n: ROOT_INDEX reads %0d", value));
    end else begin
      reg_write(REG_STATUS, 32'd1 << STATUS_ABORTED);
    end
    if (!status[STATUS_TREE_LOST]) fail("tree_lost not set after rst_n");
    wait_quiet();
    check_count++;
    note($sformatf("after rst_n: descriptor of the first cycle taken at cycle %0d of the release, STATUS %h acknowledged %0.1f ns after it",
                   last_take_cycle - rst_release_cycle, early, early_ack - rst_release_time));
    if (last_take_cycle - rst_release_cycle <= 64 || last_take_cycle - rst_release_cycle > 80)
      fail($sformatf("descriptor presented in the first cycle after rst_n taken %0d cycles after the release",
                     last_take_cycle - rst_release_cycle));
  endtask

  // After a core reset, reads and writes are refused until enable is set again, and the first
  // read fetches its whole path because the tag walk has emptied the cache.
  task recover_after_core_reset(input int line, input bit check_refusal);
    int reads_before;
    if (check_refusal) begin
      bring_up(0, 1, 8);
      issue(OP_READ, line);
      issue(OP_WRITE, line);
      wait_quiet();
      expect_status(STATUS_TREE_LOST, 1, "tree_lost until enable is set");
      set_enable(1);
      expect_status(STATUS_TREE_LOST, 0, "tree_lost cleared by enable");
    end else begin
      bring_up(1, 1, 8);
    end
    reads_before = node_reads;
    issue(OP_READ, line);
    wait_quiet();
    check_count++;
    if (node_reads - reads_before != 4)
      fail($sformatf("first read after rst_n took %0d node reads, expected 4 on an empty cache",
                     node_reads - reads_before));
  endtask

  // state of the neighbours at a reset in mid-traffic
  function void note_traffic_at_reset(string what);
    note($sformatf("%s with %0d requests outstanding, %0d node replies and %0d pads in flight, %0d lines waiting",
                   what, outstanding_count, reply_q.size() + mreq_q.size(), pad_q.size(), line_q.size()));
    check_count++;
    if (outstanding_count == 0) fail($sformatf("%s: no traffic outstanding", what));
  endfunction

  // An access cut by a reset after the given number of reg_clk cycles. A core reset leaves
  // the request high, so the core must find it high afterwards. A register-port reset takes
  // the host down too, so the request falls with it.
  task interrupted_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                          input int phase, input bit core_reset, output bit acknowledged);
    int waited = 0;
    longint acks_before = ack_high_samples;
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_write = write;
    vif.rp_addr = address;
    vif.rp_wdata = wdata;
    vif.rp_req = 1;
    repeat (phase) @(posedge vif.reg_clk);
    #2.0;
    if (core_reset) begin
      pulse_core_reset(30.5);
      acknowledged = ack_high_samples != acks_before || vif.rp_ack === 1'b1;
      reset_models_after_core_reset();
    end else begin
      acknowledged = 0;
      port_reset(REG_RST_N_MIN_EDGES);
      return;
    end
    while (vif.rp_ack !== 1'b1 && waited < 2000) begin
      @(negedge vif.reg_clk);
      waited++;
    end
    if (vif.rp_ack !== 1'b1) fail("no rp_ack for a request held over rst_n");
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_req = 0;
    waited = 0;
    while (vif.rp_ack !== 1'b0 && waited < 2000) begin
      @(negedge vif.reg_clk);
      waited++;
    end
  endtask

  // clk periods from rp_req rising to rp_ack falling, for a plain write
  task access_span(output int periods);
    real start;
    int waited = 0;
    reg_busy = 1;
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_write = 1;
    vif.rp_addr = REG_ROOT_INDEX;
    vif.rp_wdata = 32'd1;
    vif.rp_req = 1;
    start = $realtime;
    while (vif.rp_ack !== 1'b1 && waited < 200) begin
      @(negedge vif.reg_clk);
      waited++;
    end
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_req = 0;
    while (vif.rp_ack !== 1'b0 && waited < 400) begin
      @(vif.rp_ack);
      waited++;
    end
    periods = int'(($realtime - start) / period_ns) + 1;
    reg_busy = 0;
  endtask

  // A ROOT_HI commit while idle, cut by a reset that falls the given number of clk periods
  // after rp_req rises. The host gets its acknowledge, and the accesses after it return their
  // own data. The commit takes effect before the reset or not at all, and after rst_n a commit
  // that did not take effect is reported as aborted. The shadow and ROOT_INDEX are cleared by
  // rst_n, so a commit executed after it would be refused during the walk or land in root 0.
  task commit_cut_by_reset(input bit core, input int delay, input int index);
    bit [55:0] previous;
    bit [55:0] value = {core ? 8'h81 : 8'h42, 16'(delay), 8'(index), 24'hC0DE00 + 24'(delay)};
    bit [55:0] after;
    bit [31:0] status;
    bit request_at_release = 0;
    int waited = 0;
    // a root that was never written holds whatever the macro powered up with
    read_root(index, previous);
    reg_write(REG_ROOT_INDEX, 32'(index));
    reg_write(REG_ROOT_LO, value[31:0]);
    reg_busy = 1;
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_write = 1;
    vif.rp_addr = REG_ROOT_HI;
    vif.rp_wdata = {8'd0, value[55:32]};
    vif.rp_req = 1;
    fork
      begin
        #(delay * period_ns);
        if (core) begin
          core_reset(RST_N_MIN_EDGES);
          request_at_release = vif.rp_req === 1'b1;
        end else begin
          port_reset(REG_RST_N_MIN_EDGES);
        end
      end
      begin
        // the host holds its request until rp_ack, unless the port reset takes it down
        while (vif.rp_req === 1'b1 && vif.rp_ack !== 1'b1 && waited < 300) begin
          @(negedge vif.reg_clk);
          waited++;
        end
        if (vif.rp_req === 1'b1) begin
          if (vif.rp_ack !== 1'b1)
            fail($sformatf("no rp_ack for a commit cut by %s %0d clk periods in", core ? "rst_n" : "reg_rst_n", delay));
          @(posedge vif.reg_clk);
          #1.0;
          vif.rp_req = 0;
        end
      end
    join
    waited = 0;
    while (vif.rp_ack !== 1'b0 && waited < 300) begin
      @(negedge vif.reg_clk);
      waited++;
    end
    if (vif.rp_ack !== 1'b0) fail("rp_ack stays high after a commit cut by a reset");
    reg_busy = 0;

    if (core) begin
      wait_status(STATUS_READY, 1, 200, "ready after rst_n");
      read_status(status);
      check_count++;
      if (!request_at_release && status[STATUS_ABORTED])
        fail($sformatf("aborted set although rp_req was low when rst_n ended (%0d clk periods in)", delay));
      if (status[STATUS_ABORTED]) reg_write(REG_STATUS, 32'd1 << STATUS_ABORTED);
    end else begin
      reg_expect(REG_ID, ID_VALUE, $sformatf("first read after reg_rst_n %0d clk periods into a commit", delay), 1);
      read_status(status);
      check_count++;
      if (status[STATUS_ABORTED]) fail("aborted set by reg_rst_n alone");
    end
    if (status[STATUS_REFUSED]) begin
      fail($sformatf("a commit cut by %s %0d clk periods in was refused, so it was executed after the reset",
                     core ? "rst_n" : "reg_rst_n", delay));
      reg_write(REG_STATUS, 32'd1 << STATUS_REFUSED);
    end
    read_root(index, after);
    check_count += 2;
    if (after !== previous && after !== value)
      fail($sformatf("root %0d after a commit cut by %s %0d clk periods in: %h, expected %h or %h", index,
                     core ? "rst_n" : "reg_rst_n", delay, after, previous, value));
    if (core && after === previous && !status[STATUS_ABORTED])
      fail($sformatf("commit cut by rst_n %0d clk periods in neither took effect nor was reported as aborted", delay));
    root[index] = after;
  endtask

  // A write of enable = 1 cut by rst_n the given number of clk periods after rp_req rises. The
  // reset clears CONTROL and sets tree_lost, so the write must not be seen after it.
  task enable_cut_by_core_reset(input int delay);
    bit [31:0] status;
    int waited = 0;
    reg_busy = 1;
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_write = 1;
    vif.rp_addr = REG_CONTROL;
    vif.rp_wdata = 32'd1;
    vif.rp_req = 1;
    fork
      begin
        #(delay * period_ns);
        core_reset(RST_N_MIN_EDGES);
      end
      begin
        while (vif.rp_ack !== 1'b1 && waited < 300) begin
          @(negedge vif.reg_clk);
          waited++;
        end
        if (vif.rp_ack !== 1'b1) fail($sformatf("no rp_ack for an enable write cut by rst_n %0d clk periods in", delay));
        @(posedge vif.reg_clk);
        #1.0;
        vif.rp_req = 0;
      end
    join
    waited = 0;
    while (vif.rp_ack !== 1'b0 && waited < 300) begin
      @(negedge vif.reg_clk);
      waited++;
    end
    reg_busy = 0;
    model_enable = 0;
    wait_status(STATUS_READY, 1, 200, "ready after rst_n");
    read_status(status);
    reg_expect(REG_CONTROL, 32'd0, $sformatf("CONTROL after an enable write cut by rst_n %0d clk periods in", delay));
    check_count++;
    if (!status[STATUS_TREE_LOST])
      fail($sformatf("tree_lost cleared by an enable write cut by rst_n %0d clk periods in", delay));
    if (status[STATUS_ABORTED]) reg_write(REG_STATUS, 32'd1 << STATUS_ABORTED);
  endtask

  // One episode from a random traffic state: one reset alone or both at once, each at its
  // minimum length, then the checks that its domain needs and traffic against the model.
  task reset_from_random_state(input int episode, input int lines [$]);
    int kind = episode % 4;
    string name;
    default_knobs();
    stress_knobs();
    random_traffic(24 + rand_below(40), lines, 50);
    wait_cycles(60 + rand_below(300));
    name = kind == 0 ? "rst_n alone" : (kind == 1 ? "reg_rst_n alone"
         : (kind == 2 ? "rst_n ending while reg_rst_n is low" : "reg_rst_n ending while rst_n is low"));
    note_traffic_at_reset($sformatf("episode %0d, %s,", episode, name));
    case (kind)
      0: core_reset(RST_N_MIN_EDGES);
      1: port_reset(REG_RST_N_MIN_EDGES);
      2: fork
           core_reset(RST_N_MIN_EDGES);
           begin
             #((RST_N_MIN_EDGES - 8) * period_ns);
             port_reset(REG_RST_N_MIN_EDGES);
           end
         join
      default: fork
           port_reset(REG_RST_N_MIN_EDGES);
           begin
             repeat (2) @(posedge vif.reg_clk);
             #7.0;
             core_reset(RST_N_MIN_EDGES);
           end
         join
    endcase
    if (kind == 1) begin
      reg_expect(REG_ID, ID_VALUE, "ID in the first reg_clk cycle after reg_rst_n", 1);
      reg_expect(REG_CONTROL, 32'd1, "CONTROL kept over reg_rst_n");
      reg_expect(REG_OFFSET0 + 16'd12, cfg_offset[3], "offset kept over reg_rst_n");
      expect_status(STATUS_TREE_LOST, 0, "reg_rst_n alone loses no tree");
      expect_status(STATUS_ABORTED, 0, "reg_rst_n alone aborts nothing");
      wait_quiet();
    end else begin
      if (kind == 3) wait (vif.rst_n === 1'b1);
      first_cycle_after_core_reset(lines[rand_below(lines.size())]);
      recover_after_core_reset(lines[rand_below(lines.size())], 0);
      stress_knobs();
      random_traffic(40, lines, 50);
      wait_quiet();
    end
    default_knobs();
  endtask

  task test_reset();
    int lines [$];
    int random_lines [$];
    bit [31:0] value;
    bit [31:0] status;
    bring_up(1, 1);
    for (int i = 0; i < 32; i++) lines.push_back(line_of(i % 4, i % 2, i % 3, i % 4, i % 8));

    // rst_n in mid-traffic at its minimum length, a descriptor in the first cycle after it
    ch_latency = 60;
    cph_latency = 20;
    line_mode = LINES_MIXED;
    random_traffic(64, lines, 50);
    wait_cycles(150);
    note_traffic_at_reset("rst_n at its minimum length");
    core_reset(RST_N_MIN_EDGES);
    first_cycle_after_core_reset(lines[0]);
    recover_after_core_reset(lines[1], 1);
    random_traffic(200, lines, 50);
    wait_quiet();

    // rst_n while a register write is in flight
    fork
      reg_write(REG_OFFSET0 + 16'd8, 32'h1234);
      begin
        wait (vif.rp_req === 1'b1);
        #1.0;
        pulse_core_reset(30.5);
      end
    join
    reset_models_after_core_reset();
    wait_status(STATUS_READY, 1, 2000, "ready after rst_n");
    reg_expect(REG_OFFSET0 + 16'd8, 32'd0, "offset written while rst_n came");
    if (last_ack_time > rst_release_time)
      expect_status(STATUS_ABORTED, 1, "register write dropped by rst_n");
    else
      note("the write was acknowledged before rst_n ended, aborted not checked");
    reg_write(REG_STATUS, 32'd1 << STATUS_ABORTED);
    expect_status(STATUS_ABORTED, 0, "aborted cleared by writing 1");

    // each reset at each phase of a register access
    for (int phase = 0; phase < 6; phase++) begin
      bit acknowledged;
      interrupted_access(1, REG_ROOT_INDEX, 32'h11, phase, 1, acknowledged);
      wait_status(STATUS_READY, 1, 2000, "ready after rst_n");
      reg_expect(REG_ROOT_INDEX, 32'd0, $sformatf("write cut by rst_n %0d reg_clk cycles in", phase));
      // once rp_ack has reached the host the access is no longer in flight
      if (!acknowledged) expect_status(STATUS_ABORTED, 1, "request found high after rst_n");
      reg_write(REG_STATUS, 32'd1 << STATUS_ABORTED);
      interrupted_access(0, REG_OFFSET0, 32'h0, phase, 0, acknowledged);
      reg_expect(REG_ID, ID_VALUE, $sformatf("first read after reg_rst_n %0d reg_clk cycles into a read", phase));
      reg_write(REG_ROOT_INDEX, 32'(phase + 3));
      reg_expect(REG_ROOT_INDEX, 32'(phase + 3), "write after reg_rst_n");
      expect_status(STATUS_ABORTED, 0, "reg_rst_n alone aborts nothing");
    end

    bring_up(1, 1, 8);
    random_traffic(100, lines, 50);
    wait_quiet();

    // reg_rst_n alone at its minimum length, with traffic running
    random_traffic(150, lines, 50);
    wait_cycles(60);
    note_traffic_at_reset("reg_rst_n at its minimum length");
    port_reset(REG_RST_N_MIN_EDGES);
    reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after reg_rst_n", 1);
    reg_expect(REG_OFFSET0, cfg_offset[0], "offset kept over reg_rst_n");
    expect_status(STATUS_TREE_LOST, 0, "reg_rst_n alone loses no tree");
    expect_status(STATUS_READY, 1, "reg_rst_n alone keeps ready");
    wait_quiet();
    foreach (lines[i]) issue(OP_READ, lines[i]);
    wait_quiet();

    // both resets together, long
    random_traffic(64, lines, 50);
    wait_cycles(100);
    vif.reg_rst_n = 0;
    pulse_core_reset(30.5);
    vif.reg_rst_n = 1;
    reset_models_after_core_reset();
    wait_quiet();
    bring_up(1, 1, 8);
    random_traffic(100, lines, 50);
    wait_quiet();
    stop_idle("after both resets");
    check_roots("after both resets");

    // from random traffic states: each reset alone and both together at their minimum lengths
    restart();
    for (int i = 0; i < 40; i++)
      random_lines.push_back(line_of(rand_below(8), rand_below(3), rand_below(2), rand_below(4), rand_below(8)));
    for (int episode = 0; episode < 12; episode++) reset_from_random_state(episode, random_lines);
    stop_idle("after resets from random states");
    check_roots("after resets from random states");

    // beat 1 of every object 10 cycles after beat 0, in the first traffic after rst_n
    for (int episode = 0; episode < 3; episode++) begin
      pulse_core_reset(30.5);
      reset_models_after_core_reset();
      bring_up(1, 1, 8);
      ch_beat_gap = 10;
      for (int i = 0; i <= episode / 2; i++) issue(OP_READ, line_of(1 + 2 * episode + i, episode, i, 1, 2));
      wait_quiet();
      ch_beat_gap = 0;
    end
    stop_idle("at the end");
  endtask

  // +test=reset_access

  task test_reset_access();
    bit [55:0] sentinel;
    int span;
    bring_up(0, 1, 8);
    access_span(span);
    note($sformatf("a register write spans %0d clk periods from rp_req rising to rp_ack falling", span));

    // each reset in each clk cycle of a root commit
    for (int delay = 0; delay <= span; delay++) begin
      commit_cut_by_reset(1, delay, 8 + delay % 120);
      commit_cut_by_reset(0, delay, 8 + (delay + 60) % 120);
    end
    read_root(0, sentinel);
    check_count++;
    if (sentinel !== root[0]) fail($sformatf("root 0 changed by a commit cut by a reset: %h", sentinel));

    // rst_n in each clk cycle of a write of enable
    for (int delay = 0; delay <= span; delay++) enable_cut_by_core_reset(delay);

    // traffic afterwards
    reset_models_after_core_reset();
    bring_up(1, 1, 8);
    for (int i = 0; i < 16; i++) issue(i % 3 ? OP_READ : OP_WRITE, line_of(i % 8, i % 3, 1, i % 4, i % 8));
    wait_quiet();
    stop_idle("at the end");
    check_roots("at the end");
  endtask

  // +test=random

  task test_random();
    int lines [$];
    int roots [3];
    bring_up(1, 1);
    stress_knobs();
    for (int i = 0; i < 3; i++) roots[i] = rand_below(128);
    for (int i = 0; i < 40; i++)
      lines.push_back(line_of(roots[rand_below(3)], rand_below(3), rand_below(2), rand_below(4), rand_below(8)));
    random_traffic(600, lines, 45);
    wait_quiet();
    stop_idle("half way");
    restart();
    stress_knobs();
    random_traffic(600, lines, 45);
    wait_quiet();
    stop_idle("at the end");
    check_roots("at the end");
  endtask

  // +test=idle_rules

  // reads and writes taken and not yet answered in full
  function int requests_outstanding();
    int count = 0;
    for (int id = 0; id < 16; id++)
      if (request_table[id].busy && request_table[id].taken && request_table[id].stim.op != OP_INIT) count++;
    return count;
  endfunction

  task wait_taken();
    while (stim_q.size() > 0 || vif.fe_req_valid === 1'b1) @(posedge vif.clk);
  endtask

  task test_idle_rules();
    int line = line_of(5, 3, 4, 5, 6);
    int other = line_of(4, 6, 5, 4, 3);
    int fresh = line_of(6, 1, 2, 3, 0) >> 3;
    int start_serial;
    int idle_low_polls = 0;
    int polls = 0;
    bit committed = 0;
    bit [31:0] status;
    bit [55:0] value = 56'h00_0B1D_1E00_0006;
    bring_up(1, 1, 8);

    // enable written 0 while a write waits for its pads, then an initialize of its L0 node
    cph_latency = 300;
    issue(OP_WRITE, line);
    wait_taken();
    set_enable(0);
    model_busy = 1;
    issue_init(0, ite_ref::node_index(0, line));
    wait_taken();
    check_count++;
    if (requests_outstanding() == 0)
      fail("the write was answered before the initialize was taken, so the engine may have been idle");
    wait_quiet();
    model_busy = 0;
    cph_latency = 12;
    wait_status(STATUS_IDLE, 1, 4000, "idle after the write");
    wait_cycles(8);
    check_memory_image("after an initialize taken while a write ran");

    // Every response taken and the stop's writebacks held on ch_wb. A served initialize would
    // wait for ch_wb too, so its response is awaited only once ch_wb_ready returns.
    restart();
    issue(OP_WRITE, other);
    issue(OP_WRITE, line);
    wait_quiet();
    ch_wb_low_cycles = 1000000;
    ch_wb_high_cycles = 1;
    set_enable(0);
    read_status(status);
    check_count++;
    if (status[STATUS_IDLE]) fail($sformatf("STATUS.idle is 1 while dirty nodes wait on ch_wb: %h", status));
    model_busy = 1;
    issue_init(1, ite_ref::node_index(1, other));
    issue_init(0, fresh);
    wait_taken();
    wait_cycles(100);
    read_status(status);
    check_count++;
    if (status[STATUS_IDLE]) fail($sformatf("STATUS.idle rose before the writebacks left on ch_wb: %h", status));
    model_busy = 0;
    ch_wb_low_cycles = 0;
    wait_quiet();
    wait_status(STATUS_IDLE, 1, 4000, "idle once ch_wb_ready returns");
    wait_cycles(8);
    check_memory_image("after initializes taken in a stop");
    // nothing else writes this node
    check_count++;
    if (node_mem.exists(longint'(node_address(0, fresh))))
      fail($sformatf("L0 node %0d, whose initialize was refused, was written", fresh));

    // 200 initializes back to back while idle, and a root commit among them
    cph_latency = 30;
    expect_status(STATUS_IDLE, 1, "idle before the initializes");
    start_serial = serial_count;
    for (int i = 0; i < 200; i++) issue_init(0, (7 << 9) + i);
    while (work_pending()) begin
      read_status(status);
      polls++;
      check_count++;
      if (!status[STATUS_IDLE]) begin
        if (idle_low_polls == 0)
          fail($sformatf("STATUS.idle is 0 while only initializes run (%0d of 200 presented): %h",
                         serial_count - start_serial, status));
        idle_low_polls++;
      end
      if (!committed && serial_count - start_serial >= 20) begin
        write_root(6, value);
        root[6] = value;
        root_touched[6] = 1;
        committed = 1;
        check_count++;
        if (!work_pending()) fail("the initializes were all answered before the root commit ended");
        expect_status(STATUS_REFUSED, 0, "root commit while initializes run");
      end
    end
    note($sformatf("200 initializes while idle: %0d STATUS reads, %0d with idle 0", polls, idle_low_polls));
    check_count++;
    if (!committed) fail("the initializes were all answered before the root commit began");
    expect_status(STATUS_IDLE, 1, "idle after the initializes");
    check_roots("after the initializes");
  endtask

  // +test=reset_commit

  // A commit written at once, as bring-up does after ready, must be taken and read back.
  task commit_at_once(input int kind, input string when);
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] status;
    case (kind % 4)
      0: begin
        address = REG_KEY_HI;
        value = 32'h89AB_CDEF;
      end
      1: begin
        address = REG_BASE_HI;
        value = 32'h0000_CDEF;
      end
      2: begin
        address = REG_OFFSET0 + 16'(4 * ((kind / 4) % 4));
        value = 32'h0000_8900 + 32'(kind);
      end
      default: begin
        // ROOT_INDEX is 0 after rst_n
        address = REG_ROOT_HI;
        value = 32'h00AB_CDEF;
      end
    endcase
    reg_write(address, value);
    read_status(status);
    check_count++;
    if (status[STATUS_REFUSED]) begin
      fail($sformatf("commit of 0x%04h %s refused: STATUS %h", address, when, status));
      reg_write(REG_STATUS, 32'd1 << STATUS_REFUSED);
    end
    reg_expect(address, value, $sformatf("commit %s", when));
  endtask

  // after rst_n: the first STATUS read that shows ready shows idle too
  task commit_at_ready(input int kind, input string when);
    bit [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[STATUS_READY] && polls < 100);
    check_count += 2;
    if (!status[STATUS_READY]) begin
      fail($sformatf("%s: STATUS.ready not 1 after %0d reads", when, polls));
      finish_fail();
    end
    if (!status[STATUS_IDLE])
      fail($sformatf("%s: the first STATUS read that shows ready shows idle 0 (%h)", when, status));
    commit_at_once(kind, when);
  endtask

  task test_reset_commit();
    int lines [$];
    bit [31:0] status;
    for (int i = 0; i < 24; i++) lines.push_back(line_of(i % 4, i % 3, i % 2, i % 4, i % 8));
    commit_at_ready(0, "after power-up");

    // rst_n at its minimum length while idle, and in mid-traffic
    for (int episode = 1; episode <= 6; episode++) begin
      string when;
      if (episode % 2 == 0) begin
        bring_up(1, 1, 4);
        line_mode = LINES_MIXED;
        random_traffic(48, lines, 50);
        wait_cycles(80 + 41 * episode);
        note_traffic_at_reset($sformatf("episode %0d", episode));
        when = $sformatf("after rst_n in mid-traffic (episode %0d)", episode);
      end else begin
        wait_cycles(13 * episode);
        when = $sformatf("after rst_n while idle (episode %0d)", episode);
      end
      core_reset(RST_N_MIN_EDGES);
      reset_models_after_core_reset();
      line_mode = LINES_EARLY;
      commit_at_ready(episode, when);
    end

    // A read, then a write, refused while enable is 0. Once its second response has been
    // taken nothing is outstanding, so a STATUS read one reg_clk cycle later must show idle.
    bring_up(0, 1, 4);
    for (int k = 0; k < 2; k++) begin
      string what = k ? "write" : "read";
      expect_status(STATUS_IDLE, 1, $sformatf("idle before the refused %s", what));
      issue(k ? OP_WRITE : OP_READ, lines[k]);
      while (work_pending() || line_q.size() > 0) @(posedge vif.clk);
      #(IDLE_AFTER_RESPONSE_NS);
      reg_read(REG_STATUS, status, 1);
      check_count++;
      if (!status[STATUS_IDLE])
        fail($sformatf("STATUS.idle is 0 %0.1f ns after the second response of a refused %s: %h",
                       IDLE_AFTER_RESPONSE_NS, what, status));
      commit_at_once(7 + k, $sformatf("after a refused %s", what));
    end
  endtask

  // +test=reset_read

  // A register read cut by rst_n falling the given time after rp_req rises. The host holds its
  // request until rp_ack, over the reset. The read must return its word, or STATUS.aborted must
  // show after the reset that it was dropped.
  task read_cut_by_core_reset(input bit [15:0] address, input bit [31:0] expected, input real delay_ns,
                              inout int right, inout int aborted);
    logic [31:0] word = 'x;
    bit [31:0] status;
    logic clk_before;
    int waited = 0;
    reg_busy = 1;
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_write = 0;
    vif.rp_addr = address;
    vif.rp_wdata = '0;
    vif.rp_req = 1;
    fork
      begin
        // rst_n falls 11 ps after the sweep point, or 100 ps after a rising edge of clk within
        // 10 ps of it. On the edge itself the simulator's order of events decides which edge
        // takes the fall, and the RTL and the netlists differ there.
        if (delay_ns > 0.01) #(delay_ns - 0.01);
        clk_before = vif.clk;
        #0.02;
        if (clk_before === 1'b0 && vif.clk === 1'b1) #0.09;
        else #0.001;
        vif.rst_n = 0;
        repeat (RST_N_MIN_EDGES) @(posedge vif.clk);
        #0.1;
        vif.rst_n = 1;
        rst_release_time = $realtime;
      end
      begin
        while (vif.rp_ack !== 1'b1 && waited < 300) begin
          @(negedge vif.reg_clk);
          waited++;
        end
        if (vif.rp_ack !== 1'b1) fail($sformatf("no rp_ack for a read of 0x%04h cut by rst_n %0.1f ns in", address, delay_ns));
        word = vif.rp_rdata;
        @(posedge vif.reg_clk);
        #1.0;
        vif.rp_req = 0;
      end
    join
    waited = 0;
    while (vif.rp_ack !== 1'b0 && waited < 300) begin
      @(negedge vif.reg_clk);
      waited++;
    end
    reg_busy = 0;
    reset_models_after_core_reset();
    read_status(status);
    check_count++;
    if (word === expected) right++;
    if (status[STATUS_ABORTED]) begin
      aborted++;
      reg_write(REG_STATUS, 32'd1 << STATUS_ABORTED);
    end else if (word !== expected) begin
      fail($sformatf("read of 0x%04h cut by rst_n %0.1f ns after rp_req rose returned %h, expected %h, and aborted is clear",
                     address, delay_ns, word, expected));
    end
  endtask

  // time from rp_req rising to rp_ack at the host, for a plain read
  task read_span(input bit [15:0] address, output real span);
    real start;
    int waited = 0;
    reg_busy = 1;
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_write = 0;
    vif.rp_addr = address;
    vif.rp_req = 1;
    start = $realtime;
    while (vif.rp_ack !== 1'b1 && waited < 200) begin
      @(negedge vif.reg_clk);
      waited++;
    end
    span = $realtime - start;
    @(posedge vif.reg_clk);
    #1.0;
    vif.rp_req = 0;
    while (vif.rp_ack !== 1'b0 && waited < 400) begin
      @(negedge vif.reg_clk);
      waited++;
    end
    reg_busy = 0;
  endtask

  task test_reset_read();
    bit [55:0] selected = 56'h00_5E1E_C700_0042D3;
    bit [55:0] value;
    real span;
    int right;
    int aborted;
    int reads;
    wait_status(STATUS_READY, 1, 2000, "ready after rst_n");
    wait_status(STATUS_IDLE, 1, 200, "idle after rst_n");
    // Root 0, which rst_n selects, holds another word, so a read done after the reset shows.
    write_root(0, 56'h00_0000_0000_1111);
    write_root(5, selected);
    root[5] = selected;
    root_touched[5] = 1;

    // rst_n falling at every step from rp_req rising until past the acknowledge, the steps of
    // the ID reads half way between those of the ROOT_LO reads
    for (int target = 0; target < 2; target++) begin
      bit [15:0] address = target == 0 ? REG_ROOT_LO : REG_ID;
      bit [31:0] expected = target == 0 ? selected[31:0] : ID_VALUE;
      string name = target == 0 ? "ROOT_LO" : "ID";
      if (target == 0) reg_write(REG_ROOT_INDEX, 32'd5);
      read_span(address, span);
      right = 0;
      aborted = 0;
      reads = 0;
      for (real delay = 0.5 * target * RESET_READ_STEP_NS; delay <= span + 2.0; delay += RESET_READ_STEP_NS) begin
        if (target == 0) reg_write(REG_ROOT_INDEX, 32'd5);
        read_cut_by_core_reset(address, expected, delay, right, aborted);
        reads++;
      end
      note($sformatf("%s: rp_ack at the host %0.1f ns after rp_req; %0d reads cut by rst_n, %0d returned their word, %0d reported as aborted",
                     name, span, reads, right, aborted));
      check_count++;
      if (right == 0 || aborted == 0)
        fail($sformatf("the sweep over reads of %s did not reach both ends of the access", name));
    end
    wait_status(STATUS_READY, 1, 200, "ready at the end");
    read_root(5, value);
    check_count++;
    if (value !== selected) fail($sformatf("root 5 changed over the resets: %h, expected %h", value, selected));
  endtask

  // +test=late_pads

  // Full misses on different L3 nodes, 16 in flight, each line right after its descriptor and
  // every pad late, so that the lanes fill with objects waiting for pads. The ch_in monitor
  // of every run bounds how long ch_in_ready stays low meanwhile.
  task test_late_pads();
    int peak = 0;
    bring_up(1, 1, LATE_PADS_ROOTS);
    note($sformatf("%0d lanes", lanes));
    ch_latency = 40;
    cph_latency = 200;
    cph_credit_delay = 0;
    line_mode = LINES_EARLY;
    for (int round = 0; round < LATE_PADS_READS / LATE_PADS_ROOTS; round++) begin
      for (int r = 0; r < LATE_PADS_ROOTS; r++)
        issue(OP_READ, line_of(r, round, (r + round) % 8, r % 8, round), 4, 0);
      while (work_pending() || line_q.size() > 0) begin
        @(posedge vif.clk);
        if (outstanding_count > peak) peak = outstanding_count;
      end
      // the stop empties the cache, so the next round misses every level again
      stop_idle($sformatf("after round %0d", round));
      restart();
    end
    foreach (done_q[i])
      if (done_q[i].stim.group == 4) begin
        check_count++;
        if (done_q[i].fetches != 4)
          fail($sformatf("%s took %0d node reads, not a miss at every level", describe(done_q[i]), done_q[i].fetches));
      end
    check_count++;
    if (peak < ENGINE_IDS) fail($sformatf("at most %0d reads were in flight, not %0d", peak, ENGINE_IDS));
    stop_idle("at the end");
  endtask

  task run(real clock_period);
    period_ns = clock_period;
    drive_ns = period_ns * 0.2;
    init_signals();
    vif.rst_n = 0;
    vif.reg_rst_n = 0;
    error_count = 0;
    check_count = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ch_in_stall_bound=%d", ch_in_stall_bound)) ch_in_stall_bound = CH_IN_STALL_BOUND;
    if (!$value$plusargs("reg_ack_bound=%d", reg_ack_bound)) reg_ack_bound = REG_ACK_BOUND;
    if (!$value$plusargs("fe_req_ready_low_bound=%d", fe_ready_low_bound)) fe_ready_low_bound = FE_REQ_READY_LOW_BOUND;
    rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
    clear_counters();
    default_knobs();
    default_config();
    clear_memory();
    mem_junk = 0;
    fe_drop();
    ch_drop();
    cph_drop();
    fork
      sampler();
      reset_edge_counter();
      core_loop();
      reg_monitor();
      reg_ack_timer();
      time_limit();
    join_none
    reference_self_test();
    if (error_count != 0) finish_fail();

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    #40.0;
    vif.reg_rst_n = 1;
    vif.rst_n = 1;
    rst_release_time = $realtime;

    case (test_name)
      "directed":    test_directed();
      "tamper":      test_tamper();
      "victims":     test_victims();
      "early_lines": test_early_lines();
      "worst":       test_worst();
      "config":      test_config();
      "init":        test_init();
      "workload":    test_workload();
      "mixed_lines": test_mixed_lines();
      "reset":       test_reset();
      "reset_access": test_reset_access();
      "random":      test_random();
      "idle_rules":  test_idle_rules();
      "reset_commit": test_reset_commit();
      "reset_read":  test_reset_read();
      "late_pads":   test_late_pads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    if (error_count != 0) finish_fail();
    print_monitor_figures();
    $display("test %s: %0d checks, %0d requests, %0d node reads, %0d node writes, %0d nonces, %0d register accesses, %0d cycles",
             test_name, check_count, serial_count, node_reads, node_writes, nonce_count, reg_accesses, cycle);
    $display("responses: %0d pass, %0d integrity failure, %0d refused", status_count[ST_PASS],
             status_count[ST_FAIL], status_count[ST_REFUSED]);
    $display("BENCH PASS");
    $finish;
  endtask

  task time_limit();
    #2ms;
    fail("run time limit of 2 ms reached");
    finish_fail();
  endtask

endclass

module ite_tb;

  // Lane count of the engine: ITE_TB_LANES sets it for the lane runs
  // (scripts/lanes.mk). Without it the engine is instantiated with no
  // parameter, since a netlist has none.
`ifdef ITE_TB_LANES
  localparam int LANES = `ITE_TB_LANES;
`else
  localparam int LANES = 4;
`endif

  logic clk;
  logic reg_clk;
  real period_ns;
  ite_bench bench;

  ite_tb_if bench_if (.clk(clk), .reg_clk(reg_clk));

  // The engine's inputs. The class writes the interface's members, and a process of this
  // module copies each member to the variable on the engine's port: at time zero, and again
  // each time the member changes. Verilator 5.046 does not schedule logic whose only inputs
  // are members that a class writes through the virtual interface (doc/design_review.rst,
  // case 22); logic that reads these variables it does. With ITE_TB_PORTS_FROM_INTERFACE
  // defined, the engine reads the members straight, as the smallest case of that fault
  // needs (make sim-stale-case).
`ifdef ITE_TB_PORTS_FROM_INTERFACE
  `define ITE_TB_INPUT(name, width) \
    wire [width-1:0] pin_``name = bench_if.name;
`else
  `define ITE_TB_INPUT(name, width) \
    logic [width-1:0] pin_``name; \
    initial begin \
      pin_``name = bench_if.name; \
      forever begin @(bench_if.name); pin_``name = bench_if.name; end \
    end
`endif
  `ITE_TB_INPUT(rst_n, 1)
  `ITE_TB_INPUT(reg_rst_n, 1)
  `ITE_TB_INPUT(fe_req_valid, 1)
  `ITE_TB_INPUT(fe_req_desc, 64)
  `ITE_TB_INPUT(fe_rsp_ready, 1)
  `ITE_TB_INPUT(ch_mreq_ready, 1)
  `ITE_TB_INPUT(ch_in_valid, 1)
  `ITE_TB_INPUT(ch_in_data, 256)
  `ITE_TB_INPUT(ch_in_side, 64)
  `ITE_TB_INPUT(ch_wb_ready, 1)
  `ITE_TB_INPUT(cph_nonce_credit, 1)
  `ITE_TB_INPUT(cph_pad_valid, 1)
  `ITE_TB_INPUT(cph_pad, 64)
  `ITE_TB_INPUT(rp_req, 1)
  `ITE_TB_INPUT(rp_write, 1)
  `ITE_TB_INPUT(rp_addr, 16)
  `ITE_TB_INPUT(rp_wdata, 32)
  `ITE_TB_INPUT(scan_en, 1)
  `ITE_TB_INPUT(scan_in, 16)
  `undef ITE_TB_INPUT

`ifdef ITE_TB_LANES
  ite #(
    .LANES (LANES)
  ) dut (
`else
  ite dut (
`endif
    .clk              (clk),
    .rst_n            (pin_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (pin_reg_rst_n),
    .fe_req_valid     (pin_fe_req_valid),
    .fe_req_ready     (bench_if.fe_req_ready),
    .fe_req_desc      (pin_fe_req_desc),
    .fe_rsp_valid     (bench_if.fe_rsp_valid),
    .fe_rsp_ready     (pin_fe_rsp_ready),
    .fe_rsp_data      (bench_if.fe_rsp_data),
    .ch_mreq_valid    (bench_if.ch_mreq_valid),
    .ch_mreq_ready    (pin_ch_mreq_ready),
    .ch_mreq_desc     (bench_if.ch_mreq_desc),
    .ch_in_valid      (pin_ch_in_valid),
    .ch_in_ready      (bench_if.ch_in_ready),
    .ch_in_data       (pin_ch_in_data),
    .ch_in_side       (pin_ch_in_side),
    .ch_wb_valid      (bench_if.ch_wb_valid),
    .ch_wb_ready      (pin_ch_wb_ready),
    .ch_wb_data       (bench_if.ch_wb_data),
    .cph_nonce_valid  (bench_if.cph_nonce_valid),
    .cph_nonce        (bench_if.cph_nonce),
    .cph_nonce_credit (pin_cph_nonce_credit),
    .cph_pad_valid    (pin_cph_pad_valid),
    .cph_pad          (pin_cph_pad),
    .cph_pad_credit   (bench_if.cph_pad_credit),
    .rp_req           (pin_rp_req),
    .rp_write         (pin_rp_write),
    .rp_addr          (pin_rp_addr),
    .rp_wdata         (pin_rp_wdata),
    .rp_ack           (bench_if.rp_ack),
    .rp_rdata         (bench_if.rp_rdata),
    .scan_en          (pin_scan_en),
    .scan_in          (pin_scan_in),
    .scan_out         (bench_if.scan_out)
  );

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // odd phase against clk
  initial begin
    reg_clk = 0;
    #3.7;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #0.001;
    bench = new(bench_if);
    bench.lanes = LANES;
    bench.run(period_ns);
  end

endmodule
