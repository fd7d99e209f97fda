// BIST start from the test access run bit. The previous-value flop and the
// synchroniser reset to 1, so a core reset with run still set does not
// start a second test. A request waits until the partition is idle.
module part_bist_request (
    input  logic clk,
    input  logic rst_n,
    input  logic bist_run,
    input  logic partition_idle,
    input  logic bist_busy,
    output logic start,
    output logic hold
);

    logic run_synchronised;
    logic run_previous;
    logic pending;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_run_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (bist_run),
        .sync_out (run_synchronised)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_previous <= 1'b1;
            pending      <= 1'b0;
            start        <= 1'b0;
        end else begin
            run_previous <= run_synchronised;
            start        <= 1'b0;
            if (run_synchronised && !run_previous) begin
                pending <= 1'b1;
            end else if (pending && partition_idle && !start) begin
                pending <= 1'b0;
                start   <= 1'b1;
            end
        end
    end

    assign hold = pending || start || bist_busy;

endmodule
