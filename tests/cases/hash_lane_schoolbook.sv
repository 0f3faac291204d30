// rtl/ite_hash_lane.sv at 86289ce, the schoolbook multiplier, with its module renamed: the golden of make clmul-proof
// GF(2^64) polynomial hash of one 8-word object, one word a cycle.
// The even and odd words run as two Horner chains keyed by K = H^2 that share
// one carry-less multiplier and one reduction on alternate cycles, with the
// product register between them. The reduction result is XORed with the next
// word of the same chain straight into the operand register, so each chain
// closes its loop in two cycles and the multiplier starts from registers only.
// The last odd step multiplies by H, and the hash is the XOR of both chains.
module ite_hash_lane_schoolbook (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [63:0] key_h,
    input  logic [63:0] key_k,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [63:0] in_word,
    output logic        out_valid,
    output logic [63:0] out_hash
);

    // Word position
    logic [2:0] word_count;
    logic [2:0] word_index;
    logic       chain_start;
    logic       last_word;

    assign word_index  = in_first ? 3'd0 : word_count;
    assign chain_start = (word_index[2:1] == 2'b00);
    assign last_word   = (word_index == 3'd7);

    // Stage flags: multiply stage, then reduce stage
    logic multiply_even_last;
    logic multiply_odd_last;
    logic reduce_even_last;
    logic reduce_odd_last;
    logic multiply_valid;

    logic control_clk;

    ite_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            word_count         <= 3'd0;
            multiply_valid     <= 1'b0;
            multiply_even_last <= 1'b0;
            multiply_odd_last  <= 1'b0;
            reduce_even_last   <= 1'b0;
            reduce_odd_last    <= 1'b0;
            out_valid          <= 1'b0;
        end else begin
            if (in_valid) begin
                word_count <= word_index + 3'd1;
            end
            multiply_valid     <= in_valid;
            multiply_even_last <= in_valid & (word_index == 3'd6);
            multiply_odd_last  <= in_valid & last_word;
            reduce_even_last   <= multiply_even_last;
            reduce_odd_last    <= multiply_odd_last;
            out_valid          <= reduce_odd_last;
        end
    end

    // Operand and key registers
    logic [63:0]  operand;
    logic [63:0]  key_operand;
    logic [63:0]  reduced;
    logic         operand_clk;
    logic         key_clk;

    ite_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    ite_clock_gate u_gate_key (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand <= (chain_start ? 64'd0 : reduced) ^ in_word;
    end

    always_ff @(posedge key_clk) begin
        key_operand <= last_word ? key_h : key_k;
    end

    // Carry-less multiply
    logic [126:0] partial [64];
    logic [126:0] product_next;

    for (genvar i = 0; i < 64; i++) begin : g_partial
        assign partial[i] = {63'd0, key_operand & {64{operand[i]}}} << i;
    end

    always_comb begin
        product_next = '0;
        for (int i = 0; i < 64; i++) begin
            product_next = product_next ^ partial[i];
        end
    end

    logic [126:0] product;
    logic         product_low_clk;
    logic         product_high_clk;

    ite_clock_gate u_gate_product_low (
        .clk         (clk),
        .enable      (multiply_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (product_low_clk)
    );

    ite_clock_gate u_gate_product_high (
        .clk         (clk),
        .enable      (multiply_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (product_high_clk)
    );

    always_ff @(posedge product_low_clk) begin
        product[63:0] <= product_next[63:0];
    end

    always_ff @(posedge product_high_clk) begin
        product[126:64] <= product_next[126:64];
    end

    // Reduction by x^64 = x^4 + x^3 + x + 1
    logic [66:0] fold_once;
    logic [6:0]  fold_twice;

    always_comb begin
        fold_once = {3'b000, product[63:0]};
        fold_once = fold_once ^ {4'b0000, product[126:64]};
        fold_once = fold_once ^ {3'b000, product[126:64], 1'b0};
        fold_once = fold_once ^ {1'b0, product[126:64], 3'b000};
        fold_once = fold_once ^ {product[126:64], 4'b0000};
        fold_twice = {4'b0000, fold_once[66:64]};
        fold_twice = fold_twice ^ {3'b000, fold_once[66:64], 1'b0};
        fold_twice = fold_twice ^ {1'b0, fold_once[66:64], 3'b000};
        fold_twice = fold_twice ^ {fold_once[66:64], 4'b0000};
        reduced = fold_once[63:0] ^ {57'd0, fold_twice};
    end

    // Even chain result and hash
    logic [63:0] even_result;
    logic        even_clk;
    logic        hash_clk;

    ite_clock_gate u_gate_even (
        .clk         (clk),
        .enable      (reduce_even_last | rst),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    ite_clock_gate u_gate_hash (
        .clk         (clk),
        .enable      (reduce_odd_last | rst),
        .test_enable (scan_en),
        .gated_clk   (hash_clk)
    );

    always_ff @(posedge even_clk) begin
        even_result <= reduced;
    end

    always_ff @(posedge hash_clk) begin
        out_hash <= reduced ^ even_result;
    end

endmodule
