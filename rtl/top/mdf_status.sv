// Status FIFO and status stream

module mdf_status (
    input  logic            clk,
    input  logic            core_rst_n,
    input  logic            port_enable,

    input  logic            reserve,
    output logic            status_full,

    input  logic            local_valid,
    input  logic [31:0]     local_rdata,
    input  logic [3:0]      north_valid,
    input  logic [3:0][31:0] north_rdata,

    output logic            st_valid,
    input  logic            st_ready,
    output logic [31:0]     st_data
);

    logic [31:0] memory [8];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic [3:0]  reserved;
    logic        answer_write;
    logic [31:0] answer_data;
    logic        output_load;
    logic        fifo_move;

    // Merge the answers, which never arrive together
    assign answer_write = local_valid | (|north_valid);

    always_comb begin
        answer_data = {32{local_valid}} & local_rdata;
        for (int row = 0; row < 4; row++) begin
            answer_data = answer_data | ({32{north_valid[row]}} & north_rdata[row]);
        end
    end

    // Load the output register whenever it is empty or taken
    assign output_load = !st_valid | st_ready;
    assign fifo_move = output_load & (count != 4'd0);

    // Count FIFO words plus answers in flight
    assign status_full = reserved[3];

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            reserved <= '0;
        end else begin
            if (answer_write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (fifo_move) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, answer_write} - {3'd0, fifo_move};
            reserved <= reserved + {3'd0, reserve} - {3'd0, fifo_move};
        end
    end

    always_ff @(posedge clk) begin
        if (answer_write) begin
            memory[write_pointer] <= answer_data;
        end
    end

    // Drive the status stream
    always_ff @(posedge clk) begin
        if (!port_enable) begin
            st_valid <= 1'b0;
        end else if (output_load) begin
            st_valid <= count != 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_move) begin
            st_data <= memory[read_pointer];
        end
    end

endmodule
