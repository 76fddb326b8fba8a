// Arbiter of one bank

module mdf_bank_arbiter #(
    parameter bit ROTATING = 1'b1
) (
    input  logic            clk,
    input  logic            reset,

    // Cursor requests
    input  logic [3:0]      request,
    input  logic [3:0][7:0] request_row,
    input  logic [3:0][3:0] same_row,
    input  logic [3:0][3:0] started_before,
    output logic [3:0]      grant,

    // Write
    input  logic            write_claim,
    input  logic            write_enable,
    input  logic [7:0]      write_row,

    // Macro
    output logic            chip_enable,
    output logic            macro_write,
    output logic [7:0]      address
);

    logic [3:0][3:0] precedence;
    logic [3:0]      winner;
    logic            active;
    logic [7:0]      winner_row;

    // Priority among the cursors
    generate
        if (ROTATING) begin : rotating
            logic [3:0] first_place;

            // Let a cursor precede another when it comes first from the first place
            always_comb begin
                for (int first = 0; first < 4; first++) begin
                    for (int second = 0; second < 4; second++) begin
                        precedence[first][second] = 1'b0;
                        for (int step = 1; step < 4; step++) begin
                            if (step <= ((first - second + 4) % 4)) begin
                                precedence[first][second] = precedence[first][second] | first_place[(second + step) % 4];
                            end
                        end
                    end
                end
            end

            // Move the first place past the last winner
            always_ff @(posedge clk) begin
                if (reset) begin
                    first_place <= 4'b0001;
                end else if (active) begin
                    first_place <= {winner[2:0], winner[3]};
                end
            end
        end else begin : by_age
            assign precedence = started_before;
        end
    endgenerate

    // Pick one winner
    always_comb begin
        for (int first = 0; first < 4; first++) begin
            winner[first] = request[first];
            for (int second = 0; second < 4; second++) begin
                if (second != first) begin
                    winner[first] = winner[first] & (~request[second] | precedence[first][second]);
                end
            end
        end
    end

    assign active = (|request) & ~write_claim;

    // Share the read with every cursor on the winner's row
    always_comb begin
        for (int cursor = 0; cursor < 4; cursor++) begin
            grant[cursor] = active & request[cursor] & (|(winner & {same_row[3][cursor], same_row[2][cursor], same_row[1][cursor], same_row[0][cursor]}));
        end
    end

    // Drive the macro
    always_comb begin
        winner_row = 8'd0;
        for (int cursor = 0; cursor < 4; cursor++) begin
            winner_row = winner_row | ({8{winner[cursor]}} & request_row[cursor]);
        end
    end

    assign address = write_claim ? write_row : winner_row;
    assign chip_enable = write_enable | active;
    assign macro_write = write_enable;

endmodule
