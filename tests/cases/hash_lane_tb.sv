// Run: verilator --binary --timing -Wno-fatal --Mdir build/D/hash_lane_tb --top-module hash_lane_tb tests/cases/hash_lane_tb.sv rtl/ite_hash_lane.sv rtl/ite_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_L.sv && build/D/hash_lane_tb/Vhash_lane_tb +seed=1
`timescale 1ns / 1ps

module hash_lane_tb;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [63:0] key_h = '0;
    logic [63:0] key_k = '0;
    logic        in_valid = 1'b0;
    logic        in_first = 1'b0;
    logic [63:0] in_word = '0;
    logic        out_valid;
    logic [63:0] out_hash;

    ite_hash_lane dut (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .key_h     (key_h),
        .key_k     (key_k),
        .in_valid  (in_valid),
        .in_first  (in_first),
        .in_word   (in_word),
        .out_valid (out_valid),
        .out_hash  (out_hash)
    );

    always #0.5555 clk = ~clk;

    // Bit-serial reference
    function automatic logic [63:0] gf_multiply(input logic [63:0] a, input logic [63:0] b);
        logic [63:0] result;
        logic [63:0] shifted;
        result  = '0;
        shifted = a;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (b[bit_index]) begin
                result = result ^ shifted;
            end
            shifted = shifted[63] ? ((shifted << 1) ^ 64'h1b) : (shifted << 1);
        end
        return result;
    endfunction

    function automatic logic [63:0] reference_hash(input logic [63:0] words [8], input logic [63:0] h);
        logic [63:0] acc;
        acc = '0;
        for (int i = 0; i < 8; i++) begin
            acc = gf_multiply(acc ^ words[i], h);
        end
        return acc;
    endfunction

    function automatic logic [63:0] random_word();
        return {$urandom(), $urandom()};
    endfunction

    // Monitor and scoreboard
    int unsigned cycle = 0;
    int unsigned errors = 0;
    int unsigned checked = 0;
    int unsigned started = 0;
    logic [63:0] seen_words [8];
    int          seen_count = 8;
    int unsigned seen_start;
    logic [63:0] expected_hash [$];
    int unsigned expected_cycle [$];

    always @(posedge clk) begin
        if (!rst) begin
            if (in_valid) begin
                if (in_first) begin
                    if (seen_count != 8) begin
                        $error("object started after %0d words", seen_count);
                        errors++;
                    end
                    seen_count = 0;
                    seen_start = cycle;
                    started++;
                end
                if (seen_count < 8) begin
                    seen_words[seen_count] = in_word;
                end
                seen_count++;
                if (seen_count == 8) begin
                    expected_hash.push_back(reference_hash(seen_words, key_h));
                    expected_cycle.push_back(seen_start + 10);
                end
            end
            if (expected_cycle.size() != 0 && expected_cycle[0] < cycle) begin
                $error("no out_valid in cycle %0d", expected_cycle[0]);
                errors++;
                void'(expected_cycle.pop_front());
                void'(expected_hash.pop_front());
            end
            if (out_valid) begin
                if (expected_cycle.size() == 0 || expected_cycle[0] != cycle) begin
                    $error("unexpected out_valid in cycle %0d", cycle);
                    errors++;
                end else begin
                    if (out_hash !== expected_hash[0]) begin
                        $error("cycle %0d: hash %h, expected %h", cycle, out_hash, expected_hash[0]);
                        errors++;
                    end
                    checked++;
                    void'(expected_cycle.pop_front());
                    void'(expected_hash.pop_front());
                end
            end
        end
        cycle++;
    end

    // Stimulus
    int unsigned corrupt_key = 0;

    // Inputs change 100 ps after the edge. Every register of the lane sits on a
    // gated clock, and the simulator would otherwise let them see the new value.
    task automatic tick(input int unsigned cycles = 1);
        repeat (cycles) @(posedge clk);
        #0.1;
    endtask

    task automatic set_key(input logic [63:0] h);
        key_h = h;
        key_k = gf_multiply(h, h) ^ (corrupt_key != 0 ? 64'h1 : 64'h0);
    endtask

    task automatic send_object(input logic [63:0] words [8]);
        for (int i = 0; i < 8; i++) begin
            in_valid = 1'b1;
            in_first = (i == 0);
            in_word  = words[i];
            tick();
        end
        in_valid = 1'b0;
        in_first = 1'b0;
        in_word  = random_word();
    endtask

    task automatic drain();
        tick(12);
    endtask

    logic [63:0] words [8];
    int          seed;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        void'($value$plusargs("corrupt_key=%d", corrupt_key));

        tick(4);
        rst = 1'b0;
        tick();

        // All-zero object hashes to zero under any key
        set_key(random_word());
        words = '{default: 64'd0};
        send_object(words);
        drain();

        // With H = 1 the hash is the XOR of the words
        set_key(64'd1);
        for (int i = 0; i < 8; i++) begin
            words[i] = random_word();
        end
        send_object(words);
        drain();

        // Random keys, back-to-back objects and random gaps
        for (int burst = 0; burst < 40; burst++) begin
            set_key(random_word());
            tick();
            for (int object = 0; object < 1 + $urandom_range(0, 6); object++) begin
                for (int i = 0; i < 8; i++) begin
                    words[i] = ($urandom_range(0, 7) == 0) ? 64'd0 : random_word();
                end
                send_object(words);
                if ($urandom_range(0, 3) == 0) begin
                    tick($urandom_range(1, 3));
                end
            end
            drain();
        end

        // Reset in the middle of an object drops it
        set_key(random_word());
        for (int i = 0; i < 8; i++) begin
            words[i] = random_word();
        end
        fork
            send_object(words);
        join_none
        tick(5);
        rst = 1'b1;
        disable fork;
        in_valid = 1'b0;
        in_first = 1'b0;
        tick();
        started--;
        seen_count = 8;
        tick();
        rst = 1'b0;
        tick();
        send_object(words);
        drain();

        if (out_valid !== 1'b0) begin
            $error("out_valid %b at the end", out_valid);
            errors++;
        end
        if (expected_cycle.size() != 0 || checked != started) begin
            $error("%0d objects started, %0d hashes checked", started, checked);
            errors++;
        end
        $display("hash lane: %0d objects checked, %0d errors", checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
