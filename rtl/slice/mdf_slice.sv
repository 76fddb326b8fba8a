// Bagheria-MDF slice

module mdf_slice #(
    parameter int PREFETCH_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    // Write broadcast
    input  logic         bc_valid,
    input  logic [31:0]  bc_seq,
    input  logic [127:0] bc_data,

    // Register access
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_address,
    input  logic [31:0]  cfg_wdata,
    output logic         rsp_valid,
    output logic [31:0]  rsp_rdata,
    output logic         rsp_cleared,

    // Client streams
    output logic [255:0] cl_tdata,
    output logic [3:0]   cl_tvalid,
    input  logic [3:0]   cl_tready,
    output logic [3:0]   cl_tlast,
    output logic [3:0]   cl_tuser,

    // Capture bus
    input  logic [127:0] cap_in,
    output logic [127:0] cap_out,

    // Scan
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    logic                    reset;
    logic [3:0]              log_write;
    logic [7:0]              log_row;
    logic [127:0]            log_data;
    logic [1:0]              snap_claim;
    logic [1:0]              snap_write;
    logic [7:0]              snap_row;
    logic [127:0]            snap_data;
    logic [31:0]             head;
    logic [31:0]             watermark;
    logic [47:0]             newest;
    logic [3:0]              request_valid;
    logic [3:0][5:0]         request_bank;
    logic [3:0][7:0]         request_row;
    logic [3:0][8:0]         snapshot_entry;
    logic [3:0]              replay_settled;
    logic [3:0]              pass_start;
    logic [3:0]              granted;
    logic [3:0][8:0]         start_entry;
    logic [5:0]              chip_enable;
    logic [5:0]              write_enable;
    logic [5:0][7:0]         address;
    logic [5:0][127:0]       bank_data;
    logic [3:0]              read_load;
    logic [3:0][127:0]       read_data;
    logic [3:0]              enable;
    logic [3:0]              control_write;
    logic                    control_value;
    logic [3:0][63:0]        mask;
    logic [3:0][1:0]         cursor_state;
    logic [3:0]              cursor_behind;
    logic [3:0][31:0]        cursor_position;
    logic [3:0]              delivered;

    // Register the reset
    always_ff @(posedge clk) begin
        reset <= ~rst_n;
    end

    // Scan chains are stitched in the layout
    assign scan_out = 4'd0;

    // Write port
    mdf_write u_write (
        .clk        (clk),
        .reset      (reset),
        .bc_valid   (bc_valid),
        .bc_seq     (bc_seq),
        .bc_data    (bc_data),
        .log_write  (log_write),
        .log_row    (log_row),
        .log_data   (log_data),
        .snap_claim (snap_claim),
        .snap_write (snap_write),
        .snap_row   (snap_row),
        .snap_data  (snap_data),
        .head       (head),
        .watermark  (watermark),
        .newest     (newest),
        .cleared    (rsp_cleared)
    );

    // Bank arbiters
    mdf_arbiter u_arbiter (
        .clk            (clk),
        .reset          (reset),
        .request_valid  (request_valid),
        .request_bank   (request_bank),
        .request_row    (request_row),
        .snapshot_entry (snapshot_entry),
        .replay_settled (replay_settled),
        .pass_start     (pass_start),
        .granted        (granted),
        .start_entry    (start_entry),
        .log_write      (log_write),
        .log_row        (log_row),
        .snap_claim     (snap_claim),
        .snap_write     (snap_write),
        .snap_row       (snap_row),
        .chip_enable    (chip_enable),
        .write_enable   (write_enable),
        .address        (address)
    );

    // Log and snapshot banks
    mdf_sram_256x128 u_log_bank_0 (
        .clk          (clk),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_enable[0]),
        .address      (address[0]),
        .write_data   (log_data),
        .read_data    (bank_data[0])
    );

    mdf_sram_256x128 u_log_bank_1 (
        .clk          (clk),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_enable[1]),
        .address      (address[1]),
        .write_data   (log_data),
        .read_data    (bank_data[1])
    );

    mdf_sram_256x128 u_log_bank_2 (
        .clk          (clk),
        .chip_enable  (chip_enable[2]),
        .write_enable (write_enable[2]),
        .address      (address[2]),
        .write_data   (log_data),
        .read_data    (bank_data[2])
    );

    mdf_sram_256x128 u_log_bank_3 (
        .clk          (clk),
        .chip_enable  (chip_enable[3]),
        .write_enable (write_enable[3]),
        .address      (address[3]),
        .write_data   (log_data),
        .read_data    (bank_data[3])
    );

    mdf_sram_256x128 u_snap_bank_0 (
        .clk          (clk),
        .chip_enable  (chip_enable[4]),
        .write_enable (write_enable[4]),
        .address      (address[4]),
        .write_data   (snap_data),
        .read_data    (bank_data[4])
    );

    mdf_sram_256x128 u_snap_bank_1 (
        .clk          (clk),
        .chip_enable  (chip_enable[5]),
        .write_enable (write_enable[5]),
        .address      (address[5]),
        .write_data   (snap_data),
        .read_data    (bank_data[5])
    );

    // Read mux
    mdf_read_mux u_read_mux (
        .clk          (clk),
        .reset        (reset),
        .granted      (granted),
        .request_bank (request_bank),
        .bank_data    (bank_data),
        .read_load    (read_load),
        .read_data    (read_data)
    );

    // Cursors
    mdf_cursor #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_cursor_0 (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .head            (head),
        .watermark       (watermark),
        .newest          (newest),
        .enable          (enable[0]),
        .control_write   (control_write[0]),
        .control_value   (control_value),
        .mask            (mask[0]),
        .request_valid   (request_valid[0]),
        .request_bank    (request_bank[0]),
        .request_row     (request_row[0]),
        .snapshot_entry  (snapshot_entry[0]),
        .replay_settled  (replay_settled[0]),
        .pass_start      (pass_start[0]),
        .granted         (granted[0]),
        .start_entry     (start_entry[0]),
        .read_load       (read_load[0]),
        .read_data       (read_data[0]),
        .state           (cursor_state[0]),
        .behind          (cursor_behind[0]),
        .position_status (cursor_position[0]),
        .delivered       (delivered[0]),
        .tdata           (cl_tdata[63:0]),
        .tvalid          (cl_tvalid[0]),
        .tready          (cl_tready[0]),
        .tlast           (cl_tlast[0]),
        .tuser           (cl_tuser[0])
    );

    mdf_cursor #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_cursor_1 (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .head            (head),
        .watermark       (watermark),
        .newest          (newest),
        .enable          (enable[1]),
        .control_write   (control_write[1]),
        .control_value   (control_value),
        .mask            (mask[1]),
        .request_valid   (request_valid[1]),
        .request_bank    (request_bank[1]),
        .request_row     (request_row[1]),
        .snapshot_entry  (snapshot_entry[1]),
        .replay_settled  (replay_settled[1]),
        .pass_start      (pass_start[1]),
        .granted         (granted[1]),
        .start_entry     (start_entry[1]),
        .read_load       (read_load[1]),
        .read_data       (read_data[1]),
        .state           (cursor_state[1]),
        .behind          (cursor_behind[1]),
        .position_status (cursor_position[1]),
        .delivered       (delivered[1]),
        .tdata           (cl_tdata[127:64]),
        .tvalid          (cl_tvalid[1]),
        .tready          (cl_tready[1]),
        .tlast           (cl_tlast[1]),
        .tuser           (cl_tuser[1])
    );

    mdf_cursor #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_cursor_2 (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .head            (head),
        .watermark       (watermark),
        .newest          (newest),
        .enable          (enable[2]),
        .control_write   (control_write[2]),
        .control_value   (control_value),
        .mask            (mask[2]),
        .request_valid   (request_valid[2]),
        .request_bank    (request_bank[2]),
        .request_row     (request_row[2]),
        .snapshot_entry  (snapshot_entry[2]),
        .replay_settled  (replay_settled[2]),
        .pass_start      (pass_start[2]),
        .granted         (granted[2]),
        .start_entry     (start_entry[2]),
        .read_load       (read_load[2]),
        .read_data       (read_data[2]),
        .state           (cursor_state[2]),
        .behind          (cursor_behind[2]),
        .position_status (cursor_position[2]),
        .delivered       (delivered[2]),
        .tdata           (cl_tdata[191:128]),
        .tvalid          (cl_tvalid[2]),
        .tready          (cl_tready[2]),
        .tlast           (cl_tlast[2]),
        .tuser           (cl_tuser[2])
    );

    mdf_cursor #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) u_cursor_3 (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .head            (head),
        .watermark       (watermark),
        .newest          (newest),
        .enable          (enable[3]),
        .control_write   (control_write[3]),
        .control_value   (control_value),
        .mask            (mask[3]),
        .request_valid   (request_valid[3]),
        .request_bank    (request_bank[3]),
        .request_row     (request_row[3]),
        .snapshot_entry  (snapshot_entry[3]),
        .replay_settled  (replay_settled[3]),
        .pass_start      (pass_start[3]),
        .granted         (granted[3]),
        .start_entry     (start_entry[3]),
        .read_load       (read_load[3]),
        .read_data       (read_data[3]),
        .state           (cursor_state[3]),
        .behind          (cursor_behind[3]),
        .position_status (cursor_position[3]),
        .delivered       (delivered[3]),
        .tdata           (cl_tdata[255:192]),
        .tvalid          (cl_tvalid[3]),
        .tready          (cl_tready[3]),
        .tlast           (cl_tlast[3]),
        .tuser           (cl_tuser[3])
    );

    // Registers
    mdf_registers u_registers (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_wdata       (cfg_wdata),
        .rsp_valid       (rsp_valid),
        .rsp_rdata       (rsp_rdata),
        .enable          (enable),
        .control_write   (control_write),
        .control_value   (control_value),
        .mask            (mask),
        .cursor_state    (cursor_state),
        .cursor_behind   (cursor_behind),
        .cursor_position (cursor_position),
        .delivered       (delivered),
        .pass_start      (pass_start),
        .head            (head),
        .newest          (newest)
    );

    // Capture bus
    mdf_capture u_capture (
        .clk     (clk),
        .cap_in  (cap_in),
        .cap_out (cap_out)
    );

endmodule
