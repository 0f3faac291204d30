// Pending-level queue of one lane: two object buffers, 16 slots of 8 words in
// the register file, and the slot table. An object waits in a buffer until the
// write port copies it into its slot a word a cycle, or, when the lane is free to
// start and the object's parent counter is known, the lane starts it straight from
// the buffer and the file never sees it. Any slot whose words are in, or wait in a
// complete buffer, and whose parent counter is valid may start, and a start reads
// its 8 words into the hash lane on 8 cycles.
module ite_plq (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // fill side
    output logic         lane_free,
    output logic [4:0]   lane_load,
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
    logic [15:0] ready_next;

    assign used_next  = (slot_used | allocate_mask) & ~freed_mask;
    assign ready_next = ((slot_ready | event_match) & ~allocate_mask & ~freed_mask)
                      | (allocate_mask & {16{beat_ready | alloc_match}});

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
            slot_ready   <= ready_next;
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

    // Object buffers. Beat 1 goes to the buffer that took beat 0 of the same object.
    logic [1:0][255:0] half0;
    logic [1:0][255:0] half1;
    logic [1:0]        buffer_used;
    logic [1:0]        buffer_second;
    logic [1:0]        buffer_begun;
    logic [1:0]        buffer_direct;
    logic [1:0][3:0]   buffer_slot;
    logic              buffer_older;
    logic              fill_buffer;
    logic              allocate_buffer;
    logic [1:0]        buffer_freed;

    // the lower free buffer takes a new object
    assign allocate_buffer = buffer_used[0];

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic half0_clk;
        logic half1_clk;

        ite_clock_gate u_gate_half0 (
            .clk         (clk),
            .enable      (allocate & (allocate_buffer == b[0])),
            .test_enable (scan_en),
            .gated_clk   (half0_clk)
        );

        ite_clock_gate u_gate_half1 (
            .clk         (clk),
            .enable      (beat_valid & ~beat_first & (fill_buffer == b[0])),
            .test_enable (scan_en),
            .gated_clk   (half1_clk)
        );

        logic [255:0] low;
        logic [255:0] high;

        always_ff @(posedge half0_clk) begin
            low <= beat_data;
        end

        always_ff @(posedge half1_clk) begin
            high <= beat_data;
        end

        assign half0[b] = low;
        assign half1[b] = high;
    end

    // Write port: copies the older begun-or-free-to-begin buffer into its slot
    logic       write_active;
    logic       write_buffer;
    logic [2:0] write_word;
    logic       write_data;
    logic       write_last;
    logic       write_start;
    logic       start_buffer;
    logic [1:0] hold;
    logic [1:0] may_begin;
    logic       read_free;
    logic [63:0] write_value;

    // A buffer whose object could start as soon as it is complete is kept from the write
    // port while the lane is free to start, so that the lane reads it straight from the buffer.
    // Once a start is refused (no nonce credit, or another lane took the cycle) the buffer is
    // written after all, because credits can stay away for hundreds of cycles and a held
    // buffer would then stop ch_in.
    logic refused;

    always_ff @(posedge table_clk) begin
        if (rst) begin
            refused <= 1'b0;
        end else begin
            refused <= candidate_valid & can_start & ~start;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_hold
        assign hold[b]      = slot_ready[buffer_slot[b]] & read_free & ~refused;
        assign may_begin[b] = buffer_used[b] & ~buffer_begun[b] & ~buffer_direct[b] & ~hold[b];
    end

    assign write_start  = ~write_active & (may_begin[0] | may_begin[1]);
    assign start_buffer = may_begin[buffer_older] ? buffer_older : ~buffer_older;

    logic       port_buffer;
    logic [2:0] port_word;

    assign port_buffer = write_active ? write_buffer : start_buffer;
    assign port_word   = write_active ? write_word : 3'd0;
    assign write_data  = (write_active | write_start)
                       & (port_word[2] ? buffer_second[port_buffer] : 1'b1);
    assign write_last  = write_data & (port_word == 3'd7);
    assign write_value = port_word[2] ? half1[port_buffer][64 * port_word[1:0] +: 64]
                                      : half0[port_buffer][64 * port_word[1:0] +: 64];
    assign filled_mask = write_last ? (16'd1 << buffer_slot[port_buffer]) : 16'd0;

    always_ff @(posedge table_clk) begin
        if (rst) begin
            write_active <= 1'b0;
            write_word   <= 3'd0;
            write_buffer <= 1'b0;
        end else begin
            if (write_start) begin
                write_buffer <= start_buffer;
            end
            if (write_data) begin
                write_word   <= port_word + 3'd1;
                write_active <= ~write_last;
            end
        end
    end

    // Read out into the hash lane
    logic       read_active;
    logic [3:0] read_slot;
    logic [2:0] read_word;
    logic       read_line;
    logic       read_direct;
    logic       read_buffer;
    logic       data_valid;
    logic       data_first;
    logic       data_last;
    logic       data_line;
    logic       data_direct;
    logic [63:0] rf_rdata;
    logic [63:0] direct_word;
    logic [3:0] candidate_slot;
    logic       candidate_direct;
    logic       candidate_buffer;
    logic       start_direct;

    assign read_free  = ~read_active | (read_word == 3'd7);
    assign can_start  = read_free;
    assign start_mask = start ? (16'd1 << candidate_slot) : 16'd0;
    assign freed_mask = (read_active & (read_word == 3'd7)) ? (16'd1 << read_slot) : 16'd0;
    assign slot_freed      = read_active & (read_word == 3'd7);
    assign slot_freed_node = ~read_line;

    // a start from a buffer that the write port has not begun reads the buffer itself
    assign start_direct = candidate_direct & buffer_used[candidate_buffer]
                        & (buffer_slot[candidate_buffer] == candidate_slot) & ~buffer_begun[candidate_buffer]
                        & ~(write_start & (start_buffer == candidate_buffer));

    // Buffer state
    for (genvar b = 0; b < 2; b++) begin : g_buffer_state
        assign buffer_freed[b] = (write_last & (port_buffer == b[0]) & ~buffer_direct[b])
                               | (read_active & read_direct & (read_buffer == b[0]) & (read_word == 3'd7));
    end

    always_ff @(posedge table_clk) begin
        if (rst) begin
            buffer_used   <= 2'b00;
            buffer_second <= 2'b00;
            buffer_begun  <= 2'b00;
            buffer_direct <= 2'b00;
            buffer_older  <= 1'b0;
            fill_buffer   <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (allocate && allocate_buffer == b[0]) begin
                    buffer_used[b]   <= 1'b1;
                    buffer_second[b] <= 1'b0;
                    buffer_begun[b]  <= 1'b0;
                    buffer_direct[b] <= 1'b0;
                end else begin
                    if (buffer_freed[b]) begin
                        buffer_used[b] <= 1'b0;
                    end
                    if (beat_valid && !beat_first && fill_buffer == b[0]) begin
                        buffer_second[b] <= 1'b1;
                    end
                    if (write_start && start_buffer == b[0]) begin
                        buffer_begun[b] <= 1'b1;
                    end
                    if (start && start_direct && candidate_buffer == b[0]) begin
                        buffer_direct[b] <= 1'b1;
                    end
                end
            end
            if (allocate) begin
                fill_buffer <= allocate_buffer;
                // the new object is the older one only if the other buffer is empty
                if (!buffer_used[~allocate_buffer] || buffer_freed[~allocate_buffer]) begin
                    buffer_older <= allocate_buffer;
                end
            end else if (buffer_freed[buffer_older]) begin
                buffer_older <= ~buffer_older;
            end
        end
    end

    logic buffer_info_clk;

    ite_clock_gate u_gate_buffer_info (
        .clk         (clk),
        .enable      (allocate | rst),
        .test_enable (scan_en),
        .gated_clk   (buffer_info_clk)
    );

    always_ff @(posedge buffer_info_clk) begin
        for (int b = 0; b < 2; b++) begin
            if (allocate && allocate_buffer == b[0]) begin
                buffer_slot[b] <= free_slot;
            end
        end
    end

    // The fill may pick this lane when a buffer and a slot remain after the pick in
    // flight, which lands one cycle later.
    logic [1:0] buffer_used_next;
    logic [1:0] free_buffers;
    logic [4:0] free_slots;
    logic [4:0] load_next;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            buffer_used_next[b] = (allocate && allocate_buffer == b[0]) | (buffer_used[b] & ~buffer_freed[b]);
        end
        free_buffers = {1'b0, ~buffer_used_next[0]} + {1'b0, ~buffer_used_next[1]};
        free_slots   = 5'd0;
        load_next    = 5'd0;
        for (int s = 0; s < 16; s++) begin
            free_slots = free_slots + {4'd0, ~used_next[s]};
            load_next  = load_next + {4'd0, used_next[s] & ready_next[s]
                                            & ~((slot_started[s] | start_mask[s]) & ~allocate_mask[s])};
        end
    end

    always_ff @(posedge table_clk) begin
        if (rst) begin
            lane_free <= 1'b0;
            lane_load <= 5'd0;
        end else begin
            lane_free <= (free_buffers > {1'b0, lane_pick}) & (free_slots > {4'd0, lane_pick});
            lane_load <= load_next;
        end
    end

    // Start pick, registered. The pick rotates from the last started slot, because a fixed
    // order starves a high slot while the lane stays busy and so holds its request's ID. A
    // buffered object may start once its second beat is in: if the write port has begun it,
    // the port runs a word a cycle from then on and the read, a cycle after the start, stays
    // behind it.
    logic [15:0] startable;
    logic [15:0] buffered;
    logic [15:0] start_rotate;
    logic [3:0]  pick_slot;
    logic        pick_any;

    always_comb begin
        buffered = 16'd0;
        for (int b = 0; b < 2; b++) begin
            if (buffer_used[b] && !buffer_direct[b]
                && (buffer_second[b] || (beat_valid && !beat_first && fill_buffer == b[0]))) begin
                buffered[buffer_slot[b]] = 1'b1;
            end
        end
    end

    assign startable = (slot_filled | buffered) & slot_ready & ~slot_started & ~start_mask;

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
        candidate_direct <= 1'b0;
        candidate_buffer <= 1'b0;
        for (int b = 0; b < 2; b++) begin
            if (buffer_used[b] && buffer_slot[b] == pick_slot && !slot_filled[pick_slot]) begin
                candidate_direct <= 1'b1;
                candidate_buffer <= b[0];
            end
        end
    end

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
            read_slot   <= candidate_slot;
            read_line   <= (candidate_object == ite_pkg::OBJ_LINE);
            read_direct <= start_direct;
            read_buffer <= candidate_buffer;
        end
        data_first  <= read_active & (read_word == 3'd0);
        data_last   <= read_active & (read_word == 3'd7);
        data_line   <= read_line;
        data_direct <= read_direct;
    end

    ite_rf_plq u_rf (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .wen     (write_data),
        .waddr   ({buffer_slot[port_buffer], port_word}),
        .wdata   (write_value),
        .ren     (read_active & ~read_direct),
        .raddr   ({read_slot, read_word}),
        .rdata   (rf_rdata)
    );

    // A direct read takes its word from the buffer, registered to match the file's latency
    logic direct_clk;

    ite_clock_gate u_gate_direct (
        .clk         (clk),
        .enable      (read_active & read_direct),
        .test_enable (scan_en),
        .gated_clk   (direct_clk)
    );

    always_ff @(posedge direct_clk) begin
        direct_word <= read_word[2] ? half1[read_buffer][64 * read_word[1:0] +: 64]
                                    : half0[read_buffer][64 * read_word[1:0] +: 64];
    end

    // Word register in front of the lane, counters only for a node
    logic        word_clk;
    logic [63:0] data_word;

    assign data_word = data_direct ? direct_word : rf_rdata;

    ite_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (data_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    logic [55:0] gather;

    always_ff @(posedge word_clk) begin
        hash_first <= data_first;
        hash_word  <= data_line ? data_word : {8'd0, data_word[55:0]};
        gather     <= {data_line ? 7'd0 : data_word[62:56], gather[55:7]};
        if (data_last) begin
            mac_gather <= {data_line ? 7'd0 : data_word[62:56], gather[55:7]};
        end
    end

endmodule
