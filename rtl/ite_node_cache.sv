// Node cache: four tag macros (one per way) and four data macros that hold a
// 512-bit row at {set, way}, with the row state in flip-flops. The data macros
// are granted per half row, in the order fill write, MAC write, injection read,
// counter read, writeback read, MAC read. A MAC update keeps its half locked
// between its read and its write, because the write reuses the held counters.
module ite_node_cache (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // tag port
    input  logic             tag_ce,
    input  logic             tag_we,
    input  logic [5:0]       tag_set,
    input  logic [3:0]       tag_way_we,
    input  logic [12:0]      tag_wdata,
    output logic [3:0][12:0] tag_rdata,

    // row state of one set, bits {pin, dirty, pending, valid} for each way
    input  logic [5:0]       query_set,
    output logic [3:0][3:0]  query_state,

    // row state updates
    input  logic             update_a_valid,
    input  logic [7:0]       update_a_row,
    input  logic [3:0]       update_a_set,
    input  logic [3:0]       update_a_clear,
    input  logic             update_b_valid,
    input  logic [7:0]       update_b_row,
    input  logic [3:0]       update_b_set,
    input  logic [3:0]       update_b_clear,
    input  logic             update_c_valid,
    input  logic [7:0]       update_c_row,
    input  logic [3:0]       update_c_set,
    input  logic [3:0]       update_c_clear,
    input  logic             invalidate_all,

    // data clients
    input  logic             fill_valid,
    input  logic             fill_half,
    input  logic [7:0]       fill_row,
    input  logic [255:0]     fill_wdata,
    input  logic             mac_read,
    input  logic             mac_write,
    input  logic             mac_half,
    input  logic [7:0]       mac_row,
    input  logic [55:0]      mac_value,
    output logic             mac_grant,
    input  logic             inject_read,
    input  logic             inject_half,
    input  logic [7:0]       inject_row,
    output logic             inject_grant,
    input  logic             counter_read,
    input  logic [1:0]       counter_macro,
    input  logic [7:0]       counter_row,
    output logic             counter_grant,
    input  logic             wb_read,
    input  logic             wb_half,
    input  logic [7:0]       wb_row,
    output logic             wb_grant,
    output logic [3:0][127:0] data_rdata
);

    // Tag macros
    for (genvar w = 0; w < 4; w++) begin : g_tag
        logic [27:0] rdata;

        ite_ram_tag u_tag (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .ce      (tag_ce & (~tag_we | tag_way_we[w])),
            .we      (tag_we),
            .addr    (tag_set),
            .wdata   ({15'd0, tag_wdata}),
            .rdata   (rdata)
        );

        assign tag_rdata[w] = rdata[12:0];
    end

    // Row state flip-flops, one gate per set, with each update port decoded once into set and way
    logic [255:0] row_valid;
    logic [255:0] row_pending;
    logic [255:0] row_dirty;
    logic [255:0] row_pin;
    logic [63:0]  set_a;
    logic [63:0]  set_b;
    logic [63:0]  set_c;
    logic [3:0]   way_a;
    logic [3:0]   way_b;
    logic [3:0]   way_c;

    assign set_a = update_a_valid ? (64'd1 << update_a_row[7:2]) : 64'd0;
    assign set_b = update_b_valid ? (64'd1 << update_b_row[7:2]) : 64'd0;
    assign set_c = update_c_valid ? (64'd1 << update_c_row[7:2]) : 64'd0;
    assign way_a = 4'd1 << update_a_row[1:0];
    assign way_b = 4'd1 << update_b_row[1:0];
    assign way_c = 4'd1 << update_c_row[1:0];

    for (genvar s = 0; s < 64; s++) begin : g_set
        logic set_clk;
        logic set_enable;

        assign set_enable = set_a[s] | set_b[s] | set_c[s] | invalidate_all;

        ite_clock_gate u_gate (
            .clk         (clk),
            .enable      (set_enable | rst),
            .test_enable (scan_en),
            .gated_clk   (set_clk)
        );

        for (genvar w = 0; w < 4; w++) begin : g_way
            localparam int R = 4 * s + w;
            logic       hit_a;
            logic       hit_b;
            logic       hit_c;
            logic [3:0] current;
            logic [3:0] next;

            assign hit_a   = set_a[s] & way_a[w];
            assign hit_b   = set_b[s] & way_b[w];
            assign hit_c   = set_c[s] & way_c[w];
            assign current = {row_pin[R], row_dirty[R], row_pending[R], row_valid[R]};
            assign next    = invalidate_all ? 4'd0
                           : (current & ~({4{hit_a}} & update_a_clear)
                                      & ~({4{hit_b}} & update_b_clear)
                                      & ~({4{hit_c}} & update_c_clear))
                             | ({4{hit_a}} & update_a_set)
                             | ({4{hit_b}} & update_b_set)
                             | ({4{hit_c}} & update_c_set);

            logic [3:0] state;

            always_ff @(posedge set_clk) begin
                if (rst) begin
                    state <= 4'd0;
                end else begin
                    state <= next;
                end
            end

            assign {row_pin[R], row_dirty[R], row_pending[R], row_valid[R]} = state;
        end
    end

    for (genvar w = 0; w < 4; w++) begin : g_query
        assign query_state[w] = {row_pin[{query_set, w[1:0]}], row_dirty[{query_set, w[1:0]}],
                                 row_pending[{query_set, w[1:0]}], row_valid[{query_set, w[1:0]}]};
    end

    // Data port grants per half
    logic [1:0] lock;
    logic [1:0] grant_fill;
    logic [1:0] grant_mac_write;
    logic [1:0] grant_inject;
    logic [1:0] grant_counter;
    logic [1:0] grant_wb;
    logic [1:0] grant_mac_read;

    for (genvar h = 0; h < 2; h++) begin : g_half
        logic busy;

        assign grant_fill[h]      = fill_valid & (fill_half == h[0]);
        assign grant_mac_write[h] = mac_write & (mac_half == h[0]) & ~grant_fill[h];
        assign busy               = grant_fill[h] | grant_mac_write[h] | lock[h];
        assign grant_inject[h]    = inject_read & (inject_half == h[0]) & ~busy;
        assign grant_counter[h]   = counter_read & (counter_macro[1] == h[0]) & ~busy & ~grant_inject[h];
        assign grant_wb[h]        = wb_read & (wb_half == h[0]) & ~busy & ~grant_inject[h] & ~grant_counter[h];
        assign grant_mac_read[h]  = mac_read & (mac_half == h[0]) & ~busy & ~grant_inject[h]
                                  & ~grant_counter[h] & ~grant_wb[h];
    end

    assign mac_grant     = |grant_mac_write | |grant_mac_read;
    assign inject_grant  = |grant_inject;
    assign counter_grant = |grant_counter;
    assign wb_grant      = |grant_wb;

    logic lock_clk;

    ite_clock_gate u_gate_lock (
        .clk         (clk),
        .enable      (mac_read | mac_write | rst),
        .test_enable (scan_en),
        .gated_clk   (lock_clk)
    );

    always_ff @(posedge lock_clk) begin
        if (rst) begin
            lock <= 2'b00;
        end else begin
            lock <= (lock | grant_mac_read) & ~grant_mac_write;
        end
    end

    // Data macros
    for (genvar m = 0; m < 4; m++) begin : g_data
        localparam int H = m / 2;
        logic         ce;
        logic         we;
        logic [7:0]   addr;
        logic [127:0] wdata;
        logic [127:0] merged;

        // MAC bits 62:56 of words 2m and 2m+1 replaced, counters kept from the held read
        assign merged = {1'b0, mac_value[7 * (2 * m + 1) +: 7], data_rdata[m][119:64],
                         1'b0, mac_value[7 * (2 * m) +: 7],     data_rdata[m][55:0]};

        assign ce = grant_fill[H] | grant_mac_write[H] | grant_inject[H] | grant_wb[H] | grant_mac_read[H]
                  | (grant_counter[H] & (counter_macro[0] == m[0]));
        assign we = grant_fill[H] | grant_mac_write[H];

        always_comb begin
            if (grant_fill[H]) begin
                addr = fill_row;
            end else if (grant_inject[H]) begin
                addr = inject_row;
            end else if (grant_counter[H]) begin
                addr = counter_row;
            end else if (grant_wb[H]) begin
                addr = wb_row;
            end else begin
                addr = mac_row;
            end
        end

        assign wdata = grant_fill[H] ? fill_wdata[128 * (m % 2) +: 128] : merged;

        ite_ram_data u_data (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .ce      (ce),
            .we      (we),
            .addr    (addr),
            .wdata   (wdata),
            .rdata   (data_rdata[m])
        );
    end

endmodule
