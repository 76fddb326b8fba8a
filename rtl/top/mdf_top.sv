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

endmodule
