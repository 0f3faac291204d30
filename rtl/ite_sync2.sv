// Two-flop synchronizer for a level signal
module ite_sync2 (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,
    input  logic d,
    output logic q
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

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
