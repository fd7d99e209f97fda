module fakeram7_128x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [6:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [0:127];

    // Fault injection
    // +sram_fault=PATTERN[,PATTERN...] makes bit 0 read as 1 in every instance
    // whose path contains one of the patterns. +sram_fault_bit=N moves the
    // stuck bit to N, and +sram_fault_from=N holds the fault off until the
    // N-th read of the instance.
    logic faulty;
    int fault_bit;
    int fault_from;
    int read_count;

    function automatic logic path_matches(string path, string patterns);
        int start_index;
        string pattern;

        start_index = 0;
        for (int index = 0; index <= patterns.len(); index++) begin
            if (index == patterns.len() || patterns[index] == ",") begin
                pattern = patterns.substr(start_index, index - 1);
                if (pattern.len() > 0) begin
                    for (int offset = 0; offset + pattern.len() <= path.len(); offset++) begin
                        if (path.substr(offset, offset + pattern.len() - 1) == pattern) begin
                            return 1'b1;
                        end
                    end
                end
                start_index = index + 1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        string patterns;

        faulty = 1'b0;
        fault_bit = 0;
        fault_from = 1;
        read_count = 0;
        void'($value$plusargs("sram_fault_bit=%d", fault_bit));
        void'($value$plusargs("sram_fault_from=%d", fault_from));
        if ($value$plusargs("sram_fault=%s", patterns)) begin
            faulty = path_matches($sformatf("%m"), patterns);
        end
    end

    initial begin
        for (int index = 0; index < 128; index++) begin
            memory[index] = 'x;
        end
        rd_out = 'x;
    end

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in] | (64'(faulty && read_count + 1 >= fault_from) << fault_bit);
            read_count <= read_count + 1;
        end
    end

endmodule
