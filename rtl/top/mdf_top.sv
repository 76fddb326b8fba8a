// Bagheria-MDF market-data fan-out block

module mdf_top (
    input  logic          clk,
    input  logic          rst_n,

    // Ingress
    input  logic          in_valid,
    output logic          in_ready,
    input  logic [127:0]  in_data,

    // Status
    output logic          st_valid,
    input  logic          st_ready,
    output logic [31:0]   st_data,

    // Clients
    output logic [2047:0] cl_tdata,
    output logic [31:0]   cl_tvalid,
    input  logic [31:0]   cl_tready,
    output logic [31:0]   cl_tlast,
    output logic [31:0]   cl_tuser,

    // Capture bus
    input  logic [255:0]  cap_in,
    output logic [255:0]  cap_out,

    // Scan
    input  logic          scan_en,
    input  logic [9:0]    scan_in,
    output logic [9:0]    scan_out
);

    logic             core_rst_n;
    logic [3:0]       row_rst_n;
    logic             port_enable;
    logic             ingress_enable;

    logic             word_valid;
    logic [127:0]     word_data;
    logic             word_config;
    logic             word_channel_error;
    logic             word_instrument_error;
    logic             word_logged;
    logic             word_in_order;
    logic             take;
    logic             reserve;
    logic             packet_error;
    logic             status_full;

    logic [47:0]      newest_timestamp;
    logic             tick_valid;
    logic [31:0]      tick_sequence;
    logic [127:0]     tick_data;
    logic [31:0]      head;
    logic [31:0]      instrument_errors;
    logic [31:0]      channel_errors;
    logic [31:0]      order_errors;
    logic [31:0]      packet_errors;

    logic [7:0]       cfg_valid;
    logic             cfg_write;
    logic [7:0]       cfg_address;
    logic [31:0]      cfg_wdata;
    logic             local_valid;
    logic [31:0]      local_rdata;

    logic [3:0]       row_bc_valid;
    logic [3:0][31:0] row_bc_seq;
    logic [3:0][127:0] row_bc_data;
    logic [7:0]       slice_cfg_valid;
    logic [3:0]       row_cfg_write;
    logic [3:0][7:0]  row_cfg_address;
    logic [3:0][31:0] row_cfg_wdata;
    logic [7:0]       slice_rsp_valid;
    logic [7:0][31:0] slice_rsp_rdata;
    logic [7:0]       slice_rsp_cleared;
    logic [3:0]       north_valid;
    logic [3:0][31:0] north_rdata;
    logic [3:0]       north_cleared;

    logic [2:0][127:0] west_capture;
    logic [2:0][127:0] east_capture;
    logic [2:0][3:0]  west_scan;
    logic [2:0][3:0]  east_scan;

    // North cluster
    mdf_reset u_reset (
        .clk            (clk),
        .rst_n          (rst_n),
        .north_cleared  (north_cleared),
        .core_rst_n     (core_rst_n),
        .row_rst_n      (row_rst_n),
        .port_enable    (port_enable),
        .ingress_enable (ingress_enable)
    );

    mdf_ingress u_ingress (
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .ingress_enable        (ingress_enable),
        .in_valid              (in_valid),
        .in_ready              (in_ready),
        .in_data               (in_data),
        .take                  (take),
        .newest_timestamp      (newest_timestamp),
        .word_valid            (word_valid),
        .word_data             (word_data),
        .word_config           (word_config),
        .word_channel_error    (word_channel_error),
        .word_instrument_error (word_instrument_error),
        .word_logged           (word_logged),
        .word_in_order         (word_in_order)
    );

    mdf_sequencer u_sequencer (
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .take                  (take),
        .word_data             (word_data),
        .word_channel_error    (word_channel_error),
        .word_instrument_error (word_instrument_error),
        .word_logged           (word_logged),
        .word_in_order         (word_in_order),
        .packet_error          (packet_error),
        .newest_timestamp      (newest_timestamp),
        .tick_valid            (tick_valid),
        .tick_sequence         (tick_sequence),
        .tick_data             (tick_data),
        .head                  (head),
        .instrument_errors     (instrument_errors),
        .channel_errors        (channel_errors),
        .order_errors          (order_errors),
        .packet_errors         (packet_errors)
    );

    mdf_config u_config (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .word_valid        (word_valid),
        .word_config       (word_config),
        .opcode            (word_data[127:120]),
        .target            (word_data[103:96]),
        .address           (word_data[95:88]),
        .write_data        (word_data[31:0]),
        .status_full       (status_full),
        .take              (take),
        .reserve           (reserve),
        .packet_error      (packet_error),
        .head              (head),
        .instrument_errors (instrument_errors),
        .channel_errors    (channel_errors),
        .order_errors      (order_errors),
        .packet_errors     (packet_errors),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_wdata         (cfg_wdata),
        .local_valid       (local_valid),
        .local_rdata       (local_rdata)
    );

    mdf_status u_status (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .port_enable (port_enable),
        .reserve     (reserve),
        .status_full (status_full),
        .local_valid (local_valid),
        .local_rdata (local_rdata),
        .north_valid (north_valid),
        .north_rdata (north_rdata),
        .st_valid    (st_valid),
        .st_ready    (st_ready),
        .st_data     (st_data)
    );

    // Broadcast spine
    mdf_broadcast u_broadcast (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .row_rst_n         (row_rst_n),
        .scan_en           (scan_en),
        .tick_valid        (tick_valid),
        .tick_sequence     (tick_sequence),
        .tick_data         (tick_data),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_wdata         (cfg_wdata),
        .row_bc_valid      (row_bc_valid),
        .row_bc_seq        (row_bc_seq),
        .row_bc_data       (row_bc_data),
        .slice_cfg_valid   (slice_cfg_valid),
        .row_cfg_write     (row_cfg_write),
        .row_cfg_address   (row_cfg_address),
        .row_cfg_wdata     (row_cfg_wdata),
        .slice_rsp_valid   (slice_rsp_valid),
        .slice_rsp_rdata   (slice_rsp_rdata),
        .slice_rsp_cleared (slice_rsp_cleared),
        .north_valid       (north_valid),
        .north_rdata       (north_rdata),
        .north_cleared     (north_cleared)
    );

    // West column, north to south
    mdf_slice u_slice_0 (
        .clk         (clk),
        .rst_n       (row_rst_n[0]),
        .bc_valid    (row_bc_valid[0]),
        .bc_seq      (row_bc_seq[0]),
        .bc_data     (row_bc_data[0]),
        .cfg_valid   (slice_cfg_valid[0]),
        .cfg_write   (row_cfg_write[0]),
        .cfg_address (row_cfg_address[0]),
        .cfg_wdata   (row_cfg_wdata[0]),
        .rsp_valid   (slice_rsp_valid[0]),
        .rsp_rdata   (slice_rsp_rdata[0]),
        .rsp_cleared (slice_rsp_cleared[0]),
        .cl_tdata    (cl_tdata[255:0]),
        .cl_tvalid   (cl_tvalid[3:0]),
        .cl_tready   (cl_tready[3:0]),
        .cl_tlast    (cl_tlast[3:0]),
        .cl_tuser    (cl_tuser[3:0]),
        .cap_in      (cap_in[127:0]),
        .cap_out     (west_capture[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (west_scan[0])
    );

    mdf_slice u_slice_1 (
        .clk         (clk),
        .rst_n       (row_rst_n[1]),
        .bc_valid    (row_bc_valid[1]),
        .bc_seq      (row_bc_seq[1]),
        .bc_data     (row_bc_data[1]),
        .cfg_valid   (slice_cfg_valid[1]),
        .cfg_write   (row_cfg_write[1]),
        .cfg_address (row_cfg_address[1]),
        .cfg_wdata   (row_cfg_wdata[1]),
        .rsp_valid   (slice_rsp_valid[1]),
        .rsp_rdata   (slice_rsp_rdata[1]),
        .rsp_cleared (slice_rsp_cleared[1]),
        .cl_tdata    (cl_tdata[511:256]),
        .cl_tvalid   (cl_tvalid[7:4]),
        .cl_tready   (cl_tready[7:4]),
        .cl_tlast    (cl_tlast[7:4]),
        .cl_tuser    (cl_tuser[7:4]),
        .cap_in      (west_capture[0]),
        .cap_out     (west_capture[1]),
        .scan_en     (scan_en),
        .scan_in     (west_scan[0]),
        .scan_out    (west_scan[1])
    );

    mdf_slice u_slice_2 (
        .clk         (clk),
        .rst_n       (row_rst_n[2]),
        .bc_valid    (row_bc_valid[2]),
        .bc_seq      (row_bc_seq[2]),
        .bc_data     (row_bc_data[2]),
        .cfg_valid   (slice_cfg_valid[2]),
        .cfg_write   (row_cfg_write[2]),
        .cfg_address (row_cfg_address[2]),
        .cfg_wdata   (row_cfg_wdata[2]),
        .rsp_valid   (slice_rsp_valid[2]),
        .rsp_rdata   (slice_rsp_rdata[2]),
        .rsp_cleared (slice_rsp_cleared[2]),
        .cl_tdata    (cl_tdata[767:512]),
        .cl_tvalid   (cl_tvalid[11:8]),
        .cl_tready   (cl_tready[11:8]),
        .cl_tlast    (cl_tlast[11:8]),
        .cl_tuser    (cl_tuser[11:8]),
        .cap_in      (west_capture[1]),
        .cap_out     (west_capture[2]),
        .scan_en     (scan_en),
        .scan_in     (west_scan[1]),
        .scan_out    (west_scan[2])
    );

    mdf_slice u_slice_3 (
        .clk         (clk),
        .rst_n       (row_rst_n[3]),
        .bc_valid    (row_bc_valid[3]),
        .bc_seq      (row_bc_seq[3]),
        .bc_data     (row_bc_data[3]),
        .cfg_valid   (slice_cfg_valid[3]),
        .cfg_write   (row_cfg_write[3]),
        .cfg_address (row_cfg_address[3]),
        .cfg_wdata   (row_cfg_wdata[3]),
        .rsp_valid   (slice_rsp_valid[3]),
        .rsp_rdata   (slice_rsp_rdata[3]),
        .rsp_cleared (slice_rsp_cleared[3]),
        .cl_tdata    (cl_tdata[1023:768]),
        .cl_tvalid   (cl_tvalid[15:12]),
        .cl_tready   (cl_tready[15:12]),
        .cl_tlast    (cl_tlast[15:12]),
        .cl_tuser    (cl_tuser[15:12]),
        .cap_in      (west_capture[2]),
        .cap_out     (cap_out[127:0]),
        .scan_en     (scan_en),
        .scan_in     (west_scan[2]),
        .scan_out    (scan_out[3:0])
    );

    // East column, north to south
    mdf_slice u_slice_4 (
        .clk         (clk),
        .rst_n       (row_rst_n[0]),
        .bc_valid    (row_bc_valid[0]),
        .bc_seq      (row_bc_seq[0]),
        .bc_data     (row_bc_data[0]),
        .cfg_valid   (slice_cfg_valid[4]),
        .cfg_write   (row_cfg_write[0]),
        .cfg_address (row_cfg_address[0]),
        .cfg_wdata   (row_cfg_wdata[0]),
        .rsp_valid   (slice_rsp_valid[4]),
        .rsp_rdata   (slice_rsp_rdata[4]),
        .rsp_cleared (slice_rsp_cleared[4]),
        .cl_tdata    (cl_tdata[1279:1024]),
        .cl_tvalid   (cl_tvalid[19:16]),
        .cl_tready   (cl_tready[19:16]),
        .cl_tlast    (cl_tlast[19:16]),
        .cl_tuser    (cl_tuser[19:16]),
        .cap_in      (cap_in[255:128]),
        .cap_out     (east_capture[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (east_scan[0])
    );

    mdf_slice u_slice_5 (
        .clk         (clk),
        .rst_n       (row_rst_n[1]),
        .bc_valid    (row_bc_valid[1]),
        .bc_seq      (row_bc_seq[1]),
        .bc_data     (row_bc_data[1]),
        .cfg_valid   (slice_cfg_valid[5]),
        .cfg_write   (row_cfg_write[1]),
        .cfg_address (row_cfg_address[1]),
        .cfg_wdata   (row_cfg_wdata[1]),
        .rsp_valid   (slice_rsp_valid[5]),
        .rsp_rdata   (slice_rsp_rdata[5]),
        .rsp_cleared (slice_rsp_cleared[5]),
        .cl_tdata    (cl_tdata[1535:1280]),
        .cl_tvalid   (cl_tvalid[23:20]),
        .cl_tready   (cl_tready[23:20]),
        .cl_tlast    (cl_tlast[23:20]),
        .cl_tuser    (cl_tuser[23:20]),
        .cap_in      (east_capture[0]),
        .cap_out     (east_capture[1]),
        .scan_en     (scan_en),
        .scan_in     (east_scan[0]),
        .scan_out    (east_scan[1])
    );

    mdf_slice u_slice_6 (
        .clk         (clk),
        .rst_n       (row_rst_n[2]),
        .bc_valid    (row_bc_valid[2]),
        .bc_seq      (row_bc_seq[2]),
        .bc_data     (row_bc_data[2]),
        .cfg_valid   (slice_cfg_valid[6]),
        .cfg_write   (row_cfg_write[2]),
        .cfg_address (row_cfg_address[2]),
        .cfg_wdata   (row_cfg_wdata[2]),
        .rsp_valid   (slice_rsp_valid[6]),
        .rsp_rdata   (slice_rsp_rdata[6]),
        .rsp_cleared (slice_rsp_cleared[6]),
        .cl_tdata    (cl_tdata[1791:1536]),
        .cl_tvalid   (cl_tvalid[27:24]),
        .cl_tready   (cl_tready[27:24]),
        .cl_tlast    (cl_tlast[27:24]),
        .cl_tuser    (cl_tuser[27:24]),
        .cap_in      (east_capture[1]),
        .cap_out     (east_capture[2]),
        .scan_en     (scan_en),
        .scan_in     (east_scan[1]),
        .scan_out    (east_scan[2])
    );

    mdf_slice u_slice_7 (
        .clk         (clk),
        .rst_n       (row_rst_n[3]),
        .bc_valid    (row_bc_valid[3]),
        .bc_seq      (row_bc_seq[3]),
        .bc_data     (row_bc_data[3]),
        .cfg_valid   (slice_cfg_valid[7]),
        .cfg_write   (row_cfg_write[3]),
        .cfg_address (row_cfg_address[3]),
        .cfg_wdata   (row_cfg_wdata[3]),
        .rsp_valid   (slice_rsp_valid[7]),
        .rsp_rdata   (slice_rsp_rdata[7]),
        .rsp_cleared (slice_rsp_cleared[7]),
        .cl_tdata    (cl_tdata[2047:1792]),
        .cl_tvalid   (cl_tvalid[31:28]),
        .cl_tready   (cl_tready[31:28]),
        .cl_tlast    (cl_tlast[31:28]),
        .cl_tuser    (cl_tuser[31:28]),
        .cap_in      (east_capture[2]),
        .cap_out     (cap_out[255:128]),
        .scan_en     (scan_en),
        .scan_in     (east_scan[2]),
        .scan_out    (scan_out[7:4])
    );

    // The top's own chains are stitched in the layout, so their ports are tied off here.
    // verilator lint_off UNUSEDSIGNAL
    logic [1:0] top_scan_in;
    // verilator lint_on UNUSEDSIGNAL

    assign top_scan_in = scan_in[9:8];
    assign scan_out[9:8] = 2'b00;

endmodule
