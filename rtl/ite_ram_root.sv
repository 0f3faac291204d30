// Wrapper of one fakeram7_128x64 macro, clocked only on an access or in reset
module ite_ram_root (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          ce,
    input  logic          we,
    input  logic [6:0]    addr,
    input  logic [63:0]   wdata,
    output logic [63:0]   rdata
);

    logic macro_clk;

    ite_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce | rst),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
