module dst_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_done,
    input  wire [9:0]  frame_base,
    input  wire        ring_wr_en,
    input  wire [9:0]  ring_wr_addr,
    output reg         ac_start,
    output reg  [2:0]  ac_channel,
    input  wire        ac_done,
    output reg         lev_start,
    output reg  [2:0]  lev_channel,
    input  wire        lev_done,
    input  wire [7:0]  lev_order,
    output reg         pr_load_start,
    output reg         pr_pass1_start,
    output reg         pr_pass2_start,
    output reg  [2:0]  pr_channel,
    output reg  [7:0]  pr_order,
    input  wire        pr_done,
    input  wire [6:0]  pr_table_len,
    output reg         cd_start,
    output reg         cd_count_only,
    input  wire        cd_done,
    input  wire [19:0] cd_total_bits,
    output reg         pk_header_word,
    output reg         pk_dst_header,
    output reg         pk_coded,
    output reg         pk_plain,
    output wire        pk_bad,
    output wire        pk_plain_frame,
    output wire [15:0] pk_len,
    input  wire        pk_done,
    input  wire        pk_header_written,
    output reg  [9:0]  base,
    output wire [47:0] orders,
    output wire [41:0] table_lens,
    output wire [5:0]  ring_autocorr,
    output wire [5:0]  ring_predict,
    output wire [5:0]  ring_packer,
    output wire        tab_b_packer,
    output wire        idle,
    output reg         deadline_error,
    output reg         frame_sent,
    output reg         frame_end,
    output reg  [23:0] frame_cycles
);

    localparam [3:0] S_IDLE     = 4'd0;
    localparam [3:0] S_STEP     = 4'd1;
    localparam [3:0] S_RUN      = 4'd2;
    localparam [3:0] S_COUNT    = 4'd3;
    localparam [3:0] S_SUM      = 4'd4;
    localparam [3:0] S_DECIDE   = 4'd5;
    localparam [3:0] S_HEADER   = 4'd6;
    localparam [3:0] S_DST      = 4'd7;
    localparam [3:0] S_CODE     = 4'd8;
    localparam [3:0] S_PLAIN    = 4'd9;
    localparam [3:0] S_BAD      = 4'd10;
    localparam [3:0] S_FINISH   = 4'd11;

    localparam [16:0] PLAIN_BYTES = 17'd28225;

    // fixed header bits plus the length and flag fields of six filters and six tables
    localparam [13:0] HEADER_FIXED_BITS = 14'd113;

    reg [3:0]  state;
    reg [2:0]  step;
    reg        ac_wait;
    reg        lev_wait;
    reg        pr_wait;
    reg        pr_loading;
    reg        cd_wait;
    reg        pk_wait;

    // current frame
    reg        open;
    reg        error;
    reg [23:0] cycles;
    reg        active;
    reg        plain_frame;
    reg [15:0] length;
    reg [13:0] header_bits;
    reg [17:0] coded_bytes;

    // waiting frame
    reg        wait_valid;
    reg [9:0]  wait_base;
    reg        wait_error;
    reg [23:0] wait_cycles;

    reg [7:0] order0;
    reg [7:0] order1;
    reg [7:0] order2;
    reg [7:0] order3;
    reg [7:0] order4;
    reg [7:0] order5;
    reg [6:0] table_len0;
    reg [6:0] table_len1;
    reg [6:0] table_len2;
    reg [6:0] table_len3;
    reg [6:0] table_len4;
    reg [6:0] table_len5;

    assign orders = {order5, order4, order3, order2, order1, order0};
    assign table_lens = {table_len5, table_len4, table_len3, table_len2, table_len1, table_len0};

    assign idle = (state == S_IDLE) && !wait_valid;

    // the header flags follow the error flag until the word is in the fifo
    assign pk_bad = error || (state == S_BAD);
    assign pk_plain_frame = plain_frame && !pk_bad;
    assign pk_len = pk_bad ? 16'd0 : length;

    wire take = (state == S_IDLE) && wait_valid;
    wire step_ac = (step <= 3'd5);
    wire step_lev = (step >= 3'd1) && (step <= 3'd6);
    wire step_pr = (step >= 3'd2);
    wire [2:0] lev_next_channel = step - 3'd1;
    wire [2:0] pr_next_channel = step - 3'd2;

    reg [7:0] order_of_pr;

    always @(*) begin
        case (pr_next_channel)
            3'd0: order_of_pr = order0;
            3'd1: order_of_pr = order1;
            3'd2: order_of_pr = order2;
            3'd3: order_of_pr = order3;
            3'd4: order_of_pr = order4;
            default: order_of_pr = order5;
        endcase
    end

    // header bit count of the analysed channels
    wire [7:0]  filter_len = (lev_order == 8'd0) ? 8'd1 : lev_order;
    wire [13:0] filter_bits = {2'd0, filter_len, 3'd0} + {5'd0, filter_len};
    wire [13:0] table_bits = {4'd0, pr_table_len, 3'd0} - {7'd0, pr_table_len};
    wire        lev_finished = (state == S_RUN) && lev_wait && lev_done;
    wire        pr_finished = (state == S_RUN) && pr_wait && !pr_loading && pr_done;

    // coded length, the header bits plus one leading zero bit plus the stream, rounded up to bytes
    wire [20:0] stream_bits = {1'b0, cd_total_bits} + {7'd0, header_bits} + 21'd8;

    // deadline monitor
    wire hit_current = open && ring_wr_en && (ring_wr_addr == base);
    wire hit_waiting = wait_valid && ring_wr_en && (ring_wr_addr == wait_base);
    wire drop = frame_done && wait_valid && !take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
            wait_base <= 10'd0;
            wait_error <= 1'b0;
            wait_cycles <= 24'd0;
        end else begin
            if (wait_valid && (wait_cycles != 24'hFFFFFF))
                wait_cycles <= wait_cycles + 24'd1;
            if (hit_waiting)
                wait_error <= 1'b1;
            if (take)
                wait_valid <= 1'b0;
            if (frame_done && !drop) begin
                wait_valid <= 1'b1;
                wait_base <= frame_base;
                wait_error <= 1'b0;
                wait_cycles <= 24'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            deadline_error <= 1'b0;
        else
            deadline_error <= (hit_current && !error) || (hit_waiting && !wait_error) || drop;
    end

    // unit ownership
    wire in_step = (state == S_STEP) || (state == S_RUN);
    wire in_pass2 = (state == S_COUNT) || (state == S_CODE);

    assign ring_autocorr = (in_step && step_ac) ? (6'd1 << step) : 6'd0;
    assign ring_predict = (in_step && step_pr) ? (6'd1 << pr_next_channel) : (in_pass2 ? 6'h3F : 6'd0);
    assign ring_packer = (state == S_PLAIN) ? 6'h3F : 6'd0;
    assign tab_b_packer = (state == S_DST);

    // frame schedule
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            step <= 3'd0;
            ac_wait <= 1'b0;
            lev_wait <= 1'b0;
            pr_wait <= 1'b0;
            pr_loading <= 1'b0;
            cd_wait <= 1'b0;
            pk_wait <= 1'b0;
            open <= 1'b0;
            error <= 1'b0;
            active <= 1'b0;
            cycles <= 24'd0;
            base <= 10'd0;
            plain_frame <= 1'b0;
            length <= 16'd0;
            header_bits <= 14'd0;
            coded_bytes <= 18'd0;
            ac_start <= 1'b0;
            ac_channel <= 3'd0;
            lev_start <= 1'b0;
            lev_channel <= 3'd0;
            pr_load_start <= 1'b0;
            pr_pass1_start <= 1'b0;
            pr_pass2_start <= 1'b0;
            pr_channel <= 3'd0;
            pr_order <= 8'd0;
            cd_start <= 1'b0;
            cd_count_only <= 1'b0;
            pk_header_word <= 1'b0;
            pk_dst_header <= 1'b0;
            pk_coded <= 1'b0;
            pk_plain <= 1'b0;
            frame_sent <= 1'b0;
            frame_end <= 1'b0;
            frame_cycles <= 24'd0;
            order0 <= 8'd0;
            order1 <= 8'd0;
            order2 <= 8'd0;
            order3 <= 8'd0;
            order4 <= 8'd0;
            order5 <= 8'd0;
            table_len0 <= 7'd0;
            table_len1 <= 7'd0;
            table_len2 <= 7'd0;
            table_len3 <= 7'd0;
            table_len4 <= 7'd0;
            table_len5 <= 7'd0;
        end else begin
            ac_start <= 1'b0;
            lev_start <= 1'b0;
            pr_load_start <= 1'b0;
            pr_pass1_start <= 1'b0;
            pr_pass2_start <= 1'b0;
            cd_start <= 1'b0;
            pk_header_word <= 1'b0;
            pk_dst_header <= 1'b0;
            pk_coded <= 1'b0;
            pk_plain <= 1'b0;
            frame_sent <= 1'b0;
            frame_end <= 1'b0;

            if (active && (cycles != 24'hFFFFFF))
                cycles <= cycles + 24'd1;
            if (hit_current)
                error <= 1'b1;

            // results of the analysis units
            if (lev_finished) begin
                case (lev_channel)
                    3'd0: order0 <= lev_order;
                    3'd1: order1 <= lev_order;
                    3'd2: order2 <= lev_order;
                    3'd3: order3 <= lev_order;
                    3'd4: order4 <= lev_order;
                    default: order5 <= lev_order;
                endcase
            end
            if (pr_finished) begin
                case (pr_channel)
                    3'd0: table_len0 <= pr_table_len;
                    3'd1: table_len1 <= pr_table_len;
                    3'd2: table_len2 <= pr_table_len;
                    3'd3: table_len3 <= pr_table_len;
                    3'd4: table_len4 <= pr_table_len;
                    default: table_len5 <= pr_table_len;
                endcase
            end
            if (lev_finished && pr_finished)
                header_bits <= header_bits + filter_bits + table_bits;
            else if (lev_finished)
                header_bits <= header_bits + filter_bits;
            else if (pr_finished)
                header_bits <= header_bits + table_bits;

            case (state)
                S_IDLE: begin
                    if (take) begin
                        active <= 1'b1;
                        open <= 1'b1;
                        base <= wait_base;
                        error <= wait_error || hit_waiting;
                        cycles <= wait_cycles + 24'd1;
                        header_bits <= HEADER_FIXED_BITS;
                        step <= 3'd0;
                        if (wait_error || hit_waiting)
                            state <= S_BAD;
                        else
                            state <= S_STEP;
                    end
                end

                // channel pipeline steps
                S_STEP: begin
                    ac_start <= step_ac;
                    ac_channel <= step;
                    ac_wait <= step_ac;
                    lev_start <= step_lev;
                    lev_channel <= lev_next_channel;
                    lev_wait <= step_lev;
                    pr_load_start <= step_pr;
                    pr_channel <= pr_next_channel;
                    pr_order <= order_of_pr;
                    pr_wait <= step_pr;
                    pr_loading <= step_pr;
                    state <= S_RUN;
                end
                S_RUN: begin
                    if (ac_done)
                        ac_wait <= 1'b0;
                    if (lev_done)
                        lev_wait <= 1'b0;
                    if (pr_done && pr_loading) begin
                        pr_loading <= 1'b0;
                        pr_pass1_start <= 1'b1;
                    end
                    if (pr_finished)
                        pr_wait <= 1'b0;
                    if (!ac_wait && !lev_wait && !pr_wait) begin
                        step <= step + 3'd1;
                        if (error) begin
                            open <= 1'b0;
                            state <= S_BAD;
                        end else if (step == 3'd7) begin
                            pr_pass2_start <= 1'b1;
                            cd_start <= 1'b1;
                            cd_count_only <= 1'b1;
                            pr_wait <= 1'b1;
                            cd_wait <= 1'b1;
                            state <= S_COUNT;
                        end else begin
                            state <= S_STEP;
                        end
                    end
                end

                // pass 2a and the choice of frame type
                S_COUNT: begin
                    if (pr_done)
                        pr_wait <= 1'b0;
                    if (cd_done) begin
                        cd_wait <= 1'b0;
                        coded_bytes <= stream_bits[20:3];
                    end
                    if (!pr_wait && !cd_wait)
                        state <= S_SUM;
                end
                S_SUM: begin
                    if (coded_bytes > {1'b0, PLAIN_BYTES}) begin
                        plain_frame <= 1'b1;
                        length <= PLAIN_BYTES[15:0];
                    end else begin
                        plain_frame <= 1'b0;
                        length <= coded_bytes[15:0];
                    end
                    state <= S_DECIDE;
                end
                S_DECIDE: begin
                    pk_header_word <= 1'b1;
                    state <= S_HEADER;
                end
                S_HEADER: begin
                    if (pk_header_written) begin
                        frame_sent <= 1'b1;
                        if (error) begin
                            open <= 1'b0;
                            state <= S_FINISH;
                        end else if (plain_frame) begin
                            pk_plain <= 1'b1;
                            pk_wait <= 1'b1;
                            state <= S_PLAIN;
                        end else begin
                            pk_dst_header <= 1'b1;
                            state <= S_DST;
                        end
                    end
                end
                S_DST: begin
                    if (pk_done) begin
                        pr_pass2_start <= 1'b1;
                        cd_start <= 1'b1;
                        cd_count_only <= 1'b0;
                        pk_coded <= 1'b1;
                        pr_wait <= 1'b1;
                        cd_wait <= 1'b1;
                        pk_wait <= 1'b1;
                        state <= S_CODE;
                    end
                end
                S_CODE: begin
                    if (pr_done) begin
                        pr_wait <= 1'b0;
                        open <= 1'b0;
                    end
                    if (cd_done)
                        cd_wait <= 1'b0;
                    if (pk_done)
                        pk_wait <= 1'b0;
                    if (!pr_wait && !cd_wait && !pk_wait)
                        state <= S_FINISH;
                end
                S_PLAIN: begin
                    if (pk_done) begin
                        pk_wait <= 1'b0;
                        open <= 1'b0;
                        state <= S_FINISH;
                    end
                end

                // aborted before the header word
                S_BAD: begin
                    open <= 1'b0;
                    if (!pk_header_word && !pk_wait) begin
                        pk_header_word <= 1'b1;
                        pk_wait <= 1'b1;
                    end
                    if (pk_header_written) begin
                        pk_wait <= 1'b0;
                        frame_sent <= 1'b1;
                        state <= S_FINISH;
                    end
                end

                S_FINISH: begin
                    active <= 1'b0;
                    frame_end <= 1'b1;
                    frame_cycles <= cycles;
                    state <= S_IDLE;
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
