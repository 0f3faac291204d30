// Reset check of the top: both resets at their minimum length with idle neighbours
`timescale 1ns/1ps

`ifndef XPROP_DUT
`define XPROP_DUT ite
`endif

module xprop_tb;

    localparam real CLK_PERIOD = 1.111;
    localparam real REG_CLK_PERIOD = 10.0;
    localparam int RESET_CYCLES = 4;  // the core's own need; the specification's 28 also cover the register port
    localparam int REG_RESET_CYCLES = 3;
    localparam int FIRST_CHECKED = 3;
    localparam int WALK_LIMIT = 128;
    localparam int AFTER_WALK = 200;

    // reg_clk is asynchronous to clk, so its first edge is put well off the clk grid
    localparam real REG_CLK_OFFSET = 2.345;

    // Control outputs on clk, in the order of core_port()
    localparam int CORE_PORTS = 8;
    localparam string CORE_NAMES [CORE_PORTS] = '{
        "fe_req_ready", "ch_in_ready", "fe_rsp_valid", "ch_mreq_valid",
        "ch_wb_valid", "cph_nonce_valid", "cph_pad_credit", "scan_out"
    };

    // Value rules: a ready rises only after the walk, the engine sends
    // nothing without requests, and scan_out only has to be known.
    localparam int LOW_UNTIL_WALK = 0;
    localparam int LOW_ALWAYS = 1;
    localparam int KNOWN_ONLY = 2;
    localparam int CORE_RULES [CORE_PORTS] = '{
        LOW_UNTIL_WALK, LOW_UNTIL_WALK, LOW_ALWAYS, LOW_ALWAYS,
        LOW_ALWAYS, LOW_ALWAYS, LOW_ALWAYS, KNOWN_ONLY
    };

    // Data outputs and the valid that qualifies each
    localparam int DATA_PORTS = 5;
    localparam string DATA_NAMES [DATA_PORTS] = '{
        "fe_rsp_data", "ch_mreq_desc", "ch_wb_data", "cph_nonce", "rp_rdata"
    };
    localparam string DATA_VALIDS [DATA_PORTS] = '{
        "fe_rsp_valid", "ch_mreq_valid", "ch_wb_valid", "cph_nonce_valid", "rp_ack"
    };

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;

    // idle neighbours that would take anything offered
    logic         fe_req_valid = 1'b0;
    logic [63:0]  fe_req_desc = '0;
    logic         fe_rsp_ready = 1'b1;
    logic         ch_mreq_ready = 1'b1;
    logic         ch_in_valid = 1'b0;
    logic [255:0] ch_in_data = '0;
    logic [63:0]  ch_in_side = '0;
    logic         ch_wb_ready = 1'b1;
    logic         cph_nonce_credit = 1'b0;
    logic         cph_pad_valid = 1'b0;
    logic [63:0]  cph_pad = '0;
    logic         rp_req = 1'b0;
    logic         rp_write = 1'b0;
    logic [15:0]  rp_addr = '0;
    logic [31:0]  rp_wdata = '0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;

    wire          fe_req_ready;
    wire          fe_rsp_valid;
    wire [63:0]   fe_rsp_data;
    wire          ch_mreq_valid;
    wire [63:0]   ch_mreq_desc;
    wire          ch_in_ready;
    wire          ch_wb_valid;
    wire [255:0]  ch_wb_data;
    wire          cph_nonce_valid;
    wire [127:0]  cph_nonce;
    wire          cph_pad_credit;
    wire          rp_ack;
    wire [31:0]   rp_rdata;
    wire [15:0]   scan_out;

    `XPROP_DUT dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .fe_req_valid     (fe_req_valid),
        .fe_req_ready     (fe_req_ready),
        .fe_req_desc      (fe_req_desc),
        .fe_rsp_valid     (fe_rsp_valid),
        .fe_rsp_ready     (fe_rsp_ready),
        .fe_rsp_data      (fe_rsp_data),
        .ch_mreq_valid    (ch_mreq_valid),
        .ch_mreq_ready    (ch_mreq_ready),
        .ch_mreq_desc     (ch_mreq_desc),
        .ch_in_valid      (ch_in_valid),
        .ch_in_ready      (ch_in_ready),
        .ch_in_data       (ch_in_data),
        .ch_in_side       (ch_in_side),
        .ch_wb_valid      (ch_wb_valid),
        .ch_wb_ready      (ch_wb_ready),
        .ch_wb_data       (ch_wb_data),
        .cph_nonce_valid  (cph_nonce_valid),
        .cph_nonce        (cph_nonce),
        .cph_nonce_credit (cph_nonce_credit),
        .cph_pad_valid    (cph_pad_valid),
        .cph_pad          (cph_pad),
        .cph_pad_credit   (cph_pad_credit),
        .rp_req           (rp_req),
        .rp_write         (rp_write),
        .rp_addr          (rp_addr),
        .rp_wdata         (rp_wdata),
        .rp_ack           (rp_ack),
        .rp_rdata         (rp_rdata),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    function automatic logic [15:0] core_port(int index);
        case (index)
            0: return {15'd0, fe_req_ready};
            1: return {15'd0, ch_in_ready};
            2: return {15'd0, fe_rsp_valid};
            3: return {15'd0, ch_mreq_valid};
            4: return {15'd0, ch_wb_valid};
            5: return {15'd0, cph_nonce_valid};
            6: return {15'd0, cph_pad_credit};
            default: return scan_out;
        endcase
    endfunction

    function automatic bit data_unknown(int index);
        case (index)
            0: return $isunknown(fe_rsp_data);
            1: return $isunknown(ch_mreq_desc);
            2: return $isunknown(ch_wb_data);
            3: return $isunknown(cph_nonce);
            default: return $isunknown(rp_rdata);
        endcase
    endfunction

    function automatic logic data_valid(int index);
        case (index)
            0: return fe_rsp_valid;
            1: return ch_mreq_valid;
            2: return ch_wb_valid;
            3: return cph_nonce_valid;
            default: return rp_ack;
        endcase
    endfunction

    // clocks, both started with the resets low
    initial begin
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(REG_CLK_OFFSET);
        forever begin
            #(REG_CLK_PERIOD / 2.0);
            reg_clk = ~reg_clk;
        end
    end

    // Resets fall at time 0 and rise at their minimum length, between edges
    initial begin
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
    end

    initial begin
        #(REG_CLK_OFFSET + REG_RESET_CYCLES * REG_CLK_PERIOD);
        reg_rst_n = 1'b1;
    end

    // The design's assertions are held off until the reset reaches its
    // registers at the third edge, because before that every state is unknown
    // and an assertion gated by the synchronized reset sees X.
    initial begin
        $assertoff(0, dut);
        #((FIRST_CHECKED - 1) * CLK_PERIOD);
        $asserton(0, dut);
    end

    // Cycle N is the time after the Nth rising edge since the reset fell
    int core_cycle = 0;
    int reg_cycle = 0;
    int walk_end = -1;
    int last_cycle = RESET_CYCLES + WALK_LIMIT + AFTER_WALK;
    bit finished = 1'b0;

    always @(posedge clk) core_cycle <= core_cycle + 1;
    always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

    int core_last_unknown [CORE_PORTS];
    int core_unknown [CORE_PORTS];
    int core_wrong [CORE_PORTS];
    int core_first_bad [CORE_PORTS];
    int core_samples = 0;
    int reg_last_unknown = -1;
    int reg_last_sampled = -1;
    int reg_unknown = 0;
    int reg_wrong = 0;
    int reg_first_bad = -1;
    int reg_samples = 0;
    int data_unknown_valid [DATA_PORTS];
    int data_unknown_samples [DATA_PORTS];
    int data_samples [DATA_PORTS];

    initial begin
        for (int port = 0; port < CORE_PORTS; port++) begin
            core_last_unknown[port] = -1;
            core_first_bad[port] = -1;
        end
    end

    // core outputs, sampled half a cycle after each clk edge
    always @(negedge clk) begin
        if (!finished) begin
            bit checked;
            checked = core_cycle >= FIRST_CHECKED;
            if (checked) begin
                core_samples++;
            end

            // Before the reset arrives the outputs show the start state, which
            // tells a random start from an unknown one and one seed from another.
            if (core_cycle == 1) begin
                $display("xprop start cycle 1 control %b%b%b%b%b%b%b %h nonce %h", fe_req_ready, ch_in_ready,
                         fe_rsp_valid, ch_mreq_valid, ch_wb_valid, cph_nonce_valid, cph_pad_credit, scan_out,
                         cph_nonce);
            end

            // The walk has ended once fe_req_ready rises
            if (walk_end < 0 && core_cycle >= FIRST_CHECKED && fe_req_ready === 1'b1) begin
                walk_end = core_cycle;
                last_cycle = walk_end + AFTER_WALK;
            end

            for (int port = 0; port < CORE_PORTS; port++) begin
                logic [15:0] value;
                bit unknown;
                bit wrong;
                value = core_port(port);
                unknown = $isunknown(value);
                wrong = 1'b0;
                if (!unknown && value != 16'd0) begin
                    wrong = CORE_RULES[port] == LOW_ALWAYS || (CORE_RULES[port] == LOW_UNTIL_WALK && walk_end < 0);
                end
                if (unknown) begin
                    core_last_unknown[port] = core_cycle;
                end
                if (checked && (unknown || wrong)) begin
                    if (unknown) begin
                        core_unknown[port]++;
                    end
                    if (wrong) begin
                        core_wrong[port]++;
                    end
                    if (core_first_bad[port] < 0) begin
                        core_first_bad[port] = core_cycle;
                        $display("xprop bad %s cycle %0d value %b", CORE_NAMES[port], core_cycle, value);
                    end
                end
            end

            if (checked) begin
                for (int port = 0; port < DATA_PORTS - 1; port++) begin
                    data_samples[port]++;
                    if (data_unknown(port)) begin
                        data_unknown_samples[port]++;
                        if (data_valid(port) !== 1'b0) begin
                            data_unknown_valid[port]++;
                        end
                    end
                end
            end

            if (core_cycle >= last_cycle) begin
                finished = 1'b1;
            end
        end
    end

    // register port outputs, half a reg_clk cycle after each edge
    always @(negedge reg_clk) begin
        if (!finished) begin
            bit unknown;
            unknown = $isunknown(rp_ack);
            if (unknown) begin
                reg_last_unknown = reg_cycle;
            end
            if (reg_cycle >= FIRST_CHECKED) begin
                reg_samples++;
                reg_last_sampled = reg_cycle;
                if (unknown) begin
                    reg_unknown++;
                end
                if (rp_ack === 1'b1) begin
                    reg_wrong++;
                end
                if ((unknown || rp_ack === 1'b1) && reg_first_bad < 0) begin
                    reg_first_bad = reg_cycle;
                    $display("xprop bad rp_ack cycle %0d value %b", reg_cycle, rp_ack);
                end
                data_samples[DATA_PORTS - 1]++;
                if (data_unknown(DATA_PORTS - 1)) begin
                    data_unknown_samples[DATA_PORTS - 1]++;
                    if (rp_ack !== 1'b0) begin
                        data_unknown_valid[DATA_PORTS - 1]++;
                    end
                end
            end
        end
    end

    // summary lines for the script
    initial begin
        wait (finished);
        #(CLK_PERIOD);
        $display("xprop reset_release clk %0d reg_clk %0d", RESET_CYCLES, REG_RESET_CYCLES);
        if (walk_end < 0) begin
            $display("xprop walk_end none");
        end else begin
            $display("xprop walk_end %0d", walk_end);
        end
        for (int port = 0; port < CORE_PORTS; port++) begin
            $display("xprop control %s clk known_from %0d checked %0d..%0d samples %0d unknown %0d wrong %0d first_bad %0d",
                     CORE_NAMES[port], core_last_unknown[port] + 1, FIRST_CHECKED, last_cycle, core_samples,
                     core_unknown[port], core_wrong[port], core_first_bad[port]);
        end
        $display("xprop control rp_ack reg_clk known_from %0d checked %0d..%0d samples %0d unknown %0d wrong %0d first_bad %0d",
                 reg_last_unknown + 1, FIRST_CHECKED, reg_last_sampled, reg_samples, reg_unknown, reg_wrong, reg_first_bad);
        for (int port = 0; port < DATA_PORTS; port++) begin
            $display("xprop data %s valid %s samples %0d unknown %0d unknown_while_valid %0d",
                     DATA_NAMES[port], DATA_VALIDS[port], data_samples[port], data_unknown_samples[port],
                     data_unknown_valid[port]);
        end
        $display("xprop done");
        $finish;
    end

endmodule
