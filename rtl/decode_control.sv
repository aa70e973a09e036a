// Decode sequencing: codeword start, half-iterations, early stop and the window-boundary metrics.
module decode_control #(
    parameter int WINDOWS = 2,
    parameter int SEAMS   = (WINDOWS == 3) ? 2 : 1
) (
    input  logic                  clk,
    input  logic                  rst,

    // CHANNEL BUFFERS
    input  logic                  full_valid,
    input  logic [2:0]            full_spill,
    input  logic [3:0]            full_limit,
    input  logic                  full_fixed,
    output logic                  dec_start,
    output logic                  dec_done,
    output logic                  dec_crc_pass,
    output logic [3:0]            dec_iterations,

    // INNER SISO
    output logic                  inner_start,
    output logic [24*SEAMS-1:0]   inner_forward_boundary,
    output logic [24*SEAMS-1:0]   inner_backward_boundary,
    input  logic                  inner_done,
    input  logic [SEAMS-1:0]      inner_forward_capture,
    input  logic [24*SEAMS-1:0]   inner_forward_end,
    input  logic [SEAMS-1:0]      inner_backward_capture,
    input  logic [24*SEAMS-1:0]   inner_backward_end,

    // OUTER SISO
    output logic                  outer_start,
    output logic [36*SEAMS-1:0]   outer_forward_boundary,
    output logic [36*SEAMS-1:0]   outer_backward_boundary,
    input  logic                  outer_done,
    input  logic                  outer_syndrome_zero,
    input  logic [SEAMS-1:0]      outer_forward_capture,
    input  logic [36*SEAMS-1:0]   outer_forward_end,
    input  logic [SEAMS-1:0]      outer_backward_capture,
    input  logic [36*SEAMS-1:0]   outer_backward_end,

    // SHARED SETTINGS
    output logic                  first,
    output logic [2:0]            spill,

    // WINDOW PORTS: ONE SISO AT A TIME
    input  logic [WINDOWS-1:0]    inner_win_en,
    input  logic [WINDOWS-1:0]    inner_win_we,
    input  logic [WINDOWS*(WINDOWS == 2 ? 9 : 10)-1:0] inner_win_addr,
    input  logic [WINDOWS*64-1:0] inner_win_wdata,
    input  logic [WINDOWS-1:0]    outer_win_en,
    input  logic [WINDOWS-1:0]    outer_win_we,
    input  logic [WINDOWS*(WINDOWS == 2 ? 9 : 10)-1:0] outer_win_addr,
    input  logic [WINDOWS*64-1:0] outer_win_wdata,
    output logic [WINDOWS-1:0]    win_en,
    output logic [WINDOWS-1:0]    win_we,
    output logic [WINDOWS*(WINDOWS == 2 ? 9 : 10)-1:0] win_addr,
    output logic [WINDOWS*64-1:0] win_wdata
);

    // Window port addresses take a tenth bit where a window reaches all four macros
    // of a buffer (one window, or three that share them).
    localparam int ADDRESS_BITS = (WINDOWS == 2) ? 9 : 10;

    // STATE
    typedef enum logic [2:0] {
        IDLE,
        LAUNCH,
        INNER,
        OUTER,
        FINISH
    } state_t;

    state_t     state;
    logic [3:0] limit;
    logic       fixed;           // decode exactly the limit, no early stop
    logic [3:0] iteration;
    logic       stop;            // CRC pass or iteration limit

    assign stop = (outer_syndrome_zero && !fixed) || (iteration == limit);

    // Valid in the dec_done cycle. The count restarts with the next decode.
    assign dec_iterations = iteration;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            dec_start <= 1'b0;
            dec_done <= 1'b0;
            dec_crc_pass <= 1'b0;
            inner_start <= 1'b0;
            outer_start <= 1'b0;
            first <= 1'b1;
            spill <= 3'd0;
            limit <= 4'd8;
            fixed <= 1'b0;
            iteration <= 4'd1;
        end else begin
            dec_start <= 1'b0;
            dec_done <= 1'b0;
            inner_start <= 1'b0;
            outer_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (full_valid) begin
                        dec_start <= 1'b1;
                        spill <= full_spill;
                        limit <= full_limit;
                        fixed <= full_fixed;
                        state <= LAUNCH;
                    end
                end
                LAUNCH: begin
                    inner_start <= 1'b1;
                    state <= INNER;
                end
                INNER: begin
                    if (inner_done) begin
                        outer_start <= 1'b1;
                        state <= OUTER;
                    end
                end
                OUTER: begin
                    if (outer_done) begin
                        if (stop) begin
                            dec_crc_pass <= outer_syndrome_zero;
                            state <= FINISH;
                        end else begin
                            inner_start <= 1'b1;
                            state <= INNER;
                        end
                    end
                end
                FINISH: begin
                    // The last decision word is requested in the cycle after
                    // outer_done, so the buffer is released one cycle later.
                    dec_done <= 1'b1;
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // The count stays out of the state case. A register set in two
            // arms of a case gets an x default in the equivalence reference.
            if ((state == IDLE) && full_valid) begin
                iteration <= 4'd1;
                first <= 1'b1;
            end
            if ((state == OUTER) && outer_done && !stop) begin
                iteration <= iteration + 4'd1;
                first <= 1'b0;
            end
        end
    end

    // WINDOW-BOUNDARY METRICS
    // Forward metrics cross from window 0 to window 1 at the end of a
    // half-iteration and are used at the start of the next one. Backward
    // metrics cross from window 1, early in a half-iteration, to window 0 at
    // its end, so they are held until the next start of that SISO.
    logic [23:0] inner_forward_stored;
    logic [23:0] inner_backward_stored;
    logic [23:0] inner_backward_used;
    logic [35:0] outer_forward_stored;
    logic [35:0] outer_backward_stored;
    logic [35:0] outer_backward_used;

    always_ff @(posedge clk) begin
        if (inner_forward_capture[0]) begin
            inner_forward_stored <= inner_forward_end[23:0];
        end
        if (inner_backward_capture[0]) begin
            inner_backward_stored <= inner_backward_end[23:0];
        end
        if (inner_start) begin
            inner_backward_used <= inner_backward_stored;
        end
        if (outer_forward_capture[0]) begin
            outer_forward_stored <= outer_forward_end[35:0];
        end
        if (outer_backward_capture[0]) begin
            outer_backward_stored <= outer_backward_end[35:0];
        end
        if (outer_start) begin
            outer_backward_used <= outer_backward_stored;
        end
    end

    assign inner_forward_boundary[23:0] = first ? 24'd0 : inner_forward_stored;
    assign inner_backward_boundary[23:0] = first ? 24'd0 : inner_backward_used;
    assign outer_forward_boundary[35:0] = first ? 36'd0 : outer_forward_stored;
    assign outer_backward_boundary[35:0] = first ? 36'd0 : outer_backward_used;

    // Second seam, between windows 1 and 2
    if (SEAMS > 1) begin : g_second_seam
        logic [23:0] inner_forward_second;
        logic [23:0] inner_backward_second;
        logic [23:0] inner_backward_second_used;
        logic [35:0] outer_forward_second;
        logic [35:0] outer_backward_second;
        logic [35:0] outer_backward_second_used;

        always_ff @(posedge clk) begin
            if (inner_forward_capture[1]) begin
                inner_forward_second <= inner_forward_end[47:24];
            end
            if (inner_backward_capture[1]) begin
                inner_backward_second <= inner_backward_end[47:24];
            end
            if (inner_start) begin
                inner_backward_second_used <= inner_backward_second;
            end
            if (outer_forward_capture[1]) begin
                outer_forward_second <= outer_forward_end[71:36];
            end
            if (outer_backward_capture[1]) begin
                outer_backward_second <= outer_backward_end[71:36];
            end
            if (outer_start) begin
                outer_backward_second_used <= outer_backward_second;
            end
        end

        assign inner_forward_boundary[47:24] = first ? 24'd0 : inner_forward_second;
        assign inner_backward_boundary[47:24] = first ? 24'd0 : inner_backward_second_used;
        assign outer_forward_boundary[71:36] = first ? 36'd0 : outer_forward_second;
        assign outer_backward_boundary[71:36] = first ? 36'd0 : outer_backward_second_used;
    end

    // WINDOW PORT SELECTION
    always_comb begin
        for (int w = 0; w < WINDOWS; w++) begin
            win_en[w] = inner_win_en[w] || outer_win_en[w];
            win_we[w] = inner_win_en[w] ? inner_win_we[w] : outer_win_we[w];
            win_addr[ADDRESS_BITS*w +: ADDRESS_BITS] = inner_win_en[w] ? inner_win_addr[ADDRESS_BITS*w +: ADDRESS_BITS]
                                                                        : outer_win_addr[ADDRESS_BITS*w +: ADDRESS_BITS];
            win_wdata[64*w +: 64] = inner_win_en[w] ? inner_win_wdata[64*w +: 64] : outer_win_wdata[64*w +: 64];
        end
    end

    // Quiet until reset has acted, as rst is unknown before it
    only_one_siso : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (inner_win_en & outer_win_en) == '0)
        else $error("both SISOs drive a window port in one cycle");

endmodule
