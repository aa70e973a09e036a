// Inner SISO: half-iteration sequencer, interleaver addresses and the gated windows.
module inner_siso #(
    parameter int WINDOWS = 2
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // CONTROL
    input  logic                  start,
    input  logic                  first,
    input  logic [2:0]            spill,
    input  logic [23:0]           forward_boundary,
    input  logic [23:0]           backward_boundary,
    output logic                  done,
    output logic                  forward_capture,
    output logic [23:0]           forward_capture_data,
    output logic                  backward_capture,
    output logic [23:0]           backward_capture_data,

    // CHANNEL MEMORY WINDOW PORTS
    output logic [WINDOWS-1:0]    win_en,
    output logic [WINDOWS-1:0]    win_we,
    output logic [WINDOWS*(WINDOWS == 1 ? 10 : 9)-1:0] win_addr,
    output logic [WINDOWS*64-1:0] win_wdata,
    input  logic [WINDOWS*64-1:0] win_rdata,

    // INTERLEAVER
    output logic [WINDOWS-1:0]    extrinsic_en,
    output logic [WINDOWS*9-1:0]  extrinsic_addr,
    output logic [WINDOWS*64-1:0] extrinsic_wdata,
    output logic [WINDOWS-1:0]    apriori_en,
    output logic [WINDOWS*9-1:0]  apriori_addr,
    input  logic [WINDOWS*64-1:0] apriori_rdata
);

    localparam logic [11:0] RULED_OUT = 12'hF00;    // -256

    // Window port addresses take a tenth bit when one window spans all four macros.
    localparam int ADDRESS_BITS = (WINDOWS == 1) ? 10 : 9;

    // SIZES
    // A window holds STEPS symbols in BLOCKS sub-windows of 30. Its pair of
    // channel words holds the symbols, the decided bits and then one backward
    // metric word per sub-window boundary.
    localparam int STEPS        = 1680 / WINDOWS;
    localparam int BLOCKS       = (STEPS + 29) / 30;
    localparam int COUNT_BITS   = $clog2(STEPS + 61);
    localparam int BLOCK_BITS   = $clog2(BLOCKS + 3);
    localparam int METRIC_BASE  = STEPS / 2 + (2520 / WINDOWS + 63) / 64;

    // CYCLE COUNTERS
    // count, phase and block describe the next cycle (phase = count mod 30,
    // block = count div 30), so every strobe below leaves a register.
    logic       running;
    logic       active;
    logic [COUNT_BITS-1:0] count;
    logic [4:0] phase;
    logic [BLOCK_BITS-1:0] block;

    assign active = start || running;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            count <= '0;
            phase <= 5'd0;
            block <= '0;
        end else if (start) begin
            running <= 1'b1;
            count <= COUNT_BITS'(1);
            phase <= 5'd1;
            block <= '0;
        end else if (running) begin
            count <= count + COUNT_BITS'(1);
            if (phase == 5'd29) begin
                phase <= 5'd0;
                block <= block + BLOCK_BITS'(1);
            end else begin
                phase <= phase + 5'd1;
            end
            if (count == COUNT_BITS'(STEPS + 60)) begin
                running <= 1'b0;
            end
        end else begin
            count <= '0;
            phase <= 5'd0;
            block <= '0;
        end
    end

    // PHASE TABLES
    function automatic logic [4:0] position(input logic [4:0] phase_value, input int offset);
        logic [6:0] value;
        value = {2'd0, phase_value} + 7'(60 - offset);
        return 5'(value % 7'd30);
    endfunction

    function automatic logic [4:0] lifo_address(input logic [4:0] phase_value, input logic odd_block,
                                               input int offset);
        logic [4:0] place;
        logic       down;
        place = position(phase_value, offset);
        down = odd_block ^ (int'(phase_value) < offset);
        return down ? (5'd29 - place) : place;
    endfunction

    // A-PRIORI READER
    logic [8:0] reader_pi;
    logic [8:0] reader_step;

    function automatic logic [8:0] add_504(input logic [8:0] first_value, input logic [8:0] second_value);
        logic [9:0] sum;
        sum = {1'b0, first_value} + {1'b0, second_value};
        if (sum >= 10'd504) begin
            sum = sum - 10'd504;
        end
        return sum[8:0];
    endfunction

    function automatic logic [8:0] other_half(input logic [8:0] address);
        return (address >= 9'd252) ? (address - 9'd252) : (address + 9'd252);
    endfunction

    logic reader_issue;

    assign reader_issue = active && !first && (phase <= 5'd8) && (block <= BLOCK_BITS'(BLOCKS - 1));

    always_ff @(posedge clk) begin
        if (rst || !active) begin
            reader_pi <= 9'd0;
            reader_step <= 9'd115;
        end else if (reader_issue) begin
            reader_pi <= add_504(reader_pi, reader_step);
            reader_step <= add_504(reader_step, 9'd168);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            apriori_en <= '0;
        end else begin
            apriori_en <= {WINDOWS{reader_issue}};
        end
        apriori_addr[8:0] <= reader_pi;
        // At two windows window 1 uses pi(q + 252) = pi(q) + 252 (mod 504)
        for (int w = 1; w < WINDOWS; w++) begin
            apriori_addr[9*w +: 9] <= other_half(reader_pi);
        end
    end

    logic       reader_write;
    logic       reader_write_buffer;
    logic [3:0] reader_write_word;
    logic       reader_buffer;
    logic [3:0] reader_lane;
    logic [1:0] reader_group;

    always_ff @(posedge clk) begin
        logic [4:0] place;
        if (rst) begin
            reader_write <= 1'b0;
        end else begin
            reader_write <= active && !first && (phase >= 5'd3) && (phase <= 5'd11) && (block <= BLOCK_BITS'(BLOCKS - 1));
        end
        reader_write_buffer <= block[0];
        reader_write_word <= 4'(phase - 5'd3);
        place = position(phase, 10);
        reader_lane <= 4'(place / 5'd3);
        reader_group <= 2'(place % 5'd3);
        reader_buffer <= block[0] ^ (phase < 5'd10);
    end

    // SYMBOL READS
    logic [ADDRESS_BITS-1:0] symbol_address;
    logic       symbol_issue;
    logic       symbol_low;

    assign symbol_issue = active && count[0] && (count >= COUNT_BITS'(7)) && (count <= COUNT_BITS'(STEPS + 5));

    always_ff @(posedge clk) begin
        if (rst || !active) begin
            symbol_address <= '0;
        end else if (symbol_issue) begin
            symbol_address <= symbol_address + ADDRESS_BITS'(1);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            symbol_low <= 1'b0;
        end else begin
            symbol_low <= active && !count[0] && (count >= COUNT_BITS'(10)) && (count <= COUNT_BITS'(STEPS + 8));
        end
    end

    // RECURSION STROBES
    logic       forward_init;
    logic [4:0] lifo_branch_address;
    logic       lifo_branch_write;
    logic [4:0] lifo_metric_address;
    logic       lifo_metric_write;
    logic       backward_hold;
    logic       backward_init;
    logic [1:0] backward_source;
    logic       backward_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            forward_init <= 1'b0;
            lifo_branch_write <= 1'b0;
            lifo_metric_write <= 1'b0;
            forward_capture <= 1'b0;
            backward_hold <= 1'b0;
            backward_init <= 1'b0;
            backward_end <= 1'b0;
            backward_capture <= 1'b0;
        end else begin
            forward_init <= active && (count == COUNT_BITS'(15));
            lifo_branch_write <= active && (count >= COUNT_BITS'(11)) && (count <= COUNT_BITS'(STEPS + 10));
            lifo_metric_write <= active && (count >= COUNT_BITS'(16)) && (count <= COUNT_BITS'(STEPS + 15));
            forward_capture <= active && (count == COUNT_BITS'(STEPS + 16));
            backward_hold <= active && (phase == 5'd15) && (block >= BLOCK_BITS'(1)) && (block <= BLOCK_BITS'(BLOCKS - 1));
            backward_init <= active && (phase == 5'd16) && (block >= BLOCK_BITS'(1)) && (block <= BLOCK_BITS'(BLOCKS));
            backward_end <= active && (phase == 5'd16) && (block >= BLOCK_BITS'(2)) && (block <= BLOCK_BITS'(BLOCKS + 1));
            backward_capture <= active && (phase == 5'd18) && (block == BLOCK_BITS'(2));
        end
        lifo_branch_address <= lifo_address(phase, block[0], 11);
        lifo_metric_address <= lifo_address(phase, block[0], 16);
        if (block == BLOCK_BITS'(BLOCKS)) begin
            backward_source <= 2'd2;
        end else begin
            backward_source <= first ? 2'd0 : 2'd1;
        end
    end

    // METRIC WORDS
    // Reads of the stored backward metrics and writes of the new ones share
    // the even cycles; symbol reads take the odd ones.
    logic metric_read;
    logic metric_write;

    assign metric_read = active && !first && (phase == 5'd12) && (block >= BLOCK_BITS'(1)) && (block <= BLOCK_BITS'(BLOCKS - 1));
    assign metric_write = active && (phase == 5'd18) && (block >= BLOCK_BITS'(3)) && (block <= BLOCK_BITS'(BLOCKS + 1));

    always_ff @(posedge clk) begin
        logic [ADDRESS_BITS-1:0] address;
        if (rst) begin
            win_en <= '0;
            win_we <= '0;
        end else begin
            win_en <= {WINDOWS{symbol_issue || metric_read || metric_write}};
            win_we <= {WINDOWS{metric_write}};
        end
        if (metric_read) begin
            address = ADDRESS_BITS'(METRIC_BASE) + ADDRESS_BITS'(block);
        end else if (metric_write) begin
            address = ADDRESS_BITS'(METRIC_BASE - 2) + ADDRESS_BITS'(block);
        end else begin
            address = symbol_address;
        end
        win_addr <= {WINDOWS{address}};
    end

    // EXTRINSIC WRITER
    logic       writer_write;
    logic       writer_write_buffer;
    logic [3:0] writer_lane;
    logic [1:0] writer_group;
    logic       writer_read;
    logic       writer_read_buffer;
    logic [3:0] writer_read_word;
    logic [8:0] writer_pi;
    logic [8:0] writer_step;
    logic       writer_issue;

    assign writer_issue = active && (phase >= 5'd21) && (block >= BLOCK_BITS'(2)) && (block <= BLOCK_BITS'(BLOCKS + 1));

    always_ff @(posedge clk) begin
        logic [4:0] place;
        if (rst) begin
            writer_write <= 1'b0;
            writer_read <= 1'b0;
        end else begin
            writer_write <= active && (count >= COUNT_BITS'(50)) && (count <= COUNT_BITS'(STEPS + 49));
            writer_read <= active && (phase >= 5'd20) && (phase <= 5'd28) && (block >= BLOCK_BITS'(2)) && (block <= BLOCK_BITS'(BLOCKS + 1));
        end
        place = 5'd29 - position(phase, 20);
        writer_lane <= 4'(place / 5'd3);
        writer_group <= 2'(place % 5'd3);
        writer_write_buffer <= block[0] ^ (phase >= 5'd20);
        writer_read_buffer <= block[0];
        writer_read_word <= 4'(phase - 5'd20);
    end

    always_ff @(posedge clk) begin
        if (rst || !active) begin
            writer_pi <= 9'd0;
            writer_step <= 9'd115;
        end else if (writer_issue) begin
            writer_pi <= add_504(writer_pi, writer_step);
            writer_step <= add_504(writer_step, 9'd168);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            extrinsic_en <= '0;
        end else begin
            extrinsic_en <= {WINDOWS{writer_issue}};
        end
        extrinsic_addr[8:0] <= writer_pi;
        for (int w = 1; w < WINDOWS; w++) begin
            extrinsic_addr[9*w +: 9] <= other_half(writer_pi);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= active && (count == COUNT_BITS'(STEPS + 58));
        end
    end

    // WINDOWS
    logic [23:0] forward_end [WINDOWS];
    logic [63:0] metric_wdata [WINDOWS];

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
        logic        window_clk;
        logic [23:0] forward_start;
        logic [23:0] backward_last;
        logic [63:0] window_extrinsic_wdata;

        assign forward_start = (w == 0) ? {RULED_OUT, RULED_OUT} : forward_boundary;
        assign backward_last = (w < WINDOWS - 1) ? backward_boundary : 24'd0;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (active),
            .test_enable (scan_en),
            .gclk        (window_clk)
        );

        inner_window u_window (
            .clk                 (window_clk),
            .spill               (spill),
            .first               (first),
            .memory_rdata        (win_rdata[64*w +: 64]),
            .symbol_low          (symbol_low),
            .apriori_rdata       (apriori_rdata[64*w +: 64]),
            .reader_write        (reader_write),
            .reader_write_buffer (reader_write_buffer),
            .reader_write_word   (reader_write_word),
            .reader_buffer       (reader_buffer),
            .reader_lane         (reader_lane),
            .reader_group        (reader_group),
            .forward_init        (forward_init),
            .forward_start       (forward_start),
            .forward_end         (forward_end[w]),
            .lifo_branch_address (lifo_branch_address),
            .lifo_branch_write   (lifo_branch_write),
            .lifo_metric_address (lifo_metric_address),
            .lifo_metric_write   (lifo_metric_write),
            .backward_hold       (backward_hold),
            .backward_init       (backward_init),
            .backward_source     (backward_source),
            .backward_last       (backward_last),
            .backward_end        (backward_end),
            .metric_wdata        (metric_wdata[w]),
            .writer_write        (writer_write),
            .writer_write_buffer (writer_write_buffer),
            .writer_lane         (writer_lane),
            .writer_group        (writer_group),
            .writer_read         (writer_read),
            .writer_read_buffer  (writer_read_buffer),
            .writer_read_word    (writer_read_word),
            .extrinsic_wdata     (window_extrinsic_wdata)
        );

        assign win_wdata[64*w +: 64] = metric_wdata[w];
        assign extrinsic_wdata[64*w +: 64] = window_extrinsic_wdata;
    end

    assign forward_capture_data = forward_end[0];
    assign backward_capture_data = metric_wdata[WINDOWS-1][23:0];

endmodule
