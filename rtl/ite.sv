// Integrity-tree engine of one DDR5 subchannel
module ite #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    input  logic         fe_req_valid,
    output logic         fe_req_ready,
    input  logic [63:0]  fe_req_desc,
    output logic         fe_rsp_valid,
    input  logic         fe_rsp_ready,
    output logic [63:0]  fe_rsp_data,

    output logic         ch_mreq_valid,
    input  logic         ch_mreq_ready,
    output logic [63:0]  ch_mreq_desc,
    input  logic         ch_in_valid,
    output logic         ch_in_ready,
    input  logic [255:0] ch_in_data,
    input  logic [63:0]  ch_in_side,
    output logic         ch_wb_valid,
    input  logic         ch_wb_ready,
    output logic [255:0] ch_wb_data,

    output logic         cph_nonce_valid,
    output logic [127:0] cph_nonce,
    input  logic         cph_nonce_credit,
    input  logic         cph_pad_valid,
    input  logic [63:0]  cph_pad,
    output logic         cph_pad_credit,

    input  logic         rp_req,
    input  logic         rp_write,
    input  logic [15:0]  rp_addr,
    input  logic [31:0]  rp_wdata,
    output logic         rp_ack,
    output logic [31:0]  rp_rdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Node slots: the lanes' PLQ slots less the 16 that the lines may hold
    localparam int NODE_SLOTS = 16 * LANES - 16;
    localparam int SLOT_BITS  = $clog2(NODE_SLOTS + 1);

    // Chains are stitched after synthesis
    assign scan_out = 16'd0;

    logic rst;

    ite_reset_sync u_rst_sync (
        .clk      (clk),
        .scan_en  (scan_en),
        .rst_n_in (rst_n),
        .rst      (rst)
    );

    // Registers and root counters
    logic [63:0]  key_h;
    logic [63:0]  key_k;
    logic [47:0]  node_base;
    logic [127:0] level_offset;
    logic         ctrl_enable;
    logic         stat_idle;
    logic         stat_ready;
    logic         reg_root_rd;
    logic         reg_root_wr;
    logic [6:0]   reg_root_index;
    logic [55:0]  reg_root_wdata;
    logic         reg_root_done;
    logic [55:0]  reg_root_rdata;

    ite_regs u_regs (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .rp_req       (rp_req),
        .rp_write     (rp_write),
        .rp_addr      (rp_addr),
        .rp_wdata     (rp_wdata),
        .rp_ack       (rp_ack),
        .rp_rdata     (rp_rdata),
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .key_h        (key_h),
        .key_k        (key_k),
        .node_base    (node_base),
        .level_offset (level_offset),
        .ctrl_enable  (ctrl_enable),
        .stat_idle    (stat_idle),
        .stat_ready   (stat_ready),
        .root_rd      (reg_root_rd),
        .root_wr      (reg_root_wr),
        .root_index   (reg_root_index),
        .root_wdata   (reg_root_wdata),
        .root_done    (reg_root_done),
        .root_rdata   (reg_root_rdata)
    );

    logic        root_rd;
    logic        root_wr;
    logic [6:0]  root_index;
    logic [55:0] root_wdata;
    logic [55:0] root_rdata;

    ite_root u_root (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .eng_rd    (root_rd),
        .eng_wr    (root_wr),
        .eng_index (root_index),
        .eng_wdata (root_wdata),
        .eng_rdata (root_rdata),
        .reg_rd    (reg_root_rd),
        .reg_wr    (reg_root_wr),
        .reg_index (reg_root_index),
        .reg_wdata (reg_root_wdata),
        .reg_done  (reg_root_done),
        .reg_rdata (reg_root_rdata)
    );

    // Request table views
    logic [15:0][18:0]      entry_line;
    logic [15:0]            entry_write;
    logic [15:0][31:0]      entry_rows;
    logic [15:0]            entry_hold_line;
    logic [15:0][4:0]       entry_counter_valid;
    logic [15:0][1:0]       entry_op;
    logic [15:0]            entry_update;
    logic [15:0][55:0]      entry_mac;
    logic [15:0][4:0][55:0] entry_counter;

    // Lookup and table
    logic [15:0] lookup_eligible;
    logic        pick_valid;
    logic [3:0]  pick_id;
    logic        direct_valid;
    logic [3:0]  direct_id;
    logic [18:0] direct_line;
    logic        direct_write;
    logic        direct_taken;
    logic        result_valid;
    logic [3:0]  result_id;
    logic [1:0]  result_kind;
    logic [3:0]  result_fetch;
    logic [3:0]  result_pin;
    logic [31:0] result_rows;
    logic        hit_valid;
    logic [3:0]  hit_id;
    logic [55:0] hit_value;
    logic        job_write;
    logic [3:0]  job_id;
    logic [2:0]  job_object;
    logic [55:0] job_value;
    logic        job_ready;
    logic        retry;
    logic [SLOT_BITS-1:0] slots_available;
    logic        reserve_valid;
    logic [2:0]  reserve_count;
    logic        lookup_root_read;
    logic [6:0]  lookup_root_index;
    logic        lookup_root_grant;
    logic        flush_request;
    logic        flush_done;
    logic        walk_done;

    // Node cache ports
    logic             tag_ce;
    logic             tag_we;
    logic [5:0]       tag_set;
    logic [3:0]       tag_way_we;
    logic [12:0]      tag_wdata;
    logic [3:0][12:0] tag_rdata;
    logic [5:0]       query_set;
    logic [3:0][3:0]  query_state;
    logic             lookup_update_valid;
    logic [7:0]       lookup_update_row;
    logic [3:0]       lookup_update_set;
    logic [3:0]       lookup_update_clear;
    logic             release_valid;
    logic [7:0]       release_row;
    logic [3:0]       release_set;
    logic [3:0]       release_clear;
    logic             finish_update_valid;
    logic [7:0]       finish_update_row;
    logic [3:0]       finish_update_set;
    logic [3:0]       finish_update_clear;
    logic             invalidate_all;
    logic             fill_valid;
    logic             fill_half;
    logic [7:0]       fill_row;
    logic [255:0]     fill_wdata;
    logic             mac_read;
    logic             mac_write;
    logic             mac_half;
    logic [7:0]       mac_row;
    logic [55:0]      mac_value;
    logic             mac_grant;
    logic             inject_read;
    logic             inject_half;
    logic [7:0]       inject_read_row;
    logic             inject_grant;
    logic             counter_read;
    logic [1:0]       counter_macro;
    logic [7:0]       counter_row;
    logic             counter_grant;
    logic             wb_read;
    logic             wb_half;
    logic [7:0]       wb_row;
    logic             wb_grant;
    logic [3:0][127:0] data_rdata;

    // Fill and update
    logic        fill_counter_write;
    logic [3:0]  fill_counter_id;
    logic [2:0]  fill_counter_object;
    logic [55:0] fill_counter_value;
    logic        fill_mac_write;
    logic [3:0]  fill_mac_id;
    logic [55:0] fill_mac_value;
    logic        arrive_valid;
    logic [3:0]  arrive_id;
    logic [1:0]  arrive_level;
    logic        inject_request;
    logic [3:0]  inject_id;
    logic [1:0]  inject_level;
    logic [7:0]  inject_row;
    logic [2:0]  inject_slot;
    logic        inject_done;
    logic        counter_event;
    logic [3:0]  counter_event_id;
    logic [2:0]  counter_event_object;
    logic        node_slot_freed;

    // Finish
    logic        verdict_valid;
    logic [3:0]  verdict_id;
    logic [2:0]  verdict_object;
    logic        verdict_pass;
    logic [55:0] verdict_tag;
    logic        rehash_done;
    logic [3:0]  rehash_id;
    logic [1:0]  rehash_level;
    logic        init_candidate_valid;
    logic [3:0]  init_candidate_id;
    logic [17:0] init_candidate_node;
    logic        init_start;
    logic        init_valid;
    logic [3:0]  init_id;
    logic [1:0]  init_level;
    logic [15:0] init_node;
    logic [55:0] init_mac;
    logic        init_busy;

    // Writeback
    logic             push_valid;
    logic             push_write;
    logic [1:0]       push_level;
    logic [15:0]      push_node;
    logic [3:0]       push_id;
    logic [7:0]       push_row;
    logic             push_hold;
    logic [3:0]       free_count;
    logic [11:0]      match_valid;
    logic [11:0][17:0] match_key;
    logic             cache_wb_done;
    logic             init_done;
    logic [3:0]       init_done_id;
    logic             wb_idle;
    logic [3:0][47:0] level_base;

    ite_dispatch #(
        .NODE_SLOTS (NODE_SLOTS),
        .SLOT_BITS  (SLOT_BITS)
    ) u_dispatch (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .fe_req_valid         (fe_req_valid),
        .fe_req_ready         (fe_req_ready),
        .fe_req_desc          (fe_req_desc),
        .fe_rsp_valid         (fe_rsp_valid),
        .fe_rsp_ready         (fe_rsp_ready),
        .fe_rsp_data          (fe_rsp_data),
        .ctrl_enable          (ctrl_enable),
        .stat_idle            (stat_idle),
        .stat_ready           (stat_ready),
        .lookup_eligible      (lookup_eligible),
        .entry_line           (entry_line),
        .entry_write          (entry_write),
        .pick_valid           (pick_valid),
        .pick_id              (pick_id),
        .direct_valid         (direct_valid),
        .direct_id            (direct_id),
        .direct_line          (direct_line),
        .direct_write         (direct_write),
        .direct_taken         (direct_taken),
        .result_valid         (result_valid),
        .result_id            (result_id),
        .result_kind          (result_kind),
        .result_fetch         (result_fetch),
        .result_pin           (result_pin),
        .result_rows          (result_rows),
        .hit_valid            (hit_valid),
        .hit_id               (hit_id),
        .hit_value            (hit_value),
        .job_write            (job_write),
        .job_id               (job_id),
        .job_object           (job_object),
        .job_value            (job_value),
        .job_ready            (job_ready),
        .retry                (retry),
        .slots_available      (slots_available),
        .reserve_valid        (reserve_valid),
        .reserve_count        (reserve_count),
        .lookup_root_read     (lookup_root_read),
        .lookup_root_index    (lookup_root_index),
        .lookup_root_grant    (lookup_root_grant),
        .flush_request        (flush_request),
        .flush_done           (flush_done),
        .walk_done            (walk_done),
        .root_rd              (root_rd),
        .root_wr              (root_wr),
        .root_index           (root_index),
        .root_wdata           (root_wdata),
        .root_rdata           (root_rdata),
        .entry_rows           (entry_rows),
        .entry_hold_line      (entry_hold_line),
        .entry_counter_valid  (entry_counter_valid),
        .fill_counter_write   (fill_counter_write),
        .fill_counter_id      (fill_counter_id),
        .fill_counter_object  (fill_counter_object),
        .fill_counter_value   (fill_counter_value),
        .fill_mac_write       (fill_mac_write),
        .fill_mac_id          (fill_mac_id),
        .fill_mac_value       (fill_mac_value),
        .arrive_valid         (arrive_valid),
        .arrive_id            (arrive_id),
        .arrive_level         (arrive_level),
        .inject_request       (inject_request),
        .inject_id            (inject_id),
        .inject_level         (inject_level),
        .inject_row           (inject_row),
        .inject_slot          (inject_slot),
        .inject_done          (inject_done),
        .counter_event        (counter_event),
        .counter_event_id     (counter_event_id),
        .counter_event_object (counter_event_object),
        .node_slot_freed      (node_slot_freed),
        .release_valid        (release_valid),
        .release_row          (release_row),
        .release_set          (release_set),
        .release_clear        (release_clear),
        .entry_op             (entry_op),
        .entry_update         (entry_update),
        .entry_mac            (entry_mac),
        .entry_counter        (entry_counter),
        .verdict_valid        (verdict_valid),
        .verdict_id           (verdict_id),
        .verdict_object       (verdict_object),
        .verdict_pass         (verdict_pass),
        .verdict_tag          (verdict_tag),
        .rehash_done          (rehash_done),
        .rehash_id            (rehash_id),
        .rehash_level         (rehash_level),
        .init_candidate_valid (init_candidate_valid),
        .init_candidate_id    (init_candidate_id),
        .init_candidate_node  (init_candidate_node),
        .init_start           (init_start),
        .init_done            (init_done),
        .init_done_id         (init_done_id),
        .cache_wb_done        (cache_wb_done),
        .wb_idle              (wb_idle)
    );

    ite_lookup #(
        .SLOT_BITS (SLOT_BITS)
    ) u_lookup (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .eligible        (lookup_eligible),
        .entry_line      (entry_line),
        .entry_write     (entry_write),
        .pick_valid      (pick_valid),
        .pick_id         (pick_id),
        .direct_valid    (direct_valid),
        .direct_id       (direct_id),
        .direct_line     (direct_line),
        .direct_write    (direct_write),
        .direct_taken    (direct_taken),
        .result_valid    (result_valid),
        .result_id       (result_id),
        .result_kind     (result_kind),
        .result_fetch    (result_fetch),
        .result_pin      (result_pin),
        .result_rows     (result_rows),
        .hit_valid       (hit_valid),
        .hit_id          (hit_id),
        .hit_value       (hit_value),
        .job_write       (job_write),
        .job_id          (job_id),
        .job_object      (job_object),
        .job_value       (job_value),
        .job_ready       (job_ready),
        .retry           (retry),
        .slots_available (slots_available),
        .reserve_valid   (reserve_valid),
        .reserve_count   (reserve_count),
        .root_read       (lookup_root_read),
        .root_index      (lookup_root_index),
        .root_grant      (lookup_root_grant),
        .root_rdata      (root_rdata),
        .tag_ce          (tag_ce),
        .tag_we          (tag_we),
        .tag_set         (tag_set),
        .tag_way_we      (tag_way_we),
        .tag_wdata       (tag_wdata),
        .tag_rdata       (tag_rdata),
        .query_set       (query_set),
        .query_state     (query_state),
        .update_valid    (lookup_update_valid),
        .update_row      (lookup_update_row),
        .update_set      (lookup_update_set),
        .update_clear    (lookup_update_clear),
        .invalidate_all  (invalidate_all),
        .counter_read    (counter_read),
        .counter_macro   (counter_macro),
        .counter_row     (counter_row),
        .counter_grant   (counter_grant),
        .data_rdata      (data_rdata),
        .push_valid      (push_valid),
        .push_write      (push_write),
        .push_level      (push_level),
        .push_node       (push_node),
        .push_id         (push_id),
        .push_row        (push_row),
        .push_hold       (push_hold),
        .free_count      (free_count),
        .match_valid     (match_valid),
        .match_key       (match_key),
        .flush_request   (flush_request),
        .flush_done      (flush_done),
        .walk_done       (walk_done)
    );

    ite_node_cache u_node_cache (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .tag_ce         (tag_ce),
        .tag_we         (tag_we),
        .tag_set        (tag_set),
        .tag_way_we     (tag_way_we),
        .tag_wdata      (tag_wdata),
        .tag_rdata      (tag_rdata),
        .query_set      (query_set),
        .query_state    (query_state),
        .update_a_valid (lookup_update_valid),
        .update_a_row   (lookup_update_row),
        .update_a_set   (lookup_update_set),
        .update_a_clear (lookup_update_clear),
        .update_b_valid (release_valid),
        .update_b_row   (release_row),
        .update_b_set   (release_set),
        .update_b_clear (release_clear),
        .update_c_valid (finish_update_valid),
        .update_c_row   (finish_update_row),
        .update_c_set   (finish_update_set),
        .update_c_clear (finish_update_clear),
        .invalidate_all (invalidate_all),
        .fill_valid     (fill_valid),
        .fill_half      (fill_half),
        .fill_row       (fill_row),
        .fill_wdata     (fill_wdata),
        .mac_read       (mac_read),
        .mac_write      (mac_write),
        .mac_half       (mac_half),
        .mac_row        (mac_row),
        .mac_value      (mac_value),
        .mac_grant      (mac_grant),
        .inject_read    (inject_read),
        .inject_half    (inject_half),
        .inject_row     (inject_read_row),
        .inject_grant   (inject_grant),
        .counter_read   (counter_read),
        .counter_macro  (counter_macro),
        .counter_row    (counter_row),
        .counter_grant  (counter_grant),
        .wb_read        (wb_read),
        .wb_half        (wb_half),
        .wb_row         (wb_row),
        .wb_grant       (wb_grant),
        .data_rdata     (data_rdata)
    );

    ite_writeback u_writeback (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .node_base     (node_base),
        .level_offset  (level_offset),
        .level_base    (level_base),
        .push_valid    (push_valid),
        .push_write    (push_write),
        .push_level    (push_level),
        .push_node     (push_node),
        .push_id       (push_id),
        .push_row      (push_row),
        .push_hold     (push_hold),
        .free_count    (free_count),
        .init_valid    (init_valid),
        .init_id       (init_id),
        .init_level    (init_level),
        .init_node     (init_node),
        .init_mac      (init_mac),
        .init_busy     (init_busy),
        .wb_read       (wb_read),
        .wb_half       (wb_half),
        .wb_row        (wb_row),
        .wb_grant      (wb_grant),
        .data_rdata    (data_rdata),
        .ch_mreq_valid (ch_mreq_valid),
        .ch_mreq_ready (ch_mreq_ready),
        .ch_mreq_desc  (ch_mreq_desc),
        .ch_wb_valid   (ch_wb_valid),
        .ch_wb_ready   (ch_wb_ready),
        .ch_wb_data    (ch_wb_data),
        .match_valid   (match_valid),
        .match_key     (match_key),
        .cache_wb_done (cache_wb_done),
        .init_done     (init_done),
        .init_done_id  (init_done_id),
        .idle          (wb_idle)
    );

    // Lanes
    logic [LANES-1:0]       lane_free;
    logic [LANES-1:0][4:0]  lane_load;
    logic [LANES-1:0]       lane_pick;
    logic [LANES-1:0]       beat_valid;
    logic                   beat_first;
    logic [255:0]           beat_data;
    logic [3:0]             beat_id;
    logic [2:0]             beat_object;
    logic                   beat_ready;
    logic [LANES-1:0]       candidate_valid;
    logic [LANES-1:0][3:0]  candidate_id;
    logic [LANES-1:0][2:0]  candidate_object;
    logic [LANES-1:0]       can_start;
    logic [LANES-1:0]       lane_start;
    logic [LANES-1:0]       hash_valid;
    logic [LANES-1:0][63:0] hash_value;
    logic [LANES-1:0][55:0] mac_gather;
    logic [LANES-1:0]       slot_freed;
    logic [LANES-1:0]       slot_freed_node;

    ite_fill #(
        .LANES (LANES)
    ) u_fill (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .ports_open          (stat_ready),
        .ch_in_valid         (ch_in_valid),
        .ch_in_ready         (ch_in_ready),
        .ch_in_data          (ch_in_data),
        .ch_in_side          (ch_in_side),
        .entry_rows          (entry_rows),
        .entry_line          (entry_line),
        .entry_hold_line     (entry_hold_line),
        .entry_counter_valid (entry_counter_valid),
        .inject_request      (inject_request),
        .inject_id           (inject_id),
        .inject_level        (inject_level),
        .inject_row          (inject_row),
        .inject_slot         (inject_slot),
        .inject_done         (inject_done),
        .fill_valid          (fill_valid),
        .fill_half           (fill_half),
        .fill_row            (fill_row),
        .fill_wdata          (fill_wdata),
        .inject_read         (inject_read),
        .inject_half         (inject_half),
        .inject_read_row     (inject_read_row),
        .inject_grant        (inject_grant),
        .data_rdata          (data_rdata),
        .lane_free           (lane_free),
        .lane_load           (lane_load),
        .lane_pick           (lane_pick),
        .beat_valid          (beat_valid),
        .beat_first          (beat_first),
        .beat_data           (beat_data),
        .beat_id             (beat_id),
        .beat_object         (beat_object),
        .beat_ready          (beat_ready),
        .counter_write       (fill_counter_write),
        .counter_id          (fill_counter_id),
        .counter_object      (fill_counter_object),
        .counter_value       (fill_counter_value),
        .mac_write           (fill_mac_write),
        .mac_id              (fill_mac_id),
        .mac_value           (fill_mac_value),
        .arrive_valid        (arrive_valid),
        .arrive_id           (arrive_id),
        .arrive_level        (arrive_level)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic        lane_in_valid;
        logic        lane_in_first;
        logic [63:0] lane_in_word;

        ite_plq u_plq (
            .clk              (clk),
            .rst              (rst),
            .scan_en          (scan_en),
            .lane_free        (lane_free[l]),
            .lane_load        (lane_load[l]),
            .lane_pick        (lane_pick[l]),
            .beat_valid       (beat_valid[l]),
            .beat_first       (beat_first),
            .beat_data        (beat_data),
            .beat_id          (beat_id),
            .beat_object      (beat_object),
            .beat_ready       (beat_ready),
            .counter_valid    (counter_event),
            .counter_id       (counter_event_id),
            .counter_object   (counter_event_object),
            .candidate_valid  (candidate_valid[l]),
            .candidate_id     (candidate_id[l]),
            .candidate_object (candidate_object[l]),
            .can_start        (can_start[l]),
            .start            (lane_start[l]),
            .hash_valid       (lane_in_valid),
            .hash_first       (lane_in_first),
            .hash_word        (lane_in_word),
            .mac_gather       (mac_gather[l]),
            .slot_freed       (slot_freed[l]),
            .slot_freed_node  (slot_freed_node[l])
        );

        ite_hash_lane u_hash (
            .clk       (clk),
            .rst       (rst),
            .scan_en   (scan_en),
            .key_h     (key_h),
            .key_k     (key_k),
            .in_valid  (lane_in_valid),
            .in_first  (lane_in_first),
            .in_word   (lane_in_word),
            .out_valid (hash_valid[l]),
            .out_hash  (hash_value[l])
        );
    end

    assign node_slot_freed = |(slot_freed & slot_freed_node);

    ite_finish #(
        .LANES (LANES)
    ) u_finish (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .level_base           (level_base),
        .candidate_valid      (candidate_valid),
        .candidate_id         (candidate_id),
        .candidate_object     (candidate_object),
        .can_start            (can_start),
        .lane_start           (lane_start),
        .hash_valid           (hash_valid),
        .hash_value           (hash_value),
        .mac_gather           (mac_gather),
        .init_candidate_valid (init_candidate_valid),
        .init_candidate_id    (init_candidate_id),
        .init_candidate_node  (init_candidate_node),
        .init_start           (init_start),
        .entry_line           (entry_line),
        .entry_counter        (entry_counter),
        .entry_op             (entry_op),
        .entry_update         (entry_update),
        .entry_mac            (entry_mac),
        .entry_rows           (entry_rows),
        .cph_nonce_valid      (cph_nonce_valid),
        .cph_nonce            (cph_nonce),
        .cph_nonce_credit     (cph_nonce_credit),
        .cph_pad_valid        (cph_pad_valid),
        .cph_pad              (cph_pad),
        .cph_pad_credit       (cph_pad_credit),
        .verdict_valid        (verdict_valid),
        .verdict_id           (verdict_id),
        .verdict_object       (verdict_object),
        .verdict_pass         (verdict_pass),
        .verdict_tag          (verdict_tag),
        .mac_read             (mac_read),
        .mac_write            (mac_write),
        .mac_half             (mac_half),
        .mac_row              (mac_row),
        .mac_value            (mac_value),
        .mac_grant            (mac_grant),
        .rehash_done          (rehash_done),
        .rehash_id            (rehash_id),
        .rehash_level         (rehash_level),
        .update_valid         (finish_update_valid),
        .update_row           (finish_update_row),
        .update_set           (finish_update_set),
        .update_clear         (finish_update_clear),
        .init_valid           (init_valid),
        .init_id              (init_id),
        .init_level           (init_level),
        .init_node            (init_node),
        .init_mac             (init_mac),
        .init_busy            (init_busy)
    );

endmodule
