// Bad input for the reset check: ite with an unreset resend flag on cph_nonce_valid
module xprop_unreset (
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

    logic nonce_valid;
    logic resend;

    ite u_ite (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .fe_req_valid     (fe_req_valid),
        .fe_req_ready     (fe_req_ready),
        .fe_req_desc      (fe_req_desc),
        .fe_rsp_valid     (fe_rsp_valid),
        .fe_rsp_ready     (fe_rsp_ready),
        .fe_rsp_data      (fe_rsp_data),
        .ch_mreq_valid    (ch_mreq_valid),
        .ch_mreq_ready    (ch_mreq_ready),
        .ch_mreq_desc     (ch_mreq_desc),
        .ch_in_valid      (ch_in_valid),
        .ch_in_ready      (ch_in_ready),
        .ch_in_data       (ch_in_data),
        .ch_in_side       (ch_in_side),
        .ch_wb_valid      (ch_wb_valid),
        .ch_wb_ready      (ch_wb_ready),
        .ch_wb_data       (ch_wb_data),
        .cph_nonce_valid  (nonce_valid),
        .cph_nonce        (cph_nonce),
        .cph_nonce_credit (cph_nonce_credit),
        .cph_pad_valid    (cph_pad_valid),
        .cph_pad          (cph_pad),
        .cph_pad_credit   (cph_pad_credit),
        .rp_req           (rp_req),
        .rp_write         (rp_write),
        .rp_addr          (rp_addr),
        .rp_wdata         (rp_wdata),
        .rp_ack           (rp_ack),
        .rp_rdata         (rp_rdata),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // set by a returned credit and cleared by nothing, reset included
    always_ff @(posedge clk) begin
        if (cph_nonce_credit) begin
            resend <= 1'b1;
        end
    end

    assign cph_nonce_valid = nonce_valid | resend;

endmodule
