// Scan shift of the stitched netlist at 100 MHz, every chain at once
`timescale 1ns/1ps

module scan_shift_tb;

    // Ports, the instance and CHAIN_COUNT, CHAIN_CYCLES come from the netlist
    // and the stitch report.
    `include "scan_shift_dut.svh"

    localparam real HALF_PERIOD = 5.0;

    logic [CHAIN_COUNT-1:0] pattern [CHAIN_CYCLES];
    logic [CHAIN_COUNT-1:0] observed [CHAIN_CYCLES];
    logic [31:0] lfsr [CHAIN_COUNT];

    // both clocks from the tester, in phase
    initial begin
        clk = 1'b0;
        reg_clk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            clk = ~clk;
            reg_clk = ~reg_clk;
        end
    end

    // One Galois LFSR a chain, each from its own seed, so no two chains see
    // the same stream and a swapped pair of outputs shows.
    initial begin
        scan_en = 1'b1;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        scan_in = '0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        end

        // Sample at each falling edge, then present the next bit.
        for (int cycle = 0; cycle < CHAIN_CYCLES; cycle++) begin
            @(negedge clk);
            observed[cycle] = scan_out[CHAIN_COUNT-1:0];
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'h8020_0003 : lfsr[chain] >> 1;
                pattern[cycle][chain] = lfsr[chain][0];
            end
            scan_in[CHAIN_COUNT-1:0] = pattern[cycle];
        end

        // traces for the judge, one character a cycle
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $write("scan_trace %0d in ", chain);
            for (int cycle = 0; cycle < CHAIN_CYCLES; cycle++) begin
                $write("%b", pattern[cycle][chain]);
            end
            $write("\n");
            $write("scan_trace %0d out ", chain);
            for (int cycle = 0; cycle < CHAIN_CYCLES; cycle++) begin
                $write("%b", observed[cycle][chain]);
            end
            $write("\n");
        end
        $display("scan_shift done after %0d cycles", CHAIN_CYCLES);
        $finish;
    end

endmodule
