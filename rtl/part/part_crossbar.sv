// Path memory words routed to the paths that point at them
module part_crossbar #(
    parameter int LIST_SIZE = 8
) (
    input  logic [63:0] memory_word [LIST_SIZE],
    input  logic [2:0]  select [LIST_SIZE],
    output logic [63:0] path_word [LIST_SIZE]
);

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            path_word[path] = memory_word[select[path]];
        end
    end

endmodule
