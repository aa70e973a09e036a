// SCPPM decoder slice: ingress, channel buffers, iterative decoder and egress.
module scppm_slice #(
    parameter int WINDOWS = 2
) (
    input  logic        clk_dec,
    input  logic        clk_scan,
    input  logic        rst,

    // WEST: INGRESS
    input  logic [31:0] in_data,
    input  logic [1:0]  in_tag,
    input  logic        in_valid,
    output logic        in_credit,
    output logic        clk_in_phase,

    // EAST: EGRESS
    output logic [31:0] out_data,
    output logic        out_last,
    output logic        out_crc_pass,
    output logic        out_valid,
    input  logic        out_ready,
    output logic        clk_out_phase,

    // SOUTH: SCAN
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    if (WINDOWS < 1 || WINDOWS > 3) begin : g_windows_check
        $fatal(1, "scppm_slice supports WINDOWS = 1, 2 and 3");
    end

    // Channel word address of a window: a single window spans both pairs of
    // macros of a buffer, and three windows share all four, so both take a
    // tenth bit.
    localparam int ADDRESS_BITS = (WINDOWS == 2) ? 9 : 10;

    // Window seams whose boundary metrics decode control holds
    localparam int SEAMS = (WINDOWS == 3) ? 2 : 1;

    // The chains are stitched after placement.
    assign scan_out = 16'd0;

    logic scan_in_unused;

    assign scan_in_unused = ^scan_in;

    // CLOCKS AND RESETS
    logic clk_dec_root;
    logic clk_in_root;
    logic clk_out_root;
    logic rst_dec;
    logic rst_in;
    logic rst_out;

    clock_reset u_clock_reset (
        .clk_dec       (clk_dec),
        .clk_scan      (clk_scan),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .rst           (rst),
        .clk_dec_root  (clk_dec_root),
        .clk_in_root   (clk_in_root),
        .clk_out_root  (clk_out_root),
        .rst_dec       (rst_dec),
        .rst_in        (rst_in),
        .rst_out       (rst_out),
        .clk_in_phase  (clk_in_phase),
        .clk_out_phase (clk_out_phase)
    );

    // INGRESS
    logic        beat_valid;
    logic [1:0]  beat_tag;
    logic [31:0] beat_data;
    logic        beat_ready;

    ingress u_ingress (
        .clk_in_root  (clk_in_root),
        .rst_in       (rst_in),
        .clk_dec_root (clk_dec_root),
        .rst_dec      (rst_dec),
        .in_data      (in_data),
        .in_tag       (in_tag),
        .in_valid     (in_valid),
        .in_credit    (in_credit),
        .beat_valid   (beat_valid),
        .beat_tag     (beat_tag),
        .beat_data    (beat_data),
        .beat_ready   (beat_ready)
    );

    // CHANNEL BUFFERS
    logic                  full_valid;
    logic [2:0]            full_spill;
    logic [3:0]            full_limit;
    logic                  full_fixed;
    logic                  dec_start;
    logic                  dec_done;
    logic                  dec_crc_pass;
    logic [3:0]            dec_iterations;
    logic [WINDOWS-1:0]    win_en;
    logic [WINDOWS-1:0]    win_we;
    logic [WINDOWS*ADDRESS_BITS-1:0] win_addr;
    logic [WINDOWS*64-1:0] win_wdata;
    logic [WINDOWS*64-1:0] win_rdata;
    logic                  drain_valid;
    logic                  drain_crc_pass;
    logic [3:0]            drain_iterations;
    logic                  eg_rd_en;
    logic [5:0]            eg_rd_addr;
    logic [63:0]           eg_rd_data;
    logic                  drain_done;

    channel_memory #(
        .WINDOWS (WINDOWS)
    ) u_channel_memory (
        .clk_dec_root   (clk_dec_root),
        .rst_dec        (rst_dec),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_tag       (beat_tag),
        .beat_data      (beat_data),
        .beat_ready     (beat_ready),
        .full_valid     (full_valid),
        .full_spill     (full_spill),
        .full_limit     (full_limit),
        .full_fixed     (full_fixed),
        .dec_start      (dec_start),
        .dec_done       (dec_done),
        .dec_crc_pass   (dec_crc_pass),
        .dec_iterations (dec_iterations),
        .win_en         (win_en),
        .win_we         (win_we),
        .win_addr       (win_addr),
        .win_wdata      (win_wdata),
        .win_rdata      (win_rdata),
        .drain_valid    (drain_valid),
        .drain_crc_pass (drain_crc_pass),
        .drain_iterations (drain_iterations),
        .eg_rd_en       (eg_rd_en),
        .eg_rd_addr     (eg_rd_addr),
        .eg_rd_data     (eg_rd_data),
        .drain_done     (drain_done)
    );

    // DECODER
    logic                  first;
    logic [2:0]            spill;
    logic                  inner_start;
    logic                  inner_done;
    logic [24*SEAMS-1:0]   inner_forward_boundary;
    logic [24*SEAMS-1:0]   inner_backward_boundary;
    logic [SEAMS-1:0]      inner_forward_capture;
    logic [24*SEAMS-1:0]   inner_forward_end;
    logic [SEAMS-1:0]      inner_backward_capture;
    logic [24*SEAMS-1:0]   inner_backward_end;
    logic                  outer_start;
    logic                  outer_done;
    logic                  outer_syndrome_zero;
    logic [36*SEAMS-1:0]   outer_forward_boundary;
    logic [36*SEAMS-1:0]   outer_backward_boundary;
    logic [SEAMS-1:0]      outer_forward_capture;
    logic [36*SEAMS-1:0]   outer_forward_end;
    logic [SEAMS-1:0]      outer_backward_capture;
    logic [36*SEAMS-1:0]   outer_backward_end;
    logic [WINDOWS-1:0]    inner_win_en;
    logic [WINDOWS-1:0]    inner_win_we;
    logic [WINDOWS*ADDRESS_BITS-1:0] inner_win_addr;
    logic [WINDOWS*64-1:0] inner_win_wdata;
    logic [WINDOWS-1:0]    outer_win_en;
    logic [WINDOWS-1:0]    outer_win_we;
    logic [WINDOWS*ADDRESS_BITS-1:0] outer_win_addr;
    logic [WINDOWS*64-1:0] outer_win_wdata;
    logic [WINDOWS-1:0]    inner_extrinsic_en;
    logic [WINDOWS*9-1:0]  inner_extrinsic_addr;
    logic [WINDOWS*64-1:0] inner_extrinsic_wdata;
    logic [WINDOWS-1:0]    inner_apriori_en;
    logic [WINDOWS*9-1:0]  inner_apriori_addr;
    logic [WINDOWS*64-1:0] inner_apriori_rdata;
    logic [WINDOWS-1:0]    outer_apriori_en;
    logic [WINDOWS*9-1:0]  outer_apriori_addr;
    logic [WINDOWS*64-1:0] outer_apriori_rdata;
    logic [WINDOWS-1:0]    outer_extrinsic_en;
    logic [WINDOWS*9-1:0]  outer_extrinsic_addr;
    logic [WINDOWS*64-1:0] outer_extrinsic_wdata;

    decode_control #(
        .WINDOWS (WINDOWS)
    ) u_decode_control (
        .clk                     (clk_dec_root),
        .rst                     (rst_dec),
        .full_valid              (full_valid),
        .full_spill              (full_spill),
        .full_limit              (full_limit),
        .full_fixed              (full_fixed),
        .dec_start               (dec_start),
        .dec_done                (dec_done),
        .dec_crc_pass            (dec_crc_pass),
        .dec_iterations          (dec_iterations),
        .inner_start             (inner_start),
        .inner_forward_boundary  (inner_forward_boundary),
        .inner_backward_boundary (inner_backward_boundary),
        .inner_done              (inner_done),
        .inner_forward_capture   (inner_forward_capture),
        .inner_forward_end       (inner_forward_end),
        .inner_backward_capture  (inner_backward_capture),
        .inner_backward_end      (inner_backward_end),
        .outer_start             (outer_start),
        .outer_forward_boundary  (outer_forward_boundary),
        .outer_backward_boundary (outer_backward_boundary),
        .outer_done              (outer_done),
        .outer_syndrome_zero     (outer_syndrome_zero),
        .outer_forward_capture   (outer_forward_capture),
        .outer_forward_end       (outer_forward_end),
        .outer_backward_capture  (outer_backward_capture),
        .outer_backward_end      (outer_backward_end),
        .first                   (first),
        .spill                   (spill),
        .inner_win_en            (inner_win_en),
        .inner_win_we            (inner_win_we),
        .inner_win_addr          (inner_win_addr),
        .inner_win_wdata         (inner_win_wdata),
        .outer_win_en            (outer_win_en),
        .outer_win_we            (outer_win_we),
        .outer_win_addr          (outer_win_addr),
        .outer_win_wdata         (outer_win_wdata),
        .win_en                  (win_en),
        .win_we                  (win_we),
        .win_addr                (win_addr),
        .win_wdata               (win_wdata)
    );

    inner_siso #(
        .WINDOWS (WINDOWS)
    ) u_inner_siso (
        .clk                   (clk_dec_root),
        .rst                   (rst_dec),
        .scan_en               (scan_en),
        .start                 (inner_start),
        .first                 (first),
        .spill                 (spill),
        .forward_boundary      (inner_forward_boundary),
        .backward_boundary     (inner_backward_boundary),
        .done                  (inner_done),
        .forward_capture       (inner_forward_capture),
        .forward_capture_data  (inner_forward_end),
        .backward_capture      (inner_backward_capture),
        .backward_capture_data (inner_backward_end),
        .win_en                (inner_win_en),
        .win_we                (inner_win_we),
        .win_addr              (inner_win_addr),
        .win_wdata             (inner_win_wdata),
        .win_rdata             (win_rdata),
        .extrinsic_en          (inner_extrinsic_en),
        .extrinsic_addr        (inner_extrinsic_addr),
        .extrinsic_wdata       (inner_extrinsic_wdata),
        .apriori_en            (inner_apriori_en),
        .apriori_addr          (inner_apriori_addr),
        .apriori_rdata         (inner_apriori_rdata)
    );

    interleaver #(
        .WINDOWS (WINDOWS)
    ) u_interleaver (
        .clk            (clk_dec_root),
        .rst            (rst_dec),
        .scan_en        (scan_en),
        .inner_extrinsic_en    (inner_extrinsic_en),
        .inner_extrinsic_addr  (inner_extrinsic_addr),
        .inner_extrinsic_wdata (inner_extrinsic_wdata),
        .inner_apriori_en    (inner_apriori_en),
        .inner_apriori_addr  (inner_apriori_addr),
        .inner_apriori_rdata (inner_apriori_rdata),
        .outer_apriori_en    (outer_apriori_en),
        .outer_apriori_addr  (outer_apriori_addr),
        .outer_apriori_rdata (outer_apriori_rdata),
        .outer_extrinsic_en    (outer_extrinsic_en),
        .outer_extrinsic_addr  (outer_extrinsic_addr),
        .outer_extrinsic_wdata (outer_extrinsic_wdata)
    );

    outer_siso #(
        .WINDOWS (WINDOWS)
    ) u_outer_siso (
        .clk                   (clk_dec_root),
        .rst                   (rst_dec),
        .scan_en               (scan_en),
        .start                 (outer_start),
        .first                 (first),
        .forward_boundary      (outer_forward_boundary),
        .backward_boundary     (outer_backward_boundary),
        .done                  (outer_done),
        .syndrome_zero         (outer_syndrome_zero),
        .forward_capture       (outer_forward_capture),
        .forward_capture_data  (outer_forward_end),
        .backward_capture      (outer_backward_capture),
        .backward_capture_data (outer_backward_end),
        .win_en                (outer_win_en),
        .win_we                (outer_win_we),
        .win_addr              (outer_win_addr),
        .win_wdata             (outer_win_wdata),
        .win_rdata             (win_rdata),
        .apriori_en            (outer_apriori_en),
        .apriori_addr          (outer_apriori_addr),
        .apriori_rdata         (outer_apriori_rdata),
        .extrinsic_en          (outer_extrinsic_en),
        .extrinsic_addr        (outer_extrinsic_addr),
        .extrinsic_wdata       (outer_extrinsic_wdata)
    );

    // EGRESS
    egress #(
        .WINDOWS (WINDOWS)
    ) u_egress (
        .clk_dec_root   (clk_dec_root),
        .rst_dec        (rst_dec),
        .clk_out_root   (clk_out_root),
        .rst_out        (rst_out),
        .drain_valid    (drain_valid),
        .drain_crc_pass (drain_crc_pass),
        .drain_iterations (drain_iterations),
        .drain_done     (drain_done),
        .eg_rd_en       (eg_rd_en),
        .eg_rd_addr     (eg_rd_addr),
        .eg_rd_data     (eg_rd_data),
        .out_data       (out_data),
        .out_last       (out_last),
        .out_crc_pass   (out_crc_pass),
        .out_valid      (out_valid),
        .out_ready      (out_ready)
    );

endmodule
