// Bank to cursor read mux

module mdf_read_mux (
    input  logic              clk,
    input  logic              reset,

    // Grants
    input  logic [3:0]        granted,
    input  logic [3:0][5:0]   request_bank,

    // Macro outputs
    input  logic [5:0][127:0] bank_data,

    // Cursor read registers
    output logic [3:0]        read_load,
    output logic [3:0][127:0] read_data
);

    logic [3:0][5:0] select;

    // Register the bank select with the grant
    always_ff @(posedge clk) begin
        if (reset) begin
            select <= '0;
        end else begin
            for (int cursor = 0; cursor < 4; cursor++) begin
                select[cursor] <= request_bank[cursor] & {6{granted[cursor]}};
            end
        end
    end

    // Select the bank of each cursor
    always_comb begin
        for (int cursor = 0; cursor < 4; cursor++) begin
            read_load[cursor] = |select[cursor];
            read_data[cursor] = 128'd0;
            for (int bank = 0; bank < 6; bank++) begin
                read_data[cursor] = read_data[cursor] | ({128{select[cursor][bank]}} & bank_data[bank]);
            end
        end
    end

endmodule
