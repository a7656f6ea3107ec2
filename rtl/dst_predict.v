module dst_predict #(
    parameter MAX_ORDER = 100
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load_start,
    input  wire         pass1_start,
    input  wire         pass2_start,
    input  wire [2:0]   channel,
    input  wire [7:0]   order_in,
    input  wire [9:0]   base,
    output wire         busy,
    output reg          done,
    output reg  [6:0]   table_len,
    output wire [5:0]   rd_req,
    output wire [59:0]  rd_addr,
    input  wire [5:0]   rd_grant,
    input  wire [5:0]   rd_valid,
    input  wire [383:0] rd_data,
    output reg          tab_req,
    output reg          tab_we,
    output reg  [8:0]   tab_addr,
    output reg  [31:0]  tab_wdata,
    input  wire         tab_rvalid,
    input  wire [31:0]  tab_rdata,
    output reg          sym_valid,
    output reg          sym_e,
    output reg  [7:0]   sym_p,
    output reg          sym_last,
    input  wire         sym_space
);

    localparam WORDS = (MAX_ORDER + 1) / 2;
    // wide enough to count to WORDS, 64 at MAX_ORDER 127 and 128
    localparam WORD_BITS = $clog2(WORDS + 1);
    localparam TAPS = 2 * WORDS;
    localparam BANK_BITS = 9 * TAPS;
    localparam GROUPS1 = (MAX_ORDER + 3) / 4;
    localparam GROUPS2 = (GROUPS1 + 3) / 4;
    localparam [15:0] LAST_BIT = 16'd37631;
    localparam [9:0] FRAME_WORDS = 10'd588;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] LOAD = 3'd1;
    localparam [2:0] PASS1 = 3'd2;
    localparam [2:0] FLUSH1 = 3'd3;
    localparam [2:0] TABLE = 3'd4;
    localparam [2:0] PASS2 = 3'd5;
    localparam [2:0] FLUSH2 = 3'd6;
    localparam [2:0] FINISH = 3'd7;

    reg  [2:0]  state;
    reg  [2:0]  unit_channel;
    reg  [9:0]  unit_base;
    reg         first_cycle;

    genvar b;
    genvar l;
    genvar j;
    integer g;

    // region base of a channel in the table RAM
    function [8:0] region;
        input [2:0] ch;
        begin
            region = {ch, 6'd0} + {2'd0, ch, 4'd0};
        end
    endfunction

    // bank load
    reg  [WORD_BITS-1:0] load_issue;
    reg  [WORD_BITS-1:0] words_used;
    reg         load_slot1;
    reg         load_slot2;
    reg         load_slot3;
    reg  [15:0] load_sum;
    wire        load_sum_clk;
    wire        load_shift;
    wire [31:0] load_word;
    wire [15:0] load_sum_next;
    wire        load_issuing;

    assign load_issuing = (state == LOAD) & (load_issue != WORDS);
    assign load_shift = load_slot3;
    assign load_word = tab_rvalid ? tab_rdata : 32'd0;
    assign load_sum_next = load_sum + {{7{load_word[8]}}, load_word[8:0]} + {{7{load_word[24]}}, load_word[24:16]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_issue <= {WORD_BITS{1'b0}};
            words_used <= {WORD_BITS{1'b0}};
            load_slot1 <= 1'b0;
            load_slot2 <= 1'b0;
            load_slot3 <= 1'b0;
        end else begin
            load_slot1 <= load_issuing;
            load_slot2 <= load_slot1;
            load_slot3 <= load_slot2;
            if (load_start) begin
                load_issue <= {WORD_BITS{1'b0}};
                words_used <= order_in[7:1] + {6'd0, order_in[0]};
            end else if (load_issuing) begin
                load_issue <= load_issue + 1'b1;
            end
        end
    end

    dst_clock_gate u_load_sum_gate (
        .clk         (clk),
        .enable      (load_start | load_shift),
        .test_enable (scan_en),
        .gated_clk   (load_sum_clk)
    );

    always @(posedge load_sum_clk or negedge rst_n) begin
        if (!rst_n)
            load_sum <= 16'd0;
        else
            load_sum <= load_start ? 16'd0 : load_sum_next;
    end

    // coefficient banks and their sums, each on its own gated clock
    wire [6*BANK_BITS-1:0] bank_bus;
    wire [95:0]            bank_sum_bus;

    generate
        for (b = 0; b < 6; b = b + 1) begin : bank
            wire              bank_clk;
            reg [BANK_BITS-1:0] coef;
            reg [15:0]        coef_sum;

            dst_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_shift & (unit_channel == b)),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                coef <= {load_word[24:16], load_word[8:0], coef[BANK_BITS-1:18]};
                coef_sum <= load_sum_next;
            end

            assign bank_bus[b*BANK_BITS +: BANK_BITS] = coef;
            assign bank_sum_bus[b*16 +: 16] = coef_sum;
        end
    endgenerate

    // streaming position
    reg  [5:0]  select;
    reg  [15:0] bit_index;
    reg         streaming;
    reg  [5:0]  cur_valid;
    reg  [5:0]  pref_full;
    reg  [5:0]  req_pending;
    reg  [5:0]  outstanding;
    reg  [5:0]  active_rings;
    reg  [9:0]  fetch_word;
    reg  [9:0]  fetch_addr;
    wire        bit_index_clk;
    wire        fetch_word_clk;
    wire        fetch_addr_clk;
    wire        pass_start;
    wire        bit_step;
    wire        head_ready;
    wire        fire;
    wire        word_end;
    wire        stream_end;
    wire        fetch_start;
    wire [5:0]  consume;
    wire [5:0]  cur_load;
    wire [6*64-1:0]        cur_bus;
    wire [6*MAX_ORDER-1:0] hist_bus;
    wire        head_bit;
    reg         hist_init;

    assign pass_start = pass1_start | pass2_start;
    assign head_ready = |(select & cur_valid);
    assign fire = streaming & head_ready & ((state == PASS1) | sym_space);
    assign word_end = bit_index[5:0] == 6'd63;
    assign bit_step = fire & ((state == PASS1) | select[5]);
    assign stream_end = (bit_index == LAST_BIT) & ((state == PASS1) | select[5]);
    assign consume = {6{fire}} & select;
    assign cur_load = pref_full & (~cur_valid | (consume & {6{word_end}}));
    assign head_bit = |(select & {cur_bus[320], cur_bus[256], cur_bus[192], cur_bus[128], cur_bus[64], cur_bus[0]});
    assign fetch_start = streaming & (fetch_word != FRAME_WORDS) & ~|req_pending & ~|outstanding & ~|(pref_full & active_rings);
    assign rd_req = req_pending;
    assign rd_addr = {6{fetch_addr}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= 6'd0;
            streaming <= 1'b0;
            cur_valid <= 6'd0;
            pref_full <= 6'd0;
            req_pending <= 6'd0;
            outstanding <= 6'd0;
            active_rings <= 6'd0;
            hist_init <= 1'b0;
        end else begin
            hist_init <= 1'b0;
            if (pass_start) begin
                select <= pass2_start ? 6'b000001 : (6'b000001 << channel);
                active_rings <= pass2_start ? 6'b111111 : (6'b000001 << channel);
                streaming <= 1'b1;
                cur_valid <= 6'd0;
                pref_full <= 6'd0;
                req_pending <= 6'd0;
                outstanding <= 6'd0;
                hist_init <= 1'b1;
            end else begin
                if (fire) begin
                    if (state == PASS2)
                        select <= {select[4:0], select[5]};
                    if (stream_end)
                        streaming <= 1'b0;
                end
                cur_valid <= (cur_valid & ~(consume & {6{word_end}})) | cur_load;
                pref_full <= (pref_full & ~cur_load) | rd_valid;
                outstanding <= (outstanding & ~rd_valid) | (req_pending & rd_grant);
                if (fetch_start)
                    req_pending <= active_rings;
                else
                    req_pending <= req_pending & ~rd_grant;
            end
        end
    end

    dst_clock_gate u_bit_index_gate (
        .clk         (clk),
        .enable      (pass_start | bit_step),
        .test_enable (scan_en),
        .gated_clk   (bit_index_clk)
    );

    always @(posedge bit_index_clk or negedge rst_n) begin
        if (!rst_n)
            bit_index <= 16'd0;
        else
            bit_index <= pass_start ? 16'd0 : bit_index + 16'd1;
    end

    // fetch position
    dst_clock_gate u_fetch_word_gate (
        .clk         (clk),
        .enable      (pass_start | fetch_start),
        .test_enable (scan_en),
        .gated_clk   (fetch_word_clk)
    );

    dst_clock_gate u_fetch_addr_gate (
        .clk         (clk),
        .enable      (fetch_start & ~pass_start),
        .test_enable (scan_en),
        .gated_clk   (fetch_addr_clk)
    );

    always @(posedge fetch_word_clk or negedge rst_n) begin
        if (!rst_n)
            fetch_word <= 10'd0;
        else
            fetch_word <= pass_start ? 10'd0 : fetch_word + 10'd1;
    end

    always @(posedge fetch_addr_clk or negedge rst_n) begin
        if (!rst_n)
            fetch_addr <= 10'd0;
        else
            fetch_addr <= unit_base + fetch_word;
    end

    // ring words, a current word shifting out LSB first and a prefetched word per ring
    generate
        for (b = 0; b < 6; b = b + 1) begin : ring
            wire              cur_clk;
            wire              pref_clk;
            reg [63:0]        cur;
            reg [63:0]        pref;
            reg [MAX_ORDER-1:0] hist;
            wire              hist_clk;

            dst_clock_gate u_cur_gate (
                .clk         (clk),
                .enable      (consume[b] | cur_load[b]),
                .test_enable (scan_en),
                .gated_clk   (cur_clk)
            );

            dst_clock_gate u_pref_gate (
                .clk         (clk),
                .enable      (rd_valid[b]),
                .test_enable (scan_en),
                .gated_clk   (pref_clk)
            );

            dst_clock_gate u_hist_gate (
                .clk         (clk),
                .enable      (hist_init | consume[b]),
                .test_enable (scan_en),
                .gated_clk   (hist_clk)
            );

            always @(posedge cur_clk) begin
                cur <= cur_load[b] ? pref : {1'b0, cur[63:1]};
            end

            always @(posedge pref_clk) begin
                pref <= rd_data[b*64 +: 64];
            end

            // history starts as the decoder's 0xaa status bytes, newest bit in position 0
            always @(posedge hist_clk) begin
                if (hist_init)
                    hist <= {(MAX_ORDER + 1) / 2{2'b10}};
                else
                    hist <= {hist[MAX_ORDER-2:0], head_bit};
            end

            assign cur_bus[b*64 +: 64] = cur;
            assign hist_bus[b*MAX_ORDER +: MAX_ORDER] = hist;
        end
    endgenerate

    // tap terms, c[l] where the history bit is 1
    wire [36*GROUPS1-1:0] terms;
    wire [11*GROUPS1-1:0] level1_next;
    reg  [11*GROUPS1-1:0] level1;
    wire        level1_clk;
    reg         v1;
    reg         x1;
    reg  [2:0]  ch1;
    reg         last1;

    generate
        for (l = 0; l < 4 * GROUPS1; l = l + 1) begin : tap
            if (l < MAX_ORDER) begin : used
                assign terms[9*l +: 9] = ({9{select[0] & hist_bus[l]}} & bank_bus[9*l +: 9])
                                       | ({9{select[1] & hist_bus[MAX_ORDER + l]}} & bank_bus[BANK_BITS + 9*l +: 9])
                                       | ({9{select[2] & hist_bus[2*MAX_ORDER + l]}} & bank_bus[2*BANK_BITS + 9*l +: 9])
                                       | ({9{select[3] & hist_bus[3*MAX_ORDER + l]}} & bank_bus[3*BANK_BITS + 9*l +: 9])
                                       | ({9{select[4] & hist_bus[4*MAX_ORDER + l]}} & bank_bus[4*BANK_BITS + 9*l +: 9])
                                       | ({9{select[5] & hist_bus[5*MAX_ORDER + l]}} & bank_bus[5*BANK_BITS + 9*l +: 9]);
            end else begin : unused
                assign terms[9*l +: 9] = 9'd0;
            end
        end
    endgenerate

    // adder tree, stage 1: groups of four terms
    generate
        for (l = 0; l < GROUPS1; l = l + 1) begin : group1
            assign level1_next[11*l +: 11] = {{2{terms[36*l+8]}}, terms[36*l +: 9]}
                                           + {{2{terms[36*l+17]}}, terms[36*l+9 +: 9]}
                                           + {{2{terms[36*l+26]}}, terms[36*l+18 +: 9]}
                                           + {{2{terms[36*l+35]}}, terms[36*l+27 +: 9]};
        end
    endgenerate

    // each stage of the tree clocks only while a filter pass is in it
    dst_clock_gate u_level1_gate (
        .clk         (clk),
        .enable      (fire | v1),
        .test_enable (scan_en),
        .gated_clk   (level1_clk)
    );

    always @(posedge level1_clk) begin
        level1 <= level1_next;
    end

    // channel number of the head
    reg  [2:0]  head_channel;

    always @(*) begin
        case (select)
            6'b000010: head_channel = 3'd1;
            6'b000100: head_channel = 3'd2;
            6'b001000: head_channel = 3'd3;
            6'b010000: head_channel = 3'd4;
            6'b100000: head_channel = 3'd5;
            default:   head_channel = 3'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1 <= 1'b0;
            x1 <= 1'b0;
            ch1 <= 3'd0;
            last1 <= 1'b0;
        end else begin
            v1 <= fire;
            x1 <= head_bit;
            ch1 <= head_channel;
            last1 <= stream_end;
        end
    end

    // stage 2: groups of four partial sums, and the channel's coefficient sum
    wire [13*GROUPS2-1:0] level2_next;
    wire [11*4*GROUPS2-1:0] level1_padded;
    reg  [13*GROUPS2-1:0] level2;
    reg  [15:0] sum2;
    wire        level2_clk;
    wire        sum2_clk;
    reg         v2;
    reg         x2;
    reg  [2:0]  ch2;
    reg         last2;

    assign level1_padded[11*GROUPS1-1:0] = level1;

    generate
        if (4 * GROUPS2 > GROUPS1) begin : pad
            assign level1_padded[44*GROUPS2-1:11*GROUPS1] = {11*(4*GROUPS2-GROUPS1){1'b0}};
        end
    endgenerate

    generate
        for (l = 0; l < GROUPS2; l = l + 1) begin : group2
            assign level2_next[13*l +: 13] = {{2{level1_padded[44*l+10]}}, level1_padded[44*l +: 11]}
                                           + {{2{level1_padded[44*l+21]}}, level1_padded[44*l+11 +: 11]}
                                           + {{2{level1_padded[44*l+32]}}, level1_padded[44*l+22 +: 11]}
                                           + {{2{level1_padded[44*l+43]}}, level1_padded[44*l+33 +: 11]};
        end
    endgenerate

    dst_clock_gate u_level2_gate (
        .clk         (clk),
        .enable      (v1 | v2),
        .test_enable (scan_en),
        .gated_clk   (level2_clk)
    );

    dst_clock_gate u_sum2_gate (
        .clk         (clk),
        .enable      (v1 | v2),
        .test_enable (scan_en),
        .gated_clk   (sum2_clk)
    );

    always @(posedge level2_clk) begin
        level2 <= level2_next;
    end

    always @(posedge sum2_clk) begin
        sum2 <= bank_sum_bus[16*ch1 +: 16];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v2 <= 1'b0;
            x2 <= 1'b0;
            ch2 <= 3'd0;
            last2 <= 1'b0;
        end else begin
            v2 <= v1;
            x2 <= x1;
            ch2 <= ch1;
            last2 <= last1;
        end
    end

    // stage 3: predict = 2 * (sum of selected c) - (sum of all c), modulo 2^16
    reg  [15:0] predict_next;
    reg  [15:0] predict3;
    wire        predict3_clk;
    reg         v3;
    reg         x3;
    reg  [2:0]  ch3;
    reg         last3;

    always @(*) begin
        predict_next = 16'd0 - sum2;
        for (g = 0; g < GROUPS2; g = g + 1) begin
            predict_next = predict_next + {{2{level2[13*g+12]}}, level2[13*g +: 13], 1'b0};
        end
    end

    dst_clock_gate u_predict3_gate (
        .clk         (clk),
        .enable      (v2 | v3),
        .test_enable (scan_en),
        .gated_clk   (predict3_clk)
    );

    always @(posedge predict3_clk) begin
        predict3 <= predict_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v3 <= 1'b0;
            x3 <= 1'b0;
            ch3 <= 3'd0;
            last3 <= 1'b0;
        end else begin
            v3 <= v2;
            x3 <= x2;
            ch3 <= ch2;
            last3 <= last2;
        end
    end

    // stage 4: residual and magnitude index
    wire [16:0] magnitude;
    reg  [5:0]  index4;
    reg         e4;
    reg         v4;
    reg  [2:0]  ch4;
    reg         last4;

    wire [5:0]  index_next;

    assign magnitude = predict3[15] ? (17'd0 - {1'b1, predict3}) : {1'b0, predict3};
    assign index_next = (magnitude[16:9] != 8'd0) ? 6'd63 : magnitude[8:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index4 <= 6'd0;
            e4 <= 1'b0;
            v4 <= 1'b0;
            ch4 <= 3'd0;
            last4 <= 1'b0;
        end else begin
            index4 <= index_next;
            e4 <= x3 ^ predict3[15];
            v4 <= v3;
            ch4 <= ch3;
            last4 <= last3;
        end
    end

    // bin counters, one gated clock per bin, read one cycle and written the next
    reg         bins_clear;
    reg  [5:0]  max_index;
    reg  [5:0]  table_index;
    reg  [5:0]  read_index;
    reg  [5:0]  count_index;
    reg         count_valid;
    reg         count_e;
    reg  [15:0] total_sel;
    reg  [15:0] wrong_sel;
    wire [1023:0] total_bus;
    wire [1023:0] wrong_bus;
    wire [15:0] total_next;
    wire [15:0] wrong_next;
    wire        counting;
    wire        forward;
    wire        select_on;
    wire        total_sel_clk;
    wire        wrong_sel_clk;

    assign counting = v4 & (state == PASS1 || state == FLUSH1);
    assign total_next = bins_clear ? 16'd0 : total_sel + 16'd1;
    assign wrong_next = bins_clear ? 16'd0 : wrong_sel + {15'd0, ~count_e};

    // a bin written this cycle is read back from the incrementer, not from its flops
    assign forward = count_valid & (count_index == read_index);

    // the bins are read while pass 1 counts and while the table is built
    assign select_on = counting | count_valid | (state == TABLE);

    generate
        for (j = 0; j < 64; j = j + 1) begin : bin
            wire       bin_clk;
            reg [15:0] total;
            reg [15:0] wrong;

            dst_clock_gate u_gate (
                .clk         (clk),
                .enable      (bins_clear | (count_valid & (count_index == j))),
                .test_enable (scan_en),
                .gated_clk   (bin_clk)
            );

            always @(posedge bin_clk) begin
                total <= total_next;
                wrong <= wrong_next;
            end

            assign total_bus[16*j +: 16] = total;
            assign wrong_bus[16*j +: 16] = wrong;
        end
    endgenerate

    dst_clock_gate u_total_sel_gate (
        .clk         (clk),
        .enable      (select_on),
        .test_enable (scan_en),
        .gated_clk   (total_sel_clk)
    );

    dst_clock_gate u_wrong_sel_gate (
        .clk         (clk),
        .enable      (select_on),
        .test_enable (scan_en),
        .gated_clk   (wrong_sel_clk)
    );

    always @(posedge total_sel_clk) begin
        total_sel <= forward ? total_next : total_bus[16*read_index +: 16];
    end

    always @(posedge wrong_sel_clk) begin
        wrong_sel <= forward ? wrong_next : wrong_bus[16*read_index +: 16];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bins_clear <= 1'b0;
            max_index <= 6'd0;
            read_index <= 6'd0;
            count_index <= 6'd0;
            count_valid <= 1'b0;
            count_e <= 1'b0;
        end else begin
            bins_clear <= pass1_start;
            read_index <= (state == TABLE) ? table_index : index_next;
            count_index <= read_index;
            count_valid <= counting;
            count_e <= e4;
            if (pass1_start)
                max_index <= 6'd0;
            else if (counting && index4 > max_index)
                max_index <= index4;
        end
    end

    // table: p = clamp(floor((wrong * 256 + total / 2) / total), 1, 128) by restoring division
    reg         dividing;
    reg         finishing;
    reg  [1:0]  settle;
    reg  [3:0]  div_step;
    reg  [24:0] remainder;
    reg  [23:0] divisor;
    reg  [8:0]  quotient;
    reg  [31:0] table_word;
    reg         entry_ready;
    reg  [7:0]  entry;
    wire [24:0] difference;
    wire [7:0]  clamped;
    wire        table_step;
    wire        divide_step;
    wire        divide_start;
    wire        entry_load;
    wire        entry_push;
    wire        remainder_clk;
    wire        divisor_clk;
    wire        quotient_clk;
    wire        table_word_clk;
    wire        entry_clk;

    assign difference = remainder - {1'b0, divisor};
    assign clamped = (quotient > 9'd128) ? 8'd128 : ((quotient == 9'd0) ? 8'd1 : quotient[7:0]);

    assign table_step = (state == TABLE) & ~entry_ready & (settle == 2'd0);
    assign divide_step = table_step & dividing;
    assign divide_start = table_step & ~dividing & ~finishing & (table_index <= max_index) & (total_sel != 16'd0);
    assign entry_load = table_step & ~dividing & (finishing | (table_index > max_index) | (total_sel == 16'd0));
    assign entry_push = (state == TABLE) & entry_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_index <= 6'd0;
            dividing <= 1'b0;
            finishing <= 1'b0;
            settle <= 2'd0;
            div_step <= 4'd0;
            entry_ready <= 1'b0;
        end else if (state != TABLE) begin
            table_index <= 6'd0;
            dividing <= 1'b0;
            finishing <= 1'b0;
            entry_ready <= 1'b0;
            settle <= 2'd2;
        end else begin
            entry_ready <= 1'b0;
            if (entry_ready) begin
                table_index <= table_index + 6'd1;
                settle <= 2'd2;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end else if (dividing) begin
                div_step <= div_step - 4'd1;
                if (div_step == 4'd0) begin
                    dividing <= 1'b0;
                    finishing <= 1'b1;
                end
            end else if (finishing) begin
                finishing <= 1'b0;
                entry_ready <= 1'b1;
            end else if (table_index > max_index) begin
                entry_ready <= 1'b1;
            end else if (total_sel == 16'd0) begin
                entry_ready <= 1'b1;
            end else begin
                dividing <= 1'b1;
                div_step <= 4'd8;
            end
        end
    end

    // divider registers
    dst_clock_gate u_remainder_gate (
        .clk         (clk),
        .enable      ((divide_step & ~difference[24]) | divide_start),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk)
    );

    dst_clock_gate u_divisor_gate (
        .clk         (clk),
        .enable      (divide_step | divide_start),
        .test_enable (scan_en),
        .gated_clk   (divisor_clk)
    );

    dst_clock_gate u_quotient_gate (
        .clk         (clk),
        .enable      (divide_step | divide_start),
        .test_enable (scan_en),
        .gated_clk   (quotient_clk)
    );

    always @(posedge remainder_clk or negedge rst_n) begin
        if (!rst_n)
            remainder <= 25'd0;
        else
            remainder <= dividing ? difference : {1'b0, wrong_sel, 8'd0} + {10'd0, total_sel[15:1]};
    end

    always @(posedge divisor_clk or negedge rst_n) begin
        if (!rst_n)
            divisor <= 24'd0;
        else
            divisor <= dividing ? {1'b0, divisor[23:1]} : {total_sel, 8'd0};
    end

    always @(posedge quotient_clk or negedge rst_n) begin
        if (!rst_n)
            quotient <= 9'd0;
        else
            quotient <= dividing ? {quotient[7:0], ~difference[24]} : 9'd0;
    end

    // table entries
    dst_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    dst_clock_gate u_table_word_gate (
        .clk         (clk),
        .enable      (entry_push),
        .test_enable (scan_en),
        .gated_clk   (table_word_clk)
    );

    always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
            entry <= 8'd0;
        else if (finishing)
            entry <= clamped;
        else
            entry <= (table_index > max_index) ? 8'd0 : 8'd1;
    end

    always @(posedge table_word_clk or negedge rst_n) begin
        if (!rst_n)
            table_word <= 32'd0;
        else
            table_word <= {entry, table_word[31:8]};
    end

    // symbol pipeline behind the table read
    reg         v5;
    reg         v6;
    reg         v7;
    reg         e5;
    reg         e6;
    reg         e7;
    reg  [1:0]  byte5;
    reg  [1:0]  byte6;
    reg  [1:0]  byte7;
    reg         last5;
    reg         last6;
    reg         last7;
    wire        symbol_read;

    assign symbol_read = v4 & (state == PASS2 || state == FLUSH2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v5 <= 1'b0;
            v6 <= 1'b0;
            v7 <= 1'b0;
            e5 <= 1'b0;
            e6 <= 1'b0;
            e7 <= 1'b0;
            byte5 <= 2'd0;
            byte6 <= 2'd0;
            byte7 <= 2'd0;
            last5 <= 1'b0;
            last6 <= 1'b0;
            last7 <= 1'b0;
        end else begin
            v5 <= symbol_read;
            v6 <= v5;
            v7 <= v6;
            e5 <= e4;
            e6 <= e5;
            e7 <= e6;
            byte5 <= index4[1:0];
            byte6 <= byte5;
            byte7 <= byte6;
            last5 <= last4;
            last6 <= last5;
            last7 <= last6;
        end
    end

    // symbols to the coder, the first one of a pass carries the filter's c[0] of channel 0
    wire [6:0] c0_low;
    wire [6:0] c0_reversed;
    wire       first_symbol;
    wire       sym_p_clk;

    assign c0_low = bank_bus[6:0];
    assign first_symbol = (state == PASS2) & first_cycle;

    generate
        for (l = 0; l < 7; l = l + 1) begin : reverse
            assign c0_reversed[l] = c0_low[6 - l];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_e <= 1'b0;
            sym_last <= 1'b0;
        end else begin
            sym_valid <= 1'b0;
            sym_last <= 1'b0;
            if (first_symbol) begin
                sym_valid <= 1'b1;
                sym_e <= 1'b0;
            end else if (v7) begin
                sym_valid <= 1'b1;
                sym_e <= e7;
                sym_last <= last7;
            end
        end
    end

    dst_clock_gate u_sym_p_gate (
        .clk         (clk),
        .enable      (first_symbol | v7),
        .test_enable (scan_en),
        .gated_clk   (sym_p_clk)
    );

    always @(posedge sym_p_clk or negedge rst_n) begin
        if (!rst_n)
            sym_p <= 8'd0;
        else
            sym_p <= first_symbol ? {1'b0, c0_reversed} + 8'd1 : tab_rdata[8*byte7 +: 8];
    end

    // table RAM port B
    wire table_write;
    wire tab_addr_clk;
    wire tab_wdata_clk;

    assign table_write = entry_push & (table_index[1:0] == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tab_req <= 1'b0;
            tab_we <= 1'b0;
        end else begin
            tab_req <= 1'b0;
            tab_we <= 1'b0;
            if (load_issuing) begin
                tab_req <= load_issue < words_used;
            end else if (table_write) begin
                tab_req <= 1'b1;
                tab_we <= 1'b1;
            end else if (symbol_read) begin
                tab_req <= 1'b1;
            end
        end
    end

    dst_clock_gate u_tab_addr_gate (
        .clk         (clk),
        .enable      (load_issuing | table_write | symbol_read),
        .test_enable (scan_en),
        .gated_clk   (tab_addr_clk)
    );

    // a table write never falls in a load, the two states differ
    dst_clock_gate u_tab_wdata_gate (
        .clk         (clk),
        .enable      (table_write),
        .test_enable (scan_en),
        .gated_clk   (tab_wdata_clk)
    );

    always @(posedge tab_addr_clk or negedge rst_n) begin
        if (!rst_n)
            tab_addr <= 9'd0;
        else if (load_issuing)
            tab_addr <= region(unit_channel) + {{(9 - WORD_BITS){1'b0}}, load_issue};
        else if (table_write)
            tab_addr <= region(unit_channel) + 9'd64 + {5'd0, table_index[5:2]};
        else
            tab_addr <= region(ch4) + 9'd64 + {5'd0, index4[5:2]};
    end

    always @(posedge tab_wdata_clk or negedge rst_n) begin
        if (!rst_n)
            tab_wdata <= 32'd0;
        else
            tab_wdata <= {entry, table_word[31:8]};
    end

    // sequencing
    wire pipe_empty;
    wire base_load;
    wire unit_base_clk;

    assign pipe_empty = ~(v1 | v2 | v3 | v4 | v5 | v6 | v7 | count_valid);
    assign busy = state != IDLE;
    assign base_load = (state == IDLE) & ~load_start & pass_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            unit_channel <= 3'd0;
            first_cycle <= 1'b0;
            done <= 1'b0;
            table_len <= 7'd0;
        end else begin
            done <= 1'b0;
            first_cycle <= 1'b0;
            case (state)
                IDLE: begin
                    if (load_start) begin
                        state <= LOAD;
                        unit_channel <= channel;
                    end else if (pass1_start) begin
                        state <= PASS1;
                        unit_channel <= channel;
                    end else if (pass2_start) begin
                        state <= PASS2;
                        first_cycle <= 1'b1;
                    end
                end
                LOAD: begin
                    if (!load_issuing && !load_slot1 && !load_slot2 && !load_slot3) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
                PASS1: begin
                    if (!streaming)
                        state <= FLUSH1;
                end
                FLUSH1: begin
                    if (pipe_empty)
                        state <= TABLE;
                end
                TABLE: begin
                    if (entry_ready && table_index == 6'd63) begin
                        state <= FINISH;
                        table_len <= {1'b0, max_index} + 7'd1;
                    end
                end
                FINISH: begin
                    state <= IDLE;
                    done <= 1'b1;
                end
                PASS2: begin
                    if (!streaming)
                        state <= FLUSH2;
                end
                FLUSH2: begin
                    if (pipe_empty) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    dst_clock_gate u_unit_base_gate (
        .clk         (clk),
        .enable      (base_load),
        .test_enable (scan_en),
        .gated_clk   (unit_base_clk)
    );

    always @(posedge unit_base_clk or negedge rst_n) begin
        if (!rst_n)
            unit_base <= 10'd0;
        else
            unit_base <= base;
    end

endmodule
