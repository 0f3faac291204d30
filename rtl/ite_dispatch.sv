// Request table, front end and the two table sequencers. Each descriptor takes
// the entry of its ID with a mask of the in-flight requests on its L3 node that
// it must wait for, and the entry then collects lookup results, fills, counters
// and verdicts until both of its responses have gone out. We release a finished
// request's rows one a cycle, and run one write's update at a time (four node
// slots, root increment, then its four rows through the fill, L3 first).
module ite_dispatch #(
    parameter int NODE_SLOTS = 48,
    parameter int SLOT_BITS  = 6
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // front end
    input  logic                  fe_req_valid,
    output logic                  fe_req_ready,
    input  logic [63:0]           fe_req_desc,
    output logic                  fe_rsp_valid,
    input  logic                  fe_rsp_ready,
    output logic [63:0]           fe_rsp_data,

    input  logic                  ctrl_enable,
    output logic                  stat_idle,
    output logic                  stat_ready,

    // lookup
    output logic [15:0]           lookup_eligible,
    output logic [15:0][18:0]     entry_line,
    output logic [15:0]           entry_write,
    input  logic                  pick_valid,
    input  logic [3:0]            pick_id,
    output logic                  direct_valid,
    output logic [3:0]            direct_id,
    output logic [18:0]           direct_line,
    output logic                  direct_write,
    input  logic                  direct_taken,
    input  logic                  result_valid,
    input  logic [3:0]            result_id,
    input  logic [1:0]            result_kind,
    input  logic [3:0]            result_fetch,
    input  logic [3:0]            result_pin,
    input  logic [31:0]           result_rows,
    input  logic                  hit_valid,
    input  logic [3:0]            hit_id,
    input  logic [55:0]           hit_value,
    input  logic                  job_write,
    input  logic [3:0]            job_id,
    input  logic [2:0]            job_object,
    input  logic [55:0]           job_value,
    output logic                  job_ready,
    output logic                  retry,
    output logic [SLOT_BITS-1:0]  slots_available,
    input  logic                  reserve_valid,
    input  logic [2:0]            reserve_count,
    input  logic                  lookup_root_read,
    input  logic [6:0]            lookup_root_index,
    output logic                  lookup_root_grant,
    output logic                  flush_request,
    input  logic                  flush_done,
    input  logic                  walk_done,

    // root counters
    output logic                  root_rd,
    output logic                  root_wr,
    output logic [6:0]            root_index,
    output logic [55:0]           root_wdata,
    input  logic [55:0]           root_rdata,

    // fill
    output logic [15:0][31:0]     entry_rows,
    output logic [15:0]           entry_hold_line,
    output logic [15:0][4:0]      entry_counter_valid,
    input  logic                  fill_counter_write,
    input  logic [3:0]            fill_counter_id,
    input  logic [2:0]            fill_counter_object,
    input  logic [55:0]           fill_counter_value,
    input  logic                  fill_mac_write,
    input  logic [3:0]            fill_mac_id,
    input  logic [55:0]           fill_mac_value,
    input  logic                  arrive_valid,
    input  logic [3:0]            arrive_id,
    input  logic [1:0]            arrive_level,
    output logic                  inject_request,
    output logic [3:0]            inject_id,
    output logic [1:0]            inject_level,
    output logic [7:0]            inject_row,
    output logic [2:0]            inject_slot,
    input  logic                  inject_done,

    // counter writes seen by the lanes
    output logic                  counter_event,
    output logic [3:0]            counter_event_id,
    output logic [2:0]            counter_event_object,
    input  logic                  node_slot_freed,

    // row releases
    output logic                  release_valid,
    output logic [7:0]            release_row,
    output logic [3:0]            release_set,
    output logic [3:0]            release_clear,

    // finish unit
    output logic [15:0][1:0]      entry_op,
    output logic [15:0]           entry_update,
    output logic [15:0][55:0]     entry_mac,
    output logic [15:0][4:0][55:0] entry_counter,
    input  logic                  verdict_valid,
    input  logic [3:0]            verdict_id,
    input  logic [2:0]            verdict_object,
    input  logic                  verdict_pass,
    input  logic [55:0]           verdict_tag,
    input  logic                  rehash_done,
    input  logic [3:0]            rehash_id,
    input  logic [1:0]            rehash_level,
    output logic                  init_candidate_valid,
    output logic [3:0]            init_candidate_id,
    output logic [17:0]           init_candidate_node,
    input  logic                  init_start,

    // writeback
    input  logic                  init_done,
    input  logic [3:0]            init_done_id,
    input  logic                  cache_wb_done,
    input  logic                  wb_idle
);

    import ite_pkg::*;

    // lookup results other than these two commit the request
    localparam logic [1:0] RESULT_WAIT   = 2'd0;
    localparam logic [1:0] RESULT_RETRY  = 2'd1;

    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Descriptor input register
    logic        in_valid;
    logic [63:0] in_desc;
    logic [1:0]  in_op;
    logic [3:0]  in_id;
    logic        in_refused;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            fe_req_ready <= 1'b0;
            in_valid     <= 1'b0;
        end else begin
            fe_req_ready <= walk_done;
            in_valid     <= fe_req_valid & fe_req_ready;
        end
    end

    logic in_clk;

    ite_clock_gate u_gate_in (
        .clk         (clk),
        .enable      (fe_req_valid & fe_req_ready),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_desc <= fe_req_desc;
    end

    assign in_op      = in_desc[63:62];
    assign in_id      = in_desc[61:58];
    // An initialize is served only while the engine is idle, the same
    // condition that STATUS.idle shows and that commits wait for.
    assign in_refused = (in_op == 2'd3)
                      | ((in_op == OP_INIT) & ~(stat_idle & ~ctrl_enable))
                      | ((in_op != OP_INIT) & ~ctrl_enable);

    // Entry state
    logic [15:0]       e_valid;
    logic [15:0][1:0]  e_op;
    logic [15:0][18:0] e_line;
    logic [15:0]       e_refused;
    logic [15:0][15:0] e_dep;
    logic [15:0]       e_need_lookup;
    logic [15:0]       e_waiting;
    logic [15:0]       e_inflight;
    logic [15:0]       e_committed;
    logic [15:0][3:0]  e_fetch;
    logic [15:0][3:0]  e_pin;
    logic [15:0][31:0] e_rows;
    logic [15:0][3:0]  e_arrived;
    logic [15:0][3:0]  e_vdone;
    logic [15:0][3:0]  e_passed;
    logic [15:0]       e_failed;
    logic [15:0]       e_released;
    logic [15:0]       e_update;
    logic [15:0][3:0]  e_rehashed;
    logic [15:0]       e_line_done;
    logic [15:0]       e_line_pass;
    logic [15:0]       e_zero_line;
    logic [15:0]       e_rsp1_sent;
    logic [15:0]       e_rsp2_sent;
    logic [15:0]       e_init_started;
    logic [15:0]       e_init_written;
    logic [15:0][4:0]  e_ctr_valid;

    // Counter write port: fill first, then lookup jobs, update, zero line counters
    logic        cw_valid;
    logic [3:0]  cw_id;
    logic [2:0]  cw_object;
    logic [55:0] cw_value;
    logic        update_ctr_want;
    logic [3:0]  update_id;
    logic [55:0] update_root_next;
    logic        update_ctr_take;
    logic        zero_want;
    logic [3:0]  zero_id;
    logic        zero_take;

    always_comb begin
        job_ready       = 1'b0;
        update_ctr_take = 1'b0;
        zero_take       = 1'b0;
        cw_valid  = 1'b1;
        cw_id     = fill_counter_id;
        cw_object = fill_counter_object;
        cw_value  = fill_counter_value;
        if (fill_counter_write) begin
            cw_valid = 1'b1;
        end else if (job_write) begin
            job_ready = 1'b1;
            cw_id     = job_id;
            cw_object = job_object;
            cw_value  = job_value;
        end else if (update_ctr_want) begin
            update_ctr_take = 1'b1;
            cw_id     = update_id;
            cw_object = 3'd3;
            cw_value  = update_root_next;
        end else if (zero_want) begin
            zero_take = 1'b1;
            cw_id     = zero_id;
            cw_object = OBJ_LINE;
            cw_value  = 56'd0;
        end else begin
            cw_valid = 1'b0;
        end
    end

    assign counter_event        = cw_valid;
    assign counter_event_id     = cw_id;
    assign counter_event_object = cw_object;

    // Counter words, one gate per word
    logic [15:0][4:0][55:0] e_ctr;

    for (genvar i = 0; i < 16; i++) begin : g_counter
        for (genvar o = 0; o < 5; o++) begin : g_object
            logic word_clk;

            ite_clock_gate u_gate (
                .clk         (clk),
                .enable      (cw_valid & (cw_id == i[3:0]) & (cw_object == o[2:0])),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            logic [55:0] word;

            always_ff @(posedge word_clk) begin
                word <= cw_value;
            end

            assign e_ctr[i][o] = word;
        end
    end

    // Line MAC words: stored MAC of a read line, or a write's new tag
    logic [15:0][55:0] e_mac;
    logic              tag_write;

    assign tag_write = verdict_valid & (verdict_object == OBJ_LINE) & verdict_pass
                     & (e_op[verdict_id] == OP_WRITE);

    for (genvar i = 0; i < 16; i++) begin : g_mac
        logic mac_clk;
        logic from_fill;
        logic from_tag;

        assign from_fill = fill_mac_write & (fill_mac_id == i[3:0]);
        assign from_tag  = tag_write & (verdict_id == i[3:0]);

        ite_clock_gate u_gate (
            .clk         (clk),
            .enable      (from_fill | from_tag),
            .test_enable (scan_en),
            .gated_clk   (mac_clk)
        );

        logic [55:0] word;

        always_ff @(posedge mac_clk) begin
            word <= from_fill ? fill_mac_value : verdict_tag;
        end

        assign e_mac[i] = word;
    end

    // Hazard mask of a new request
    logic [15:0] leave_flight;
    logic [15:0] in_dep;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            in_dep[j] = e_valid[j] & e_inflight[j] & ~leave_flight[j]
                      & (e_line[j][18:12] == in_desc[18:12])
                      & ((e_op[j] == OP_WRITE) | (in_op == OP_WRITE));
        end
    end

    // New read or write with no hazard, offered to the lookup as it is written
    assign direct_valid = in_valid & ~in_refused & (in_op[1] == 1'b0) & (in_dep == 16'd0);
    assign direct_id    = in_id;
    assign direct_line  = in_desc[18:0];
    assign direct_write = (in_op == OP_WRITE);

    // Response conditions
    logic [15:0] rsp1_ready;
    logic [15:0] rsp2_ready;
    logic [15:0] verify_done;
    logic [15:0] write_updated;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            verify_done[i]   = e_committed[i] & (e_arrived[i] == e_fetch[i])
                             & ((e_passed[i] == e_fetch[i]) | e_failed[i]);
            write_updated[i] = (e_rehashed[i] == 4'hf);
            case (e_op[i])
                OP_READ: begin
                    rsp1_ready[i] = e_refused[i] | (e_released[i] & (e_failed[i] | e_ctr_valid[i][4]));
                    rsp2_ready[i] = e_line_done[i] & (e_refused[i] | (e_released[i] & (e_vdone[i] == e_fetch[i])));
                end
                OP_WRITE: begin
                    rsp1_ready[i] = e_refused[i] | (e_released[i] & e_failed[i]) | (e_update[i] & e_ctr_valid[i][4]);
                    rsp2_ready[i] = e_line_done[i]
                                  & (e_refused[i] | (e_released[i] & e_failed[i] & (e_vdone[i] == e_fetch[i]))
                                     | write_updated[i]);
                end
                OP_INIT: begin
                    rsp1_ready[i] = e_refused[i] | e_init_written[i];
                    rsp2_ready[i] = 1'b0;
                end
                default: begin
                    // a reserved operation is answered like a refused read, and its line is taken too
                    rsp1_ready[i] = 1'b1;
                    rsp2_ready[i] = e_line_done[i];
                end
            endcase
        end
    end

    // Release sequencer
    logic        release_active;
    logic [3:0]  release_id;
    logic [3:0]  release_mask;
    logic [15:0] release_want;
    logic [15:0] release_none;
    logic [3:0]  release_pick;
    logic        release_any;
    logic [1:0]  release_level;
    logic        release_last;

    always_comb begin
        release_pick = 4'd0;
        release_any  = 1'b0;
        for (int i = 0; i < 16; i++) begin
            release_want[i] = e_valid[i] & verify_done[i] & ~e_released[i];
            release_none[i] = release_want[i] & ((e_fetch[i] | (e_failed[i] ? e_pin[i] : 4'd0)) == 4'd0);
        end
        for (int i = 15; i >= 0; i--) begin
            if (release_want[i] && !release_none[i]) begin
                release_pick = i[3:0];
                release_any  = 1'b1;
            end
        end
        release_level = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (release_mask[k]) begin
                release_level = k[1:0];
            end
        end
    end

    assign release_valid = release_active;
    assign release_row   = e_rows[release_id][8 * release_level +: 8];
    assign release_last  = release_active & ((release_mask & ~(4'd1 << release_level)) == 4'd0);

    always_comb begin
        release_set   = 4'd0;
        release_clear = 4'd0;
        if (e_failed[release_id]) begin
            release_clear = e_fetch[release_id][release_level] ? 4'b0011 : 4'b1000;
        end else begin
            release_set   = (e_op[release_id] == OP_WRITE) ? 4'b1001 : 4'b0001;
            release_clear = 4'b0010;
        end
    end

    // Update sequencer for a write whose path passed
    typedef enum logic [2:0] {
        UPD_IDLE, UPD_ROOT_READ, UPD_ROOT_DATA, UPD_ROOT_WRITE, UPD_COUNTER, UPD_INJECT
    } update_state_t;

    update_state_t update_state;
    logic [15:0]   update_want;
    logic [3:0]    update_pick;
    logic          update_any;
    logic [1:0]    update_level;
    logic          update_start;

    always_comb begin
        update_pick = 4'd0;
        update_any  = 1'b0;
        for (int i = 15; i >= 0; i--) begin
            update_want[i] = e_valid[i] & (e_op[i] == OP_WRITE) & e_released[i] & ~e_failed[i]
                           & ~e_refused[i] & ~e_update[i];
            if (update_want[i]) begin
                update_pick = i[3:0];
                update_any  = 1'b1;
            end
        end
    end

    assign update_start = (update_state == UPD_IDLE) & update_any & ~reserve_valid
                        & (slots_available >= SLOT_BITS'(4));

    assign update_ctr_want = (update_state == UPD_COUNTER);
    assign inject_request  = (update_state == UPD_INJECT);
    assign inject_id       = update_id;
    assign inject_level    = update_level;

    // Row and path slot of the row being injected, registered for the fill's increment path.
    // They lag a level change by a cycle, which the fill's idle cycle between rows covers.
    always_ff @(posedge control_clk) begin
        inject_row  <= e_rows[update_id][8 * update_level +: 8];
        inject_slot <= slot_of(e_line[update_id], update_level);
    end

    // Root port: the update has priority over the lookup's counter reads
    logic update_root_read;
    logic update_root_write;

    assign update_root_read  = (update_state == UPD_ROOT_READ);
    assign update_root_write = (update_state == UPD_ROOT_WRITE);
    assign root_rd           = update_root_read | (lookup_root_read & ~update_root_write);
    assign root_wr           = update_root_write;
    assign root_index        = (update_root_read | update_root_write) ? e_line[update_id][18:12] : lookup_root_index;
    assign root_wdata        = update_root_next;
    assign lookup_root_grant = lookup_root_read & ~update_root_read & ~update_root_write;

    logic update_clk;

    ite_clock_gate u_gate_update (
        .clk         (clk),
        .enable      (update_start | (update_state == UPD_ROOT_DATA) | rst),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        if (update_start) begin
            update_id <= update_pick;
        end
        if (update_state == UPD_ROOT_DATA) begin
            update_root_next <= root_rdata + 56'd1;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            update_state <= UPD_IDLE;
            update_level <= 2'd3;
        end else begin
            case (update_state)
                UPD_IDLE: begin
                    if (update_start) begin
                        update_state <= UPD_ROOT_READ;
                    end
                end
                UPD_ROOT_READ: begin
                    update_state <= UPD_ROOT_DATA;
                end
                UPD_ROOT_DATA: begin
                    update_state <= UPD_ROOT_WRITE;
                end
                UPD_ROOT_WRITE: begin
                    update_state <= UPD_COUNTER;
                end
                UPD_COUNTER: begin
                    if (update_ctr_take) begin
                        update_state <= UPD_INJECT;
                        update_level <= 2'd3;
                    end
                end
                default: begin
                    if (inject_done) begin
                        update_level <= update_level - 2'd1;
                        if (update_level == 2'd0) begin
                            update_state <= UPD_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // Node slot reservations
    logic [SLOT_BITS-1:0] reserved;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + (reserve_valid ? SLOT_BITS'(reserve_count) : '0)
                      + (update_start ? SLOT_BITS'(4) : '0) - SLOT_BITS'(node_slot_freed);
        end
    end

    assign slots_available = SLOT_BITS'(NODE_SLOTS) - reserved;

    // Zero line counter for refused and failed requests, so their lines still pass a lane
    always_comb begin
        zero_id   = 4'd0;
        zero_want = 1'b0;
        for (int i = 15; i >= 0; i--) begin
            if (e_valid[i] && e_zero_line[i]) begin
                zero_id   = i[3:0];
                zero_want = 1'b1;
            end
        end
    end

    // Initialize candidates
    logic [15:0] init_want;
    logic [3:0]  init_pick;
    logic        init_any;

    always_comb begin
        init_pick = 4'd0;
        init_any  = 1'b0;
        for (int i = 15; i >= 0; i--) begin
            init_want[i] = e_valid[i] & (e_op[i] == OP_INIT) & ~e_refused[i] & ~e_init_started[i]
                         & ~(init_start & (init_candidate_id == i[3:0]));
            if (init_want[i]) begin
                init_pick = i[3:0];
                init_any  = 1'b1;
            end
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            init_candidate_valid <= 1'b0;
        end else begin
            init_candidate_valid <= init_any;
        end
        init_candidate_id   <= init_pick;
        init_candidate_node <= e_line[init_pick][17:0];
    end

    // Response pick and output register
    logic        pick_stage_valid;
    logic [3:0]  pick_stage_id;
    logic        pick_stage_second;
    logic        out_free;
    logic        bypass;
    logic        pick_to_out;
    logic [15:0] response_want;
    logic [15:0] response_rr;
    logic [3:0]  response_pick;
    logic        response_any;
    logic        response_take;

    assign out_free     = ~fe_rsp_valid | fe_rsp_ready;
    assign bypass       = hit_valid & out_free;
    assign pick_to_out  = pick_stage_valid & out_free & ~bypass;

    always_comb begin
        logic [15:0] upper;
        for (int i = 0; i < 16; i++) begin
            response_want[i] = e_valid[i] & ((~e_rsp1_sent[i] & rsp1_ready[i])
                                             | (e_rsp1_sent[i] & ~e_rsp2_sent[i] & rsp2_ready[i]))
                             & ~(hit_valid & (hit_id == i[3:0]));
        end
        upper         = response_want & response_rr;
        response_pick = 4'd0;
        response_any  = |response_want;
        for (int i = 15; i >= 0; i--) begin
            if (response_want[i]) begin
                response_pick = i[3:0];
            end
        end
        for (int i = 15; i >= 0; i--) begin
            if (upper[i]) begin
                response_pick = i[3:0];
            end
        end
    end

    // The pick stage refills only once empty, so fe_rsp_ready reaches no entry state
    assign response_take = response_any & ~pick_stage_valid;

    // response word of the picked entry
    logic [63:0] pick_word;

    always_comb begin
        logic [1:0]  kind;
        logic [1:0]  status;
        logic [55:0] value;
        logic [3:0]  i;
        i      = pick_stage_id;
        kind   = RSP_COUNTER;
        status = ST_PASS;
        value  = 56'd0;
        if (e_refused[i]) begin
            status = ST_REFUSED;
        end else if (e_failed[i]) begin
            status = ST_FAIL;
        end
        case (e_op[i])
            OP_READ: begin
                if (pick_stage_second) begin
                    kind = RSP_LINE;
                    if (status == ST_PASS && !e_line_pass[i]) begin
                        status = ST_FAIL;
                    end
                end else if (status == ST_PASS) begin
                    value = e_ctr[i][4];
                end
            end
            OP_WRITE: begin
                if (pick_stage_second) begin
                    kind = RSP_TAG;
                    if (status == ST_PASS) begin
                        value = e_mac[i];
                    end
                end else if (status == ST_PASS) begin
                    value = e_ctr[i][4];
                end
            end
            OP_INIT: begin
                kind = RSP_INIT;
            end
            default: begin
                status = ST_REFUSED;
                if (pick_stage_second) begin
                    kind = RSP_LINE;
                end
            end
        endcase
        pick_word = {kind, status, i, value};
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            fe_rsp_valid     <= 1'b0;
            pick_stage_valid <= 1'b0;
            response_rr      <= 16'hffff;
        end else begin
            if (bypass | pick_to_out) begin
                fe_rsp_valid <= 1'b1;
            end else if (fe_rsp_ready) begin
                fe_rsp_valid <= 1'b0;
            end
            if (response_take) begin
                pick_stage_valid <= 1'b1;
                response_rr      <= ~((16'd2 << response_pick) - 16'd1);
            end else if (pick_to_out) begin
                pick_stage_valid <= 1'b0;
            end
        end
    end

    logic out_clk;

    ite_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (bypass | pick_to_out | response_take),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // The word is chosen by hit_valid alone, which fe_rsp_ready reaches only through the gate
    always_ff @(posedge out_clk) begin
        if (bypass | pick_to_out) begin
            fe_rsp_data <= hit_valid ? {RSP_COUNTER, ST_PASS, hit_id, hit_value} : pick_word;
        end
        if (response_take) begin
            pick_stage_id     <= response_pick;
            pick_stage_second <= e_rsp1_sent[response_pick];
        end
    end

    // Entry updates
    logic [15:0] accept_mask;
    logic [15:0] retire;
    logic        release_done;

    assign release_done = release_last;
    assign retry        = release_done | cache_wb_done | node_slot_freed | rehash_done;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            accept_mask[i]  = in_valid & (in_id == i[3:0]);
            leave_flight[i] = e_inflight[i]
                            & (((e_op[i] == OP_READ) & e_rsp1_sent[i])
                               | ((e_op[i] == OP_WRITE) & e_failed[i] & e_released[i])
                               | ((e_op[i] == OP_WRITE) & write_updated[i]));
            retire[i]       = (response_take & (response_pick == i[3:0])
                               & (e_rsp1_sent[i] | (e_op[i] == OP_INIT)));
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            e_valid        <= '0;
            e_ctr_valid    <= '0;
            release_active <= 1'b0;
        end else begin
            // release sequencer
            if (release_active) begin
                release_mask[release_level] <= 1'b0;
                if (release_last) begin
                    release_active <= 1'b0;
                end
            end else if (release_any) begin
                release_active <= 1'b1;
                release_id     <= release_pick;
                release_mask   <= e_fetch[release_pick] | (e_failed[release_pick] ? e_pin[release_pick] : 4'd0);
            end

            for (int i = 0; i < 16; i++) begin
                if (accept_mask[i]) begin
                    e_valid[i]        <= 1'b1;
                    e_op[i]           <= in_op;
                    e_line[i]         <= in_desc[18:0];
                    e_refused[i]      <= in_refused;
                    e_dep[i]          <= in_dep;
                    e_need_lookup[i]  <= ~in_refused & (in_op[1] == 1'b0) & ~direct_taken;
                    e_waiting[i]      <= 1'b0;
                    e_inflight[i]     <= ~in_refused & (in_op[1] == 1'b0);
                    e_committed[i]    <= 1'b0;
                    e_fetch[i]        <= 4'd0;
                    e_pin[i]          <= 4'd0;
                    e_arrived[i]      <= 4'd0;
                    e_vdone[i]        <= 4'd0;
                    e_passed[i]       <= 4'd0;
                    e_failed[i]       <= 1'b0;
                    e_released[i]     <= 1'b0;
                    e_update[i]       <= 1'b0;
                    e_rehashed[i]     <= 4'd0;
                    e_line_done[i]    <= 1'b0;
                    e_line_pass[i]    <= 1'b0;
                    e_zero_line[i]    <= in_refused & (in_op != OP_INIT);
                    e_rsp1_sent[i]    <= 1'b0;
                    e_rsp2_sent[i]    <= 1'b0;
                    e_init_started[i] <= 1'b0;
                    e_init_written[i] <= 1'b0;
                    e_ctr_valid[i]    <= 5'd0;
                end else begin
                    if (retire[i]) begin
                        e_valid[i] <= 1'b0;
                    end
                    e_dep[i] <= e_dep[i] & ~leave_flight;
                    if (leave_flight[i]) begin
                        e_inflight[i] <= 1'b0;
                    end

                    // lookup
                    if (pick_valid && pick_id == i[3:0]) begin
                        e_need_lookup[i] <= 1'b0;
                    end
                    if (retry) begin
                        e_waiting[i] <= 1'b0;
                    end
                    if (result_valid && result_id == i[3:0]) begin
                        case (result_kind)
                            RESULT_WAIT: begin
                                e_need_lookup[i] <= 1'b1;
                                e_waiting[i]     <= ~retry;
                            end
                            RESULT_RETRY: begin
                                e_need_lookup[i] <= 1'b1;
                            end
                            default: begin
                                e_committed[i] <= 1'b1;
                                e_fetch[i]     <= result_fetch;
                                e_pin[i]       <= result_pin;
                                e_rows[i]      <= result_rows;
                            end
                        endcase
                    end

                    // fills and verdicts
                    if (arrive_valid && arrive_id == i[3:0]) begin
                        e_arrived[i][arrive_level] <= 1'b1;
                    end
                    if (verdict_valid && verdict_id == i[3:0]) begin
                        if (verdict_object == OBJ_LINE) begin
                            e_line_done[i] <= 1'b1;
                            e_line_pass[i] <= verdict_pass;
                        end else begin
                            e_vdone[i][verdict_object[1:0]] <= 1'b1;
                            if (verdict_pass) begin
                                e_passed[i][verdict_object[1:0]] <= 1'b1;
                            end else begin
                                e_failed[i] <= 1'b1;
                            end
                        end
                    end
                    if (rehash_done && rehash_id == i[3:0]) begin
                        e_rehashed[i][rehash_level] <= 1'b1;
                    end

                    // release
                    if (release_want[i] && release_none[i]) begin
                        e_released[i] <= 1'b1;
                        if (e_failed[i] && !e_ctr_valid[i][4]) begin
                            e_zero_line[i] <= 1'b1;
                        end
                    end
                    if (release_done && release_id == i[3:0]) begin
                        e_released[i] <= 1'b1;
                        if (e_failed[i] && !e_ctr_valid[i][4]) begin
                            e_zero_line[i] <= 1'b1;
                        end
                    end
                    if (zero_take && zero_id == i[3:0]) begin
                        e_zero_line[i] <= 1'b0;
                    end

                    // update
                    if (update_start && update_pick == i[3:0]) begin
                        e_update[i]         <= 1'b1;
                        e_ctr_valid[i][3:0] <= 4'd0;
                    end

                    // counters
                    if (cw_valid && cw_id == i[3:0]) begin
                        e_ctr_valid[i][cw_object] <= 1'b1;
                    end

                    // initialize
                    if (init_start && init_candidate_id == i[3:0]) begin
                        e_init_started[i] <= 1'b1;
                    end
                    if (init_done && init_done_id == i[3:0]) begin
                        e_init_written[i] <= 1'b1;
                    end

                    // responses
                    if (bypass && hit_id == i[3:0]) begin
                        e_rsp1_sent[i] <= 1'b1;
                    end
                    if (response_take && response_pick == i[3:0]) begin
                        if (e_rsp1_sent[i]) begin
                            e_rsp2_sent[i] <= 1'b1;
                        end else begin
                            e_rsp1_sent[i] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // Views for the other units
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            lookup_eligible[i] = e_valid[i] & e_need_lookup[i] & ~e_waiting[i] & (e_dep[i] == 16'd0);
            entry_write[i]     = (e_op[i] == OP_WRITE);
            entry_hold_line[i] = (e_op[i] == OP_WRITE) & ~e_update[i];
        end
    end

    assign entry_line          = e_line;
    assign entry_rows          = e_rows;
    assign entry_counter_valid = e_ctr_valid;
    assign entry_op            = e_op;
    assign entry_update        = e_update;
    assign entry_mac           = e_mac;
    assign entry_counter       = e_ctr;

    // Stop, sweep and status
    logic any_request;
    logic any_outstanding;

    // Refused requests never touch the cache, so only served reads and
    // writes hold off the sweep. Idle waits for every request but an
    // initialize, refused ones included.
    always_comb begin
        any_request     = 1'b0;
        any_outstanding = in_valid & (in_op != OP_INIT);
        for (int i = 0; i < 16; i++) begin
            if (e_valid[i] && e_op[i][1] == 1'b0 && !e_refused[i]) begin
                any_request = 1'b1;
            end
            if (e_valid[i] && e_op[i] != OP_INIT) begin
                any_outstanding = 1'b1;
            end
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            flush_request <= 1'b0;
            stat_idle     <= 1'b0;
            stat_ready    <= 1'b0;
        end else begin
            flush_request <= ~ctrl_enable & ~any_request;
            stat_idle     <= ~ctrl_enable & flush_done & ~any_outstanding & wb_idle;
            stat_ready    <= walk_done;
        end
    end

endmodule
