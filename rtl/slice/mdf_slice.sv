// Bagheria-MDF slice

module mdf_slice #(
    parameter int PREFETCH_DEPTH = 4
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

endmodule
