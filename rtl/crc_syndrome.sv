// CRC-32 syndrome share of one outer window, built from its decisions in decode order.
module crc_syndrome #(
    parameter logic [31:0] START_WEIGHT = 32'h0000_0001,   // x^(2549 - first decided bit) mod P
    parameter logic [31:0] PRESET       = 32'h0000_0000    // share of the all-ones preset
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        enable,
    input  logic        sub_window_first,
    input  logic        decided,
    output logic [31:0] syndrome
);

    localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

    // Bit t of the codeword weighs x^(2549 - t) mod P. Within a sub-window the
    // bits arrive in falling t, so the weight is multiplied by x each step. The
    // start weight of the next sub-window is x^-30 times this one's, which the
    // start register reaches by dividing by x once per step.
    function automatic logic [31:0] times_x(input logic [31:0] value);
        return {value[30:0], 1'b0} ^ (value[31] ? POLYNOMIAL : 32'd0);
    endfunction

    function automatic logic [31:0] over_x(input logic [31:0] value);
        return value[0] ? ({1'b1, value[31:1]} ^ {1'b0, POLYNOMIAL[31:1]}) : {1'b0, value[31:1]};
    endfunction

    logic [31:0] start_weight;
    logic [31:0] weight;
    logic [31:0] current;

    assign current = sub_window_first ? start_weight : weight;

    always_ff @(posedge clk) begin
        if (clear) begin
            start_weight <= START_WEIGHT;
            syndrome <= PRESET;
        end else if (enable) begin
            start_weight <= over_x(start_weight);
            weight <= times_x(current);
            if (decided) begin
                syndrome <= syndrome ^ current;
            end
        end
    end

endmodule
