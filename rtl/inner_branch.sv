// Three-stage inner branch metric pipeline from slot values and a-priori values.
module inner_branch (
    input  logic         clk,
    input  logic [2:0]   spill,
    input  logic [31:0]  slots,          // slot k in bits 4k+3:4k
    input  logic [17:0]  apriori,        // bit k in bits 6k+5:6k
    output logic [215:0] branch,         // g(f, m) in bits 9(8f+m)+8 : 9(8f+m)
    output logic [3:0]   scaled_first,   // s[0]
    output logic [17:0]  apriori_out
);

    function automatic logic [7:0] sign_extend_8(input logic [5:0] value);
        return {{2{value[5]}}, value};
    endfunction

    // STAGE 1: SPILL SCALING
    logic [3:0]  scaled [8];
    logic [31:0] slots_1;
    logic [17:0] apriori_1;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            scaled[k] <= 4'(({4'b0, spill} * {3'b0, slots[4*k +: 4]}) >> 3);
        end
        slots_1 <= slots;
        apriori_1 <= apriori;
    end

    // STAGE 2: CHANNEL PART AND A-PRIORI SUMS
    logic [5:0]  channel_part [2][8];    // [sp][m]
    logic [7:0]  apriori_sum [8];        // [x0 x1 x2]
    logic [3:0]  scaled_first_2;
    logic [17:0] apriori_2;

    always_ff @(posedge clk) begin
        for (int m = 0; m < 8; m++) begin
            logic [5:0] next_slot;
            next_slot = (m == 7) ? 6'd0 : {2'b0, scaled[(m + 1) % 8]};
            channel_part[0][m] <= {2'b0, slots_1[4*m +: 4]} + next_slot;
            channel_part[1][m] <= {2'b0, slots_1[4*m +: 4]} + next_slot + {2'b0, scaled[0]};
        end
        for (int x = 0; x < 8; x++) begin
            logic [7:0] term [3];
            for (int k = 0; k < 3; k++) begin
                term[k] = x[2 - k] ? 8'd0 : sign_extend_8(apriori_1[6*k +: 6]);
            end
            apriori_sum[x] <= term[0] + term[1] + term[2];
        end
        scaled_first_2 <= scaled[0];
        apriori_2 <= apriori_1;
    end

    // STAGE 3: BRANCH METRICS
    always_ff @(posedge clk) begin
        for (int f = 0; f < 3; f++) begin
            for (int m = 0; m < 8; m++) begin
                logic [2:0] bits;
                logic       accumulator;
                accumulator = (f != 0);
                bits[2] = accumulator ^ m[2];
                bits[1] = m[2] ^ m[1];
                bits[0] = m[1] ^ m[0];
                branch[9*(8*f + m) +: 9] <= {3'b0, channel_part[(f == 2) ? 1 : 0][m]}
                                          + {apriori_sum[bits][7], apriori_sum[bits]};
            end
        end
        scaled_first <= scaled_first_2;
        apriori_out <= apriori_2;
    end

endmodule
