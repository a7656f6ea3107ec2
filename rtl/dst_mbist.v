module dst_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        start_toggle,
    input  wire        allowed,
    input  wire [9:0]  bist_mismatch,

    output reg         bist_hold,
    output reg         bist_en,
    output reg         bist_men,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [9:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_port,

    output reg         active,
    output reg         done,
    output reg         fail,
    output reg  [9:0]  fail_map,
    output reg         start_refused,
    output reg  [15:0] cycles
);

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] HOLD_IN    = 3'd1;
    localparam [2:0] ENABLE_IN  = 3'd2;
    localparam [2:0] MARCH      = 3'd3;
    localparam [2:0] ENABLE_OUT = 3'd4;
    localparam [2:0] HOLD_OUT   = 3'd5;
    localparam [2:0] DRAIN      = 3'd6;
    localparam [2:0] SETTLE     = 3'd7;

    localparam [2:0] LAST_ELEMENT = 3'd5;

    wire       toggle_synced;
    reg        toggle_seen;
    wire       start;
    reg  [2:0] state;
    reg  [2:0] element;
    reg        phase;
    wire       two_ops;
    wire       address_end;
    wire       element_end;
    wire       run_end;
    reg  [2:0] next_element;
    reg        next_phase;
    reg  [9:0] next_addr;
    wire       next_write;
    wire       next_data;
    wire       address_load;
    wire       address_clk;

    // start request from the tck domain
    dst_sync #(
        .WIDTH (1)
    ) u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_toggle),
        .q     (toggle_synced)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_synced;
    end

    assign start = toggle_synced ^ toggle_seen;

    // march c- position
    assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    assign address_end = bist_addr == ((element == 3'd3 || element == 3'd4) ? 10'd0 : 10'd1023);
    assign element_end = address_end && (phase || !two_ops);
    assign run_end = element_end && (element == LAST_ELEMENT);

    always @(*) begin
        next_element = element;
        next_phase = 1'b0;
        if (element == 3'd3 || element == 3'd4)
            next_addr = bist_addr - 10'd1;
        else
            next_addr = bist_addr + 10'd1;
        if (two_ops && !phase) begin
            next_phase = 1'b1;
        end else if (address_end && element == LAST_ELEMENT) begin
            next_element = 3'd0;
            next_addr = 10'd0;
        end else if (address_end) begin
            next_element = element + 3'd1;
            next_addr = (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
        end
    end

    // operation of the next position
    assign next_write = (next_element == 3'd0) || next_phase;
    assign next_data = next_phase ? ((next_element == 3'd1) || (next_element == 3'd3)) : ((next_element == 3'd2) || (next_element == 3'd4));

    // sequence and bus
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= 3'd0;
            phase <= 1'b0;
            bist_hold <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_data <= 1'b0;
            bist_port <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start && allowed) begin
                        state <= HOLD_IN;
                        bist_hold <= 1'b1;
                    end
                end

                HOLD_IN: begin
                    state <= ENABLE_IN;
                    bist_en <= 1'b1;
                end

                ENABLE_IN: begin
                    state <= MARCH;
                    element <= 3'd0;
                    phase <= 1'b0;
                    bist_men <= 1'b1;
                    bist_wen <= 1'b1;
                    bist_ren <= 1'b0;
                    bist_data <= 1'b0;
                    bist_port <= 1'b0;
                end

                MARCH: begin
                    if (run_end && bist_port) begin
                        state <= ENABLE_OUT;
                        bist_men <= 1'b0;
                        bist_wen <= 1'b0;
                        bist_ren <= 1'b0;
                    end else begin
                        element <= next_element;
                        phase <= next_phase;
                        bist_wen <= next_write;
                        bist_ren <= ~next_write;
                        bist_data <= next_data;
                        if (run_end)
                            bist_port <= 1'b1;
                    end
                end

                ENABLE_OUT: begin
                    state <= HOLD_OUT;
                    bist_en <= 1'b0;
                end

                HOLD_OUT: begin
                    state <= DRAIN;
                    bist_hold <= 1'b0;
                    bist_port <= 1'b0;
                end

                DRAIN: begin
                    state <= SETTLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // march address, held through the first operation of a position
    assign address_load = (state == ENABLE_IN) | ((state == MARCH) & (phase | !two_ops) & !(run_end & bist_port));

    dst_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n)
            bist_addr <= 10'd0;
        else
            bist_addr <= (state == MARCH) ? next_addr : 10'd0;
    end

    // status: the drain cycle lets the last compare reach fail and fail_map, and done is set
    // one cycle later, so that every status bit is stable a whole clk cycle before done rises
    // and a capture on tck that shows done also shows the final fail and fail map
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
            fail_map <= 10'd0;
            start_refused <= 1'b0;
            cycles <= 16'd0;
        end else if (state == IDLE) begin
            if (start && allowed) begin
                active <= 1'b1;
                done <= 1'b0;
                fail <= 1'b0;
                fail_map <= 10'd0;
                start_refused <= 1'b0;
                cycles <= 16'd1;
            end else if (start) begin
                start_refused <= 1'b1;
            end
        end else begin
            if (start)
                start_refused <= 1'b1;
            fail_map <= fail_map | bist_mismatch;
            fail <= fail | (|bist_mismatch);
            cycles <= cycles + 16'd1;
            if (state == SETTLE) begin
                active <= 1'b0;
                done <= 1'b1;
            end
        end
    end

endmodule
