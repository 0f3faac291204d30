// Pending-level queue of one lane: a two-beat fill buffer draining a word a
// cycle into 16 slots of 8 words in the register file, and the slot table. Any
// slot whose words are in and whose parent counter is valid may start, and a
// start reads its 8 words into the hash lane on 8 cycles. A new object may enter
// the buffer while the previous one drains its last words.
module ite_plq (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // fill side
    output logic         lane_free,
    input  logic         lane_pick,
    input  logic         beat_valid,
    input  logic         beat_first,
    input  logic [255:0] beat_data,
    input  logic [3:0]   beat_id,
    input  logic [2:0]   beat_object,
    input  logic         beat_ready,

    // parent counter written in the request table
    input  logic         counter_valid,
    input  logic [3:0]   counter_id,
    input  logic [2:0]   counter_object,

    // start
    output logic         candidate_valid,
    output logic [3:0]   candidate_id,
    output logic [2:0]   candidate_object,
    output logic         can_start,
    input  logic         start,

    // hash lane input and the gathered stored MAC
    output logic         hash_valid,
    output logic         hash_first,
    output logic [63:0]  hash_word,
    output logic [55:0]  mac_gather,

    output logic         slot_freed,
    output logic         slot_freed_node
);

    // Slot table
    logic [15:0]      slot_used;
    logic [15:0]      slot_filled;
    logic [15:0]      slot_ready;
    logic [15:0]      slot_started;
    logic [15:0][3:0] slot_id;
    logic [15:0][2:0] slot_object;

    logic [3:0]  free_slot;
    logic        allocate;
    logic [15:0] allocate_mask;
    logic [15:0] filled_mask;
    logic [15:0] start_mask;
    logic [15:0] freed_mask;
    logic [15:0] event_match;

    assign allocate      = beat_valid & beat_first;
    assign allocate_mask = allocate ? (16'd1 << free_slot) : 16'd0;

    for (genvar s = 0; s < 16; s++) begin : g_slot
        assign event_match[s] = counter_valid & (slot_id[s] == counter_id) & (slot_object[s] == counter_object);
    end

    logic alloc_match;

    assign alloc_match = counter_valid & (beat_id == counter_id) & (beat_object == counter_object);

    logic [15:0] used_next;

    assign used_next = (slot_used | allocate_mask) & ~freed_mask;

    // lowest free slot, computed one cycle ahead
    logic [3:0] free_slot_next;
    logic       free_any_next;

    always_comb begin
        free_slot_next = 4'd0;
        free_any_next  = 1'b0;
        for (int s = 15; s >= 0; s--) begin
            if (!used_next[s]) begin
                free_slot_next = s[3:0];
                free_any_next  = 1'b1;
            end
        end
    end

    logic table_clk;

    ite_clock_gate u_gate_table (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        if (rst) begin
            slot_used    <= 16'd0;
            slot_filled  <= 16'd0;
            slot_ready   <= 16'd0;
            slot_started <= 16'd0;
            free_slot    <= 4'd0;
        end else begin
            slot_used    <= used_next;
            slot_filled  <= (slot_filled | filled_mask) & ~freed_mask & ~allocate_mask;
            slot_ready   <= ((slot_ready | event_match) & ~allocate_mask & ~freed_mask)
                          | (allocate_mask & {16{beat_ready | alloc_match}});
            slot_started <= (slot_started | start_mask) & ~freed_mask & ~allocate_mask;
            free_slot    <= free_slot_next;
        end
    end

    logic slot_info_clk;

    ite_clock_gate u_gate_slot_info (
        .clk         (clk),
        .enable      (allocate | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_info_clk)
    );

    always_ff @(posedge slot_info_clk) begin
        for (int s = 0; s < 16; s++) begin
            if (allocate_mask[s]) begin
                slot_id[s]     <= beat_id;
                slot_object[s] <= beat_object;
            end
        end
    end

    // Fill buffer halves, each tagged with the parity of its object
    logic [255:0] half0;
    logic [255:0] half1;
    logic         half0_full;
    logic         half1_full;
    logic         half0_tag;
    logic         half1_tag;
    logic         allocate_tag;

    logic half0_clk;
    logic half1_clk;

    ite_clock_gate u_gate_half0 (
        .clk         (clk),
        .enable      (beat_valid & beat_first),
        .test_enable (scan_en),
        .gated_clk   (half0_clk)
    );

    ite_clock_gate u_gate_half1 (
        .clk         (clk),
        .enable      (beat_valid & ~beat_first),
        .test_enable (scan_en),
        .gated_clk   (half1_clk)
    );

    always_ff @(posedge half0_clk) begin
        half0 <= beat_data;
    end

    always_ff @(posedge half1_clk) begin
        half1 <= beat_data;
    end

    // Drain: current object, and one more that may wait behind it
    logic       current_active;
    logic [3:0] current_slot;
    logic [2:0] current_word;
    logic       current_tag;
    logic       next_pending;
    logic [3:0] next_slot;
    logic       next_tag;
    logic       drain;
    logic [63:0] drain_word;

    assign drain = current_active
                 & (current_word[2] ? (half1_full & (half1_tag == current_tag))
                                    : (half0_full & (half0_tag == current_tag)));
    assign drain_word = current_word[2] ? half1[64 * current_word[1:0] +: 64]
                                        : half0[64 * current_word[1:0] +: 64];
    assign filled_mask = (drain & (current_word == 3'd7)) ? (16'd1 << current_slot) : 16'd0;

    logic       current_active_next;
    logic [2:0] current_word_next;
    logic       next_pending_next;

    always_comb begin
        current_active_next = current_active;
        current_word_next   = current_word;
        next_pending_next   = next_pending;
        if (drain) begin
            current_word_next = current_word + 3'd1;
            if (current_word == 3'd7) begin
                current_active_next = next_pending;
                next_pending_next   = 1'b0;
            end
        end
        if (allocate) begin
            if (current_active_next) begin
                next_pending_next = 1'b1;
            end else begin
                current_active_next = 1'b1;
                current_word_next   = 3'd0;
            end
        end
    end

    always_ff @(posedge table_clk) begin
        if (rst) begin
            current_active <= 1'b0;
            current_word   <= 3'd0;
            next_pending   <= 1'b0;
            half0_full     <= 1'b0;
            half1_full     <= 1'b0;
            allocate_tag   <= 1'b0;
            lane_free      <= 1'b0;
        end else begin
            current_active <= current_active_next;
            current_word   <= current_word_next;
            next_pending   <= next_pending_next;
            if (allocate) begin
                allocate_tag <= ~allocate_tag;
                half0_full   <= 1'b1;
            end
            if (beat_valid & ~beat_first) begin
                half1_full <= 1'b1;
            end
            // Five words drained leaves time for the rest before the next object's beats land
            lane_free <= free_any_next & ~lane_pick & ~allocate & ~next_pending_next
                       & (~current_active_next | (current_word_next >= 3'd5));
        end
    end

    logic drain_info_clk;

    ite_clock_gate u_gate_drain_info (
        .clk         (clk),
        .enable      (allocate | beat_valid | drain | rst),
        .test_enable (scan_en),
        .gated_clk   (drain_info_clk)
    );

    // An allocation finds no object waiting behind the current one, since lane_free excludes that
    logic current_stays;

    assign current_stays = current_active & ~(drain & (current_word == 3'd7));

    always_ff @(posedge drain_info_clk) begin
        if (allocate) begin
            half0_tag <= allocate_tag;
            if (current_stays) begin
                next_slot <= free_slot;
                next_tag  <= allocate_tag;
            end else begin
                current_slot <= free_slot;
                current_tag  <= allocate_tag;
            end
        end else if (drain & (current_word == 3'd7) & next_pending) begin
            current_slot <= next_slot;
            current_tag  <= next_tag;
        end
        if (beat_valid & ~beat_first) begin
            half1_tag <= ~allocate_tag;
        end
    end

    // Start pick, registered. The pick rotates from the last started slot, because a fixed
    // order starves a high slot while the lane stays busy and so holds its request's ID.
    logic [15:0] startable;
    logic [15:0] start_rotate;
    logic [3:0]  pick_slot;
    logic        pick_any;

    assign startable = slot_filled & slot_ready & ~slot_started & ~start_mask;

    always_comb begin
        logic [15:0] upper;
        upper     = startable & start_rotate;
        pick_slot = 4'd0;
        pick_any  = 1'b0;
        for (int s = 15; s >= 0; s--) begin
            if (startable[s]) begin
                pick_slot = s[3:0];
                pick_any  = 1'b1;
            end
        end
        for (int s = 15; s >= 0; s--) begin
            if (upper[s]) begin
                pick_slot = s[3:0];
            end
        end
    end

    always_ff @(posedge table_clk) begin
        if (rst) begin
            start_rotate <= '1;
        end else if (start) begin
            start_rotate <= ~((start_mask << 1) - 16'd1);
        end
    end

    logic [3:0] candidate_slot;

    always_ff @(posedge table_clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= pick_any;
        end
    end

    always_ff @(posedge table_clk) begin
        candidate_slot   <= pick_slot;
        candidate_id     <= slot_id[pick_slot];
        candidate_object <= slot_object[pick_slot];
    end

    // Read out into the hash lane
    logic       read_active;
    logic [3:0] read_slot;
    logic [2:0] read_word;
    logic       read_line;
    logic       data_valid;
    logic       data_first;
    logic       data_last;
    logic       data_line;
    logic [63:0] rf_rdata;

    assign can_start  = ~read_active | (read_word == 3'd7);
    assign start_mask = start ? (16'd1 << candidate_slot) : 16'd0;
    assign freed_mask = (read_active & (read_word == 3'd7)) ? (16'd1 << read_slot) : 16'd0;
    assign slot_freed      = read_active & (read_word == 3'd7);
    assign slot_freed_node = ~read_line;

    always_ff @(posedge table_clk) begin
        if (rst) begin
            read_active <= 1'b0;
            read_word   <= 3'd0;
            data_valid  <= 1'b0;
            hash_valid  <= 1'b0;
        end else begin
            if (start) begin
                read_active <= 1'b1;
                read_word   <= 3'd0;
            end else if (read_active) begin
                read_word <= read_word + 3'd1;
                if (read_word == 3'd7) begin
                    read_active <= 1'b0;
                end
            end
            data_valid <= read_active;
            hash_valid <= data_valid;
        end
    end

    always_ff @(posedge table_clk) begin
        if (start) begin
            read_slot <= candidate_slot;
            read_line <= (candidate_object == ite_pkg::OBJ_LINE);
        end
        data_first <= read_active & (read_word == 3'd0);
        data_last  <= read_active & (read_word == 3'd7);
        data_line  <= read_line;
    end

    ite_rf_plq u_rf (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .wen     (drain),
        .waddr   ({current_slot, current_word}),
        .wdata   (drain_word),
        .ren     (read_active),
        .raddr   ({read_slot, read_word}),
        .rdata   (rf_rdata)
    );

    // Word register in front of the lane, counters only for a node
    logic word_clk;

    ite_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (data_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    logic [55:0] gather;

    always_ff @(posedge word_clk) begin
        hash_first <= data_first;
        hash_word  <= data_line ? rf_rdata : {8'd0, rf_rdata[55:0]};
        gather     <= {data_line ? 7'd0 : rf_rdata[62:56], gather[55:7]};
        if (data_last) begin
            mac_gather <= {data_line ? 7'd0 : rf_rdata[62:56], gather[55:7]};
        end
    end

endmodule
