// Core side of the register port, with the key, base, offsets, control and
// status. A request from ite_regs_port is seen through a synchronizer, its
// held words are copied into core registers, and the access runs from that
// copy. Root counter accesses go to ite_root and wait for its done pulse. The
// read word is set before the acknowledge rises, and the acknowledge falls
// once the request has fallen. After a core reset a request that is already
// high is acknowledged without being executed, and sets aborted.
module ite_regs (
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         rp_req,
    input  logic         rp_write,
    input  logic [15:0]  rp_addr,
    input  logic [31:0]  rp_wdata,
    output logic         rp_ack,
    output logic [31:0]  rp_rdata,
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    output logic [63:0]  key_h,
    output logic [63:0]  key_k,
    output logic [47:0]  node_base,
    output logic [127:0] level_offset,
    output logic         ctrl_enable,
    input  logic         stat_idle,
    input  logic         stat_ready,
    output logic         root_rd,
    output logic         root_wr,
    output logic [6:0]   root_index,
    output logic [55:0]  root_wdata,
    input  logic         root_done,
    input  logic [55:0]  root_rdata
);

    localparam logic [15:0] ADDR_ID         = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL    = 16'h0004;
    localparam logic [15:0] ADDR_STATUS     = 16'h0008;
    localparam logic [15:0] ADDR_KEY_LO     = 16'h0010;
    localparam logic [15:0] ADDR_KEY_HI     = 16'h0014;
    localparam logic [15:0] ADDR_BASE_LO    = 16'h0018;
    localparam logic [15:0] ADDR_BASE_HI    = 16'h001C;
    localparam logic [15:0] ADDR_LEVEL_0    = 16'h0020;
    localparam logic [15:0] ADDR_ROOT_INDEX = 16'h0100;
    localparam logic [15:0] ADDR_ROOT_LO    = 16'h0104;
    localparam logic [15:0] ADDR_ROOT_HI    = 16'h0108;
    localparam logic [31:0] ID_VALUE        = 32'h4954_4531;

    // Port side on reg_clk
    logic        port_req;
    logic        port_write;
    logic [15:0] port_addr;
    logic [31:0] port_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;

    ite_regs_port u_port (
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .scan_en    (scan_en),
        .rp_req     (rp_req),
        .rp_write   (rp_write),
        .rp_addr    (rp_addr),
        .rp_wdata   (rp_wdata),
        .rp_ack     (rp_ack),
        .rp_rdata   (rp_rdata),
        .port_req   (port_req),
        .port_write (port_write),
        .port_addr  (port_addr),
        .port_wdata (port_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    logic req_sync;

    ite_sync2 u_req_sync (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (port_req),
        .q       (req_sync)
    );

    // Access state
    typedef enum logic [2:0] {
        SETTLE,
        UNSEEN,
        IDLE,
        EXECUTE,
        ROOT_WAIT,
        ACKNOWLEDGE
    } state_t;

    state_t state;
    logic   settle_count;
    logic   request_dropped;
    logic   aborted;
    logic   refused;
    logic   tree_lost;

    // Request copy
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    logic        capture;
    logic        capture_clk;

    assign capture = (state == IDLE) & req_sync;

    // This gate stays closed in reset, because an open gate would sample the
    // port's words without the synchronized request.
    ite_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        access_write <= port_write;
        access_addr  <= port_addr;
        access_wdata <= port_wdata;
    end

    // Address decode
    logic executing;
    logic hit_control;
    logic hit_status;
    logic hit_key_lo;
    logic hit_key_hi;
    logic hit_base_lo;
    logic hit_base_hi;
    logic hit_root_index;
    logic hit_root_lo;
    logic hit_root_hi;
    logic [3:0] hit_level;

    assign executing      = (state == EXECUTE);
    assign hit_control    = (access_addr == ADDR_CONTROL);
    assign hit_status     = (access_addr == ADDR_STATUS);
    assign hit_key_lo     = (access_addr == ADDR_KEY_LO);
    assign hit_key_hi     = (access_addr == ADDR_KEY_HI);
    assign hit_base_lo    = (access_addr == ADDR_BASE_LO);
    assign hit_base_hi    = (access_addr == ADDR_BASE_HI);
    assign hit_root_index = (access_addr == ADDR_ROOT_INDEX);
    assign hit_root_lo    = (access_addr == ADDR_ROOT_LO);
    assign hit_root_hi    = (access_addr == ADDR_ROOT_HI);

    always_comb begin
        for (int level = 0; level < 4; level++) begin
            hit_level[level] = (access_addr == ADDR_LEVEL_0 + 16'(4 * level));
        end
    end

    // Writes and commits
    logic       write_access;
    logic       commit;
    logic       commit_allowed;
    logic       write_control;
    logic       write_status;
    logic       write_key_lo;
    logic       write_base_lo;
    logic       write_root_index;
    logic       write_root_lo;
    logic       commit_key;
    logic       commit_base;
    logic       commit_root;
    logic [3:0] commit_level;
    logic       root_read;

    assign write_access     = executing & access_write;
    assign commit           = write_access & (hit_key_hi | hit_base_hi | hit_root_hi | (|hit_level));
    assign commit_allowed   = commit & stat_idle;
    assign write_control    = write_access & hit_control;
    assign write_status     = write_access & hit_status;
    assign write_key_lo     = write_access & hit_key_lo;
    assign write_base_lo    = write_access & hit_base_lo;
    assign write_root_index = write_access & hit_root_index;
    assign write_root_lo    = write_access & hit_root_lo;
    assign commit_key       = commit_allowed & hit_key_hi;
    assign commit_base      = commit_allowed & hit_base_hi;
    assign commit_root      = commit_allowed & hit_root_hi;
    assign commit_level     = {4{commit_allowed}} & hit_level;
    assign root_read        = executing & ~access_write & (hit_root_lo | hit_root_hi);

    // Read word
    logic [31:0] read_word;
    logic [31:0] key_shadow;
    logic [25:0] base_shadow;
    logic [31:0] root_shadow;

    always_comb begin
        read_word = 32'd0;
        if (access_addr == ADDR_ID) begin
            read_word = ID_VALUE;
        end
        if (hit_control) begin
            read_word = {31'd0, ctrl_enable};
        end
        if (hit_status) begin
            read_word = {27'd0, aborted, refused, tree_lost, stat_ready, stat_idle};
        end
        if (hit_key_lo) begin
            read_word = key_shadow;
        end
        if (hit_key_hi) begin
            read_word = key_h[63:32];
        end
        if (hit_base_lo) begin
            read_word = {base_shadow, 6'd0};
        end
        if (hit_base_hi) begin
            read_word = {16'd0, node_base[47:32]};
        end
        for (int level = 0; level < 4; level++) begin
            if (hit_level[level]) begin
                read_word = level_offset[32 * level +: 32];
            end
        end
        if (hit_root_index) begin
            read_word = {25'd0, root_index};
        end
    end

    logic load_rdata;
    logic rdata_clk;

    assign load_rdata = ((state == UNSEEN) & req_sync) | (executing & ~root_read) | ((state == ROOT_WAIT) & root_done & ~access_write);

    // The read word is left alone in reset. An acknowledge already on its way
    // to the port still completes the access, which must then take this word.
    ite_clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      (load_rdata),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (state == ROOT_WAIT) begin
            core_rdata <= hit_root_lo ? root_rdata[31:0] : {8'd0, root_rdata[55:32]};
        end else if (executing && !access_write) begin
            core_rdata <= read_word;
        end else begin
            core_rdata <= 32'd0;
        end
    end

    // Access sequence
    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            state           <= SETTLE;
            settle_count    <= 1'b0;
            request_dropped <= 1'b0;
            core_ack        <= 1'b0;
            root_rd         <= 1'b0;
            root_wr         <= 1'b0;
            ctrl_enable     <= 1'b0;
            aborted         <= 1'b0;
            refused         <= 1'b0;
            tree_lost       <= 1'b1;
        end else begin
            // The request synchronizer restarts from 0 with the reset,
            // so its output is not trusted until it has refilled.
            if (state == SETTLE) begin
                settle_count <= 1'b1;
                if (settle_count) begin
                    state <= UNSEEN;
                end
            end else if (state == UNSEEN) begin
                if (req_sync) begin
                    aborted  <= 1'b1;
                    core_ack <= 1'b1;
                    state    <= ACKNOWLEDGE;
                end else begin
                    state <= IDLE;
                end
            end else if (state == IDLE) begin
                if (req_sync) begin
                    state <= EXECUTE;
                end
            end else if (state == EXECUTE) begin
                if (root_read) begin
                    root_rd <= 1'b1;
                    state   <= ROOT_WAIT;
                end else if (commit_root) begin
                    root_wr <= 1'b1;
                    state   <= ROOT_WAIT;
                end else begin
                    core_ack <= 1'b1;
                    state    <= ACKNOWLEDGE;
                end
                if (commit && !stat_idle) begin
                    refused <= 1'b1;
                end
                if (write_control) begin
                    ctrl_enable <= access_wdata[0];
                    if (access_wdata[0]) begin
                        tree_lost <= 1'b0;
                    end
                end
                if (write_status) begin
                    if (access_wdata[3]) begin
                        refused <= 1'b0;
                    end
                    if (access_wdata[4]) begin
                        aborted <= 1'b0;
                    end
                end
                request_dropped <= 1'b0;
            end else if (state == ROOT_WAIT) begin
                // A request that falls while the root access waits was cut
                // off by a port reset. Its result is dropped, so that a later
                // request is never answered with it.
                if (!req_sync) begin
                    request_dropped <= 1'b1;
                end
                if (root_done) begin
                    root_rd <= 1'b0;
                    root_wr <= 1'b0;
                    if (request_dropped || !req_sync) begin
                        state <= IDLE;
                    end else begin
                        core_ack <= 1'b1;
                        state    <= ACKNOWLEDGE;
                    end
                end
            end else begin
                // Acknowledge
                if (!req_sync) begin
                    core_ack <= 1'b0;
                    state    <= IDLE;
                end
            end
        end
    end

    // Shadow halves
    logic key_shadow_clk;
    logic base_shadow_clk;
    logic root_shadow_clk;
    logic root_index_clk;

    ite_clock_gate u_gate_key_shadow (
        .clk         (clk),
        .enable      (write_key_lo | rst),
        .test_enable (scan_en),
        .gated_clk   (key_shadow_clk)
    );

    ite_clock_gate u_gate_base_shadow (
        .clk         (clk),
        .enable      (write_base_lo | rst),
        .test_enable (scan_en),
        .gated_clk   (base_shadow_clk)
    );

    ite_clock_gate u_gate_root_shadow (
        .clk         (clk),
        .enable      (write_root_lo | rst),
        .test_enable (scan_en),
        .gated_clk   (root_shadow_clk)
    );

    ite_clock_gate u_gate_root_index (
        .clk         (clk),
        .enable      (write_root_index | rst),
        .test_enable (scan_en),
        .gated_clk   (root_index_clk)
    );

    always_ff @(posedge key_shadow_clk) begin
        if (rst) begin
            key_shadow <= 32'd0;
        end else begin
            key_shadow <= access_wdata;
        end
    end

    always_ff @(posedge base_shadow_clk) begin
        if (rst) begin
            base_shadow <= 26'd0;
        end else begin
            base_shadow <= access_wdata[31:6];
        end
    end

    always_ff @(posedge root_shadow_clk) begin
        if (rst) begin
            root_shadow <= 32'd0;
        end else begin
            root_shadow <= access_wdata;
        end
    end

    always_ff @(posedge root_index_clk) begin
        if (rst) begin
            root_index <= 7'd0;
        end else begin
            root_index <= access_wdata[6:0];
        end
    end

    assign root_wdata = {access_wdata[23:0], root_shadow};

    // Key and K = H^2. Squaring is linear in GF(2^64): the bits of H spread
    // to the even powers and fold back by x^64 = x^4 + x^3 + x + 1.
    logic [63:0]  key_next;
    logic [126:0] key_spread;
    logic [66:0]  key_fold_once;
    logic [6:0]   key_fold_twice;
    logic [63:0]  key_square;

    assign key_next = {access_wdata, key_shadow};

    always_comb begin
        key_spread = '0;
        for (int i = 0; i < 64; i++) begin
            key_spread[2 * i] = key_next[i];
        end
        key_fold_once  = {3'b000, key_spread[63:0]};
        key_fold_once  = key_fold_once ^ {4'b0000, key_spread[126:64]};
        key_fold_once  = key_fold_once ^ {3'b000, key_spread[126:64], 1'b0};
        key_fold_once  = key_fold_once ^ {1'b0, key_spread[126:64], 3'b000};
        key_fold_once  = key_fold_once ^ {key_spread[126:64], 4'b0000};
        key_fold_twice = {4'b0000, key_fold_once[66:64]};
        key_fold_twice = key_fold_twice ^ {3'b000, key_fold_once[66:64], 1'b0};
        key_fold_twice = key_fold_twice ^ {1'b0, key_fold_once[66:64], 3'b000};
        key_fold_twice = key_fold_twice ^ {key_fold_once[66:64], 4'b0000};
        key_square     = key_fold_once[63:0] ^ {57'd0, key_fold_twice};
    end

    logic key_h_clk;
    logic key_k_clk;

    ite_clock_gate u_gate_key_h (
        .clk         (clk),
        .enable      (commit_key | rst),
        .test_enable (scan_en),
        .gated_clk   (key_h_clk)
    );

    ite_clock_gate u_gate_key_k (
        .clk         (clk),
        .enable      (commit_key | rst),
        .test_enable (scan_en),
        .gated_clk   (key_k_clk)
    );

    always_ff @(posedge key_h_clk) begin
        if (rst) begin
            key_h <= 64'd0;
        end else begin
            key_h <= key_next;
        end
    end

    always_ff @(posedge key_k_clk) begin
        if (rst) begin
            key_k <= 64'd0;
        end else begin
            key_k <= key_square;
        end
    end

    // Node base
    logic base_clk;

    ite_clock_gate u_gate_base (
        .clk         (clk),
        .enable      (commit_base | rst),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
        if (rst) begin
            node_base[47:6] <= 42'd0;
        end else begin
            node_base[47:6] <= {access_wdata[15:0], base_shadow};
        end
    end

    assign node_base[5:0] = 6'd0;

    // Level offsets
    for (genvar level = 0; level < 4; level++) begin : g_level
        logic level_clk;

        ite_clock_gate u_gate_level (
            .clk         (clk),
            .enable      (commit_level[level] | rst),
            .test_enable (scan_en),
            .gated_clk   (level_clk)
        );

        logic [31:0] offset;

        always_ff @(posedge level_clk) begin
            if (rst) begin
                offset <= 32'd0;
            end else begin
                offset <= access_wdata;
            end
        end

        assign level_offset[32 * level +: 32] = offset;
    end

endmodule
