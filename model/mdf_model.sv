// Bagheria-MDF reference model

package mdf_model;

    localparam int NUM_SLICES = 8;
    localparam int NUM_CLIENTS = 32;
    localparam int NUM_INSTRUMENTS = 512;
    localparam int NUM_CHANNELS = 64;
    localparam int WATERMARK_DISTANCE = 1008;
    localparam int SNAPSHOT_CLEAR_CYCLES = 256;

    // Edges from an accepted word to the point where it acts in a slice
    localparam int MASK_WRITE_EDGES = 5;
    localparam int FILTER_EDGES = 8;
    localparam int BEAT_EDGES = 3;
    localparam int STATUS_EDGES = 9;
    localparam int STATUS_WORDS = 8;
    localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

    localparam logic [7:0] OPCODE_READ = 8'h01;
    localparam logic [7:0] OPCODE_WRITE = 8'h02;
    localparam logic [7:0] CONFIG_CHANNEL = 8'hFF;
    localparam int TARGET_BLOCK = 8;

    // Block register addresses
    localparam logic [7:0] BLOCK_HEAD = 8'h00;
    localparam logic [7:0] BLOCK_INSTRUMENT_ERRORS = 8'h01;
    localparam logic [7:0] BLOCK_CHANNEL_ERRORS = 8'h02;
    localparam logic [7:0] BLOCK_ORDER_ERRORS = 8'h03;
    localparam logic [7:0] BLOCK_PACKET_ERRORS = 8'h04;

    // Cursor register offsets, at 8k + offset
    localparam int CURSOR_SUB_LO = 0;
    localparam int CURSOR_SUB_HI = 1;
    localparam int CURSOR_CONTROL = 2;
    localparam int CURSOR_STATE = 3;
    localparam int CURSOR_DELIVERED = 4;
    localparam int CURSOR_REPLAYS = 5;
    localparam int CURSOR_POSITION = 6;

    // Slice register addresses
    localparam logic [7:0] SLICE_HEAD = 8'h20;
    localparam logic [7:0] SLICE_NEWEST_LO = 8'h21;
    localparam logic [7:0] SLICE_NEWEST_HI = 8'h22;

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_LIVE = 2'd1;
    localparam logic [1:0] STATE_REPLAY = 2'd2;

    typedef enum int {
        WORD_CONFIG,
        WORD_CHANNEL_ERROR,
        WORD_INSTRUMENT_ERROR,
        WORD_OUT_OF_ORDER,
        WORD_IN_ORDER
    } word_kind_e;

    typedef enum int {
        EXPECT_EXACT,
        EXPECT_STATE,
        EXPECT_DELIVERED,
        EXPECT_REPLAYS,
        EXPECT_POSITION
    } expect_kind_e;

    typedef struct {
        expect_kind_e kind;
        logic [31:0]  value;
        int           client;
        longint       delivered_at_accept;
        bit           quiescent;
        logic [7:0]   target;
        logic [7:0]   address;
        longint       accepted;
    } status_expect_t;

    // A mask write lands at one edge between its first and last edge
    typedef struct {
        longint       first_edge;
        longint       last_edge;
        logic [63:0]  mask;
    } mask_change_t;

    // Word fields
    function automatic int instrument_of(logic [127:0] word);
        return int'(word[127:112]);
    endfunction

    function automatic int channel_of(logic [127:0] word);
        return int'(word[111:104]);
    endfunction

    function automatic logic [31:0] tag_of(logic [127:0] word);
        return word[103:72];
    endfunction

    function automatic logic [47:0] timestamp_of(logic [127:0] word);
        return word[47:0];
    endfunction

    function automatic logic [127:0] make_tick(int instrument, int channel, logic [31:0] tag,
                                               logic [23:0] size, logic [47:0] timestamp);
        logic [15:0] instrument_field;
        logic [7:0]  channel_field;
        instrument_field = 16'(instrument);
        channel_field = 8'(channel);
        return {instrument_field, channel_field, tag, size, timestamp};
    endfunction

    function automatic logic [127:0] make_packet(logic [7:0] opcode, logic [7:0] target,
                                                 logic [7:0] address, logic [31:0] data,
                                                 logic [63:0] filler);
        return {opcode, filler[63:56], CONFIG_CHANNEL, target, address, filler[55:0], data};
    endfunction

    // Seeded generator, identical in every simulator
    class mdf_random;
        logic [63:0] state;

        function new(longint seed);
            state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
            if (state == 0) state = 64'h1;
            void'(next());
            void'(next());
        endfunction

        function logic [63:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        // Draw from 0 to limit - 1
        function int below(int limit);
            logic [63:0] value;
            value = next();
            if (limit <= 1) return 0;
            return int'(value[62:31] % 32'(limit));
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function logic [31:0] word32();
            logic [63:0] value;
            value = next();
            return value[63:32];
        endfunction

        function logic [63:0] word64();
            return {word32(), word32()};
        endfunction
    endclass

    // Checker state of one client stream
    class mdf_client;
        int            index;
        logic [63:0]   mask_sure;
        logic [63:0]   mask_any;
        int            last_live;
        int            position_low;
        int            enable_floor;
        int            chain_floor;
        int            disable_head;
        longint        delivered;
        logic [47:0]   last_timestamp [NUM_INSTRUMENTS];

        // Open replay run, as seen at the port
        bit            in_run;
        int            run_position_low;
        logic [47:0]   run_bound;
        int            run_rejoin_low;
        int            run_count [NUM_INSTRUMENTS];
        int            run_max;
        int            runs_since_sync [$];

        logic [31:0]   replays_read;
        logic [31:0]   replays_at_sync;
        bit            no_replay_expected;
        longint        replayed_entries;

        function new(int index);
            this.index = index;
            reset();
        endfunction

        function void reset();
            mask_sure = '0;
            mask_any = '0;
            last_live = -1;
            position_low = 0;
            enable_floor = 0;
            chain_floor = 0;
            disable_head = 0;
            delivered = 0;
            foreach (last_timestamp[i]) last_timestamp[i] = '0;
            in_run = 0;
            run_position_low = 0;
            run_bound = '0;
            run_rejoin_low = 0;
            foreach (run_count[i]) run_count[i] = 0;
            run_max = 0;
            runs_since_sync.delete();
            replays_read = '0;
            replays_at_sync = '0;
            replayed_entries = 0;
        endfunction
    endclass

    // Scoreboard: ingress, log, snapshot, registers and client streams
    class mdf_scoreboard;
        longint      cycle;
        int          errors;
        int          error_limit;
        int          trace_client;

        // Block state since the last reset
        int          head;
        logic [47:0] newest;
        logic [31:0] instrument_errors;
        logic [31:0] channel_errors;
        logic [31:0] order_errors;
        logic [31:0] packet_errors;

        // Log by sequence number, and the sequence numbers that wrote each snapshot entry
        logic [127:0] log_data [$];
        longint       log_accepted [$];
        bit           log_in_order [$];
        logic [47:0]  log_newest_after [$];
        int           tag_to_sequence [logic [31:0]];
        int           snapshot_history [NUM_INSTRUMENTS][$];

        // Slice registers
        logic [31:0]  sub_lo [NUM_CLIENTS];
        logic [31:0]  sub_hi [NUM_CLIENTS];
        bit           enable [NUM_CLIENTS];
        mask_change_t mask_changes [NUM_CLIENTS][$];

        mdf_client    clients [NUM_CLIENTS];

        // Status words in packet order
        status_expect_t expected_status [$];
        bit           quiescent;
        longint       packets_accepted;
        longint       status_received;
        logic [31:0]  last_status;
        logic [31:0]  last_read [NUM_CLIENTS][8];

        function new();
            error_limit = 30;
            trace_client = -1;
            errors = 0;
            cycle = 0;
            foreach (clients[c]) clients[c] = new(c);
            reset();
        endfunction

        function void error(string message);
            errors++;
            if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
            if (errors == error_limit) $display("ERROR further errors are not printed");
        endfunction

        function void reset();
            head = 0;
            newest = '0;
            instrument_errors = '0;
            channel_errors = '0;
            order_errors = '0;
            packet_errors = '0;
            log_data.delete();
            log_accepted.delete();
            log_in_order.delete();
            log_newest_after.delete();
            tag_to_sequence.delete();
            foreach (snapshot_history[i]) snapshot_history[i].delete();
            foreach (sub_lo[c]) begin
                sub_lo[c] = '0;
                sub_hi[c] = '0;
                enable[c] = 1;
                restart_masks(c);
                clients[c].reset();
                foreach (last_read[c][a]) last_read[c][a] = '0;
            end
            expected_status.delete();
            quiescent = 0;
            packets_accepted = 0;
            status_received = 0;
        endfunction

        function logic [63:0] mask_of(int client);
            return {sub_hi[client], sub_lo[client]};
        endfunction

        function void restart_masks(int client);
            mask_change_t change;
            change.first_edge = 0;
            change.last_edge = 0;
            change.mask = mask_of(client);
            mask_changes[client].delete();
            mask_changes[client].push_back(change);
        endfunction

        // Masks that can be in the register in the cycle after some edge from first to last
        function void masks_between(int client, longint first, longint last, output logic [63:0] any,
                                    output logic [63:0] sure);
            int count;
            count = mask_changes[client].size();
            any = '0;
            sure = '1;
            for (int k = 0; k < count; k++) begin
                if (mask_changes[client][k].first_edge > last) continue;
                if (k + 1 < count && mask_changes[client][k + 1].last_edge <= first) continue;
                any |= mask_changes[client][k].mask;
                sure &= mask_changes[client][k].mask;
            end
        endfunction

        // Earliest edge after which a live read of the entry is filtered
        function longint filter_edge(int seq);
            return log_accepted[seq] + FILTER_EDGES;
        endfunction

        // Filter outcome for a client that reads the log as the tick is written
        function bit passes_caught_up(int client, int seq, output bit decided);
            logic [63:0] any;
            logic [63:0] sure;
            masks_between(client, filter_edge(seq), filter_edge(seq), any, sure);
            decided = any[channel_of(log_data[seq])] == sure[channel_of(log_data[seq])];
            return any[channel_of(log_data[seq])];
        endfunction

        // Channel first, then instrument, then timestamp order
        function word_kind_e classify(logic [127:0] word);
            if (channel_of(word) == 255) return WORD_CONFIG;
            if (channel_of(word) >= NUM_CHANNELS) return WORD_CHANNEL_ERROR;
            if (instrument_of(word) >= NUM_INSTRUMENTS) return WORD_INSTRUMENT_ERROR;
            if (timestamp_of(word) <= newest) return WORD_OUT_OF_ORDER;
            return WORD_IN_ORDER;
        endfunction

        // Newest in-order timestamp among sequence numbers below the given one
        function logic [47:0] newest_before(int seq);
            if (seq <= 0) return '0;
            if (seq > head) return newest;
            return log_newest_after[seq - 1];
        endfunction

        // Newest in-order update of an instrument below the given sequence number, or -1
        function int update_before(int instrument, int seq);
            int low;
            int high;
            int middle;
            low = 0;
            high = snapshot_history[instrument].size();
            while (low < high) begin
                middle = (low + high) / 2;
                if (snapshot_history[instrument][middle] < seq) low = middle + 1;
                else high = middle;
            end
            if (low == 0) return -1;
            return snapshot_history[instrument][low - 1];
        endfunction

        function bit is_sure(int client, int seq);
            return clients[client].mask_sure[channel_of(log_data[seq])];
        endfunction

        // Accept one ingress word
        function word_kind_e accept(logic [127:0] word);
            word_kind_e kind;
            kind = classify(word);
            case (kind)
                WORD_CONFIG: accept_packet(word);
                WORD_CHANNEL_ERROR: channel_errors++;
                WORD_INSTRUMENT_ERROR: instrument_errors++;
                default: log_tick(word, kind == WORD_IN_ORDER);
            endcase
            return kind;
        endfunction

        function void log_tick(logic [127:0] word, bit in_order);
            int instrument;
            instrument = instrument_of(word);
            if (in_order) begin
                newest = timestamp_of(word);
                snapshot_history[instrument].push_back(head);
            end else begin
                order_errors++;
            end
            if (tag_to_sequence.exists(tag_of(word))) error($sformatf("bench reused tag %0h", tag_of(word)));
            tag_to_sequence[tag_of(word)] = head;
            log_data.push_back(word);
            log_accepted.push_back(cycle);
            log_in_order.push_back(in_order);
            log_newest_after.push_back(newest);
            head++;
        endfunction

        // Register access: the status word holds the value before the access
        function void accept_packet(logic [127:0] word);
            status_expect_t expect_entry;
            logic [7:0] opcode;
            logic [7:0] target;
            logic [7:0] address;
            logic [31:0] data;
            bit write;
            opcode = word[127:120];
            target = word[103:96];
            address = word[95:88];
            data = word[31:0];
            write = opcode == OPCODE_WRITE;
            expect_entry.kind = EXPECT_EXACT;
            expect_entry.value = '0;
            expect_entry.client = -1;
            expect_entry.delivered_at_accept = 0;
            expect_entry.quiescent = quiescent;
            expect_entry.target = target;
            expect_entry.address = address;
            expect_entry.accepted = cycle;
            packets_accepted++;

            if ((opcode != OPCODE_READ && opcode != OPCODE_WRITE) || int'(target) > TARGET_BLOCK) begin
                packet_errors++;
            end else if (int'(target) == TARGET_BLOCK) begin
                case (address)
                    BLOCK_HEAD: expect_entry.value = 32'(head);
                    BLOCK_INSTRUMENT_ERRORS: expect_entry.value = instrument_errors;
                    BLOCK_CHANNEL_ERRORS: expect_entry.value = channel_errors;
                    BLOCK_ORDER_ERRORS: expect_entry.value = order_errors;
                    BLOCK_PACKET_ERRORS: expect_entry.value = packet_errors;
                    default: expect_entry.value = '0;
                endcase
            end else if (address == SLICE_HEAD) begin
                expect_entry.value = 32'(head);
            end else if (address == SLICE_NEWEST_LO) begin
                expect_entry.value = newest[31:0];
            end else if (address == SLICE_NEWEST_HI) begin
                expect_entry.value = {16'h0, newest[47:32]};
            end else if (address < 8'h20 && address[2:0] != 3'd7) begin
                int client;
                client = 4 * int'(target) + int'(address[4:3]);
                expect_entry.client = client;
                case (int'(address[2:0]))
                    CURSOR_SUB_LO: begin
                        expect_entry.value = sub_lo[client];
                        if (write) write_mask(client, {sub_hi[client], data});
                    end
                    CURSOR_SUB_HI: begin
                        expect_entry.value = sub_hi[client];
                        if (write) write_mask(client, {data, sub_lo[client]});
                    end
                    CURSOR_CONTROL: begin
                        expect_entry.value = {31'h0, enable[client]};
                        if (write) write_control(client, data[0]);
                    end
                    CURSOR_STATE: expect_entry.kind = EXPECT_STATE;
                    CURSOR_DELIVERED: begin
                        expect_entry.kind = EXPECT_DELIVERED;
                        expect_entry.delivered_at_accept = clients[client].delivered;
                    end
                    CURSOR_REPLAYS: expect_entry.kind = EXPECT_REPLAYS;
                    default: expect_entry.kind = EXPECT_POSITION;
                endcase
            end
            expected_status.push_back(expect_entry);
        endfunction

        // The write lands MASK_WRITE_EDGES after the packet unless status words can hold it at decode
        function void write_mask(int client, logic [63:0] mask);
            mask_change_t change;
            sub_lo[client] = mask[31:0];
            sub_hi[client] = mask[63:32];
            clients[client].mask_any |= mask;
            clients[client].mask_sure &= mask;
            change.first_edge = cycle + MASK_WRITE_EDGES;
            change.last_edge = expected_status.size() < STATUS_WORDS ? change.first_edge : FOREVER;
            change.mask = mask;
            mask_changes[client].push_back(change);
        endfunction

        function void write_control(int client, bit value);
            mdf_client state;
            state = clients[client];
            if (value == enable[client]) return;
            enable[client] = value;
            if (!value) begin
                state.in_run = 0;
                state.disable_head = head;
            end else begin
                state.last_live = head - 1;
                state.position_low = head;
                state.enable_floor = head;
                state.in_run = 0;
            end
        endfunction

        // Check one status word against the oldest expectation
        function void status(logic [31:0] word);
            status_expect_t expect_entry;
            mdf_client state;
            status_received++;
            last_status = word;
            if (expected_status.size() == 0) begin
                error($sformatf("status word %08h without a packet", word));
                return;
            end
            expect_entry = expected_status.pop_front();
            if (cycle <= expect_entry.accepted + STATUS_EDGES)
                error($sformatf("status word %08h taken %0d edges after its packet, %0d at the earliest",
                                word, cycle - expect_entry.accepted, STATUS_EDGES + 1));
            if (expect_entry.client >= 0) begin
                last_read[expect_entry.client][expect_entry.address[2:0]] = word;
                state = clients[expect_entry.client];
            end
            case (expect_entry.kind)
                EXPECT_EXACT: begin
                    if (word !== expect_entry.value)
                        error($sformatf("status target %0d address %02h: %08h, expected %08h",
                                        expect_entry.target, expect_entry.address, word, expect_entry.value));
                end
                EXPECT_DELIVERED: begin
                    if (longint'(word) < (expect_entry.delivered_at_accept & 64'hFFFF_FFFF)
                        || longint'(word) > (state.delivered & 64'hFFFF_FFFF))
                        error($sformatf("client %0d DELIVERED %0d outside %0d to %0d", expect_entry.client,
                                        word, expect_entry.delivered_at_accept, state.delivered));
                end
                EXPECT_STATE: check_state(expect_entry, word);
                EXPECT_REPLAYS: check_replays(expect_entry, word);
                EXPECT_POSITION: begin
                    if (expect_entry.quiescent && enable[expect_entry.client] && word !== 32'(head))
                        error($sformatf("client %0d POSITION %0d at rest, expected the head %0d",
                                        expect_entry.client, word, head));
                end
                default: ;
            endcase
        endfunction

        function void check_state(status_expect_t expect_entry, logic [31:0] word);
            int client;
            client = expect_entry.client;
            if ((word & ~32'h13) != 0 || word[1:0] > STATE_REPLAY)
                error($sformatf("client %0d STATE %08h has undefined bits", client, word));
            if (!expect_entry.quiescent) return;
            if (enable[client] && word !== 32'h1)
                error($sformatf("client %0d STATE %08h at rest, expected live and not behind", client, word));
            if (!enable[client] && word[1:0] != STATE_IDLE)
                error($sformatf("client %0d STATE %08h while disabled, expected idle", client, word));
        endfunction

        // Passes counted by REPLAYS against the runs of tuser entries seen at the port
        function void check_replays(status_expect_t expect_entry, logic [31:0] word);
            mdf_client state;
            state = clients[expect_entry.client];
            if (word < state.replays_read)
                error($sformatf("client %0d REPLAYS went down from %0d to %0d", state.index, state.replays_read, word));
            state.replays_read = word;
        endfunction

        function void check_passes(mdf_client state);
            int passes;
            int runs;
            passes = int'(state.replays_read - state.replays_at_sync);
            runs = state.runs_since_sync.size();
            if (head <= WATERMARK_DISTANCE && state.replays_read != 0)
                error($sformatf("client %0d REPLAYS %0d before the log could overwrite it", state.index, state.replays_read));
            if (state.no_replay_expected && passes != 0)
                error($sformatf("client %0d started %0d replay passes while keeping up", state.index, passes));
            if (runs > passes)
                error($sformatf("client %0d shows %0d replay runs but REPLAYS rose by %0d", state.index, runs, passes));
            foreach (state.runs_since_sync[r]) begin
                if (state.runs_since_sync[r] > passes - runs + 1)
                    error($sformatf("client %0d replayed one instrument %0d times in at most %0d passes",
                                    state.index, state.runs_since_sync[r], passes - runs + 1));
            end
            state.runs_since_sync.delete();
            state.replays_at_sync = state.replays_read;
        endfunction

        // One entry taken at a client port
        function void client_entry(int client, logic [127:0] entry, bit replayed, longint first_beat);
            mdf_client state;
            int seq;
            logic [63:0] any;
            logic [63:0] sure;
            state = clients[client];
            state.delivered++;
            if (!tag_to_sequence.exists(tag_of(entry))) begin
                error($sformatf("client %0d received %032h, which was never logged", client, entry));
                return;
            end
            seq = tag_to_sequence[tag_of(entry)];
            if (entry !== log_data[seq]) begin
                error($sformatf("client %0d received %032h for sequence %0d, logged %032h",
                                client, entry, seq, log_data[seq]));
                return;
            end
            if (!enable[client] && seq >= state.disable_head)
                error($sformatf("client %0d received sequence %0d, logged after it was disabled", client, seq));
            if (replayed && !state.mask_any[channel_of(entry)])
                error($sformatf("client %0d received sequence %0d on channel %0d, not subscribed",
                                client, seq, channel_of(entry)));
            if (!replayed && first_beat - BEAT_EDGES < filter_edge(seq))
                error($sformatf("client %0d took the first beat of sequence %0d %0d edges after its tick, %0d at the earliest",
                                client, seq, first_beat - log_accepted[seq], FILTER_EDGES + BEAT_EDGES));
            else if (!replayed) begin
                masks_between(client, filter_edge(seq), first_beat - BEAT_EDGES, any, sure);
                if (!any[channel_of(entry)])
                    error($sformatf("client %0d received sequence %0d on channel %0d, not subscribed between edges %0d and %0d",
                                    client, seq, channel_of(entry), filter_edge(seq), first_beat - BEAT_EDGES));
            end
            if (client == trace_client)
                $display("trace cycle %0d client %0d %s seq %0d instrument %0d channel %0d ts %0d head %0d",
                         cycle, client, replayed ? "replay" : "live", seq, instrument_of(entry),
                         channel_of(entry), timestamp_of(entry), head);
            if (replayed) replay_entry(state, seq, entry);
            else live_entry(state, seq, entry, first_beat);
        endfunction

        function void live_entry(mdf_client state, int seq, logic [127:0] entry, longint first_beat);
            if (state.in_run) begin
                close_run(state, seq);
            end else begin
                if (seq <= state.last_live)
                    error($sformatf("client %0d received sequence %0d after %0d", state.index, seq, state.last_live));
                else
                    account_gap(state, state.last_live + 1, seq, first_beat - BEAT_EDGES, 1'b1);
            end
            if (seq > state.last_live) state.last_live = seq;
            if (seq + 1 > state.position_low) state.position_low = seq + 1;
            if (log_in_order[seq]) note_timestamp(state, entry);
        endfunction

        function void note_timestamp(mdf_client state, logic [127:0] entry);
            if (timestamp_of(entry) > state.last_timestamp[instrument_of(entry)])
                state.last_timestamp[instrument_of(entry)] = timestamp_of(entry);
        endfunction

        // The log is read in order, one entry a cycle at most, so an entry read before the live entry
        // at last was filtered at least one edge per entry between them before it.
        function bit sure_in_gap(mdf_client state, int seq, int last, longint last_filter, bit chained);
            longint first_edge;
            longint last_edge;
            logic [63:0] any;
            logic [63:0] sure;
            if (seq < state.chain_floor || seq < state.enable_floor) return is_sure(state.index, seq);
            first_edge = filter_edge(seq);
            last_edge = chained ? last_filter - longint'(last - seq) : last_filter;
            if (last_edge < first_edge) last_edge = first_edge;
            masks_between(state.index, first_edge, last_edge, any, sure);
            return sure[channel_of(log_data[seq])];
        endfunction

        // Every subscribed entry between two live entries must have been delivered
        function void check_gap(mdf_client state, int first, int last, longint last_filter, bit chained);
            int missed;
            missed = 0;
            for (int seq = first; seq < last; seq++) begin
                if (seq >= state.enable_floor && sure_in_gap(state, seq, last, last_filter, chained)) begin
                    if (missed == 0)
                        error($sformatf("client %0d missed sequence %0d (channel %0d) before %0d",
                                        state.index, seq, channel_of(log_data[seq]), last));
                    missed++;
                end
            end
        endfunction

        function bit has_sure(mdf_client state, int first, int last);
            for (int seq = first; seq < last; seq++)
                if (seq >= state.enable_floor && is_sure(state.index, seq)) return 1;
            return 0;
        endfunction

        // A pass that delivered nothing is only visible as a jump of more than the watermark distance
        function void account_gap(mdf_client state, int first, int last, longint last_filter, bit chained);
            if (last - first < WATERMARK_DISTANCE || !has_sure(state, first, last)) begin
                check_gap(state, first, last, last_filter, chained);
                return;
            end
            open_run(state, first);
            close_run(state, last);
        endfunction

        function void open_run(mdf_client state, int position_low);
            state.in_run = 1;
            state.run_position_low = position_low;
            state.run_bound = newest_before(position_low);
            state.run_rejoin_low = position_low + WATERMARK_DISTANCE;
            foreach (state.run_count[i]) state.run_count[i] = 0;
            state.run_max = 0;
        endfunction

        function void replay_entry(mdf_client state, int seq, logic [127:0] entry);
            int instrument;
            int newer;
            instrument = instrument_of(entry);
            state.replayed_entries++;
            if (!state.in_run) open_run(state, state.position_low);
            if (state.no_replay_expected)
                error($sformatf("client %0d replayed sequence %0d while keeping up", state.index, seq));
            if (!log_in_order[seq]) begin
                error($sformatf("client %0d replayed out-of-order sequence %0d, which is never in the snapshot",
                                state.index, seq));
                return;
            end
            newer = update_before(instrument, state.run_rejoin_low);
            if (newer > seq)
                error($sformatf("client %0d replayed instrument %0d at sequence %0d, the snapshot held %0d",
                                state.index, instrument, seq, newer));
            if (timestamp_of(entry) <= state.run_bound)
                error($sformatf("client %0d replayed instrument %0d timestamp %0d, not above its bound %0d",
                                state.index, instrument, timestamp_of(entry), state.run_bound));
            state.run_count[instrument]++;
            if (state.run_count[instrument] > state.run_max) state.run_max = state.run_count[instrument];
            note_timestamp(state, entry);
        endfunction

        // The cursor has rejoined at R, at or below the given sequence number
        function void close_run(mdf_client state, int rejoined);
            int previous;
            int rejoin_low;
            int update;
            int missing;
            bit skip;
            previous = rejoined - 1;
            while (previous >= state.run_position_low && !is_sure(state.index, previous)) previous--;
            rejoin_low = previous + 1;
            if (state.run_rejoin_low > rejoin_low) rejoin_low = state.run_rejoin_low;
            if (rejoined < state.run_rejoin_low - 1) begin
                error($sformatf("client %0d rejoined at sequence %0d, before the watermark allowed (%0d)",
                                state.index, rejoined, state.run_rejoin_low));
                rejoin_low = rejoined;
            end
            missing = 0;
            for (int instrument = 0; instrument < NUM_INSTRUMENTS; instrument++) begin
                // Updates below the position at departure were read from the log and checked there
                update = update_before(instrument, rejoin_low);
                if (update < 0 || update < state.enable_floor || update < state.run_position_low) continue;
                if (!is_sure(state.index, update)) continue;
                skip = 0;
                foreach (snapshot_history[instrument][u]) begin
                    if (snapshot_history[instrument][u] >= rejoin_low && snapshot_history[instrument][u] < rejoined
                        && !is_sure(state.index, snapshot_history[instrument][u])) skip = 1;
                end
                if (skip) continue;
                if (state.last_timestamp[instrument] < timestamp_of(log_data[update])) begin
                    if (missing == 0)
                        error($sformatf("client %0d lost instrument %0d: sequence %0d timestamp %0d neither delivered nor replayed before rejoining at %0d",
                                        state.index, instrument, update, timestamp_of(log_data[update]), rejoin_low));
                    missing++;
                end
            end
            if (missing > 1) error($sformatf("client %0d lost %0d instruments in one replay", state.index, missing));
            state.runs_since_sync.push_back(state.run_max);
            state.in_run = 0;
            state.chain_floor = rejoined;
            if (rejoin_low > state.position_low) state.position_low = rejoin_low;
            if (rejoin_low - 1 > state.last_live) state.last_live = rejoin_low - 1;
        endfunction

        // Call after every client has drained and every register was read at rest
        function void settle();
            mdf_client state;
            foreach (clients[c]) begin
                state = clients[c];
                if (enable[c]) begin
                    if (state.in_run) close_run(state, head);
                    else account_gap(state, state.last_live + 1, head, cycle, 1'b0);
                    state.last_live = head - 1;
                    state.position_low = head;
                end else begin
                    state.in_run = 0;
                end
                check_passes(state);
                state.mask_sure = mask_of(c);
                state.mask_any = mask_of(c);
                restart_masks(c);
            end
        endfunction

        function int pending_status();
            return expected_status.size();
        endfunction
    endclass

endpackage
