// Clock, start and mode of the dispatcher gating check
module dispatcher_gating_check (
    input logic        rst_n,
    input logic        scan_en,
    input logic [63:0] llr_tdata,
    input logic        llr_tvalid,
    input logic        llr_tlast,
    input logic        dispatch_enable,
    input logic [7:0]  partition_enable,
    input logic [7:0]  buffer_release,
    input logic        order_full,
    input logic        south_ready,
    input logic        north_ready
);

    // Clock made from the solver step, so the gate latches and gated flops act
    logic clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    logic [5:0] step = 6'd0;

    always @($global_clock) begin
        if (step != 6'd63) begin
            step <= step + 6'd1;
        end
    end

    // Functional mode only. With scan_en high every gate is open, so the gated
    // registers load in cycles where the ungated ones hold.
    always @* begin
        assume (!scan_en);
    end

`ifdef FROM_RESET
    always @* begin
        assume (rst_n == (step >= 6'd4));
    end
`endif

    logic order_push;
    logic south_valid;
    logic frame_last;
    logic llr_tready;

    dispatcher_gating_pair u_pair (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .first_step       (step == 6'd0),
        .llr_tdata        (llr_tdata),
        .llr_tvalid       (llr_tvalid),
        .llr_tlast        (llr_tlast),
        .dispatch_enable  (dispatch_enable),
        .partition_enable (partition_enable),
        .buffer_release   (buffer_release),
        .order_full       (order_full),
        .south_ready      (south_ready),
        .north_ready      (north_ready),
        .order_push       (order_push),
        .south_valid      (south_valid),
        .frame_last       (frame_last),
        .llr_tready       (llr_tready)
    );

    // After reset: the last word of a frame sent south, a credit back and
    // the next descriptor taken, and a descriptor held off by a full order
    // FIFO. Steps 0 to 4 still show the state from before reset.
    logic after_reset;
    logic pushed = 1'b0;
    logic released = 1'b0;

    assign after_reset = step > 6'd4;

    always @($global_clock) begin
        if (after_reset && order_push) begin
            pushed <= 1'b1;
        end
        if (pushed && buffer_release != 8'd0) begin
            released <= 1'b1;
        end
    end

    always @* begin
        cover (pushed && south_valid && south_ready && frame_last);
        cover (released && order_push);
        cover (pushed && order_full && llr_tvalid && !llr_tready);
    end

endmodule
