// Datapath of one outer SISO window, stepped by the sequencer in outer_siso.
module outer_window #(
    parameter logic [31:0] CRC_START_WEIGHT = 32'h0000_0001,
    parameter logic [31:0] CRC_PRESET = 32'h0000_0000
) (
    input  logic        clk,

    // A-PRIORI VALUES
    input  logic [63:0] apriori_rdata,
    input  logic [2:0]  apriori_lane,

    // FORWARD RECURSION
    input  logic        forward_init,
    input  logic [35:0] forward_start,
    output logic [35:0] forward_end,

    // LIFO
    input  logic [4:0]  lifo_branch_address,
    input  logic        lifo_branch_write,
    input  logic [4:0]  lifo_metric_address,
    input  logic        lifo_metric_write,

    // BACKWARD RECURSION
    input  logic [63:0] memory_rdata,
    input  logic        backward_init,
    input  logic [1:0]  backward_source,      // 0 zero, 1 memory word, 2 backward_last
    input  logic [35:0] backward_last,
    input  logic        backward_end,
    output logic [63:0] metric_wdata,

    // EXTRINSIC OUTPUT
    input  logic [2:0]  extrinsic_lane,
    input  logic        extrinsic_load,
    output logic [63:0] extrinsic_wdata,

    // DECISIONS
    input  logic        decision_clear,
    input  logic        decision_shift,
    input  logic        decision_write,
    input  logic [6:0]  decision_index,
    input  logic        decision_load,
    output logic [63:0] decision_wdata,
    input  logic        crc_clear,
    input  logic        crc_enable,
    input  logic        crc_first,
    input  logic        crc_mask,
    output logic [31:0] syndrome
);

    // Branch metric of a branch with coded bits (c0, c1): the a-priori value
    // of each bit that is 0. Options are indexed {c0, c1}.
    function automatic logic [7:0] branch_metric(input logic [31:0] options, input int c0, input int c1);
        return options[8*(2*c0 + c1) +: 8];
    endfunction

    function automatic logic [11:0] extend_8(input logic [7:0] value);
        return {{4{value[7]}}, value};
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

    // Largest of four wrapping 12-bit metrics, by the signs of all six
    // differences; ties go to the lower index.
    function automatic logic [11:0] max4(input logic [47:0] values);
        logic [11:0] compare;
        logic        ahead [4][4];
        logic        wins;
        logic [11:0] result;
        for (int i = 0; i < 4; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                compare = values[12*i +: 12] - values[12*j +: 12];
                ahead[i][j] = $signed(compare) >= 0;
                ahead[j][i] = $signed(compare) < 0;
            end
        end
        result = 12'd0;
        for (int i = 0; i < 4; i++) begin
            wins = 1'b1;
            for (int j = 0; j < 4; j++) begin
                if (j != i) begin
                    wins = wins && ahead[i][j];
                end
            end
            result = result | ({12{wins}} & values[12*i +: 12]);
        end
        return result;
    endfunction

    // FORWARD INPUT STAGE
    // Step t takes lanes 2 (t mod 5) and 2 (t mod 5) + 1 of its word.
    logic [11:0] forward_apriori;
    logic [95:0] apriori_padded;

    assign apriori_padded = {32'd0, apriori_rdata};

    always_ff @(posedge clk) begin
        forward_apriori <= apriori_padded[12*apriori_lane +: 12];
    end

    // BRANCH OPTIONS
    // {c0, c1} = 00: L0 + L1, 01: L0, 10: L1, 11: 0, then the four differences
    // the recursions compare with: L0 + L1, L0 - L1 and their negations.
    function automatic logic [63:0] options(input logic [11:0] apriori);
        logic [7:0] first_value;
        logic [7:0] second_value;
        logic [7:0] sum;
        logic [7:0] difference;
        first_value = {{2{apriori[5]}}, apriori[5:0]};
        second_value = {{2{apriori[11]}}, apriori[11:6]};
        sum = first_value + second_value;
        difference = first_value - second_value;
        return {8'd0 - difference, 8'd0 - sum, difference, sum,
                8'd0, second_value, first_value, sum};
    endfunction

    logic [63:0] forward_options;

    always_ff @(posedge clk) begin
        forward_options <= options(forward_apriori);
    end

    // FORWARD RECURSION
    // Into state s' = 2u + u[t-1] come s = 2 s'[0] and s = 2 s'[0] + 1.
    logic [11:0] alpha [4];
    logic [11:0] alpha_next [4];

    always_comb begin
        for (int target = 0; target < 4; target++) begin
            int          input_bit;
            int          previous;
            logic [7:0]  upper;
            logic [7:0]  lower;
            logic [7:0]  difference;
            logic [11:0] compare;
            input_bit = target / 2;
            previous = target % 2;
            upper = branch_metric(forward_options[31:0], input_bit, input_bit ^ previous);
            lower = branch_metric(forward_options[31:0], 1 - input_bit, 1 - (input_bit ^ previous));
            difference = forward_options[32 + 8*(2*input_bit + previous) +: 8];
            compare = alpha[2*previous] - alpha[2*previous + 1] + extend_8(difference);
            if ($signed(compare) >= 0) begin
                alpha_next[target] = alpha[2*previous] + extend_8(upper);
            end else begin
                alpha_next[target] = alpha[2*previous + 1] + extend_8(lower);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (forward_init) begin
            alpha[0] <= 12'd0;
            alpha[1] <= forward_start[11:0];
            alpha[2] <= forward_start[23:12];
            alpha[3] <= forward_start[35:24];
        end else begin
            alpha <= alpha_next;
        end
    end

    assign forward_end = {alpha[3] - alpha[0], alpha[2] - alpha[0], alpha[1] - alpha[0]};

    // LIFO
    logic [11:0] lifo_branch_rdata;
    logic [35:0] lifo_metric_rdata;

    window_lifo #(
        .BRANCH_WIDTH (12),
        .METRIC_WIDTH (36)
    ) u_lifo (
        .clk            (clk),
        .branch_address (lifo_branch_address),
        .branch_write   (lifo_branch_write),
        .branch_wdata   (forward_apriori),
        .branch_rdata   (lifo_branch_rdata),
        .metric_address (lifo_metric_address),
        .metric_write   (lifo_metric_write),
        .metric_wdata   (forward_end),
        .metric_rdata   (lifo_metric_rdata)
    );

    // BACKWARD INPUT STAGES
    logic [11:0] backward_apriori_0;
    logic [11:0] backward_apriori;
    logic [63:0] backward_options;
    logic [35:0] alpha_stored;

    always_ff @(posedge clk) begin
        backward_apriori_0 <= lifo_branch_rdata;
        backward_apriori <= backward_apriori_0;
        backward_options <= options(backward_apriori_0);
        alpha_stored <= lifo_metric_rdata;
    end

    // BACKWARD RECURSION
    // From s, input u leads to 2u + s[1].
    logic [11:0] beta [4];
    logic [11:0] beta_next [4];

    always_comb begin
        for (int state = 0; state < 4; state++) begin
            int          high;
            int          low;
            logic [7:0]  zero_input;
            logic [7:0]  one_input;
            logic [7:0]  difference;
            logic [11:0] compare;
            high = state / 2;
            low = state % 2;
            zero_input = branch_metric(backward_options[31:0], low, high ^ low);
            one_input = branch_metric(backward_options[31:0], 1 - low, 1 - (high ^ low));
            // g(s, 0) - g(s, 1) is L0 + L1, -(L0 + L1), L0 - L1, -(L0 - L1) for s = 0 to 3
            difference = backward_options[32 + 8*(2*(low) + high) +: 8];
            compare = beta[high] - beta[2 + high] + extend_8(difference);
            if ($signed(compare) >= 0) begin
                beta_next[state] = beta[high] + extend_8(zero_input);
            end else begin
                beta_next[state] = beta[2 + high] + extend_8(one_input);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (backward_init) begin
            beta[0] <= 12'd0;
            case (backward_source)
                2'd1: begin
                    beta[1] <= memory_rdata[11:0];
                    beta[2] <= memory_rdata[23:12];
                    beta[3] <= memory_rdata[35:24];
                end
                2'd2: begin
                    beta[1] <= backward_last[11:0];
                    beta[2] <= backward_last[23:12];
                    beta[3] <= backward_last[35:24];
                end
                default: begin
                    beta[1] <= 12'd0;
                    beta[2] <= 12'd0;
                    beta[3] <= 12'd0;
                end
            endcase
        end else begin
            beta <= beta_next;
        end
    end

    logic [11:0] beta_start [4];
    logic        memory_spare_unused;

    assign memory_spare_unused = ^memory_rdata[63:36];

    always_ff @(posedge clk) begin
        if (backward_end) begin
            beta_start <= beta_next;
        end
        metric_wdata <= {28'd0, beta_start[3] - beta_start[0], beta_start[2] - beta_start[0],
                         beta_start[1] - beta_start[0]};
    end

    // OUTPUT STAGE
    // Branch totals A(s) + g(s, u) + B'(s'), indexed 2 s' + e with s = 2 s'[0] + e
    logic [11:0] total [8];
    logic [11:0] output_apriori_1;

    always_ff @(posedge clk) begin
        for (int target = 0; target < 4; target++) begin
            for (int e = 0; e < 2; e++) begin
                int          state;
                int          input_bit;
                logic [11:0] alpha_value;
                logic [7:0]  metric;
                state = 2*(target % 2) + e;
                input_bit = target / 2;
                alpha_value = (state == 0) ? 12'd0 : alpha_stored[12*(state - 1) +: 12];
                metric = branch_metric(backward_options[31:0], input_bit ^ e, input_bit ^ (target % 2) ^ e);
                total[2*target + e] <= alpha_value + extend_8(metric) + beta[target];
            end
        end
        output_apriori_1 <= backward_apriori;
    end

    // Class maxima, [0] c0 = 0, [1] c0 = 1, [2] c1 = 0, [3] c1 = 1, [4] u = 0, [5] u = 1
    logic [11:0] class_metric [6];
    logic [11:0] output_apriori_2;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            logic [47:0] first_class;
            logic [47:0] second_class;
            logic [47:0] input_class;
            int          member_c0;
            int          member_c1;
            int          member_u;
            member_c0 = 0;
            member_c1 = 0;
            member_u = 0;
            for (int branch_index = 0; branch_index < 8; branch_index++) begin
                int target;
                int e;
                target = branch_index / 2;
                e = branch_index % 2;
                if (((target / 2) ^ e) == b) begin
                    first_class[12*member_c0 +: 12] = total[branch_index];
                    member_c0 = member_c0 + 1;
                end
                if (((target / 2) ^ (target % 2) ^ e) == b) begin
                    second_class[12*member_c1 +: 12] = total[branch_index];
                    member_c1 = member_c1 + 1;
                end
                if ((target / 2) == b) begin
                    input_class[12*member_u +: 12] = total[branch_index];
                    member_u = member_u + 1;
                end
            end
            class_metric[b] <= max4(first_class);
            class_metric[2 + b] <= max4(second_class);
            class_metric[4 + b] <= max4(input_class);
        end
        output_apriori_2 <= output_apriori_1;
    end

    logic [11:0] extrinsic;
    logic        decision;

    always_ff @(posedge clk) begin
        logic [11:0] first_apriori;
        logic [11:0] second_apriori;
        logic [11:0] input_difference;
        first_apriori = {{6{output_apriori_2[5]}}, output_apriori_2[5:0]};
        second_apriori = {{6{output_apriori_2[11]}}, output_apriori_2[11:6]};
        extrinsic[5:0] <= saturate(class_metric[0] - class_metric[1] - first_apriori);
        extrinsic[11:6] <= saturate(class_metric[2] - class_metric[3] - second_apriori);
        input_difference = class_metric[5] - class_metric[4];
        decision <= !input_difference[11] && (input_difference != 12'd0);
    end

    // EXTRINSIC WORD
    logic [59:0] extrinsic_collect;

    // Each lane is written under its own compare, not at a variable offset. A
    // netlist writer turns a variable offset into a select with a negative
    // base, which one simulator reads as zero for every lane but the first.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 5; lane++) begin
            if (extrinsic_lane == 3'(lane)) begin
                extrinsic_collect[12*lane +: 12] <= extrinsic;
            end
        end
        if (extrinsic_load) begin
            extrinsic_wdata <= {4'd0, extrinsic_collect};
        end
    end

    // DECISION WORDS
    logic [127:0] decision_collect;

    always_ff @(posedge clk) begin
        logic [127:0] shifted;
        if (decision_load) begin
            decision_wdata <= decision_collect[63:0];
        end
        if (decision_clear) begin
            decision_collect <= 128'd0;
        end else begin
            shifted = decision_shift ? {64'd0, decision_collect[127:64]} : decision_collect;
            if (decision_write) begin
                shifted[decision_index] = decision;
            end
            decision_collect <= shifted;
        end
    end

    crc_syndrome #(
        .START_WEIGHT (CRC_START_WEIGHT),
        .PRESET       (CRC_PRESET)
    ) u_crc_syndrome (
        .clk              (clk),
        .clear            (crc_clear),
        .enable           (crc_enable),
        .sub_window_first (crc_first),
        .decided          (decision && !crc_mask),
        .syndrome         (syndrome)
    );

endmodule
