// Four-state reset run of one partition
`timescale 1ns / 1ps

module polar_part_xprop;

    localparam real CLOCK_PERIOD = 1.176;
    localparam int RESET_CYCLES = 16;
    localparam int CHECK_CYCLES = 400;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        tck = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  scan_in = '0;
    logic [3:0]  scan_out;
    logic        frame_in_valid = 1'b0;
    logic        frame_in_ready;
    logic [63:0] frame_in_data = '0;
    logic        frame_in_last = 1'b0;
    logic        buffer_release;
    logic        result_valid;
    logic        result_ready = 1'b1;
    logic [63:0] result_data;
    logic        result_last;
    logic        clock_request;
    logic        ijtag_reset = 1'bx;
    logic        ijtag_select = 1'b0;
    logic        ijtag_capture = 1'b0;
    logic        ijtag_shift = 1'b0;
    logic        ijtag_update = 1'b0;
    logic        ijtag_si = 1'b0;
    logic        ijtag_so;
    logic        bist_clock_request;

    polar_part dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .frame_in_valid     (frame_in_valid),
        .frame_in_ready     (frame_in_ready),
        .frame_in_data      (frame_in_data),
        .frame_in_last      (frame_in_last),
        .buffer_release     (buffer_release),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_data        (result_data),
        .result_last        (result_last),
        .clock_request      (clock_request),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (ijtag_si),
        .ijtag_so           (ijtag_so),
        .bist_clock_request (bist_clock_request)
    );

    always #(CLOCK_PERIOD / 2.0) clk = ~clk;

    // Control outputs
    localparam int OUTPUTS = 7;
    string output_name [OUTPUTS] = '{"frame_in_ready", "result_valid", "result_last", "buffer_release",
                                     "clock_request", "bist_clock_request", "ijtag_so"};
    logic [OUTPUTS-1:0] outputs;
    assign outputs = {ijtag_so, bist_clock_request, clock_request, buffer_release,
                      result_last, result_valid, frame_in_ready};

    int unknown_count = 0;
    int checked_count = 0;

    task automatic check_outputs(string phase);
        checked_count++;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1) begin
                if (unknown_count < 20) begin
                    $display("XPROP %s is %b at %0.3f ns (%s)", output_name[index], outputs[index], $realtime, phase);
                end
                unknown_count++;
            end
        end
    endtask

    // An asynchronous reset needs an edge in simulation, so ijtag_reset
    // starts unknown and is asserted just after time zero.
    initial begin
        #0.1 ijtag_reset = 1'b1;
    end

    initial begin
        // rst_n at its minimum length, test logic held by ijtag_reset
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        repeat (CHECK_CYCLES) begin
            @(negedge clk);
            check_outputs("after rst_n");
        end

        // release the test logic with tck running
        ijtag_reset = 1'b0;
        repeat (8) begin
            #10 tck = 1'b1;
            @(negedge clk);
            check_outputs("tck running");
            #10 tck = 1'b0;
            @(negedge clk);
            check_outputs("tck running");
        end

        $display("XPROP checked %0d samples of %0d outputs, %0d unknown", checked_count, OUTPUTS, unknown_count);
        if (unknown_count == 0 && checked_count > 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
        end
        $finish;
    end

endmodule
