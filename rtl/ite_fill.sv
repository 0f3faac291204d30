// Fill path from ch_in. A beat is registered, written into its half row of the
// data macros (nodes only) and into a lane's object buffer, the lane being the
// free one with the least ready work, chosen on an object's first beat. As a node passes, the counter on the
// request's path is copied into the request table for the level below. A
// write's rehash reads its rows through the same stage while ch_in is held off.
module ite_fill #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    input  logic                   ports_open,
    input  logic                   ch_in_valid,
    output logic                   ch_in_ready,
    input  logic [255:0]           ch_in_data,
    input  logic [63:0]            ch_in_side,

    // request table views
    input  logic [15:0][31:0]      entry_rows,
    input  logic [15:0][18:0]      entry_line,
    input  logic [15:0]            entry_hold_line,
    input  logic [15:0][4:0]       entry_counter_valid,

    // rehash rows from the update sequencer
    input  logic                   inject_request,
    input  logic [3:0]             inject_id,
    input  logic [1:0]             inject_level,
    input  logic [7:0]             inject_row,
    input  logic [2:0]             inject_slot,
    output logic                   inject_done,

    // data macros
    output logic                   fill_valid,
    output logic                   fill_half,
    output logic [7:0]             fill_row,
    output logic [255:0]           fill_wdata,
    output logic                   inject_read,
    output logic                   inject_half,
    output logic [7:0]             inject_read_row,
    input  logic                   inject_grant,
    input  logic [3:0][127:0]      data_rdata,

    // lanes
    input  logic [LANES-1:0]       lane_free,
    input  logic [LANES-1:0][4:0]  lane_load,
    output logic [LANES-1:0]       lane_pick,
    output logic [LANES-1:0]       beat_valid,
    output logic                   beat_first,
    output logic [255:0]           beat_data,
    output logic [3:0]             beat_id,
    output logic [2:0]             beat_object,
    output logic                   beat_ready,

    // request table writes
    output logic                   counter_write,
    output logic [3:0]             counter_id,
    output logic [2:0]             counter_object,
    output logic [55:0]            counter_value,
    output logic                   mac_write,
    output logic [3:0]             mac_id,
    output logic [55:0]            mac_value,
    output logic                   arrive_valid,
    output logic [3:0]             arrive_id,
    output logic [1:0]             arrive_level
);

    import ite_pkg::*;

    // Transfer
    logic       transfer;
    logic [1:0] side_kind;
    logic [3:0] side_id;
    logic       side_beat;
    logic [1:0] side_level;

    assign transfer   = ch_in_valid & ch_in_ready;
    assign side_kind  = ch_in_side[63:62];
    assign side_id    = ch_in_side[61:58];
    assign side_beat  = ch_in_side[57];
    assign side_level = ch_in_side[1:0];

    // Injection sequence
    typedef enum logic [1:0] {INJECT_IDLE, INJECT_HALF0, INJECT_HALF1, INJECT_TAIL} inject_state_t;

    inject_state_t inject_state;
    logic          expect_second;
    logic          inject_data;
    logic          inject_data_half;

    assign ch_in_ready     = ports_open & (expect_second | ((inject_state == INJECT_IDLE) & |lane_free));
    assign inject_read     = ((inject_state == INJECT_HALF0) & ~expect_second & |lane_free)
                           | (inject_state == INJECT_HALF1);
    assign inject_half     = (inject_state == INJECT_HALF1);
    assign inject_read_row = inject_row;
    assign inject_done     = (inject_state == INJECT_TAIL);

    // Lane pick. An object that can start on arrival goes to the free lane with the least
    // ready work, and a line still waiting for its counter to the one with the most, so that
    // no lane is left holding only objects that cannot start. Ties go in rotation.
    logic [LANES-1:0] rotate_mask;
    logic [LANES-1:0] pick;
    logic [LANES-1:0] pick_least;
    logic [LANES-1:0] pick_most;
    logic [LANES-1:0] current_lane;
    logic             first_beat_in;
    logic [LANES-1:0] least;
    logic [LANES-1:0] most;
    logic             arrive_ready;

    always_comb begin
        logic [4:0] lowest;
        logic [4:0] highest;
        lowest  = 5'd31;
        highest = 5'd0;
        for (int l = 0; l < LANES; l++) begin
            if (lane_free[l] && lane_load[l] < lowest) begin
                lowest = lane_load[l];
            end
            if (lane_free[l] && lane_load[l] > highest) begin
                highest = lane_load[l];
            end
        end
        for (int l = 0; l < LANES; l++) begin
            least[l] = lane_free[l] & (lane_load[l] == lowest);
            most[l]  = lane_free[l] & (lane_load[l] == highest);
        end
    end

    function automatic logic [LANES-1:0] rotate_pick(input logic [LANES-1:0] want, input logic [LANES-1:0] mask);
        logic [LANES-1:0] upper;
        logic [LANES-1:0] one;
        upper = want & mask;
        one   = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (want[l]) begin
                one = LANES'(1) << l;
            end
        end
        for (int l = LANES - 1; l >= 0; l--) begin
            if (upper[l]) begin
                one = LANES'(1) << l;
            end
        end
        return one;
    endfunction

    assign pick_least   = rotate_pick(least, rotate_mask);
    assign pick_most    = rotate_pick(most, rotate_mask);
    assign arrive_ready = inject_data | (side_kind != BEAT_READ_LINE) | entry_counter_valid[side_id][4];
    assign pick         = arrive_ready ? pick_least : pick_most;

    assign first_beat_in = (transfer & ~side_beat) | (inject_data & ~inject_data_half);
    assign lane_pick     = first_beat_in ? pick : '0;

    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            inject_state     <= INJECT_IDLE;
            expect_second    <= 1'b0;
            inject_data      <= 1'b0;
            inject_data_half <= 1'b0;
            rotate_mask      <= '1;
            current_lane     <= '0;
        end else begin
            if (transfer) begin
                expect_second <= ~side_beat;
            end
            inject_data      <= inject_read & inject_grant;
            inject_data_half <= inject_half;
            case (inject_state)
                INJECT_IDLE: begin
                    if (inject_request) begin
                        inject_state <= INJECT_HALF0;
                    end
                end
                INJECT_HALF0: begin
                    if (inject_read & inject_grant) begin
                        inject_state <= INJECT_HALF1;
                    end
                end
                INJECT_HALF1: begin
                    if (inject_grant) begin
                        inject_state <= INJECT_TAIL;
                    end
                end
                default: begin
                    inject_state <= INJECT_IDLE;
                end
            endcase
            if (first_beat_in) begin
                current_lane <= pick;
                rotate_mask  <= ~((pick << 1) - LANES'(1));
            end
        end
    end

    // Injected half row: path counter plus one, MAC bits cleared
    logic [255:0] inject_beat;

    for (genvar j = 0; j < 4; j++) begin : g_inject_word
        logic [63:0] word;
        logic        bump;

        assign word = data_rdata[2 * inject_data_half + j / 2][64 * (j % 2) +: 64];
        assign bump = (inject_slot == {inject_data_half, j[1:0]});
        assign inject_beat[64 * j +: 64] = {8'd0, word[55:0] + {55'd0, bump}};
    end

    // Stage 1 registers
    logic             stage_valid;
    logic             stage_inject;
    logic [1:0]       stage_kind;
    logic [3:0]       stage_id;
    logic             stage_beat;
    logic [1:0]       stage_level;
    logic [LANES-1:0] stage_lane;
    logic [255:0]     stage_data;
    logic [55:0]      stage_side_mac;
    logic [7:0]       stage_row;
    logic [2:0]       stage_slot;
    logic             stage_hold_line;
    logic [7:0]       inject_row_held;
    logic [2:0]       inject_slot_held;

    logic load;

    assign load = transfer | inject_data;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= load;
        end
    end

    logic stage_clk;

    ite_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (inject_data) begin
            stage_inject    <= 1'b1;
            stage_kind      <= BEAT_NODE;
            stage_id        <= inject_id;
            stage_beat      <= inject_data_half;
            stage_level     <= inject_level;
            stage_lane      <= inject_data_half ? current_lane : pick;
            stage_data      <= inject_beat;
            stage_side_mac  <= 56'd0;
        end else begin
            stage_inject    <= 1'b0;
            stage_kind      <= side_kind;
            stage_id        <= side_id;
            stage_beat      <= side_beat;
            stage_level     <= side_level;
            stage_lane      <= side_beat ? current_lane : pick;
            stage_data      <= ch_in_data;
            stage_side_mac  <= ch_in_side[55:0];
        end
        inject_row_held  <= inject_row;
        inject_slot_held <= inject_slot;
    end

    // Row and counter slot of the staged beat, from the request table
    logic [31:0] lookup_rows;

    assign lookup_rows     = entry_rows[stage_id];
    assign stage_row       = stage_inject ? inject_row_held : lookup_rows[8 * stage_level +: 8];
    assign stage_slot      = stage_inject ? inject_slot_held : slot_of(entry_line[stage_id], stage_level);
    assign stage_hold_line = ~stage_inject & entry_hold_line[stage_id];

    // Data macro write of a node half
    logic stage_node;

    assign stage_node = (stage_kind == BEAT_NODE);
    assign fill_valid = stage_valid & stage_node;
    assign fill_half  = stage_beat;
    assign fill_row   = stage_row;
    assign fill_wdata = stage_data;

    // Lane beat
    logic [2:0] stage_object;

    assign stage_object = stage_node ? {1'b0, stage_level} : OBJ_LINE;
    assign beat_valid   = stage_valid ? stage_lane : '0;
    assign beat_first   = ~stage_beat;
    assign beat_data    = stage_data;
    assign beat_id      = stage_id;
    assign beat_object  = stage_object;
    assign beat_ready   = entry_counter_valid[stage_id][stage_object];

    // Counter of the path for the level below
    logic [2:0] target_object;

    assign target_object  = (stage_level == 2'd0) ? OBJ_LINE : {1'b0, stage_level - 2'd1};
    // registered once more, so the table write starts from flip-flops
    logic extract;

    assign extract = stage_valid & stage_node & (stage_slot[2] == stage_beat)
                   & ~((stage_level == 2'd0) & stage_hold_line);

    always_ff @(posedge control_clk) begin
        if (rst) begin
            counter_write <= 1'b0;
        end else begin
            counter_write <= extract;
        end
    end

    logic extract_clk;

    ite_clock_gate u_gate_extract (
        .clk         (clk),
        .enable      (extract),
        .test_enable (scan_en),
        .gated_clk   (extract_clk)
    );

    always_ff @(posedge extract_clk) begin
        counter_id     <= stage_id;
        counter_object <= target_object;
        counter_value  <= stage_data[64 * stage_slot[1:0] +: 56];
    end

    // Stored MAC of a read line, node arrival
    assign mac_write    = stage_valid & (stage_kind == BEAT_READ_LINE) & stage_beat;
    assign mac_id       = stage_id;
    assign mac_value    = stage_side_mac;
    assign arrive_valid = stage_valid & stage_node & stage_beat & ~stage_inject;
    assign arrive_id    = stage_id;
    assign arrive_level = stage_level;

endmodule
