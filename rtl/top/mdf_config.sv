// Configuration packet decode

module mdf_config (
    input  logic         clk,
    input  logic         core_rst_n,

    input  logic         word_valid,
    input  logic         word_config,
    input  logic [7:0]   opcode,
    input  logic [7:0]   target,
    input  logic [7:0]   address,
    input  logic [31:0]  write_data,
    input  logic         status_full,
    output logic         take,
    output logic         reserve,
    output logic         packet_error,

    input  logic [31:0]  head,
    input  logic [31:0]  instrument_errors,
    input  logic [31:0]  channel_errors,
    input  logic [31:0]  order_errors,
    input  logic [31:0]  packet_errors,

    output logic [7:0]   cfg_valid,
    output logic         cfg_write,
    output logic [7:0]   cfg_address,
    output logic [31:0]  cfg_wdata,

    output logic         local_valid,
    output logic [31:0]  local_rdata
);

    // Block and error answers wait the seven cycles that a slice answer takes from this stage to the north
    // registers of the broadcast, so that every answer reaches the status FIFO in packet order.
    localparam int ANSWER_DELAY = 7;

    logic        opcode_known;
    logic        target_slice;
    logic        target_block;
    logic        slice_access;
    logic        block_access;
    logic        local_answer;
    logic [31:0] block_rdata;

    logic [ANSWER_DELAY-1:0] answer_valid;
    logic [31:0]             answer_rdata [ANSWER_DELAY];

    // Hold a packet at decode while its status word has no room
    assign take = word_valid & !(word_config & status_full);
    assign reserve = take & word_config;

    // Decode opcode and target
    assign opcode_known = (opcode == 8'h01) | (opcode == 8'h02);
    assign target_slice = target[7:3] == 5'd0;
    assign target_block = target == 8'd8;

    assign slice_access = reserve & opcode_known & target_slice;
    assign block_access = reserve & opcode_known & target_block;
    assign packet_error = reserve & !(opcode_known & (target_slice | target_block));
    assign local_answer = block_access | packet_error;

    // Read the block registers before the packet's own count
    always_comb begin
        case (address)
            8'h00: block_rdata = head;
            8'h01: block_rdata = instrument_errors;
            8'h02: block_rdata = channel_errors;
            8'h03: block_rdata = order_errors;
            8'h04: block_rdata = packet_errors;
            default: block_rdata = '0;
        endcase
    end

    // Register the slice access
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_valid <= '0;
        end else begin
            cfg_valid <= {8{slice_access}} & (8'd1 << target[2:0]);
        end
    end

    always_ff @(posedge clk) begin
        if (slice_access) begin
            cfg_write <= opcode == 8'h02;
            cfg_address <= address;
            cfg_wdata <= write_data;
        end
    end

    // Delay local answers to the slice answer latency
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            answer_valid <= '0;
        end else begin
            answer_valid <= {answer_valid[ANSWER_DELAY-2:0], local_answer};
        end
    end

    always_ff @(posedge clk) begin
        if (local_answer) begin
            answer_rdata[0] <= block_access ? block_rdata : 32'd0;
        end
        for (int stage = 1; stage < ANSWER_DELAY; stage++) begin
            if (answer_valid[stage-1]) begin
                answer_rdata[stage] <= answer_rdata[stage-1];
            end
        end
    end

    assign local_valid = answer_valid[ANSWER_DELAY-1];
    assign local_rdata = answer_rdata[ANSWER_DELAY-1];

endmodule
