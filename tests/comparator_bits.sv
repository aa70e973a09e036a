// $signed(compare) < 0 in max4 of outer_window, with bit BIT stuck at 0
module sign_below_zero #(
    parameter int BIT = 3
) (
    input  logic [11:0] value,
    output logic        same
);

    logic [11:0] changed;

    assign changed = value & ~(12'd1 << BIT);
    assign same = (($signed(value) < 0) == ($signed(changed) < 0));

endmodule

// $signed(compare) >= 0 in the forward recursion of outer_window, with bit BIT inverted
module sign_at_least_zero #(
    parameter int BIT = 6
) (
    input  logic [11:0] value,
    output logic        same
);

    logic [11:0] changed;

    assign changed = value ^ (12'd1 << BIT);
    assign same = (($signed(value) >= 0) == ($signed(changed) >= 0));

endmodule

// $signed(compare_12) >= 0 in the forward recursion of inner_window, with bit BIT inverted
module inner_at_least_zero #(
    parameter int BIT = 0
) (
    input  logic [11:0] value,
    output logic        same
);

    logic [11:0] changed;

    assign changed = value ^ (12'd1 << BIT);
    assign same = (($signed(value) >= 0) == ($signed(changed) >= 0));

endmodule

// Lower bound that the netlist reader adds to a writer array index of
// inner_window, with bit 4 of the index stuck at 0
module index_at_least #(
    parameter logic [4:0] BOUND = 5'b10000
) (
    input  logic [4:0] value,
    output logic       same
);

    logic [4:0] changed;

    assign changed = value & 5'b01111;
    assign same = (($signed(value) >= $signed(BOUND)) == ($signed(changed) >= $signed(BOUND)));

endmodule

// $signed(compare) >= 0 in max4 of outer_window (the class metric), with bit
// BIT of compare inverted at the comparator's input
module max4_at_least_zero #(
    parameter int BIT = 4
) (
    input  logic [11:0] value,
    output logic        same
);

    logic [11:0] changed;

    assign changed = value ^ (12'd1 << BIT);
    assign same = (($signed(value) >= 0) == ($signed(changed) >= 0));

endmodule

// compare = a - b in max4 of outer_window (the class metric), with bit BIT
// of the difference stuck at 0. The difference has two readers in max4,
// ahead[i][j] (>= 0) and ahead[j][i] (< 0), and both are compared.
module max4_difference_stuck #(
    parameter int BIT = 3
) (
    input  logic [11:0] a,
    input  logic [11:0] b,
    output logic        same
);

    logic [11:0] compare;
    logic [11:0] changed;

    assign compare = a - b;
    assign changed = compare & ~(12'd1 << BIT);
    assign same = (($signed(compare) >= 0) == ($signed(changed) >= 0)) &&
                  (($signed(compare) < 0) == ($signed(changed) < 0));

endmodule
