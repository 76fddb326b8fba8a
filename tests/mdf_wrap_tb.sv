// Bagheria-MDF wrap testbench

`timescale 1ns / 1ps

module mdf_wrap_tb;

    localparam int CLIENTS = 32;
    localparam int SLICES = 8;
    localparam int INSTRUMENTS = 512;
    localparam int PREFETCH = 8;
    localparam int LOG_WINDOW = 1008;
    localparam int EARLY_CURSOR = 1;
    localparam int LATE_CURSOR = 3;

    // The early cursor stalls before it delivers anything, with PREFETCH entries
    // read, so it leaves the log with R = 2^32 - 1. The late cursor stalls with its
    // read position at 2^32 - 1. Both then go behind when the watermark wraps to 0.
    localparam int EARLY_BEHIND = PREFETCH + LOG_WINDOW + 1;
    localparam int SEQUENCE_WRAP = EARLY_BEHIND + 1;
    localparam logic [31:0] FIRST_SEQUENCE = 32'd0 - 32'(SEQUENCE_WRAP);
    localparam int LATE_STALL = SEQUENCE_WRAP - 1 - PREFETCH;
    localparam int LATE_BEHIND = LATE_STALL + PREFETCH + LOG_WINDOW + 1;
    localparam int TAIL = 16;
    localparam int TOTAL = LATE_BEHIND + TAIL;

    // Timestamps cross 2^32 a few ticks before the early cursor leaves the log
    localparam logic [47:0] FIRST_TIMESTAMP = 48'h1_0000_0000 - 48'(EARLY_BEHIND - 5);
    localparam int DISORDER_FIRST = 40;
    localparam int ERRORS_AFTER = 100;
    localparam int NARROW_FROM = EARLY_BEHIND;

    localparam logic [31:0] DELIVERED_START = 32'hFFFF_FF00;
    localparam logic [31:0] REPLAYS_START = 32'hFFFF_FFFF;
    localparam logic [31:0] ERRORS_START = 32'hFFFF_FFFE;
    localparam int BAD_WORDS = 3;

    localparam logic [7:0] TARGET_BLOCK = 8'd8;
    localparam logic [7:0] BLOCK_HEAD = 8'h00;
    localparam logic [7:0] BLOCK_INSTRUMENT_ERRORS = 8'h01;
    localparam logic [7:0] BLOCK_CHANNEL_ERRORS = 8'h02;
    localparam logic [7:0] BLOCK_ORDER_ERRORS = 8'h03;
    localparam logic [7:0] BLOCK_PACKET_ERRORS = 8'h04;
    localparam int CURSOR_SUB_LO = 0;
    localparam int CURSOR_SUB_HI = 1;
    localparam int CURSOR_STATE = 3;
    localparam int CURSOR_DELIVERED = 4;
    localparam int CURSOR_REPLAYS = 5;
    localparam int CURSOR_POSITION = 6;
    localparam logic [7:0] SLICE_HEAD = 8'h20;
    localparam logic [7:0] SLICE_NEWEST_LO = 8'h21;
    localparam logic [7:0] SLICE_NEWEST_HI = 8'h22;
    localparam logic [31:0] STATE_LIVE = 32'h01;
    localparam logic [31:0] STATE_REPLAY = 32'h02;
    localparam logic [31:0] STATE_BEHIND = 32'h10;

    localparam longint WATCHDOG_CYCLES = 60000;

    // Clock
    real period_ns = 0.888;
    logic clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Block ports
    logic          rst_n = 1'b0;
    logic          in_valid = 1'b0;
    logic          in_ready;
    logic [127:0]  in_data = '0;
    logic          st_valid;
    logic          st_ready = 1'b1;
    logic [31:0]   st_data;
    logic [2047:0] cl_tdata;
    logic [31:0]   cl_tvalid;
    logic [31:0]   cl_tready = '0;
    logic [31:0]   cl_tlast;
    logic [31:0]   cl_tuser;
    logic [255:0]  cap_in = '0;
    logic [255:0]  cap_out;
    logic          scan_en = 1'b0;
    logic [9:0]    scan_in = '0;
    logic [9:0]    scan_out;

    mdf_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .st_valid  (st_valid),
        .st_ready  (st_ready),
        .st_data   (st_data),
        .cl_tdata  (cl_tdata),
        .cl_tvalid (cl_tvalid),
        .cl_tready (cl_tready),
        .cl_tlast  (cl_tlast),
        .cl_tuser  (cl_tuser),
        .cap_in    (cap_in),
        .cap_out   (cap_out),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    longint       cycle = 0;
    int           errors = 0;
    int           seed = 1;
    logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;

    // Tick table
    logic [127:0] tick_word [TOTAL];
    bit           tick_in_order [TOTAL];

    // Client streams
    logic [128:0] expected [CLIENTS][$];
    int           pushed [CLIENTS];
    int           received [CLIENTS];
    int           stall_at [CLIENTS];
    bit           second_beat [CLIENTS];
    logic [63:0]  low_beat [CLIENTS];
    bit           low_user [CLIENTS];
    bit           held [CLIENTS];
    logic [63:0]  held_data [CLIENTS];

    // Status words in packet order
    logic [31:0]  answer_value [$];
    string        answer_label [$];
    bit           answer_checked [$];
    logic [31:0]  last_answer;

    // Ingress words, each with the free cycles after it
    logic [127:0] ingress_words [$];
    int           ingress_gaps [$];
    int           ingress_idle = 0;

    // Broadcast rows
    int           broadcasts [4];

    function automatic void error(string message);
        errors++;
        if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function automatic void progress(string message);
        $display("[%0d] wrap: %s", cycle, message);
    endfunction

    function automatic logic [63:0] random64();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic logic [47:0] timestamp_of(logic [127:0] word);
        return word[47:0];
    endfunction

    function automatic int instrument_of(logic [127:0] word);
        return int'(word[127:112]);
    endfunction

    function automatic bit is_early(int client);
        return client % 4 == EARLY_CURSOR;
    endfunction

    function automatic bit is_late(int client);
        return client % 4 == LATE_CURSOR;
    endfunction

    // Build every tick ahead of the run
    function automatic void build_ticks();
        for (int index = 0; index < TOTAL; index++) begin
            logic [63:0] payload;
            logic [15:0] instrument;
            logic [7:0]  channel;
            logic [47:0] stamp;
            bit          in_order;

            payload = random64();
            if (index < NARROW_FROM) instrument = 16'((index * 37 + 5) % INSTRUMENTS);
            else instrument = 16'((index * 37 + 5) % (INSTRUMENTS / 2));
            channel = 8'((index * 5 + 1) % 64);
            stamp = FIRST_TIMESTAMP + 48'(index);
            in_order = 1'b1;

            // A zero, a small and an equal timestamp, each logged out of order
            if (index == DISORDER_FIRST) stamp = 48'd0;
            if (index == DISORDER_FIRST + 1) stamp = 48'd7;
            if (index == DISORDER_FIRST + 2) stamp = FIRST_TIMESTAMP + 48'(DISORDER_FIRST - 1);
            if (index >= DISORDER_FIRST && index < DISORDER_FIRST + BAD_WORDS) in_order = 1'b0;

            tick_word[index] = {instrument, channel, payload[31:0], payload[55:32], stamp};
            tick_in_order[index] = in_order;
        end
    endfunction

    // Newest in-order timestamp after the first count ticks
    function automatic logic [47:0] newest_after(int count);
        logic [47:0] newest;
        newest = 48'd0;
        for (int index = 0; index < count; index++)
            if (tick_in_order[index] && timestamp_of(tick_word[index]) > newest) newest = timestamp_of(tick_word[index]);
        return newest;
    endfunction

    function automatic void push_entry(int client, logic [127:0] entry, bit user);
        expected[client].push_back({user, entry});
        pushed[client]++;
    endfunction

    // One replay pass from snapshot entry 0, as the snapshot stands after count ticks
    function automatic int push_pass(int client, int count, logic [47:0] bound);
        int latest [INSTRUMENTS];
        int entries;
        foreach (latest[i]) latest[i] = -1;
        for (int index = 0; index < count; index++)
            if (tick_in_order[index]) latest[instrument_of(tick_word[index])] = index;
        entries = 0;
        for (int instrument = 0; instrument < INSTRUMENTS; instrument++) begin
            if (latest[instrument] < 0) continue;
            if (timestamp_of(tick_word[latest[instrument]]) <= bound) continue;
            push_entry(client, tick_word[latest[instrument]], 1'b1);
            entries++;
        end
        return entries;
    endfunction

    // Client streams, status words and broadcasts on every edge
    always @(posedge clk) begin : monitor
        cycle++;
        if (cycle > WATCHDOG_CYCLES) begin
            error($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
            finish_run();
        end

        check_clients();
        check_status();
        check_broadcasts();
        drive_ingress();
    end

    function automatic void drive_ingress();
        if (in_valid && in_ready === 1'b1) begin
            void'(ingress_words.pop_front());
            ingress_idle = ingress_gaps.pop_front();
        end
        if (ingress_idle > 0) begin
            ingress_idle--;
            in_valid <= 1'b0;
        end else if (ingress_words.size() != 0) begin
            in_valid <= 1'b1;
            in_data <= ingress_words[0];
        end else begin
            in_valid <= 1'b0;
        end
    endfunction

    function automatic void check_clients();
        logic [31:0] next_ready;
        for (int client = 0; client < CLIENTS; client++) begin
            logic [63:0] data;
            bit valid;
            data = cl_tdata[64 * client +: 64];
            valid = cl_tvalid[client] === 1'b1;
            next_ready[client] = received[client] < stall_at[client];
            if (!rst_n) continue;
            if (held[client] && (!valid || data !== held_data[client]))
                error($sformatf("client %0d beat changed before it was taken", client));
            held[client] = valid && cl_tready[client] !== 1'b1;
            held_data[client] = data;
            if (!(valid && cl_tready[client] === 1'b1)) continue;
            if (cl_tlast[client] !== second_beat[client])
                error($sformatf("client %0d tlast %b on beat %0d", client, cl_tlast[client], second_beat[client]));
            if (!second_beat[client]) begin
                low_beat[client] = data;
                low_user[client] = cl_tuser[client] === 1'b1;
                second_beat[client] = 1'b1;
                continue;
            end
            second_beat[client] = 1'b0;
            if (low_user[client] != (cl_tuser[client] === 1'b1))
                error($sformatf("client %0d tuser differs between the beats", client));
            if (expected[client].size() == 0) begin
                error($sformatf("client %0d entry %0d %032h was not expected", client, received[client],
                                {data, low_beat[client]}));
            end else begin
                logic [128:0] entry;
                entry = expected[client].pop_front();
                if ({low_user[client], data, low_beat[client]} !== entry)
                    error($sformatf("client %0d entry %0d is %0b/%032h, expected %0b/%032h", client, received[client],
                                    low_user[client], {data, low_beat[client]}, entry[128], entry[127:0]));
            end
            received[client]++;
            next_ready[client] = received[client] < stall_at[client];
        end
        cl_tready <= next_ready;
    endfunction

    function automatic void check_status();
        if (!(st_valid === 1'b1 && st_ready === 1'b1)) return;
        if (answer_value.size() == 0) begin
            error($sformatf("status word %08h with no packet waiting", st_data));
            return;
        end
        if (answer_checked[0] && st_data !== answer_value[0])
            error($sformatf("%s reads %08h, expected %08h", answer_label[0], st_data, answer_value[0]));
        last_answer = st_data;
        void'(answer_value.pop_front());
        void'(answer_label.pop_front());
        void'(answer_checked.pop_front());
    endfunction

    // Every row gives the next sequence number modulo 2^32, with its tick
    function automatic void check_broadcasts();
        for (int row = 0; row < 4; row++) begin
            logic [31:0] sequence_expected;
            if (dut.row_bc_valid[row] !== 1'b1) continue;
            sequence_expected = FIRST_SEQUENCE + 32'(broadcasts[row]);
            if (dut.row_bc_seq[row] !== sequence_expected)
                error($sformatf("row %0d bc_seq %08h, expected %08h", row, dut.row_bc_seq[row], sequence_expected));
            if (broadcasts[row] >= TOTAL)
                error($sformatf("row %0d broadcast more ticks than were sent", row));
            else if (dut.row_bc_data[row] !== tick_word[broadcasts[row]])
                error($sformatf("row %0d bc_data of tick %0d differs", row, broadcasts[row]));
            broadcasts[row]++;
        end
    endfunction

    // Ingress
    function automatic void send_word(logic [127:0] word, int gap = 0);
        ingress_words.push_back(word);
        ingress_gaps.push_back(gap);
    endfunction

    task automatic wait_ingress();
        while (ingress_words.size() != 0 || in_valid) @(posedge clk);
    endtask

    function automatic logic [127:0] packet(logic [7:0] opcode, logic [7:0] target, logic [7:0] address,
                                            logic [31:0] data);
        return {opcode, 8'h00, 8'hFF, target, address, 56'h0, data};
    endfunction

    function automatic void expect_answer(logic [31:0] value, string label, bit checked = 1'b1);
        answer_value.push_back(value);
        answer_label.push_back(label);
        answer_checked.push_back(checked);
    endfunction

    task automatic expect_register(logic [7:0] target, logic [7:0] address, logic [31:0] value, string label);
        expect_answer(value, label);
        send_word(packet(8'h01, target, address, 32'h0));
    endtask

    task automatic write_register(logic [7:0] target, logic [7:0] address, logic [31:0] data, logic [31:0] previous,
                                  string label);
        expect_answer(previous, label);
        send_word(packet(8'h02, target, address, data));
    endtask

    task automatic read_register(logic [7:0] target, logic [7:0] address, output logic [31:0] value);
        expect_answer(32'h0, "", 1'b0);
        send_word(packet(8'h01, target, address, 32'h0));
        wait_answers();
        value = last_answer;
    endtask

    // Poll STATE until one cursor of every slice is live, because a pass goes on
    // reading the snapshot after its last delivered entry
    task automatic wait_live(int cursor);
        logic [31:0] state;
        for (int attempt = 0; attempt < 40; attempt++) begin
            bit live;
            live = 1'b1;
            for (int slice = 0; slice < SLICES; slice++) begin
                read_register(8'(slice), 8'(8 * cursor + CURSOR_STATE), state);
                if (state != STATE_LIVE) live = 1'b0;
            end
            if (live) return;
            repeat (100) @(posedge clk);
        end
        error($sformatf("cursor %0d of some slice never went live", cursor));
    endtask

    task automatic expect_cursor(int client, int offset, logic [31:0] value, string name);
        expect_register(8'(client / 4), 8'(8 * (client % 4) + offset), value,
                        $sformatf("slice %0d cursor %0d %s", client / 4, client % 4, name));
    endtask

    task automatic wait_answers();
        longint start;
        wait_ingress();
        start = cycle;
        while (answer_value.size() != 0) begin
            @(posedge clk);
            if (cycle - start > 2000) begin
                error($sformatf("%0d status words missing", answer_value.size()));
                finish_run();
            end
        end
    endtask

    // Wait until every client that is taking beats has all its entries
    task automatic wait_delivered();
        longint start;
        bit busy;
        wait_ingress();
        start = cycle;
        do begin
            @(posedge clk);
            busy = 1'b0;
            for (int client = 0; client < CLIENTS; client++)
                if (received[client] < stall_at[client] && expected[client].size() != 0) busy = 1'b1;
            if (cycle - start > 20000) begin
                error("entries still missing");
                finish_run();
            end
        end while (busy);
        repeat (64) @(posedge clk);
    endtask

    // Send one logged tick, then leave a cycle free
    task automatic send_tick(int index);
        for (int client = 0; client < CLIENTS; client++) begin
            if (is_early(client) && index >= PREFETCH && index < LATE_BEHIND) continue;
            if (is_late(client) && index >= LATE_STALL + PREFETCH && index < LATE_BEHIND) continue;
            push_entry(client, tick_word[index], 1'b0);
        end
        send_word(tick_word[index], 1);
    endtask

    // Words that every block counter drops or counts
    task automatic send_bad_words();
        logic [15:0] bad_instrument [BAD_WORDS] = '{16'd512, 16'd600, 16'hFFFF};
        logic [7:0]  bad_channel [BAD_WORDS] = '{8'd64, 8'd200, 8'd254};
        for (int i = 0; i < BAD_WORDS; i++) begin
            send_word({bad_instrument[i], 8'd3, 56'h0, FIRST_TIMESTAMP});
            send_word({16'd1, bad_channel[i], 56'h0, FIRST_TIMESTAMP});
        end
        expect_answer(32'h0, "packet with opcode 0");
        send_word(packet(8'h00, 8'd0, 8'h00, 32'h0));
        expect_answer(32'h0, "read of target 9");
        send_word(packet(8'h01, 8'd9, 8'h00, 32'h0));
        expect_answer(32'h0, "packet with opcode 3");
        send_word(packet(8'h03, TARGET_BLOCK, BLOCK_HEAD, 32'h0));
    endtask

    // Registers preloaded near 2^32
    `define PRELOAD_CURSOR(slice, cursor) \
        dut.u_slice_``slice.u_cursor_``cursor.position = FIRST_SEQUENCE; \
        dut.u_slice_``slice.u_cursor_``cursor.read_position = FIRST_SEQUENCE; \
        dut.u_slice_``slice.u_registers.cursors[cursor].delivered_word = DELIVERED_START; \
        dut.u_slice_``slice.u_registers.cursors[cursor].replay_word = REPLAYS_START;

    `define PRELOAD_SLICE(slice) \
        dut.u_slice_``slice.u_write.head = FIRST_SEQUENCE; \
        dut.u_slice_``slice.u_write.watermark = FIRST_SEQUENCE - 32'(LOG_WINDOW); \
        `PRELOAD_CURSOR(slice, 0) \
        `PRELOAD_CURSOR(slice, 1) \
        `PRELOAD_CURSOR(slice, 2) \
        `PRELOAD_CURSOR(slice, 3)

    task automatic preload();
        wait_ingress();
        @(negedge clk);
        dut.u_sequencer.head = FIRST_SEQUENCE;
        dut.u_sequencer.instrument_errors = ERRORS_START;
        dut.u_sequencer.channel_errors = ERRORS_START;
        dut.u_sequencer.order_errors = ERRORS_START;
        dut.u_sequencer.packet_errors = ERRORS_START;
        `PRELOAD_SLICE(0)
        `PRELOAD_SLICE(1)
        `PRELOAD_SLICE(2)
        `PRELOAD_SLICE(3)
        `PRELOAD_SLICE(4)
        `PRELOAD_SLICE(5)
        `PRELOAD_SLICE(6)
        `PRELOAD_SLICE(7)
        @(posedge clk);
    endtask

    `undef PRELOAD_SLICE
    `undef PRELOAD_CURSOR

    // Read back the preloaded registers
    task automatic check_preload();
        expect_register(TARGET_BLOCK, BLOCK_HEAD, FIRST_SEQUENCE, "block HEAD");
        expect_register(TARGET_BLOCK, BLOCK_INSTRUMENT_ERRORS, ERRORS_START, "INSTRUMENT_ERRORS");
        expect_register(TARGET_BLOCK, BLOCK_CHANNEL_ERRORS, ERRORS_START, "CHANNEL_ERRORS");
        expect_register(TARGET_BLOCK, BLOCK_ORDER_ERRORS, ERRORS_START, "ORDER_ERRORS");
        expect_register(TARGET_BLOCK, BLOCK_PACKET_ERRORS, ERRORS_START, "PACKET_ERRORS");
        for (int slice = 0; slice < SLICES; slice++)
            expect_register(8'(slice), SLICE_HEAD, FIRST_SEQUENCE, $sformatf("slice %0d HEAD", slice));
        for (int client = 0; client < CLIENTS; client++) begin
            expect_cursor(client, CURSOR_DELIVERED, DELIVERED_START, "DELIVERED");
            expect_cursor(client, CURSOR_REPLAYS, REPLAYS_START, "REPLAYS");
            expect_cursor(client, CURSOR_POSITION, FIRST_SEQUENCE, "POSITION");
        end
        wait_answers();
    endtask

    // Cursor states at the edges of the watermark compare
    task automatic checkpoint(int logged);
        wait_ingress();
        repeat (64) @(posedge clk);
        for (int slice = 0; slice < SLICES; slice++) begin
            int early;
            int late;
            early = 4 * slice + EARLY_CURSOR;
            late = 4 * slice + LATE_CURSOR;
            case (logged)
                EARLY_BEHIND - 1: begin
                    expect_cursor(early, CURSOR_STATE, STATE_LIVE, "STATE one tick before the watermark");
                    expect_cursor(early, CURSOR_POSITION, FIRST_SEQUENCE + 32'(PREFETCH), "POSITION when stalled");
                    expect_cursor(early, CURSOR_REPLAYS, REPLAYS_START, "REPLAYS before the pass");
                end
                EARLY_BEHIND: begin
                    expect_cursor(early, CURSOR_STATE, STATE_REPLAY, "STATE at the watermark");
                    expect_cursor(early, CURSOR_POSITION, FIRST_SEQUENCE + 32'(EARLY_BEHIND), "rejoin point");
                    expect_cursor(early, CURSOR_REPLAYS, REPLAYS_START + 32'd1, "REPLAYS after the pass start");
                    expect_cursor(late, CURSOR_STATE, STATE_LIVE, "STATE");
                end
                SEQUENCE_WRAP: begin
                    expect_register(8'(slice), SLICE_HEAD, 32'h0, $sformatf("slice %0d HEAD at the wrap", slice));
                end
                LATE_BEHIND - 1: begin
                    expect_cursor(early, CURSOR_STATE, STATE_REPLAY, "STATE one tick before the rejoin point is behind");
                    expect_cursor(late, CURSOR_STATE, STATE_LIVE, "STATE one tick before the watermark");
                    expect_cursor(late, CURSOR_POSITION, 32'hFFFF_FFFF, "POSITION when stalled");
                end
                LATE_BEHIND: begin
                    expect_cursor(early, CURSOR_STATE, STATE_REPLAY | STATE_BEHIND, "STATE with the rejoin point behind");
                    expect_cursor(late, CURSOR_STATE, STATE_REPLAY, "STATE at the watermark");
                    expect_cursor(late, CURSOR_POSITION, FIRST_SEQUENCE + 32'(LATE_BEHIND), "rejoin point");
                    expect_cursor(late, CURSOR_REPLAYS, REPLAYS_START + 32'd1, "REPLAYS after the pass start");
                end
                default: ;
            endcase
        end
        if (logged == SEQUENCE_WRAP) expect_register(TARGET_BLOCK, BLOCK_HEAD, 32'h0, "block HEAD at the wrap");
        wait_answers();
        progress($sformatf("%0d ticks logged, head %08h, cursor states checked", logged,
                           FIRST_SEQUENCE + 32'(logged)));
    endtask

    // Every register that moved, with the block at rest
    task automatic check_rest();
        logic [31:0] head;
        logic [47:0] newest;
        head = FIRST_SEQUENCE + 32'(TOTAL);
        newest = newest_after(TOTAL);
        expect_register(TARGET_BLOCK, BLOCK_HEAD, head, "block HEAD");
        expect_register(TARGET_BLOCK, BLOCK_INSTRUMENT_ERRORS, ERRORS_START + BAD_WORDS, "INSTRUMENT_ERRORS");
        expect_register(TARGET_BLOCK, BLOCK_CHANNEL_ERRORS, ERRORS_START + BAD_WORDS, "CHANNEL_ERRORS");
        expect_register(TARGET_BLOCK, BLOCK_ORDER_ERRORS, ERRORS_START + BAD_WORDS, "ORDER_ERRORS");
        expect_register(TARGET_BLOCK, BLOCK_PACKET_ERRORS, ERRORS_START + BAD_WORDS, "PACKET_ERRORS");
        for (int slice = 0; slice < SLICES; slice++) begin
            expect_register(8'(slice), SLICE_HEAD, head, $sformatf("slice %0d HEAD", slice));
            expect_register(8'(slice), SLICE_NEWEST_LO, newest[31:0], $sformatf("slice %0d NEWEST_LO", slice));
            expect_register(8'(slice), SLICE_NEWEST_HI, {16'h0, newest[47:32]}, $sformatf("slice %0d NEWEST_HI", slice));
        end
        for (int client = 0; client < CLIENTS; client++) begin
            logic [31:0] passes;
            passes = is_early(client) ? 32'd2 : is_late(client) ? 32'd1 : 32'd0;
            expect_cursor(client, CURSOR_STATE, STATE_LIVE, "STATE");
            expect_cursor(client, CURSOR_DELIVERED, DELIVERED_START + 32'(pushed[client]), "DELIVERED");
            expect_cursor(client, CURSOR_REPLAYS, REPLAYS_START + passes, "REPLAYS");
            expect_cursor(client, CURSOR_POSITION, head, "POSITION");
        end
        wait_answers();
    endtask

    task automatic finish_run();
        for (int client = 0; client < CLIENTS; client++)
            if (expected[client].size() != 0)
                error($sformatf("client %0d is missing %0d entries", client, expected[client].size()));
        for (int row = 0; row < 4; row++)
            if (broadcasts[row] != TOTAL) error($sformatf("row %0d broadcast %0d of %0d ticks", row, broadcasts[row], TOTAL));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        longint start;
        int early_entries;
        int late_entries;

        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ 64'(seed);
        build_ticks();
        foreach (stall_at[client]) stall_at[client] = is_early(client) ? 0 : is_late(client) ? LATE_STALL : TOTAL * 4;

        // Reset and snapshot clear
        progress($sformatf("seed %0d, first sequence number %08h", seed, FIRST_SEQUENCE));
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        start = cycle;
        while (in_ready !== 1'b1) begin
            @(posedge clk);
            if (cycle - start > 1000) begin
                error("in_ready never rose after reset");
                finish_run();
            end
        end

        // Subscribe every client to every channel
        for (int client = 0; client < CLIENTS; client++) begin
            write_register(8'(client / 4), 8'(8 * (client % 4) + CURSOR_SUB_LO), 32'hFFFF_FFFF, 32'h0, "SUB_LO");
            write_register(8'(client / 4), 8'(8 * (client % 4) + CURSOR_SUB_HI), 32'hFFFF_FFFF, 32'h0, "SUB_HI");
        end
        wait_answers();
        repeat (32) @(posedge clk);

        preload();
        check_preload();
        progress("sequence, positions and counters preloaded near 2^32");

        // Ticks across the sequence and timestamp wraps, with the bad words early on
        for (int index = 0; index < LATE_BEHIND; index++) begin
            send_tick(index);
            if (index + 1 == ERRORS_AFTER) send_bad_words();
            if (index + 1 == EARLY_BEHIND - 1 || index + 1 == EARLY_BEHIND || index + 1 == SEQUENCE_WRAP
                || index + 1 == LATE_BEHIND - 1 || index + 1 == LATE_BEHIND)
                checkpoint(index + 1);
        end
        wait_delivered();
        progress("live clients took every tick across the wrap");

        // Early cursors: their buffered entries, a pass, then a second pass because R fell behind
        for (int client = EARLY_CURSOR; client < CLIENTS; client += 4) begin
            early_entries = push_pass(client, LATE_BEHIND, newest_after(PREFETCH));
            early_entries += push_pass(client, LATE_BEHIND, newest_after(EARLY_BEHIND));
            stall_at[client] = TOTAL * 4;
        end
        wait_delivered();
        wait_live(EARLY_CURSOR);
        for (int client = EARLY_CURSOR; client < CLIENTS; client += 4) begin
            expect_cursor(client, CURSOR_REPLAYS, REPLAYS_START + 32'd2, "REPLAYS after two passes");
            expect_cursor(client, CURSOR_POSITION, FIRST_SEQUENCE + 32'(LATE_BEHIND), "POSITION after the rejoin");
        end
        wait_answers();
        progress($sformatf("early cursors replayed %0d snapshot entries in two passes and rejoined", early_entries));

        // Late cursors: their buffered entries and one pass
        for (int client = LATE_CURSOR; client < CLIENTS; client += 4) begin
            late_entries = push_pass(client, LATE_BEHIND, newest_after(LATE_STALL + PREFETCH));
            stall_at[client] = TOTAL * 4;
        end
        wait_delivered();
        wait_live(LATE_CURSOR);
        progress($sformatf("late cursors replayed %0d snapshot entries and rejoined", late_entries));

        // Live ticks to every client after the rejoin
        for (int index = LATE_BEHIND; index < TOTAL; index++) send_tick(index);
        wait_delivered();
        check_rest();
        progress($sformatf("registers at rest checked, head %08h", FIRST_SEQUENCE + 32'(TOTAL)));

        finish_run();
    end

endmodule
