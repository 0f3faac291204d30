// Tag lookups and victim claims. Two lookup contexts overlap, and the younger
// one starts its tag reads only when none of its sets is one of the older's, so
// no read sees a set whose claim is still to come. Each level is compared in the
// cycle after its tag read, and its victim is picked there too; the older
// context then either waits or commits and runs its claim and counter jobs.
module ite_lookup #(
    parameter int SLOT_BITS = 6
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // request table
    input  logic [15:0]           eligible,
    input  logic [15:0][18:0]     entry_line,
    input  logic [15:0]           entry_write,
    output logic                  pick_valid,
    output logic [3:0]            pick_id,
    input  logic                  direct_valid,
    input  logic [3:0]            direct_id,
    input  logic [18:0]           direct_line,
    input  logic                  direct_write,
    output logic                  direct_taken,
    output logic                  result_valid,
    output logic [3:0]            result_id,
    output logic [1:0]            result_kind,
    output logic [3:0]            result_fetch,
    output logic [3:0]            result_pin,
    output logic [31:0]           result_rows,
    output logic                  hit_valid,
    output logic [3:0]            hit_id,
    output logic [55:0]           hit_value,
    output logic                  job_write,
    output logic [3:0]            job_id,
    output logic [2:0]            job_object,
    output logic [55:0]           job_value,
    input  logic                  job_ready,
    input  logic                  retry,
    input  logic [SLOT_BITS-1:0]  slots_available,
    output logic                  reserve_valid,
    output logic [2:0]            reserve_count,

    // root counter reads
    output logic                  root_read,
    output logic [6:0]            root_index,
    input  logic                  root_grant,
    input  logic [55:0]           root_rdata,

    // node cache
    output logic                  tag_ce,
    output logic                  tag_we,
    output logic [5:0]            tag_set,
    output logic [3:0]            tag_way_we,
    output logic [12:0]           tag_wdata,
    input  logic [3:0][12:0]      tag_rdata,
    output logic [5:0]            query_set,
    input  logic [3:0][3:0]       query_state,
    output logic                  update_valid,
    output logic [7:0]            update_row,
    output logic [3:0]            update_set,
    output logic [3:0]            update_clear,
    output logic                  invalidate_all,
    output logic                  counter_read,
    output logic [1:0]            counter_macro,
    output logic [7:0]            counter_row,
    input  logic                  counter_grant,
    input  logic [3:0][127:0]     data_rdata,

    // metadata requests
    output logic                  push_valid,
    output logic                  push_write,
    output logic [1:0]            push_level,
    output logic [15:0]           push_node,
    output logic [3:0]            push_id,
    output logic [7:0]            push_row,
    output logic                  push_hold,
    input  logic [3:0]            free_count,
    input  logic [11:0]           match_valid,
    input  logic [11:0][17:0]     match_key,

    // control
    input  logic                  flush_request,
    output logic                  flush_done,
    output logic                  walk_done
);

    import ite_pkg::*;

    localparam logic [1:0] RESULT_WAIT   = 2'd0;
    localparam logic [1:0] RESULT_RETRY  = 2'd1;
    localparam logic [1:0] RESULT_COMMIT = 2'd2;
    localparam logic [1:0] RESULT_HIT    = 2'd3;

    // state bits as the node cache gives them
    localparam int S_VALID   = 0;
    localparam int S_PENDING = 1;
    localparam int S_DIRTY   = 2;
    localparam int S_PIN     = 3;

    typedef struct packed {
        logic            valid;
        logic [3:0]      id;
        logic            write;
        logic [18:0]     line;
        logic            disjoint;
        logic [2:0]      read_level;
        logic            stop;
        logic [3:0]      compared;
        logic [3:0]      hit_valid;
        logic [3:0]      hit_pending;
        logic [3:0]      wb_match;
        logic [3:0]      victim_found;
        logic [3:0]      victim_dirty;
        logic [3:0][1:0] hit_way;
        logic [3:0][1:0] victim_way;
        logic [3:0][17:0] victim_key;
        logic            retry_seen;
        logic            hit_zero;
    } context_t;

    context_t   context_q [2];
    logic       oldest;

    // Per-context path geometry
    logic [1:0][3:0][5:0]  ctx_set;
    logic [1:0][3:0][15:0] ctx_node;

    for (genvar c = 0; c < 2; c++) begin : g_geometry
        for (genvar k = 0; k < 4; k++) begin : g_level
            assign ctx_node[c][k] = node_of(context_q[c].line, k[1:0]);
            assign ctx_set[c][k]  = set_of(ctx_node[c][k], k[1:0]);
        end
    end

    // Walk and sweep
    logic       walking;
    logic [5:0] walk_set;
    logic       sweeping;
    logic [5:0] sweep_set;
    logic       sweep_read;
    logic       sweep_scan;
    logic [3:0] sweep_dirty;
    logic       flushed;

    assign walk_done  = ~walking;
    assign flush_done = flushed;

    // Reader choice
    logic young;
    logic old_reading;
    logic young_reading;
    logic read_context;
    logic read_want;

    assign young = ~oldest;

    function automatic logic still_reading(input context_t ctx);
        return ctx.valid & ~ctx.stop & (ctx.read_level != 3'd4);
    endfunction

    assign old_reading   = still_reading(context_q[oldest]);
    assign young_reading = still_reading(context_q[young]) & ~old_reading
                         & (context_q[young].disjoint | ~context_q[oldest].valid);
    assign read_context  = old_reading ? oldest : young;
    assign read_want     = old_reading | young_reading;

    // Claim sequence
    logic       claim_active;
    logic       claim_context;
    logic [3:0] claim_retag;
    logic [3:0] claim_pin;
    logic [3:0] claim_fetch;
    logic       claim_clean;
    logic [1:0] claim_level;
    logic       claim_retag_step;
    logic       claim_pin_step;
    logic       claim_fetch_step;
    logic [1:0] rr_way;

    function automatic logic [1:0] top_level(input logic [3:0] mask);
        logic [1:0] level;
        level = 2'd0;
        for (int k = 0; k < 4; k++) begin
            if (mask[k]) begin
                level = k[1:0];
            end
        end
        return level;
    endfunction

    assign claim_retag_step = claim_active & (claim_retag != 4'd0);
    assign claim_pin_step   = claim_active & (claim_retag == 4'd0) & (claim_pin != 4'd0);
    assign claim_fetch_step = claim_active & (claim_retag == 4'd0) & (claim_pin == 4'd0) & (claim_fetch != 4'd0);
    assign claim_level      = claim_retag_step ? top_level(claim_retag)
                            : claim_pin_step   ? top_level(claim_pin)
                            :                    top_level(claim_fetch);

    context_t claim_ctx;

    assign claim_ctx = context_q[claim_context];

    // Tag port. The set of each context's next read is kept in a register, off the reader choice path.
    logic            read_issue;
    logic [1:0][5:0] next_set;

    assign read_issue = ~walking & ~claim_retag_step & ~sweeping & read_want;
    assign sweep_read = sweeping & ~sweep_scan & ~claim_retag_step & (free_count != 4'd0);

    always_comb begin
        tag_ce     = 1'b0;
        tag_we     = 1'b0;
        tag_set    = next_set[read_context];
        tag_way_we = 4'd0;
        tag_wdata  = 13'd0;
        if (walking) begin
            tag_ce     = 1'b1;
            tag_we     = 1'b1;
            tag_set    = walk_set;
            tag_way_we = 4'hf;
        end else if (claim_retag_step) begin
            tag_ce     = 1'b1;
            tag_we     = 1'b1;
            tag_set    = ctx_set[claim_context][claim_level];
            tag_way_we = 4'd1 << claim_ctx.victim_way[claim_level];
            tag_wdata  = {1'b1, claim_level, ctx_node[claim_context][claim_level][15:6]};
        end else if (sweeping) begin
            tag_ce  = sweep_read;
            tag_set = sweep_set;
        end else begin
            tag_ce = read_issue;
        end
    end

    // Compare stage bookkeeping
    logic        compare_valid;
    logic        compare_context;
    logic [1:0]  compare_level;
    logic [5:0]  compare_set;
    logic [15:0] compare_node;

    // Compare and victim pick
    context_t    cmp_ctx;
    logic [5:0]  cmp_set;
    logic [15:0] cmp_node;
    logic [11:0] cmp_tag;
    logic [3:0]  way_match;
    logic [3:0]  way_hit_valid;
    logic [3:0]  way_hit_pending;
    logic [3:0]  way_excluded;
    logic [3:0]  way_candidate;
    logic [1:0]  victim_way;
    logic        victim_found;
    logic [1:0]  hit_way;
    logic        wb_match;

    assign cmp_ctx  = context_q[compare_context];
    // set and node of the compared level are registered with the read, off the row state query path
    assign cmp_set  = compare_set;
    assign cmp_node = compare_node;
    assign cmp_tag  = {compare_level, cmp_node[15:6]};

    assign query_set = sweeping ? sweep_set : cmp_set;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_match[w]       = (tag_rdata[w][11:0] == cmp_tag);
            way_hit_valid[w]   = way_match[w] & query_state[w][S_VALID];
            way_hit_pending[w] = way_match[w] & query_state[w][S_PENDING];
            way_excluded[w]    = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if ((k[1:0] != compare_level) && (ctx_set[compare_context][k] == cmp_set)) begin
                    // rows holding another node of the same path, or already chosen for it
                    if (tag_rdata[w][11:0] == {k[1:0], ctx_node[compare_context][k][15:6]}
                        && (query_state[w][S_VALID] || query_state[w][S_PENDING])) begin
                        way_excluded[w] = 1'b1;
                    end
                    if (cmp_ctx.compared[k] && cmp_ctx.victim_found[k] && !cmp_ctx.hit_valid[k]
                        && cmp_ctx.victim_way[k] == w[1:0]) begin
                        way_excluded[w] = 1'b1;
                    end
                end
            end
            way_candidate[w] = ~query_state[w][S_PENDING] & ~query_state[w][S_PIN] & ~way_excluded[w];
        end
    end

    always_comb begin
        logic [3:0] invalid_candidate;
        logic [1:0] way;
        invalid_candidate = way_candidate & ~{query_state[3][S_VALID], query_state[2][S_VALID],
                                              query_state[1][S_VALID], query_state[0][S_VALID]};
        victim_found = |way_candidate;
        victim_way   = rr_way;
        for (int i = 3; i >= 0; i--) begin
            way = rr_way + i[1:0];
            if (way_candidate[way]) begin
                victim_way = way;
            end
        end
        if (invalid_candidate != 4'd0) begin
            for (int i = 3; i >= 0; i--) begin
                if (invalid_candidate[i]) begin
                    victim_way = i[1:0];
                end
            end
        end
        hit_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (way_hit_valid[w]) begin
                hit_way = w[1:0];
            end
        end
        wb_match = 1'b0;
        for (int i = 0; i < 12; i++) begin
            if (match_valid[i] && match_key[i] == {compare_level, cmp_node}) begin
                wb_match = 1'b1;
            end
        end
    end

    logic [12:0] victim_tag;
    logic        compare_write;
    logic        compare_stop;

    assign victim_tag    = tag_rdata[victim_way];
    assign compare_write = compare_valid & cmp_ctx.valid & ~cmp_ctx.stop;
    assign compare_stop  = (|way_hit_pending) | (~cmp_ctx.write & (|way_hit_valid));

    // L0 read hits
    logic        hit_wait_any;
    logic        hit_wait_context;
    logic        hit_direct;
    logic        hit_take;
    logic        hit_take_context;
    logic [3:0]  hit_take_id;
    logic [7:0]  hit_take_row;
    logic [2:0]  hit_take_slot;
    logic        compare_hit_zero;

    // Decide for the oldest context
    context_t    dec;
    logic        dec_ready;
    logic [3:0]  dec_fetch;
    logic [3:0]  dec_pin;
    logic [2:0]  dec_first_hit;
    logic        dec_wait;
    logic        dec_stall;
    logic [2:0]  dec_fetch_count;
    logic [2:0]  dec_dirty_count;
    logic [31:0] dec_rows;

    logic        job_busy;

    assign dec       = context_q[oldest];
    assign dec_ready = dec.valid & ~dec.hit_zero & ~claim_active & ~hit_take & (dec.stop | (dec.compared == 4'hf));

    always_comb begin
        dec_first_hit = 3'd4;
        for (int k = 3; k >= 0; k--) begin
            if (dec.hit_valid[k]) begin
                dec_first_hit = k[2:0];
            end
        end
        if (dec.write) begin
            dec_fetch = ~dec.hit_valid;
            dec_pin   = dec.hit_valid;
        end else begin
            dec_fetch = (4'd1 << dec_first_hit) - 4'd1;
            dec_pin   = 4'd0;
        end
        dec_fetch_count = 3'd0;
        dec_dirty_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
            dec_fetch_count = dec_fetch_count + {2'd0, dec_fetch[k]};
            dec_dirty_count = dec_dirty_count + {2'd0, dec_fetch[k] & dec.victim_dirty[k]};
            dec_rows[8 * k +: 8] = {ctx_set[oldest][k], dec.hit_valid[k] ? dec.hit_way[k] : dec.victim_way[k]};
        end
        dec_wait = (|dec.hit_pending)
                 | (|(dec_fetch & dec.wb_match))
                 | (|(dec_fetch & ~dec.victim_found))
                 | ((dec_dirty_count != 3'd0) & (|match_valid))
                 | (SLOT_BITS'(dec_fetch_count) > slots_available);
        dec_stall = job_busy | ({1'b0, dec_fetch_count} + {1'b0, dec_dirty_count} > free_count);
    end

    logic decide_commit;
    logic decide_wait;

    assign decide_wait   = dec_ready & dec_wait;
    assign decide_commit = dec_ready & ~dec_wait & ~dec_stall;

    // Counter jobs: root or hit rows of the committed request, and L0 read hits
    logic        job_root;
    logic [3:1]  job_rows;
    logic [18:0] job_line;
    logic [3:0]  job_entry;
    logic [3:1][7:0] job_row;

    typedef enum logic [1:0] {UNIT_IDLE, UNIT_ISSUE, UNIT_DATA, UNIT_WRITE} unit_state_t;

    unit_state_t unit_state;
    logic        unit_root;
    logic        unit_hit;
    logic [3:0]  unit_id;
    logic [2:0]  unit_object;
    logic [7:0]  unit_row;
    logic [2:0]  unit_slot;
    logic [55:0] unit_value;

    logic        hit_start;
    logic        job_start_root;
    logic        job_start_row;
    logic [1:0]  job_level;

    assign job_busy = job_root | (job_rows != 3'd0) | (unit_state != UNIT_IDLE);

    // L0 read hit: the counter read starts from the compare, or later if the unit is busy

    assign compare_hit_zero = compare_write & (compare_level == 2'd0) & ~cmp_ctx.write & (|way_hit_valid);

    always_comb begin
        hit_wait_any     = 1'b0;
        hit_wait_context = 1'b0;
        for (int c = 1; c >= 0; c--) begin
            if (context_q[c].valid && context_q[c].hit_zero) begin
                hit_wait_any     = 1'b1;
                hit_wait_context = c[0];
            end
        end
    end

    assign hit_start  = hit_wait_any & (unit_state == UNIT_IDLE);
    assign hit_direct = compare_hit_zero & ~hit_wait_any & (unit_state == UNIT_IDLE);
    assign hit_take   = hit_start | hit_direct;
    assign hit_take_context = hit_start ? hit_wait_context : compare_context;
    assign hit_take_id      = context_q[hit_take_context].id;
    assign hit_take_row     = hit_start ? {ctx_set[hit_wait_context][0], context_q[hit_wait_context].hit_way[0]}
                                        : {cmp_set, hit_way};
    assign hit_take_slot    = slot_of(context_q[hit_take_context].line, 2'd0);

    assign job_level      = top_level({job_rows, 1'b0});
    assign job_start_root = ~hit_take & (unit_state == UNIT_IDLE) & job_root;
    assign job_start_row  = ~hit_take & (unit_state == UNIT_IDLE) & ~job_root & (job_rows != 3'd0);

    // Row of the highest pending level, chosen by the mask so that an empty mask reads no
    // entry outside job_row[3:1]
    logic [7:0] job_top_row;

    assign job_top_row = job_rows[3] ? job_row[3] : job_rows[2] ? job_row[2] : job_row[1];

    assign counter_read  = (unit_state == UNIT_ISSUE) & ~unit_root;
    assign counter_macro = unit_slot[2:1];
    assign counter_row   = unit_row;
    assign root_read     = (unit_state == UNIT_ISSUE) & unit_root;
    assign root_index    = job_line[18:12];

    logic unit_granted;

    assign unit_granted = unit_root ? root_grant : counter_grant;

    logic [55:0] data_word;

    assign data_word = data_rdata[unit_slot[2:1]][64 * unit_slot[0] +: 56];

    assign hit_valid = (unit_state == UNIT_DATA) & unit_hit;
    assign hit_id    = unit_id;
    assign hit_value = data_word;

    assign job_write  = (unit_state == UNIT_WRITE);
    assign job_id     = unit_id;
    assign job_object = unit_object;
    assign job_value  = unit_value;

    // Claim step outputs
    always_comb begin
        update_valid = 1'b0;
        update_row   = {ctx_set[claim_context][claim_level], claim_ctx.victim_way[claim_level]};
        update_set   = 4'd0;
        update_clear = 4'd0;
        push_valid   = 1'b0;
        push_write   = 1'b0;
        push_level   = claim_level;
        push_node    = ctx_node[claim_context][claim_level];
        push_id      = claim_ctx.id;
        push_row     = update_row;
        invalidate_all = 1'b0;
        if (claim_retag_step) begin
            update_valid = 1'b1;
            update_set   = 4'b0010;
            update_clear = 4'b1101;
            // with no dirty victim the fetch of the same level goes out with its retag
            push_valid   = claim_clean;
            if (claim_ctx.victim_dirty[claim_level]) begin
                push_valid = 1'b1;
                push_write = 1'b1;
                push_level = claim_ctx.victim_key[claim_level][17:16];
                push_node  = claim_ctx.victim_key[claim_level][15:0];
            end
        end else if (claim_pin_step) begin
            update_valid = 1'b1;
            update_row   = {ctx_set[claim_context][claim_level], claim_ctx.hit_way[claim_level]};
            update_set   = 4'b1000;
        end else if (claim_fetch_step) begin
            push_valid = 1'b1;
        end else if (sweeping && sweep_scan) begin
            if (sweep_dirty != 4'd0) begin
                update_valid = (free_count != 4'd0);
                update_row   = {sweep_set, top_level(sweep_dirty)};
                update_clear = 4'b0100;
                push_valid   = (free_count != 4'd0);
                push_write   = 1'b1;
                push_level   = tag_rdata[top_level(sweep_dirty)][11:10];
                push_node    = {tag_rdata[top_level(sweep_dirty)][9:0],
                                sweep_set ^ {3{tag_rdata[top_level(sweep_dirty)][11:10]}}};
                push_row     = update_row;
            end else if (sweep_set == 6'd63) begin
                invalidate_all = 1'b1;
            end
        end
    end

    // Registered, so an initialize never takes queue room that a commit has counted on
    assign push_hold = context_q[0].valid | context_q[1].valid | claim_active | sweeping;

    // Results to the table
    logic [1:0] result_kind_next;

    always_comb begin
        result_kind_next = RESULT_COMMIT;
        if (decide_wait) begin
            result_kind_next = (dec.retry_seen | retry) ? RESULT_RETRY : RESULT_WAIT;
        end
    end

    assign reserve_valid = decide_commit;
    assign reserve_count = dec_fetch_count;

    // Entry pick
    logic [15:0] rr_mask;
    logic        context_free;
    logic        load_context;
    logic [3:0]  pick;
    logic        pick_any;

    assign context_free = ~context_q[0].valid | ~context_q[1].valid;
    // A new descriptor with no hazard goes straight into a free context, a cycle ahead of the
    // table pick, when no entry of the table is waiting for one
    logic direct_first;

    assign direct_first = direct_valid & ~pick_any;
    assign load_context = context_free & ~walking & ~sweeping & (pick_any | direct_valid);
    assign direct_taken = load_context & direct_first;
    assign pick_valid   = load_context & ~direct_first;
    assign pick_id      = pick;

    always_comb begin
        logic [15:0] upper;
        upper    = eligible & rr_mask;
        pick     = 4'd0;
        pick_any = |eligible;
        for (int i = 15; i >= 0; i--) begin
            if (eligible[i]) begin
                pick = i[3:0];
            end
        end
        for (int i = 15; i >= 0; i--) begin
            if (upper[i]) begin
                pick = i[3:0];
            end
        end
    end

    logic        load_slot;
    context_t    new_context;
    logic [3:0][5:0] new_set;

    assign load_slot = context_q[0].valid ? 1'b1 : 1'b0;

    always_comb begin
        new_context            = '0;
        new_context.valid      = 1'b1;
        new_context.id         = direct_first ? direct_id : pick;
        new_context.write      = direct_first ? direct_write : entry_write[pick];
        new_context.line       = direct_first ? direct_line : entry_line[pick];
        for (int k = 0; k < 4; k++) begin
            new_set[k] = set_of(node_of(new_context.line, k[1:0]), k[1:0]);
        end
        new_context.disjoint = 1'b1;
        for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 4; j++) begin
                if (new_set[k] == ctx_set[~load_slot][j]) begin
                    new_context.disjoint = 1'b0;
                end
            end
        end
    end

    // Registers
    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Context of the claim ends with its last step
    logic [3:0] claim_step_mask;
    logic       claim_last;
    logic       free_old;

    assign claim_step_mask = 4'd1 << claim_level;
    assign claim_last = claim_active
                      & ((claim_retag & ~(claim_retag_step ? claim_step_mask : 4'd0)) == 4'd0)
                      & ((claim_pin & ~(claim_pin_step ? claim_step_mask : 4'd0)) == 4'd0)
                      & ((claim_fetch & ~((claim_fetch_step | (claim_retag_step & claim_clean))
                                          ? claim_step_mask : 4'd0)) == 4'd0);
    assign free_old = decide_wait | claim_last;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            for (int c = 0; c < 2; c++) begin
                context_q[c].valid <= 1'b0;
            end
            oldest          <= 1'b0;
            compare_valid   <= 1'b0;
            claim_active    <= 1'b0;
            walking         <= 1'b1;
            walk_set        <= 6'd0;
            sweeping        <= 1'b0;
            sweep_set       <= 6'd0;
            sweep_scan      <= 1'b0;
            flushed         <= 1'b0;
            rr_way          <= 2'd0;
            rr_mask         <= 16'hffff;
            result_valid    <= 1'b0;
            job_root        <= 1'b0;
            job_rows        <= 3'd0;
            unit_state      <= UNIT_IDLE;
        end else begin
            // walk after reset
            if (walking) begin
                walk_set <= walk_set + 6'd1;
                if (walk_set == 6'd63) begin
                    walking <= 1'b0;
                end
            end

            // The walk leaves every row invalid and clean, as a sweep does
            if (walking && walk_set == 6'd63) begin
                flushed <= 1'b1;
            end

            // sweep when stopped
            if (!flush_request && !walking) begin
                flushed <= 1'b0;
            end
            if (!sweeping && flush_request && !flushed && !context_q[0].valid && !context_q[1].valid
                && !claim_active && !walking) begin
                sweeping  <= 1'b1;
                sweep_set <= 6'd0;
                sweep_scan <= 1'b0;
            end else if (sweeping) begin
                if (sweep_read) begin
                    sweep_scan <= 1'b1;
                end else if (sweep_scan) begin
                    if (sweep_dirty == 4'd0) begin
                        sweep_scan <= 1'b0;
                        sweep_set  <= sweep_set + 6'd1;
                        if (sweep_set == 6'd63) begin
                            sweeping <= 1'b0;
                            flushed  <= 1'b1;
                        end
                    end
                end
            end

            // tag reads
            compare_valid <= read_issue;
            if (read_issue) begin
                compare_context <= read_context;
                compare_level   <= context_q[read_context].read_level[1:0];
                compare_set     <= tag_set;
                compare_node    <= ctx_node[read_context][context_q[read_context].read_level[1:0]];
                next_set[read_context] <= ctx_set[read_context][context_q[read_context].read_level[1:0] + 2'd1];
                context_q[read_context].read_level <= context_q[read_context].read_level + 3'd1;
            end

            // compare results
            if (compare_write) begin
                context_q[compare_context].compared[compare_level]     <= 1'b1;
                context_q[compare_context].hit_valid[compare_level]    <= |way_hit_valid;
                context_q[compare_context].hit_pending[compare_level]  <= |way_hit_pending;
                context_q[compare_context].hit_way[compare_level]      <= hit_way;
                context_q[compare_context].wb_match[compare_level]     <= wb_match;
                context_q[compare_context].victim_found[compare_level] <= victim_found;
                context_q[compare_context].victim_way[compare_level]   <= victim_way;
                context_q[compare_context].victim_dirty[compare_level] <= query_state[victim_way][S_DIRTY]
                                                                          & query_state[victim_way][S_VALID];
                context_q[compare_context].victim_key[compare_level]   <= {victim_tag[11:10], victim_tag[9:0],
                                                                           cmp_set ^ {3{victim_tag[11:10]}}};
                if (compare_stop) begin
                    context_q[compare_context].stop <= 1'b1;
                end
                if (compare_hit_zero && !hit_direct) begin
                    context_q[compare_context].hit_zero <= 1'b1;
                end
            end

            // retry events seen by waiting lookups
            if (retry) begin
                for (int c = 0; c < 2; c++) begin
                    context_q[c].retry_seen <= 1'b1;
                end
            end

            // decide
            result_valid <= decide_wait | decide_commit | hit_take;
            if (decide_commit) begin
                claim_active  <= 1'b1;
                claim_context <= oldest;
                claim_retag   <= dec_fetch;
                claim_pin     <= dec_pin;
                claim_fetch   <= dec_fetch;
                claim_clean   <= (dec_dirty_count == 3'd0);
                rr_way        <= rr_way + 2'd1;
                job_line      <= dec.line;
                job_entry     <= dec.id;
                job_root      <= dec_fetch[3];
                for (int h = 1; h < 4; h++) begin
                    job_rows[h] <= dec.hit_valid[h] & dec_fetch[h - 1] & (dec.write | (dec_first_hit == h[2:0]));
                    job_row[h]  <= dec_rows[8 * h +: 8];
                end
            end

            // claim steps
            if (claim_retag_step) begin
                claim_retag[claim_level] <= 1'b0;
                if (claim_clean) begin
                    claim_fetch[claim_level] <= 1'b0;
                end
            end else if (claim_pin_step) begin
                claim_pin[claim_level] <= 1'b0;
            end else if (claim_fetch_step) begin
                claim_fetch[claim_level] <= 1'b0;
            end
            if (claim_last) begin
                claim_active <= 1'b0;
            end

            // context release and load
            if (free_old) begin
                context_q[oldest].valid <= 1'b0;
                if (context_q[young].valid) begin
                    oldest <= young;
                end
            end
            if (hit_take) begin
                context_q[hit_take_context].valid <= 1'b0;
                if (hit_take_context == oldest && context_q[~hit_take_context].valid) begin
                    oldest <= ~hit_take_context;
                end
            end
            if (load_context) begin
                context_q[load_slot] <= new_context;
                next_set[load_slot]  <= new_context.line[8:3];
                if (!direct_first) begin
                    rr_mask <= ~((16'd2 << pick) - 16'd1);
                end
                if (!context_q[~load_slot].valid
                    || (free_old && (~load_slot) == oldest)
                    || (hit_take && (~load_slot) == hit_take_context)) begin
                    oldest <= load_slot;
                end
            end

            // counter unit
            case (unit_state)
                UNIT_IDLE: begin
                    if (hit_take) begin
                        unit_state  <= UNIT_ISSUE;
                        unit_root   <= 1'b0;
                        unit_hit    <= 1'b1;
                        unit_id     <= hit_take_id;
                        unit_object <= OBJ_LINE;
                        unit_row    <= hit_take_row;
                        unit_slot   <= hit_take_slot;
                    end else if (job_start_root) begin
                        unit_state  <= UNIT_ISSUE;
                        unit_root   <= 1'b1;
                        unit_hit    <= 1'b0;
                        unit_id     <= job_entry;
                        unit_object <= 3'd3;
                        job_root    <= 1'b0;
                    end else if (job_start_row) begin
                        unit_state  <= UNIT_ISSUE;
                        unit_root   <= 1'b0;
                        unit_hit    <= 1'b0;
                        unit_id     <= job_entry;
                        unit_object <= {1'b0, job_level - 2'd1};
                        unit_row    <= job_top_row;
                        unit_slot   <= slot_of(job_line, job_level);
                        job_rows[job_level] <= 1'b0;
                    end
                end
                UNIT_ISSUE: begin
                    if (unit_granted) begin
                        unit_state <= UNIT_DATA;
                    end
                end
                UNIT_DATA: begin
                    unit_state <= UNIT_WRITE;
                    unit_value <= unit_root ? root_rdata : data_word;
                end
                default: begin
                    if (job_ready) begin
                        unit_state <= UNIT_IDLE;
                    end
                end
            endcase
        end
    end

    // Result fields, registered with result_valid
    always_ff @(posedge control_clk) begin
        if (hit_take) begin
            result_id    <= hit_take_id;
            result_kind  <= RESULT_HIT;
            result_fetch <= 4'd0;
            result_pin   <= 4'd0;
            result_rows  <= {24'd0, hit_take_row};
        end else begin
            result_id    <= dec.id;
            result_kind  <= result_kind_next;
            result_fetch <= dec_fetch;
            result_pin   <= dec_pin;
            result_rows  <= dec_rows;
        end
    end

    // Sweep: dirty rows of the set being read, registered so that the row updates start from flip-flops
    logic sweep_clk;

    ite_clock_gate u_gate_sweep (
        .clk         (clk),
        .enable      (sweep_read | (sweep_scan & (sweep_dirty != 4'd0) & (free_count != 4'd0)) | rst),
        .test_enable (scan_en),
        .gated_clk   (sweep_clk)
    );

    always_ff @(posedge sweep_clk) begin
        if (rst) begin
            sweep_dirty <= 4'd0;
        end else if (sweep_read) begin
            for (int w = 0; w < 4; w++) begin
                sweep_dirty[w] <= query_state[w][S_DIRTY] & query_state[w][S_VALID];
            end
        end else begin
            sweep_dirty[top_level(sweep_dirty)] <= 1'b0;
        end
    end

endmodule
