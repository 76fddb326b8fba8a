// Slice write port

module mdf_write (
    input  logic         clk,
    input  logic         reset,

    // Write broadcast
    input  logic         bc_valid,
    input  logic [31:0]  bc_seq,
    input  logic [127:0] bc_data,

    // Log banks
    output logic [3:0]   log_write,
    output logic [7:0]   log_row,
    output logic [127:0] log_data,

    // Snapshot banks
    output logic [1:0]   snap_claim,
    output logic [1:0]   snap_write,
    output logic [7:0]   snap_row,
    output logic [127:0] snap_data,

    // Slice state
    output logic [31:0]  head,
    output logic [31:0]  watermark,
    output logic [47:0]  newest,
    output logic         cleared
);

    localparam logic [31:0] LOG_WINDOW = 32'd1008;

    logic         tick_valid;
    logic [31:0]  tick_seq;
    logic [127:0] tick_data;
    logic [47:0]  tick_timestamp;
    logic         tick_bank;
    logic         in_order;
    logic         clearing;
    logic [7:0]   clear_row;

    // Register the broadcast
    always_ff @(posedge clk) begin
        if (reset) begin
            tick_valid <= 1'b0;
        end else begin
            tick_valid <= bc_valid & cleared;
        end
    end

    always_ff @(posedge clk) begin
        tick_seq <= bc_seq;
        tick_data <= bc_data;
    end

    assign tick_timestamp = tick_data[47:0];
    assign tick_bank = tick_data[112];
    assign in_order = tick_timestamp > newest;

    // Clear the snapshot after reset
    assign clearing = ~cleared & ~reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            clear_row <= 8'd0;
            cleared <= 1'b0;
        end else if (clearing) begin
            clear_row <= clear_row + 8'd1;
            cleared <= (clear_row == 8'd255);
        end
    end

    // Log write
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            log_write[bank] = tick_valid & (tick_seq[1:0] == 2'(bank));
        end
    end

    assign log_row = tick_seq[9:2];
    assign log_data = tick_data;

    // Snapshot write
    // The bank is claimed for every tick so that the order compare stays off the
    // grant path. An out-of-order tick then only costs the cursors one cycle.
    assign snap_claim[0] = clearing | (tick_valid & ~tick_bank);
    assign snap_claim[1] = clearing | (tick_valid & tick_bank);
    assign snap_write[0] = clearing | (tick_valid & in_order & ~tick_bank);
    assign snap_write[1] = clearing | (tick_valid & in_order & tick_bank);
    assign snap_row = clearing ? clear_row : tick_data[120:113];
    assign snap_data = clearing ? 128'd0 : tick_data;

    // Head and newest in-order timestamp
    always_ff @(posedge clk) begin
        if (reset) begin
            head <= 32'd0;
            watermark <= 32'd0 - LOG_WINDOW;
            newest <= 48'd0;
        end else if (tick_valid) begin
            head <= tick_seq + 32'd1;
            watermark <= tick_seq + 32'd1 - LOG_WINDOW;
            if (in_order) begin
                newest <= tick_timestamp;
            end
        end
    end

endmodule
