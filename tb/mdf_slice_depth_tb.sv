// Slice prefetch depth testbench

`timescale 1ns / 1ps

module mdf_slice_depth_tb #(
    parameter int PREFETCH_DEPTH = 4
);

    localparam int TICKS = 600;
    localparam int FIRST_MEASURED = 40;
    localparam int LAST_MEASURED = 560;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         bc_valid = 1'b0;
    logic [31:0]  bc_seq = '0;
    logic [127:0] bc_data = '0;
    logic         cfg_valid = 1'b0;
    logic         cfg_write = 1'b0;
    logic [7:0]   cfg_address = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         rsp_valid;
    logic [31:0]  rsp_rdata;
    logic         rsp_cleared;
    logic [255:0] cl_tdata;
    logic [3:0]   cl_tvalid;
    logic [3:0]   cl_tready = 4'hF;
    logic [3:0]   cl_tlast;
    logic [3:0]   cl_tuser;
    logic [127:0] cap_in = '0;
    logic [127:0] cap_out;
    logic [3:0]   scan_out;

    mdf_slice #(
        .PREFETCH_DEPTH (PREFETCH_DEPTH)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .bc_valid    (bc_valid),
        .bc_seq      (bc_seq),
        .bc_data     (bc_data),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_address (cfg_address),
        .cfg_wdata   (cfg_wdata),
        .rsp_valid   (rsp_valid),
        .rsp_rdata   (rsp_rdata),
        .rsp_cleared (rsp_cleared),
        .cl_tdata    (cl_tdata),
        .cl_tvalid   (cl_tvalid),
        .cl_tready   (cl_tready),
        .cl_tlast    (cl_tlast),
        .cl_tuser    (cl_tuser),
        .cap_in      (cap_in),
        .cap_out     (cap_out),
        .scan_en     (1'b0),
        .scan_in     (4'h0),
        .scan_out    (scan_out)
    );

    always #0.444 clk = ~clk;

    int           errors = 0;
    longint       cycle = 0;
    longint       access_cycle = -1;
    logic [127:0] previous_capture = '0;
    int           received = 0;
    logic [63:0]  low_beat = '0;
    bit           second_beat = 1'b0;
    longint       complete_cycle [TICKS];

    function automatic logic [127:0] tick(int index);
        logic [15:0] instrument;
        logic [7:0] channel;
        instrument = 16'(index % 512);
        channel = 8'(index % 64);
        return {instrument, channel, 32'(index), 24'h00_0000 | 24'(index * 7), 48'(1000 + index)};
    endfunction

    function automatic void error(string message);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // Monitor client 0, the answer latency and the capture stage
    always @(posedge clk) begin
        cycle++;
        if (rst_n && cycle > 2 && cap_out !== previous_capture) error("cap_out is not cap_in of the cycle before");
        previous_capture = cap_in;
        cap_in <= {$urandom, $urandom, $urandom, $urandom};
        if (rsp_valid === 1'b1 && cycle - access_cycle != 2)
            error($sformatf("answer %0d cycles after the access", cycle - access_cycle));
        if (cl_tvalid[0] && cl_tready[0]) begin
            if (!second_beat) begin
                low_beat = cl_tdata[63:0];
                second_beat = 1'b1;
            end else begin
                if (received >= TICKS) error("more entries than ticks");
                else begin
                    if ({cl_tdata[63:0], low_beat} !== tick(received))
                        error($sformatf("entry %0d is %032h, expected %032h", received, {cl_tdata[63:0], low_beat},
                                        tick(received)));
                    complete_cycle[received] = cycle;
                end
                received++;
                second_beat = 1'b0;
            end
        end
    end

    task automatic register_write(logic [7:0] address, logic [31:0] data);
        @(posedge clk);
        cfg_valid <= 1'b1;
        cfg_write <= 1'b1;
        cfg_address <= address;
        cfg_wdata <= data;
        access_cycle = cycle + 1;
        @(posedge clk);
        cfg_valid <= 1'b0;
        repeat (4) @(posedge clk);
    endtask

    initial begin
        real cycles_per_entry;
        longint start;
        $display("depth %0d: reset", PREFETCH_DEPTH);
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        start = cycle;
        while (rsp_cleared !== 1'b1 && cycle - start < 1000) @(posedge clk);
        if (rsp_cleared !== 1'b1) error("rsp_cleared never rose");

        // Client 0 takes every channel, the other cursors filter everything
        register_write(8'h00, 32'hFFFF_FFFF);
        register_write(8'h01, 32'hFFFF_FFFF);

        // Log a backlog behind a stalled client, then release it
        $display("depth %0d: logging %0d ticks behind a stalled client", PREFETCH_DEPTH, TICKS);
        cl_tready[0] <= 1'b0;
        for (int i = 0; i < TICKS; i++) begin
            @(posedge clk);
            bc_valid <= 1'b1;
            bc_seq <= 32'(i);
            bc_data <= tick(i);
        end
        @(posedge clk);
        bc_valid <= 1'b0;
        repeat (40) @(posedge clk);
        cl_tready[0] <= 1'b1;
        start = cycle;
        while (received < TICKS && cycle - start < 5 * TICKS) @(posedge clk);
        if (received != TICKS) error($sformatf("%0d of %0d entries delivered", received, TICKS));

        cycles_per_entry = real'(complete_cycle[LAST_MEASURED] - complete_cycle[FIRST_MEASURED])
                         / real'(LAST_MEASURED - FIRST_MEASURED);
        $display("DEPTH %0d cycles_per_entry %0.3f", PREFETCH_DEPTH, cycles_per_entry);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
