// Exhaustive check of the min-sum PE against f and g written out directly
module min_sum_pe_tb;

    logic [7:0] first;
    logic [7:0] second;
    logic       partial_sum;
    logic       is_g;
    logic [7:0] result;

    part_min_sum_pe dut (
        .first       (first),
        .second      (second),
        .partial_sum (partial_sum),
        .is_g        (is_g),
        .result      (result)
    );

    // operands and result in sign-magnitude, zero always positive
    function automatic int value_of(input logic [7:0] word);
        return word[7] ? -int'(word[6:0]) : int'(word[6:0]);
    endfunction

    function automatic logic [7:0] expected(input logic [7:0] a, input logic [7:0] b,
                                            input logic sum_bit, input logic g);
        int x;
        int y;
        int out;
        x = value_of(a);
        y = value_of(b);
        if (!g) begin
            out = (x < 0 ? -x : x) < (y < 0 ? -y : y) ? (x < 0 ? -x : x) : (y < 0 ? -y : y);
            if ((x < 0) != (y < 0)) begin
                out = -out;
            end
        end else begin
            out = y + (sum_bit ? -x : x);
            out = out > 127 ? 127 : (out < -127 ? -127 : out);
        end
        return out < 0 ? {1'b1, 7'(-out)} : {1'b0, 7'(out)};
    endfunction

    int errors = 0;
    int checked = 0;

    initial begin
        for (int mode = 0; mode < 4; mode++) begin
            for (int a = 0; a < 256; a++) begin
                for (int b = 0; b < 256; b++) begin
                    first       = 8'(a);
                    second      = 8'(b);
                    is_g        = mode[1];
                    partial_sum = mode[0];
                    #1;
                    if (result !== expected(first, second, partial_sum, is_g)) begin
                        if (errors < 10) begin
                            $display("mismatch g=%0d u=%0d a=%02h b=%02h: %02h, expected %02h",
                                     is_g, partial_sum, first, second, result,
                                     expected(first, second, partial_sum, is_g));
                        end
                        errors++;
                    end
                    checked++;
                end
            end
        end
        $display("%0d cases, %0d mismatches", checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
