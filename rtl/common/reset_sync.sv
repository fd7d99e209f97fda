module reset_sync (
    input  logic clk,
    input  logic raw_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // Assertion is synchronous too, so every flop behind this reset sees it
    // on the same edge and a transfer is cut whole or not at all.
    always_ff @(posedge clk) begin
        stage1 <= raw_rst_n;
        stage2 <= stage1;
    end

    assign rst_n = test_mode ? raw_rst_n : stage2;

endmodule
