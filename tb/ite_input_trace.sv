// Input trace of the engine for the comparison of two drives of the bench
// (scripts/bench_drive_compare.py). Bound into ite; with +input_trace=FILE it writes a
// line at every change of each input port of the engine: the time in ps, the port and
// its value in hex. Several changes of one port in one time step are all written; the
// comparison keeps the last. Without the plusarg it writes nothing.
`timescale 1ns / 1ps

module ite_input_trace (
    input logic rst_n,
    input logic reg_rst_n,
    input logic fe_req_valid,
    input logic [63:0] fe_req_desc,
    input logic fe_rsp_ready,
    input logic ch_mreq_ready,
    input logic ch_in_valid,
    input logic [255:0] ch_in_data,
    input logic [63:0] ch_in_side,
    input logic ch_wb_ready,
    input logic cph_nonce_credit,
    input logic cph_pad_valid,
    input logic [63:0] cph_pad,
    input logic rp_req,
    input logic rp_write,
    input logic [15:0] rp_addr,
    input logic [31:0] rp_wdata,
    input logic scan_en,
    input logic [15:0] scan_in
);

    integer file = 0;
    string  path;

    initial begin
        if ($value$plusargs("input_trace=%s", path)) begin
            file = $fopen(path, "w");
            if (file == 0) $fatal(1, "input trace: cannot open %s", path);
            $fdisplay(file, "# input changes: time_ps port value");
        end
    end

    always @(rst_n) if (file != 0) $fdisplay(file, "%0d rst_n %h", longint'($realtime * 1000.0 + 0.5), rst_n);
    always @(reg_rst_n) if (file != 0) $fdisplay(file, "%0d reg_rst_n %h", longint'($realtime * 1000.0 + 0.5), reg_rst_n);
    always @(fe_req_valid) if (file != 0) $fdisplay(file, "%0d fe_req_valid %h", longint'($realtime * 1000.0 + 0.5), fe_req_valid);
    always @(fe_req_desc) if (file != 0) $fdisplay(file, "%0d fe_req_desc %h", longint'($realtime * 1000.0 + 0.5), fe_req_desc);
    always @(fe_rsp_ready) if (file != 0) $fdisplay(file, "%0d fe_rsp_ready %h", longint'($realtime * 1000.0 + 0.5), fe_rsp_ready);
    always @(ch_mreq_ready) if (file != 0) $fdisplay(file, "%0d ch_mreq_ready %h", longint'($realtime * 1000.0 + 0.5), ch_mreq_ready);
    always @(ch_in_valid) if (file != 0) $fdisplay(file, "%0d ch_in_valid %h", longint'($realtime * 1000.0 + 0.5), ch_in_valid);
    always @(ch_in_data) if (file != 0) $fdisplay(file, "%0d ch_in_data %h", longint'($realtime * 1000.0 + 0.5), ch_in_data);
    always @(ch_in_side) if (file != 0) $fdisplay(file, "%0d ch_in_side %h", longint'($realtime * 1000.0 + 0.5), ch_in_side);
    always @(ch_wb_ready) if (file != 0) $fdisplay(file, "%0d ch_wb_ready %h", longint'($realtime * 1000.0 + 0.5), ch_wb_ready);
    always @(cph_nonce_credit) if (file != 0) $fdisplay(file, "%0d cph_nonce_credit %h", longint'($realtime * 1000.0 + 0.5), cph_nonce_credit);
    always @(cph_pad_valid) if (file != 0) $fdisplay(file, "%0d cph_pad_valid %h", longint'($realtime * 1000.0 + 0.5), cph_pad_valid);
    always @(cph_pad) if (file != 0) $fdisplay(file, "%0d cph_pad %h", longint'($realtime * 1000.0 + 0.5), cph_pad);
    always @(rp_req) if (file != 0) $fdisplay(file, "%0d rp_req %h", longint'($realtime * 1000.0 + 0.5), rp_req);
    always @(rp_write) if (file != 0) $fdisplay(file, "%0d rp_write %h", longint'($realtime * 1000.0 + 0.5), rp_write);
    always @(rp_addr) if (file != 0) $fdisplay(file, "%0d rp_addr %h", longint'($realtime * 1000.0 + 0.5), rp_addr);
    always @(rp_wdata) if (file != 0) $fdisplay(file, "%0d rp_wdata %h", longint'($realtime * 1000.0 + 0.5), rp_wdata);
    always @(scan_en) if (file != 0) $fdisplay(file, "%0d scan_en %h", longint'($realtime * 1000.0 + 0.5), scan_en);
    always @(scan_in) if (file != 0) $fdisplay(file, "%0d scan_in %h", longint'($realtime * 1000.0 + 0.5), scan_in);

    final begin
        if (file != 0) $fclose(file);
    end

endmodule

bind ite ite_input_trace u_input_trace (.*);
