// One register stage of the passing bus
module passing_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [511:0] in_data,
    output logic         out_valid,
    output logic [511:0] out_data
);

    // The valid flop runs on the free clock. Gating it with the data would
    // freeze a 1 and repeat the last beat.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Data flops load only with a beat
    logic data_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        out_data <= in_data;
    end

endmodule
