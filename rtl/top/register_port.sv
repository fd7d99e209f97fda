// Register port on reg_clk. A host request is held in flops and handed to the
// core as a four-phase handshake: request rises, the core performs the access
// and raises its acknowledge, request falls, the acknowledge falls. The state
// is just the pair {request, reg_ack}, and a new request starts only when the
// synchronised acknowledge shows the core idle.
module register_port (
    input  logic        reg_clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // host side
    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [9:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,

    // core side
    output logic        request,
    output logic        request_write,
    output logic [9:0]  request_address,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    // The synchroniser resets to 1 so that after reg_rst_n alone we wait for
    // the core to drop an acknowledge it may still be holding.
    logic acknowledge_sync;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (reg_clk),
        .rst_n    (rst_n),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // Handshake
    logic start;
    logic finish;

    assign start = !request && !reg_ack && reg_req && !acknowledge_sync;
    assign finish = request && !reg_ack && acknowledge_sync;

    always_ff @(posedge reg_clk) begin
        if (!rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            case ({request, reg_ack})
                2'b00: begin
                    request <= start;
                end
                2'b10: begin
                    reg_ack <= acknowledge_sync;
                end
                2'b11: begin
                    request <= reg_req;
                end
                default: begin
                    reg_ack <= acknowledge_sync;
                end
            endcase
        end
    end

    // The request flops have no reset, so a request never reaches the core
    // with some bits cleared.
    logic request_clk;

    clock_gate u_request_gate (
        .clk         (reg_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write <= reg_write;
        request_address <= reg_addr;
        request_wdata <= reg_wdata;
    end

    // Read data, held by the core while its acknowledge is high
    logic rdata_clk;

    clock_gate u_rdata_gate (
        .clk         (reg_clk),
        .enable      (finish || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= read_data;
        end
    end

endmodule
