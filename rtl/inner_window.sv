// Datapath of one inner SISO window, stepped by the sequencer in inner_siso.
module inner_window #(
    parameter int WRITER_BUFFERS = 2
) (
    input  logic        clk,
    input  logic [2:0]  spill,
    input  logic        first,

    // SYMBOLS AND A-PRIORI VALUES
    input  logic [63:0] memory_rdata,
    input  logic        symbol_low,
    input  logic [63:0] apriori_rdata,
    input  logic        reader_write,
    input  logic        reader_write_buffer,
    input  logic [3:0]  reader_write_word,
    input  logic        reader_buffer,
    input  logic [3:0]  reader_lane,
    input  logic [1:0]  reader_group,

    // FORWARD RECURSION
    input  logic        forward_init,
    input  logic [23:0] forward_start,
    output logic [23:0] forward_end,

    // LIFO
    input  logic [4:0]  lifo_branch_address,
    input  logic        lifo_branch_write,
    input  logic [4:0]  lifo_metric_address,
    input  logic        lifo_metric_write,

    // BACKWARD RECURSION
    input  logic        backward_hold,
    input  logic        backward_init,
    input  logic [1:0]  backward_source,      // 0 zero, 1 held word, 2 backward_last
    input  logic [23:0] backward_last,
    input  logic        backward_end,
    output logic [63:0] metric_wdata,

    // EXTRINSIC OUTPUT
    input  logic        writer_write,
    input  logic [$clog2(WRITER_BUFFERS)-1:0] writer_write_buffer,
    input  logic [3:0]  writer_lane,
    input  logic [1:0]  writer_group,
    input  logic        writer_read,
    input  logic [$clog2(WRITER_BUFFERS)-1:0] writer_read_buffer,
    input  logic [3:0]  writer_read_word,
    output logic [63:0] extrinsic_wdata
);

    // TRELLIS TABLES
    // States S0 = (0, 0), S1 = (1, 0), S2 = (1, 1). Slot m leads to S2 if m = 7,
    // else to S1 for odd m and S0 for even m.
    function automatic int next_state(input int m);
        return (m == 7) ? 2 : (m % 2);
    endfunction

    function automatic int branch_bit(input int k, input int f, input int m);
        int accumulator;
        accumulator = (f == 0) ? 0 : 1;
        if (k == 0) begin
            return accumulator ^ ((m >> 2) % 2);
        end
        if (k == 1) begin
            return ((m >> 2) % 2) ^ ((m >> 1) % 2);
        end
        return ((m >> 1) % 2) ^ (m % 2);
    endfunction

    function automatic logic [7:0] edge_mask(input int t);
        logic [7:0] mask;
        for (int m = 0; m < 8; m++) begin
            mask[m] = (next_state(m) == t);
        end
        return mask;
    endfunction

    function automatic logic [7:0] class_mask(input int k, input int b, input int f, input int t);
        logic [7:0] mask;
        for (int m = 0; m < 8; m++) begin
            mask[m] = (next_state(m) == t) && (branch_bit(k, f, m) == b);
        end
        return mask;
    endfunction

    function automatic logic [2:0] target_mask(input int k, input int b, input int f);
        logic [2:0] mask;
        for (int t = 0; t < 3; t++) begin
            mask[t] = (class_mask(k, b, f, t) != 8'd0);
        end
        return mask;
    endfunction

    // ARITHMETIC
    function automatic logic [11:0] extend_9(input logic [8:0] value);
        return {{3{value[8]}}, value};
    endfunction

    function automatic logic [11:0] extend_10(input logic [9:0] value);
        return {{2{value[9]}}, value};
    endfunction

    // Largest of the masked 9-bit values; ties go to the lower index.
    function automatic logic [8:0] masked_max(input logic [71:0] values, input logic [7:0] mask);
        logic [8:0] result;
        logic       wins;
        result = 9'd0;
        for (int i = 0; i < 8; i++) begin
            wins = mask[i];
            for (int j = 0; j < 8; j++) begin
                if (mask[j] && (j < i)) begin
                    wins = wins && ($signed(values[9*i +: 9]) > $signed(values[9*j +: 9]));
                end
                if (mask[j] && (j > i)) begin
                    wins = wins && ($signed(values[9*i +: 9]) >= $signed(values[9*j +: 9]));
                end
            end
            result = result | ({9{wins}} & values[9*i +: 9]);
        end
        return result;
    endfunction

    // Largest of base[t] + add[t] over the masked t, with 12-bit metrics that
    // wrap. difference[t1][t2] = add[t1] - add[t2] comes from the stage before.
    function automatic logic [11:0] masked_max3(
        input logic [35:0] base,
        input logic [26:0] add,
        input logic [29:0] difference,     // pairs (0,1), (0,2), (1,2)
        input logic [2:0]  mask
    );
        logic [11:0] compare [3];
        logic        ahead [3];
        logic        win [3];
        logic [11:0] result;
        compare[0] = base[0 +: 12] - base[12 +: 12] + extend_10(difference[0 +: 10]);
        compare[1] = base[0 +: 12] - base[24 +: 12] + extend_10(difference[10 +: 10]);
        compare[2] = base[12 +: 12] - base[24 +: 12] + extend_10(difference[20 +: 10]);
        for (int pair = 0; pair < 3; pair++) begin
            ahead[pair] = $signed(compare[pair]) >= 0;
        end
        win[0] = mask[0] && (!mask[1] || ahead[0]) && (!mask[2] || ahead[1]);
        win[1] = mask[1] && !win[0] && (!mask[2] || ahead[2]);
        win[2] = mask[2] && !win[0] && !win[1];
        result = 12'd0;
        for (int t = 0; t < 3; t++) begin
            result = result | ({12{win[t]}} & (base[12*t +: 12] + extend_9(add[9*t +: 9])));
        end
        return result;
    endfunction

    function automatic logic [5:0] saturate(input logic [11:0] value);
        logic high;
        logic low;
        high = !value[11] && (value[10:5] != 6'd0);
        low = value[11] && !((value[10:5] == 6'h3F) && (value[4:0] != 5'd0));
        if (high) begin
            return 6'd31;
        end
        if (low) begin
            return 6'b100001;
        end
        return value[5:0];
    endfunction

    // LANE MAP
    // Lane l of word j in a sub-window carries row LANE_MAP[j][l], inner bit j + 9 * row.
    localparam int LANE_MAP [9][10] = '{
        '{7, 2, 5, 1, 9, 0, 4, 8, 6, 3},
        '{3, 6, 9, 2, 8, 1, 4, 0, 5, 7},
        '{1, 4, 7, 8, 9, 2, 3, 6, 5, 0},
        '{1, 4, 3, 6, 7, 5, 0, 2, 8, 9},
        '{2, 5, 0, 7, 8, 1, 6, 9, 3, 4},
        '{9, 1, 2, 6, 3, 0, 7, 4, 8, 5},
        '{0, 2, 5, 4, 3, 9, 8, 6, 1, 7},
        '{6, 3, 0, 8, 2, 5, 9, 4, 1, 7},
        '{5, 4, 1, 2, 3, 9, 0, 7, 8, 6}
    };

    // A-PRIORI READER ARRAY
    logic [59:0] reader_array [2][9];
    logic [17:0] reader_value;
    logic        apriori_spare_unused;

    assign apriori_spare_unused = ^apriori_rdata[63:60];

    always_ff @(posedge clk) begin
        if (reader_write) begin
            reader_array[reader_write_buffer][reader_write_word] <= apriori_rdata[59:0];
        end
    end

    // Group and lane never pass 2 and 9. Padding the word to 16 lanes keeps
    // every read defined without a compare in the path.
    function automatic logic [3:0] word_of(input logic [1:0] group, input int k);
        return (group == 2'd3) ? 4'(k) : 4'(3*group + k);
    endfunction

    function automatic logic [3:0] lane_of(input logic [3:0] lane);
        return (lane > 4'd9) ? 4'd0 : lane;
    endfunction

    // The words are read back in row order. The lane map is only wiring
    // ahead of the group and row selects, so the path keeps its depth.
    logic [59:0] reader_rows [2][9];

    always_comb begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            for (int j = 0; j < 9; j++) begin
                for (int l = 0; l < 10; l++) begin
                    reader_rows[buffer][j][6*LANE_MAP[j][l] +: 6] = reader_array[buffer][j][6*l +: 6];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic [95:0] word;
            case (reader_group)
                2'd1: word = {36'd0, reader_rows[reader_buffer][3 + k]};
                2'd2: word = {36'd0, reader_rows[reader_buffer][6 + k]};
                default: word = {36'd0, reader_rows[reader_buffer][k]};
            endcase
            reader_value[6*k +: 6] = word[6*reader_lane +: 6];
        end
    end

    // FORWARD INPUT STAGE
    logic [31:0] forward_slots;
    logic [31:0] symbol_pending;
    logic [17:0] forward_apriori;

    always_ff @(posedge clk) begin
        if (symbol_low) begin
            forward_slots <= memory_rdata[31:0];
            symbol_pending <= memory_rdata[63:32];
        end else begin
            forward_slots <= symbol_pending;
        end
        forward_apriori <= first ? 18'd0 : reader_value;
    end

    // FORWARD BRANCH PIPELINE
    logic [215:0] forward_branch;
    logic [3:0]   forward_scaled_first_unused;
    logic [17:0]  forward_apriori_unused;

    inner_branch u_forward_branch (
        .clk          (clk),
        .spill        (spill),
        .slots        (forward_slots),
        .apriori      (forward_apriori),
        .branch       (forward_branch),
        .scaled_first (forward_scaled_first_unused),
        .apriori_out  (forward_apriori_unused)
    );

    // Edge maxima G(f, t), then the differences the recursion compares with
    logic [8:0] forward_edge_4 [3][3];

    always_ff @(posedge clk) begin
        for (int f = 0; f < 3; f++) begin
            for (int t = 0; t < 3; t++) begin
                forward_edge_4[f][t] <= masked_max(forward_branch[72*f +: 72], edge_mask(t));
            end
        end
    end

    logic [8:0] forward_edge [3][3];
    logic [9:0] forward_difference_01 [3];
    logic [9:0] forward_difference_02 [3];
    logic [9:0] forward_difference_12;

    always_ff @(posedge clk) begin
        forward_edge <= forward_edge_4;
        for (int t = 0; t < 3; t++) begin
            forward_difference_01[t] <= {forward_edge_4[0][t][8], forward_edge_4[0][t]}
                                      - {forward_edge_4[1][t][8], forward_edge_4[1][t]};
            forward_difference_02[t] <= {forward_edge_4[0][t][8], forward_edge_4[0][t]}
                                      - {forward_edge_4[2][t][8], forward_edge_4[2][t]};
        end
        forward_difference_12 <= {forward_edge_4[1][0][8], forward_edge_4[1][0]}
                               - {forward_edge_4[2][0][8], forward_edge_4[2][0]};
    end

    // FORWARD RECURSION
    logic [11:0] alpha [3];
    logic [11:0] alpha_next [3];

    always_comb begin
        logic [11:0] compare_12;
        compare_12 = alpha[1] - alpha[2] + extend_10(forward_difference_12);
        for (int t = 0; t < 3; t++) begin
            logic [11:0] compare_01;
            logic [11:0] compare_02;
            logic        win [3];
            compare_01 = alpha[0] - alpha[1] + extend_10(forward_difference_01[t]);
            compare_02 = alpha[0] - alpha[2] + extend_10(forward_difference_02[t]);
            win[0] = ($signed(compare_01) >= 0) && ($signed(compare_02) >= 0);
            win[1] = !win[0] && ($signed(compare_12) >= 0);
            win[2] = !win[0] && ($signed(compare_12) < 0);
            alpha_next[t] = 12'd0;
            for (int f = 0; f < 3; f++) begin
                alpha_next[t] = alpha_next[t]
                              | ({12{win[f]}} & (alpha[f] + extend_9(forward_edge[f][t])));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (forward_init) begin
            alpha[0] <= 12'd0;
            alpha[1] <= forward_start[11:0];
            alpha[2] <= forward_start[23:12];
        end else begin
            alpha <= alpha_next;
        end
    end

    assign forward_end = {alpha[2] - alpha[0], alpha[1] - alpha[0]};

    // LIFO
    logic [49:0] lifo_branch_rdata;
    logic [23:0] lifo_metric_rdata;

    window_lifo #(
        .BRANCH_WIDTH (50),
        .METRIC_WIDTH (24)
    ) u_lifo (
        .clk            (clk),
        .branch_address (lifo_branch_address),
        .branch_write   (lifo_branch_write),
        .branch_wdata   ({forward_apriori, forward_slots}),
        .branch_rdata   (lifo_branch_rdata),
        .metric_address (lifo_metric_address),
        .metric_write   (lifo_metric_write),
        .metric_wdata   (forward_end),
        .metric_rdata   (lifo_metric_rdata)
    );

    // BACKWARD BRANCH PIPELINE
    logic [31:0] backward_slots;
    logic [17:0] backward_apriori;

    always_ff @(posedge clk) begin
        backward_slots <= lifo_branch_rdata[31:0];
        backward_apriori <= lifo_branch_rdata[49:32];
    end

    logic [215:0] backward_branch;
    logic [3:0]   backward_scaled_first_3;
    logic [17:0]  backward_apriori_3;

    inner_branch u_backward_branch (
        .clk          (clk),
        .spill        (spill),
        .slots        (backward_slots),
        .apriori      (backward_apriori),
        .branch       (backward_branch),
        .scaled_first (backward_scaled_first_3),
        .apriori_out  (backward_apriori_3)
    );

    // Edge maxima and the class maxima R(k, b, f, t) for f = S0, S1
    logic [8:0]  backward_edge_4 [3][3];
    logic [8:0]  class_edge_4 [3][2][2][3];    // [k][b][f][t]
    logic [3:0]  backward_scaled_first_4;
    logic [17:0] backward_apriori_4;

    always_ff @(posedge clk) begin
        for (int f = 0; f < 3; f++) begin
            for (int t = 0; t < 3; t++) begin
                backward_edge_4[f][t] <= masked_max(backward_branch[72*f +: 72], edge_mask(t));
            end
        end
        for (int k = 0; k < 3; k++) begin
            for (int b = 0; b < 2; b++) begin
                for (int f = 0; f < 2; f++) begin
                    for (int t = 0; t < 3; t++) begin
                        class_edge_4[k][b][f][t] <= masked_max(backward_branch[72*f +: 72],
                                                               class_mask(k, b, f, t));
                    end
                end
            end
        end
        backward_scaled_first_4 <= backward_scaled_first_3;
        backward_apriori_4 <= backward_apriori_3;
    end

    function automatic logic [9:0] difference_9(input logic [8:0] first_value, input logic [8:0] second_value);
        return {first_value[8], first_value} - {second_value[8], second_value};
    endfunction

    logic [8:0]  backward_edge [3][3];
    logic [29:0] backward_difference [2];          // [f], pairs (0,1), (0,2), (1,2)
    logic [26:0] class_edge [3][2][2];             // [k][b][f], t in 9-bit fields
    logic [29:0] class_difference [3][2][2];
    logic [3:0]  backward_scaled_first;
    logic [17:0] backward_apriori_5;

    always_ff @(posedge clk) begin
        backward_edge <= backward_edge_4;
        for (int f = 0; f < 2; f++) begin
            backward_difference[f][0 +: 10] <= difference_9(backward_edge_4[f][0], backward_edge_4[f][1]);
            backward_difference[f][10 +: 10] <= difference_9(backward_edge_4[f][0], backward_edge_4[f][2]);
            backward_difference[f][20 +: 10] <= difference_9(backward_edge_4[f][1], backward_edge_4[f][2]);
        end
        for (int k = 0; k < 3; k++) begin
            for (int b = 0; b < 2; b++) begin
                for (int f = 0; f < 2; f++) begin
                    class_edge[k][b][f] <= {class_edge_4[k][b][f][2], class_edge_4[k][b][f][1],
                                            class_edge_4[k][b][f][0]};
                    class_difference[k][b][f][0 +: 10] <= difference_9(class_edge_4[k][b][f][0],
                                                                       class_edge_4[k][b][f][1]);
                    class_difference[k][b][f][10 +: 10] <= difference_9(class_edge_4[k][b][f][0],
                                                                        class_edge_4[k][b][f][2]);
                    class_difference[k][b][f][20 +: 10] <= difference_9(class_edge_4[k][b][f][1],
                                                                        class_edge_4[k][b][f][2]);
                end
            end
        end
        backward_scaled_first <= backward_scaled_first_4;
        backward_apriori_5 <= backward_apriori_4;
    end

    // BACKWARD RECURSION
    logic [11:0] beta [3];
    logic [11:0] beta_next [3];
    logic [35:0] beta_flat;

    assign beta_flat = {beta[2], beta[1], beta[0]};

    always_comb begin
        for (int f = 0; f < 2; f++) begin
            beta_next[f] = masked_max3(beta_flat,
                                       {backward_edge[f][2], backward_edge[f][1], backward_edge[f][0]},
                                       backward_difference[f], 3'b111);
        end
        // S2 differs from S1 by s[0] on every branch, so it takes the same choice
        beta_next[2] = masked_max3(beta_flat,
                                   {backward_edge[2][2], backward_edge[2][1], backward_edge[2][0]},
                                   backward_difference[1], 3'b111);
    end

    logic [23:0] backward_held;

    always_ff @(posedge clk) begin
        if (backward_hold) begin
            backward_held <= memory_rdata[23:0];
        end
    end

    always_ff @(posedge clk) begin
        if (backward_init) begin
            beta[0] <= 12'd0;
            case (backward_source)
                2'd1: begin
                    beta[1] <= backward_held[11:0];
                    beta[2] <= backward_held[23:12];
                end
                2'd2: begin
                    beta[1] <= backward_last[11:0];
                    beta[2] <= backward_last[23:12];
                end
                default: begin
                    beta[1] <= 12'd0;
                    beta[2] <= 12'd0;
                end
            endcase
        end else begin
            beta <= beta_next;
        end
    end

    // Metrics at a sub-window start, kept for the metric write
    logic [11:0] beta_start [3];

    always_ff @(posedge clk) begin
        if (backward_end) begin
            beta_start <= beta_next;
        end
        metric_wdata <= {40'd0, beta_start[2] - beta_start[0], beta_start[1] - beta_start[0]};
    end

    // OUTPUT STAGE
    // N(k, b, f): best class total from state f onwards, including B'
    logic [11:0] class_total [3][2][2];
    logic [11:0] alpha_best;
    logic [17:0] output_apriori_1;

    logic [23:0] alpha_stored;

    always_ff @(posedge clk) begin
        alpha_stored <= lifo_metric_rdata;
    end

    // max(A(S1), A(S2) + s[0]) stands in for both a = 1 states
    always_ff @(posedge clk) begin
        logic [11:0] alpha_two;
        logic [11:0] compare;
        alpha_two = alpha_stored[23:12] + {8'd0, backward_scaled_first};
        compare = alpha_stored[11:0] - alpha_stored[23:12] - {8'd0, backward_scaled_first};
        if ($signed(compare) >= 0) begin
            alpha_best <= alpha_stored[11:0];
        end else begin
            alpha_best <= alpha_two;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            for (int b = 0; b < 2; b++) begin
                for (int f = 0; f < 2; f++) begin
                    class_total[k][b][f] <= masked_max3(beta_flat, class_edge[k][b][f],
                                                        class_difference[k][b][f],
                                                        target_mask(k, b, f));
                end
            end
        end
        output_apriori_1 <= backward_apriori_5;
    end

    // M(k, b) = max(N(k, b, S0), A~ + N(k, b, S1)), with A(S0) = 0
    logic [11:0] bit_metric [3][2];
    logic [17:0] output_apriori_2;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            for (int b = 0; b < 2; b++) begin
                logic [11:0] with_alpha;
                logic [11:0] compare;
                with_alpha = alpha_best + class_total[k][b][1];
                compare = class_total[k][b][0] - class_total[k][b][1] - alpha_best;
                if ($signed(compare) >= 0) begin
                    bit_metric[k][b] <= class_total[k][b][0];
                end else begin
                    bit_metric[k][b] <= with_alpha;
                end
            end
        end
        output_apriori_2 <= output_apriori_1;
    end

    logic [17:0] extrinsic;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            logic [11:0] apriori_wide;
            apriori_wide = {{6{output_apriori_2[6*k + 5]}}, output_apriori_2[6*k +: 6]};
            extrinsic[6*k +: 6] <= saturate(bit_metric[k][0] - bit_metric[k][1] - apriori_wide);
        end
    end

    // EXTRINSIC WRITER ARRAY
    // A window that starts inside an interleaver sub-window fills two of them
    // while a third is written back, so it needs a third buffer.
    logic [5:0] writer_array [WRITER_BUFFERS][9][10];

    always_ff @(posedge clk) begin
        if (writer_write) begin
            for (int k = 0; k < 3; k++) begin
                writer_array[writer_write_buffer][word_of(writer_group, k)][lane_of(writer_lane)] <= extrinsic[6*k +: 6];
            end
        end
    end

    // Words leave in lane order, wired through the lane map ahead of the word
    // select. Word numbers 9 to 15 never occur. They read word 0, so that the
    // select spans every 4-bit number and no read falls past the end.
    logic [59:0] writer_lanes [WRITER_BUFFERS][16];

    always_comb begin
        for (int buffer = 0; buffer < WRITER_BUFFERS; buffer++) begin
            for (int j = 0; j < 16; j++) begin
                logic [3:0] word;
                word = (j < 9) ? 4'(j) : 4'd0;
                for (int l = 0; l < 10; l++) begin
                    writer_lanes[buffer][j][6*l +: 6] = writer_array[buffer][word][LANE_MAP[word][l]];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (writer_read) begin
            extrinsic_wdata <= {4'd0, writer_lanes[writer_read_buffer][writer_read_word]};
        end
    end

endmodule
