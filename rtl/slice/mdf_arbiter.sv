// Bank arbiters of the slice

module mdf_arbiter (
    input  logic             clk,
    input  logic             reset,

    // Cursor requests
    input  logic [3:0]       request_valid,
    input  logic [3:0][5:0]  request_bank,
    input  logic [3:0][7:0]  request_row,
    input  logic [3:0][8:0]  snapshot_entry,
    input  logic [3:0]       replay_settled,
    input  logic [3:0]       pass_start,
    output logic [3:0]       granted,
    output logic [3:0][8:0]  start_entry,

    // Writes
    input  logic [3:0]       log_write,
    input  logic [7:0]       log_row,
    input  logic [1:0]       snap_claim,
    input  logic [1:0]       snap_write,
    input  logic [7:0]       snap_row,

    // Macros, log banks 0 to 3 then snapshot banks 0 and 1
    output logic [5:0]       chip_enable,
    output logic [5:0]       write_enable,
    output logic [5:0][7:0]  address
);

    logic [3:0][3:0] same_row;
    logic [3:0][3:0] started_before;
    logic [5:0][3:0] bank_request;
    logic [5:0][3:0] bank_grant;
    logic [3:0][8:0] current_entry;

    // Compare the requested rows
    always_comb begin
        for (int first = 0; first < 4; first++) begin
            for (int second = 0; second < 4; second++) begin
                same_row[first][second] = (request_row[first] == request_row[second]);
            end
        end
    end

    // Sort the requests by bank
    always_comb begin
        for (int bank = 0; bank < 6; bank++) begin
            for (int cursor = 0; cursor < 4; cursor++) begin
                bank_request[bank][cursor] = request_valid[cursor] & request_bank[cursor][bank];
            end
        end
    end

    // Order the replay passes by their start
    // A pass started in the same cycle as another one counts as later than the
    // pass of the lower cursor number.
    generate
        for (genvar first = 0; first < 4; first++) begin : order_first
            for (genvar second = 0; second < 4; second++) begin : order_second
                if (first < second) begin : pair
                    logic earlier;

                    always_ff @(posedge clk) begin
                        if (reset) begin
                            earlier <= 1'b1;
                        end else if (pass_start[second]) begin
                            earlier <= 1'b1;
                        end else if (pass_start[first]) begin
                            earlier <= 1'b0;
                        end
                    end

                    assign started_before[first][second] = earlier;
                    assign started_before[second][first] = ~earlier;
                end else if (first == second) begin : self
                    assign started_before[first][second] = 1'b0;
                end
            end
        end
    endgenerate

    // Arbitrate each bank
    mdf_bank_arbiter #(.ROTATING(1'b1)) u_log_arbiter_0 (
        .clk            (clk),
        .reset          (reset),
        .request        (bank_request[0]),
        .request_row    (request_row),
        .same_row       (same_row),
        .started_before (started_before),
        .grant          (bank_grant[0]),
        .write_claim    (log_write[0]),
        .write_enable   (log_write[0]),
        .write_row      (log_row),
        .chip_enable    (chip_enable[0]),
        .macro_write    (write_enable[0]),
        .address        (address[0])
    );

    mdf_bank_arbiter #(.ROTATING(1'b1)) u_log_arbiter_1 (
        .clk            (clk),
        .reset          (reset),
        .request        (bank_request[1]),
        .request_row    (request_row),
        .same_row       (same_row),
        .started_before (started_before),
        .grant          (bank_grant[1]),
        .write_claim    (log_write[1]),
        .write_enable   (log_write[1]),
        .write_row      (log_row),
        .chip_enable    (chip_enable[1]),
        .macro_write    (write_enable[1]),
        .address        (address[1])
    );

    mdf_bank_arbiter #(.ROTATING(1'b1)) u_log_arbiter_2 (
        .clk            (clk),
        .reset          (reset),
        .request        (bank_request[2]),
        .request_row    (request_row),
        .same_row       (same_row),
        .started_before (started_before),
        .grant          (bank_grant[2]),
        .write_claim    (log_write[2]),
        .write_enable   (log_write[2]),
        .write_row      (log_row),
        .chip_enable    (chip_enable[2]),
        .macro_write    (write_enable[2]),
        .address        (address[2])
    );

    mdf_bank_arbiter #(.ROTATING(1'b1)) u_log_arbiter_3 (
        .clk            (clk),
        .reset          (reset),
        .request        (bank_request[3]),
        .request_row    (request_row),
        .same_row       (same_row),
        .started_before (started_before),
        .grant          (bank_grant[3]),
        .write_claim    (log_write[3]),
        .write_enable   (log_write[3]),
        .write_row      (log_row),
        .chip_enable    (chip_enable[3]),
        .macro_write    (write_enable[3]),
        .address        (address[3])
    );

    mdf_bank_arbiter #(.ROTATING(1'b0)) u_snap_arbiter_0 (
        .clk            (clk),
        .reset          (reset),
        .request        (bank_request[4]),
        .request_row    (request_row),
        .same_row       (same_row),
        .started_before (started_before),
        .grant          (bank_grant[4]),
        .write_claim    (snap_claim[0]),
        .write_enable   (snap_write[0]),
        .write_row      (snap_row),
        .chip_enable    (chip_enable[4]),
        .macro_write    (write_enable[4]),
        .address        (address[4])
    );

    mdf_bank_arbiter #(.ROTATING(1'b0)) u_snap_arbiter_1 (
        .clk            (clk),
        .reset          (reset),
        .request        (bank_request[5]),
        .request_row    (request_row),
        .same_row       (same_row),
        .started_before (started_before),
        .grant          (bank_grant[5]),
        .write_claim    (snap_claim[1]),
        .write_enable   (snap_write[1]),
        .write_row      (snap_row),
        .chip_enable    (chip_enable[5]),
        .macro_write    (write_enable[5]),
        .address        (address[5])
    );

    // Collect the grants
    always_comb begin
        for (int cursor = 0; cursor < 4; cursor++) begin
            granted[cursor] = 1'b0;
            for (int bank = 0; bank < 6; bank++) begin
                granted[cursor] = granted[cursor] | bank_grant[bank][cursor];
            end
        end
    end

    // Find where each cursor will read the snapshot next
    always_comb begin
        for (int cursor = 0; cursor < 4; cursor++) begin
            if (request_valid[cursor] & (|request_bank[cursor][5:4]) & ~granted[cursor]) begin
                current_entry[cursor] = {request_row[cursor], request_bank[cursor][5]};
            end else begin
                current_entry[cursor] = snapshot_entry[cursor];
            end
        end
    end

    // Start a pass at the entry of the earliest replaying cursor
    always_comb begin
        logic [3:0] candidate;
        logic [3:0] earliest;

        for (int cursor = 0; cursor < 4; cursor++) begin
            candidate = replay_settled;
            candidate[cursor] = 1'b0;
            for (int first = 0; first < 4; first++) begin
                earliest[first] = candidate[first];
                for (int second = 0; second < 4; second++) begin
                    if (second != first) begin
                        earliest[first] = earliest[first] & (~candidate[second] | started_before[first][second]);
                    end
                end
            end

            start_entry[cursor] = 9'd0;
            for (int other = 0; other < 4; other++) begin
                start_entry[cursor] = start_entry[cursor] | ({9{earliest[other]}} & current_entry[other]);
            end
        end
    end

endmodule
