// Result readout. At load it keeps the final metrics and valid flags and picks
// the best path. Each result beat then takes two codeword reads, and each
// coded bit becomes the best path's hard decision with, as magnitude, the
// metric gap to the closest valid path that disagrees (127 when none does).
// Readout starts while the codeword pass still runs, each beat as soon as its
// word pair is written.
module part_soft_output #(
    parameter int LIST_SIZE = 8
) (
    input  logic        clk,
    input  logic        port_clk,
    input  logic        scan_en,
    input  logic        rst_n,

    input  logic        load,
    input  logic [3:0]  load_stages,
    input  logic [7:0]  pairs_written,
    input  logic        codeword_writing,
    input  logic        path_valid [LIST_SIZE],
    input  logic [9:0]  path_metric [LIST_SIZE],
    output logic        busy,

    output logic        codeword_ce,
    output logic [7:0]  codeword_addr,
    input  logic [31:0] codeword_rdata,

    output logic        result_valid,
    output logic [63:0] result_data,
    output logic        result_last,
    input  logic        result_ready
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        READ_LOW,
        READ_HIGH,
        LAND,
        FORM,
        HOLD
    } state_t;

    state_t     state;
    logic [3:0] stages;
    logic [6:0] beat;
    logic       valid [LIST_SIZE];
    logic [9:0] metric [LIST_SIZE];
    logic       best_select [LIST_SIZE];
    logic [7:0] positive_gap [LIST_SIZE];
    logic [7:0] negative_gap [LIST_SIZE];
    logic [31:0] low_half;
    logic       last_beat;

    assign last_beat = (beat == 7'((1 << (stages - 4'd3)) - 1));

    // The codeword pass writes word pairs in bit-reversed order.
    logic [6:0] beat_order;
    logic       beat_written;

    always_comb begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            beat_order[bit_index] = (4'(bit_index) < stages - 4'd3) ? beat[3'(stages - 4'd4 - 4'(bit_index))] : 1'b0;
        end
    end

    assign beat_written = !codeword_writing || ({1'b0, beat_order} < pairs_written);

    // Metrics are normalised, so the best valid path (lower index on a tie) is
    // the first one at zero and every gap is the metric itself.
    logic [2:0] best_path;

    always_comb begin
        best_path = '0;
        for (int path = LIST_SIZE - 1; path >= 0; path--) begin
            if (valid[path] && metric[path] == 10'd0) begin
                best_path = 3'(path);
            end
        end
    end

    // closer[path][other] is set when other's gap is below path's, or equal
    // with the lower index, so exactly one disagreeing path is the closest
    logic closer [LIST_SIZE][LIST_SIZE];

    // Four soft values from one codeword word. The gaps stay fixed for the
    // whole readout, so their order is taken once at setup, and a beat only
    // picks the closest disagreeing path instead of running a minimum tree.
    function automatic logic [31:0] soft_values(input logic [31:0] word);
        logic [31:0]         values;
        logic                hard;
        logic [LIST_SIZE-1:0] disagree;
        logic                winner;
        logic [7:0]          value;
        for (int position = 0; position < 4; position++) begin
            hard = 1'b0;
            for (int path = 0; path < LIST_SIZE; path++) begin
                hard |= best_select[path] & word[8*position + path];
            end
            for (int path = 0; path < LIST_SIZE; path++) begin
                disagree[path] = valid[path] & (word[8*position + path] ^ hard);
            end
            value = '0;
            for (int path = 0; path < LIST_SIZE; path++) begin
                winner = disagree[path];
                for (int other = 0; other < LIST_SIZE; other++) begin
                    if (other != path && closer[path][other] && disagree[other]) begin
                        winner = 1'b0;
                    end
                end
                value |= winner ? (hard ? negative_gap[path] : positive_gap[path]) : 8'd0;
            end
            if (disagree == '0) begin
                value = hard ? 8'(-8'sd127) : 8'd127;
            end
            values[8*position +: 8] = value;
        end
        return values;
    endfunction

    logic [6:0] setup_gap [LIST_SIZE];

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            setup_gap[path] = (metric[path] > 10'd127) ? 7'd127 : metric[path][6:0];
        end
    end

    logic [31:0] codeword_word;
    logic [31:0] soft_word;

    assign soft_word = soft_values(codeword_word);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (load) begin
                        state <= SETUP;
                    end
                end
                SETUP: begin
                    state <= READ_LOW;
                end
                READ_LOW: begin
                    if (beat_written) begin
                        state <= READ_HIGH;
                    end
                end
                READ_HIGH: begin
                    state <= LAND;
                end
                LAND: begin
                    state <= FORM;
                end
                FORM: begin
                    if (!result_valid) begin
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    if (last_beat) begin
                        state <= IDLE;
                    end else begin
                        state <= READ_LOW;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE && load) begin
            stages <= load_stages;
            beat   <= '0;
            for (int path = 0; path < LIST_SIZE; path++) begin
                valid[path]  <= path_valid[path];
                metric[path] <= path_metric[path];
            end
        end
        if (state == SETUP) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                best_select[path]  <= (best_path == 3'(path));
                positive_gap[path] <= {1'b0, setup_gap[path]};
                negative_gap[path] <= 8'(-{1'b0, setup_gap[path]});
                for (int other = 0; other < LIST_SIZE; other++) begin
                    closer[path][other] <= (setup_gap[other] < setup_gap[path])
                                        || (setup_gap[other] == setup_gap[path] && other < path);
                end
            end
        end
        if (state == READ_HIGH || state == LAND) begin
            codeword_word <= codeword_rdata;
        end
        if (state == LAND) begin
            low_half <= soft_word;
        end
        if (state == HOLD) begin
            beat <= beat + 7'd1;
        end
    end

    // Result port
    //
    // result_ready reaches only the valid flop. The unit learns of a taken
    // beat from that flop, so it moves on after one cycle in HOLD and waits in
    // FORM, with the beat formed, until the port register is empty again.
    logic offer;
    logic result_clk;

    assign offer = (state == FORM) && !result_valid;

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= offer || (result_valid && !result_ready);
        end
    end

    clock_gate u_result_gate (
        .clk         (port_clk),
        .enable      (offer || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (!rst_n) begin
            result_last <= 1'b0;
        end else begin
            result_last <= last_beat;
        end
    end

    always_ff @(posedge result_clk) begin
        result_data <= {soft_word, low_half};
    end

    assign codeword_ce   = ((state == READ_LOW) && beat_written) || (state == READ_HIGH);
    assign codeword_addr = {beat, state == READ_HIGH};
    assign busy          = (state != IDLE) || result_valid;

endmodule
