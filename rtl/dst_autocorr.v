module dst_autocorr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [2:0]  channel,
    input  wire [9:0]  base,
    output reg         busy,
    output reg         done,
    output reg         rd_req,
    output reg  [9:0]  rd_addr,
    input  wire        rd_grant,
    input  wire        rd_valid,
    input  wire [63:0] rd_data,
    output reg         acf_req,
    output wire        acf_we,
    output reg  [7:0]  acf_addr,
    output wire [47:0] acf_wdata,
    input  wire        acf_grant
);

    localparam LAGS = 128;
    localparam WORDS = 588;
    localparam COPIES = 8;

    // frame read state
    reg        streaming;
    reg [9:0]  words_requested;
    reg        read_pending;
    reg [63:0] current_word;
    reg        current_valid;
    reg [63:0] next_word;
    reg        next_valid;
    reg [5:0]  bit_position;
    reg [9:0]  words_used;
    reg        slot;

    wire take_bit = streaming & current_valid;
    wire last_bit_of_word = take_bit & (bit_position == 6'd63);
    wire last_word = (words_used == WORDS - 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            streaming <= 1'b0;
            slot <= 1'b0;
        end else if (start && !busy) begin
            busy <= 1'b1;
            streaming <= 1'b1;
            slot <= channel[0];
        end else begin
            if (last_bit_of_word && last_word)
                streaming <= 1'b0;
            if (done)
                busy <= 1'b0;
        end
    end

    // word prefetch
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req <= 1'b0;
            rd_addr <= 10'd0;
            words_requested <= 10'd0;
            read_pending <= 1'b0;
        end else if (start && !busy) begin
            rd_req <= 1'b1;
            rd_addr <= base;
            words_requested <= 10'd0;
            read_pending <= 1'b0;
        end else begin
            if (rd_req && rd_grant) begin
                rd_req <= 1'b0;
                read_pending <= 1'b1;
                words_requested <= words_requested + 10'd1;
            end else if (!rd_req && !read_pending && !next_valid && streaming && words_requested != WORDS) begin
                rd_req <= 1'b1;
                rd_addr <= rd_addr + 10'd1;
            end
            if (rd_valid)
                read_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            bit_position <= 6'd0;
            words_used <= 10'd0;
        end else if (start && !busy) begin
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            bit_position <= 6'd0;
            words_used <= 10'd0;
        end else begin
            if (take_bit)
                bit_position <= bit_position + 6'd1;
            if (last_bit_of_word)
                words_used <= words_used + 10'd1;

            if (rd_valid && (!current_valid || last_bit_of_word) && !next_valid)
                current_valid <= 1'b1;
            else if (last_bit_of_word)
                current_valid <= next_valid;

            if (rd_valid && current_valid && !last_bit_of_word)
                next_valid <= 1'b1;
            else if (last_bit_of_word)
                next_valid <= rd_valid & next_valid;
        end
    end

    always @(posedge clk) begin
        if (rd_valid && (!current_valid || last_bit_of_word) && !next_valid)
            current_word <= rd_data;
        else if (last_bit_of_word)
            current_word <= next_word;

        if (rd_valid && current_valid && !last_bit_of_word)
            next_word <= rd_data;
    end

    // newest bit in several copies to split its fanout over the lags
    (* keep *) reg [COPIES-1:0] newest;
    reg                         newest_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest <= {COPIES{1'b0}};
            newest_valid <= 1'b0;
        end else begin
            newest <= {COPIES{current_word[bit_position]}};
            newest_valid <= take_bit;
        end
    end

    // history and lag counters
    reg [LAGS-1:0] history;
    reg [LAGS-1:0] history_valid;
    reg [16*LAGS-1:0] agreements;
    reg            unloading;
    reg [7:0]      unload_count;
    reg            drained;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= {LAGS{1'b0}};
            history_valid <= {LAGS{1'b0}};
        end else if (start && !busy) begin
            history_valid <= {LAGS{1'b0}};
        end else if (newest_valid) begin
            history <= {history[LAGS-2:0], newest[0]};
            history_valid <= {history_valid[LAGS-2:0], 1'b1};
        end
    end

    genvar lag;
    generate
        for (lag = 0; lag < LAGS; lag = lag + 1) begin : g_lag
            wire agree = (newest[lag / (LAGS / COPIES)] == history[lag]) & history_valid[lag];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    agreements[16*lag +: 16] <= 16'd0;
                else if (start && !busy)
                    agreements[16*lag +: 16] <= 16'd0;
                else if (unloading && acf_grant)
                    agreements[16*lag +: 16] <= (lag == LAGS - 1) ? 16'd0 : agreements[16*((lag + 1) % LAGS) +: 16];
                else if (newest_valid && agree)
                    agreements[16*lag +: 16] <= agreements[16*lag +: 16] + 16'd1;
            end
        end
    endgenerate

    // unload lags 1 to 128 into the acf slot
    assign acf_we = 1'b1;
    assign acf_wdata = {32'd0, agreements[15:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 1'b0;
            unloading <= 1'b0;
            unload_count <= 8'd0;
            acf_req <= 1'b0;
            acf_addr <= 8'd0;
            done <= 1'b0;
        end else begin
            drained <= busy & !streaming & !newest_valid & !unloading & !drained & !done;
            done <= 1'b0;
            if (drained) begin
                unloading <= 1'b1;
                unload_count <= 8'd0;
                acf_req <= 1'b1;
                acf_addr <= {slot, 7'd0};
            end else if (unloading && acf_grant) begin
                unload_count <= unload_count + 8'd1;
                acf_addr <= {slot, unload_count[6:0] + 7'd1};
                if (unload_count == LAGS - 1) begin
                    unloading <= 1'b0;
                    acf_req <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
