// Old and new control_registers side by side, every output compared
module frames_out_equivalence (
    input logic        rst_n,
    input logic        scan_en,
    input logic        request,
    input logic        request_write,
    input logic [9:0]  request_address,
    input logic [31:0] request_wdata,
    input logic        frame_accepted,
    input logic        frame_sent,
    input logic        descriptor_error,
    input logic        tlast_error,
    input logic [7:0]  partition_busy,
    input logic        order_full,
    input logic        between_frames,
    input logic        collector_idle
);

    // Clock made from the solver step, so the gate latches and gated flops act
    logic clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    logic        acknowledge_reference;
    logic        acknowledge_candidate;
    logic [31:0] read_data_reference;
    logic [31:0] read_data_candidate;
    logic        dispatch_enable_reference;
    logic        dispatch_enable_candidate;
    logic [7:0]  partition_enable_reference;
    logic [7:0]  partition_enable_candidate;

    control_registers_reference u_reference (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .acknowledge      (acknowledge_reference),
        .read_data        (read_data_reference),
        .frame_accepted   (frame_accepted),
        .frame_sent       (frame_sent),
        .descriptor_error (descriptor_error),
        .tlast_error      (tlast_error),
        .partition_busy   (partition_busy),
        .order_full       (order_full),
        .between_frames   (between_frames),
        .collector_idle   (collector_idle),
        .dispatch_enable  (dispatch_enable_reference),
        .partition_enable (partition_enable_reference)
    );

    control_registers u_candidate (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .acknowledge      (acknowledge_candidate),
        .read_data        (read_data_candidate),
        .frame_accepted   (frame_accepted),
        .frame_sent       (frame_sent),
        .descriptor_error (descriptor_error),
        .tlast_error      (tlast_error),
        .partition_busy   (partition_busy),
        .order_full       (order_full),
        .between_frames   (between_frames),
        .collector_idle   (collector_idle),
        .dispatch_enable  (dispatch_enable_candidate),
        .partition_enable (partition_enable_candidate)
    );

    // Power-up reset over the first two clock edges (steps 0 to 3)
    logic [2:0] step = 3'd0;

    always @($global_clock) begin
        if (step != 3'd7) begin
            step <= step + 3'd1;
        end
    end

`ifndef NEAR_WRAP
    always @* begin
        if (step < 3'd4) begin
            assume (!rst_n);
        end
    end
`endif

    // Functional mode only. With scan_en high every gate is open and the
    // counters carry scan data, so neither version counts frames.
    always @* begin
        assume (!scan_en);
    end

    // No reset clears read_data in either version, so it is compared from the
    // first read after the power-up reset. Only a read loads it, and every read
    // raises acknowledge on the same edge.
    logic read_loaded = 1'b0;
    logic acknowledge_before;
    logic acknowledge_rose;

    assign acknowledge_rose = step >= 3'd2 && acknowledge_reference && !acknowledge_before;

    always @($global_clock) begin
        acknowledge_before <= acknowledge_reference;
        if (acknowledge_rose) begin
            read_loaded <= 1'b1;
        end
    end

    // Reachable cases, each ending in a FRAMES_OUT read
    logic       clock_before;
    logic       rst_n_before;
    logic       frame_sent_before;
    logic [9:0] address_before;
    logic       clock_rose;
    logic       sent_at_last_edge = 1'b0;
    logic       reset_with_frame_pending = 1'b0;
    logic       frames_out_read;

    assign clock_rose = clk && !clock_before;
    assign frames_out_read = acknowledge_rose && address_before == 10'h005;

    always @($global_clock) begin
        clock_before <= clk;
        rst_n_before <= rst_n;
        frame_sent_before <= frame_sent;
        address_before <= request_address;
        if (clock_rose) begin
            sent_at_last_edge <= frame_sent_before;
            if (step >= 3'd4 && !rst_n_before && sent_at_last_edge) begin
                reset_with_frame_pending <= 1'b1;
            end
        end
    end

    always @* begin
`ifdef NEAR_WRAP
        cover (frames_out_read && sent_at_last_edge && read_data_reference == 32'hFFFF_FFFF);
        cover (frames_out_read && sent_at_last_edge && read_data_reference == 32'd0);
`else
        cover (frames_out_read && frame_sent_before && read_data_reference == 32'd1);
        cover (frames_out_read && sent_at_last_edge && read_data_reference == 32'd1);
        cover (frames_out_read && reset_with_frame_pending && read_data_reference == 32'd0);
`endif
    end

    // Outputs
    always @* begin
        if (step >= 3'd2) begin
            assert (acknowledge_candidate == acknowledge_reference);
            assert (dispatch_enable_candidate == dispatch_enable_reference);
            assert (partition_enable_candidate == partition_enable_reference);
        end
        if (read_loaded || acknowledge_rose) begin
            assert (read_data_candidate == read_data_reference);
        end
    end

endmodule
