// Controller, wrappers and macros of one partition, with a cycle-by-cycle check
// of every macro operation
`timescale 1ns / 1ps

module mbist_harness #(
    parameter int LIST_SIZE = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        faults_removed,
    output logic        busy,
    output logic        done,
    output logic [11:0] fail,
    output int          operation_index,
    output int          busy_cycles,
    output int          errors,
    output int          expected_count
);

    logic bist_select;
    logic wide_ce;
    logic wide_we;
    logic [6:0] wide_addr;
    logic [63:0] wide_wdata;
    logic [63:0] wide_rdata [10];
    logic narrow_ce;
    logic narrow_we;
    logic [7:0] narrow_addr;
    logic [31:0] narrow_wdata;
    logic [31:0] narrow_rdata [2];

    mbist_controller #(
        .LIST_SIZE (LIST_SIZE)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .busy         (busy),
        .done         (done),
        .fail         (fail),
        .bist_select  (bist_select),
        .wide_ce      (wide_ce),
        .wide_we      (wide_we),
        .wide_addr    (wide_addr),
        .wide_wdata   (wide_wdata),
        .wide_rdata   (wide_rdata),
        .narrow_ce    (narrow_ce),
        .narrow_we    (narrow_we),
        .narrow_addr  (narrow_addr),
        .narrow_wdata (narrow_wdata),
        .narrow_rdata (narrow_rdata)
    );

    // Macros behind their wrappers, functional side idle
    for (genvar path = 0; path < 8; path++) begin : g_path
        if (path < LIST_SIZE) begin : g_present
            sram_128x64 u_sram (
                .clk         (clk),
                .ce          (1'b0),
                .we          (1'b0),
                .addr        (7'd0),
                .wdata       (64'd0),
                .rdata       (wide_rdata[path]),
                .bist_select (bist_select),
                .bist_ce     (wide_ce),
                .bist_we     (wide_we),
                .bist_addr   (wide_addr),
                .bist_wdata  (wide_wdata)
            );

            initial begin
                wait (faults_removed);
                u_sram.u_macro.faulty = 1'b0;
            end
        end else begin : g_absent
            // tied to a value that fails every compare
            assign wide_rdata[path] = '1;
        end
    end

    sram_128x64 u_buffer_a (
        .clk         (clk),
        .ce          (1'b0),
        .we          (1'b0),
        .addr        (7'd0),
        .wdata       (64'd0),
        .rdata       (wide_rdata[8]),
        .bist_select (bist_select),
        .bist_ce     (wide_ce),
        .bist_we     (wide_we),
        .bist_addr   (wide_addr),
        .bist_wdata  (wide_wdata)
    );

    sram_128x64 u_buffer_b (
        .clk         (clk),
        .ce          (1'b0),
        .we          (1'b0),
        .addr        (7'd0),
        .wdata       (64'd0),
        .rdata       (wide_rdata[9]),
        .bist_select (bist_select),
        .bist_ce     (wide_ce),
        .bist_we     (wide_we),
        .bist_addr   (wide_addr),
        .bist_wdata  (wide_wdata)
    );

    sram_256x32 u_partial_sums (
        .clk         (clk),
        .ce          (1'b0),
        .we          (1'b0),
        .addr        (8'd0),
        .wdata       (32'd0),
        .rdata       (narrow_rdata[0]),
        .bist_select (bist_select),
        .bist_ce     (narrow_ce),
        .bist_we     (narrow_we),
        .bist_addr   (narrow_addr),
        .bist_wdata  (narrow_wdata)
    );

    sram_256x32 u_codewords (
        .clk         (clk),
        .ce          (1'b0),
        .we          (1'b0),
        .addr        (8'd0),
        .wdata       (32'd0),
        .rdata       (narrow_rdata[1]),
        .bist_select (bist_select),
        .bist_ce     (narrow_ce),
        .bist_we     (narrow_we),
        .bist_addr   (narrow_addr),
        .bist_wdata  (narrow_wdata)
    );

    // Expected operation list
    typedef struct {
        logic       narrow;
        logic       write;
        logic [7:0] address;
        logic [63:0] data;
    } operation_t;

    operation_t expected [$];

    task automatic add_element(input logic narrow, input logic [63:0] background, input bit descending,
                               input int read_value, input int write_value);
        int depth;
        logic [63:0] word;
        logic [7:0] address;

        depth = narrow ? 256 : 128;
        for (int step = 0; step < depth; step++) begin
            address = descending ? 8'(depth - 1 - step) : 8'(step);
            if (read_value >= 0) begin
                word = (read_value != 0) ? ~background : background;
                expected.push_back('{narrow, 1'b0, address, word});
            end
            if (write_value >= 0) begin
                word = (write_value != 0) ? ~background : background;
                expected.push_back('{narrow, 1'b1, address, word});
            end
        end
    endtask

    task automatic build_expected();
        logic [63:0] background;

        expected.delete();
        for (int group = 0; group < 2; group++) begin
            for (int pattern = 0; pattern < 2; pattern++) begin
                background = (pattern != 0) ? 64'h5555_5555_5555_5555 : 64'd0;
                add_element(group[0], background, 0, -1, 0);
                add_element(group[0], background, 0, 0, 1);
                add_element(group[0], background, 0, 1, 0);
                add_element(group[0], background, 1, 0, 1);
                add_element(group[0], background, 1, 1, 0);
                add_element(group[0], background, 0, 0, -1);
            end
        end
    endtask

    // Cycle checks
    task automatic fail_check(input string message);
        $display("BENCH FAIL: list size %0d: %s at %0t", LIST_SIZE, message, $time);
        errors++;
    endtask

    always @(posedge clk) begin
        if (!rst_n || start) begin
            operation_index <= 0;
            busy_cycles <= 0;
        end else begin
            if (bist_select !== busy) begin
                fail_check("bist_select differs from busy");
            end
            if (busy && done) begin
                fail_check("busy and done together");
            end
            if (!busy && (wide_ce || narrow_ce)) begin
                fail_check("macro enabled while idle");
            end
            if (wide_ce && narrow_ce) begin
                fail_check("both groups enabled");
            end
            if (busy) begin
                busy_cycles <= busy_cycles + 1;
            end
            if (wide_ce || narrow_ce) begin
                if (operation_index >= expected.size()) begin
                    fail_check("extra operation");
                end else begin
                    check_operation(expected[operation_index]);
                end
                operation_index <= operation_index + 1;
            end
        end
    end

    task automatic check_operation(input operation_t want);
        logic write;
        logic [7:0] address;
        logic [63:0] data;

        if (want.narrow) begin
            write = narrow_we;
            address = narrow_addr;
            data = {32'd0, narrow_wdata};
            want.data = {32'd0, want.data[31:0]};
        end else begin
            write = wide_we;
            address = {1'b0, wide_addr};
            data = wide_wdata;
        end
        if (narrow_ce !== want.narrow || write !== want.write || address !== want.address) begin
            fail_check($sformatf("operation %0d: got narrow %b write %b address %0d, want %b %b %0d",
                                 operation_index, narrow_ce, write, address, want.narrow, want.write, want.address));
        end else if (want.write && data !== want.data) begin
            fail_check($sformatf("operation %0d: write data %h, want %h", operation_index, data, want.data));
        end
    endtask

    initial begin
        errors = 0;
        build_expected();
        expected_count = expected.size();
    end

    always @(posedge faults_removed) begin
        u_buffer_a.u_macro.faulty = 1'b0;
        u_buffer_b.u_macro.faulty = 1'b0;
        u_partial_sums.u_macro.faulty = 1'b0;
        u_codewords.u_macro.faulty = 1'b0;
    end

endmodule
