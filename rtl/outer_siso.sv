// Outer SISO: half-iteration sequencer, decision words, syndrome and the gated windows.
module outer_siso #(
    parameter int WINDOWS = 2,
    parameter int SEAMS   = (WINDOWS == 3) ? 2 : 1
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // CONTROL
    input  logic                  start,
    input  logic                  first,
    input  logic [36*SEAMS-1:0]   forward_boundary,
    input  logic [36*SEAMS-1:0]   backward_boundary,
    output logic                  done,
    output logic                  syndrome_zero,
    output logic [SEAMS-1:0]      forward_capture,
    output logic [36*SEAMS-1:0]   forward_capture_data,
    output logic [SEAMS-1:0]      backward_capture,
    output logic [36*SEAMS-1:0]   backward_capture_data,

    // CHANNEL MEMORY WINDOW PORTS
    output logic [WINDOWS-1:0]    win_en,
    output logic [WINDOWS-1:0]    win_we,
    output logic [WINDOWS*(WINDOWS == 2 ? 9 : 10)-1:0] win_addr,
    output logic [WINDOWS*64-1:0] win_wdata,
    input  logic [WINDOWS*64-1:0] win_rdata,

    // INTERLEAVER
    output logic [WINDOWS-1:0]    apriori_en,
    output logic [WINDOWS*9-1:0]  apriori_addr,
    input  logic [WINDOWS*64-1:0] apriori_rdata,
    output logic [WINDOWS-1:0]    extrinsic_en,
    output logic [WINDOWS*9-1:0]  extrinsic_addr,
    output logic [WINDOWS*64-1:0] extrinsic_wdata
);

    localparam logic [11:0] RULED_OUT = 12'hF00;    // -256

    // Window port addresses take a tenth bit where a window reaches all four macros
    // of a buffer (one window, or three that share them).
    localparam int ADDRESS_BITS = (WINDOWS == 2) ? 9 : 10;

    // SIZES
    // A window holds STEPS steps in BLOCKS sub-windows of 30 and its decided
    // bits in DECISION_WORDS words, followed in its pair by the inner and then
    // the outer backward metric words.
    localparam int STEPS          = 2520 / WINDOWS;
    localparam int BLOCKS         = (STEPS + 29) / 30;
    localparam int COUNT_BITS     = $clog2(STEPS + 42);
    localparam int BLOCK_BITS     = $clog2(BLOCKS + 3);
    localparam int WORD_BITS      = $clog2(STEPS / 5);
    localparam int DECISION_WORDS = (STEPS + 63) / 64;
    localparam int DECISION_BITS  = $clog2(DECISION_WORDS + 1);
    localparam int DECISION_BASE  = (WINDOWS == 3) ? 840 : 840 / WINDOWS;
    localparam int METRIC_BASE    = (WINDOWS == 3) ? DECISION_BASE + DECISION_WORDS
                                                   : DECISION_BASE + DECISION_WORDS + (1680 / WINDOWS + 29) / 30;

    // THREE WINDOWS
    // Window w runs as window 0 delayed by LATE[w] cycles. The delays put the
    // windows' interleaver requests in distinct cycles modulo 5 and their
    // channel requests (phases 2, 7, 9 and 10 of 30) in distinct cycles.
    // Window w's channel words lie 42 w above those of window 0.
    localparam int LATE [3] = '{0, 4, 13};
    localparam int WINDOW_WORDS = 42;

    typedef struct packed {
        logic [2:0] apriori_lane;
        logic       forward_init;
        logic [4:0] lifo_branch_address;
        logic       lifo_branch_write;
        logic [4:0] lifo_metric_address;
        logic       lifo_metric_write;
        logic       backward_init;
        logic [1:0] backward_source;
        logic       backward_end;
        logic [2:0] extrinsic_lane;
        logic       extrinsic_load;
        logic       decision_clear;
        logic       decision_load;
        logic       output_valid;
        logic [6:0] decision_index;
        logic       crc_clear;
        logic       crc_first;
        logic       crc_tail;
        logic       write_decision_word;
        logic       forward_capture;
        logic       backward_capture;
        logic       done;
    } strobes_t;

    typedef struct packed {
        logic                    reader_issue;
        logic [8:0]              reader_word;
        logic                    writer_issue;
        logic [8:0]              writer_word;
        logic                    win_en;
        logic                    win_we;
        logic [ADDRESS_BITS-1:0] win_addr;
    } requests_t;

    strobes_t         late_strobes [WINDOWS];
    requests_t        late_requests [WINDOWS];
    logic [SEAMS-1:0] late_forward_capture;
    logic [SEAMS-1:0] late_backward_capture;
    logic             late_done;
    logic             late_active;

    // CRC weight x^(2520 - first decided bit) mod P of each window: at two
    // windows x^2520 = D8E3_0F9D and x^1260 = 0432_9CDA, at one window x^2520.
    function automatic logic [31:0] crc_start(input int window);
        logic [31:0] weight;
        weight = 32'd1;
        for (int k = 0; k < 2520 - STEPS * window; k++) begin
            weight = {weight[30:0], 1'b0} ^ (weight[31] ? 32'h04C1_1DB7 : 32'd0);
        end
        return weight;
    endfunction

    // The CRC register starts at all ones (CRC-32/MPEG-2). The preset adds
    // FFFF_FFFF * x^2518 mod P = E5E5_9769 to the syndrome of decided bits 0
    // to 2,517, so window 0 clears its share to that value and the others to 0.
    function automatic logic [31:0] crc_preset(input int window);
        logic [31:0] register;
        register = 32'hFFFF_FFFF;
        for (int k = 0; k < 2518; k++) begin
            register = {register[30:0], 1'b0} ^ (register[31] ? 32'h04C1_1DB7 : 32'd0);
        end
        return (window == 0) ? register : 32'd0;
    endfunction

    // CYCLE COUNTERS
    // count, phase, block and fifth describe the next cycle (phase = count mod
    // 30, block = count div 30, fifth = count mod 5).
    logic        running;
    logic        active;
    logic [COUNT_BITS-1:0] count;
    logic [4:0]  phase;
    logic [BLOCK_BITS-1:0] block;
    logic [2:0]  fifth;

    assign active = start || running;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            count <= '0;
            phase <= 5'd0;
            block <= '0;
            fifth <= 3'd0;
        end else if (start) begin
            running <= 1'b1;
            count <= COUNT_BITS'(1);
            phase <= 5'd1;
            block <= '0;
            fifth <= 3'd1;
        end else if (running) begin
            count <= count + COUNT_BITS'(1);
            if (phase == 5'd29) begin
                phase <= 5'd0;
                block <= block + BLOCK_BITS'(1);
            end else begin
                phase <= phase + 5'd1;
            end
            fifth <= (fifth == 3'd4) ? 3'd0 : fifth + 3'd1;
            if (count == COUNT_BITS'(STEPS + 41)) begin
                running <= 1'b0;
            end
        end else begin
            count <= '0;
            phase <= 5'd0;
            block <= '0;
            fifth <= 3'd0;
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

    // A-PRIORI READS
    logic       reader_issue;
    logic [WORD_BITS-1:0] reader_word;
    logic [2:0] apriori_lane;

    assign reader_issue = active && (fifth == 3'd0) && (count <= COUNT_BITS'(STEPS - 5));

    always_ff @(posedge clk) begin
        if (rst || !active) begin
            reader_word <= '0;
        end else if (reader_issue) begin
            reader_word <= reader_word + WORD_BITS'(1);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            apriori_en <= '0;
        end else begin
            apriori_en <= {WINDOWS{reader_issue}};
        end
        apriori_addr[8:0] <= 9'(reader_word);
        // Window w reads the words of window 0 moved by its share (252 at two windows)
        for (int w = 1; w < WINDOWS; w++) begin
            apriori_addr[9*w +: 9] <= 9'(reader_word) + 9'(STEPS / 5 * w);
        end
        apriori_lane <= (fifth >= 3'd3) ? (fifth - 3'd3) : (fifth + 3'd2);
        if (WINDOWS == 3) begin
            for (int w = 0; w < WINDOWS; w++) begin
                apriori_en[w] <= !rst && late_requests[w].reader_issue;
                apriori_addr[9*w +: 9] <= late_requests[w].reader_word + 9'(STEPS / 5 * w);
            end
        end
    end

    // RECURSION STROBES
    logic       forward_init;
    logic [4:0] lifo_branch_address;
    logic       lifo_branch_write;
    logic [4:0] lifo_metric_address;
    logic       lifo_metric_write;
    logic       backward_init;
    logic [1:0] backward_source;
    logic       backward_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            forward_init <= 1'b0;
            lifo_branch_write <= 1'b0;
            lifo_metric_write <= 1'b0;
            forward_capture <= '0;
            backward_init <= 1'b0;
            backward_end <= 1'b0;
            backward_capture <= '0;
        end else begin
            forward_init <= active && (count == COUNT_BITS'(4));
            lifo_branch_write <= active && (count >= COUNT_BITS'(4)) && (count <= COUNT_BITS'(STEPS + 3));
            lifo_metric_write <= active && (count >= COUNT_BITS'(5)) && (count <= COUNT_BITS'(STEPS + 4));
            forward_capture <= SEAMS'(active && (count == COUNT_BITS'(STEPS + 5)));
            backward_init <= active && (phase == 5'd5) && (block >= BLOCK_BITS'(1)) && (block <= BLOCK_BITS'(BLOCKS));
            backward_end <= active && (phase == 5'd5) && (block >= BLOCK_BITS'(2)) && (block <= BLOCK_BITS'(BLOCKS + 1));
            backward_capture <= SEAMS'(active && (phase == 5'd7) && (block == BLOCK_BITS'(2)));
        end
        if (WINDOWS == 3) begin
            forward_capture <= rst ? '0 : late_forward_capture;
            backward_capture <= rst ? '0 : late_backward_capture;
        end
        lifo_branch_address <= lifo_address(phase, block[0], 4);
        lifo_metric_address <= lifo_address(phase, block[0], 5);
        if (block == BLOCK_BITS'(BLOCKS)) begin
            backward_source <= 2'd2;
        end else begin
            backward_source <= first ? 2'd0 : 2'd1;
        end
    end

    // OUTPUT STROBES
    // Step 30k + 29 - j leaves the output stage in cycle 39 + 30k + j.
    logic       output_valid;
    logic [2:0] extrinsic_lane;
    logic       extrinsic_load;
    logic       crc_clear;
    logic       crc_first;
    logic       crc_tail;
    logic       decision_clear;

    always_ff @(posedge clk) begin
        logic [4:0] place;
        if (rst) begin
            output_valid <= 1'b0;
            extrinsic_load <= 1'b0;
            crc_clear <= 1'b0;
            crc_first <= 1'b0;
            crc_tail <= 1'b0;
            decision_clear <= 1'b0;
        end else begin
            output_valid <= active && (count >= COUNT_BITS'(39)) && (count <= COUNT_BITS'(STEPS + 38));
            extrinsic_load <= active && (fifth == 3'd4) && (count >= COUNT_BITS'(44)) && (count <= COUNT_BITS'(STEPS + 39));
            crc_clear <= active && (count == COUNT_BITS'(1));
            crc_first <= active && (phase == 5'd9);
            crc_tail <= active && ((count == COUNT_BITS'(STEPS + 9)) || (count == COUNT_BITS'(STEPS + 10)));
            decision_clear <= active && (count == COUNT_BITS'(1));
        end
        place = 5'd29 - position(phase, 9);
        extrinsic_lane <= 3'(place % 5'd5);
    end

    // Extrinsic words of a sub-window leave in falling order: 6k + 5 down to 6k
    logic       writer_issue;
    logic [WORD_BITS-1:0] writer_word;
    logic [2:0] writer_slot;

    assign writer_issue = extrinsic_load;

    always_ff @(posedge clk) begin
        if (rst || !active) begin
            writer_word <= WORD_BITS'(5);
            writer_slot <= 3'd0;
        end else if (writer_issue) begin
            if (writer_slot == 3'd5) begin
                writer_slot <= 3'd0;
                writer_word <= writer_word + WORD_BITS'(11);
            end else begin
                writer_slot <= writer_slot + 3'd1;
                writer_word <= writer_word - WORD_BITS'(1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            extrinsic_en <= '0;
        end else begin
            extrinsic_en <= {WINDOWS{writer_issue}};
        end
        extrinsic_addr[8:0] <= 9'(writer_word);
        for (int w = 1; w < WINDOWS; w++) begin
            extrinsic_addr[9*w +: 9] <= 9'(writer_word) + 9'(STEPS / 5 * w);
        end
        if (WINDOWS == 3) begin
            for (int w = 0; w < WINDOWS; w++) begin
                extrinsic_en[w] <= !rst && late_requests[w].writer_issue;
                extrinsic_addr[9*w +: 9] <= late_requests[w].writer_word + 9'(STEPS / 5 * w);
            end
        end
    end

    // DECISION WORDS
    // Word m of a window is complete once the sub-windows done cover its last
    // step (30 (k + 1) >= 64 (m + 1)); the last word closes with the last
    // sub-window (41 at two windows). Where the last sub-window also completes
    // the word before the last (words 38 and 39 at one window), that word goes
    // at phase 9 and the last word in the cycle after it.
    localparam bit TWO_LAST = 64 * (DECISION_WORDS - 1) > 30 * (BLOCKS - 1);

    logic       decision_load;
    logic [DECISION_BITS-1:0] decision_word;
    logic [6:0] decision_index;
    logic       decision_due;

    assign decision_due = ((COUNT_BITS'(30) * COUNT_BITS'(block) - COUNT_BITS'(30))
                           >= {decision_word + DECISION_BITS'(1), 6'd0}) || (block == BLOCK_BITS'(BLOCKS + 1));

    if (TWO_LAST) begin : g_two_last
        always_ff @(posedge clk) begin
            if (rst) begin
                decision_load <= 1'b0;
            end else begin
                decision_load <= active && (((phase == 5'd9) && (block >= BLOCK_BITS'(2))
                                             && (block <= BLOCK_BITS'(BLOCKS + 1)) && decision_due)
                                            || ((phase == 5'd10) && (block == BLOCK_BITS'(BLOCKS + 1))));
            end
        end
    end else begin : g_one_last
        always_ff @(posedge clk) begin
            if (rst) begin
                decision_load <= 1'b0;
            end else begin
                decision_load <= active && (phase == 5'd9) && (block >= BLOCK_BITS'(2)) && (block <= BLOCK_BITS'(BLOCKS + 1)) && decision_due;
            end
        end
    end

    always_ff @(posedge clk) begin
        if ((block == BLOCK_BITS'(1)) && (phase == 5'd9)) begin
            decision_index <= 7'd29;
        end else if (phase == 5'd9) begin
            decision_index <= decision_due ? (decision_index - 7'd5) : (decision_index + 7'd59);
        end else begin
            decision_index <= decision_index - 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || !active) begin
            decision_word <= '0;
        end else if (decision_load) begin
            decision_word <= decision_word + DECISION_BITS'(1);
        end
    end

    // WINDOW PORT REQUESTS
    logic metric_read;
    logic metric_write;
    logic decision_write;
    logic write_decision_word;

    assign metric_read = active && !first && (phase == 5'd2) && (block >= BLOCK_BITS'(1)) && (block <= BLOCK_BITS'(BLOCKS - 1));
    assign metric_write = active && (phase == 5'd7) && (block >= BLOCK_BITS'(3)) && (block <= BLOCK_BITS'(BLOCKS + 1));
    assign decision_write = decision_load;

    always_ff @(posedge clk) begin
        logic [ADDRESS_BITS-1:0] address;
        if (rst) begin
            win_en <= '0;
            win_we <= '0;
        end else begin
            win_en <= {WINDOWS{metric_read || metric_write || decision_write}};
            win_we <= {WINDOWS{metric_write || decision_write}};
        end
        if (metric_read) begin
            address = ADDRESS_BITS'(METRIC_BASE) + ADDRESS_BITS'(block);
        end else if (metric_write) begin
            address = ADDRESS_BITS'(METRIC_BASE - 2) + ADDRESS_BITS'(block);
        end else begin
            address = ADDRESS_BITS'(DECISION_BASE) + ADDRESS_BITS'(decision_word);
        end
        win_addr <= {WINDOWS{address}};
        write_decision_word <= decision_write;
        if (WINDOWS == 3) begin
            for (int w = 0; w < WINDOWS; w++) begin
                win_en[w] <= !rst && late_requests[w].win_en;
                win_we[w] <= !rst && late_requests[w].win_we;
                win_addr[ADDRESS_BITS*w +: ADDRESS_BITS] <= late_requests[w].win_addr
                                                          + ADDRESS_BITS'(WINDOW_WORDS * w);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= active && (count == COUNT_BITS'(STEPS + 39));
        end
        if (WINDOWS == 3) begin
            done <= !rst && late_done;
        end
    end

    // WINDOWS
    logic [35:0] forward_end [WINDOWS];
    logic [63:0] metric_wdata [WINDOWS];
    logic [31:0] syndrome [WINDOWS];

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
        logic        window_clk;
        logic [35:0] forward_start;
        logic [35:0] backward_last;
        logic [63:0] window_extrinsic_wdata;
        logic [63:0] decision_wdata;

        assign forward_start = (w == 0) ? {RULED_OUT, RULED_OUT, RULED_OUT}
                                        : forward_boundary[36*((w == 0) ? 0 : w - 1) +: 36];
        assign backward_last = (w < WINDOWS - 1) ? backward_boundary[36*((w < WINDOWS - 1) ? w : 0) +: 36]
                                                 : {RULED_OUT, RULED_OUT, RULED_OUT};

        // Open through reset too, as every gate in front of registers that
        // reset does not set.
        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (((WINDOWS == 3) ? late_active : active) || rst),
            .test_enable (scan_en),
            .gclk        (window_clk)
        );

        outer_window #(
            .CRC_START_WEIGHT (crc_start(w)),
            .CRC_PRESET       (crc_preset(w))
        ) u_window (
            .clk                 (window_clk),
            .apriori_rdata       (apriori_rdata[64*w +: 64]),
            .apriori_lane        ((WINDOWS == 3) ? late_strobes[w].apriori_lane : apriori_lane),
            .forward_init        ((WINDOWS == 3) ? late_strobes[w].forward_init : forward_init),
            .forward_start       (forward_start),
            .forward_end         (forward_end[w]),
            .lifo_branch_address ((WINDOWS == 3) ? late_strobes[w].lifo_branch_address : lifo_branch_address),
            .lifo_branch_write   ((WINDOWS == 3) ? late_strobes[w].lifo_branch_write : lifo_branch_write),
            .lifo_metric_address ((WINDOWS == 3) ? late_strobes[w].lifo_metric_address : lifo_metric_address),
            .lifo_metric_write   ((WINDOWS == 3) ? late_strobes[w].lifo_metric_write : lifo_metric_write),
            .memory_rdata        (win_rdata[64*w +: 64]),
            .backward_init       ((WINDOWS == 3) ? late_strobes[w].backward_init : backward_init),
            .backward_source     ((WINDOWS == 3) ? late_strobes[w].backward_source : backward_source),
            .backward_last       (backward_last),
            .backward_end        ((WINDOWS == 3) ? late_strobes[w].backward_end : backward_end),
            .metric_wdata        (metric_wdata[w]),
            .extrinsic_lane      ((WINDOWS == 3) ? late_strobes[w].extrinsic_lane : extrinsic_lane),
            .extrinsic_load      ((WINDOWS == 3) ? late_strobes[w].extrinsic_load : extrinsic_load),
            .extrinsic_wdata     (window_extrinsic_wdata),
            .decision_clear      ((WINDOWS == 3) ? late_strobes[w].decision_clear : decision_clear),
            .decision_shift      ((WINDOWS == 3) ? late_strobes[w].decision_load : decision_load),
            .decision_write      ((WINDOWS == 3) ? late_strobes[w].output_valid : output_valid),
            .decision_index      ((WINDOWS == 3) ? late_strobes[w].decision_index : decision_index),
            .decision_load       ((WINDOWS == 3) ? late_strobes[w].decision_load : decision_load),
            .decision_wdata      (decision_wdata),
            .crc_clear           ((WINDOWS == 3) ? late_strobes[w].crc_clear : crc_clear),
            .crc_enable          ((WINDOWS == 3) ? late_strobes[w].output_valid : output_valid),
            .crc_first           ((WINDOWS == 3) ? late_strobes[w].crc_first : crc_first),
            .crc_mask            ((w == WINDOWS - 1) && ((WINDOWS == 3) ? late_strobes[w].crc_tail : crc_tail)),
            .syndrome            (syndrome[w])
        );

        assign win_wdata[64*w +: 64] = ((WINDOWS == 3) ? late_strobes[w].write_decision_word : write_decision_word)
                                       ? decision_wdata : metric_wdata[w];
        assign extrinsic_wdata[64*w +: 64] = window_extrinsic_wdata;
    end

    assign forward_capture_data[35:0] = forward_end[0];
    assign backward_capture_data[35:0] = metric_wdata[(WINDOWS == 3) ? 1 : WINDOWS - 1][35:0];

    if (SEAMS > 1) begin : g_second_seam
        assign forward_capture_data[71:36] = forward_end[1];
        assign backward_capture_data[71:36] = metric_wdata[2][35:0];
    end
    always_comb begin
        logic [31:0] total;
        total = 32'd0;
        for (int w = 0; w < WINDOWS; w++) begin
            total = total ^ syndrome[w];
        end
        syndrome_zero = (total == 32'd0);
    end

    // DELAYED WINDOWS
    // Window 0 takes the strobes and requests above. The others take them from
    // two delay lines: registered strobes, and requests ahead of their output
    // registers.
    if (WINDOWS == 3) begin : g_three
        localparam int DEPTH = LATE[2];

        strobes_t  base;
        requests_t now;
        logic      base_backward_capture;
        logic      base_done;
        strobes_t  strobe_line [DEPTH];
        requests_t request_line [DEPTH];
        logic [DEPTH-1:0] active_line;

        always_ff @(posedge clk) begin
            if (rst) begin
                base_backward_capture <= 1'b0;
                base_done <= 1'b0;
            end else begin
                base_backward_capture <= active && (phase == 5'd7) && (block == BLOCK_BITS'(2));
                base_done <= active && (count == COUNT_BITS'(STEPS + 39));
            end
        end

        assign base.apriori_lane = apriori_lane;
        assign base.forward_init = forward_init;
        assign base.lifo_branch_address = lifo_branch_address;
        assign base.lifo_branch_write = lifo_branch_write;
        assign base.lifo_metric_address = lifo_metric_address;
        assign base.lifo_metric_write = lifo_metric_write;
        assign base.backward_init = backward_init;
        assign base.backward_source = backward_source;
        assign base.backward_end = backward_end;
        assign base.extrinsic_lane = extrinsic_lane;
        assign base.extrinsic_load = extrinsic_load;
        assign base.decision_clear = decision_clear;
        assign base.decision_load = decision_load;
        assign base.output_valid = output_valid;
        assign base.decision_index = decision_index;
        assign base.crc_clear = crc_clear;
        assign base.crc_first = crc_first;
        assign base.crc_tail = crc_tail;
        assign base.write_decision_word = write_decision_word;
        assign base.forward_capture = forward_capture[0];
        assign base.backward_capture = base_backward_capture;
        assign base.done = base_done;

        always_comb begin
            now.reader_issue = reader_issue;
            now.reader_word = 9'(reader_word);
            now.writer_issue = writer_issue;
            now.writer_word = 9'(writer_word);
            now.win_en = metric_read || metric_write || decision_write;
            now.win_we = metric_write || decision_write;
            if (metric_read) begin
                now.win_addr = ADDRESS_BITS'(METRIC_BASE) + ADDRESS_BITS'(block);
            end else if (metric_write) begin
                now.win_addr = ADDRESS_BITS'(METRIC_BASE - 2) + ADDRESS_BITS'(block);
            end else begin
                now.win_addr = ADDRESS_BITS'(DECISION_BASE) + ADDRESS_BITS'(decision_word);
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                strobe_line <= '{default: '0};
                request_line <= '{default: '0};
                active_line <= '0;
            end else begin
                strobe_line[0] <= base;
                request_line[0] <= now;
                for (int k = 1; k < DEPTH; k++) begin
                    strobe_line[k] <= strobe_line[k - 1];
                    request_line[k] <= request_line[k - 1];
                end
                active_line <= {active_line[DEPTH-2:0], active};
            end
        end

        // Registered window strobes lag by LATE; the outputs that leave a
        // register take the line one stage earlier.
        assign late_strobes[0] = base;
        assign late_requests[0] = now;
        for (genvar w = 1; w < 3; w++) begin : g_late
            assign late_strobes[w] = strobe_line[LATE[w] - 1];
            assign late_requests[w] = request_line[LATE[w] - 1];
        end

        assign late_forward_capture = {strobe_line[LATE[1] - 2].forward_capture,
                                        active && (count == COUNT_BITS'(STEPS + 5))};
        assign late_backward_capture = {strobe_line[LATE[2] - 2].backward_capture,
                                         strobe_line[LATE[1] - 2].backward_capture};
        assign late_done = strobe_line[LATE[2] - 2].done;
        assign late_active = active || (active_line != '0);
    end else begin : g_in_step
        for (genvar w = 0; w < WINDOWS; w++) begin : g_idle
            assign late_strobes[w] = '0;
            assign late_requests[w] = '0;
        end

        assign late_forward_capture = '0;
        assign late_backward_capture = '0;
        assign late_done = 1'b0;
        assign late_active = 1'b0;
    end

endmodule
