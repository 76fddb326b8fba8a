// Slice registers

module mdf_registers (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    // Register access
    input  logic             cfg_valid,
    input  logic             cfg_write,
    input  logic [7:0]       cfg_address,
    input  logic [31:0]      cfg_wdata,
    output logic             rsp_valid,
    output logic [31:0]      rsp_rdata,

    // Cursor control
    output logic [3:0]       enable,
    output logic [3:0]       control_write,
    output logic             control_value,
    output logic [3:0][63:0] mask,

    // Cursor status
    input  logic [3:0][1:0]  cursor_state,
    input  logic [3:0]       cursor_behind,
    input  logic [3:0][31:0] cursor_position,
    input  logic [3:0]       delivered,
    input  logic [3:0]       pass_start,

    // Slice status
    input  logic [31:0]      head,
    input  logic [47:0]      newest
);

    localparam logic [2:0] SUB_LO = 3'd0;
    localparam logic [2:0] SUB_HI = 3'd1;
    localparam logic [2:0] CONTROL = 3'd2;
    localparam logic [2:0] STATE = 3'd3;
    localparam logic [2:0] DELIVERED = 3'd4;
    localparam logic [2:0] REPLAYS = 3'd5;
    localparam logic [2:0] POSITION = 3'd6;
    localparam logic [7:0] HEAD = 8'h20;
    localparam logic [7:0] NEWEST_LO = 8'h21;
    localparam logic [7:0] NEWEST_HI = 8'h22;

    logic             access_valid;
    logic             access_write;
    logic [7:0]       access_address;
    logic [31:0]      access_wdata;
    logic             cursor_space;
    logic [1:0]       cursor_index;
    logic [2:0]       cursor_register;
    logic [3:0]       write_sub_lo;
    logic [3:0]       write_sub_hi;
    logic [3:0][31:0] sub_lo;
    logic [3:0][31:0] sub_hi;
    logic [3:0][31:0] delivered_count;
    logic [3:0][31:0] replay_count;
    logic [31:0]      read_value;
    logic             response_clk;

    // Register the access
    always_ff @(posedge clk) begin
        if (reset) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        access_write <= cfg_write;
        access_address <= cfg_address;
        access_wdata <= cfg_wdata;
    end

    // Decode the address
    assign cursor_space = access_address[7:5] == 3'd0;
    assign cursor_index = access_address[4:3];
    assign cursor_register = access_address[2:0];

    always_comb begin
        for (int cursor = 0; cursor < 4; cursor++) begin
            logic selected;

            selected = access_valid & access_write & cursor_space & (cursor_index == 2'(cursor));
            write_sub_lo[cursor] = selected & (cursor_register == SUB_LO);
            write_sub_hi[cursor] = selected & (cursor_register == SUB_HI);
            control_write[cursor] = selected & (cursor_register == CONTROL);
        end
    end

    assign control_value = access_wdata[0];

    // Cursor enables
    always_ff @(posedge clk) begin
        if (reset) begin
            enable <= 4'b1111;
        end else begin
            for (int cursor = 0; cursor < 4; cursor++) begin
                if (control_write[cursor]) begin
                    enable[cursor] <= control_value;
                end
            end
        end
    end

    // Masks and counters
    // The gates open while reset is asserted, so that reset reaches the registers
    // behind them.
    generate
        for (genvar cursor = 0; cursor < 4; cursor++) begin : cursors
            logic sub_lo_clk;
            logic sub_hi_clk;
            logic delivered_clk;
            logic replay_clk;
            logic [31:0] sub_lo_word;
            logic [31:0] sub_hi_word;
            logic [31:0] delivered_word;
            logic [31:0] replay_word;

            mdf_clock_gate u_sub_lo_gate (
                .clk         (clk),
                .enable      (write_sub_lo[cursor] | reset),
                .test_enable (scan_en),
                .gated_clk   (sub_lo_clk)
            );

            mdf_clock_gate u_sub_hi_gate (
                .clk         (clk),
                .enable      (write_sub_hi[cursor] | reset),
                .test_enable (scan_en),
                .gated_clk   (sub_hi_clk)
            );

            mdf_clock_gate u_delivered_gate (
                .clk         (clk),
                .enable      (delivered[cursor] | reset),
                .test_enable (scan_en),
                .gated_clk   (delivered_clk)
            );

            mdf_clock_gate u_replay_gate (
                .clk         (clk),
                .enable      (pass_start[cursor] | reset),
                .test_enable (scan_en),
                .gated_clk   (replay_clk)
            );

            always_ff @(posedge sub_lo_clk) begin
                if (reset) begin
                    sub_lo_word <= 32'd0;
                end else begin
                    sub_lo_word <= access_wdata;
                end
            end

            always_ff @(posedge sub_hi_clk) begin
                if (reset) begin
                    sub_hi_word <= 32'd0;
                end else begin
                    sub_hi_word <= access_wdata;
                end
            end

            always_ff @(posedge delivered_clk) begin
                if (reset) begin
                    delivered_word <= 32'd0;
                end else begin
                    delivered_word <= delivered_word + 32'd1;
                end
            end

            always_ff @(posedge replay_clk) begin
                if (reset) begin
                    replay_word <= 32'd0;
                end else begin
                    replay_word <= replay_word + 32'd1;
                end
            end

            assign sub_lo[cursor] = sub_lo_word;
            assign sub_hi[cursor] = sub_hi_word;
            assign delivered_count[cursor] = delivered_word;
            assign replay_count[cursor] = replay_word;
            assign mask[cursor] = {sub_hi_word, sub_lo_word};
        end
    endgenerate

    // Select the read value
    always_comb begin
        read_value = 32'd0;
        if (cursor_space) begin
            case (cursor_register)
                SUB_LO: read_value = sub_lo[cursor_index];
                SUB_HI: read_value = sub_hi[cursor_index];
                CONTROL: read_value = {31'd0, enable[cursor_index]};
                STATE: read_value = {27'd0, cursor_behind[cursor_index], 2'd0, cursor_state[cursor_index]};
                DELIVERED: read_value = delivered_count[cursor_index];
                REPLAYS: read_value = replay_count[cursor_index];
                POSITION: read_value = cursor_position[cursor_index];
                default: read_value = 32'd0;
            endcase
        end else begin
            case (access_address)
                HEAD: read_value = head;
                NEWEST_LO: read_value = newest[31:0];
                NEWEST_HI: read_value = {16'd0, newest[47:32]};
                default: read_value = 32'd0;
            endcase
        end
    end

    // Answer two cycles after the access at the port
    mdf_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        rsp_rdata <= read_value;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= access_valid;
        end
    end

endmodule
