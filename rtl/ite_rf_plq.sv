// Wrapper of one fakeregfile_128x64 macro with a gated clock for each port
module ite_rf_plq (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          wen,
    input  logic [6:0]    waddr,
    input  logic [63:0]   wdata,
    input  logic          ren,
    input  logic [6:0]    raddr,
    output logic [63:0]   rdata
);

    logic write_clk;
    logic read_clk;

    ite_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (wen | rst),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    ite_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (ren | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (ren),
        .wen_in    (wen),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
    );

    // The macro does not define a read of the word written on the same edge.
    // The check waits for a known reset, since the enables are unknown at power-up.
    no_read_of_written_word : assert property (
        @(posedge clk) disable iff (rst !== 1'b0) !(wen && ren && (waddr == raddr))
    );

endmodule
