// One column of a row chain, placed at the pins of the partition in that
// column. Channel words travel east through a main and a skid register, and
// results travel west through a three-entry queue, so every ready between
// slices comes from a flop. Every partition pin is driven by a flop here or
// lands in one. The slice also pipelines the partition's reset and owns its
// clock gate.
module row_slice #(
    parameter int COLUMN = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    // channel words from the west
    input  logic        west_frame_valid,
    output logic        west_frame_ready,
    input  logic [63:0] west_frame_data,
    input  logic        west_frame_last,
    input  logic [1:0]  west_frame_column,

    // channel words to the east
    output logic        east_frame_valid,
    input  logic        east_frame_ready,
    output logic [63:0] east_frame_data,
    output logic        east_frame_last,
    output logic [1:0]  east_frame_column,

    // results from the east
    input  logic        east_result_valid,
    output logic        east_result_ready,
    input  logic [63:0] east_result_data,
    input  logic        east_result_last,

    // results to the west
    output logic        west_result_valid,
    input  logic        west_result_ready,
    output logic [63:0] west_result_data,
    output logic        west_result_last,

    // collector grants, travelling east
    input  logic        west_grant_valid,
    input  logic [1:0]  west_grant_column,
    output logic        east_grant_valid,
    output logic [1:0]  east_grant_column,

    // partition status, travelling west
    input  logic [3:0]  east_release,
    input  logic [3:0]  east_busy,
    output logic [3:0]  west_release,
    output logic [3:0]  west_busy,

    // partition in this column
    output logic        partition_clk,
    output logic        partition_rst_n,
    output logic        frame_in_valid,
    input  logic        frame_in_ready,
    output logic [63:0] frame_in_data,
    output logic        frame_in_last,
    input  logic        buffer_release,
    input  logic        result_valid,
    output logic        result_ready,
    input  logic [63:0] result_data,
    input  logic        result_last,
    input  logic        clock_request,
    input  logic        bist_clock_request
);

    localparam logic [1:0] COLUMN_INDEX = 2'(COLUMN);

    // Cycles the partition clock stays on after the last transfer. The
    // partition raises clock_request on one of its next three edges after it
    // takes a beat, and it reaches the gate through our capture flop.
    localparam logic [2:0] HOLD_CYCLES = 3'd4;

    // Handshake state runs on a clock that stops while the slice is empty
    logic control_clk;

    // Channel word slice
    logic [66:0] frame_in_payload;
    logic [66:0] frame_main;
    logic [66:0] frame_skid;
    logic [66:0] frame_main_next;
    logic        frame_main_local;
    logic        frame_main_onward;
    logic        frame_skid_valid;
    logic        frame_skid_valid_next;
    logic        frame_take;
    logic        frame_main_fire;
    logic        frame_main_free;
    logic        frame_main_load;
    logic        frame_skid_load;
    logic        frame_next_local;
    logic        frame_main_clk;
    logic        frame_skid_clk;

    assign frame_in_payload = {west_frame_column, west_frame_last, west_frame_data};
    assign frame_take = west_frame_valid && west_frame_ready;

    // Local handshake
    //
    // frame_in_ready lands in a flop, so we learn two cycles late whether a
    // beat was taken. Inside a frame the partition keeps ready high while two
    // or more words are owed, so those words go out one per cycle without
    // looking. A descriptor or a last word is offered for one cycle only and
    // the slice waits to see ready for that cycle. Offers come every third
    // cycle, because a partition owed one word may hold ready high only every
    // other cycle.
    logic       ready_seen;
    logic       local_descriptor;
    logic       local_descriptor_next;
    logic       main_pulsed;
    logic       pulsed_next;
    logic       pulse_taken;
    logic       local_fire;
    logic [1:0] pulse_wait;
    logic [1:0] pulse_wait_next;
    logic       main_local_next;
    logic       main_last_next;
    logic       offer_next;

    always_ff @(posedge control_clk) begin
        ready_seen <= frame_in_ready;
    end

    assign main_pulsed = local_descriptor || frame_main[64];
    assign pulse_taken = pulse_wait == 2'd2 && ready_seen;
    assign local_fire  = frame_main_local && (!main_pulsed || pulse_taken);

    assign frame_main_fire = local_fire || (frame_main_onward && east_frame_ready);
    assign frame_main_free = !(frame_main_local || frame_main_onward) || frame_main_fire;
    assign frame_main_load = frame_main_free && (frame_skid_valid || frame_take);
    assign frame_skid_load = frame_take && !frame_main_free;

    assign frame_main_next = frame_skid_valid ? frame_skid : frame_in_payload;
    assign frame_next_local = frame_main_next[66:65] == COLUMN_INDEX;
    assign frame_skid_valid_next = frame_skid_valid ? !frame_main_free : frame_skid_load;

    assign local_descriptor_next = local_fire ? frame_main[64] : local_descriptor;
    assign main_local_next = frame_main_free ? frame_main_load && frame_next_local : frame_main_local;
    assign main_last_next = frame_main_free ? frame_main_next[64] : frame_main[64];
    assign pulsed_next = local_descriptor_next || main_last_next;

    always_comb begin
        pulse_wait_next = 2'd0;
        if (!frame_main_free && frame_main_local) begin
            case (pulse_wait)
                2'd0: pulse_wait_next = 2'd2;
                2'd2: pulse_wait_next = 2'd1;
                default: pulse_wait_next = 2'd0;
            endcase
        end
    end

    assign offer_next = main_local_next && (!pulsed_next || pulse_wait_next == 2'd0);

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            frame_main_local <= 1'b0;
            frame_main_onward <= 1'b0;
            frame_skid_valid <= 1'b0;
            west_frame_ready <= 1'b0;
            local_descriptor <= 1'b1;
            pulse_wait <= 2'd0;
            frame_in_valid <= 1'b0;
        end else begin
            if (frame_main_free) begin
                frame_main_local <= frame_main_load && frame_next_local;
                frame_main_onward <= frame_main_load && !frame_next_local;
            end
            frame_skid_valid <= frame_skid_valid_next;
            west_frame_ready <= !frame_skid_valid_next;
            local_descriptor <= local_descriptor_next;
            pulse_wait <= pulse_wait_next;
            frame_in_valid <= offer_next;
        end
    end

    clock_gate u_frame_main_gate (
        .clk         (clk),
        .enable      (frame_main_load),
        .test_enable (scan_en),
        .gated_clk   (frame_main_clk)
    );

    always_ff @(posedge frame_main_clk) begin
        frame_main <= frame_main_next;
    end

    clock_gate u_frame_skid_gate (
        .clk         (clk),
        .enable      (frame_skid_load),
        .test_enable (scan_en),
        .gated_clk   (frame_skid_clk)
    );

    always_ff @(posedge frame_skid_clk) begin
        frame_skid <= frame_in_payload;
    end

    // The main register drives the partition and the next slice alike
    assign frame_in_data = frame_main[63:0];
    assign frame_in_last = frame_main[64];
    assign east_frame_valid = frame_main_onward;
    assign east_frame_data = frame_main[63:0];
    assign east_frame_last = frame_main[64];
    assign east_frame_column = frame_main[66:65];

    // Grants
    logic grant_here;

    assign grant_here = west_grant_valid && west_grant_column == COLUMN_INDEX;

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            east_grant_valid <= 1'b0;
        end else begin
            east_grant_valid <= west_grant_valid && !grant_here;
        end
    end

    always_ff @(posedge control_clk) begin
        east_grant_column <= west_grant_column;
    end

    // Result capture
    //
    // The partition's result port lands in flops, and our own ready one cycle
    // back says which captured beats were taken. Data is captured only after
    // a cycle with ready high.
    logic        result_seen_valid;
    logic        result_ready_seen;
    logic [64:0] result_seen;
    logic        result_capture_clk;

    always_ff @(posedge control_clk) begin
        result_seen_valid <= result_valid;
    end

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            result_ready_seen <= 1'b0;
        end else begin
            result_ready_seen <= result_ready;
        end
    end

    clock_gate u_result_capture_gate (
        .clk         (clk),
        .enable      (result_ready),
        .test_enable (scan_en),
        .gated_clk   (result_capture_clk)
    );

    always_ff @(posedge result_capture_clk) begin
        result_seen <= {result_last, result_data};
    end

    // Result queue
    //
    // Three entries, the first of which drives the west side. Only the
    // granted partition sends at any time, and the collector grants the next
    // one after the previous result has left the chain, so the local port and
    // the east neighbour never offer a beat together. Our ready to the
    // partition allows for the beat that may be in the capture flops and the
    // one that may arrive in this cycle, so with the queue draining every
    // cycle ready can stay high.
    logic [64:0] result_in_payload;
    logic [2:0][64:0] result_entry;
    logic [2:0][64:0] result_entry_next;
    logic        result_entry_load [3];
    logic        result_entry_clk [3];
    logic [1:0]  result_count;
    logic [1:0]  result_count_next;
    logic        result_armed;
    logic        result_armed_next;
    logic        local_take;
    logic        east_take;
    logic        result_take;
    logic        result_pop;

    assign local_take = result_seen_valid && result_ready_seen;
    assign east_take = east_result_valid && east_result_ready;
    assign result_take = local_take || east_take;
    assign result_in_payload = local_take ? result_seen : {east_result_last, east_result_data};
    assign result_pop = result_count != 2'd0 && west_result_ready;

    always_comb begin
        result_count_next = result_count;
        if (result_pop && !result_take) begin
            result_count_next = result_count - 2'd1;
        end else if (result_take && !result_pop) begin
            result_count_next = result_count + 2'd1;
        end
    end

    // A pop shifts the queue forward and a new beat goes to the first free entry
    always_comb begin
        result_entry_load[0] = result_pop ? (result_count >= 2'd2 || (result_count == 2'd1 && result_take))
                                          : (result_count == 2'd0 && result_take);
        result_entry_load[1] = result_pop ? (result_count == 2'd3 || (result_count == 2'd2 && result_take))
                                          : (result_count == 2'd1 && result_take);
        result_entry_load[2] = result_take && (result_pop ? result_count == 2'd3 : result_count == 2'd2);
        result_entry_next[0] = (result_pop && result_count >= 2'd2) ? result_entry[1] : result_in_payload;
        result_entry_next[1] = (result_pop && result_count == 2'd3) ? result_entry[2] : result_in_payload;
        result_entry_next[2] = result_in_payload;
    end

    for (genvar entry = 0; entry < 3; entry++) begin : g_result_entry
        clock_gate u_gate (
            .clk         (clk),
            .enable      (result_entry_load[entry]),
            .test_enable (scan_en),
            .gated_clk   (result_entry_clk[entry])
        );

        always_ff @(posedge result_entry_clk[entry]) begin
            result_entry[entry] <= result_entry_next[entry];
        end
    end

    assign result_armed_next = grant_here || (result_armed && !(local_take && result_seen[64]));

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            result_count <= 2'd0;
            result_armed <= 1'b0;
            result_ready <= 1'b0;
            east_result_ready <= 1'b0;
        end else begin
            result_count <= result_count_next;
            result_armed <= result_armed_next;
            result_ready <= result_armed_next && ({1'b0, result_count_next} + {2'd0, result_ready} <= 3'd2);
            east_result_ready <= result_count_next != 2'd3;
        end
    end

    assign west_result_valid = result_count != 2'd0;
    assign west_result_data = result_entry[0][63:0];
    assign west_result_last = result_entry[0][64];

    // Partition status
    //
    // Both pins land in plain flops. clock_request is 1 while the partition
    // is in reset, so the copy needs no reset of its own.
    logic       release_seen;
    logic       clock_request_seen;
    logic [3:0] release_next;
    logic [3:0] busy_next;

    always_ff @(posedge clk) begin
        release_seen <= buffer_release;
        clock_request_seen <= clock_request;
    end

    always_comb begin
        release_next = east_release;
        release_next[COLUMN] = release_seen;
        busy_next = east_busy;
        busy_next[COLUMN] = clock_request_seen;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            west_release <= 4'd0;
            west_busy <= 4'd0;
        end else begin
            west_release <= release_next;
            west_busy <= busy_next;
        end
    end

    // Partition reset
    always_ff @(posedge clk) begin
        partition_rst_n <= rst_n;
    end

    // Partition clock gate
    //
    // The run bit's synchroniser has no reset, so the pin goes straight to
    // its first flop. It settles in two cycles, and the gate is open through
    // the partition's reset anyway.
    logic       bist_request;
    logic       transfer_active;
    logic [2:0] hold_count;
    logic       clock_enable;

    sync_2ff u_bist_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (bist_clock_request),
        .sync_out (bist_request)
    );

    assign transfer_active = frame_main_local || result_armed;

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            hold_count <= 3'd0;
        end else if (transfer_active) begin
            hold_count <= HOLD_CYCLES;
        end else if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
        end
    end

    assign clock_enable = clock_request_seen
                       || bist_request
                       || transfer_active
                       || hold_count != 3'd0
                       || !partition_rst_n
                       || test_mode;

    clock_gate u_partition_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (partition_clk)
    );

    // Handshake clock gate
    //
    // The handshake flops and the hold count would only reload their own
    // values while no beat is held or arriving, no grant passes, the result
    // queue is empty with ready low and the hold count is zero, so their
    // clock stops then. The captured result valid and frame ready are read
    // only in the cycle after a high ready or an offer, whose edge the gate
    // let through, so neither is stale when read. The two readies towards the
    // neighbours reset low and keep the clock on until they rise.
    logic control_enable;

    assign control_enable = frame_main_local
                         || frame_main_onward
                         || frame_skid_valid
                         || west_frame_valid
                         || !west_frame_ready
                         || west_grant_valid
                         || east_grant_valid
                         || result_armed
                         || result_ready
                         || result_ready_seen
                         || result_count != 2'd0
                         || east_result_valid
                         || !east_result_ready
                         || hold_count != 3'd0
                         || !rst_n;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

endmodule
