// Thirty-entry LIFO of branch inputs and forward metrics, read and rewritten at one address per cycle.
module window_lifo #(
    parameter int BRANCH_WIDTH = 50,
    parameter int METRIC_WIDTH = 24
) (
    input  logic                    clk,
    input  logic [4:0]              branch_address,
    input  logic                    branch_write,
    input  logic [BRANCH_WIDTH-1:0] branch_wdata,
    output logic [BRANCH_WIDTH-1:0] branch_rdata,
    input  logic [4:0]              metric_address,
    input  logic                    metric_write,
    input  logic [METRIC_WIDTH-1:0] metric_wdata,
    output logic [METRIC_WIDTH-1:0] metric_rdata
);

    // The two fields of an entry are written a fixed number of cycles apart, so
    // each field has its own address. A read returns the entry before the write
    // of the same cycle lands.
    logic [BRANCH_WIDTH-1:0] branch_entry [30];
    logic [METRIC_WIDTH-1:0] metric_entry [30];

    always_ff @(posedge clk) begin
        if (branch_write) begin
            branch_entry[branch_address] <= branch_wdata;
        end
        if (metric_write) begin
            metric_entry[metric_address] <= metric_wdata;
        end
    end

    // Addresses 30 and 31 never occur; they read entry 0 so that every read is defined.
    assign branch_rdata = branch_entry[(branch_address < 5'd30) ? branch_address : 5'd0];
    assign metric_rdata = metric_entry[(metric_address < 5'd30) ? metric_address : 5'd0];

endmodule
