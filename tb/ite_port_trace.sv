// Port trace of the engine for the same-start comparison of RTL and netlists
// (scripts/gate_same_start.py). Bound into ite; with +port_trace=FILE it writes one
// line at every rising edge of clk: the time in ps, the reset, each handshake's valid and
// ready, and the words that go with them. The register port runs on reg_clk, whose
// edges can fall on an edge of clk, so it is written to FILE.reg at every falling edge
// of reg_clk, where its outputs stand still, and every edge of the two reset pins to
// FILE.async. Lines carry the time rather than a count of
// edges, so that runs that start from other values line up. Without the plusarg it
// writes nothing.
`timescale 1ns / 1ps

module ite_port_trace (
    input logic         clk,
    input logic         rst_n,
    input logic         reg_clk,
    input logic         reg_rst_n,
    input logic         fe_req_valid,
    input logic         fe_req_ready,
    input logic [63:0]  fe_req_desc,
    input logic         fe_rsp_valid,
    input logic         fe_rsp_ready,
    input logic [63:0]  fe_rsp_data,
    input logic         ch_mreq_valid,
    input logic         ch_mreq_ready,
    input logic [63:0]  ch_mreq_desc,
    input logic         ch_in_valid,
    input logic         ch_in_ready,
    input logic [63:0]  ch_in_side,
    input logic         ch_wb_valid,
    input logic         ch_wb_ready,
    input logic [255:0] ch_wb_data,
    input logic         cph_nonce_valid,
    input logic [127:0] cph_nonce,
    input logic         cph_nonce_credit,
    input logic         cph_pad_valid,
    input logic         cph_pad_credit,
    input logic         rp_req,
    input logic         rp_ack,
    input logic [31:0]  rp_rdata
);

    integer  trace_file = 0;
    integer  reg_file = 0;
    integer  async_file = 0;
    string   path;

    initial begin
        if ($value$plusargs("port_trace=%s", path)) begin
            trace_file = $fopen(path, "w");
            if (trace_file == 0) $fatal(1, "port trace: cannot open %s", path);
            $fdisplay(trace_file, "# port trace at clk: time_ps rst_n fe_req v r desc fe_rsp v r data ch_mreq v r desc ch_in v r side ch_wb v r data cph_nonce v nonce credit cph_pad v credit");
            reg_file = $fopen({path, ".reg"}, "w");
            if (reg_file == 0) $fatal(1, "port trace: cannot open %s.reg", path);
            $fdisplay(reg_file, "# port trace at reg_clk: time_ps reg_rst_n rp req ack rdata");
            async_file = $fopen({path, ".async"}, "w");
            if (async_file == 0) $fatal(1, "port trace: cannot open %s.async", path);
            $fdisplay(async_file, "# reset pin edges: time_ps pin value");
        end
    end

    always @(posedge clk) begin
        if (trace_file != 0) begin
            $fdisplay(trace_file, "%0d %b fe_req %b %b %h fe_rsp %b %b %h ch_mreq %b %b %h ch_in %b %b %h ch_wb %b %b %h cph_nonce %b %h %b cph_pad %b %b",
                      longint'($realtime * 1000.0 + 0.5), rst_n,
                      fe_req_valid, fe_req_ready, fe_req_desc,
                      fe_rsp_valid, fe_rsp_ready, fe_rsp_data,
                      ch_mreq_valid, ch_mreq_ready, ch_mreq_desc,
                      ch_in_valid, ch_in_ready, ch_in_side,
                      ch_wb_valid, ch_wb_ready, ch_wb_data,
                      cph_nonce_valid, cph_nonce, cph_nonce_credit,
                      cph_pad_valid, cph_pad_credit);
        end
    end

    always @(negedge reg_clk) begin
        if (reg_file != 0) begin
            $fdisplay(reg_file, "%0d %b rp %b %b %h", longint'($realtime * 1000.0 + 0.5), reg_rst_n, rp_req, rp_ack, rp_rdata);
        end
    end

    always @(rst_n) begin
        if (async_file != 0) $fdisplay(async_file, "%0d rst_n %b", longint'($realtime * 1000.0 + 0.5), rst_n);
    end

    always @(reg_rst_n) begin
        if (async_file != 0) $fdisplay(async_file, "%0d reg_rst_n %b", longint'($realtime * 1000.0 + 0.5), reg_rst_n);
    end

    final begin
        if (trace_file != 0) $fclose(trace_file);
        if (reg_file != 0) $fclose(reg_file);
        if (async_file != 0) $fclose(async_file);
    end

endmodule

bind ite ite_port_trace u_port_trace (.*);
