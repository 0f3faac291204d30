// Root counters in one 128x64 macro. The engine port goes straight to the
// macro and wins every cycle it uses. A register access is held by its
// requester and goes into the first cycle without an engine access, and
// reg_done pulses in the cycle after, when a read's word is on the macro
// output. A register read replaces the word of an earlier engine read, so
// eng_rdata is valid in the cycle after eng_rd only.
module ite_root (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        eng_rd,
    input  logic        eng_wr,
    input  logic [6:0]  eng_index,
    input  logic [55:0] eng_wdata,
    output logic [55:0] eng_rdata,
    input  logic        reg_rd,
    input  logic        reg_wr,
    input  logic [6:0]  reg_index,
    input  logic [55:0] reg_wdata,
    output logic        reg_done,
    output logic [55:0] reg_rdata
);

    // Port choice
    logic engine_access;
    logic register_grant;

    assign engine_access  = eng_rd | eng_wr;
    assign register_grant = (reg_rd | reg_wr) & ~engine_access & ~reg_done;

    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (register_grant | reg_done | rst),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            reg_done <= 1'b0;
        end else begin
            reg_done <= register_grant;
        end
    end

    // Macro
    logic        macro_ce;
    logic        macro_we;
    logic [6:0]  macro_addr;
    logic [63:0] macro_wdata;
    logic [63:0] macro_rdata;

    assign macro_ce    = engine_access | register_grant;
    assign macro_we    = engine_access ? eng_wr : reg_wr;
    assign macro_addr  = engine_access ? eng_index : reg_index;
    assign macro_wdata = {8'd0, engine_access ? eng_wdata : reg_wdata};

    ite_ram_root u_ram (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (macro_ce),
        .we      (macro_we),
        .addr    (macro_addr),
        .wdata   (macro_wdata),
        .rdata   (macro_rdata)
    );

    assign eng_rdata = macro_rdata[55:0];
    assign reg_rdata = macro_rdata[55:0];

endmodule
