// Two-flop synchronizer for an active-low reset pin
module ite_reset_sync (
    input  logic clk,
    input  logic scan_en,
    input  logic rst_n_in,
    output logic rst
);

    logic gated_clk;
    logic stage1;
    logic stage2;

    ite_clock_gate u_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // The pin is sampled like data, so both assertion and release take two clock edges
    always_ff @(posedge gated_clk) begin
        stage1 <= ~rst_n_in;
        stage2 <= stage1;
    end

    assign rst = stage2;

endmodule
