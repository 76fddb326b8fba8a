// Client cursor

module mdf_cursor #(
    parameter int PREFETCH_DEPTH = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Slice state
    input  logic [31:0]  head,
    input  logic [31:0]  watermark,
    input  logic [47:0]  newest,

    // Control
    input  logic         enable,
    input  logic         control_write,
    input  logic         control_value,
    input  logic [63:0]  mask,

    // Requests
    output logic         request_valid,
    output logic [5:0]   request_bank,
    output logic [7:0]   request_row,
    output logic [8:0]   snapshot_entry,
    output logic         replay_settled,
    output logic         pass_start,
    input  logic         granted,
    input  logic [8:0]   start_entry,

    // Read data
    input  logic         read_load,
    input  logic [127:0] read_data,

    // Status
    output logic [1:0]   state,
    output logic         behind,
    output logic [31:0]  position_status,
    output logic         delivered,

    // Client stream
    output logic [63:0]  tdata,
    output logic         tvalid,
    input  logic         tready,
    output logic         tlast,
    output logic         tuser
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] LIVE = 2'd1;
    localparam logic [1:0] REPLAY = 2'd2;
    localparam logic [3:0] DEPTH = 4'(PREFETCH_DEPTH);
    localparam logic [8:0] LAST_COUNT = 9'd511;

    // Check the prefetch depth
    initial begin
        assert (PREFETCH_DEPTH >= 2 && PREFETCH_DEPTH <= 8);
    end

    logic                             enable_set;
    logic                             enable_clear;
    logic [31:0]                      position;
    logic [31:0]                      read_position;
    logic                             fresh;
    logic                             request_snapshot;
    logic                             request_last;
    logic                             pending_log;
    logic [31:0]                      lag;
    logic                             behind_now;
    logic [3:0]                       reserved;
    logic                             slot_free;
    logic                             cancel;
    logic                             request_open;
    logic                             want_log;
    logic                             want_snapshot;
    logic                             load;
    logic                             load_log;
    logic                             load_snapshot;
    logic [8:0]                       entry_used;
    logic [8:0]                       snapshot_last;
    logic [8:0]                       snapshot_count;
    logic                             last_load;
    logic                             leave_log;
    logic                             repeat_pass;
    logic                             rejoin;
    logic [47:0]                      replay_timestamp;
    logic [47:0]                      final_timestamp;
    logic                             issued_snapshot;
    logic                             issued_last;
    logic                             read_clk;
    logic                             read_valid;
    logic [127:0]                     read_entry;
    logic                             read_snapshot;
    logic                             read_last;
    logic [5:0]                       channel;
    logic [47:0]                      timestamp;
    logic                             subscribed;
    logic                             newer;
    logic                             final_newer;
    logic                             keep;
    logic                             drop;
    logic [47:0]                      bound;
    logic [PREFETCH_DEPTH-1:0]        write_slot;
    logic [PREFETCH_DEPTH-1:0]        read_slot;
    logic [PREFETCH_DEPTH-1:0][127:0] slot_entry;
    logic [PREFETCH_DEPTH-1:0]        slot_replay;
    logic [3:0]                       stored;
    logic [3:0]                       stored_kept;
    logic [3:0]                       reserved_kept;
    logic                             phase;
    logic                             available;
    logic                             egress_load;
    logic                             advance;
    logic                             pop;
    logic [63:0]                      next_beat;
    logic                             next_replay;

    // Decode the control write
    assign enable_set = control_write & control_value & ~enable;
    assign enable_clear = control_write & ~control_value & enable;

    // Compare the oldest unread position with the watermark
    assign request_snapshot = |request_bank[5:4];
    assign pending_log = request_valid & ~request_snapshot;
    assign lag = read_position - watermark;
    assign behind_now = (state != IDLE) & lag[31];

    // Decide the next request
    assign slot_free = reserved < DEPTH;
    assign cancel = request_valid & ~granted & (enable_clear | (pending_log & behind));
    assign request_open = ~request_valid | granted | cancel;
    assign want_log = (state == LIVE) & ~behind & (position != head) & ~enable_clear;
    assign want_snapshot = (state == REPLAY) & ~enable_clear;
    assign load = slot_free & request_open & (want_log | want_snapshot);
    assign load_log = load & want_log;
    assign load_snapshot = load & want_snapshot;
    assign snapshot_entry = snapshot_last + 9'd1;
    assign entry_used = fresh ? start_entry : snapshot_entry;
    assign last_load = load_snapshot & ~fresh & (snapshot_count == LAST_COUNT);

    // Decide the pass boundaries
    assign leave_log = (state == LIVE) & behind & ~enable_clear;
    assign repeat_pass = last_load & behind;
    assign rejoin = last_load & ~behind;
    assign pass_start = leave_log | repeat_pass;
    assign replay_settled = (state == REPLAY) & ~fresh;

    // Cursor state
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= LIVE;
            behind <= 1'b0;
            position <= 32'd0;
            read_position <= 32'd0;
            fresh <= 1'b0;
            snapshot_count <= 9'd0;
        end else begin
            if (enable_clear) begin
                state <= IDLE;
            end else if (enable_set) begin
                state <= LIVE;
            end else if (pass_start) begin
                state <= REPLAY;
            end else if (rejoin) begin
                state <= LIVE;
            end

            if (enable_set | pass_start) begin
                behind <= 1'b0;
            end else if (behind_now) begin
                behind <= 1'b1;
            end

            if (enable_set | pass_start) begin
                position <= head;
            end else if (load_log) begin
                position <= position + 32'd1;
            end else if (cancel & pending_log) begin
                position <= read_position;
            end

            // Keep the oldest unread position, one behind a pending log request
            if (enable_set | pass_start) begin
                read_position <= head;
            end else if (granted & pending_log) begin
                read_position <= read_position + 32'd1;
            end

            if (pass_start) begin
                fresh <= 1'b1;
            end else if (load_snapshot | enable_clear) begin
                fresh <= 1'b0;
            end

            if (load_snapshot) begin
                snapshot_count <= fresh ? 9'd1 : snapshot_count + 9'd1;
            end
        end
    end

    assign position_status = read_position;

    // Replay pass data
    always_ff @(posedge clk) begin
        if (pass_start) begin
            replay_timestamp <= newest;
        end

        if (last_load) begin
            final_timestamp <= replay_timestamp;
        end

        if (load_snapshot) begin
            snapshot_last <= entry_used;
        end
    end

    // Request register
    always_ff @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else if (load) begin
            request_valid <= 1'b1;
        end else if (granted | cancel) begin
            request_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_log) begin
            request_bank <= {2'b00, 4'b0001 << position[1:0]};
            request_row <= position[9:2];
            request_last <= 1'b0;
        end else if (load_snapshot) begin
            request_bank <= {entry_used[0], ~entry_used[0], 4'b0000};
            request_row <= entry_used[8:1];
            request_last <= last_load;
        end
    end

    // Follow the granted read
    always_ff @(posedge clk) begin
        if (granted) begin
            issued_snapshot <= request_snapshot;
            issued_last <= request_last;
        end
    end

    // Read register
    mdf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_entry <= read_data;
        read_snapshot <= issued_snapshot;
        read_last <= issued_last;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_load;
        end
    end

    // Filter
    assign channel = read_entry[109:104];
    assign timestamp = read_entry[47:0];
    assign subscribed = mask[channel];
    assign newer = timestamp > bound;
    assign final_newer = final_timestamp > bound;
    assign keep = read_valid & subscribed & (~read_snapshot | newer);
    assign drop = read_valid & ~keep;

    // Keep the bound in filter order
    always_ff @(posedge clk) begin
        if (reset) begin
            bound <= 48'd0;
        end else if (enable_set) begin
            bound <= newest;
        end else if (read_valid & ~read_snapshot & newer) begin
            bound <= timestamp;
        end else if (read_valid & read_snapshot & read_last & final_newer) begin
            bound <= final_timestamp;
        end
    end

    // Prefetch slots
    // A dropped entry is written too and then overwritten, because the write
    // pointer moves only for a kept entry. The filter stays off the gate enable.
    generate
        for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : slots
            logic         slot_clk;
            logic [127:0] entry;
            logic         replay;

            mdf_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (read_valid & write_slot[slot]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                entry <= read_entry;
                replay <= read_snapshot;
            end

            assign slot_entry[slot] = entry;
            assign slot_replay[slot] = replay;
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (reset) begin
            write_slot <= PREFETCH_DEPTH'(1);
            read_slot <= PREFETCH_DEPTH'(1);
            stored <= 4'd0;
            reserved <= 4'd0;
        end else begin
            if (keep) begin
                write_slot <= {write_slot[PREFETCH_DEPTH-2:0], write_slot[PREFETCH_DEPTH-1]};
            end

            if (pop) begin
                read_slot <= {read_slot[PREFETCH_DEPTH-2:0], read_slot[PREFETCH_DEPTH-1]};
            end

            stored <= pop ? stored_kept - 4'd1 : stored_kept;
            reserved <= pop ? reserved_kept - 4'd1 : reserved_kept;
        end
    end

    // Count the slots before the egress release
    // tready arrives late, so it only picks between two counts made ahead.
    assign stored_kept = stored + {3'd0, keep};
    assign reserved_kept = reserved + {3'd0, load} - {3'd0, cancel} - {3'd0, drop};

    // Select the next beat
    always_comb begin
        next_beat = 64'd0;
        next_replay = 1'b0;
        for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
            next_beat = next_beat | ({64{read_slot[slot] & phase}} & slot_entry[slot][127:64]);
            next_beat = next_beat | ({64{read_slot[slot] & ~phase}} & slot_entry[slot][63:0]);
            next_replay = next_replay | (read_slot[slot] & slot_replay[slot]);
        end
    end

    // Egress register
    // tready reaches the load and the slot release without a register, so a
    // beat is taken in the cycle in which tready is seen.
    assign available = stored != 4'd0;
    assign egress_load = ~tvalid | tready;
    assign advance = egress_load & available;
    assign pop = advance & phase;

    always_ff @(posedge clk) begin
        if (reset) begin
            tvalid <= 1'b0;
            tlast <= 1'b0;
            tuser <= 1'b0;
            phase <= 1'b0;
        end else if (egress_load) begin
            tvalid <= available;
            if (available) begin
                tlast <= phase;
                tuser <= next_replay;
                phase <= ~phase;
            end
        end
    end

    // Load the data whenever the register is free, one gate from tready
    always_ff @(posedge clk) begin
        if (egress_load) begin
            tdata <= next_beat;
        end
    end

    // Count the delivered entries
    always_ff @(posedge clk) begin
        if (reset) begin
            delivered <= 1'b0;
        end else begin
            delivered <= tvalid & tready & tlast;
        end
    end

endmodule
