// Capture bus stage

module mdf_capture (
    input  logic         clk,
    input  logic [127:0] cap_in,
    output logic [127:0] cap_out
);

    always_ff @(posedge clk) begin
        cap_out <= cap_in;
    end

endmodule
