// Reference for tests/formal/frames_out: rtl/top/control_registers.sv as of commit 5750009, copied by git show
// Core-side registers, reached through the register port handshake
module control_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // register port, request fields held steady while request is high
    input  logic        request,
    input  logic        request_write,
    input  logic [9:0]  request_address,
    input  logic [31:0] request_wdata,
    output logic        acknowledge,
    output logic [31:0] read_data,

    // events
    input  logic        frame_accepted,
    input  logic        frame_sent,
    input  logic        descriptor_error,
    input  logic        tlast_error,

    // status
    input  logic [7:0]  partition_busy,
    input  logic        order_full,
    input  logic        between_frames,
    input  logic        collector_idle,

    // settings
    output logic        dispatch_enable,
    output logic [7:0]  partition_enable
);

    localparam logic [9:0]  ADDRESS_ID               = 10'h000;
    localparam logic [9:0]  ADDRESS_CONTROL          = 10'h001;
    localparam logic [9:0]  ADDRESS_PARTITION_ENABLE = 10'h002;
    localparam logic [9:0]  ADDRESS_STATUS           = 10'h003;
    localparam logic [9:0]  ADDRESS_FRAMES_IN        = 10'h004;
    localparam logic [9:0]  ADDRESS_FRAMES_OUT       = 10'h005;
    localparam logic [9:0]  ADDRESS_ERROR            = 10'h006;
    localparam logic [31:0] ID_VALUE                 = 32'h504C_0001;

    // Handshake
    logic request_sync;
    logic perform;
    logic perform_write;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    assign perform = request_sync && !acknowledge;
    assign perform_write = perform && request_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    // Settings. The gate opens on every access rather than on writes alone,
    // so its enable takes nothing from the reg_clk request flops.
    logic settings_clk;

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (perform || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        if (!rst_n) begin
            dispatch_enable <= 1'b1;
            partition_enable <= 8'hFF;
        end else if (perform_write) begin
            if (request_address == ADDRESS_CONTROL) begin
                dispatch_enable <= request_wdata[0];
            end
            if (request_address == ADDRESS_PARTITION_ENABLE) begin
                partition_enable <= request_wdata[7:0];
            end
        end
    end

    // Counters, clocked only to count or to reset
    logic [31:0] frames_in;
    logic [31:0] frames_out;
    logic        frames_in_clk;
    logic        frames_out_clk;

    clock_gate u_frames_in_gate (
        .clk         (clk),
        .enable      (frame_accepted || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (frames_in_clk)
    );

    always_ff @(posedge frames_in_clk) begin
        if (!rst_n) begin
            frames_in <= 32'd0;
        end else begin
            frames_in <= frames_in + 32'd1;
        end
    end

    clock_gate u_frames_out_gate (
        .clk         (clk),
        .enable      (frame_sent || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (frames_out_clk)
    );

    always_ff @(posedge frames_out_clk) begin
        if (!rst_n) begin
            frames_out <= 32'd0;
        end else begin
            frames_out <= frames_out + 32'd1;
        end
    end

    // Errors, where a new error wins over a clear in the same cycle
    logic [1:0] error;
    logic [1:0] error_clear;

    assign error_clear = perform_write && request_address == ADDRESS_ERROR ? request_wdata[1:0] : 2'b00;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error <= 2'b00;
        end else begin
            error <= (error & ~error_clear) | {tlast_error, descriptor_error};
        end
    end

    // Read data
    logic [31:0] read_value;
    logic        read_clk;

    always_comb begin
        case (request_address)
            ADDRESS_ID:               read_value = ID_VALUE;
            ADDRESS_CONTROL:          read_value = {31'd0, dispatch_enable};
            ADDRESS_PARTITION_ENABLE: read_value = {24'd0, partition_enable};
            ADDRESS_STATUS:           read_value = {21'd0, collector_idle, between_frames, order_full, partition_busy};
            ADDRESS_FRAMES_IN:        read_value = frames_in;
            ADDRESS_FRAMES_OUT:       read_value = frames_out;
            ADDRESS_ERROR:            read_value = {30'd0, error};
            default:                  read_value = 32'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (perform),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= read_value;
    end

endmodule
