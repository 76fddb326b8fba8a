// Cursor equivalence miter

module cursor_miter (
    input logic         clk,
    input logic         reset,
    input logic         scan_en,
    input logic [31:0]  head,
    input logic [31:0]  watermark,
    input logic [47:0]  newest,
    input logic         enable,
    input logic         control_write,
    input logic         control_value,
    input logic [63:0]  mask,
    input logic         granted,
    input logic [8:0]   start_entry,
    input logic         read_load,
    input logic [127:0] read_data,
    input logic         tready
);

    localparam int PREFETCH_DEPTH = 8;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] REPLAY = 2'd2;

    logic started = 1'b0;

    logic         original_request_valid;
    logic [5:0]   original_request_bank;
    logic [7:0]   original_request_row;
    logic [8:0]   original_snapshot_entry;
    logic         original_replay_settled;
    logic         original_pass_start;
    logic [1:0]   original_state;
    logic         original_behind;
    logic [31:0]  original_position_status;
    logic         original_delivered;
    logic [63:0]  original_tdata;
    logic         original_tvalid;
    logic         original_tlast;
    logic         original_tuser;

    logic         mutant_request_valid;
    logic [5:0]   mutant_request_bank;
    logic [7:0]   mutant_request_row;
    logic [8:0]   mutant_snapshot_entry;
    logic         mutant_replay_settled;
    logic         mutant_pass_start;
    logic [1:0]   mutant_state;
    logic         mutant_behind;
    logic [31:0]  mutant_position_status;
    logic         mutant_delivered;
    logic [63:0]  mutant_tdata;
    logic         mutant_tvalid;
    logic         mutant_tlast;
    logic         mutant_tuser;

    // Start from the reset state
    always_ff @(posedge clk) started <= 1'b1;

    always @* begin
        if (!started) assume (reset);
    end

    mdf_cursor #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_original (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .head            (head),
        .watermark       (watermark),
        .newest          (newest),
        .enable          (enable),
        .control_write   (control_write),
        .control_value   (control_value),
        .mask            (mask),
        .request_valid   (original_request_valid),
        .request_bank    (original_request_bank),
        .request_row     (original_request_row),
        .snapshot_entry  (original_snapshot_entry),
        .replay_settled  (original_replay_settled),
        .pass_start      (original_pass_start),
        .granted         (granted),
        .start_entry     (start_entry),
        .read_load       (read_load),
        .read_data       (read_data),
        .state           (original_state),
        .behind          (original_behind),
        .position_status (original_position_status),
        .delivered       (original_delivered),
        .tdata           (original_tdata),
        .tvalid          (original_tvalid),
        .tready          (tready),
        .tlast           (original_tlast),
        .tuser           (original_tuser)
    );

    mdf_cursor_mutant #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_mutant (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .head            (head),
        .watermark       (watermark),
        .newest          (newest),
        .enable          (enable),
        .control_write   (control_write),
        .control_value   (control_value),
        .mask            (mask),
        .request_valid   (mutant_request_valid),
        .request_bank    (mutant_request_bank),
        .request_row     (mutant_request_row),
        .snapshot_entry  (mutant_snapshot_entry),
        .replay_settled  (mutant_replay_settled),
        .pass_start      (mutant_pass_start),
        .granted         (granted),
        .start_entry     (start_entry),
        .read_load       (read_load),
        .read_data       (read_data),
        .state           (mutant_state),
        .behind          (mutant_behind),
        .position_status (mutant_position_status),
        .delivered       (mutant_delivered),
        .tdata           (mutant_tdata),
        .tvalid          (mutant_tvalid),
        .tready          (tready),
        .tlast           (mutant_tlast),
        .tuser           (mutant_tuser)
    );

    // Compare every output on every step
    always @* begin
        assert (original_request_valid == mutant_request_valid);
        assert (original_request_bank == mutant_request_bank);
        assert (original_request_row == mutant_request_row);
        assert (original_snapshot_entry == mutant_snapshot_entry);
        assert (original_replay_settled == mutant_replay_settled);
        assert (original_pass_start == mutant_pass_start);
        assert (original_state == mutant_state);
        assert (original_behind == mutant_behind);
        assert (original_position_status == mutant_position_status);
        assert (original_delivered == mutant_delivered);
        assert (original_tdata == mutant_tdata);
        assert (original_tvalid == mutant_tvalid);
        assert (original_tlast == mutant_tlast);
        assert (original_tuser == mutant_tuser);
    end

    // Hold the invariants that make the comparison inductive: every register
    // equal except position, which only matters outside the idle state
    always @* begin
        assert (u_original.state != 2'd3);
        assert (!(u_original.state == REPLAY && u_original.request_valid) || u_original.request_bank[5:4] != 2'b00);
        assert (u_original.state == IDLE || u_original.position == u_mutant.position);
        assert (u_original.state == u_mutant.state);
        assert (u_original.behind == u_mutant.behind);
        assert (u_original.read_position == u_mutant.read_position);
        assert (u_original.fresh == u_mutant.fresh);
        assert (u_original.snapshot_count == u_mutant.snapshot_count);
        assert (u_original.replay_timestamp == u_mutant.replay_timestamp);
        assert (u_original.final_timestamp == u_mutant.final_timestamp);
        assert (u_original.snapshot_last == u_mutant.snapshot_last);
        assert (u_original.request_valid == u_mutant.request_valid);
        assert (u_original.request_bank == u_mutant.request_bank);
        assert (u_original.request_row == u_mutant.request_row);
        assert (u_original.request_last == u_mutant.request_last);
        assert (u_original.issued_snapshot == u_mutant.issued_snapshot);
        assert (u_original.issued_last == u_mutant.issued_last);
        assert (u_original.read_entry == u_mutant.read_entry);
        assert (u_original.read_snapshot == u_mutant.read_snapshot);
        assert (u_original.read_last == u_mutant.read_last);
        assert (u_original.read_valid == u_mutant.read_valid);
        assert (u_original.bound == u_mutant.bound);
        assert (u_original.slot_entry == u_mutant.slot_entry);
        assert (u_original.slot_replay == u_mutant.slot_replay);
        assert (u_original.write_slot == u_mutant.write_slot);
        assert (u_original.read_slot == u_mutant.read_slot);
        assert (u_original.stored == u_mutant.stored);
        assert (u_original.reserved == u_mutant.reserved);
        assert (u_original.phase == u_mutant.phase);
    end

endmodule
