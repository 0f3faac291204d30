// Smallest case of a simulator fault (runs/gatesim_same_start.rst): the engine's
// ports around nine gates of the synthesized netlist's lane pick, where d_a and d_b
// decode bits 59:58 of ch_in_side as the netlist's cells _17743_ and _17744_ do.
// In Verilator 5.046, with the bench driving ch_in_side through its virtual
// interface, d_a and d_b are computed at time zero only (make sim-stale-case).
// Written for the case, not generated.
module ite (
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
    wire s57 = ch_in_side[57], s58 = ch_in_side[58], s59 = ch_in_side[59];
    wire s60 = ch_in_side[60], s61 = ch_in_side[61], s63 = ch_in_side[63];
    wire d_a = ~s59 | s58;
    wire d_b = ~s58 | ~s59;
    wire [5:0] e = ch_in_data[5:0];
    wire m0 = (e[0] & e[1] & e[2]) | (e[0] & e[1] & d_a) | (e[0] & s59 & e[2]) | (e[0] & s59 & d_a)
            | (e[0] & ~s58 & e[2]) | (e[0] & ~s58 & d_a) | (d_b & e[1] & e[2]) | (d_b & e[1] & d_a)
            | (d_b & s59 & e[2]) | (d_b & s59 & d_a) | (d_b & ~s58 & e[2]) | (d_b & ~s58 & d_a);
    wire m1 = (m0 & e[3] & ~s60) | (e[4] & e[5] & s60) | s61;
    wire pick = ~s63 & m1 & ch_in_valid;
    logic lane;
    always @(posedge clk) lane <= pick;
    assign ch_in_ready = lane;
    assign fe_req_ready = '0;
    assign fe_rsp_valid = '0;
    assign fe_rsp_data = '0;
    assign ch_mreq_valid = '0;
    assign ch_mreq_desc = '0;
    assign ch_wb_valid = '0;
    assign ch_wb_data = '0;
    assign cph_nonce_valid = '0;
    assign cph_nonce = '0;
    assign cph_pad_credit = '0;
    assign rp_ack = '0;
    assign rp_rdata = '0;
    assign scan_out = '0;
endmodule
