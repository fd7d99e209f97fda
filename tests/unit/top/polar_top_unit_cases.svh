// Test cases of polar_top_unit_tb

// Framing, saturation and flags, errors that change nothing else, counters
task automatic test_frames();
    int descriptor_index;

    start_all();
    llr_gap_percent = 20;
    soft_ready_percent = 70;
    for (int frame = 0; frame < 120; frame++) begin
        descriptor_index = llr_queue.size();
        queue_frame(6 + $urandom_range(4), 16'h1000 + 16'(frame), frame % 3);

        // tlast on the first mask beat, then none on the last LLR beat
        if (frame == 12) begin
            llr_queue[descriptor_index + 1][64] = 1'b1;
            llr_queue[llr_queue.size() - 1][64] = 1'b0;
        end

        // a lone descriptor with n = 5, dropped without a trace
        if (frame == 20) begin
            llr_queue.push_back({1'b0, 44'd0, 4'd5, 16'hDEAD});
        end
    end
    // trst_n alone in mid-traffic, with tck parked
    wait_clk(3000);
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;

    wait_soft_drained(200000);
    wait_clk(200);

    if (soft_frames != 120) begin
        fail($sformatf("%0d frames came out, expected 120", soft_frames));
    end
    register_expect(10'h004, 32'd120, "FRAMES_IN");
    register_expect(10'h005, 32'd120, "FRAMES_OUT");
    register_expect(10'h006, 32'd3, "ERROR");
    register_write(10'h006, 32'd1);
    register_expect(10'h006, 32'd2, "ERROR after clearing the descriptor bit");
    register_write(10'h006, 32'd2);
    register_expect(10'h006, 32'd0, "ERROR after clearing the tlast bit");
    register_expect(10'h003, 32'h600, "STATUS when idle");
    if (descriptor_order.size() != 120) begin
        fail($sformatf("partitions received %0d frames, expected 120", descriptor_order.size()));
    end
endtask

