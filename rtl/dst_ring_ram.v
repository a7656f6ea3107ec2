module dst_ring_ram (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        wr_en,
    input  wire [9:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire        rd_req,
    input  wire [9:0]  rd_addr,
    output wire        rd_grant,
    output reg         rd_valid,
    output wire [63:0] rd_data,

    input  wire        bist_hold,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_port,
    output reg         bist_mismatch
);

    wire        blocked;
    wire        macro_men;
    wire [9:0]  macro_addr;
    wire        bist_access;
    wire        bist_read;
    wire [63:0] macro_dout;
    reg  [63:0] dout_capture;
    reg         read_pending;
    reg  [1:0]  bist_read_pipe;
    reg  [1:0]  bist_expect_pipe;

    // functional port
    assign blocked = bist_hold | bist_en;
    assign rd_grant = rd_req & ~wr_en & ~blocked;
    assign macro_men = (wr_en | rd_req) & ~blocked;
    assign macro_addr = wr_en ? wr_addr : rd_addr;

    // bist port, single-port macros take part in the port A run only
    assign bist_access = bist_men & ~bist_port;
    assign bist_read = bist_access & bist_ren;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wr_en),
        .A_REN       (rd_grant),
        .A_ADDR      (macro_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // read data capture at the macro pins
    always @(posedge clk) begin
        dout_capture <= macro_dout;
    end

    assign rd_data = dout_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            read_pending <= rd_grant;
            rd_valid <= read_pending;
        end
    end

    // bist compare
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read_pipe <= 2'b00;
            bist_expect_pipe <= 2'b00;
            bist_mismatch <= 1'b0;
        end else begin
            bist_read_pipe <= {bist_read_pipe[0], bist_read};
            bist_expect_pipe <= {bist_expect_pipe[0], bist_data};
            bist_mismatch <= bist_read_pipe[1] & (dout_capture != {64{bist_expect_pipe[1]}});
        end
    end

endmodule
