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

    // Addresses 30 and 31 never occur. The read side spans all 32 addresses,
    // with entry 0 behind the last two, so that no read falls past the end.
    logic [BRANCH_WIDTH-1:0] branch_view [32];
    logic [METRIC_WIDTH-1:0] metric_view [32];

    for (genvar entry = 0; entry < 32; entry++) begin : g_view
        assign branch_view[entry] = branch_entry[(entry < 30) ? entry : 0];
        assign metric_view[entry] = metric_entry[(entry < 30) ? entry : 0];
    end

    assign branch_rdata = branch_view[branch_address];
    assign metric_rdata = metric_view[metric_address];

endmodule
