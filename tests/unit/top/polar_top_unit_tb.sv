// Unit tests of polar_top around the partition stand-in, one per +test= run
`timescale 1ns / 1ps

module polar_top_unit_tb;

    localparam real CLK_PERIOD_NS = 1.176;
    localparam real REG_CLK_PERIOD_NS = 10.0;
    localparam real TCK_PERIOD_NS = 20.0;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         tck = 1'b0;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;
    logic         trst_n = 1'b1;
    logic [63:0]  llr_tdata = 64'd0;
    logic         llr_tvalid = 1'b0;
    logic         llr_tready;
    logic         llr_tlast = 1'b0;
    logic [63:0]  soft_tdata;
    logic         soft_tvalid;
    logic         soft_tready = 1'b0;
    logic         soft_tlast;
    logic [15:0]  soft_tuser;
    logic [511:0] pass_in_data = 512'd0;
    logic         pass_in_valid = 1'b0;
    logic [511:0] pass_out_data;
    logic         pass_out_valid;
    logic         reg_req = 1'b0;
    logic         reg_ack;
    logic         reg_write = 1'b0;
    logic [9:0]   reg_addr = 10'd0;
    logic [31:0]  reg_wdata = 32'd0;
    logic [31:0]  reg_rdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in = 16'd0;
    logic [15:0]  scan_out;

    polar_top dut (.*);

    // Resets start asserted. trst_n falls at 1 ns, so that its flops see an edge
    // in a two-state simulator too.
    initial begin
        #1;
        trst_n = 1'b0;
    end

    // Clocks
    logic tck_running = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    always #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

    initial begin
        forever begin
            #(TCK_PERIOD_NS / 2.0);
            tck = tck_running ? ~tck : 1'b0;
        end
    end

    // Checking. +fault makes every test expect one wrong value, so that a
    // run with it must fail.
    int errors = 0;
    string test_name;
    logic bench_fault;

    initial begin
        bench_fault = $test$plusargs("fault");
    end

    task automatic fail(input string message);
        $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
        errors++;
    endtask

    initial begin
        #(2_000_000);
        fail("watchdog");
        $finish;
    end

    function automatic logic [6:0] saturate(input logic signed [7:0] value);
        if (value > 8'sd63) begin
            return 7'h3F;
        end else if (value < -8'sd63) begin
            return 7'h41;
        end
        return value[6:0];
    endfunction

    // LLR source
    //
    // Every driver changes its inputs on a falling edge and decides there
    // whether the transfer happens at the next rising edge.
    logic [64:0] llr_queue[$];
    int          llr_gap_percent = 0;
    int          llr_beats_taken = 0;
    logic        llr_source_on = 1'b1;

    always @(negedge clk) begin
        if (llr_source_on && llr_queue.size() > 0 && $urandom_range(99) >= llr_gap_percent) begin
            llr_tvalid = 1'b1;
            {llr_tlast, llr_tdata} = llr_queue[0];
        end else begin
            llr_tvalid = 1'b0;
        end
        if (llr_tvalid && llr_tready) begin
            void'(llr_queue.pop_front());
            llr_beats_taken++;
        end
    end

    // Soft sink
    logic [80:0] soft_expected[$];
    int          soft_ready_percent = 100;
    int          soft_beats = 0;
    int          soft_frames = 0;
    logic        soft_check_on = 1'b1;

    always @(negedge clk) begin
        soft_tready = $urandom_range(99) < soft_ready_percent;
        if (soft_tvalid && soft_tready && soft_check_on) begin
            if (soft_expected.size() == 0) begin
                fail($sformatf("unexpected soft beat %h tag %h", soft_tdata, soft_tuser));
            end else begin
                logic [80:0] expected;

                expected = soft_expected.pop_front();
                if ({soft_tlast, soft_tuser, soft_tdata} !== expected) begin
                    fail($sformatf("soft beat %h last %0d tag %h, expected %h last %0d tag %h",
                                   soft_tdata, soft_tlast, soft_tuser,
                                   expected[63:0], expected[80], expected[79:64]));
                end
            end
            soft_beats++;
            if (soft_tlast) begin
                soft_frames++;
            end
        end
    end

    // Frames
    int frames_queued = 0;

    task automatic queue_frame(input int n, input logic [15:0] tag, input int llr_style);
        int          size;
        logic [1023:0] mask;
        logic [7:0]  llr [1024];

        size = 1 << n;
        for (int word = 0; word < 32; word++) begin
            mask[word * 32 +: 32] = $urandom;
        end
        for (int bit_index = 0; bit_index < size; bit_index++) begin
            case (llr_style)
                0: llr[bit_index] = 8'($urandom);
                default: begin
                    logic [7:0] corner [8] = '{8'h80, 8'h81, 8'hC0, 8'hC1, 8'h3F, 8'h40, 8'h7F, 8'h00};
                    llr[bit_index] = corner[$urandom_range(7)];
                end
            endcase
        end

        llr_queue.push_back({1'b0, 32'd0, 12'(size / 2), 4'(n), tag});
        for (int beat = 0; beat < size / 64; beat++) begin
            llr_queue.push_back({1'b0, mask[beat * 64 +: 64]});
        end
        for (int beat = 0; beat < size / 8; beat++) begin
            logic [63:0] data;
            logic [63:0] channel;

            for (int lane = 0; lane < 8; lane++) begin
                data[lane * 8 +: 8] = llr[beat * 8 + lane];
                channel[lane * 8 +: 8] = {mask[beat * 8 + lane], saturate(llr[beat * 8 + lane])};
            end
            if (bench_fault && frames_queued == 0 && beat == 0) begin
                channel[0] = !channel[0];
            end
            llr_queue.push_back({beat == size / 8 - 1, data});
            soft_expected.push_back({beat == size / 8 - 1, tag, channel});
        end
        frames_queued++;
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_soft_drained(input int limit);
        int waited = 0;

        while ((soft_expected.size() > 0 || llr_queue.size() > 0) && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= limit) begin
            fail($sformatf("%0d soft beats and %0d LLR beats still pending", soft_expected.size(), llr_queue.size()));
        end
    endtask

    // Partition monitors
    int descriptors_to [8];
    int descriptor_order[$];

    for (genvar partition = 0; partition < 8; partition++) begin : g_monitor
        logic expect_descriptor = 1'b1;

        always @(negedge clk) begin
            if (!dut.partition_rst_n[partition]) begin
                expect_descriptor = 1'b1;
            end else if (dut.frame_in_valid[partition] && dut.frame_in_ready[partition]) begin
                if (expect_descriptor) begin
                    descriptors_to[partition]++;
                    descriptor_order.push_back(partition);
                end
                expect_descriptor = dut.frame_in_last[partition];
            end
        end
    end

    // Partition clock edges
    int partition_edges [8];

    for (genvar partition = 0; partition < 8; partition++) begin : g_edges
        always @(posedge dut.partition_clk[partition]) begin
            partition_edges[partition]++;
        end
    end

    // A partition that holds work must not wait long for its clock
    logic [7:0] holds_work;

    assign holds_work = {dut.u_part7.holds_work, dut.u_part6.holds_work, dut.u_part5.holds_work, dut.u_part4.holds_work,
                         dut.u_part3.holds_work, dut.u_part2.holds_work, dut.u_part1.holds_work, dut.u_part0.holds_work};

    for (genvar partition = 0; partition < 8; partition++) begin : g_stopped
        int edges_seen = 0;
        int stopped_cycles = 0;

        always @(negedge clk) begin
            if (holds_work[partition] && partition_edges[partition] == edges_seen) begin
                stopped_cycles++;
                if (stopped_cycles == 16) begin
                    fail($sformatf("partition %0d holds work with its clock stopped", partition));
                end
            end else begin
                stopped_cycles = 0;
            end
            edges_seen = partition_edges[partition];
        end
    end

    // Order FIFO occupancy, checked in every cycle against its pushes and pops
    int   order_count_expected = 0;
    int   order_push_pops = 0;
    logic order_count_known = 1'b0;

    always @(negedge clk) begin
        if (order_count_known && dut.u_order_fifo.count !== 6'(order_count_expected)) begin
            fail($sformatf("order FIFO holds %0d entries, expected %0d", dut.u_order_fifo.count, order_count_expected));
            order_count_expected = int'(dut.u_order_fifo.count);
        end
        if (dut.u_order_fifo.push && dut.u_order_fifo.pop) begin
            order_push_pops++;
        end
        if (!dut.core_rst_n) begin
            order_count_known = 1'b1;
            order_count_expected = 0;
        end else begin
            order_count_expected += int'(dut.u_order_fifo.push) - int'(dut.u_order_fifo.pop);
        end
    end

    // Register port
    task automatic register_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                                   output logic [31:0] read_value);
        int waited = 0;

        @(negedge reg_clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        while (!reg_ack && waited < 200) begin
            @(negedge reg_clk);
            waited++;
        end
        if (!reg_ack) begin
            fail($sformatf("no reg_ack for address %h", address));
        end
        read_value = reg_rdata;

        // reg_ack must hold until the host drops reg_req
        repeat ($urandom_range(0, 8)) begin
            @(negedge reg_clk);
            if (!reg_ack || reg_rdata !== read_value) begin
                fail("reg_ack or reg_rdata changed while reg_req was high");
            end
        end
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && waited < 200) begin
            @(negedge reg_clk);
            waited++;
        end
        if (reg_ack) begin
            fail("reg_ack stays high");
        end
    endtask

    task automatic register_write(input logic [9:0] address, input logic [31:0] data);
        logic [31:0] ignored;

        register_access(1'b1, address, data, ignored);
    endtask

    task automatic register_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;

        register_access(1'b0, address, 32'd0, value);
        if (value !== expected) begin
            fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
        end
    endtask

    // TAP
    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_moves(input string moves);
        logic ignored;

        for (int index = 0; index < moves.len(); index++) begin
            tap_step(moves[index] == "1", 1'b0, ignored);
        end
    endtask

    // Shifts length bits, LSB first, from Shift-IR or Shift-DR, and leaves in Exit1
    task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        logic bit_out;

        data_out = 64'd0;
        for (int index = 0; index < length; index++) begin
            tap_step(index == length - 1, data_in[index], bit_out);
            data_out[index] = bit_out;
        end
    endtask

    // Resets
    task automatic core_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(cycles);
        rst_n = 1'b1;
    endtask

    task automatic start_all();
        fork
            begin
                wait_clk(20);
                rst_n = 1'b1;
            end
            begin
                repeat (5) @(negedge reg_clk);
                reg_rst_n = 1'b1;
            end
            begin
                #(30);
                trst_n = 1'b1;
            end
        join
        wait_clk(10);
    endtask

    `include "polar_top_unit_cases.svh"

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "frames";
        end
        case (test_name)
            "frames":     test_frames();
            "order":      test_order();
            "throughput": test_throughput();
            "passing":    test_passing();
            "registers":  test_registers();
            "tap":        test_tap();
            "reset":      test_reset();
            "push_pop":   test_push_pop();
            default:      fail({"unknown test ", test_name});
        endcase
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
