// Metadata request queue and node writeback buffer. Reads and writes leave on
// ch_mreq in push order, and a write waits at the descriptor until its row is in
// the buffer, its two ch_wb beats following the descriptor transfer. One write
// is buffered at a time while reads behind it keep moving, and every cache
// write not yet sent is offered to the lookup for matching.
module ite_writeback (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic [47:0]          node_base,
    input  logic [127:0]         level_offset,
    output logic [3:0][47:0]     level_base,

    // pushes from the lookup
    input  logic                 push_valid,
    input  logic                 push_write,
    input  logic [1:0]           push_level,
    input  logic [15:0]          push_node,
    input  logic [3:0]           push_id,
    input  logic [7:0]           push_row,
    input  logic                 push_hold,
    output logic [3:0]           free_count,

    // initialize writes from the finish unit
    input  logic                 init_valid,
    input  logic [3:0]           init_id,
    input  logic [1:0]           init_level,
    input  logic [15:0]          init_node,
    input  logic [55:0]          init_mac,
    output logic                 init_busy,

    // data macro reads
    output logic                 wb_read,
    output logic                 wb_half,
    output logic [7:0]           wb_row,
    input  logic                 wb_grant,
    input  logic [3:0][127:0]    data_rdata,

    // channel
    output logic                 ch_mreq_valid,
    input  logic                 ch_mreq_ready,
    output logic [63:0]          ch_mreq_desc,
    output logic                 ch_wb_valid,
    input  logic                 ch_wb_ready,
    output logic [255:0]         ch_wb_data,

    // cache writes not yet sent
    output logic [11:0]          match_valid,
    output logic [11:0][17:0]    match_key,

    output logic                 cache_wb_done,
    output logic                 init_done,
    output logic [3:0]           init_done_id,
    output logic                 idle
);

    localparam int DEPTH = 8;

    typedef struct packed {
        logic        write;
        logic        init;
        logic [1:0]  level;
        logic [15:0] node;
        logic [3:0]  id;
        logic [7:0]  row;
    } request_t;

    // Queue
    request_t   queue [DEPTH];
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] count;
    logic       push;
    logic       pop;
    request_t   push_entry;
    logic       init_push;
    logic       init_queued;

    // An initialize write is taken into a holding register at once and queued when the lookup is quiet
    logic [3:0]  init_id_held;
    logic [1:0]  init_level_held;
    logic [15:0] init_node_held;

    assign init_push  = init_queued & ~push_valid & ~push_hold & (count != DEPTH[3:0]);
    assign push       = push_valid | init_push;

    always_comb begin
        push_entry = '{write: push_write, init: 1'b0, level: push_level, node: push_node,
                       id: push_id, row: push_row};
        if (!push_valid) begin
            push_entry = '{write: 1'b1, init: 1'b1, level: init_level_held, node: init_node_held,
                           id: init_id_held, row: 8'd0};
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_queue
        logic entry_clk;

        ite_clock_gate u_gate (
            .clk         (clk),
            .enable      ((push & (write_pointer == i[2:0])) | rst),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        request_t entry;

        always_ff @(posedge entry_clk) begin
            entry <= push_entry;
        end

        assign queue[i] = entry;
    end

    assign free_count = DEPTH[3:0] - count;

    // Byte address of node 0 of each level, registered from the configuration
    logic base_clk;

    ite_clock_gate u_gate_base (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
        for (int k = 0; k < 4; k++) begin
            level_base[k] <= node_base + {10'd0, level_offset[32 * k +: 32], 6'd0};
        end
    end

    // Address stage A: level base, then plus the node
    logic        stage_a_valid;
    request_t    stage_a;
    logic [47:0] stage_a_base;
    logic        stage_a_move;

    // Descriptor stage B, two deep: out is on ch_mreq, skid waits behind it
    logic        out_valid;
    request_t    out_entry;
    logic [47:0] out_address;
    logic        skid_valid;
    request_t    skid_entry;
    logic [47:0] skid_address;
    logic        out_sent;
    logic [47:0] stage_a_address;

    // Writeback buffer
    typedef enum logic [2:0] {
        BUF_EMPTY, BUF_LOAD0, BUF_LOAD1, BUF_CAPTURE1, BUF_LOADED, BUF_SEND0, BUF_SEND1
    } buffer_state_t;

    buffer_state_t buffer_state;
    logic          buffer_init;
    logic [17:0]   buffer_key;
    logic [3:0]    buffer_id;
    logic [7:0]    buffer_row;
    logic [511:0]  buffer_data;
    logic          capture0;
    logic          capture1;
    logic [55:0]   init_mac_held;

    // Stage A moves on registered state only, so ch_mreq_ready reaches just the two B registers
    assign out_sent     = ch_mreq_valid & ch_mreq_ready;
    assign stage_a_move = stage_a_valid & ~skid_valid & (~stage_a.write | (buffer_state == BUF_EMPTY));
    assign pop          = (count != 4'd0) & (~stage_a_valid | stage_a_move);

    request_t    head;

    assign head = queue[read_pointer];

    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
            stage_a_valid <= 1'b0;
            out_valid     <= 1'b0;
            skid_valid    <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, push} - {3'd0, pop};

            if (pop) begin
                stage_a_valid <= 1'b1;
            end else if (stage_a_move) begin
                stage_a_valid <= 1'b0;
            end

            if (out_sent | ~out_valid) begin
                out_valid  <= skid_valid | stage_a_move;
                skid_valid <= skid_valid & stage_a_move;
            end else begin
                skid_valid <= skid_valid | stage_a_move;
            end
        end
    end

    logic stage_clk;

    ite_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (pop | stage_a_move | out_sent | ~out_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (pop) begin
            stage_a      <= head;
            stage_a_base <= level_base[head.level];
        end
        if (out_sent | ~out_valid) begin
            out_entry   <= skid_valid ? skid_entry : stage_a;
            out_address <= skid_valid ? skid_address : stage_a_address;
            if (skid_valid ? skid_entry.write : stage_a.write) begin
                out_entry.id <= 4'd0;
            end
        end
        if (stage_a_move) begin
            skid_entry   <= stage_a;
            skid_address <= stage_a_address;
        end
    end

    assign stage_a_address = stage_a_base + {26'd0, stage_a.node, 6'd0};

    assign ch_mreq_valid = out_valid & (~out_entry.write | (buffer_state == BUF_LOADED));
    assign ch_mreq_desc  = {out_entry.write, out_entry.id, out_entry.level, 9'd0, out_address};

    // Buffer sequence
    logic buffer_start;

    assign buffer_start = stage_a_move & stage_a.write;
    assign wb_read      = (buffer_state == BUF_LOAD0) | (buffer_state == BUF_LOAD1);
    assign wb_half      = (buffer_state == BUF_LOAD1);
    assign wb_row       = buffer_row;
    assign ch_wb_valid  = (buffer_state == BUF_SEND0) | (buffer_state == BUF_SEND1);
    assign ch_wb_data   = buffer_data[255:0];

    logic buffer_last;

    assign buffer_last = (buffer_state == BUF_SEND1) & ch_wb_ready;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            buffer_state  <= BUF_EMPTY;
            capture0      <= 1'b0;
            capture1      <= 1'b0;
            init_busy     <= 1'b0;
            init_queued   <= 1'b0;
            cache_wb_done <= 1'b0;
            init_done     <= 1'b0;
        end else begin
            capture0      <= (buffer_state == BUF_LOAD0) & wb_grant;
            capture1      <= (buffer_state == BUF_LOAD1) & wb_grant;
            cache_wb_done <= buffer_last & ~buffer_init;
            init_done     <= buffer_last & buffer_init;
            if (init_valid) begin
                init_busy   <= 1'b1;
                init_queued <= 1'b1;
            end else begin
                if (init_push) begin
                    init_queued <= 1'b0;
                end
                if (buffer_start & stage_a.init) begin
                    init_busy <= 1'b0;
                end
            end
            case (buffer_state)
                BUF_EMPTY: begin
                    if (buffer_start) begin
                        buffer_state <= stage_a.init ? BUF_LOADED : BUF_LOAD0;
                    end
                end
                BUF_LOAD0: begin
                    if (wb_grant) begin
                        buffer_state <= BUF_LOAD1;
                    end
                end
                BUF_LOAD1: begin
                    if (wb_grant) begin
                        buffer_state <= BUF_CAPTURE1;
                    end
                end
                BUF_CAPTURE1: begin
                    buffer_state <= BUF_LOADED;
                end
                BUF_LOADED: begin
                    if (out_sent & out_entry.write) begin
                        buffer_state <= BUF_SEND0;
                    end
                end
                BUF_SEND0: begin
                    if (ch_wb_ready) begin
                        buffer_state <= BUF_SEND1;
                    end
                end
                default: begin
                    if (ch_wb_ready) begin
                        buffer_state <= BUF_EMPTY;
                    end
                end
            endcase
        end
    end

    logic init_clk;

    ite_clock_gate u_gate_init (
        .clk         (clk),
        .enable      (init_valid | buffer_start | rst),
        .test_enable (scan_en),
        .gated_clk   (init_clk)
    );

    always_ff @(posedge init_clk) begin
        if (init_valid) begin
            init_mac_held   <= init_mac;
            init_id_held    <= init_id;
            init_level_held <= init_level;
            init_node_held  <= init_node;
        end
        if (buffer_start) begin
            buffer_init <= stage_a.init;
            buffer_key  <= {stage_a.level, stage_a.node};
            buffer_id   <= stage_a.id;
            buffer_row  <= stage_a.row;
        end
    end

    assign init_done_id = buffer_id;

    // Buffer data, one gate per 64 bits. Words 0 to 3 drive ch_wb_data straight from
    // their flops, so when beat 0 is taken they load words 4 to 7 for beat 1. Nothing
    // else loads in BUF_SEND0, so the state alone picks their input and ch_wb_ready
    // reaches only the gates.
    logic [511:0] init_row;
    logic         beat_shift;

    assign beat_shift = (buffer_state == BUF_SEND0);

    for (genvar w = 0; w < 8; w++) begin : g_init_word
        assign init_row[64 * w +: 64] = {1'b0, init_mac_held[7 * w +: 7], 56'd0};
    end

    for (genvar w = 0; w < 8; w++) begin : g_buffer
        logic word_clk;
        logic word_load;
        logic word_shift;

        assign word_load  = (w < 4) ? capture0 : capture1;
        assign word_shift = (w < 4) & beat_shift;

        ite_clock_gate u_gate (
            .clk         (clk),
            .enable      (word_load | (word_shift & ch_wb_ready) | (buffer_start & stage_a.init)),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [63:0] word;

        always_ff @(posedge word_clk) begin
            if (word_shift) begin
                word <= buffer_data[64 * ((w + 4) % 8) +: 64];
            end else if (word_load) begin
                word <= data_rdata[w / 2][64 * (w % 2) +: 64];
            end else begin
                word <= init_row[64 * w +: 64];
            end
        end

        assign buffer_data[64 * w +: 64] = word;
    end

    // Cache writes open for matching
    logic [DEPTH-1:0] queue_work;

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
        logic [2:0] age;

        assign age            = i[2:0] - read_pointer;
        assign match_valid[i] = ({1'b0, age} < count) & queue[i].write & ~queue[i].init;
        assign match_key[i]   = {queue[i].level, queue[i].node};
        assign queue_work[i]  = ({1'b0, age} < count) & ~queue[i].init;
    end

    assign match_valid[8]  = stage_a_valid & stage_a.write & ~stage_a.init;
    assign match_key[8]    = {stage_a.level, stage_a.node};
    assign match_valid[9]  = out_valid & out_entry.write & ~out_entry.init;
    assign match_key[9]    = {out_entry.level, out_entry.node};
    assign match_valid[10] = skid_valid & skid_entry.write & ~skid_entry.init;
    assign match_key[10]   = {skid_entry.level, skid_entry.node};
    assign match_valid[11] = (buffer_state != BUF_EMPTY) & ~buffer_init;
    assign match_key[11]   = buffer_key;

    // Initialize writes are left out, since they run while the engine is idle
    assign idle = (queue_work == '0)
                & ~(stage_a_valid & ~stage_a.init)
                & ~(out_valid & ~out_entry.init)
                & ~(skid_valid & ~skid_entry.init)
                & ((buffer_state == BUF_EMPTY) | buffer_init);

endmodule
