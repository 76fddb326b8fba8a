// Bagheria-MDF slice testbench

`timescale 1ns / 1ps

module mdf_slice_tb;

    localparam int TICKS = 300;
    localparam int CLEAR_CYCLES = 256;

    real period_ns = 0.888;
    logic clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
        forever #(period_ns / 2.0) clk = ~clk;
    end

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
    logic [3:0]   cl_tready = '0;
    logic [3:0]   cl_tlast;
    logic [3:0]   cl_tuser;
    logic [127:0] cap_in = '0;
    logic [127:0] cap_out;
    logic         scan_en = 1'b0;
    logic [3:0]   scan_in = '0;
    logic [3:0]   scan_out;

    mdf_slice dut (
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
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    int           errors = 0;
    longint       cycle = 0;
    longint       access_cycle = -1;
    bit           answer_due = 1'b0;
    logic [31:0]  answer = '0;
    logic [127:0] previous_capture = '0;
    bit           capture_known = 1'b0;
    bit           ready_random = 1'b0;
    int           received [4];
    bit           second_beat [4];
    logic [63:0]  low_beat [4];
    bit           held [4];
    logic [63:0]  held_data [4];

    function automatic void error(string message);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function automatic logic [127:0] tick(int index);
        logic [15:0] instrument;
        logic [7:0] channel;
        instrument = 16'((index * 37) % 512);
        channel = 8'(index % 64);
        return {instrument, channel, 32'(index * 2654435761), 24'(index * 7), 48'(48'd1000 + 48'(index) * 48'h1_0000_0001)};
    endfunction

    // Capture stage, answer timing and the four client streams on every edge
    always @(posedge clk) begin
        cycle++;
        if (cycle > 20000) begin
            error("watchdog: run still going");
            $display("BENCH FAIL");
            $finish;
        end

        if (capture_known && cap_out !== previous_capture)
            error($sformatf("cap_out %032h, expected cap_in of the cycle before %032h", cap_out, previous_capture));
        previous_capture = cap_in;
        capture_known = 1'b1;
        cap_in <= {$urandom, $urandom, $urandom, $urandom};

        if (rsp_valid === 1'b1) begin
            if (!answer_due || cycle - access_cycle != 2)
                error($sformatf("answer %0d cycles after the access", cycle - access_cycle));
            answer = rsp_rdata;
            answer_due = 1'b0;
        end else if (answer_due && cycle - access_cycle >= 2) begin
            error("no answer 2 cycles after the access");
            answer_due = 1'b0;
        end

        for (int client = 0; client < 4; client++) begin
            logic [63:0] data;
            data = cl_tdata[64 * client +: 64];
            if (!rst_n) begin
                held[client] = 1'b0;
                continue;
            end
            if (held[client] && (cl_tvalid[client] !== 1'b1 || data !== held_data[client]))
                error($sformatf("client %0d beat changed before it was taken", client));
            held[client] = cl_tvalid[client] === 1'b1 && cl_tready[client] !== 1'b1;
            held_data[client] = data;
            if (!(cl_tvalid[client] === 1'b1 && cl_tready[client] === 1'b1)) continue;
            if (cl_tuser[client] !== 1'b0) error($sformatf("client %0d tuser set on a live entry", client));
            if (cl_tlast[client] !== second_beat[client])
                error($sformatf("client %0d tlast %b on beat %0d", client, cl_tlast[client], second_beat[client]));
            if (!second_beat[client]) begin
                low_beat[client] = data;
                second_beat[client] = 1'b1;
            end else begin
                if (received[client] >= TICKS) error($sformatf("client %0d received more entries than ticks", client));
                else if ({data, low_beat[client]} !== tick(received[client]))
                    error($sformatf("client %0d entry %0d is %032h, expected %032h", client, received[client],
                                    {data, low_beat[client]}, tick(received[client])));
                received[client]++;
                second_beat[client] = 1'b0;
            end
        end

        for (int client = 0; client < 4; client++)
            cl_tready[client] <= ready_random ? $urandom_range(99) < 30 + 20 * client : 1'b1;
    end

    // One register access, answered with the value before it
    task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
        @(posedge clk);
        cfg_valid <= 1'b1;
        cfg_write <= write;
        cfg_address <= address;
        cfg_wdata <= data;
        access_cycle = cycle + 1;
        answer_due = 1'b1;
        @(posedge clk);
        cfg_valid <= 1'b0;
        repeat (3) @(posedge clk);
        value = answer;
    endtask

    task automatic expect_register(logic [7:0] address, logic [31:0] expected);
        logic [31:0] value;
        access(1'b0, address, '0, value);
        if (value !== expected) error($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
    endtask

    function automatic logic [31:0] reset_value(int address);
        if (address >= 8'h20) return 32'h0;
        case (address % 8)
            2, 3: return 32'h1;
            default: return 32'h0;
        endcase
    endfunction

    initial begin
        longint start;
        logic [31:0] value;
        logic [127:0] last_tick;

        $display("slice: reset");
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        start = cycle;
        while (rsp_cleared !== 1'b1 && cycle - start < 1000) @(posedge clk);
        if (rsp_cleared !== 1'b1) error("rsp_cleared never rose");
        else if (cycle - start < CLEAR_CYCLES) error($sformatf("rsp_cleared rose %0d cycles after reset", cycle - start));
        $display("slice: snapshot cleared after %0d cycles", cycle - start);

        // Reset values of every address
        for (int address = 0; address < 8'h30; address++) expect_register(8'(address), reset_value(address));
        $display("slice: reset values read");

        // Every client takes every channel
        for (int cursor = 0; cursor < 4; cursor++) begin
            access(1'b1, 8'(8 * cursor), 32'hFFFF_FFFF, value);
            access(1'b1, 8'(8 * cursor + 1), 32'hFFFF_FFFF, value);
            expect_register(8'(8 * cursor), 32'hFFFF_FFFF);
        end

        // Broadcast ticks with clients taking beats at different rates
        $display("slice: broadcasting %0d ticks", TICKS);
        ready_random = 1'b1;
        for (int i = 0; i < TICKS; i++) begin
            @(posedge clk);
            bc_valid <= 1'b1;
            bc_seq <= 32'(i);
            bc_data <= tick(i);
            @(posedge clk);
            bc_valid <= 1'b0;
        end
        ready_random = 1'b0;
        start = cycle;
        while ((received[0] < TICKS || received[1] < TICKS || received[2] < TICKS || received[3] < TICKS)
               && cycle - start < 4000) @(posedge clk);
        repeat (20) @(posedge clk);
        for (int client = 0; client < 4; client++)
            if (received[client] != TICKS) error($sformatf("client %0d received %0d of %0d entries", client, received[client], TICKS));

        // Counters and positions at rest
        last_tick = tick(TICKS - 1);
        for (int cursor = 0; cursor < 4; cursor++) begin
            expect_register(8'(8 * cursor + 3), 32'h1);
            expect_register(8'(8 * cursor + 4), 32'(TICKS));
            expect_register(8'(8 * cursor + 5), 32'h0);
            expect_register(8'(8 * cursor + 6), 32'(TICKS));
        end
        expect_register(8'h20, 32'(TICKS));
        expect_register(8'h21, last_tick[31:0]);
        expect_register(8'h22, {16'h0, last_tick[47:32]});
        $display("slice: %0d entries to each client, registers at rest checked", TICKS);

        if (errors == 0) $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
