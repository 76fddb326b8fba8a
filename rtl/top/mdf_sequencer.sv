// Sequence stamp and block counters

module mdf_sequencer (
    input  logic         clk,
    input  logic         core_rst_n,

    input  logic         take,
    input  logic [127:0] word_data,
    input  logic         word_channel_error,
    input  logic         word_instrument_error,
    input  logic         word_logged,
    input  logic         word_in_order,
    input  logic         packet_error,
    output logic [47:0]  newest_timestamp,

    output logic         tick_valid,
    output logic [31:0]  tick_sequence,
    output logic [127:0] tick_data,

    output logic [31:0]  head,
    output logic [31:0]  instrument_errors,
    output logic [31:0]  channel_errors,
    output logic [31:0]  order_errors,
    output logic [31:0]  packet_errors
);

    logic log_tick;

    assign log_tick = take & word_logged;

    // Stamp logged ticks and count dropped words
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            tick_valid <= 1'b0;
            head <= '0;
            newest_timestamp <= '0;
            instrument_errors <= '0;
            channel_errors <= '0;
            order_errors <= '0;
            packet_errors <= '0;
        end else begin
            tick_valid <= log_tick;
            if (log_tick) begin
                head <= head + 32'd1;
            end
            if (log_tick && word_in_order) begin
                newest_timestamp <= word_data[47:0];
            end
            if (log_tick && !word_in_order) begin
                order_errors <= order_errors + 32'd1;
            end
            if (take && word_channel_error) begin
                channel_errors <= channel_errors + 32'd1;
            end
            if (take && word_instrument_error) begin
                instrument_errors <= instrument_errors + 32'd1;
            end
            if (packet_error) begin
                packet_errors <= packet_errors + 32'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (log_tick) begin
            tick_sequence <= head;
            tick_data <= word_data;
        end
    end

endmodule
