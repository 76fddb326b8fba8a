// Broadcast stage B and answer return for one row

module mdf_broadcast_row (
    input  logic            clk,
    input  logic            row_rst_n,
    input  logic            scan_en,

    input  logic            load,
    input  logic            tick_valid,
    input  logic [31:0]     tick_sequence,
    input  logic [127:0]    tick_data,
    input  logic [1:0]      cfg_valid,
    input  logic            cfg_write,
    input  logic [7:0]      cfg_address,
    input  logic [31:0]     cfg_wdata,

    output logic            bc_valid,
    output logic [31:0]     bc_seq,
    output logic [127:0]    bc_data,
    output logic [1:0]      slice_cfg_valid,
    output logic            slice_cfg_write,
    output logic [7:0]      slice_cfg_address,
    output logic [31:0]     slice_cfg_wdata,

    input  logic [1:0]      rsp_valid,
    input  logic [1:0][31:0] rsp_rdata,
    input  logic [1:0]      rsp_cleared,
    output logic            return_valid,
    output logic [31:0]     return_rdata,
    output logic            return_cleared
);

    logic row_clk;

    // Gate the stage B data registers, which hold no reset state
    mdf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    // Copy stage A with no logic on the spine wire
    always_ff @(posedge clk) begin
        if (!row_rst_n) begin
            bc_valid <= 1'b0;
            slice_cfg_valid <= '0;
        end else begin
            bc_valid <= tick_valid;
            slice_cfg_valid <= cfg_valid;
        end
    end

    always_ff @(posedge row_clk) begin
        bc_seq <= tick_sequence;
        bc_data <= tick_data;
        slice_cfg_write <= cfg_write;
        slice_cfg_address <= cfg_address;
        slice_cfg_wdata <= cfg_wdata;
    end

    // Merge the two slices of the row on the way north
    always_ff @(posedge clk) begin
        if (!row_rst_n) begin
            return_valid <= 1'b0;
            return_cleared <= 1'b0;
        end else begin
            return_valid <= |rsp_valid;
            return_cleared <= &rsp_cleared;
        end
    end

    always_ff @(posedge clk) begin
        return_rdata <= ({32{rsp_valid[0]}} & rsp_rdata[0]) | ({32{rsp_valid[1]}} & rsp_rdata[1]);
    end

endmodule
