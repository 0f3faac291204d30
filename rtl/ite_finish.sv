// Finish unit: starts objects, issues nonces and pairs each hash with its pad.
// Only one object starts a cycle and all lanes have one latency, so hashes,
// pads and start records pair in order through three FIFOs. A lane's hash
// arrives XORed with the MAC bits gathered from its words, so a fetched node
// passes when that equals the pad.
module ite_finish #(
    parameter int LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,
    input  logic [3:0][47:0]        level_base,

    // lanes
    input  logic [LANES-1:0]        candidate_valid,
    input  logic [LANES-1:0][3:0]   candidate_id,
    input  logic [LANES-1:0][2:0]   candidate_object,
    input  logic [LANES-1:0]        can_start,
    output logic [LANES-1:0]        lane_start,
    input  logic [LANES-1:0]        hash_valid,
    input  logic [LANES-1:0][63:0]  hash_value,
    input  logic [LANES-1:0][55:0]  mac_gather,

    // initialize requests
    input  logic                    init_candidate_valid,
    input  logic [3:0]              init_candidate_id,
    input  logic [17:0]             init_candidate_node,
    output logic                    init_start,

    // request table views
    input  logic [15:0][18:0]       entry_line,
    input  logic [15:0][4:0][55:0]  entry_counter,
    input  logic [15:0][1:0]        entry_op,
    input  logic [15:0]             entry_update,
    input  logic [15:0][55:0]       entry_mac,
    input  logic [15:0][31:0]       entry_rows,

    // cipher pipeline
    output logic                    cph_nonce_valid,
    output logic [127:0]            cph_nonce,
    input  logic                    cph_nonce_credit,
    input  logic                    cph_pad_valid,
    input  logic [63:0]             cph_pad,
    output logic                    cph_pad_credit,

    // verdicts
    output logic                    verdict_valid,
    output logic [3:0]              verdict_id,
    output logic [2:0]              verdict_object,
    output logic                    verdict_pass,
    output logic [55:0]             verdict_tag,

    // MAC writes into rows
    output logic                    mac_read,
    output logic                    mac_write,
    output logic                    mac_half,
    output logic [7:0]              mac_row,
    output logic [55:0]             mac_value,
    input  logic                    mac_grant,
    output logic                    rehash_done,
    output logic [3:0]              rehash_id,
    output logic [1:0]              rehash_level,
    output logic                    update_valid,
    output logic [7:0]              update_row,
    output logic [3:0]              update_set,
    output logic [3:0]              update_clear,

    // initialize writes
    output logic                    init_valid,
    output logic [3:0]              init_id,
    output logic [1:0]              init_level,
    output logic [15:0]             init_node,
    output logic [55:0]             init_mac,
    input  logic                    init_busy
);

    import ite_pkg::*;

    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Start arbiter, rotating over the lanes and the initialize source
    localparam int SOURCES = LANES + 1;

    logic [4:0]         credits;
    logic [4:0]         record_count;
    logic [SOURCES-1:0] request;
    logic [SOURCES-1:0] rotate_mask;
    logic [SOURCES-1:0] grant;
    logic               granted;

    assign request = {init_candidate_valid, candidate_valid & can_start};

    always_comb begin
        logic [SOURCES-1:0] upper;
        upper = request & rotate_mask;
        grant = '0;
        for (int s = SOURCES - 1; s >= 0; s--) begin
            if (request[s]) begin
                grant = SOURCES'(1) << s;
            end
        end
        for (int s = SOURCES - 1; s >= 0; s--) begin
            if (upper[s]) begin
                grant = SOURCES'(1) << s;
            end
        end
        // Pads can wait in their FIFO while nonce credits come back, so the record count
        // also bounds the objects between start and pairing
        if (credits == 5'd0 || record_count == 5'd16) begin
            grant = '0;
        end
    end

    assign granted    = |grant;
    assign lane_start = grant[LANES-1:0];
    assign init_start = grant[LANES];

    logic [3:0] start_id;
    logic [2:0] start_object;

    always_comb begin
        start_id     = init_candidate_id;
        start_object = OBJ_INIT;
        for (int l = 0; l < LANES; l++) begin
            if (grant[l]) begin
                start_id     = candidate_id[l];
                start_object = candidate_object[l];
            end
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            credits     <= 5'd16;
            rotate_mask <= '1;
        end else begin
            credits <= credits - {4'd0, granted} + {4'd0, cph_nonce_credit};
            if (granted) begin
                rotate_mask <= ~((grant << 1) - SOURCES'(1));
            end
        end
    end

    // Nonce pipeline: table read, offset sum, address
    logic        nonce1_valid;
    logic [3:0]  nonce1_id;
    logic [2:0]  nonce1_object;
    logic [17:0] nonce1_init_node;
    logic        nonce2_valid;
    logic [7:0]  nonce2_type;
    logic [55:0] nonce2_counter;
    logic        nonce2_line;
    logic [18:0] nonce2_line_index;
    logic [15:0] nonce2_node;
    logic [47:0] nonce2_base;
    logic        nonce3_valid;
    logic [7:0]  nonce3_type;
    logic [55:0] nonce3_counter;
    logic        nonce3_line;
    logic [18:0] nonce3_line_index;
    logic [47:0] nonce3_address;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            nonce1_valid    <= 1'b0;
            nonce2_valid    <= 1'b0;
            nonce3_valid    <= 1'b0;
            cph_nonce_valid <= 1'b0;
        end else begin
            nonce1_valid    <= granted;
            nonce2_valid    <= nonce1_valid;
            nonce3_valid    <= nonce2_valid;
            cph_nonce_valid <= nonce3_valid;
        end
    end

    logic nonce_clk;

    ite_clock_gate u_gate_nonce (
        .clk         (clk),
        .enable      (granted | nonce1_valid | nonce2_valid | nonce3_valid),
        .test_enable (scan_en),
        .gated_clk   (nonce_clk)
    );

    logic [18:0] nonce1_line_index;
    logic [1:0]  nonce1_level;

    assign nonce1_line_index = entry_line[nonce1_id];
    assign nonce1_level      = (nonce1_object == OBJ_INIT) ? nonce1_init_node[17:16] : nonce1_object[1:0];

    // Codes 4 to 7 all take the line counter, so the read stays inside entry_counter. An
    // initialize has its counter zeroed below, and 6 and 7 are never started.
    logic [55:0] nonce1_counter;

    assign nonce1_counter = nonce1_object[2] ? entry_counter[nonce1_id][OBJ_LINE]
                                             : entry_counter[nonce1_id][nonce1_object[1:0]];

    always_ff @(posedge nonce_clk) begin
        nonce1_id        <= start_id;
        nonce1_object    <= start_object;
        nonce1_init_node <= init_candidate_node;

        nonce2_line       <= (nonce1_object == OBJ_LINE);
        nonce2_type       <= (nonce1_object == OBJ_LINE) ? 8'd4 : {6'd0, nonce1_level};
        nonce2_counter    <= (nonce1_object == OBJ_INIT) ? 56'd0 : nonce1_counter;
        nonce2_line_index <= nonce1_line_index;
        nonce2_base       <= level_base[nonce1_level];
        nonce2_node       <= (nonce1_object == OBJ_INIT) ? nonce1_init_node[15:0]
                                                         : node_of(nonce1_line_index, nonce1_level);

        nonce3_type       <= nonce2_type;
        nonce3_counter    <= nonce2_counter;
        nonce3_line       <= nonce2_line;
        nonce3_line_index <= nonce2_line_index;
        nonce3_address    <= nonce2_base + {26'd0, nonce2_node, 6'd0};

        cph_nonce <= {nonce3_type, nonce3_counter, 16'd0,
                      nonce3_line ? {23'd0, nonce3_line_index, 6'd0} : nonce3_address};
    end

    // Start records
    logic [15:0][6:0] record;
    logic [3:0]       record_write;
    logic [3:0]       record_read;

    // Pads
    logic [15:0][55:0] pad;
    logic [3:0]        pad_write;
    logic [3:0]        pad_read;
    logic [4:0]        pad_count;

    // Lane results
    logic [15:0][55:0] hash;
    logic [3:0]        hash_write;
    logic [3:0]        hash_read;
    logic [4:0]        hash_count;
    logic              hash_in;
    logic [55:0]       hash_in_value;

    always_comb begin
        hash_in       = 1'b0;
        hash_in_value = 56'd0;
        for (int l = 0; l < LANES; l++) begin
            if (hash_valid[l]) begin
                hash_in       = 1'b1;
                hash_in_value = hash_value[l][55:0] ^ mac_gather[l];
            end
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_fifo
        logic record_clk;
        logic pad_clk;
        logic hash_clk;

        ite_clock_gate u_gate_record (
            .clk         (clk),
            .enable      (granted & (record_write == i[3:0])),
            .test_enable (scan_en),
            .gated_clk   (record_clk)
        );

        ite_clock_gate u_gate_pad (
            .clk         (clk),
            .enable      (cph_pad_valid & (pad_write == i[3:0])),
            .test_enable (scan_en),
            .gated_clk   (pad_clk)
        );

        ite_clock_gate u_gate_hash (
            .clk         (clk),
            .enable      (hash_in & (hash_write == i[3:0])),
            .test_enable (scan_en),
            .gated_clk   (hash_clk)
        );

        logic [6:0]  record_word;
        logic [55:0] pad_word;
        logic [55:0] hash_word;

        always_ff @(posedge record_clk) begin
            record_word <= {start_id, start_object};
        end

        always_ff @(posedge pad_clk) begin
            pad_word <= cph_pad[55:0];
        end

        always_ff @(posedge hash_clk) begin
            hash_word <= hash_in_value;
        end

        assign record[i] = record_word;
        assign pad[i]    = pad_word;
        assign hash[i]   = hash_word;
    end

    // Pairing stage
    logic [3:0]  head_id;
    logic [2:0]  head_object;
    logic        head_init;
    logic        head_ready;
    logic        pair_valid;
    logic        pair_done;
    logic        pair_take;
    logic [3:0]  pair_id;
    logic [2:0]  pair_object;
    logic [55:0] pair_result;
    logic [55:0] pair_stored;
    logic        pair_write;
    logic        pair_update;
    logic [7:0]  pair_row;
    logic [17:0] pair_init_node;

    assign head_id     = record[record_read][6:3];
    assign head_object = record[record_read][2:0];
    assign head_init   = (head_object == OBJ_INIT);
    assign head_ready  = (record_count != 5'd0) & (pad_count != 5'd0) & (head_init | (hash_count != 5'd0));
    assign pair_take   = head_ready & (~pair_valid | pair_done);

    always_ff @(posedge control_clk) begin
        if (rst) begin
            record_write   <= 4'd0;
            record_read    <= 4'd0;
            record_count   <= 5'd0;
            pad_write      <= 4'd0;
            pad_read       <= 4'd0;
            pad_count      <= 5'd0;
            hash_write     <= 4'd0;
            hash_read      <= 4'd0;
            hash_count     <= 5'd0;
            pair_valid     <= 1'b0;
            cph_pad_credit <= 1'b0;
        end else begin
            record_write <= record_write + {3'd0, granted};
            pad_write    <= pad_write + {3'd0, cph_pad_valid};
            hash_write   <= hash_write + {3'd0, hash_in};
            record_read  <= record_read + {3'd0, pair_take};
            pad_read     <= pad_read + {3'd0, pair_take};
            hash_read    <= hash_read + {3'd0, pair_take & ~head_init};
            record_count <= record_count + {4'd0, granted} - {4'd0, pair_take};
            pad_count    <= pad_count + {4'd0, cph_pad_valid} - {4'd0, pair_take};
            hash_count   <= hash_count + {4'd0, hash_in} - {4'd0, pair_take & ~head_init};
            cph_pad_credit <= pair_take;
            if (pair_take) begin
                pair_valid <= 1'b1;
            end else if (pair_done) begin
                pair_valid <= 1'b0;
            end
        end
    end

    logic pair_clk;

    ite_clock_gate u_gate_pair (
        .clk         (clk),
        .enable      (pair_take),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_id        <= head_id;
        pair_object    <= head_object;
        pair_result    <= (head_init ? 56'd0 : hash[hash_read]) ^ pad[pad_read];
        pair_stored    <= entry_mac[head_id];
        pair_write     <= (entry_op[head_id] == OP_WRITE);
        pair_update    <= entry_update[head_id];
        pair_row       <= entry_rows[head_id][8 * head_object[1:0] +: 8];
        pair_init_node <= entry_line[head_id][17:0];
    end

    // Actions
    logic pair_node;
    logic pair_rehash;
    logic pair_init;
    logic mac_busy;

    assign pair_node   = ~pair_object[2];
    assign pair_rehash = pair_node & pair_update;
    assign pair_init   = (pair_object == OBJ_INIT);
    assign pair_done   = pair_valid & (pair_rehash ? ~mac_busy : pair_init ? ~init_busy : 1'b1);

    assign init_valid = pair_valid & pair_init & ~init_busy;
    assign init_id    = pair_id;
    assign init_level = pair_init_node[17:16];
    assign init_node  = pair_init_node[15:0];
    assign init_mac   = pair_result;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            verdict_valid <= 1'b0;
        end else begin
            verdict_valid <= pair_done & ~pair_rehash & ~pair_init;
        end
    end

    always_ff @(posedge control_clk) begin
        verdict_id     <= pair_id;
        verdict_object <= pair_object;
        verdict_tag    <= pair_result;
        if (pair_node) begin
            verdict_pass <= (pair_result == 56'd0);
        end else if (pair_write) begin
            verdict_pass <= 1'b1;
        end else begin
            verdict_pass <= (pair_result == pair_stored);
        end
    end

    // MAC write of a rehashed row, half by half
    typedef enum logic [2:0] {MAC_IDLE, MAC_READ0, MAC_WRITE0, MAC_READ1, MAC_WRITE1, MAC_DONE} mac_state_t;

    mac_state_t mac_state;
    logic [3:0] mac_id;
    logic [1:0] mac_level;

    assign mac_busy  = (mac_state != MAC_IDLE);
    assign mac_read  = (mac_state == MAC_READ0) | (mac_state == MAC_READ1);
    assign mac_write = (mac_state == MAC_WRITE0) | (mac_state == MAC_WRITE1);
    assign mac_half  = (mac_state == MAC_READ1) | (mac_state == MAC_WRITE1);

    logic mac_clk;

    ite_clock_gate u_gate_mac (
        .clk         (clk),
        .enable      (pair_done & pair_rehash),
        .test_enable (scan_en),
        .gated_clk   (mac_clk)
    );

    always_ff @(posedge mac_clk) begin
        mac_row   <= pair_row;
        mac_value <= pair_result;
        mac_id    <= pair_id;
        mac_level <= pair_object[1:0];
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            mac_state <= MAC_IDLE;
        end else begin
            case (mac_state)
                MAC_IDLE: begin
                    if (pair_done && pair_rehash) begin
                        mac_state <= MAC_READ0;
                    end
                end
                MAC_READ0: begin
                    if (mac_grant) begin
                        mac_state <= MAC_WRITE0;
                    end
                end
                MAC_WRITE0: begin
                    if (mac_grant) begin
                        mac_state <= MAC_READ1;
                    end
                end
                MAC_READ1: begin
                    if (mac_grant) begin
                        mac_state <= MAC_WRITE1;
                    end
                end
                MAC_WRITE1: begin
                    if (mac_grant) begin
                        mac_state <= MAC_DONE;
                    end
                end
                default: begin
                    mac_state <= MAC_IDLE;
                end
            endcase
        end
    end

    assign rehash_done  = (mac_state == MAC_DONE);
    assign rehash_id    = mac_id;
    assign rehash_level = mac_level;
    assign update_valid = (mac_state == MAC_DONE);
    assign update_row   = mac_row;
    assign update_set   = 4'b0100;
    assign update_clear = 4'b1000;

endmodule
