// Min-sum f and g on one LLR pair in sign-magnitude form ({sign, 7-bit magnitude});
// a zero result is always given a positive sign
module part_min_sum_pe (
    input  logic [7:0] first,
    input  logic [7:0] second,
    input  logic       partial_sum,
    input  logic       is_g,
    output logic [7:0] result
);

    logic       first_sign;
    logic       second_sign;
    logic [6:0] first_magnitude;
    logic [6:0] second_magnitude;
    logic [7:0] second_less_first;
    logic [7:0] first_less_second;
    logic       second_larger;
    logic [6:0] smaller;
    logic [7:0] sum;
    logic [6:0] difference;
    logic       same_sign;
    logic [6:0] saturated;
    logic [6:0] magnitude;
    logic       magnitude_zero;
    logic       sign;

    assign first_sign       = first[7] ^ (is_g & partial_sum);
    assign second_sign      = second[7];
    assign first_magnitude  = first[6:0];
    assign second_magnitude = second[6:0];

    // Both differences are formed alongside the sum, and the sign of one picks
    // the result, so no subtraction waits for the comparison.
    assign second_less_first = {1'b0, first_magnitude} - {1'b0, second_magnitude};
    assign first_less_second = {1'b0, second_magnitude} - {1'b0, first_magnitude};
    assign second_larger     = !first_less_second[7];
    assign smaller           = second_larger ? first_magnitude : second_magnitude;
    assign sum               = {1'b0, first_magnitude} + {1'b0, second_magnitude};
    assign difference        = second_larger ? first_less_second[6:0] : second_less_first[6:0];
    assign same_sign         = (first_sign == second_sign);

    assign saturated = sum[7] ? 7'd127 : sum[6:0];

    // f takes the smaller magnitude, g adds or subtracts magnitudes
    assign magnitude = !is_g ? smaller : (same_sign ? saturated : difference);
    assign sign      = !is_g ? (first_sign ^ second_sign)
                             : (same_sign ? second_sign : (second_larger ? second_sign : first_sign));

    // zero result, found from the operands in parallel with the magnitude
    always_comb begin
        if (!is_g) begin
            magnitude_zero = (first_magnitude == 7'd0) || (second_magnitude == 7'd0);
        end else if (same_sign) begin
            magnitude_zero = (first_magnitude == 7'd0) && (second_magnitude == 7'd0);
        end else begin
            magnitude_zero = (first_magnitude == second_magnitude);
        end
    end

    assign result = {sign && !magnitude_zero, magnitude};

endmodule
