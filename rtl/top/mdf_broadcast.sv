// Broadcast spine

module mdf_broadcast (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic [3:0]       row_rst_n,
    input  logic             scan_en,

    input  logic             tick_valid,
    input  logic [31:0]      tick_sequence,
    input  logic [127:0]     tick_data,
    input  logic [7:0]       cfg_valid,
    input  logic             cfg_write,
    input  logic [7:0]       cfg_address,
    input  logic [31:0]      cfg_wdata,

    output logic [3:0]       row_bc_valid,
    output logic [3:0][31:0] row_bc_seq,
    output logic [3:0][127:0] row_bc_data,
    output logic [7:0]       slice_cfg_valid,
    output logic [3:0]       row_cfg_write,
    output logic [3:0][7:0]  row_cfg_address,
    output logic [3:0][31:0] row_cfg_wdata,

    input  logic [7:0]       slice_rsp_valid,
    input  logic [7:0][31:0] slice_rsp_rdata,
    input  logic [7:0]       slice_rsp_cleared,

    output logic [3:0]       north_valid,
    output logic [3:0][31:0] north_rdata,
    output logic [3:0]       north_cleared
);

    logic         stage_load;
    logic         stage_tick_valid;
    logic [31:0]  stage_tick_sequence;
    logic [127:0] stage_tick_data;
    logic [7:0]   stage_cfg_valid;
    logic         stage_cfg_write;
    logic [7:0]   stage_cfg_address;
    logic [31:0]  stage_cfg_wdata;

    logic [3:0]       return_valid;
    logic [3:0][31:0] return_rdata;
    logic [3:0]       return_cleared;

    // Stage A at the north end
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            stage_load <= 1'b0;
            stage_tick_valid <= 1'b0;
            stage_cfg_valid <= '0;
        end else begin
            stage_load <= tick_valid | (|cfg_valid);
            stage_tick_valid <= tick_valid;
            stage_cfg_valid <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (tick_valid) begin
            stage_tick_sequence <= tick_sequence;
            stage_tick_data <= tick_data;
        end
        if (|cfg_valid) begin
            stage_cfg_write <= cfg_write;
            stage_cfg_address <= cfg_address;
            stage_cfg_wdata <= cfg_wdata;
        end
    end

    // Stage B and return register beside each row
    mdf_broadcast_row u_row_0 (
        .clk               (clk),
        .row_rst_n         (row_rst_n[0]),
        .scan_en           (scan_en),
        .load              (stage_load),
        .tick_valid        (stage_tick_valid),
        .tick_sequence     (stage_tick_sequence),
        .tick_data         (stage_tick_data),
        .cfg_valid         ({stage_cfg_valid[4], stage_cfg_valid[0]}),
        .cfg_write         (stage_cfg_write),
        .cfg_address       (stage_cfg_address),
        .cfg_wdata         (stage_cfg_wdata),
        .bc_valid          (row_bc_valid[0]),
        .bc_seq            (row_bc_seq[0]),
        .bc_data           (row_bc_data[0]),
        .slice_cfg_valid   ({slice_cfg_valid[4], slice_cfg_valid[0]}),
        .slice_cfg_write   (row_cfg_write[0]),
        .slice_cfg_address (row_cfg_address[0]),
        .slice_cfg_wdata   (row_cfg_wdata[0]),
        .rsp_valid         ({slice_rsp_valid[4], slice_rsp_valid[0]}),
        .rsp_rdata         ({slice_rsp_rdata[4], slice_rsp_rdata[0]}),
        .rsp_cleared       ({slice_rsp_cleared[4], slice_rsp_cleared[0]}),
        .return_valid      (return_valid[0]),
        .return_rdata      (return_rdata[0]),
        .return_cleared    (return_cleared[0])
    );

    mdf_broadcast_row u_row_1 (
        .clk               (clk),
        .row_rst_n         (row_rst_n[1]),
        .scan_en           (scan_en),
        .load              (stage_load),
        .tick_valid        (stage_tick_valid),
        .tick_sequence     (stage_tick_sequence),
        .tick_data         (stage_tick_data),
        .cfg_valid         ({stage_cfg_valid[5], stage_cfg_valid[1]}),
        .cfg_write         (stage_cfg_write),
        .cfg_address       (stage_cfg_address),
        .cfg_wdata         (stage_cfg_wdata),
        .bc_valid          (row_bc_valid[1]),
        .bc_seq            (row_bc_seq[1]),
        .bc_data           (row_bc_data[1]),
        .slice_cfg_valid   ({slice_cfg_valid[5], slice_cfg_valid[1]}),
        .slice_cfg_write   (row_cfg_write[1]),
        .slice_cfg_address (row_cfg_address[1]),
        .slice_cfg_wdata   (row_cfg_wdata[1]),
        .rsp_valid         ({slice_rsp_valid[5], slice_rsp_valid[1]}),
        .rsp_rdata         ({slice_rsp_rdata[5], slice_rsp_rdata[1]}),
        .rsp_cleared       ({slice_rsp_cleared[5], slice_rsp_cleared[1]}),
        .return_valid      (return_valid[1]),
        .return_rdata      (return_rdata[1]),
        .return_cleared    (return_cleared[1])
    );

    mdf_broadcast_row u_row_2 (
        .clk               (clk),
        .row_rst_n         (row_rst_n[2]),
        .scan_en           (scan_en),
        .load              (stage_load),
        .tick_valid        (stage_tick_valid),
        .tick_sequence     (stage_tick_sequence),
        .tick_data         (stage_tick_data),
        .cfg_valid         ({stage_cfg_valid[6], stage_cfg_valid[2]}),
        .cfg_write         (stage_cfg_write),
        .cfg_address       (stage_cfg_address),
        .cfg_wdata         (stage_cfg_wdata),
        .bc_valid          (row_bc_valid[2]),
        .bc_seq            (row_bc_seq[2]),
        .bc_data           (row_bc_data[2]),
        .slice_cfg_valid   ({slice_cfg_valid[6], slice_cfg_valid[2]}),
        .slice_cfg_write   (row_cfg_write[2]),
        .slice_cfg_address (row_cfg_address[2]),
        .slice_cfg_wdata   (row_cfg_wdata[2]),
        .rsp_valid         ({slice_rsp_valid[6], slice_rsp_valid[2]}),
        .rsp_rdata         ({slice_rsp_rdata[6], slice_rsp_rdata[2]}),
        .rsp_cleared       ({slice_rsp_cleared[6], slice_rsp_cleared[2]}),
        .return_valid      (return_valid[2]),
        .return_rdata      (return_rdata[2]),
        .return_cleared    (return_cleared[2])
    );

    mdf_broadcast_row u_row_3 (
        .clk               (clk),
        .row_rst_n         (row_rst_n[3]),
        .scan_en           (scan_en),
        .load              (stage_load),
        .tick_valid        (stage_tick_valid),
        .tick_sequence     (stage_tick_sequence),
        .tick_data         (stage_tick_data),
        .cfg_valid         ({stage_cfg_valid[7], stage_cfg_valid[3]}),
        .cfg_write         (stage_cfg_write),
        .cfg_address       (stage_cfg_address),
        .cfg_wdata         (stage_cfg_wdata),
        .bc_valid          (row_bc_valid[3]),
        .bc_seq            (row_bc_seq[3]),
        .bc_data           (row_bc_data[3]),
        .slice_cfg_valid   ({slice_cfg_valid[7], slice_cfg_valid[3]}),
        .slice_cfg_write   (row_cfg_write[3]),
        .slice_cfg_address (row_cfg_address[3]),
        .slice_cfg_wdata   (row_cfg_wdata[3]),
        .rsp_valid         ({slice_rsp_valid[7], slice_rsp_valid[3]}),
        .rsp_rdata         ({slice_rsp_rdata[7], slice_rsp_rdata[3]}),
        .rsp_cleared       ({slice_rsp_cleared[7], slice_rsp_cleared[3]}),
        .return_valid      (return_valid[3]),
        .return_rdata      (return_rdata[3]),
        .return_cleared    (return_cleared[3])
    );

    // Take the row answers into the north cluster with no logic on the spine wire
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            north_valid <= '0;
            north_cleared <= '0;
        end else begin
            north_valid <= return_valid;
            north_cleared <= return_cleared;
        end
    end

    always_ff @(posedge clk) begin
        north_rdata <= return_rdata;
    end

endmodule
