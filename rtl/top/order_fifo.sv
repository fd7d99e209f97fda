// Partition and tag of every accepted frame, in arrival order
module order_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [2:0]  push_partition,
    input  logic [15:0] push_tag,
    input  logic        pop,
    output logic [2:0]  head_partition,
    output logic [15:0] head_tag,
    output logic        empty,
    output logic        full
);

    logic [4:0]        write_pointer;
    logic [4:0]        read_pointer;
    logic [5:0]        count;
    wire  [31:0][18:0] entry;

    // Pointers and count move only on a push or a pop
    logic pointer_clk;

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (push || pop || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 6'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 5'd1;
            end
            if (push != pop) begin
                count <= push ? count + 6'd1 : count - 6'd1;
            end
        end
    end

    // Entries
    for (genvar index = 0; index < 32; index++) begin : g_entry
        logic        entry_write;
        logic        entry_clk;
        logic [18:0] entry_value;

        assign entry_write = push && write_pointer == index;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_value <= {push_partition, push_tag};
        end

        assign entry[index] = entry_value;
    end

    assign {head_partition, head_tag} = entry[read_pointer];
    assign empty = count == 6'd0;
    assign full = count == 6'd32;

endmodule
