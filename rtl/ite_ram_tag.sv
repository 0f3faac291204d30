// Wrapper of one fakeram7_64x28 macro, clocked only on an access or in reset
module ite_ram_tag (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          ce,
    input  logic          we,
    input  logic [5:0]    addr,
    input  logic [27:0]   wdata,
    output logic [27:0]   rdata
);

    logic macro_clk;

    ite_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce | rst),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram7_64x28 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
