// Run: verilator --binary --timing -Wno-fatal --Mdir build/D/regs_tb --top-module regs_tb tests/cases/regs_tb.sv rtl/ite_regs.sv rtl/ite_regs_port.sv rtl/ite_root.sv rtl/ite_ram_root.sv rtl/ite_sync2.sv rtl/ite_reset_sync.sv rtl/ite_clock_gate.sv rtl/models/fakeram7_128x64.sv rtl/models/ICGx1_ASAP7_75t_L.sv && build/D/regs_tb/Vregs_tb +seed=1
`timescale 1ns / 1ps

module regs_tb;

    localparam logic [15:0] ID         = 16'h0000;
    localparam logic [15:0] CONTROL    = 16'h0004;
    localparam logic [15:0] STATUS     = 16'h0008;
    localparam logic [15:0] KEY_LO     = 16'h0010;
    localparam logic [15:0] KEY_HI     = 16'h0014;
    localparam logic [15:0] BASE_LO    = 16'h0018;
    localparam logic [15:0] BASE_HI    = 16'h001C;
    localparam logic [15:0] LEVEL_0    = 16'h0020;
    localparam logic [15:0] ROOT_INDEX = 16'h0100;
    localparam logic [15:0] ROOT_LO    = 16'h0104;
    localparam logic [15:0] ROOT_HI    = 16'h0108;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         rst;
    logic         rp_req = 1'b0;
    logic         rp_write = 1'b0;
    logic [15:0]  rp_addr = '0;
    logic [31:0]  rp_wdata = '0;
    logic         rp_ack;
    logic [31:0]  rp_rdata;
    logic [63:0]  key_h;
    logic [63:0]  key_k;
    logic [47:0]  node_base;
    logic [127:0] level_offset;
    logic         ctrl_enable;
    logic         stat_idle = 1'b1;
    logic         stat_ready = 1'b1;
    logic         root_rd;
    logic         root_wr;
    logic [6:0]   root_index;
    logic [55:0]  root_wdata;
    logic         root_done;
    logic [55:0]  root_rdata;
    logic         eng_rd = 1'b0;
    logic         eng_wr = 1'b0;
    logic [6:0]   eng_index = '0;
    logic [55:0]  eng_wdata = '0;
    logic [55:0]  eng_rdata;

    always #0.5555 clk = ~clk;
    always #5 reg_clk = ~reg_clk;

    ite_reset_sync u_reset_sync (
        .clk      (clk),
        .scan_en  (1'b0),
        .rst_n_in (rst_n),
        .rst      (rst)
    );

    ite_regs dut (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .rp_req       (rp_req),
        .rp_write     (rp_write),
        .rp_addr      (rp_addr),
        .rp_wdata     (rp_wdata),
        .rp_ack       (rp_ack),
        .rp_rdata     (rp_rdata),
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .key_h        (key_h),
        .key_k        (key_k),
        .node_base    (node_base),
        .level_offset (level_offset),
        .ctrl_enable  (ctrl_enable),
        .stat_idle    (stat_idle),
        .stat_ready   (stat_ready),
        .root_rd      (root_rd),
        .root_wr      (root_wr),
        .root_index   (root_index),
        .root_wdata   (root_wdata),
        .root_done    (root_done),
        .root_rdata   (root_rdata)
    );

    ite_root u_root (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .eng_rd    (eng_rd),
        .eng_wr    (eng_wr),
        .eng_index (eng_index),
        .eng_wdata (eng_wdata),
        .eng_rdata (eng_rdata),
        .reg_rd    (root_rd),
        .reg_wr    (root_wr),
        .reg_index (root_index),
        .reg_wdata (root_wdata),
        .reg_done  (root_done),
        .reg_rdata (root_rdata)
    );

    int unsigned errors = 0;
    string       phase = "";

    task automatic fail(input string message);
        $error("%s: %s", phase, message);
        errors++;
    endtask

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

    // Handshake monitor. The port reset passes a two-flop synchronizer, so
    // rp_ack must be low three edges after an edge that sees reg_rst_n low,
    // and the host may break the handshake around a port reset.
    logic       previous_ack = 1'b0;
    logic       previous_req = 1'b0;
    logic [3:0] port_reset_seen = '0;

    always @(posedge reg_clk) begin
        port_reset_seen = {port_reset_seen[2:0], ~reg_rst_n};
        if (port_reset_seen[3] && rp_ack) begin
            fail("rp_ack high in a port reset");
        end
        if (port_reset_seen == 4'b0000) begin
            if (rp_ack && !previous_ack && !previous_req) begin
                fail("rp_ack rose without a request");
            end
            if (!rp_ack && previous_ack && previous_req) begin
                fail("rp_ack fell while rp_req was high");
            end
        end
        previous_ack = rp_ack;
        previous_req = rp_req;
    end

    // Host side of the register port. Inputs change 1 ns after an edge, since
    // every register of the design sits behind a clock gate.
    int unsigned access_cycles;
    int unsigned longest_access = 0;
    int unsigned shortest_access = 1000;

    task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        int unsigned cycles;
        @(posedge reg_clk);
        #1;
        rp_req   = 1'b1;
        rp_write = write;
        rp_addr  = addr;
        rp_wdata = wdata;
        cycles   = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
            if (cycles > 5000) begin
                fail($sformatf("no rp_ack for address %h", addr));
                break;
            end
        end while (!rp_ack);
        rdata = rp_rdata;
        access_cycles = cycles;
        if (cycles > longest_access) begin
            longest_access = cycles;
        end
        if (cycles < shortest_access) begin
            shortest_access = cycles;
        end
        #1;
        rp_req   = 1'b0;
        rp_write = 1'($urandom_range(0, 1));
        rp_addr  = 16'($urandom());
        rp_wdata = $urandom();
        do begin
            @(posedge reg_clk);
        end while (rp_ack);
    endtask

    task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
        logic [31:0] ignored;
        access(1'b1, addr, wdata, ignored);
    endtask

    task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] value;
        access(1'b0, addr, 32'd0, value);
        if (value !== expected) begin
            fail($sformatf("%s: address %h reads %h, expected %h", what, addr, value, expected));
        end
    endtask

    task automatic expect_status(input logic [4:0] expected, input string what);
        expect_register(STATUS, {27'd0, expected}, what);
    endtask

    task automatic core_idle(input logic idle);
        @(posedge clk);
        #0.1;
        stat_idle = idle;
    endtask

    // Engine traffic on the root macro, indices 64 to 127, checked against a
    // copy. Register accesses use indices 0 to 63.
    logic [55:0] root_copy [128];
    logic        root_known [128];
    logic        traffic = 1'b0;
    logic        pending_read = 1'b0;
    logic [55:0] pending_word;
    int unsigned engine_reads = 0;

    initial begin
        for (int i = 0; i < 128; i++) begin
            root_known[i] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pending_read) begin
            if (eng_rdata !== pending_word) begin
                fail($sformatf("engine read %h, expected %h", eng_rdata, pending_word));
            end
            engine_reads++;
        end
        pending_read = eng_rd;
        pending_word = root_copy[eng_index];
        if (eng_wr) begin
            root_copy[eng_index] = eng_wdata;
            root_known[eng_index] = 1'b1;
        end
        #0.1;
        eng_rd = 1'b0;
        eng_wr = 1'b0;
        if (traffic && $urandom_range(0, 9) < 8) begin
            eng_index = 7'(64 + $urandom_range(0, 63));
            if (root_known[eng_index] && $urandom_range(0, 1) == 0) begin
                eng_rd = 1'b1;
            end else begin
                eng_wr    = 1'b1;
                eng_wdata = 56'({$urandom(), $urandom()});
            end
        end
    end

    // Resets at their minimum length, 30 ns, which covers both clocks
    task automatic pulse_core_reset();
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
    endtask

    task automatic pulse_port_reset();
        reg_rst_n = 1'b0;
        #30;
        reg_rst_n = 1'b1;
    endtask

    logic [63:0] h;
    logic [31:0] value;
    logic [55:0] root_word;
    int          seed;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        #40;
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        #20;

        phase = "Identity and reset state";
        // Identity and reset state
        expect_register(ID, 32'h4954_4531, "ID");
        expect_status(5'b00111, "status after reset");
        expect_register(CONTROL, 32'd0, "CONTROL after reset");
        expect_register(16'h0040, 32'd0, "unlisted address");
        write_register(16'h0040, 32'hffff_ffff);
        expect_register(16'h0040, 32'd0, "unlisted address after a write");
        expect_register(16'h0012, 32'd0, "unaligned address");

        phase = "Key while idle";
        // Key while idle
        h = {$urandom(), $urandom()};
        write_register(KEY_LO, h[31:0]);
        write_register(KEY_HI, h[63:32]);
        if (key_h !== h || key_k !== gf_multiply(h, h)) begin
            fail($sformatf("key %h and K %h after commit of %h", key_h, key_k, h));
        end
        expect_register(KEY_LO, h[31:0], "KEY_LO");
        expect_register(KEY_HI, h[63:32], "KEY_HI");

        phase = "Base and offsets";
        // Base and offsets
        write_register(BASE_LO, 32'hdead_beff);
        write_register(BASE_HI, 32'hffff_1234);
        if (node_base !== 48'h1234_dead_bec0) begin
            fail($sformatf("node base %h", node_base));
        end
        expect_register(BASE_LO, 32'hdead_bec0, "BASE_LO");
        expect_register(BASE_HI, 32'h0000_1234, "BASE_HI");
        for (int level = 0; level < 4; level++) begin
            write_register(LEVEL_0 + 16'(4 * level), 32'h1000_0000 * (level + 1) + 32'h55);
        end
        for (int level = 0; level < 4; level++) begin
            if (level_offset[32 * level +: 32] !== 32'h1000_0000 * (level + 1) + 32'h55) begin
                fail($sformatf("level offset %0d is %h", level, level_offset[32 * level +: 32]));
            end
            expect_register(LEVEL_0 + 16'(4 * level), 32'h1000_0000 * (level + 1) + 32'h55, "LEVEL_OFFSET");
        end

        phase = "Root counters while idle";
        // Root counters while idle, then read back with engine traffic
        for (int index = 0; index < 16; index++) begin
            root_word = 56'({$urandom(), $urandom()});
            root_copy[index] = root_word;
            write_register(ROOT_INDEX, index);
            write_register(ROOT_LO, root_word[31:0]);
            write_register(ROOT_HI, {8'd0, root_word[55:32]});
        end
        traffic = 1'b1;
        for (int index = 15; index >= 0; index--) begin
            write_register(ROOT_INDEX, index);
            expect_register(ROOT_INDEX, index, "ROOT_INDEX");
            expect_register(ROOT_LO, root_copy[index][31:0], "ROOT_LO under traffic");
            expect_register(ROOT_HI, {8'd0, root_copy[index][55:32]}, "ROOT_HI under traffic");
        end

        phase = "Commits while busy";
        // Commits while busy are refused and change nothing
        core_idle(1'b0);
        write_register(KEY_LO, 32'h1111_1111);
        write_register(KEY_HI, 32'h2222_2222);
        expect_status(5'b01110, "refused key");
        if (key_h !== h) begin
            fail("refused key commit changed the key");
        end
        write_register(STATUS, 32'h0000_0008);
        expect_status(5'b00110, "refused cleared");
        write_register(BASE_HI, 32'h0000_4321);
        expect_status(5'b01110, "refused base");
        write_register(LEVEL_0 + 16'd8, 32'h0);
        write_register(ROOT_INDEX, 3);
        write_register(ROOT_LO, 32'h0);
        write_register(ROOT_HI, 32'h0);
        if (node_base !== 48'h1234_dead_bec0 || level_offset[95:64] !== 32'h3000_0055) begin
            fail("refused commit changed the base or an offset");
        end
        expect_register(ROOT_LO, root_copy[3][31:0], "root after refused commit");
        expect_register(ROOT_HI, {8'd0, root_copy[3][55:32]}, "root after refused commit");
        write_register(STATUS, 32'h0000_0008);
        core_idle(1'b1);
        traffic = 1'b0;

        phase = "Enable clears tree_lost";
        // Enable clears tree_lost, and disable keeps it clear
        write_register(CONTROL, 32'h0000_0001);
        if (ctrl_enable !== 1'b1) begin
            fail("enable not set");
        end
        expect_status(5'b00011, "tree_lost cleared");
        write_register(CONTROL, 32'h0000_0000);
        expect_register(CONTROL, 32'd0, "CONTROL cleared");
        expect_status(5'b00011, "tree_lost stays clear");

        phase = "Core reset in each phase";
        // Core reset in each phase of a write. After the reset the shadow
        // must read 0, so the write was never executed again.
        for (int delay = 0; delay <= 40; delay += 2) begin
            fork
                write_register(KEY_LO, 32'hdead_0000 | delay);
                begin
                    @(posedge rp_req);
                    #(delay);
                    pulse_core_reset();
                end
            join
            expect_register(KEY_LO, 32'd0, $sformatf("write executed again after a core reset at +%0d ns", delay));
            access(1'b0, STATUS, 32'd0, value);
            if (value[2:0] !== 3'b111) begin
                fail($sformatf("status %h after a core reset", value));
            end
            if (delay <= 8 && value[4] !== 1'b1) begin
                fail($sformatf("aborted not set by a core reset at +%0d ns", delay));
            end
            write_register(STATUS, 32'h0000_0010);
            expect_status(5'b00111, "aborted cleared");
        end
        if (key_h !== 64'd0) begin
            fail("core reset kept the key");
        end

        phase = "An access in the first cycle after a core reset";
        // An access in the first cycle after a core reset is executed
        @(posedge reg_clk);
        #1;
        pulse_core_reset();
        write_register(KEY_LO, 32'h0bad_cafe);
        expect_register(KEY_LO, 32'h0bad_cafe, "write right after a core reset");
        expect_status(5'b00111, "no abort right after a core reset");

        phase = "Port reset during an access";
        // Port reset during an access keeps the core's registers
        h = {$urandom(), $urandom()};
        write_register(KEY_LO, h[31:0]);
        write_register(KEY_HI, h[63:32]);
        for (int delay = 0; delay <= 40; delay += 5) begin
            fork
                begin
                    @(posedge reg_clk);
                    #1;
                    rp_req   = 1'b1;
                    rp_write = 1'b1;
                    rp_addr  = CONTROL;
                    rp_wdata = 32'h1;
                    #(delay);
                    rp_req = 1'b0;
                end
                begin
                    @(posedge rp_req);
                    #(delay);
                    pulse_port_reset();
                end
            join
            // A new access in the first cycle after the port reset
            write_register(CONTROL, 32'h0);
            expect_register(KEY_HI, h[63:32], "key after a port reset");
            expect_register(CONTROL, 32'h0, "CONTROL after a port reset");
        end
        if (key_h !== h) begin
            fail("port reset changed the key");
        end

        phase = "Both resets together";
        // Both resets together
        fork
            pulse_core_reset();
            pulse_port_reset();
        join
        expect_register(ID, 32'h4954_4531, "ID after both resets");
        expect_status(5'b00111, "status after both resets");

        $display("register port: accesses took %0d to %0d reg_clk cycles, %0d engine reads, %0d errors",
                 shortest_access, longest_access, engine_reads, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
