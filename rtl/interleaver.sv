// Extrinsic exchange memories: two banks per direction, each behind its own clock gate.
module interleaver #(
    parameter int WINDOWS = 2
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // INNER SISO: WRITES INNER TO OUTER, READS OUTER TO INNER
    input  logic [WINDOWS-1:0]    inner_extrinsic_en,
    input  logic [WINDOWS*9-1:0]  inner_extrinsic_addr,
    input  logic [WINDOWS*64-1:0] inner_extrinsic_wdata,
    input  logic [WINDOWS-1:0]    inner_apriori_en,
    input  logic [WINDOWS*9-1:0]  inner_apriori_addr,
    output logic [WINDOWS*64-1:0] inner_apriori_rdata,

    // OUTER SISO: READS INNER TO OUTER, WRITES OUTER TO INNER
    input  logic [WINDOWS-1:0]    outer_apriori_en,
    input  logic [WINDOWS*9-1:0]  outer_apriori_addr,
    output logic [WINDOWS*64-1:0] outer_apriori_rdata,
    input  logic [WINDOWS-1:0]    outer_extrinsic_en,
    input  logic [WINDOWS*9-1:0]  outer_extrinsic_addr,
    input  logic [WINDOWS*64-1:0] outer_extrinsic_wdata
);

    if (WINDOWS < 1 || WINDOWS > 3) begin : g_windows_check
        $fatal(1, "interleaver supports WINDOWS = 1, 2 and 3");
    end

    // Word a of a direction sits in bank a >= 252, at macro word a - 252 * bank.
    function automatic logic bank_of(input logic [8:0] address);
        return (address >= 9'd252);
    endfunction

    function automatic logic [7:0] macro_word(input logic [8:0] address);
        return 8'((address >= 9'd252) ? (address - 9'd252) : address);
    endfunction

    // Direction d = 0 is inner to outer, d = 1 outer to inner. In each direction
    // one SISO writes and the other reads, never both in one half-iteration.
    logic [WINDOWS-1:0]    write_en [2];
    logic [WINDOWS*9-1:0]  write_addr [2];
    logic [WINDOWS*64-1:0] write_data [2];
    logic [WINDOWS-1:0]    read_en [2];
    logic [WINDOWS*9-1:0]  read_addr [2];
    logic [WINDOWS*64-1:0] read_data [2];

    assign write_en[0] = inner_extrinsic_en;
    assign write_addr[0] = inner_extrinsic_addr;
    assign write_data[0] = inner_extrinsic_wdata;
    assign read_en[0] = outer_apriori_en;
    assign read_addr[0] = outer_apriori_addr;
    assign outer_apriori_rdata = read_data[0];

    assign write_en[1] = outer_extrinsic_en;
    assign write_addr[1] = outer_extrinsic_addr;
    assign write_data[1] = outer_extrinsic_wdata;
    assign read_en[1] = inner_apriori_en;
    assign read_addr[1] = inner_apriori_addr;
    assign inner_apriori_rdata = read_data[1];

    for (genvar d = 0; d < 2; d++) begin : g_direction
        logic [63:0] bank_rdata [2];

        for (genvar b = 0; b < 2; b++) begin : g_bank
            logic       bank_clk;
            logic       request;
            logic       request_we;
            logic [7:0] request_addr;
            logic [63:0] request_wdata;
            logic [2:0] request_history;
            logic [WINDOWS-1:0] writer_hit;
            logic [WINDOWS-1:0] reader_hit;
            logic [2*WINDOWS-1:0] hits;

            always_comb begin
                request_we = 1'b0;
                request_addr = 8'd0;
                request_wdata = 64'd0;
                for (int w = 0; w < WINDOWS; w++) begin
                    writer_hit[w] = write_en[d][w] && (bank_of(write_addr[d][9*w +: 9]) == b[0]);
                    reader_hit[w] = read_en[d][w] && (bank_of(read_addr[d][9*w +: 9]) == b[0]);
                    if (writer_hit[w]) begin
                        request_we = 1'b1;
                        request_addr = macro_word(write_addr[d][9*w +: 9]);
                        request_wdata = write_data[d][64*w +: 64];
                    end
                    if (reader_hit[w]) begin
                        request_addr = macro_word(read_addr[d][9*w +: 9]);
                    end
                end
                hits = {writer_hit, reader_hit};
                request = (hits != '0);
            end

            // The gate stays open for the request, macro and capture edges.
            // It is open through reset and three edges after, so that reset
            // flushes the wrapper's request and capture registers, which it
            // does not set.
            always_ff @(posedge clk) begin
                if (rst) begin
                    request_history <= 3'b111;
                end else begin
                    request_history <= {request_history[1:0], request};
                end
            end

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (request || (request_history != 3'd0)),
                .test_enable (scan_en),
                .gclk        (bank_clk)
            );

            sram_256x64 u_sram (
                .clk         (bank_clk),
                .test_enable (scan_en),
                .req_en      (request),
                .req_we      (request_we),
                .req_addr    (request_addr),
                .req_wdata   (request_wdata),
                .rdata       (bank_rdata[b])
            );

            // Quiet until reset has acted, as rst is unknown before it
            one_access : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                (hits & (hits - 1'b1)) == '0)
                else $error("interleaver bank %0d of direction %0d has two requests in one cycle", b, d);
        end

        // Read words return three cycles after the request and stay until that
        // window's next read.
        for (genvar w = 0; w < WINDOWS; w++) begin : g_return
            logic [1:0] pending;
            logic [1:0] pending_bank;
            logic       select;
            logic [63:0] kept_word;

            always_ff @(posedge clk) begin
                if (rst) begin
                    pending <= 2'd0;
                    pending_bank <= 2'd0;
                    select <= 1'b0;
                end else begin
                    pending <= {pending[0], read_en[d][w]};
                    pending_bank <= {pending_bank[0], bank_of(read_addr[d][9*w +: 9])};
                    if (pending[1]) begin
                        select <= pending_bank[1];
                    end
                end
            end

            assign read_data[d][64*w +: 64] = (WINDOWS == 3) ? kept_word : bank_rdata[select];

            // At three windows another window's read can replace the bank's
            // word while this window still takes lanes from it, so each window
            // keeps its own copy from the cycle the word arrives.
            if (WINDOWS == 3) begin : g_keep
                logic        arrived;
                logic [63:0] kept;

                always_ff @(posedge clk) begin
                    if (rst) begin
                        arrived <= 1'b0;
                    end else begin
                        arrived <= pending[1];
                    end
                    if (arrived) begin
                        kept <= bank_rdata[select];
                    end
                end

                assign kept_word = arrived ? bank_rdata[select] : kept;
            end else begin : g_bank_word
                assign kept_word = '0;
            end
        end
    end

endmodule
