// Ingress register and skid buffer

module mdf_ingress (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         ingress_enable,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [127:0] in_data,

    input  logic         take,
    input  logic [47:0]  newest_timestamp,
    output logic         word_valid,
    output logic [127:0] word_data,
    output logic         word_config,
    output logic         word_channel_error,
    output logic         word_instrument_error,
    output logic         word_logged,
    output logic         word_in_order
);

    logic         accept;
    logic         word_load;
    logic         skid_valid;
    logic         skid_valid_next;
    logic [127:0] skid_data;
    logic [6:0]   instrument_high;
    logic [7:0]   channel;
    logic [47:0]  timestamp;

    assign accept = in_valid & in_ready;
    assign word_load = !word_valid | take;

    // Park a word in the skid entry while the ingress register waits
    assign skid_valid_next = skid_valid ? !word_load : accept & !word_load;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            word_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (word_load) begin
                word_valid <= skid_valid | accept;
            end
            skid_valid <= skid_valid_next;
            in_ready <= ingress_enable & !skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (word_load) begin
            word_data <= skid_valid ? skid_data : in_data;
        end
        if (accept && !skid_valid) begin
            skid_data <= in_data;
        end
    end

    // Classify the word in the ingress register
    assign instrument_high = word_data[127:121];
    assign channel = word_data[111:104];
    assign timestamp = word_data[47:0];

    assign word_config = channel == 8'hFF;
    assign word_channel_error = !word_config & (channel[7:6] != 2'b00);
    assign word_instrument_error = !word_config & !word_channel_error & (instrument_high != 7'd0);
    assign word_logged = !word_config & !word_channel_error & !word_instrument_error;
    assign word_in_order = timestamp > newest_timestamp;

endmodule
