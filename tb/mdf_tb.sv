// Bagheria-MDF block testbench

`timescale 1ns / 1ps

module mdf_tb;

    import mdf_model::*;

    localparam int RESET_CYCLES = 8;
    localparam int CLEAR_LIMIT = SNAPSHOT_CLEAR_CYCLES + 40;
    localparam int LATENCY_LIMIT = 14;
    localparam int SLICE_RESET_EDGES = 5;
    localparam int PREFETCH_DEPTH = 8;

    // The slices leave reset five edges after rst_n rises, write the 256 snapshot rows from that
    // edge on, and the cleared flag then passes three registers on its way to in_ready.
    localparam int READY_RISE_EDGES = SLICE_RESET_EDGES + SNAPSHOT_CLEAR_CYCLES - 1 + 3;

    // Status words held with st_ready low: st_data, the FIFO and answers in flight, the decode stage, the skid buffer
    localparam int STATUS_PACKETS_HELD = 1 + 8 + 1 + 1;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_TOGGLE = 2;
    localparam int READY_RANDOM = 3;
    localparam int READY_PERIODIC = 4;
    localparam int READY_FIRST_BEAT = 5;
    localparam int READY_COUNT = 6;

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
    logic          st_ready = 1'b0;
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

    mdf_scoreboard model;
    mdf_random     rng;
    mdf_random     traffic_rng;

    string  test_name = "workload";
    int     seed = 1;
    longint watchdog_cycles = 400000;
    longint cycle = 0;

    // Reset tracking
    bit     active = 1'b0;
    bit     clearing = 1'b0;
    int     reset_low_edges = 0;
    longint rise_edge = -1;
    int     resets_seen = 0;
    int     reset_hold = 0;
    bit     releasing = 1'b0;
    bit     outputs_idle_seen = 1'b0;
    longint ready_rise_cycle = -1;
    longint first_accept = -1;

    // Words offered in the first edge of a reset, which the block must not take
    bit           offer_at_reset = 1'b0;
    logic [127:0] reset_offer_word = '0;
    int           reset_offers = 0;
    logic [31:0]  reset_offer_tags [$];

    // Port values of the first cycle after rst_n rises and of the first cycle with in_ready high
    bit           first_cycle_ports = 1'b0;
    bit           hold_ingress_in_reset = 1'b0;
    logic [31:0]  release_ready = '0;
    logic [31:0]  open_ready = '0;
    bit           release_status_ready = 1'b0;
    bit           open_status_ready = 1'b0;
    logic [255:0] capture_marker = '0;
    longint       capture_marker_cycle = -1;

    // Ingress driver
    logic [127:0] ingress_words [$];
    int           ingress_gaps [$];
    bit           ingress_quiet [$];
    int           ingress_idle = 0;
    bit           presented_quiet = 1'b0;
    bit           drop_presented = 1'b0;
    longint       last_tick_accept = 0;
    longint       ticks_accepted = 0;
    longint       ready_low_free = 0;

    // Ready drivers
    int     ready_mode [32];
    int     ready_percent [32];
    int     ready_period [32];
    int     ready_high_cycles [32];
    int     ready_count [32];
    int     status_mode = READY_HIGH;
    int     status_percent = 50;

    // Client monitors
    bit           beat_second [32];
    logic [63:0]  beat_low [32];
    bit           beat_user [32];
    longint       first_beat_cycle [32];
    bit           held_valid [32];
    logic [63:0]  held_data [32];
    bit           held_last [32];
    bit           held_user [32];
    bit           held_status = 1'b0;
    logic [31:0]  held_status_data = '0;
    longint       last_beat_cycle = 0;
    longint       beats_taken = 0;
    longint       replay_beats = 0;

    // Latency probe
    bit     probe_armed = 1'b0;
    longint probe_accept = 0;
    longint first_valid [32];

    // Throughput of cursors that have entries waiting
    bit     measure_on = 1'b0;
    bit     measured [32];
    int     latency_edges = 10;
    longint available [32][$];
    longint last_complete [32];
    longint cost_cycles [32];
    longint cost_entries [32];
    longint cost_log_entries [32];
    int     last_seq [32];

    // Entries of one client, by sequence number
    int     watch_client = -1;
    int     watched [$];

    // Replay runs seen at each client
    bit     replay_open [32];
    int     replay_first [32];
    int     replay_last [32];
    int     replay_entries [32];
    bit     pass_order_checked = 1'b0;
    logic [31:0] replays_before [32];

    // Status back-pressure
    bit     watch_ready_fall = 1'b0;
    longint ready_fall_packets = -1;
    longint last_packet_accept = -1;

    // Capture bus history, as sampled
    logic [255:0] capture_history [5];
    int           capture_samples = 0;

    logic [47:0]  timestamp = 48'd1000;
    logic [31:0]  tag = 32'd0;

    // Reporting
    function automatic void fail(string message);
        model.error(message);
    endfunction

    function automatic void progress(string message);
        $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    function automatic void initialise();
        model = new();
        foreach (ready_mode[c]) begin
            ready_mode[c] = READY_HIGH;
            ready_percent[c] = 100;
            ready_period[c] = 2;
            ready_high_cycles[c] = 1;
            ready_count[c] = 0;
            beat_second[c] = 1'b0;
            first_beat_cycle[c] = 0;
            beat_low[c] = '0;
            beat_user[c] = 1'b0;
            held_valid[c] = 1'b0;
            held_data[c] = '0;
            held_last[c] = 1'b0;
            held_user[c] = 1'b0;
            first_valid[c] = 0;
            measured[c] = 1'b0;
            last_complete[c] = 0;
            cost_cycles[c] = 0;
            cost_entries[c] = 0;
            cost_log_entries[c] = 0;
            last_seq[c] = 0;
        end
        foreach (capture_history[i]) capture_history[i] = '0;
    endfunction

    // Sample every port, check it and drive the next inputs
    always @(posedge clk) begin : monitor
        cycle = cycle + 1;
        model.cycle = cycle;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
            finish_run();
        end

        check_capture();
        if (clearing) check_reset_outputs();
        if (active) begin
            check_ingress();
            check_status();
        end
        check_clients();
        track_reset();

        drive_reset();
        drive_ingress();
        drive_ready();
        drive_capture();
    end

    // Hold rst_n low for exactly the requested number of edges
    function automatic void drive_reset();
        releasing = reset_hold == 0 && rst_n === 1'b0;
        if (reset_hold > 0) begin
            rst_n <= 1'b0;
            reset_hold--;
        end else begin
            rst_n <= 1'b1;
        end
    endfunction

    // Capture bus: not reset, four cycles on both halves
    function automatic void check_capture();
        for (int i = 4; i > 0; i--) capture_history[i] = capture_history[i - 1];
        capture_history[0] = cap_in;
        capture_samples++;
        if (capture_marker_cycle >= 0 && cycle == capture_marker_cycle + 5) begin
            if (cap_out !== capture_marker)
                fail($sformatf("cap_out %064h four cycles after the first cycle out of reset, expected %064h",
                               cap_out, capture_marker));
            else
                progress("capture word of the first cycle out of reset left four cycles later");
        end
        if (capture_samples > 5 && cap_out !== capture_history[4]) begin
            if (cap_out[127:0] !== capture_history[4][127:0])
                fail($sformatf("cap_out west %032h, expected cap_in of four cycles before %032h",
                               cap_out[127:0], capture_history[4][127:0]));
            if (cap_out[255:128] !== capture_history[4][255:128])
                fail($sformatf("cap_out east %032h, expected cap_in of four cycles before %032h",
                               cap_out[255:128], capture_history[4][255:128]));
        end
    endfunction

    function automatic void drive_capture();
        if (first_cycle_ports && releasing) begin
            cap_in <= capture_marker;
            capture_marker_cycle = cycle;
            return;
        end
        cap_in <= {traffic_rng.word64(), traffic_rng.word64(), traffic_rng.word64(), traffic_rng.word64()};
    endfunction

    // The edge that drives the first cycle in which in_ready is high after a reset
    function automatic bit opening();
        return clearing && rise_edge >= 0 && cycle == rise_edge + longint'(READY_RISE_EDGES);
    endfunction

    // No port moves while the block is in reset or clearing its snapshot
    function automatic void check_reset_outputs();
        if (reset_low_edges == 0) return;
        if (!outputs_idle_seen && cl_tvalid === '0 && st_valid === 1'b0 && in_ready === 1'b0) begin
            outputs_idle_seen = 1'b1;
            progress($sformatf("outputs idle %0d cycles into reset", reset_low_edges));
        end
        if (st_valid !== 1'b0) fail("st_valid high during reset or the snapshot clear");
        if (rise_edge < 0 && in_ready !== 1'b0) fail("in_ready high while rst_n is low");
        if ((reset_low_edges > SLICE_RESET_EDGES || rise_edge >= 0) && cl_tvalid !== '0)
            fail($sformatf("cl_tvalid %08h %0d edges into reset or in the snapshot clear", cl_tvalid, reset_low_edges));
        if (rise_edge >= 0 && in_ready === 1'b1) begin
            longint clear_cycles;
            clear_cycles = cycle - 1 - rise_edge;
            if (clear_cycles != longint'(READY_RISE_EDGES))
                fail($sformatf("in_ready rose %0d cycles after rst_n, expected %0d", clear_cycles, READY_RISE_EDGES));
            progress($sformatf("in_ready rose %0d cycles after rst_n%s", clear_cycles,
                               in_valid ? ", with a word waiting" : ""));
            ready_rise_cycle = cycle;
            clearing = 1'b0;
            active = 1'b1;
        end else if (rise_edge >= 0 && cycle - rise_edge > longint'(CLEAR_LIMIT) + 2 && !active) begin
            fail("in_ready never rose after reset");
            finish_run();
        end
    endfunction

    function automatic void track_reset();
        if (rst_n === 1'b0) begin
            if (!clearing) begin
                resets_seen++;
                model.reset();
                foreach (beat_second[c]) begin
                    beat_second[c] = 1'b0;
                    held_valid[c] = 1'b0;
                    available[c].delete();
                    last_complete[c] = 0;
                end
                held_status = 1'b0;
                ready_fall_packets = -1;
                first_accept = -1;
            end
            if (!clearing) outputs_idle_seen = 1'b0;
            clearing = 1'b1;
            active = 1'b0;
            reset_low_edges++;
            rise_edge = -1;
        end else if (clearing && rise_edge < 0 && reset_low_edges > 0) begin
            if (reset_low_edges < RESET_CYCLES) fail($sformatf("bench held reset for only %0d cycles", reset_low_edges));
            rise_edge = cycle;
        end
        if (rst_n === 1'b1 && !clearing) reset_low_edges = 0;
    endfunction

    // Ingress: every accepted word goes to the model in order
    function automatic void check_ingress();
        word_kind_e kind;
        if (in_valid && in_ready === 1'b1 && rst_n === 1'b0) begin
            // The block drops a word offered at the first edge that samples rst_n low
            reset_offers++;
            if (channel_of(in_data) != 255) reset_offer_tags.push_back(tag_of(in_data));
            progress($sformatf("word %032h offered at the first edge of reset", in_data));
        end else if (in_valid && in_ready === 1'b1) begin
            model.quiescent = presented_quiet;
            if (first_accept < 0) first_accept = cycle;
            kind = model.accept(in_data);
            if (kind == WORD_CONFIG) last_packet_accept = cycle;
            if (kind != WORD_CONFIG && kind != WORD_CHANNEL_ERROR && kind != WORD_INSTRUMENT_ERROR) begin
                last_tick_accept = cycle;
                ticks_accepted++;
                if (measure_on) note_available(in_data);
            end
        end
        if (in_ready !== 1'b1 && watch_ready_fall && ready_fall_packets < 0)
            ready_fall_packets = model.packets_accepted;
        // Ticks alone never lower in_ready, nor do eight status words with no packet waiting
        if (model.pending_status() <= 8) ready_low_free++;
        else ready_low_free = 0;
        if (in_ready !== 1'b1 && ready_low_free > 4)
            fail($sformatf("in_ready low with %0d status words owed and no packet waiting", model.pending_status()));
    endfunction

    function automatic void note_available(logic [127:0] word);
        for (int c = 0; c < NUM_CLIENTS; c++)
            if (measured[c] && model.clients[c].mask_sure[channel_of(word)])
                available[c].push_back(cycle + longint'(latency_edges) + 1);
    endfunction

    // Status stream
    function automatic void check_status();
        if (held_status && (st_valid !== 1'b1 || st_data !== held_status_data))
            fail($sformatf("status word %08h changed to %08h before it was taken", held_status_data, st_data));
        held_status = st_valid === 1'b1 && st_ready !== 1'b1;
        held_status_data = st_data;
        if (st_valid === 1'b1 && model.pending_status() == 0)
            fail($sformatf("status word %08h offered with no packet waiting for one", st_data));
        if (st_valid === 1'b1 && st_ready === 1'b1) model.status(st_data);
    endfunction

    // Client streams: beat layout, hold while stalled, and the entry to the model
    function automatic void check_clients();
        logic [63:0] data;
        bit valid;
        bit last;
        bit user;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            data = cl_tdata[64 * c +: 64];
            valid = cl_tvalid[c] === 1'b1;
            last = cl_tlast[c] === 1'b1;
            user = cl_tuser[c] === 1'b1;
            if (probe_armed && valid && first_valid[c] == 0) first_valid[c] = cycle;
            if (!active) begin
                // The slices run on for SLICE_RESET_EDGES edges into a reset, so a held beat stays until then
                if (clearing && rise_edge < 0 && reset_low_edges > 0 && reset_low_edges <= SLICE_RESET_EDGES) begin
                    if (held_valid[c] && (!valid || data !== held_data[c] || last != held_last[c]))
                        fail($sformatf("client %0d dropped a held beat %0d edges into reset, before the slices see it",
                                       c, reset_low_edges));
                    held_valid[c] = valid && cl_tready[c] !== 1'b1;
                    held_data[c] = data;
                    held_last[c] = last;
                end else begin
                    held_valid[c] = 1'b0;
                end
                beat_second[c] = 1'b0;
                continue;
            end
            if (held_valid[c] && (!valid || data !== held_data[c] || last != held_last[c] || user != held_user[c]))
                fail($sformatf("client %0d beat changed before it was taken", c));
            held_valid[c] = valid && cl_tready[c] !== 1'b1;
            held_data[c] = data;
            held_last[c] = last;
            held_user[c] = user;
            if (!(valid && cl_tready[c] === 1'b1)) continue;
            last_beat_cycle = cycle;
            beats_taken++;
            if (!beat_second[c]) begin
                if (last) fail($sformatf("client %0d first beat with tlast set", c));
                beat_low[c] = data;
                beat_user[c] = user;
                first_beat_cycle[c] = cycle;
                beat_second[c] = 1'b1;
            end else begin
                if (!last) fail($sformatf("client %0d second beat without tlast", c));
                if (user != beat_user[c]) fail($sformatf("client %0d tuser differs between the beats of one entry", c));
                if (user) replay_beats += 2;
                if (offered_at_reset(tag_of({data, beat_low[c]})))
                    fail($sformatf("client %0d received the tick offered at the first edge of reset", c));
                model.client_entry(c, {data, beat_low[c]}, user, first_beat_cycle[c]);
                note_replay(c, {data, beat_low[c]}, user);
                if (measure_on && measured[c] && !user) note_complete(c, {data, beat_low[c]});
                if (c == watch_client && model.tag_to_sequence.exists(tag_of({data, beat_low[c]})))
                    watched.push_back(model.tag_to_sequence[tag_of({data, beat_low[c]})]);
                beat_second[c] = 1'b0;
            end
        end
    endfunction

    function automatic bit offered_at_reset(logic [31:0] entry_tag);
        foreach (reset_offer_tags[i]) if (reset_offer_tags[i] == entry_tag) return 1'b1;
        return 1'b0;
    endfunction

    // Follow each replay run, and its entry order where every snapshot entry is due
    function automatic void note_replay(int client, logic [127:0] entry, bit user);
        int instrument;
        instrument = instrument_of(entry);
        if (!user) begin
            replay_open[client] = 1'b0;
            return;
        end
        if (!replay_open[client]) begin
            replay_open[client] = 1'b1;
            replay_first[client] = instrument;
        end else if (pass_order_checked && instrument != (replay_last[client] + 1) % NUM_INSTRUMENTS) begin
            fail($sformatf("client %0d replayed instrument %0d after %0d, expected the next entry",
                           client, instrument, replay_last[client]));
        end
        replay_last[client] = instrument;
        replay_entries[client]++;
    endfunction

    function automatic void clear_replay_notes();
        foreach (replay_open[c]) begin
            replay_open[c] = 1'b0;
            replay_first[c] = -1;
            replay_last[c] = -1;
            replay_entries[c] = 0;
        end
    endfunction

    // Count an entry only when it was waiting before the one ahead of it finished
    function automatic void note_complete(int client, logic [127:0] entry);
        longint ready_at;
        int seq;
        if (available[client].size() == 0 || !model.tag_to_sequence.exists(tag_of(entry))) return;
        ready_at = available[client].pop_front();
        seq = model.tag_to_sequence[tag_of(entry)];
        if (last_complete[client] > 0 && ready_at <= last_complete[client] + 1) begin
            cost_cycles[client] += cycle - last_complete[client];
            cost_entries[client]++;
            cost_log_entries[client] += longint'(seq) - longint'(last_seq[client]);
        end
        last_complete[client] = cycle;
        last_seq[client] = seq;
    endfunction

    function automatic void drive_ingress();
        if (offer_at_reset && reset_hold > 0 && rst_n === 1'b1) begin
            in_data <= reset_offer_word;
            in_valid <= 1'b1;
            offer_at_reset = 1'b0;
            drop_presented = 1'b1;
            return;
        end
        if (hold_ingress_in_reset && (rst_n === 1'b0 || clearing) && !opening()) begin
            in_valid <= 1'b0;
            return;
        end
        if (drop_presented) begin
            in_valid <= 1'b0;
            drop_presented = 1'b0;
            return;
        end
        if (in_valid && in_ready !== 1'b1) return;
        if (ingress_words.size() == 0) begin
            in_valid <= 1'b0;
        end else if (ingress_idle < ingress_gaps[0]) begin
            ingress_idle++;
            in_valid <= 1'b0;
        end else begin
            in_data <= ingress_words.pop_front();
            presented_quiet = ingress_quiet.pop_front();
            void'(ingress_gaps.pop_front());
            ingress_idle = 0;
            in_valid <= 1'b1;
        end
    endfunction

    function automatic void drive_ready();
        logic [31:0] next_ready;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            case (ready_mode[c])
                READY_LOW: next_ready[c] = 1'b0;
                READY_TOGGLE: next_ready[c] = ~cl_tready[c];
                READY_RANDOM: next_ready[c] = traffic_rng.chance(ready_percent[c]);
                READY_PERIODIC: next_ready[c] = (cycle % longint'(ready_period[c])) < longint'(ready_high_cycles[c]);
                READY_FIRST_BEAT: next_ready[c] = !beat_second[c];
                READY_COUNT: next_ready[c] = replay_entries[c] < ready_count[c];
                default: next_ready[c] = 1'b1;
            endcase
        end
        if (first_cycle_ports && (releasing || opening())) begin
            cl_tready <= releasing ? release_ready : open_ready;
            st_ready <= releasing ? release_status_ready : open_status_ready;
            return;
        end
        cl_tready <= next_ready;
        case (status_mode)
            READY_LOW: st_ready <= 1'b0;
            READY_TOGGLE: st_ready <= ~st_ready;
            READY_RANDOM: st_ready <= traffic_rng.chance(status_percent);
            default: st_ready <= 1'b1;
        endcase
    endfunction

    // Run helpers
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit ingress_busy();
        return ingress_words.size() != 0 || in_valid;
    endfunction

    function automatic void push_word(logic [127:0] word, int gap, bit quiet);
        ingress_words.push_back(word);
        ingress_gaps.push_back(gap);
        ingress_quiet.push_back(quiet);
    endfunction

    function automatic logic [127:0] tick_at(int instrument, int channel, logic [47:0] stamp);
        logic [31:0] size;
        size = rng.word32();
        tag = tag + 1;
        return make_tick(instrument, channel, tag, size[23:0], stamp);
    endfunction

    // In-order tick with the next timestamp
    function automatic void send_tick(int instrument, int channel, int gap);
        timestamp = timestamp + 48'(1 + rng.below(3));
        push_word(tick_at(instrument, channel, timestamp), gap, 1'b0);
    endfunction

    function automatic void send_stamped(int instrument, int channel, logic [47:0] stamp, int gap);
        push_word(tick_at(instrument, channel, stamp), gap, 1'b0);
    endfunction

    function automatic int channel_for(int instrument);
        return (instrument * 5 + 3) % NUM_CHANNELS;
    endfunction

    function automatic void send_access(logic [7:0] opcode, int target, int address, logic [31:0] data,
                                        int gap, bit quiet);
        push_word(make_packet(opcode, 8'(target), 8'(address), data, rng.word64()), gap, quiet);
    endfunction

    function automatic void send_read(int target, int address, int gap);
        send_access(OPCODE_READ, target, address, '0, gap, 1'b0);
    endfunction

    function automatic void send_write(int target, int address, logic [31:0] data, int gap);
        send_access(OPCODE_WRITE, target, address, data, gap, 1'b0);
    endfunction

    function automatic void write_mask(int client, logic [63:0] mask);
        send_write(client / 4, 8 * (client % 4) + CURSOR_SUB_LO, mask[31:0], 0);
        send_write(client / 4, 8 * (client % 4) + CURSOR_SUB_HI, mask[63:32], 0);
    endfunction

    function automatic void set_ready(int client, int mode);
        ready_mode[client] = mode;
    endfunction

    function automatic void set_ready_all(int mode);
        foreach (ready_mode[c]) ready_mode[c] = mode;
    endfunction

    // Wait until the ingress is empty and every status word is in
    task automatic wait_answers();
        longint start;
        start = cycle;
        while (ingress_busy() || model.pending_status() != 0 || !active) begin
            @(posedge clk);
            if (cycle - start > 50000) begin
                fail($sformatf("%0d status words still missing", model.pending_status()));
                finish_run();
            end
        end
    endtask

    task automatic read_register(int target, int address, output logic [31:0] value);
        send_read(target, address, 0);
        wait_answers();
        value = model.last_status;
    endtask

    // Wait until no client has taken a beat for the given number of cycles
    task automatic wait_quiet(int quiet_cycles);
        longint start;
        start = cycle;
        while (ingress_busy() || cycle - last_beat_cycle < longint'(quiet_cycles)) begin
            @(posedge clk);
            if (cycle - start > 100000) begin
                fail("clients never went quiet");
                finish_run();
            end
        end
    endtask

    function automatic void send_all_reads(bit quiet);
        for (int address = 0; address <= 4; address++) send_access(OPCODE_READ, TARGET_BLOCK, address, '0, 0, quiet);
        for (int target = 0; target < NUM_SLICES; target++) begin
            for (int cursor = 0; cursor < 4; cursor++)
                for (int offset = 0; offset <= CURSOR_POSITION; offset++)
                    send_access(OPCODE_READ, target, 8 * cursor + offset, '0, 0, quiet);
            for (int address = 32'h20; address <= 32'h22; address++)
                send_access(OPCODE_READ, target, address, '0, 0, quiet);
        end
    endfunction

    // Drain every client, then read every register at rest and account for every entry
    task automatic settle();
        int saved_ready [32];
        int saved_status;
        bit busy;
        logic [31:0] state;
        saved_ready = ready_mode;
        saved_status = status_mode;
        set_ready_all(READY_HIGH);
        status_mode = READY_HIGH;
        wait_answers();
        wait_quiet(64);
        busy = 1'b1;
        for (int attempt = 0; attempt < 80 && busy; attempt++) begin
            busy = 1'b0;
            for (int c = 0; c < NUM_CLIENTS; c++)
                if (model.enable[c]) send_read(c / 4, 8 * (c % 4) + CURSOR_STATE, 0);
            wait_answers();
            for (int c = 0; c < NUM_CLIENTS; c++) begin
                state = model.last_read[c][CURSOR_STATE];
                if (model.enable[c] && (state[1:0] != STATE_LIVE || state[4])) busy = 1'b1;
            end
            if (busy) begin
                wait_cycles(200);
                wait_quiet(64);
            end
        end
        if (busy) fail("a client stayed behind or in replay with the block idle");
        send_all_reads(1'b1);
        wait_answers();
        model.settle();
        ready_mode = saved_ready;
        status_mode = saved_status;
    endtask

    // Reset for the given length, with every register read queued from the first cycle after it
    task automatic start_reset(int length, bit offering, logic [127:0] offer);
        ingress_words.delete();
        ingress_gaps.delete();
        ingress_quiet.delete();
        if (offering) begin
            reset_offer_word = offer;
            offer_at_reset = 1'b1;
            reset_offers = 0;
        end else begin
            drop_presented = 1'b1;
        end
        reset_hold = length;
        send_all_reads(1'b1);
        while (reset_hold > 0) @(posedge clk);
    endtask

    // The reads queued at reset wait at the ingress, so the first is taken in the first cycle with in_ready high
    task automatic finish_reset();
        wait_answers();
        if (first_accept != ready_rise_cycle)
            fail($sformatf("first word after reset taken at cycle %0d, in_ready rose at %0d", first_accept, ready_rise_cycle));
        model.settle();
        progress("registers read their reset values after the snapshot clear");
    endtask

    task automatic check_offer_dropped();
        if (reset_offers != 1)
            fail($sformatf("%0d words offered with in_ready high at the first edge of reset, expected one", reset_offers));
    endtask

    task automatic apply_reset(int length);
        start_reset(length, 1'b0, '0);
        finish_reset();
    endtask

    function automatic logic [63:0] random_mask(int percent);
        logic [63:0] mask;
        for (int channel = 0; channel < NUM_CHANNELS; channel++) mask[channel] = rng.chance(percent);
        return mask;
    endfunction

    // Tick with a random instrument on its own channel
    function automatic void send_random_tick(int gap);
        int instrument;
        instrument = rng.below(NUM_INSTRUMENTS);
        send_tick(instrument, channel_for(instrument), gap);
    endfunction

    task automatic wait_ingress();
        while (ingress_busy()) @(posedge clk);
    endtask

    // Latency of one tick to every caught-up client
    task automatic probe_latency(bit packet_behind, output int worst);
        int best;
        for (int c = 0; c < NUM_CLIENTS; c++) first_valid[c] = 0;
        wait_cycles(40);
        probe_armed = 1'b1;
        send_tick(rng.below(NUM_INSTRUMENTS), 1, 0);
        if (packet_behind) send_read(rng.below(NUM_SLICES), 8 * rng.below(4) + CURSOR_SUB_LO, 0);
        wait_ingress();
        probe_accept = last_tick_accept;
        wait_cycles(60);
        probe_armed = 1'b0;
        worst = 0;
        best = 1000;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            int latency;
            if (!model.clients[c].mask_sure[1]) continue;
            if (first_valid[c] == 0) begin
                fail($sformatf("client %0d got no beat within 60 cycles of a tick", c));
                continue;
            end
            latency = int'(first_valid[c] - 1 - probe_accept);
            if (latency > worst) worst = latency;
            if (latency < best) best = latency;
        end
        progress($sformatf("tick latency %0d to %0d cycles", best, worst));
    endtask

    // Workload: sustained load at one tick every two cycles with bursts at one a cycle
    task automatic test_workload();
        int ticks;
        int sent;
        int burst;
        int probe;
        longint start;
        real worst;
        real worst_filtered;
        int worst_client;

        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, 64'h2);
        settle();
        probe_latency(1'b0, probe);
        latency_edges = probe;

        // Cursors 0 and 1 take every channel, cursor 2 three in four, cursor 3 half behind a slower MAC
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            case (c % 4)
                0, 1: write_mask(c, 64'hFFFF_FFFF_FFFF_FFFF);
                2: write_mask(c, random_mask(75) | 64'h2);
                default: write_mask(c, random_mask(50) | 64'h2);
            endcase
            model.clients[c].no_replay_expected = 1'b1;
            measured[c] = c % 4 != 3;
            if (c % 4 == 3) begin
                ready_mode[c] = c % 8 == 3 ? READY_RANDOM : READY_PERIODIC;
                ready_percent[c] = 92;
                ready_period[c] = 48;
                ready_high_cycles[c] = 44;
            end
        end
        settle();

        if (!$value$plusargs("ticks=%d", ticks)) ticks = 14000;
        progress($sformatf("sending %0d ticks at one every two cycles", ticks));
        measure_on = 1'b1;
        start = cycle;
        sent = 0;
        while (sent < ticks) begin
            burst = 8 + rng.below(56);
            for (int i = 0; i < burst; i++) send_random_tick(0);
            for (int i = 0; i < burst; i++) send_random_tick(i == 0 ? 1 + rng.below(2) : 1 + 2 * rng.below(2));
            sent += 2 * burst;
            if (rng.chance(20)) send_read(rng.below(NUM_SLICES), 8 * rng.below(4) + CURSOR_DELIVERED, 0);
            while (ingress_words.size() > 64) @(posedge clk);
            if (sent % 4000 < 2 * burst) progress($sformatf("%0d ticks sent", sent));
        end
        wait_ingress();
        progress($sformatf("%0d ticks in %0d cycles, %0d beats taken", sent, cycle - start, beats_taken));
        wait_quiet(64);
        measure_on = 1'b0;
        $display("FIGURE cycles %0d", cycle - start);

        // Cycles per delivered entry where every entry is delivered, per log entry where some are filtered
        worst = 0.0;
        worst_client = -1;
        worst_filtered = 0.0;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            real ratio;
            if (!measured[c] || cost_entries[c] < 200) continue;
            if (c % 4 == 2) begin
                ratio = real'(cost_cycles[c]) / real'(cost_log_entries[c]);
                if (ratio > worst_filtered) worst_filtered = ratio;
                if (ratio > 2.0)
                    fail($sformatf("client %0d read the log at %0.3f cycles an entry under full write load", c, ratio));
                continue;
            end
            ratio = real'(cost_cycles[c]) / real'(cost_entries[c]);
            if (ratio > worst) begin
                worst = ratio;
                worst_client = c;
            end
        end
        if (worst_client < 0) fail("no client had enough waiting entries to measure");
        else progress($sformatf("worst cursor %0d: %0d cycles for %0d waiting entries", worst_client,
                                cost_cycles[worst_client], cost_entries[worst_client]));
        progress($sformatf("cursors with filtered channels: worst %0.3f cycles per log entry read", worst_filtered));
        $display("FIGURE cursor_cycles_per_entry %0.3f", worst);
        settle();

        // Replays, enables and wide timestamps after the measured load
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            model.clients[c].no_replay_expected = 1'b0;
            measured[c] = 1'b0;
        end
        set_ready_all(READY_HIGH);
        replay_every_slice();
        cursor_controls();
        wide_timestamps();
        test_registers();
    endtask

    function automatic int release_order(int slice, int turn);
        int first;
        first = slice % 4;
        if (turn == 0) return first;
        return slice < 4 ? (first + turn) % 4 : (first + 4 - turn) % 4;
    endfunction

    task automatic flood_instruments(int count, int first_instrument, int instruments, int gap);
        for (int i = 0; i < count; i++) begin
            int instrument;
            instrument = first_instrument + i % instruments;
            send_tick(instrument, channel_for(instrument), gap);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        wait_ingress();
    endtask

    function automatic void note_replays_before();
        foreach (replays_before[c]) replays_before[c] = model.last_read[c][CURSOR_REPLAYS];
    endfunction

    // REPLAYS as read at rest by the last settle
    function automatic void check_passes_added(int client, int passes);
        logic [31:0] replays;
        replays = model.last_read[client][CURSOR_REPLAYS];
        if (replays != replays_before[client] + 32'(passes))
            fail($sformatf("client %0d REPLAYS went from %0d to %0d, expected %0d more", client,
                           replays_before[client], replays, passes));
    endfunction

    // A pass that starts while others replay begins at the current entry of one of them
    function automatic int joined_pass(int client, int slice, int turn, int held_last [NUM_SLICES][4]);
        int distance;
        if (replay_entries[client] == 0) begin
            fail($sformatf("client %0d replayed nothing within its release", client));
            return -1;
        end
        for (int earlier = 0; earlier < turn; earlier++) begin
            distance = (replay_first[client] - held_last[slice][earlier] + NUM_INSTRUMENTS) % NUM_INSTRUMENTS;
            if (distance >= 1 && distance <= 12) return 4 * slice + release_order(slice, earlier);
        end
        fail($sformatf("client %0d began its pass at entry %0d, at no current entry of the passes already running",
                       client, replay_first[client]));
        return -1;
    endfunction

    // Ticks stamped well below the newest in-order timestamp
    task automatic send_out_of_order(int count);
        for (int i = 0; i < count; i++) begin
            send_stamped(i % NUM_INSTRUMENTS, channel_for(i % NUM_INSTRUMENTS), timestamp - 48'(600 + rng.below(300)), 0);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        wait_ingress();
    endtask

    // Every cursor replays three times, started one after another in each slice
    task automatic replay_every_slice();
        int held_last [NUM_SLICES][4];
        int client;
        int joined;
        int joined_later;
        int role;

        progress("replays in every slice, cursors released one at a time");
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, '1);
        settle();
        note_replays_before();
        // End on out-of-order ticks, so that the pass starts after the last in-order one and the rejoin cannot raise the bound
        set_ready_all(READY_LOW);
        flood_instruments(600, 0, NUM_INSTRUMENTS, 0);
        send_out_of_order(500);
        wait_cycles(20);
        clear_replay_notes();
        pass_order_checked = 1'b1;

        // Release the cursors of each slice in turn, holding each after a while
        joined_later = 0;
        for (int turn = 0; turn < 4; turn++) begin
            for (int slice = 0; slice < NUM_SLICES; slice++) set_ready(4 * slice + release_order(slice, turn), READY_HIGH);
            wait_cycles(turn == 0 ? 120 : turn == 1 ? 300 : 200);
            for (int slice = 0; slice < NUM_SLICES; slice++) set_ready(4 * slice + release_order(slice, turn), READY_LOW);
            wait_cycles(4);
            for (int slice = 0; slice < NUM_SLICES; slice++) begin
                client = 4 * slice + release_order(slice, turn);
                if (turn == 0) begin
                    if (replay_entries[client] == 0) fail($sformatf("client %0d replayed nothing within its release", client));
                end else begin
                    joined = joined_pass(client, slice, turn, held_last);
                    if (joined >= 0 && joined != 4 * slice + release_order(slice, 0)) begin
                        joined_later++;
                        progress($sformatf("client %0d joined the pass of client %0d at entry %0d, not the earliest of client %0d",
                                           client, joined, replay_first[client], 4 * slice + release_order(slice, 0)));
                    end
                end
                held_last[slice][turn] = replay_last[client];
            end
        end
        progress($sformatf("slice 0 passes began at entries %0d, %0d, %0d and %0d, %0d of 24 joined a later pass",
                           replay_first[0], replay_first[1], replay_first[2], replay_first[3], joined_later));
        set_ready_all(READY_HIGH);
        settle();
        pass_order_checked = 1'b0;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            if (replay_entries[c] != NUM_INSTRUMENTS)
                fail($sformatf("client %0d replayed %0d entries with every instrument newer than its bound", c, replay_entries[c]));
            check_passes_added(c, 1);
        end

        // A second pass with only out-of-order ticks since the first has nothing above its bound
        progress("second pass with only out-of-order ticks logged since the first");
        note_replays_before();
        set_ready_all(READY_LOW);
        send_out_of_order(1100);
        wait_cycles(20);
        clear_replay_notes();
        set_ready_all(READY_HIGH);
        settle();
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            if (replay_entries[c] != 0)
                fail($sformatf("client %0d replayed %0d entries with no in-order tick since its last pass", c, replay_entries[c]));
            check_passes_added(c, 1);
        end

        // Third pass under load, with entries just above the bound and an enable cleared in the pass
        progress("third pass under load with slow clients and enables cleared");
        // Start the stamps at a multiple of 32, so that entries just above the bound differ from it in bit 4
        set_ready_all(READY_LOW);
        timestamp = ((timestamp >> 5) + 48'd1) << 5;
        for (int i = 0; i < 12; i++)
            send_stamped(NUM_INSTRUMENTS - 12 + i, channel_for(NUM_INSTRUMENTS - 12 + i), timestamp + 48'(i < 8 ? 2 * i + 1 : 8 + i), 0);
        timestamp = timestamp + 48'd19;
        flood_instruments(1100, 0, NUM_INSTRUMENTS - 12, 0);
        wait_cycles(20);
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            role = (c % 4 + c / 4) % 4;
            ready_mode[c] = role == 1 ? READY_RANDOM : role == 2 ? READY_PERIODIC : READY_HIGH;
            ready_percent[c] = 60;
            ready_period[c] = 3;
            ready_high_cycles[c] = 1;
        end
        for (int i = 0; i < 1400; i++) begin
            int instrument;
            instrument = rng.below(NUM_INSTRUMENTS - 12);
            send_tick(instrument, channel_for(instrument), 1);
            if (i == 150)
                for (int c = 0; c < NUM_CLIENTS; c++)
                    if ((c % 4 + c / 4) % 4 == 3) send_write(c / 4, 8 * (c % 4) + CURSOR_CONTROL, 32'h0, 0);
            if (ingress_words.size() > 64) wait_cycles(32);
        end
        wait_ingress();
        set_ready_all(READY_HIGH);
        settle();
        for (int c = 0; c < NUM_CLIENTS; c++)
            if ((c % 4 + c / 4) % 4 == 3) send_write(c / 4, 8 * (c % 4) + CURSOR_CONTROL, 32'h1, 0);
        for (int i = 0; i < 300; i++) send_random_tick(rng.below(2));
        settle();
    endtask

    // Enables cleared under load, written with their own value, and set under load
    task automatic cursor_controls();
        int disabled [$];
        int client;
        logic [31:0] position;

        for (int round = 0; round < 3; round++) begin
            progress($sformatf("enables and masks written under load, round %0d", round));
            for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, '1);
            settle();
            disabled.delete();
            for (int c = 0; c < NUM_CLIENTS; c++) begin
                if ((c % 4 + c / 4 + round) % 2 == 0) begin
                    disabled.push_back(c);
                end else begin
                    ready_mode[c] = READY_RANDOM;
                    ready_percent[c] = 30;
                end
            end
            for (int i = 0; i < 800; i++) begin
                send_random_tick(rng.chance(80) ? 0 : 1);
                if (i % 48 == 20 && i / 48 < disabled.size())
                    send_write(disabled[i / 48] / 4, 8 * (disabled[i / 48] % 4) + CURSOR_CONTROL, 32'hFFFF_FFFE, 0);
                if (i % 100 == 60 || i % 100 == 80) begin
                    client = disabled[rng.below(disabled.size())] ^ 1;
                    if (i % 100 == 60) send_write(client / 4, 8 * (client % 4) + CURSOR_CONTROL, 32'h1, 0);
                    else write_mask(client, random_mask(50) | 64'h1);
                end
                if (ingress_words.size() > 64) wait_cycles(32);
            end
            wait_ingress();
            set_ready_all(READY_HIGH);
            settle();

            // With every channel taken, a cleared cursor stops right after the last entry it delivered
            foreach (disabled[i]) begin
                client = disabled[i];
                position = model.last_read[client][CURSOR_POSITION];
                if (position != 32'(model.clients[client].last_live + 1))
                    fail($sformatf("client %0d POSITION %0d after its enable was cleared, last entry delivered %0d",
                                   client, position, model.clients[client].last_live));
            end

            foreach (disabled[i]) send_write(disabled[i] / 4, 8 * (disabled[i] % 4) + CURSOR_CONTROL, 32'h0, 0);
            for (int i = 0; i < 200; i++) send_random_tick(rng.below(2));
            settle();
            for (int i = 0; i < 400; i++) begin
                send_random_tick(rng.below(2));
                if (i == 100) foreach (disabled[k]) send_write(disabled[k] / 4, 8 * (disabled[k] % 4) + CURSOR_CONTROL, 32'h1, 0);
                if (ingress_words.size() > 64) wait_cycles(32);
            end
            settle();
        end
    endtask

    // Wide timestamp steps, so that high bits move through the log, the snapshot and the bounds
    function automatic void send_wide_tick(int instrument, int gap);
        logic [63:0] step;
        step = rng.word64() >> (25 + rng.below(40));
        timestamp = timestamp + 48'(step) + 48'd1;
        push_word(tick_at(instrument, channel_for(instrument), timestamp), gap, 1'b0);
    endfunction

    task automatic wide_timestamps();
        progress($sformatf("wide timestamp steps from %0d", timestamp));
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, '1);
        settle();
        for (int i = 0; i < 400; i++) send_wide_tick(rng.below(NUM_INSTRUMENTS), rng.below(2));
        wait_ingress();
        set_ready_all(READY_LOW);
        for (int i = 0; i < 1100; i++) begin
            send_wide_tick(i % NUM_INSTRUMENTS, 0);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        wait_ingress();
        wait_cycles(20);
        set_ready_all(READY_HIGH);
        settle();
        progress($sformatf("timestamps reached %0d", timestamp));
    endtask

    // Latency of one tick, then every register of every target
    task automatic test_latency();
        int worst;
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, 64'h2);
        settle();
        worst = 0;
        // A packet right behind the tick must not delay it
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
            int latency;
            probe_latency(repeat_index % 2 == 1, latency);
            if (latency > worst) worst = latency;
        end
        $display("FIGURE tick_latency_cycles %0d", worst);
        if (worst > LATENCY_LIMIT) fail($sformatf("tick latency %0d cycles, over the limit of %0d", worst, LATENCY_LIMIT));
        settle();
        test_registers();
    endtask

    function automatic bit slice_register_mapped(int address);
        return address >= 32'h20 ? address <= 32'h22 : address % 8 != 7;
    endfunction

    task automatic test_registers();
        int addresses [$];
        logic [31:0] data;
        for (int address = 0; address < 32'h28; address++) addresses.push_back(address);
        addresses.push_back(32'h40);
        addresses.push_back(32'h7F);
        addresses.push_back(32'h80);
        addresses.push_back(32'hC2);
        addresses.push_back(32'hFF);

        // Read, write and read back every slice address
        progress("reading and writing every slice register");
        for (int target = 0; target < NUM_SLICES; target++) begin
            foreach (addresses[i]) begin
                data = rng.word32();
                if (addresses[i] < 32'h20 && addresses[i] % 8 == CURSOR_CONTROL) data[0] = 1'b1;
                send_read(target, addresses[i], 0);
                send_write(target, addresses[i], data, 0);
                send_read(target, addresses[i], 0);
            end
        end
        wait_answers();

        // Block registers, unmapped addresses and bad packets
        progress("block registers and bad packets");
        for (int address = 0; address < 8; address++) begin
            send_read(TARGET_BLOCK, address, 0);
            send_write(TARGET_BLOCK, address, rng.word32(), 0);
            send_read(TARGET_BLOCK, address, 0);
        end
        send_read(TARGET_BLOCK, 32'hFF, 0);
        send_stamped(600, 100, timestamp + 1, 0);
        send_stamped(NUM_INSTRUMENTS, 63, timestamp + 1, 0);
        send_stamped(65535, 254, timestamp + 1, 0);
        send_access(8'h00, 0, 0, rng.word32(), 0, 1'b0);
        send_access(8'h03, 1, 0, rng.word32(), 0, 1'b0);
        send_access(8'h80, 2, 1, rng.word32(), 0, 1'b0);
        send_access(8'hFF, TARGET_BLOCK, 0, rng.word32(), 0, 1'b0);
        send_access(OPCODE_READ, 9, 0, '0, 0, 1'b0);
        send_access(OPCODE_WRITE, 12, 0, rng.word32(), 0, 1'b0);
        send_access(OPCODE_WRITE, 255, 1, rng.word32(), 0, 1'b0);
        send_read(TARGET_BLOCK, int'(BLOCK_PACKET_ERRORS), 0);
        wait_answers();

        // Masks just written take effect
        for (int i = 0; i < 200; i++) send_random_tick(rng.below(2));
        settle();

        // Enable cleared and set again at rest
        progress("clearing and setting cursor enables");
        for (int c = 1; c < NUM_CLIENTS; c += 5)
            send_write(c / 4, 8 * (c % 4) + CURSOR_CONTROL, 32'hFFFF_FFFE, 0);
        settle();
        for (int i = 0; i < 150; i++) send_random_tick(rng.below(2));
        settle();
        for (int c = 1; c < NUM_CLIENTS; c += 5)
            send_write(c / 4, 8 * (c % 4) + CURSOR_CONTROL, 32'h0000_0001, 0);
        for (int i = 0; i < 150; i++) send_random_tick(rng.below(2));
        settle();
    endtask

    // Bursts at one tick a cycle with error words and reads between them
    task automatic test_bursts();
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            write_mask(c, random_mask(10 + rng.below(85)));
            model.clients[c].no_replay_expected = 1'b1;
            if (rng.chance(40)) begin
                ready_mode[c] = READY_RANDOM;
                ready_percent[c] = 60 + rng.below(40);
            end
        end
        settle();
        for (int round = 0; round < 8; round++) begin
            int burst;
            burst = 50 + rng.below(250);
            progress($sformatf("burst %0d of %0d ticks", round, burst));
            for (int i = 0; i < burst; i++) begin
                if (rng.chance(2)) send_stamped(NUM_INSTRUMENTS + rng.below(65000), rng.below(64), timestamp + 1, 0);
                else if (rng.chance(2)) send_stamped(rng.below(NUM_INSTRUMENTS), 64 + rng.below(191), timestamp + 1, 0);
                else if (rng.chance(2)) send_read(rng.below(9), rng.below(35), 0);
                else if (rng.chance(1)) send_stamped(rng.below(NUM_INSTRUMENTS), rng.below(64), timestamp, 0);
                else send_random_tick(0);
            end
            wait_ingress();
            wait_quiet(32);
            if (round % 3 == 2) settle();
        end
        settle();
    endtask

    // Stall a client until the log passes its position
    task automatic flood(int count, int channel, int first_instrument, int instruments, int gap);
        for (int i = 0; i < count; i++) begin
            send_tick(first_instrument + i % instruments, channel, gap);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        wait_ingress();
    endtask

    // A stalled cursor far behind the watermark is flagged behind or already replaying
    task automatic check_left_log(int client);
        logic [31:0] state;
        read_register(client / 4, 8 * (client % 4) + CURSOR_STATE, state);
        progress($sformatf("client %0d STATE %08h while stalled behind the watermark", client, state));
        if (state[1:0] == STATE_LIVE && !state[4])
            fail($sformatf("client %0d is live and not behind with the log past its position", client));
        if (state[1:0] == STATE_IDLE) fail($sformatf("client %0d went idle while enabled", client));
    endtask

    task automatic check_replays_seen(int client, int least);
        if (model.clients[client].replayed_entries < longint'(least))
            fail($sformatf("client %0d replayed %0d entries, expected at least %0d", client,
                           model.clients[client].replayed_entries, least));
    endtask

    task automatic test_replay();
        int client;
        int neighbour;
        int quiet_channel;
        int flood_channel;
        int busy [6];
        longint replayed;
        busy = '{9, 130, 260, 390, 451, 505};
        client = 5;
        neighbour = 6;
        quiet_channel = 5;
        flood_channel = 40;

        write_mask(client, 64'h1 << quiet_channel);
        write_mask(neighbour, 64'hFFFF_FFFF_FFFF_FFFF);
        write_mask(20, (64'h1 << quiet_channel) | (64'h1 << flood_channel));
        settle();

        // Fill the stalled client's buffer, then change instruments behind it
        progress("replay with a late out-of-order tick and a busy instrument");
        send_tick(3, quiet_channel, 0);
        wait_cycles(40);
        set_ready(client, READY_LOW);
        for (int i = 0; i < 12; i++) send_tick(100 + i, quiet_channel, 0);
        send_tick(9, quiet_channel, 0);
        send_tick(7, quiet_channel, 0);
        send_stamped(7, quiet_channel, 48'd1, 0);
        flood(1100, flood_channel, 200, 100, 0);
        check_left_log(client);

        // Slow pass with an instrument that keeps changing, a backward and an equal timestamp
        ready_mode[client] = READY_PERIODIC;
        ready_period[client] = 6;
        ready_high_cycles[client] = 1;
        send_stamped(20, quiet_channel, timestamp - 48'd50, 0);
        send_stamped(21, quiet_channel, timestamp, 0);
        for (int i = 0; i < 450; i++) begin
            if (i % 3 == 0) send_tick(busy[(i / 3) % 6], quiet_channel, 1);
            else send_tick(200 + i % 100, flood_channel, 1);
        end
        wait_ingress();
        settle();
        check_replays_seen(client, 1);
        progress($sformatf("client %0d replayed %0d entries in %0d passes", client,
                           model.clients[client].replayed_entries, model.clients[client].replays_read));

        // Second replay on a quiet channel, buffer filled by out-of-order ticks
        progress("second replay with the channel quiet since the first");
        replayed = model.clients[client].replayed_entries;
        set_ready(client, READY_LOW);
        for (int i = 0; i < 12; i++) send_stamped(120 + i, quiet_channel, 48'd2, 0);
        flood(1100, flood_channel, 200, 100, 0);
        set_ready(client, READY_HIGH);
        settle();
        if (model.clients[client].replayed_entries != replayed)
            fail($sformatf("client %0d replayed %0d entries on a quiet channel", client,
                           model.clients[client].replayed_entries - replayed));

        // Third pass with the client stalled through it, so the rejoin point falls behind
        progress("replay that falls behind again before it rejoins");
        set_ready(client, READY_LOW);
        for (int i = 0; i < 12; i++) send_tick(140 + i, quiet_channel, 0);
        flood(1100, flood_channel, 200, 100, 0);
        for (int i = 0; i < 20; i++) send_tick(160 + i, quiet_channel, 0);
        flood(1100, flood_channel, 200, 100, 0);
        check_left_log(client);
        ready_mode[client] = READY_PERIODIC;
        ready_period[client] = 4;
        ready_high_cycles[client] = 1;
        flood(1200, flood_channel, 200, 100, 1);
        settle();
        progress($sformatf("client %0d replayed %0d entries in %0d passes", client,
                           model.clients[client].replayed_entries, model.clients[client].replays_read));

        // Enable cleared during a replay and set again at rest
        progress("replay abandoned by clearing the enable");
        set_ready(client, READY_LOW);
        for (int i = 0; i < 12; i++) send_tick(180 + i, quiet_channel, 0);
        flood(1100, flood_channel, 200, 100, 0);
        send_write(client / 4, 8 * (client % 4) + CURSOR_CONTROL, 32'h0, 0);
        for (int i = 0; i < 8; i++) send_tick(190 + i, quiet_channel, 0);
        wait_answers();
        set_ready(client, READY_HIGH);
        settle();
        send_write(client / 4, 8 * (client % 4) + CURSOR_CONTROL, 32'h1, 0);
        for (int i = 0; i < 8; i++) send_tick(200 + i, quiet_channel, 0);
        settle();

        // Backlogs around the watermark distance
        progress("backlogs at the watermark guard");
        write_mask(21, 64'hFFFF_FFFF_FFFF_FFFF);
        settle();
        for (int backlog = 996; backlog <= 1020; backlog += 3) begin
            set_ready(21, READY_LOW);
            for (int i = 0; i < backlog; i++) begin
                send_random_tick(0);
                if (ingress_words.size() > 256) wait_cycles(64);
            end
            wait_ingress();
            set_ready(21, READY_HIGH);
            settle();
        end
        progress($sformatf("client 21 replayed %0d entries in %0d passes", model.clients[21].replayed_entries,
                           model.clients[21].replays_read));

        // Stall across several turns of the log
        progress("stall across four turns of the log");
        set_ready(21, READY_LOW);
        for (int i = 0; i < 4500; i++) begin
            send_random_tick(0);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        wait_ingress();
        set_ready(21, READY_HIGH);
        settle();
        check_replays_seen(21, 1);
        replay_abandoned_late();
    endtask

    // A pass abandoned after all but its last read, then a whole pass
    task automatic replay_abandoned_late();
        int client;
        int taken;
        longint start;
        client = 19;
        progress($sformatf("client %0d abandons a pass before its last read", client));
        write_mask(client, '1);
        settle();
        set_ready(client, READY_LOW);
        flood_instruments(1100, 0, NUM_INSTRUMENTS, 0);
        wait_cycles(20);
        check_left_log(client);

        // With every snapshot entry due, a client held after N entries has had N + PREFETCH_DEPTH read
        clear_replay_notes();
        taken = NUM_INSTRUMENTS - 1 - PREFETCH_DEPTH;
        ready_count[client] = taken;
        set_ready(client, READY_COUNT);
        start = cycle;
        while (replay_entries[client] < taken && cycle - start < 4000) @(posedge clk);
        if (replay_entries[client] != taken) fail($sformatf("client %0d took %0d replayed entries, expected %0d",
                                                            client, replay_entries[client], taken));
        wait_cycles(40);
        send_write(client / 4, 8 * (client % 4) + CURSOR_CONTROL, 32'h0, 0);
        wait_answers();
        set_ready(client, READY_HIGH);
        settle();
        if (replay_entries[client] != NUM_INSTRUMENTS - 1)
            fail($sformatf("client %0d delivered %0d entries of its abandoned pass, expected the %0d read",
                           client, replay_entries[client], NUM_INSTRUMENTS - 1));

        // Enable the client again and let it fall behind once more
        send_write(client / 4, 8 * (client % 4) + CURSOR_CONTROL, 32'h1, 0);
        settle();
        set_ready(client, READY_LOW);
        flood_instruments(1100, 0, NUM_INSTRUMENTS, 0);
        wait_cycles(20);
        check_left_log(client);
        clear_replay_notes();
        set_ready(client, READY_HIGH);
        settle();
        if (replay_entries[client] != NUM_INSTRUMENTS)
            fail($sformatf("client %0d replayed %0d entries in the pass after an abandoned one, expected %0d",
                           client, replay_entries[client], NUM_INSTRUMENTS));
    endtask

    function automatic void note_rejoins(int clients [$], ref longint rejoined [32]);
        mdf_client state;
        foreach (clients[k]) begin
            state = model.clients[clients[k]];
            if (rejoined[clients[k]] == 0 && state.replayed_entries > 0 && !state.in_run
                && state.runs_since_sync.size() > 0)
                rejoined[clients[k]] = cycle;
        end
    endfunction

    // Eight clients in two slices replay under load on one snapshot bank
    task automatic test_replay_four();
        int clients [$];
        longint rejoined [32];
        longint start;
        bit waiting;
        clients = '{8, 9, 10, 11, 20, 21, 22, 23};
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, random_mask(30));
        foreach (clients[i]) write_mask(clients[i], 64'hFFFF_FFFF_FFFF_FFFF);
        settle();
        foreach (clients[i]) set_ready(clients[i], READY_LOW);
        progress("stalling four clients in slices 2 and 5");
        for (int i = 0; i < 1200; i++) begin
            int instrument;
            instrument = 2 * rng.below(NUM_INSTRUMENTS / 2);
            send_tick(instrument, channel_for(instrument), 0);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        wait_ingress();
        foreach (clients[i]) begin
            set_ready(clients[i], READY_HIGH);
            rejoined[clients[i]] = 0;
        end
        start = cycle;
        progress("released, load continues on even instruments");
        for (int i = 0; i < 5000; i++) begin
            int instrument;
            instrument = 2 * rng.below(NUM_INSTRUMENTS / 2);
            send_tick(instrument, channel_for(instrument), 1);
            if (ingress_words.size() > 64) begin
                wait_cycles(32);
                note_rejoins(clients, rejoined);
            end
        end
        wait_ingress();
        note_rejoins(clients, rejoined);
        foreach (clients[i]) begin
            if (rejoined[clients[i]] == 0)
                fail($sformatf("client %0d had not rejoined the log after %0d cycles of load", clients[i], cycle - start));
            else
                progress($sformatf("client %0d rejoined %0d cycles after release", clients[i], rejoined[clients[i]] - start));
        end
        settle();
        replay_join_waiting();
        replay_dropped_entries();
    endtask

    // A pass that starts while the earlier pass waits on a snapshot bank that the writes hold
    task automatic replay_join_waiting();
        int first;
        int second;
        int first_last;
        int expected_entry;
        int even_ticks;
        longint start;
        first = 3;
        second = 0;
        progress($sformatf("client %0d starts a pass while client %0d waits for a written bank", second, first));
        for (int c = 0; c < 4; c++) write_mask(c, c == first || c == second ? '1 : '0);
        settle();

        // Stall both clients at different points so that the first leaves the log well before the second
        set_ready(first, READY_LOW);
        flood_instruments(600, 0, NUM_INSTRUMENTS, 0);
        set_ready(second, READY_LOW);
        flood_instruments(500, 0, NUM_INSTRUMENTS, 0);
        check_left_log(first);
        clear_replay_notes();
        set_ready(first, READY_HIGH);
        flood_instruments(600, 0, NUM_INSTRUMENTS, 0);
        check_left_log(second);

        // Ticks of even instruments claim snapshot bank 0 in every cycle, so the first pass stops at its next even entry
        even_ticks = ticks_accepted;
        for (int i = 0; i < 160; i++) send_tick(2 * (i % (NUM_INSTRUMENTS / 2)), channel_for(2 * (i % (NUM_INSTRUMENTS / 2))), 0);
        start = cycle;
        while (ticks_accepted - even_ticks < 50 && cycle - start < 200) @(posedge clk);
        first_last = replay_last[first];
        if (!replay_open[first] || first_last % 2 == 0)
            fail($sformatf("client %0d was not waiting on an even entry of its pass, last entry %0d", first, first_last));
        set_ready(second, READY_HIGH);
        wait_ingress();
        start = cycle;
        while (replay_entries[second] == 0 && cycle - start < 500) @(posedge clk);
        expected_entry = (first_last + 1) % NUM_INSTRUMENTS;
        if (replay_entries[second] == 0) fail($sformatf("client %0d replayed nothing", second));
        else if (replay_first[second] != expected_entry)
            fail($sformatf("client %0d began its pass at entry %0d, client %0d was waiting on entry %0d",
                           second, replay_first[second], first, expected_entry));
        else progress($sformatf("client %0d began its pass at entry %0d, shared with client %0d", second,
                                replay_first[second], first));
        settle();
    endtask

    // A pass that drops most entries reads the snapshot back to back
    task automatic replay_dropped_entries();
        int client;
        int kept_channel;
        int other_channel;
        int kept [$];
        client = 15;
        kept_channel = 63;
        other_channel = 62;
        kept = '{0, 500, 501, 502, 503, 504, 505, 506, 507};
        progress($sformatf("client %0d replays a pass that drops most entries", client));
        write_mask(client, 64'h1 << kept_channel);
        settle();

        // Fill the stalled client's slots, then leave the kept instruments last written on its channel
        set_ready(client, READY_LOW);
        for (int i = 0; i < 12; i++) send_tick(100 + i, kept_channel, 0);
        for (int i = 0; i < 600; i++) send_tick(i % NUM_INSTRUMENTS, other_channel, 0);
        foreach (kept[i]) send_tick(kept[i], kept_channel, 0);
        for (int i = 0; i < 560; i++) begin
            send_tick(1 + i % 499, other_channel, 0);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        wait_ingress();
        wait_cycles(20);
        check_left_log(client);

        // No ticks during the pass, so no write holds a snapshot bank
        clear_replay_notes();
        set_ready(client, READY_HIGH);
        settle();
        if (replay_entries[client] != kept.size())
            fail($sformatf("client %0d replayed %0d entries, expected %0d", client, replay_entries[client], kept.size()));
        else if (replay_first[client] != kept[0] || replay_last[client] != kept[kept.size() - 1])
            fail($sformatf("client %0d replayed entries %0d to %0d, expected %0d to %0d", client, replay_first[client],
                           replay_last[client], kept[0], kept[kept.size() - 1]));
    endtask

    // Status back-pressure: packets until in_ready falls, then release
    task automatic test_config();
        longint accepted;
        longint received;
        longint packets_before;
        for (int c = 0; c < NUM_CLIENTS; c += 3) write_mask(c, random_mask(50));
        settle();

        progress("status held back, packets until in_ready falls");
        status_mode = READY_LOW;
        wait_cycles(2);
        received = model.status_received;
        packets_before = model.packets_accepted;
        watch_ready_fall = 1'b1;
        ready_fall_packets = -1;
        for (int i = 0; i < 32; i++) begin
            int kind;
            kind = rng.below(6);
            case (kind)
                0: send_write(rng.below(NUM_SLICES), 8 * rng.below(4) + rng.below(2), rng.word32(), 0);
                1: send_read(rng.below(NUM_SLICES), 8 * rng.below(4) + rng.below(7), 0);
                2: send_read(TARGET_BLOCK, rng.below(5), 0);
                3: send_access(8'(3 + rng.below(200)), rng.below(9), rng.below(40), rng.word32(), 0, 1'b0);
                4: send_access(OPCODE_READ, 9 + rng.below(247), 0, '0, 0, 1'b0);
                default: send_read(rng.below(NUM_SLICES), 32'h20 + rng.below(3), 0);
            endcase
        end
        for (int i = 0; i < 40; i++) send_random_tick(0);
        wait_cycles(300);
        accepted = model.packets_accepted;
        if (ready_fall_packets < 0) fail("in_ready never fell with the status stream held");
        else progress($sformatf("in_ready fell first after %0d packets, %0d taken in all", ready_fall_packets - packets_before,
                                accepted - packets_before));
        if (accepted - packets_before != longint'(STATUS_PACKETS_HELD))
            fail($sformatf("%0d packets taken with the status stream held, expected %0d", accepted - packets_before,
                           STATUS_PACKETS_HELD));
        if (in_ready !== 1'b0) fail("in_ready high with the status path and the ingress full");
        if (model.status_received != received) fail("status words taken while st_ready was low");
        wait_cycles(100);
        if (model.packets_accepted != accepted) fail("packets accepted while the status FIFO and answers made 8");
        watch_ready_fall = 1'b0;
        status_mode = READY_HIGH;
        wait_answers();
        progress($sformatf("%0d packets, %0d status words", model.packets_accepted, model.status_received));
        if (model.packets_accepted != model.status_received) fail("one status word a packet was not kept");

        // Back-pressure with gaps in in_valid, so the ingress runs dry while in_ready is low
        progress("status held back with gaps between the words");
        status_mode = READY_LOW;
        for (int i = 0; i < 14; i++) send_read(TARGET_BLOCK, rng.below(5), rng.below(3));
        for (int i = 0; i < 6; i++) send_random_tick(rng.below(3));
        wait_cycles(200);
        for (int round = 0; round < 6; round++) begin
            status_mode = READY_HIGH;
            wait_cycles(1 + rng.below(3));
            status_mode = READY_LOW;
            send_read(rng.below(NUM_SLICES), 32'h20, rng.below(4));
            send_random_tick(rng.below(4));
            wait_cycles(40);
        end
        status_mode = READY_HIGH;
        wait_answers();

        // Packets and ticks mixed, status taken at random
        progress("packets between ticks with st_ready at random");
        status_mode = READY_RANDOM;
        status_percent = 30;
        for (int i = 0; i < 600; i++) begin
            if (rng.chance(30)) send_read(rng.below(9), rng.below(35), rng.below(2));
            else if (rng.chance(5)) send_write(rng.below(NUM_SLICES), 8 * rng.below(4) + rng.below(2), rng.word32(), 0);
            else send_random_tick(rng.below(2));
        end
        wait_answers();
        status_mode = READY_TOGGLE;
        for (int i = 0; i < 64; i++) send_read(TARGET_BLOCK, rng.below(5), 0);
        wait_answers();
        status_mode = READY_HIGH;
        settle();
        mask_while_buffered();
        mask_switch(1, CURSOR_SUB_LO, 10);
        mask_switch(30, CURSOR_SUB_HI, 40);
    endtask

    // A mask write between ticks that alternate between the old and the new channel, to a client that
    // reads each tick as it is written, so that every tick shows which mask filtered it
    task automatic mask_switch(int client, int offset, int old_channel);
        int first_seq;
        int last_seq;
        int new_mask_early;
        bit expected;
        bit decided;
        bit delivered [int];
        longint packet_cycle;
        logic [31:0] half;
        progress($sformatf("mask write between ticks of the old and new channel, client %0d", client));
        write_mask(client, 64'h1 << old_channel);
        settle();
        watch_client = client;
        watched.delete();
        first_seq = model.head;
        for (int i = 0; i < 24; i++) begin
            send_tick(rng.below(NUM_INSTRUMENTS), old_channel + i % 2, 0);
            if (i == 12) begin
                half = 32'h1 << ((old_channel + 1) % 32);
                send_write(client / 4, 8 * (client % 4) + offset, half, 0);
            end
        end
        wait_ingress();
        packet_cycle = last_packet_accept;
        wait_answers();
        wait_quiet(32);
        watch_client = -1;
        last_seq = first_seq + 24;

        foreach (watched[i]) delivered[watched[i]] = 1'b1;
        new_mask_early = 0;
        for (int seq = first_seq; seq < last_seq; seq++) begin
            expected = model.passes_caught_up(client, seq, decided);
            if (!decided) fail($sformatf("the model cannot tell which mask filtered sequence %0d", seq));
            if (expected != delivered.exists(seq))
                fail($sformatf("client %0d %s sequence %0d (channel %0d) accepted %0d cycles from the mask write",
                               client, delivered.exists(seq) ? "received" : "missed", seq,
                               channel_of(model.log_data[seq]), model.log_accepted[seq] - packet_cycle));
            if (model.log_accepted[seq] < packet_cycle && channel_of(model.log_data[seq]) == old_channel + 1
                && delivered.exists(seq)) new_mask_early++;
        end
        progress($sformatf("%0d ticks accepted before the mask write took the new mask", new_mask_early));
        settle();
    endtask

    // Buffered entries keep the old mask, entries read after the write use the new one
    task automatic mask_while_buffered();
        int client;
        int boundary;
        int old_channel_delivered;
        client = 30;
        write_mask(client, 64'h1 << 10);
        settle();
        progress("mask write while entries are buffered");
        watch_client = client;
        watched.delete();
        set_ready(client, READY_LOW);
        for (int i = 0; i < 40; i++) send_tick(rng.below(NUM_INSTRUMENTS), 10, 0);
        write_mask(client, 64'h1 << 11);
        wait_answers();
        boundary = model.head;
        for (int i = 0; i < 80; i++) send_tick(rng.below(NUM_INSTRUMENTS), 10 + i % 2, 0);
        wait_ingress();
        set_ready(client, READY_HIGH);
        settle();
        watch_client = -1;
        old_channel_delivered = 0;
        foreach (watched[i]) begin
            if (channel_of(model.log_data[watched[i]]) == 10) begin
                old_channel_delivered++;
                if (watched[i] >= boundary)
                    fail($sformatf("client %0d received sequence %0d on a channel its mask had dropped", client, watched[i]));
            end
        end
        for (int seq = boundary; seq < boundary + 80; seq += 2) begin
            if (!(seq + 1 inside {watched}))
                fail($sformatf("client %0d missed sequence %0d on its new channel", client, seq + 1));
        end
        progress($sformatf("%0d buffered entries of the old channel delivered", old_channel_delivered));
        if (old_channel_delivered > 16)
            fail($sformatf("%0d entries of a dropped channel delivered after the mask write", old_channel_delivered));
    endtask

    // Reset in mid-traffic at the minimum length
    task automatic test_reset();
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, random_mask(60) | 64'h1);
        send_write(0, CURSOR_CONTROL + 8, 32'h0, 0);
        send_write(4, CURSOR_CONTROL + 16, 32'h0, 0);
        send_stamped(600, 3, 48'd5, 0);
        send_stamped(10, 99, 48'd5, 0);
        send_access(8'h07, 0, 0, '0, 0, 1'b0);
        set_ready(13, READY_LOW);
        for (int i = 0; i < 1300; i++) begin
            send_random_tick(0);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        set_ready(13, READY_HIGH);
        settle();

        reset_in_traffic();

        progress("traffic after reset");
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, random_mask(40));

        // Timestamp zero is out of order even as the first tick after reset
        send_stamped(5, channel_for(5), 48'd0, 0);
        send_stamped(6, channel_for(6), 48'd0, 0);
        for (int i = 0; i < 300; i++) send_random_tick(rng.below(2));
        settle();

        progress("reset during a replay");
        set_ready(7, READY_LOW);
        for (int i = 0; i < 1150; i++) begin
            send_random_tick(0);
            if (ingress_words.size() > 256) wait_cycles(64);
        end
        set_ready(7, READY_PERIODIC);
        ready_period[7] = 5;
        ready_high_cycles[7] = 1;
        wait_cycles(100);
        start_reset(RESET_CYCLES, 1'b1, make_packet(OPCODE_WRITE, 8'd0, 8'(CURSOR_SUB_LO), 32'hFFFF_FFFF, rng.word64()));
        finish_reset();
        check_offer_dropped();
        set_ready_all(READY_HIGH);
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, random_mask(40));
        for (int i = 0; i < 300; i++) send_random_tick(rng.below(2));
        settle();

        reset_first_cycle();
    endtask

    // Reset of the minimum length with a replay running, a beat half taken, status words held and ticks arriving
    task automatic reset_in_traffic();
        int replaying;
        int halfway;
        longint start;
        bit set_up;
        replaying = 7;
        halfway = 2;
        progress("reset in mid-traffic");
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, random_mask(50));
        write_mask(replaying, '1);
        write_mask(halfway, '1);
        settle();

        // Start a slow replay
        set_ready(replaying, READY_LOW);
        flood_instruments(1150, 0, NUM_INSTRUMENTS, 0);
        wait_cycles(20);
        clear_replay_notes();
        ready_mode[replaying] = READY_PERIODIC;
        ready_period[replaying] = 5;
        ready_high_cycles[replaying] = 1;
        start = cycle;
        while (replay_entries[replaying] < 4 && cycle - start < 2000) @(posedge clk);

        // Hold status words, stop one client between the beats of an entry and keep ticks coming
        for (int c = 0; c < NUM_CLIENTS; c++) begin
            if (c == replaying || c == halfway) continue;
            ready_mode[c] = READY_RANDOM;
            ready_percent[c] = 50;
        end
        status_mode = READY_LOW;
        for (int i = 0; i < 4; i++) send_read(TARGET_BLOCK, rng.below(5), 0);
        set_ready(halfway, READY_FIRST_BEAT);
        for (int i = 0; i < 120; i++) send_random_tick(0);
        start = cycle;
        set_up = 1'b0;
        while (!set_up && cycle - start < 100) begin
            @(posedge clk);
            set_up = beat_second[halfway] && cl_tvalid[halfway] === 1'b1 && st_valid === 1'b1
                     && model.pending_status() >= 3 && replay_open[replaying] && in_valid && in_ready === 1'b1;
        end
        if (!set_up) fail("traffic for the reset never reached a replay, a half-taken entry and held status words together");
        progress($sformatf("client %0d between beats, client %0d %0d entries into its replay, %0d status words held",
                           halfway, replaying, replay_entries[replaying], model.pending_status()));

        // Offer a tick at the first edge of the reset, which the block must drop
        start_reset(RESET_CYCLES, 1'b1, tick_at(rng.below(NUM_INSTRUMENTS), 0, timestamp + 48'd1));
        status_mode = READY_RANDOM;
        set_ready_all(READY_HIGH);
        finish_reset();
        check_offer_dropped();
    endtask

    // Every port in the first cycle after rst_n rises and in the first cycle with in_ready high
    task automatic reset_first_cycle();
        progress("accesses in the first cycle after reset");
        set_ready_all(READY_HIGH);
        status_mode = READY_HIGH;
        release_ready = 32'h5555_5555;
        open_ready = 32'hAAAA_AAAA;
        release_status_ready = 1'b1;
        open_status_ready = 1'b0;
        capture_marker = {rng.word64(), rng.word64(), rng.word64(), rng.word64()};
        first_cycle_ports = 1'b1;
        hold_ingress_in_reset = 1'b1;
        start_reset(RESET_CYCLES, 1'b0, '0);
        while (clearing) @(posedge clk);
        first_cycle_ports = 1'b0;
        hold_ingress_in_reset = 1'b0;
        if (capture_marker_cycle < 0) fail("no capture word was driven in the first cycle after reset");
        finish_reset();

        // Traffic to clients whose tready was low in the first cycles
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, random_mask(50));
        for (int i = 0; i < 200; i++) send_random_tick(rng.below(2));
        settle();
    endtask

    // Ready held high, toggling every cycle, and long stalls
    task automatic backlog_cost(int client, output real ratio);
        ratio = cost_entries[client] == 0 ? 0.0 : real'(cost_cycles[client]) / real'(cost_entries[client]);
    endtask

    task automatic test_tready();
        real ratio;
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, 64'h0);
        write_mask(0, 64'hFFFF_FFFF_FFFF_FFFF);
        write_mask(1, 64'hFFFF_FFFF_FFFF_FFFF);
        write_mask(2, 64'h5555_5555_5555_5555);
        write_mask(3, 64'hFFFF_FFFF_0000_FFFF);
        write_mask(16, 64'hFFFF_FFFF_FFFF_FFFF);
        write_mask(17, 64'hFFFF_FFFF_FFFF_FFFF);
        settle();

        // Backlog drained with ready held high
        progress("backlog with tready held high");
        set_ready(0, READY_LOW);
        set_ready(16, READY_LOW);
        for (int i = 0; i < 400; i++) send_random_tick(0);
        wait_ingress();
        wait_cycles(20);
        measured[0] = 1'b1;
        measured[16] = 1'b1;
        available[0].delete();
        available[16].delete();
        for (int i = 0; i < 400 - 16; i++) begin
            available[0].push_back(0);
            available[16].push_back(0);
        end
        measure_on = 1'b1;
        set_ready(0, READY_HIGH);
        set_ready(16, READY_HIGH);
        wait_quiet(32);
        measure_on = 1'b0;
        foreach (measured[c]) begin
            if (!measured[c]) continue;
            backlog_cost(c, ratio);
            progress($sformatf("client %0d drained %0d entries at %0.3f cycles each", c, cost_entries[c], ratio));
            if (cost_entries[c] < 300 || ratio > 2.02)
                fail($sformatf("client %0d with tready held high took %0.3f cycles an entry", c, ratio));
            measured[c] = 1'b0;
            cost_entries[c] = 0;
            cost_cycles[c] = 0;
            last_complete[c] = 0;
        end
        settle();

        // Ready toggling every cycle
        progress("tready toggling every cycle");
        set_ready(1, READY_TOGGLE);
        set_ready(17, READY_TOGGLE);
        set_ready(2, READY_TOGGLE);
        for (int i = 0; i < 600; i++) send_random_tick(rng.below(3) == 0 ? 0 : 1);
        wait_ingress();
        wait_quiet(16);
        settle();

        // Long stalls and short releases
        progress("long stalls");
        set_ready(2, READY_LOW);
        ready_mode[3] = READY_PERIODIC;
        ready_period[3] = 200;
        ready_high_cycles[3] = 40;
        ready_mode[1] = READY_PERIODIC;
        ready_period[1] = 61;
        ready_high_cycles[1] = 3;
        for (int i = 0; i < 700; i++) begin
            send_random_tick(1);
            if (i == 350) send_write(0, 8 * 2 + CURSOR_CONTROL, 32'h8000_0001, 0);
        end
        wait_ingress();
        wait_cycles(600);
        set_ready(2, READY_HIGH);
        settle();
    endtask

    // Everything at random: masks and enables change, clients stall into replays
    task automatic test_random();
        int rounds;
        if (!$value$plusargs("rounds=%d", rounds)) rounds = 6;
        for (int c = 0; c < NUM_CLIENTS; c++) write_mask(c, random_mask(rng.below(100)));
        settle();
        for (int round = 0; round < rounds; round++) begin
            int words;
            progress($sformatf("round %0d", round));
            for (int c = 0; c < NUM_CLIENTS; c++) begin
                int choice;
                choice = rng.below(10);
                ready_mode[c] = choice < 4 ? READY_HIGH : choice < 7 ? READY_RANDOM : choice < 8 ? READY_TOGGLE
                              : choice < 9 ? READY_PERIODIC : READY_LOW;
                ready_percent[c] = 20 + rng.below(80);
                ready_period[c] = 2 + rng.below(300);
                ready_high_cycles[c] = 1 + rng.below(ready_period[c] - 1);
            end
            status_mode = rng.chance(50) ? READY_RANDOM : READY_HIGH;
            status_percent = 20 + rng.below(80);
            if (rng.chance(50)) begin
                int c;
                c = rng.below(NUM_CLIENTS);
                send_write(c / 4, 8 * (c % 4) + CURSOR_CONTROL, {rng.word32() & 32'hFFFF_FFFE}, 0);
            end
            words = 1500 + rng.below(1500);
            for (int i = 0; i < words; i++) begin
                int choice;
                choice = rng.below(1000);
                if (choice < 20) send_read(rng.below(9), rng.below(35), 0);
                else if (choice < 30) begin
                    int c;
                    c = rng.below(NUM_CLIENTS);
                    send_write(c / 4, 8 * (c % 4) + rng.below(2), rng.word32(), 0);
                end else if (choice < 34) send_stamped(rng.below(NUM_INSTRUMENTS), rng.below(64), timestamp - 48'(rng.below(3)), 0);
                else if (choice < 37) send_stamped(NUM_INSTRUMENTS + rng.below(1000), rng.below(64), timestamp + 1, 0);
                else if (choice < 40) send_stamped(rng.below(NUM_INSTRUMENTS), 64 + rng.below(191), timestamp + 1, 0);
                else if (choice < 45) send_access(8'(3 + rng.below(250)), rng.below(12), rng.below(40), rng.word32(), 0, 1'b0);
                else if (choice < 600) send_random_tick(0);
                else send_random_tick(1 + rng.below(3));
                if (ingress_words.size() > 256) wait_cycles(64);
            end
            wait_ingress();
            settle();
            for (int c = 0; c < NUM_CLIENTS; c++)
                if (!model.enable[c] && rng.chance(50)) send_write(c / 4, 8 * (c % 4) + CURSOR_CONTROL, 32'h1, 0);
        end
        settle();
    endtask

    function automatic void finish_run();
        if (model.errors == 0 && active) $display("BENCH PASS");
        else begin
            $display("%0d errors", model.errors);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // Run selection
    initial begin : control
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        initialise();
        void'($value$plusargs("trace_client=%d", model.trace_client));
        rng = new(longint'(seed));
        traffic_rng = new(longint'(seed) + 1000);
        progress($sformatf("seed %0d, clock %0.3f ns", seed, period_ns));

        rst_n = 1'b0;
        apply_reset(RESET_CYCLES);
        case (test_name)
            "workload": test_workload();
            "latency": test_latency();
            "bursts": test_bursts();
            "replay": test_replay();
            "replay_four": test_replay_four();
            "config": test_config();
            "reset": test_reset();
            "tready": test_tready();
            "random": test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        progress($sformatf("%0d ticks, %0d beats, %0d replayed beats, %0d status words",
                           ticks_accepted, beats_taken, replay_beats, model.status_received));
        finish_run();
    end

endmodule
