// Copy-on-write pointers: for each logical path and stage (3 to 9) the path
// memory that holds its LLRs. A write of a stage points it back at the path's
// own memory, and a clone copies the parent's row. The same pointer names the
// partial-sum slot of the stored half of that stage, which stays valid until
// the next f of the stage above overwrites the entry. In a clone cycle the LLR
// pointers already show the new rows, so the next read can start in that cycle.
module part_pointer_table #(
    parameter int LIST_SIZE = 8
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       own_stage,
    input  logic [3:0] write_stage,
    input  logic       clone,
    input  logic [2:0] clone_parent [LIST_SIZE],
    input  logic       keep_copy,
    input  logic       use_copy,

    input  logic [3:0] llr_read_stage,
    input  logic [3:0] sum_read_stage,
    output logic [2:0] llr_pointer [LIST_SIZE],
    output logic [2:0] sum_pointer [LIST_SIZE]
);

    logic [2:0] table_row [LIST_SIZE][7];
    logic [2:0] copy_row [LIST_SIZE][6];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                for (int stage = 0; stage < 7; stage++) begin
                    table_row[path][stage] <= '0;
                end
            end
        end else begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                for (int stage = 0; stage < 7; stage++) begin
                    table_row[path][stage] <= table_row[clone ? clone_parent[path] : 3'(path)][stage];
                end
                if (own_stage) begin
                    table_row[path][3'(write_stage - 4'd3)] <= 3'(path);
                end
            end
        end
    end

    // The codeword pass reads a copy taken at the last leaf, because the next
    // frame's first descent already rewrites the table.
    always_ff @(posedge clk) begin
        if (keep_copy) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                for (int stage = 0; stage < 6; stage++) begin
                    copy_row[path][stage] <= table_row[path][stage + 1];
                end
            end
        end
    end

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            llr_pointer[path] = table_row[clone ? clone_parent[path] : 3'(path)][3'(llr_read_stage - 4'd3)];
            sum_pointer[path] = use_copy ? copy_row[path][3'(sum_read_stage - 4'd4)]
                                         : table_row[path][3'(sum_read_stage - 4'd3)];
        end
    end

endmodule