// Order FIFO full: long and short frames, 32 held, llr_tready low before the
// 33rd descriptor, and all of them out in order afterwards
task automatic test_order();
    logic [31:0] value;
    int          held_beats;

    start_all();
    soft_ready_percent = 0;
    held_beats = 0;
    for (int frame = 0; frame < 40; frame++) begin
        int n = frame % 5 == 0 ? 10 : 6;

        queue_frame(n, 16'h2000 + 16'(frame), 0);
        if (frame < 32) begin
            held_beats += 1 + (1 << n) / 64 + (1 << n) / 8;
        end
    end
    wait_clk(6000);

    if (llr_beats_taken != held_beats) begin
        fail($sformatf("%0d LLR beats taken while results are blocked, expected %0d", llr_beats_taken, held_beats));
    end
    register_access(1'b0, 10'h003, 32'd0, value);
    if (!value[8]) begin
        fail($sformatf("STATUS %h does not show the order FIFO full", value));
    end
    if (value[10]) begin
        fail($sformatf("STATUS %h shows the collector idle", value));
    end
    register_expect(10'h004, 32'd32, "FRAMES_IN with the FIFO full");
    for (int partition = 0; partition < 8; partition++) begin
        if (descriptors_to[partition] != 4) begin
            fail($sformatf("partition %0d holds %0d frames, expected 4", partition, descriptors_to[partition]));
        end
    end

    soft_ready_percent = 100;
    wait_soft_drained(100000);
    register_expect(10'h005, 32'd40, "FRAMES_OUT");
endtask

// One beat a cycle, and round robin over partitions with credits
task automatic test_throughput();
    int first_take;
    int last_take;
    int cycle;
    int beats;

    start_all();
    for (int frame = 0; frame < 16; frame++) begin
        queue_frame(10, 16'h3000 + 16'(frame), 0);
    end
    beats = llr_queue.size();

    cycle = 0;
    first_take = -1;
    last_take = -1;
    while (llr_queue.size() > 0 && cycle < 20000) begin
        @(negedge clk);
        if (llr_tvalid && llr_tready) begin
            if (first_take < 0) begin
                first_take = cycle;
            end
            last_take = cycle;
        end
        cycle++;
    end
    if (last_take - first_take + 1 != beats) begin
        fail($sformatf("%0d beats took %0d cycles", beats, last_take - first_take + 1));
    end
    $display("%0d LLR beats in %0d cycles", beats, last_take - first_take + 1);

    // Sixteen decodes of 2,000 cycles on eight partitions overlap, so the
    // results are out in about 5,500 cycles. Partitions that only run while
    // the collector reads them would take over 30,000.
    while (soft_expected.size() > 0 && cycle < 8000) begin
        @(negedge clk);
        cycle++;
    end
    if (soft_expected.size() > 0) begin
        fail($sformatf("%0d result beats still missing after 8,000 cycles", soft_expected.size()));
    end
    $display("16 results out %0d cycles after the first LLR beat", cycle - first_take);

    for (int index = 0; index < 16; index++) begin
        if (descriptor_order[index] != index % 8) begin
            fail($sformatf("frame %0d went to partition %0d", index, descriptor_order[index]));
        end
    end
endtask

// Passing bus: exactly two cycles, never a repeated beat
task automatic test_passing();
    logic         valid_history [$];
    logic [511:0] data_history [$];
    int           burst_left;
    int           mode;

    start_all();
    burst_left = 0;
    mode = 0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
        @(negedge clk);

        // What the bus shows now was driven two falling edges ago
        if (valid_history.size() == 2) begin
            if (pass_out_valid !== valid_history[0]) begin
                fail($sformatf("pass_out_valid %b, expected %b", pass_out_valid, valid_history[0]));
            end else if (pass_out_valid && pass_out_data !== data_history[0]) begin
                fail("pass_out_data differs from pass_in_data two cycles earlier");
            end
            void'(valid_history.pop_front());
            void'(data_history.pop_front());
        end

        // single beats, gaps, bursts and random traffic in turn
        if (cycle % 1000 == 0) begin
            mode = cycle / 1000;
        end
        case (mode)
            0: pass_in_valid = cycle % 4 == 0;
            1: pass_in_valid = cycle % 2 == 0;
            2: begin
                if (burst_left == 0) begin
                    burst_left = $urandom_range(1, 40);
                end
                burst_left--;
                pass_in_valid = (cycle / 50) % 2 == 0;
            end
            default: pass_in_valid = $urandom_range(1);
        endcase
        for (int word = 0; word < 16; word++) begin
            pass_in_data[word * 32 +: 32] = $urandom;
        end
        valid_history.push_back(pass_in_valid ^ (bench_fault && cycle == 100));
        data_history.push_back(pass_in_data);
    end

    // valid clears in reset even with the input held high
    pass_in_valid = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(5);
    if (pass_out_valid !== 1'b0) begin
        fail("pass_out_valid stays high in reset");
    end
    wait_clk(11);
    rst_n = 1'b1;
    pass_in_valid = 1'b0;
    wait_clk(10);
endtask

// Register map, settings, handshake with resets at every point
task automatic test_registers();
    logic [31:0] value;
    int          delay;

    start_all();
    wait_clk(50);
    register_expect(10'h000, 32'h504C0001 ^ 32'(bench_fault), "ID");
    register_expect(10'h001, 32'h1, "CONTROL");
    register_expect(10'h002, 32'hFF, "PARTITION_ENABLE");
    register_expect(10'h003, 32'h600, "STATUS");
    register_expect(10'h004, 32'h0, "FRAMES_IN");
    register_expect(10'h005, 32'h0, "FRAMES_OUT");
    register_expect(10'h006, 32'h0, "ERROR");
    register_expect(10'h3FF, 32'h0, "unused address");
    register_write(10'h000, 32'h12345678);
    register_write(10'h3FF, 32'h12345678);
    register_expect(10'h000, 32'h504C0001, "ID after a write");
    register_expect(10'h3FF, 32'h0, "unused address after a write");

    // dispatch held off, then one partition only
    register_write(10'h001, 32'h0);
    register_expect(10'h001, 32'h0, "CONTROL written");
    queue_frame(7, 16'h4000, 0);
    wait_clk(300);
    if (llr_beats_taken != 0) begin
        fail("a descriptor was taken with dispatch disabled");
    end
    register_write(10'h002, 32'h08);
    register_expect(10'h002, 32'h08, "PARTITION_ENABLE written");
    register_write(10'h001, 32'h1);
    for (int frame = 1; frame < 4; frame++) begin
        queue_frame(6, 16'h4000 + 16'(frame), 1);
    end
    wait_soft_drained(100000);
    if (descriptors_to[3] != 4) begin
        fail($sformatf("partition 3 received %0d of 4 frames", descriptors_to[3]));
    end
    register_write(10'h002, 32'hFF);

    // error bits
    llr_queue.push_back({1'b0, 44'd0, 4'd11, 16'hBEEF});
    queue_frame(6, 16'h4004, 0);
    llr_queue[llr_queue.size() - 2][64] = 1'b1;
    wait_soft_drained(100000);
    register_expect(10'h006, 32'h3, "ERROR");
    register_write(10'h006, 32'h1);
    register_expect(10'h006, 32'h2, "ERROR after a clear");
    register_expect(10'h004, 32'd5, "FRAMES_IN");
    register_expect(10'h005, 32'd5, "FRAMES_OUT");

    // reg_rst_n at random points of an access, then an access at once
    for (int trial = 0; trial < 24; trial++) begin
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr = 10'h002;
        reg_wdata = 32'(trial);
        reg_req = 1'b1;
        delay = $urandom_range(0, 60);
        repeat (delay) @(negedge clk);
        if (trial % 3 == 0) begin
            while (!reg_ack) @(negedge reg_clk);
            reg_req = 1'b0;
            repeat ($urandom_range(0, 3)) @(negedge clk);
        end
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_req = 1'b0;
        if (reg_ack !== 1'b0) begin
            fail("reg_ack high in reg_rst_n");
        end
        reg_rst_n = 1'b1;
        register_write(10'h002, 32'h100 + 32'(trial));
        register_expect(10'h002, 32'(8'(trial)), "PARTITION_ENABLE after reg_rst_n");
    end

    // rst_n alone: the request waits and completes after the reset
    @(negedge clk);
    rst_n = 1'b0;
    fork
        register_write(10'h002, 32'h0F);
        begin
            wait_clk(16);
            rst_n = 1'b1;
        end
    join
    register_expect(10'h002, 32'h0F, "PARTITION_ENABLE written across rst_n");
    register_expect(10'h001, 32'h1, "CONTROL after rst_n");
endtask

// TAP from trst_n, Shift-IR at once, IDCODE, BYPASS and the IJTAG path
task automatic test_tap();
    logic [63:0] data_out;
    int          edges_before [8];

    fork
        begin
            wait_clk(20);
            rst_n = 1'b1;
        end
        begin
            repeat (5) @(negedge reg_clk);
            reg_rst_n = 1'b1;
        end
    join
    wait_clk(50);

    // trst_n low with tck parked
    if (dut.ijtag_reset !== 1'b1 || dut.bist_clock_request !== 8'd0 || tdo !== 1'b0) begin
        fail("test logic not reset by trst_n alone");
    end

    // release with TMS high, then TMS 0 1 1 0 0 from the first rising edge
    tms = 1'b1;
    #7;
    trst_n = 1'b1;
    #3;
    tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    #1;
    if (dut.u_tap.state != 4'h1) begin
        fail("the first TCK edge after trst_n did not leave Test-Logic-Reset");
    end
    tap_moves("1100");
    #1;
    if (dut.u_tap.state != 4'hB) begin
        fail("TAP not in Shift-IR");
    end
    tap_shift(4, 64'b0001, data_out);
    if (data_out[3:0] !== 4'b0101) begin
        fail($sformatf("IR captured %b", data_out[3:0]));
    end
    tap_moves("10");

    // IDCODE
    tap_moves("100");
    tap_shift(32, 64'd0, data_out);
    if (data_out[31:0] !== (32'h1504C0DF ^ 32'(bench_fault))) begin
        fail($sformatf("IDCODE read %h", data_out[31:0]));
    end
    tap_moves("10");

    // BYPASS
    tap_moves("1100");
    tap_shift(4, 64'hF, data_out);
    tap_moves("10");
    tap_moves("100");
    tap_shift(9, 64'h1A5, data_out);
    if (data_out[8:0] !== 9'h14A) begin
        fail($sformatf("BYPASS shifted %h", data_out[8:0]));
    end
    tap_moves("10");

    // IJTAG: eight one-bit segments between tdi and tdo
    tap_moves("1100");
    tap_shift(4, 64'h8, data_out);
    tap_moves("10");
    #1;
    if (dut.ijtag_select !== 1'b1) begin
        fail("ijtag_select low under IJTAG");
    end
    tap_moves("100");
    tap_shift(16, 64'h2000, data_out);
    if (data_out[15:0] !== 16'h00FF) begin
        fail($sformatf("IJTAG path shifted %h", data_out[15:0]));
    end
    tap_moves("10");
    #1;

    // the update ran the stand-in of partition 2, which must now be clocked
    if (dut.bist_clock_request !== 8'h04) begin
        fail($sformatf("bist_clock_request %b", dut.bist_clock_request));
    end
    wait_clk(20);
    edges_before = partition_edges;
    wait_clk(100);
    for (int partition = 0; partition < 8; partition++) begin
        int edges = partition_edges[partition] - edges_before[partition];

        if (partition == 2 && edges != 100) begin
            fail($sformatf("partition 2 saw %0d of 100 edges with its BIST requested", edges));
        end
        if (partition != 2 && edges != 0) begin
            fail($sformatf("idle partition %0d saw %0d edges", partition, edges));
        end
    end

    // trst_n alone clears the request, and IDCODE is back
    tck_running = 1'b0;
    #30;
    trst_n = 1'b0;
    #30;
    if (dut.bist_clock_request !== 8'd0 || dut.ijtag_reset !== 1'b1 || dut.ijtag_select !== 1'b0) begin
        fail("trst_n did not clear the IJTAG network");
    end
    trst_n = 1'b1;
    tck_running = 1'b1;
    tap_moves("0100");
    tap_shift(32, 64'd0, data_out);
    if (data_out[31:0] !== 32'h1504C0DF) begin
        fail($sformatf("IDCODE after trst_n read %h", data_out[31:0]));
    end
    tap_moves("10");
endtask

// rst_n in mid-traffic, then a frame to every partition at once
task automatic test_reset();
    int edges_before [8];

    start_all();
    llr_gap_percent = 10;
    soft_ready_percent = 80;
    for (int frame = 0; frame < 30; frame++) begin
        queue_frame(6 + $urandom_range(4), 16'h5000 + 16'(frame), 0);
    end
    wait_clk(1500);
    if (soft_frames == 0 || llr_queue.size() == 0) begin
        fail("reset not in mid-traffic");
    end

    @(negedge clk);
    rst_n = 1'b0;
    llr_source_on = 1'b0;
    soft_check_on = 1'b0;
    llr_queue.delete();
    soft_expected.delete();
    wait_clk(3);
    edges_before = partition_edges;
    for (int cycle = 3; cycle < 16; cycle++) begin
        if (llr_tready !== 1'b0 || soft_tvalid !== 1'b0) begin
            fail("a stream port is open in reset");
        end
        @(negedge clk);
    end
    for (int partition = 0; partition < 8; partition++) begin
        if (partition_edges[partition] - edges_before[partition] < 10) begin
            fail($sformatf("partition %0d is not clocked in reset", partition));
        end
        descriptors_to[partition] = 0;
    end
    rst_n = 1'b1;
    soft_check_on = 1'b1;

    for (int frame = 0; frame < 16; frame++) begin
        queue_frame(6, 16'h6000 + 16'(frame), 1);
    end
    llr_source_on = 1'b1;
    wait_soft_drained(100000);
    for (int partition = 0; partition < 8; partition++) begin
        if (descriptors_to[partition] != 2) begin
            fail($sformatf("partition %0d received %0d frames after reset", partition, descriptors_to[partition]));
        end
    end

    // idle partitions are not clocked
    wait_clk(100);
    edges_before = partition_edges;
    wait_clk(200);
    for (int partition = 0; partition < 8; partition++) begin
        if (partition_edges[partition] != edges_before[partition]) begin
            fail($sformatf("idle partition %0d is clocked", partition));
        end
    end
endtask

// A result's last beat popped from the order FIFO in the cycle that the next
// frame is pushed, many times over, with every result out in order
task automatic test_push_pop();
    start_all();
    llr_gap_percent = 30;
    soft_ready_percent = 60;
    for (int frame = 0; frame < 400; frame++) begin
        queue_frame(6 + frame % 2, 16'h7000 + 16'(frame), frame % 3);
    end
    wait_soft_drained(400000);
    wait_clk(20);

    $display("order FIFO pushed and popped in one cycle %0d times", order_push_pops);
    if (order_push_pops < 8) begin
        fail($sformatf("push and pop met in only %0d cycles", order_push_pops));
    end
    if (soft_frames != 400) begin
        fail($sformatf("%0d frames came out, expected 400", soft_frames));
    end
    if (!dut.u_order_fifo.empty || dut.u_order_fifo.full) begin
        fail("order FIFO not empty after the last result");
    end
    register_expect(10'h004, 32'd400, "FRAMES_IN");
    register_expect(10'h005, 32'd400, "FRAMES_OUT");
    register_expect(10'h003, 32'h600, "STATUS when idle");
endtask
