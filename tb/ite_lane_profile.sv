// Lane and ch_in profile of the engine, for measurement only. It is bound into ite by the
// profiling build (never by the bench's own file list), reads internal signals through the
// bind connections and prints with +profile. It drives nothing, so no bench verdict moves.
//
// The window of a pass opens at the first descriptor taken after 16 requests were in flight
// together, and ends at the last descriptor taken before the pass drains, so neither the
// ramp nor the drain is counted.
`timescale 1ns / 1ps

module ite_lane_profile #(
    parameter int LANES = 4
) (
    input logic                    clk,
    input logic                    rst,

    input logic                    fe_req_valid,
    input logic                    fe_req_ready,
    input logic [63:0]             fe_req_desc,
    input logic                    fe_rsp_valid,
    input logic                    fe_rsp_ready,
    input logic [63:0]             fe_rsp_data,
    input logic                    ch_in_valid,
    input logic                    ch_in_ready,
    input logic [63:0]             ch_in_side,
    input logic                    ports_open,
    input logic                    inject_busy,

    input logic [LANES-1:0]        read_active,
    input logic [LANES-1:0]        lane_start,
    input logic [LANES-1:0]        candidate_valid,
    input logic [LANES-1:0]        can_start,
    input logic [LANES-1:0]        lane_free,
    input logic [LANES-1:0]        buffer_busy,
    input logic [LANES-1:0]        slots_full,
    input logic [LANES-1:0][15:0]  slot_used,
    input logic [LANES-1:0][15:0]  slot_filled,
    input logic [LANES-1:0][15:0]  slot_ready,
    input logic [LANES-1:0][15:0]  slot_started,
    input logic [LANES-1:0][15:0]  startable,
    input logic [LANES-1:0][3:0]   candidate_id,
    input logic [LANES-1:0][2:0]   candidate_object,
    input logic                    verdict_valid,
    input logic [3:0]              verdict_id,
    input logic [2:0]              verdict_object,
    input logic [4:0]              credits,
    input logic [4:0]              record_count
);

    // idle causes of a lane, in the order they are tested
    localparam int C_EMPTY    = 0;
    localparam int C_COUNTER  = 1;
    localparam int C_WRITE    = 2;
    localparam int C_CREDIT   = 3;
    localparam int C_FINISH   = 4;
    localparam int C_ARBITER  = 5;
    localparam int C_PICK     = 6;
    localparam int CAUSES     = 7;

    // ch_in cycles
    localparam int I_BEAT     = 0;
    localparam int I_CLOSED   = 1;
    localparam int I_INJECT   = 2;
    localparam int I_BUFFER   = 3;
    localparam int I_SLOTS    = 4;
    localparam int I_STARVED  = 5;
    localparam int I_NONE     = 6;
    localparam int CH_KINDS   = 7;

    typedef struct {
        longint cycles;
        longint busy [LANES];
        longint idle [LANES][CAUSES];
        longint ch [CH_KINDS];
        longint taken;
        longint done;
        longint free_at_pick [LANES+1];
        longint waiting [LANES];
        longint startable [LANES];
    } tally_t;

    tally_t window;
    tally_t snapshot;

    bit     enabled;
    int     in_flight;
    bit     armed;
    bit     open;
    longint cycle;
    longint accept_cycle [16];
    longint first_beat_cycle [16];
    longint last_beat_cycle [16];
    longint counter_cycle [16];
    longint l0_start_cycle [16];
    longint l0_verdict_cycle [16];
    bit     in_window [16];
    int     pass_count;

    // lifetimes of the requests taken in the window
    longint life [$];
    longint to_first_beat [$];
    longint beats_to_release [$];
    longint counter_to_release [$];
    longint beat_to_l0_start [$];
    longint l0_start_to_verdict [$];
    longint verdict_to_counter [$];
    longint life_snapshot;

    initial begin
        enabled = $test$plusargs("profile");
        in_flight = 0;
        armed = 0;
        open = 0;
        cycle = 0;
        pass_count = 0;
        clear(window);
    end

    function automatic void clear(ref tally_t t);
        t.cycles = 0;
        t.taken = 0;
        t.done = 0;
        for (int l = 0; l < LANES; l++) begin
            t.busy[l] = 0;
            t.waiting[l] = 0;
            t.startable[l] = 0;
            for (int c = 0; c < CAUSES; c++) t.idle[l][c] = 0;
        end
        for (int k = 0; k < CH_KINDS; k++) t.ch[k] = 0;
        for (int k = 0; k <= LANES; k++) t.free_at_pick[k] = 0;
    endfunction

    function automatic int idle_cause(int l);
        logic [15:0] waiting;
        waiting = slot_used[l] & ~slot_started[l];
        if (waiting == 16'd0) return C_EMPTY;
        if (startable[l] != 16'd0 || lane_start[l]) begin
            if (lane_start[l]) return C_PICK;
            if (!candidate_valid[l]) return C_PICK;
            if (credits == 5'd0) return C_CREDIT;
            if (record_count == 5'd16) return C_FINISH;
            if (|lane_start) return C_ARBITER;
            return C_PICK;
        end
        if ((waiting & slot_ready[l]) != 16'd0) return C_WRITE;
        return C_COUNTER;
    endfunction

    function automatic int ch_kind();
        if (ch_in_valid && ch_in_ready) return I_BEAT;
        if (ch_in_valid) begin
            if (!ports_open) return I_CLOSED;
            if (inject_busy) return I_INJECT;
            if (slots_full != '0 && (slots_full | buffer_busy) == '1) return I_SLOTS;
            return I_BUFFER;
        end
        if (ch_in_ready) return I_STARVED;
        return I_NONE;
    endfunction

    function automatic real per_cent(longint part, longint whole);
        return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
    endfunction

    function automatic string spread(ref longint values [$]);
        longint sorted [$];
        if (values.size() == 0) return "none";
        sorted = values;
        sorted.sort();
        return $sformatf("min %0d, median %0d, p90 %0d, max %0d (%0d requests)", sorted[0],
                         sorted[sorted.size() / 2], sorted[(sorted.size() * 9) / 10],
                         sorted[sorted.size() - 1], sorted.size());
    endfunction

    task automatic report();
        string line;
        pass_count++;
        $display("PROFILE pass %0d: window of %0d cycles, %0d reads taken, %0d released, %0.2f cycles a read taken",
                 pass_count, snapshot.cycles, snapshot.taken, snapshot.done,
                 snapshot.taken < 2 ? 0.0 : real'(snapshot.cycles) / real'(snapshot.taken - 1));
        $display("PROFILE pass %0d lanes: lane, busy, idle: empty, counter unknown, write port or fill buffer, no nonce credit, finish full, start lost to another lane, start pick",
                 pass_count);
        for (int l = 0; l < LANES; l++) begin
            line = $sformatf("PROFILE pass %0d lane %0d: %0d", pass_count, l, snapshot.busy[l]);
            for (int c = 0; c < CAUSES; c++) line = {line, $sformatf(" %0d", snapshot.idle[l][c])};
            $display("%s", line);
        end
        $display("PROFILE pass %0d ch_in: beats %0d, stalled: ports closed %0d, rehash %0d, fill buffers busy %0d, slots full %0d; idle: engine ready %0d, engine not ready %0d",
                 pass_count, snapshot.ch[I_BEAT], snapshot.ch[I_CLOSED], snapshot.ch[I_INJECT],
                 snapshot.ch[I_BUFFER], snapshot.ch[I_SLOTS], snapshot.ch[I_STARVED], snapshot.ch[I_NONE]);
        $display("PROFILE pass %0d free lanes at an object's first beat: %0d none, %0d one, %0d two, %0d three, %0d four", pass_count,
                 snapshot.free_at_pick[0], snapshot.free_at_pick[1], snapshot.free_at_pick[2], snapshot.free_at_pick[3], snapshot.free_at_pick[4]);
        $display("PROFILE pass %0d ch_in busy %0.1f%%", pass_count, per_cent(snapshot.ch[I_BEAT], snapshot.cycles));
        $display("PROFILE pass %0d ID lifetime: %s", pass_count, spread(life));
        $display("PROFILE pass %0d descriptor to first beat: %s", pass_count, spread(to_first_beat));
        $display("PROFILE pass %0d last node beat to ID release: %s", pass_count, spread(beats_to_release));
        $display("PROFILE pass %0d last node beat to L0 start: %s", pass_count, spread(beat_to_l0_start));
        $display("PROFILE pass %0d L0 start to L0 verdict: %s", pass_count, spread(l0_start_to_verdict));
        $display("PROFILE pass %0d L0 verdict to counter response: %s", pass_count, spread(verdict_to_counter));
        $display("PROFILE pass %0d counter response to ID release: %s", pass_count, spread(counter_to_release));
        for (int l = 0; l < LANES; l++)
            $display("PROFILE pass %0d lane %0d queue: %0.2f objects waiting, %0.2f startable on average", pass_count, l,
                     real'(snapshot.waiting[l]) / real'(snapshot.cycles), real'(snapshot.startable[l]) / real'(snapshot.cycles));
    endtask

    logic       take;
    logic       give;
    logic [3:0] take_id;
    logic [3:0] give_id;
    logic [1:0] give_kind;
    logic       beat;
    logic [3:0] beat_id;

    assign take      = fe_req_valid & fe_req_ready;
    assign take_id   = fe_req_desc[61:58];
    assign give      = fe_rsp_valid & fe_rsp_ready;
    assign give_kind = fe_rsp_data[63:62];
    assign give_id   = fe_rsp_data[59:56];
    assign beat      = ch_in_valid & ch_in_ready;
    assign beat_id   = ch_in_side[61:58];

    always @(posedge clk) begin
        cycle++;
        if (rst) begin
            in_flight = 0;
            armed = 0;
            open = 0;
        end else begin
            // per-request times
            if (beat && ch_in_side[63:62] == 2'd0) begin
                if (first_beat_cycle[beat_id] < accept_cycle[beat_id]) first_beat_cycle[beat_id] = cycle;
                last_beat_cycle[beat_id] = cycle;
            end
            if (give && give_kind == 2'd0) counter_cycle[give_id] = cycle;
            for (int l = 0; l < LANES; l++)
                if (lane_start[l] && candidate_object[l] == 3'd0) l0_start_cycle[candidate_id[l]] = cycle;
            if (verdict_valid && verdict_object == 3'd0) l0_verdict_cycle[verdict_id] = cycle;
            if (give && give_kind != 2'd0) begin
                in_flight--;
                if (open) window.done++;
                if (open && in_window[give_id]) begin
                    beat_to_l0_start.push_back(l0_start_cycle[give_id] - last_beat_cycle[give_id]);
                    l0_start_to_verdict.push_back(l0_verdict_cycle[give_id] - l0_start_cycle[give_id]);
                    verdict_to_counter.push_back(counter_cycle[give_id] - l0_verdict_cycle[give_id]);
                    life.push_back(cycle - accept_cycle[give_id]);
                    to_first_beat.push_back(first_beat_cycle[give_id] - accept_cycle[give_id]);
                    beats_to_release.push_back(cycle - last_beat_cycle[give_id]);
                    counter_to_release.push_back(cycle - counter_cycle[give_id]);
                end
            end
            if (take) begin
                in_flight++;
                accept_cycle[take_id] = cycle;
                first_beat_cycle[take_id] = -1;
                in_window[take_id] = open;
                if (armed && !open) begin
                    open = 1;
                    clear(window);
                    life.delete();
                    to_first_beat.delete();
                    beats_to_release.delete();
                    counter_to_release.delete();
                    beat_to_l0_start.delete();
                    l0_start_to_verdict.delete();
                    verdict_to_counter.delete();
                    in_window[take_id] = 1;
                end
                if (open) begin
                    window.taken++;
                    snapshot = window;
                    life_snapshot = life.size();
                end
            end
            if (in_flight == 16) armed = 1;

            // the cycle's tally
            if (open) begin
                window.cycles++;
                for (int l = 0; l < LANES; l++) begin
                    window.waiting[l] += $countones(slot_used[l] & ~slot_started[l]);
                    window.startable[l] += $countones(startable[l]);
                    if (read_active[l]) window.busy[l]++;
                    else window.idle[l][idle_cause(l)]++;
                end
                window.ch[ch_kind()]++;
                if (beat && !ch_in_side[57]) window.free_at_pick[$countones(lane_free)]++;
            end

            // the pass has drained
            if (open && in_flight == 0) begin
                // requests released after the last descriptor of the window are left out
                while (life.size() > life_snapshot) begin
                    void'(life.pop_back());
                    void'(to_first_beat.pop_back());
                    void'(beats_to_release.pop_back());
                    void'(counter_to_release.pop_back());
                    void'(beat_to_l0_start.pop_back());
                    void'(l0_start_to_verdict.pop_back());
                    void'(verdict_to_counter.pop_back());
                end
                if (enabled) report();
                open = 0;
                armed = 0;
            end
        end
    end

endmodule

// The lane signals are listed for four lanes, so a build with another LANES fails here.
bind ite ite_lane_profile #(.LANES(4)) u_lane_profile (
    .clk             (clk),
    .rst             (rst),
    .fe_req_valid    (fe_req_valid),
    .fe_req_ready    (fe_req_ready),
    .fe_req_desc     (fe_req_desc),
    .fe_rsp_valid    (fe_rsp_valid),
    .fe_rsp_ready    (fe_rsp_ready),
    .fe_rsp_data     (fe_rsp_data),
    .ch_in_valid     (ch_in_valid),
    .ch_in_ready     (ch_in_ready),
    .ch_in_side      (ch_in_side),
    .ports_open      (stat_ready),
    .inject_busy     (u_fill.inject_state != 2'd0 && !u_fill.expect_second),
    .read_active     ({g_lane[3].u_plq.read_active, g_lane[2].u_plq.read_active,
                       g_lane[1].u_plq.read_active, g_lane[0].u_plq.read_active}),
    .lane_start      (lane_start),
    .candidate_valid (candidate_valid),
    .can_start       (can_start),
    .lane_free       (lane_free),
    .buffer_busy     ({&g_lane[3].u_plq.buffer_used, &g_lane[2].u_plq.buffer_used,
                       &g_lane[1].u_plq.buffer_used, &g_lane[0].u_plq.buffer_used}),
    .slots_full      ({&g_lane[3].u_plq.slot_used, &g_lane[2].u_plq.slot_used,
                       &g_lane[1].u_plq.slot_used, &g_lane[0].u_plq.slot_used}),
    .slot_used       ({g_lane[3].u_plq.slot_used, g_lane[2].u_plq.slot_used,
                       g_lane[1].u_plq.slot_used, g_lane[0].u_plq.slot_used}),
    .slot_filled     ({g_lane[3].u_plq.slot_filled, g_lane[2].u_plq.slot_filled,
                       g_lane[1].u_plq.slot_filled, g_lane[0].u_plq.slot_filled}),
    .slot_ready      ({g_lane[3].u_plq.slot_ready, g_lane[2].u_plq.slot_ready,
                       g_lane[1].u_plq.slot_ready, g_lane[0].u_plq.slot_ready}),
    .slot_started    ({g_lane[3].u_plq.slot_started, g_lane[2].u_plq.slot_started,
                       g_lane[1].u_plq.slot_started, g_lane[0].u_plq.slot_started}),
    .candidate_id    (candidate_id),
    .candidate_object(candidate_object),
    .verdict_valid   (verdict_valid),
    .verdict_id      (verdict_id),
    .verdict_object  (verdict_object),
    .startable       ({g_lane[3].u_plq.startable, g_lane[2].u_plq.startable,
                       g_lane[1].u_plq.startable, g_lane[0].u_plq.startable}),
    .credits         (u_finish.credits),
    .record_count    (u_finish.record_count)
);
