// Four-state reset run of the top
`timescale 1ns / 1ps

module polar_top_xprop;

    localparam real CLOCK_PERIOD = 1.176;
    localparam real REG_CLOCK_PERIOD = 10.0;
    localparam real TCK_PERIOD = 20.0;
    localparam int RESET_CYCLES = 64;
    localparam int REG_RESET_CYCLES = 4;
    localparam int CHECK_CYCLES = 600;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         tck = 1'b0;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;
    logic         trst_n = 1'bx;
    logic [63:0]  llr_tdata = '0;
    logic         llr_tvalid = 1'b0;
    logic         llr_tready;
    logic         llr_tlast = 1'b0;
    logic [63:0]  soft_tdata;
    logic         soft_tvalid;
    logic         soft_tready = 1'b1;
    logic         soft_tlast;
    logic [15:0]  soft_tuser;
    logic [511:0] pass_in_data = '0;
    logic         pass_in_valid = 1'b0;
    logic [511:0] pass_out_data;
    logic         pass_out_valid;
    logic         reg_req = 1'b0;
    logic         reg_ack;
    logic         reg_write = 1'b0;
    logic [9:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic [31:0]  reg_rdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    polar_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .trst_n         (trst_n),
        .llr_tdata      (llr_tdata),
        .llr_tvalid     (llr_tvalid),
        .llr_tready     (llr_tready),
        .llr_tlast      (llr_tlast),
        .soft_tdata     (soft_tdata),
        .soft_tvalid    (soft_tvalid),
        .soft_tready    (soft_tready),
        .soft_tlast     (soft_tlast),
        .soft_tuser     (soft_tuser),
        .pass_in_data   (pass_in_data),
        .pass_in_valid  (pass_in_valid),
        .pass_out_data  (pass_out_data),
        .pass_out_valid (pass_out_valid),
        .reg_req        (reg_req),
        .reg_ack        (reg_ack),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(CLOCK_PERIOD / 2.0) clk = ~clk;
    always #(REG_CLOCK_PERIOD / 2.0) reg_clk = ~reg_clk;

    // Control outputs
    localparam int OUTPUTS = 6;
    string output_name [OUTPUTS] = '{"llr_tready", "soft_tvalid", "soft_tlast", "pass_out_valid",
                                     "reg_ack", "tdo"};
    logic [OUTPUTS-1:0] outputs;
    assign outputs = {tdo, reg_ack, pass_out_valid, soft_tlast, soft_tvalid, llr_tready};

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

    // Resets at their minimum lengths, each released on its own clock. An
    // asynchronous reset needs an edge in simulation, so trst_n starts
    // unknown and is asserted just after time zero.
    initial begin
        #0.1 trst_n = 1'b0;
    end

    bit core_released = 1'b0;
    bit register_released = 1'b0;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
    end

    initial begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_released = 1'b1;
    end

    initial begin
        wait (core_released && register_released);

        // tck parked, trst_n still low
        repeat (CHECK_CYCLES) begin
            @(negedge clk);
            check_outputs("after rst_n and reg_rst_n");
        end

        // TAP released with tms high, then tck running
        trst_n = 1'b1;
        repeat (8) begin
            #(TCK_PERIOD / 2.0) tck = 1'b1;
            @(negedge clk);
            check_outputs("tck running");
            #(TCK_PERIOD / 2.0) tck = 1'b0;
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
