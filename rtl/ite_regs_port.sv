// Register port on reg_clk. An access from the host is held in registers and
// passed to the core as a level request. When the core's acknowledge comes
// back through a synchronizer, the read word is taken and rp_ack rises, and
// the request to the core falls at once. rp_ack falls when the host has
// dropped rp_req and the core has dropped its acknowledge, so a new access
// always finds the inner handshake idle.
module ite_regs_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        scan_en,
    input  logic        rp_req,
    input  logic        rp_write,
    input  logic [15:0] rp_addr,
    input  logic [31:0] rp_wdata,
    output logic        rp_ack,
    output logic [31:0] rp_rdata,
    output logic        port_req,
    output logic        port_write,
    output logic [15:0] port_addr,
    output logic [31:0] port_wdata,
    input  logic        core_ack,
    input  logic [31:0] core_rdata
);

    // Reset and acknowledge synchronizers
    logic reg_rst;
    logic ack_sync;

    ite_reset_sync u_reset_sync (
        .clk      (reg_clk),
        .scan_en  (scan_en),
        .rst_n_in (reg_rst_n),
        .rst      (reg_rst)
    );

    ite_sync2 u_ack_sync (
        .clk     (reg_clk),
        .rst     (reg_rst),
        .scan_en (scan_en),
        .d       (core_ack),
        .q       (ack_sync)
    );

    // Handshake
    logic start;
    logic finish;

    assign start  = rp_req & ~rp_ack & ~port_req & ~ack_sync;
    assign finish = port_req & ack_sync;

    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (reg_clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (reg_rst) begin
            port_req <= 1'b0;
            rp_ack   <= 1'b0;
        end else begin
            if (start) begin
                port_req <= 1'b1;
            end else if (finish) begin
                port_req <= 1'b0;
            end
            if (finish) begin
                rp_ack <= 1'b1;
            end else if (!rp_req && !ack_sync) begin
                rp_ack <= 1'b0;
            end
        end
    end

    // Held access
    logic request_clk;

    ite_clock_gate u_gate_request (
        .clk         (reg_clk),
        .enable      (start | reg_rst),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        port_write <= rp_write;
        port_addr  <= rp_addr;
        port_wdata <= rp_wdata;
    end

    // Read word from the core. This gate stays closed in reset, because an
    // open gate would sample the core's word without its acknowledge.
    logic rdata_clk;

    ite_clock_gate u_gate_rdata (
        .clk         (reg_clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rp_rdata <= core_rdata;
    end

endmodule
