// Inner SISO: half-iteration sequencer, interleaver addresses and the gated windows.
module inner_siso #(
    parameter int WINDOWS = 2,
    parameter int SEAMS   = (WINDOWS == 3) ? 2 : 1
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // CONTROL
    input  logic                  start,
    input  logic                  first,
    input  logic [2:0]            spill,
    input  logic [24*SEAMS-1:0]   forward_boundary,
    input  logic [24*SEAMS-1:0]   backward_boundary,
    output logic                  done,
    output logic [SEAMS-1:0]      forward_capture,
    output logic [24*SEAMS-1:0]   forward_capture_data,
    output logic [SEAMS-1:0]      backward_capture,
    output logic [24*SEAMS-1:0]   backward_capture_data,

    // CHANNEL MEMORY WINDOW PORTS
    output logic [WINDOWS-1:0]    win_en,
    output logic [WINDOWS-1:0]    win_we,
    output logic [WINDOWS*(WINDOWS == 2 ? 9 : 10)-1:0] win_addr,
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

    // Window port addresses take a tenth bit where a window reaches all four macros
    // of a buffer (one window, or three that share them).
    localparam int ADDRESS_BITS = (WINDOWS == 2) ? 9 : 10;

    // SIZES
    // A window holds STEPS symbols in BLOCKS sub-windows of 30. Its pair of
    // channel words holds the symbols, the decided bits and then one backward
    // metric word per sub-window boundary.
    localparam int STEPS        = 1680 / WINDOWS;
    localparam int BLOCKS       = (STEPS + 29) / 30;
    localparam int COUNT_BITS   = $clog2(STEPS + 61);
    localparam int BLOCK_BITS   = $clog2(BLOCKS + 3);
    localparam int METRIC_BASE  = STEPS / 2 + (2520 / WINDOWS + 63) / 64;

    // At three windows the last write-back, that of window 1, is requested in
    // cycle 699.
    localparam int RUN_END      = (WINDOWS == 3) ? 700 : STEPS + 60;

    // SCHEDULES AT THREE WINDOWS
    // Each window then runs on its own schedule (g_three below), which takes
    // the place of the shared strobes and requests.
    localparam int WRITER_BUFFER_BITS = (WINDOWS == 3) ? 2 : 1;

    typedef struct packed {
        logic       symbol_low;
        logic       reader_write;
        logic       reader_write_buffer;
        logic [3:0] reader_write_word;
        logic       reader_buffer;
        logic [3:0] reader_lane;
        logic [1:0] reader_group;
        logic       forward_init;
        logic [4:0] lifo_branch_address;
        logic       lifo_branch_write;
        logic [4:0] lifo_metric_address;
        logic       lifo_metric_write;
        logic       backward_hold;
        logic       backward_init;
        logic [1:0] backward_source;
        logic       backward_end;
        logic       writer_write;
        logic [WRITER_BUFFER_BITS-1:0] writer_write_buffer;
        logic [3:0] writer_lane;
        logic [1:0] writer_group;
        logic       writer_read;
        logic [WRITER_BUFFER_BITS-1:0] writer_read_buffer;
        logic [3:0] writer_read_word;
    } schedule_t;

    schedule_t                       schedule [WINDOWS];
    logic [WINDOWS-1:0]              scheduled_win_en;
    logic [WINDOWS-1:0]              scheduled_win_we;
    logic [WINDOWS*ADDRESS_BITS-1:0] scheduled_win_addr;
    logic [WINDOWS-1:0]              scheduled_apriori_en;
    logic [WINDOWS*9-1:0]            scheduled_apriori_addr;
    logic [WINDOWS-1:0]              scheduled_extrinsic_en;
    logic [WINDOWS*9-1:0]            scheduled_extrinsic_addr;
    logic [WINDOWS*64-1:0]           scheduled_extrinsic_wdata;
    logic [SEAMS-1:0]                scheduled_forward_capture;
    logic [SEAMS-1:0]                scheduled_backward_capture;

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
            if (count == COUNT_BITS'(RUN_END)) begin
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
        if (WINDOWS == 3) begin
            apriori_en <= rst ? '0 : scheduled_apriori_en;
            apriori_addr <= scheduled_apriori_addr;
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
            forward_capture <= '0;
            backward_hold <= 1'b0;
            backward_init <= 1'b0;
            backward_end <= 1'b0;
            backward_capture <= '0;
        end else begin
            forward_init <= active && (count == COUNT_BITS'(15));
            lifo_branch_write <= active && (count >= COUNT_BITS'(11)) && (count <= COUNT_BITS'(STEPS + 10));
            lifo_metric_write <= active && (count >= COUNT_BITS'(16)) && (count <= COUNT_BITS'(STEPS + 15));
            forward_capture <= SEAMS'(active && (count == COUNT_BITS'(STEPS + 16)));
            backward_hold <= active && (phase == 5'd15) && (block >= BLOCK_BITS'(1)) && (block <= BLOCK_BITS'(BLOCKS - 1));
            backward_init <= active && (phase == 5'd16) && (block >= BLOCK_BITS'(1)) && (block <= BLOCK_BITS'(BLOCKS));
            backward_end <= active && (phase == 5'd16) && (block >= BLOCK_BITS'(2)) && (block <= BLOCK_BITS'(BLOCKS + 1));
            backward_capture <= SEAMS'(active && (phase == 5'd18) && (block == BLOCK_BITS'(2)));
        end
        if (WINDOWS == 3) begin
            forward_capture <= rst ? '0 : scheduled_forward_capture;
            backward_capture <= rst ? '0 : scheduled_backward_capture;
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
        if (WINDOWS == 3) begin
            win_en <= rst ? '0 : scheduled_win_en;
            win_we <= rst ? '0 : scheduled_win_we;
            win_addr <= scheduled_win_addr;
        end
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
        if (WINDOWS == 3) begin
            extrinsic_en <= rst ? '0 : scheduled_extrinsic_en;
            extrinsic_addr <= scheduled_extrinsic_addr;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= active && (count == COUNT_BITS'(RUN_END - 2));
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

        assign forward_start = (w == 0) ? {RULED_OUT, RULED_OUT}
                                        : forward_boundary[24*((w == 0) ? 0 : w - 1) +: 24];
        assign backward_last = (w < WINDOWS - 1) ? backward_boundary[24*((w < WINDOWS - 1) ? w : 0) +: 24] : 24'd0;

        // Open through reset too, as every gate in front of registers that
        // reset does not set.
        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (active || rst),
            .test_enable (scan_en),
            .gclk        (window_clk)
        );

        inner_window #(
            .WRITER_BUFFERS ((WINDOWS == 3) ? 3 : 2)
        ) u_window (
            .clk                 (window_clk),
            .spill               (spill),
            .first               (first),
            .memory_rdata        (win_rdata[64*w +: 64]),
            .symbol_low          ((WINDOWS == 3) ? schedule[w].symbol_low : symbol_low),
            .apriori_rdata       (apriori_rdata[64*w +: 64]),
            .reader_write        ((WINDOWS == 3) ? schedule[w].reader_write : reader_write),
            .reader_write_buffer ((WINDOWS == 3) ? schedule[w].reader_write_buffer : reader_write_buffer),
            .reader_write_word   ((WINDOWS == 3) ? schedule[w].reader_write_word : reader_write_word),
            .reader_buffer       ((WINDOWS == 3) ? schedule[w].reader_buffer : reader_buffer),
            .reader_lane         ((WINDOWS == 3) ? schedule[w].reader_lane : reader_lane),
            .reader_group        ((WINDOWS == 3) ? schedule[w].reader_group : reader_group),
            .forward_init        ((WINDOWS == 3) ? schedule[w].forward_init : forward_init),
            .forward_start       (forward_start),
            .forward_end         (forward_end[w]),
            .lifo_branch_address ((WINDOWS == 3) ? schedule[w].lifo_branch_address : lifo_branch_address),
            .lifo_branch_write   ((WINDOWS == 3) ? schedule[w].lifo_branch_write : lifo_branch_write),
            .lifo_metric_address ((WINDOWS == 3) ? schedule[w].lifo_metric_address : lifo_metric_address),
            .lifo_metric_write   ((WINDOWS == 3) ? schedule[w].lifo_metric_write : lifo_metric_write),
            .backward_hold       ((WINDOWS == 3) ? schedule[w].backward_hold : backward_hold),
            .backward_init       ((WINDOWS == 3) ? schedule[w].backward_init : backward_init),
            .backward_source     ((WINDOWS == 3) ? schedule[w].backward_source : backward_source),
            .backward_last       (backward_last),
            .backward_end        ((WINDOWS == 3) ? schedule[w].backward_end : backward_end),
            .metric_wdata        (metric_wdata[w]),
            .writer_write        ((WINDOWS == 3) ? schedule[w].writer_write : writer_write),
            .writer_write_buffer ((WINDOWS == 3) ? schedule[w].writer_write_buffer : WRITER_BUFFER_BITS'(writer_write_buffer)),
            .writer_lane         ((WINDOWS == 3) ? schedule[w].writer_lane : writer_lane),
            .writer_group        ((WINDOWS == 3) ? schedule[w].writer_group : writer_group),
            .writer_read         ((WINDOWS == 3) ? schedule[w].writer_read : writer_read),
            .writer_read_buffer  ((WINDOWS == 3) ? schedule[w].writer_read_buffer : WRITER_BUFFER_BITS'(writer_read_buffer)),
            .writer_read_word    ((WINDOWS == 3) ? schedule[w].writer_read_word : writer_read_word),
            .extrinsic_wdata     (window_extrinsic_wdata)
        );

        assign win_wdata[64*w +: 64] = metric_wdata[w];
        assign extrinsic_wdata[64*w +: 64] = (WINDOWS == 3) ? scheduled_extrinsic_wdata[64*w +: 64] : window_extrinsic_wdata;

        // CHECKS
        held_word_taken_next: assert property (
            @(posedge clk) disable iff (rst !== 1'b0)
            ((WINDOWS == 3) ? schedule[w].backward_hold : backward_hold)
                |=> ((WINDOWS == 3) ? schedule[w].backward_init : backward_init)
        ) else $error("%m: backward metric word held without a backward start next");
    end

    assign forward_capture_data[23:0] = forward_end[0];
    assign backward_capture_data[23:0] = metric_wdata[(WINDOWS == 3) ? 1 : WINDOWS - 1][23:0];

    if (SEAMS > 1) begin : g_second_seam
        assign forward_capture_data[47:24] = forward_end[1];
        assign backward_capture_data[47:24] = metric_wdata[2][23:0];
    end

    // THREE WINDOWS
    // Windows 1 and 2 start 20 and 10 symbols into interleaver sub-windows
    // (groups) 18 and 37, so they read and write back by group, not by
    // sub-window. Their recursions start 30 cycles after window 0, and window
    // w reads and writes back its groups 10 w cycles (modulo 30) after window
    // 0, so each bank sees the windows in turns of nine cycles.
    if (WINDOWS == 3) begin : g_three
        localparam int LAST         = STEPS - 30 * (BLOCKS - 1);    // 20 steps in the last sub-window
        localparam int SYMBOL_WORDS = STEPS / 2;                    // 280

        localparam int LANE_MAP [9][10] = '{
            '{7, 2, 5, 1, 9, 0, 4, 8, 6, 3},
            '{3, 6, 9, 2, 8, 1, 4, 0, 5, 7},
            '{1, 4, 7, 8, 9, 2, 3, 6, 5, 0},
            '{1, 4, 3, 6, 7, 5, 0, 2, 8, 9},
            '{2, 5, 0, 7, 8, 1, 6, 9, 3, 4},
            '{9, 1, 2, 6, 3, 0, 7, 4, 8, 5},
            '{0, 2, 5, 4, 3, 9, 8, 6, 1, 7},
            '{6, 3, 0, 8, 2, 5, 9, 4, 1, 7},
            '{5, 4, 1, 2, 3, 9, 0, 7, 8, 6}
        };

        function automatic int word_pi(input int q);
            return (31 * q + 84 * q * q) % 504;
        endfunction

        function automatic bit in_range(input int value, input int low, input int high);
            return (value >= low) && (value <= high);
        endfunction

        function automatic logic [4:0] phase_of(input int value);
            return 5'(((value < 0) ? 0 : value) % 30);
        endfunction

        function automatic int block_of(input int value);
            return (value < 0) ? -1 : value / 30;
        endfunction

        logic [63:0] window_word [3];
        logic [59:0] hold [3][9];           // first group of windows 1 and 2
        logic [3:0]  request_word [3];
        logic        request_hold [3];
        logic        request_merge [3];

        for (genvar w = 0; w < 3; w++) begin : g_schedule
            localparam int RECURSION_DELAY = (w == 0) ? 0 : 30;
            localparam int READER_DELAY    = 10 * w;
            localparam int DRAIN_DELAY     = RECURSION_DELAY + 10 * w;
            localparam int OFFSET          = (STEPS * w) % 30;                        // 0, 20, 10
            localparam int FIRST_GROUP     = (STEPS * w) / 30;                        // 0, 18, 37
            localparam int GROUPS          = (STEPS * (w + 1) + 29) / 30 - FIRST_GROUP; // 19, 20, 19
            localparam int METRIC_WORD     = 3 * (SYMBOL_WORDS + 42) + 19 * w;        // past the outer words

            assign window_word[w] = g_window[w].window_extrinsic_wdata;

            int local_count;
            int reader_count;
            int drain_count;

            assign local_count = int'(count) - RECURSION_DELAY;
            assign reader_count = int'(count) - READER_DELAY;
            assign drain_count = int'(count) - DRAIN_DELAY;

            // Requests
            logic       symbol_read;
            logic       metric_read_now;
            logic       metric_write_now;
            logic       reader_now;
            logic       writer_now;
            logic [9:0] request_address;
            logic [8:0] reader_word_pi;
            logic [8:0] reader_word_step;
            logic [8:0] writer_word_pi;
            logic [8:0] writer_word_step;

            always_comb begin
                int local_phase;
                int local_block;
                int word;
                local_phase = int'(phase_of(local_count));
                local_block = block_of(local_count);
                symbol_read = active && (local_count % 2 == 1) && in_range(local_count, 7, STEPS + 5);
                metric_read_now = active && !first && (local_phase == 12) && in_range(local_block, 1, BLOCKS - 1);
                metric_write_now = active && (local_phase == 18) && in_range(local_block, 3, BLOCKS + 1);
                reader_now = active && !first && (reader_count >= 0) && (int'(phase_of(reader_count)) <= 8)
                             && (block_of(reader_count) <= GROUPS - 1);
                writer_now = active && (drain_count >= 0) && (int'(phase_of(drain_count)) >= 21)
                             && in_range(block_of(drain_count), 2, GROUPS + 1);

                // Symbol word p of window w sits in macro (p + w) mod 4, so
                // that the three reads of a cycle meet three macros.
                word = (local_count - 7) / 2;
                if (metric_read_now) begin
                    request_address = 10'(METRIC_WORD + local_block);
                end else if (metric_write_now) begin
                    request_address = 10'(METRIC_WORD + local_block - 2);
                end else begin
                    request_address = 10'(SYMBOL_WORDS * w + (word & ~3) + ((word + w) & 3));
                end
            end

            assign scheduled_win_en[w] = symbol_read || metric_read_now || metric_write_now;
            assign scheduled_win_we[w] = metric_write_now;
            assign scheduled_win_addr[10*w +: 10] = request_address;
            assign scheduled_apriori_en[w] = reader_now;
            assign scheduled_apriori_addr[9*w +: 9] = reader_word_pi;
            assign scheduled_extrinsic_en[w] = writer_now && !((w > 0) && (block_of(drain_count) == 2));
            assign scheduled_extrinsic_addr[9*w +: 9] = writer_word_pi;

            always_ff @(posedge clk) begin
                if (rst || !active) begin
                    reader_word_pi <= 9'(word_pi(9 * FIRST_GROUP));
                    reader_word_step <= 9'((word_pi(9 * FIRST_GROUP + 1) - word_pi(9 * FIRST_GROUP) + 504) % 504);
                end else if (reader_now) begin
                    reader_word_pi <= add_504(reader_word_pi, reader_word_step);
                    reader_word_step <= add_504(reader_word_step, 9'd168);
                end
            end

            always_ff @(posedge clk) begin
                if (rst || !active) begin
                    writer_word_pi <= 9'(word_pi(9 * FIRST_GROUP));
                    writer_word_step <= 9'((word_pi(9 * FIRST_GROUP + 1) - word_pi(9 * FIRST_GROUP) + 504) % 504);
                end else if (writer_now) begin
                    writer_word_pi <= add_504(writer_word_pi, writer_word_step);
                    writer_word_step <= add_504(writer_word_step, 9'd168);
                end
            end

            // First and last groups
            always_ff @(posedge clk) begin
                request_word[w] <= 4'(int'(phase_of(drain_count)) - 21);
                request_hold[w] <= writer_now && (w > 0) && (block_of(drain_count) == 2);
                request_merge[w] <= writer_now && (w < 2) && (block_of(drain_count) == GROUPS + 1);
            end

            // Window strobes
            always_ff @(posedge clk) begin
                int local_phase;
                int local_block;
                int reader_phase;
                int reader_block;
                int drain_phase;
                int drain_block;
                int place;
                int output_block;
                int offset;
                local_phase = int'(phase_of(local_count));
                local_block = block_of(local_count);
                reader_phase = int'(phase_of(reader_count));
                reader_block = block_of(reader_count);
                drain_phase = int'(phase_of(drain_count));
                drain_block = block_of(drain_count);

                if (rst) begin
                    schedule[w].symbol_low <= 1'b0;
                    schedule[w].reader_write <= 1'b0;
                    schedule[w].forward_init <= 1'b0;
                    schedule[w].lifo_branch_write <= 1'b0;
                    schedule[w].lifo_metric_write <= 1'b0;
                    schedule[w].backward_hold <= 1'b0;
                    schedule[w].backward_init <= 1'b0;
                    schedule[w].backward_end <= 1'b0;
                    schedule[w].writer_write <= 1'b0;
                    schedule[w].writer_read <= 1'b0;
                end else begin
                    schedule[w].symbol_low <= active && (local_count % 2 == 0) && in_range(local_count, 10, STEPS + 8);
                    schedule[w].reader_write <= active && !first && (reader_count >= 0) && in_range(reader_phase, 3, 11)
                                                && (reader_block <= GROUPS - 1);
                    schedule[w].forward_init <= active && (local_count == 15);
                    schedule[w].lifo_branch_write <= active && in_range(local_count, 11, STEPS + 10);
                    schedule[w].lifo_metric_write <= active && in_range(local_count, 16, STEPS + 15);
                    schedule[w].backward_hold <= active && (local_phase == 15) && in_range(local_block, 1, BLOCKS - 1);
                    // The last sub-window holds LAST symbols, so its backward
                    // pass starts 30 - LAST steps later from the boundary metric.
                    schedule[w].backward_init <= active && (((local_phase == 16) && in_range(local_block, 1, BLOCKS - 1))
                                                            || ((local_phase == 16 + 30 - LAST) && (local_block == BLOCKS)));
                    schedule[w].backward_end <= active && (local_phase == 16) && in_range(local_block, 2, BLOCKS + 1);
                    // Nothing is taken from the steps after the last symbol.
                    schedule[w].writer_write <= active && (in_range(local_count, 50, 30 * BLOCKS + 19)
                                                           || in_range(local_count, 30 * BLOCKS + 50 - LAST, 30 * BLOCKS + 49));
                    schedule[w].writer_read <= active && (drain_count >= 0) && in_range(drain_phase, 20, 28)
                                               && in_range(drain_block, 2, GROUPS + 1);
                end

                schedule[w].reader_write_buffer <= reader_block[0];
                schedule[w].reader_write_word <= 4'(reader_phase - 3);
                place = int'(position(5'(reader_phase), 10));
                schedule[w].reader_lane <= 4'(place / 3);
                schedule[w].reader_group <= 2'(place % 3);
                schedule[w].reader_buffer <= reader_block[0] ^ (reader_phase < 10);

                schedule[w].lifo_branch_address <= lifo_address(5'(local_phase), local_block[0], 11);
                schedule[w].lifo_metric_address <= lifo_address(5'(local_phase), local_block[0], 16);
                if (local_block == BLOCKS) begin
                    schedule[w].backward_source <= 2'd2;
                end else begin
                    schedule[w].backward_source <= first ? 2'd0 : 2'd1;
                end

                // Output step 29 - j of the running sub-window, in its group
                place = 29 - int'(position(5'(local_phase), 20));
                output_block = local_block - ((local_phase < 20) ? 2 : 1);
                offset = place + OFFSET;
                if (offset >= 30) begin
                    offset = offset - 30;
                    output_block = output_block + 1;
                end
                schedule[w].writer_lane <= 4'(offset / 3);
                schedule[w].writer_group <= 2'(offset % 3);
                schedule[w].writer_write_buffer <= 2'(((output_block < 0) ? 0 : output_block) % 3);
                schedule[w].writer_read_buffer <= 2'(((drain_block < 2) ? 0 : drain_block - 2) % 3);
                schedule[w].writer_read_word <= 4'(drain_phase - 20);
            end

            // Boundary captures
            if (w < 2) begin : g_forward_capture
                assign scheduled_forward_capture[w] = active && (local_count == STEPS + 16);
            end

            if (w > 0) begin : g_backward_capture
                assign scheduled_backward_capture[w - 1] = active && (int'(phase_of(local_count)) == 18)
                                                       && (block_of(local_count) == 2);
            end

            // The memory has no write mask, so a group shared by two windows
            // is written once, by the earlier window at its end. The later
            // window keeps its part of the group from its first write-back,
            // and the earlier one takes those lanes from it (lane l of word j
            // is bit j + 9 LANE_MAP[j][l] of the group).
            if (w > 0) begin : g_hold
                always_ff @(posedge clk) begin
                    if (request_hold[w]) begin
                        hold[w][request_word[w]] <= window_word[w][59:0];
                    end
                end
            end

            if (w < 2) begin : g_merge
                localparam int OWNED = 3 * ((STEPS * (w + 1)) % 30);

                logic [59:0] merged;

                always_comb begin
                    for (int l = 0; l < 10; l++) begin
                        merged[6*l +: 6] = window_word[w][6*l +: 6];
                        for (int j = 0; j < 9; j++) begin
                            if ((int'(request_word[w]) == j) && (j + 9 * LANE_MAP[j][l] >= OWNED)) begin
                                merged[6*l +: 6] = hold[w + 1][j][6*l +: 6];
                            end
                        end
                    end
                end

                assign scheduled_extrinsic_wdata[64*w +: 64] = request_merge[w] ? {4'd0, merged} : window_word[w];
            end else begin : g_plain
                assign scheduled_extrinsic_wdata[64*w +: 64] = window_word[w];
            end
        end
    end else begin : g_shared_schedule
        for (genvar w = 0; w < WINDOWS; w++) begin : g_idle
            assign schedule[w] = '0;
        end

        assign scheduled_win_en = '0;
        assign scheduled_win_we = '0;
        assign scheduled_win_addr = '0;
        assign scheduled_apriori_en = '0;
        assign scheduled_apriori_addr = '0;
        assign scheduled_extrinsic_en = '0;
        assign scheduled_extrinsic_addr = '0;
        assign scheduled_extrinsic_wdata = '0;
        assign scheduled_forward_capture = '0;
        assign scheduled_backward_capture = '0;
    end

endmodule
