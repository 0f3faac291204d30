// Probe of tests/cases/ite_stale_case.v: at every falling edge of clk, the netlist's
// decode of ch_in_side[59:58] against the same decode of the bench's side band.
module ite_stale_probe;
    longint checked = 0;
    longint stale = 0;
    always @(negedge ite_tb.clk) begin
        checked++;
        if ({ite_tb.dut.d_b, ite_tb.dut.d_a} !== {~ite_tb.bench_if.ch_in_side[58] | ~ite_tb.bench_if.ch_in_side[59],
                                                   ~ite_tb.bench_if.ch_in_side[59] | ite_tb.bench_if.ch_in_side[58]}) begin
            stale++;
            if (stale == 1)
                $display("STALE first at %0t ns: ch_in_side[59:58] %b, decode %b%b", $time, ite_tb.bench_if.ch_in_side[59:58],
                         ite_tb.dut.d_b, ite_tb.dut.d_a);
        end
        if (checked == 2000) begin
            $display("STALE checked %0d falling edges, %0d with a stale decode", checked, stale);
            $finish;
        end
    end
endmodule
bind ite_tb ite_stale_probe u_stale_probe();
