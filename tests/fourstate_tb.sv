// Four-state reset bench

`timescale 1ns/1ps

module fourstate_tb;

    localparam real PERIOD_NS = 0.888;
    localparam int RESET_CYCLES = 8;
    localparam int RESET_PIPELINE = 5;
    localparam int EXTRA_CYCLES = 100;
    localparam int CLEAR_LIMIT = 2000;

    logic          clk = 1'b0;
    logic          rst_n;
    logic          in_valid;
    logic          in_ready;
    logic [127:0]  in_data;
    logic          st_valid;
    logic          st_ready;
    logic [31:0]   st_data;
    logic [2047:0] cl_tdata;
    logic [31:0]   cl_tvalid;
    logic [31:0]   cl_tready;
    logic [31:0]   cl_tlast;
    logic [31:0]   cl_tuser;
    logic [255:0]  cap_in;
    logic [255:0]  cap_out;
    logic          scan_en;
    logic [9:0]    scan_in;
    logic [9:0]    scan_out;

    mdf_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .st_valid  (st_valid),
        .st_ready  (st_ready),
        .st_data   (st_data),
        .cl_tdata  (cl_tdata),
        .cl_tvalid (cl_tvalid),
        .cl_tready (cl_tready),
        .cl_tlast  (cl_tlast),
        .cl_tuser  (cl_tuser),
        .cap_in    (cap_in),
        .cap_out   (cap_out),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    int edge_count = 0;
    int first_low_edge = -1;
    int release_edge = -1;
    int clear_edge = -1;
    int checked = 0;
    int unknown_cycles = 0;

    always @(posedge clk) begin
        edge_count++;
        if (first_low_edge < 0 && rst_n === 1'b0) first_low_edge = edge_count;
    end

    // Report every control output that is not 0 or 1
    function automatic void check_known();
        string found = "";
        if ($isunknown(in_ready)) found = {found, " in_ready"};
        if ($isunknown(st_valid)) found = {found, " st_valid"};
        if ($isunknown(cl_tvalid)) found = {found, $sformatf(" cl_tvalid=%b", cl_tvalid)};
        if ($isunknown(cl_tlast)) found = {found, $sformatf(" cl_tlast=%b", cl_tlast)};
        if ($isunknown(cl_tuser)) found = {found, $sformatf(" cl_tuser=%b", cl_tuser)};
        if ($isunknown(scan_out)) found = {found, $sformatf(" scan_out=%b", scan_out)};
        checked++;
        if (found != "") begin
            unknown_cycles++;
            if (unknown_cycles <= 10) $display("UNKNOWN edge %0d:%s", edge_count, found);
        end
    endfunction

    // Check from the slices' reset onwards, until the clear has ended and 100 cycles more
    always @(negedge clk) begin
        if (first_low_edge >= 0 && edge_count >= first_low_edge + 1 + RESET_PIPELINE) begin
            if (checked == 0) $display("checking control outputs from edge %0d", edge_count);
            check_known();
            if (release_edge >= 0 && clear_edge < 0 && in_ready === 1'b1) begin
                clear_edge = edge_count;
                $display("snapshot clear ended: in_ready high at edge %0d, %0d cycles after release",
                         clear_edge, clear_edge - release_edge);
            end
            if (clear_edge >= 0 && edge_count >= clear_edge + EXTRA_CYCLES) finish_run();
            if (release_edge >= 0 && edge_count > release_edge + CLEAR_LIMIT) begin
                $error("in_ready still low %0d cycles after release", CLEAR_LIMIT);
                $display("FOURSTATE FAIL");
                $finish;
            end
        end
    end

    function automatic void finish_run();
        $display("checked %0d cycles, %0d of them with an unknown control output", checked, unknown_cycles);
        if (unknown_cycles != 0) begin
            $error("control outputs unknown after reset");
            $display("FOURSTATE FAIL");
        end else begin
            $display("FOURSTATE PASS");
        end
        $finish;
    endfunction

    initial begin
        // Start with every input unknown
        {rst_n, in_valid, st_ready, cl_tready, scan_en} = 'x;
        {in_data, cap_in, scan_in} = 'x;
        repeat (2) @(negedge clk);

        // Hold reset for its minimum, with idle controls and unknown data
        $display("driving rst_n low for %0d cycles", RESET_CYCLES);
        rst_n = 1'b0;
        in_valid = 1'b0;
        st_ready = 1'b1;
        cl_tready = '1;
        scan_en = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        release_edge = edge_count;
        $display("rst_n first sampled low at edge %0d, released after edge %0d", first_low_edge, release_edge);
    end

endmodule
