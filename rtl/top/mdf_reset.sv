// Block reset pipeline

module mdf_reset (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] north_cleared,
    output logic       core_rst_n,
    output logic [3:0] row_rst_n,
    output logic       port_enable,
    output logic       ingress_enable
);

    logic stamp_rst_n;
    logic broadcast_rst_n;

    // Register the pin and follow the tick path to every row
    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
        stamp_rst_n <= core_rst_n;
        broadcast_rst_n <= stamp_rst_n;
        row_rst_n <= {4{broadcast_rst_n}};
    end

    // The pin itself closes the ports, one cycle before the boundary register resets the logic behind them.
    assign port_enable = rst_n & core_rst_n;

    // Keep the ingress closed until every slice has cleared its snapshot
    assign ingress_enable = port_enable & (&north_cleared);

endmodule
