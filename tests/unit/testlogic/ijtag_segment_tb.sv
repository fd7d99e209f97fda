// Scan lengths, capture, update and reset of ijtag_segment
`timescale 1ns / 1ps

module ijtag_segment_tb;

    localparam real TCK_PERIOD_NS = 20.0;

    logic tck;
    logic tck_enable;
    logic ijtag_reset;
    logic ijtag_select;
    logic ijtag_capture;
    logic ijtag_shift;
    logic ijtag_update;
    logic ijtag_si;
    logic ijtag_so;
    logic bist_run;
    logic bist_busy;
    logic bist_done;
    logic [11:0] bist_fail;

    ijtag_segment dut (
        .tck           (tck),
        .ijtag_reset   (ijtag_reset),
        .ijtag_select  (ijtag_select),
        .ijtag_capture (ijtag_capture),
        .ijtag_shift   (ijtag_shift),
        .ijtag_update  (ijtag_update),
        .ijtag_si      (ijtag_si),
        .ijtag_so      (ijtag_so),
        .bist_run      (bist_run),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // tck stops low while tck_enable is low
    initial begin
        tck = 1'b0;
        forever begin
            #(TCK_PERIOD_NS / 2.0);
            tck = tck_enable ? ~tck : 1'b0;
        end
    end

    int errors = 0;

    task automatic fail_check(input string message);
        $display("BENCH FAIL: %s at %0t", message, $time);
        errors++;
    endtask

    // Controls change on the falling edge
    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge tck);
            ijtag_capture = 1'b0;
            ijtag_shift = 1'b0;
            ijtag_update = 1'b0;
        end
    endtask

    // Shifts a lone 1 through a flushed path and counts the edges until it
    // reaches ijtag_so, with no capture or update.
    task automatic measure_length(output int length);
        length = -1;
        @(negedge tck);
        ijtag_shift = 1'b1;
        ijtag_si = 1'b0;
        repeat (40) @(negedge tck);
        if (ijtag_so !== 1'b0) begin
            fail_check("path does not flush to 0");
        end
        ijtag_si = 1'b1;
        for (int count = 1; count <= 40; count++) begin
            @(negedge tck);
            ijtag_si = 1'b0;
            if (ijtag_so === 1'b1 && length < 0) begin
                length = count;
            end
        end
        ijtag_shift = 1'b0;
    endtask

    task automatic check_length(input int want, input string label);
        int length;

        measure_length(length);
        if (length != want) begin
            fail_check($sformatf("%s: path length %0d, want %0d", label, length, want));
        end else begin
            $display("%s: path length %0d", label, length);
        end
    endtask

    // Capture, shift and update, as the TAP does it. Images are in scan order,
    // so bit 0 is the cell at ijtag_so.
    task automatic scan(input int length, input logic [31:0] shift_in, input logic [31:0] want_capture,
                        input string label);
        logic [31:0] shifted_out;
        logic run_before_update;

        shifted_out = '0;
        run_before_update = bist_run;
        @(negedge tck);
        ijtag_capture = 1'b1;
        @(negedge tck);
        ijtag_capture = 1'b0;
        ijtag_shift = 1'b1;
        for (int index = 0; index < length; index++) begin
            ijtag_si = shift_in[index];
            shifted_out[index] = ijtag_so;
            @(negedge tck);
        end
        ijtag_shift = 1'b0;
        if (bist_run !== run_before_update) begin
            fail_check($sformatf("%s: bist_run changed before update", label));
        end
        ijtag_update = 1'b1;
        @(negedge tck);
        ijtag_update = 1'b0;
        if (shifted_out !== want_capture) begin
            fail_check($sformatf("%s: captured %h, want %h", label, shifted_out, want_capture));
        end
    endtask

    // Images
    function automatic logic [31:0] closed_image(input logic sib);
        return {31'd0, sib};
    endfunction

    function automatic logic [31:0] open_image(input logic sib, input logic [7:0] bist, input logic nested);
        return {22'd0, sib, bist, nested};
    endfunction

    function automatic logic [31:0] nested_image(input logic sib, input logic [7:0] bist, input logic nested,
                                                 input logic [11:0] diagnosis);
        return {10'd0, sib, bist, nested, diagnosis};
    endfunction

    function automatic logic [7:0] status(input logic fail, input logic done, input logic busy, input logic run);
        return {4'b0101, fail, done, busy, run};
    endfunction

    task automatic asynchronous_reset(input string label);
        tck_enable = 1'b0;
        #(TCK_PERIOD_NS * 2);
        ijtag_reset = 1'b1;
        #1;
        if (bist_run !== 1'b0 || ijtag_so !== 1'b0) begin
            fail_check($sformatf("%s: no asynchronous reset", label));
        end
        #(TCK_PERIOD_NS);
        ijtag_reset = 1'b0;
        #(TCK_PERIOD_NS);
        tck_enable = 1'b1;
    endtask

    initial begin
        tck_enable = 1'b1;
        ijtag_reset = 1'b0;
        ijtag_select = 1'b1;
        ijtag_capture = 1'b0;
        ijtag_shift = 1'b0;
        ijtag_update = 1'b0;
        ijtag_si = 1'b0;
        bist_busy = 1'b0;
        bist_done = 1'b0;
        bist_fail = 12'd0;

        // Reset with tck parked
        asynchronous_reset("power-up");
        idle(3);

        // SIB closed
        check_length(1, "closed");
        scan(1, closed_image(1'b1), closed_image(1'b0), "open SIB");
        if (bist_run !== 1'b0) begin
            fail_check("run set by opening the SIB");
        end

        // SIB open, nested SIB closed
        check_length(10, "open");
        scan(10, open_image(1'b1, 8'h01, 1'b0), open_image(1'b1, status(1'b0, 1'b0, 1'b0, 1'b0), 1'b0), "set run");
        if (bist_run !== 1'b1) begin
            fail_check("run not updated");
        end

        // Status from the clk side
        bist_busy = 1'b1;
        idle(3);
        scan(10, open_image(1'b1, 8'h01, 1'b1), open_image(1'b1, status(1'b0, 1'b0, 1'b1, 1'b1), 1'b0), "busy");

        // Nested SIB open
        check_length(22, "nested open");
        bist_busy = 1'b0;
        bist_fail = 12'hA53;
        idle(3);
        scan(22, nested_image(1'b1, 8'h01, 1'b1, 12'hFFF),
             nested_image(1'b1, status(1'b0, 1'b0, 1'b0, 1'b1), 1'b1, 12'h000), "fail without done");
        bist_done = 1'b1;
        idle(3);
        scan(22, nested_image(1'b1, 8'h00, 1'b1, 12'h000),
             nested_image(1'b1, status(1'b1, 1'b1, 1'b0, 1'b1), 1'b1, 12'hA53), "fail with done");
        if (bist_run !== 1'b0) begin
            fail_check("run not cleared");
        end
        bist_fail = 12'h000;
        idle(3);
        scan(22, nested_image(1'b1, 8'h00, 1'b1, 12'h000),
             nested_image(1'b1, status(1'b0, 1'b1, 1'b0, 1'b0), 1'b1, 12'h000), "done without fail");

        // Deselected segment ignores every control
        ijtag_select = 1'b0;
        scan(22, nested_image(1'b0, 8'h01, 1'b0, 12'h000), 32'd0, "deselected");
        ijtag_select = 1'b1;
        check_length(22, "after deselected scan");
        if (bist_run !== 1'b0) begin
            fail_check("deselected update took effect");
        end

        // Close the nested SIB, then the SIB
        scan(22, nested_image(1'b1, 8'h01, 1'b0, 12'h000),
             nested_image(1'b1, status(1'b0, 1'b1, 1'b0, 1'b0), 1'b1, 12'h000), "close nested SIB");
        check_length(10, "nested closed");
        scan(10, open_image(1'b0, 8'h01, 1'b0), open_image(1'b1, status(1'b0, 1'b1, 1'b0, 1'b1), 1'b0), "close SIB");
        check_length(1, "closed again");

        // Run kept while the SIB is closed, and cleared by reset
        if (bist_run !== 1'b1) begin
            fail_check("run lost when the SIB closed");
        end
        scan(1, closed_image(1'b1), closed_image(1'b0), "reopen SIB");
        scan(10, open_image(1'b1, 8'h01, 1'b1), open_image(1'b1, status(1'b0, 1'b1, 1'b0, 1'b1), 1'b0), "reopen nested");
        if (bist_run !== 1'b1) begin
            fail_check("run not set before reset");
        end
        asynchronous_reset("open");
        check_length(1, "after reset");
        scan(1, closed_image(1'b1), closed_image(1'b0), "open after reset");
        check_length(10, "nested closed by reset");
        if (bist_run !== 1'b0) begin
            fail_check("run not cleared by reset");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    initial begin
        #(TCK_PERIOD_NS * 5000);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
