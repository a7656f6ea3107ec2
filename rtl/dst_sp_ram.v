module dst_sp_ram #(
    parameter [10:0] DEPTH = 11'd256,
    parameter WIDTH = 48,
    parameter ADDR  = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             req,
    input  wire             we,
    input  wire [ADDR-1:0]  addr,
    input  wire [WIDTH-1:0] wdata,
    output wire [WIDTH-1:0] rdata,
    output reg              rvalid,

    input  wire             bist_hold,
    input  wire             bist_en,
    input  wire             bist_men,
    input  wire             bist_wen,
    input  wire             bist_ren,
    input  wire [9:0]       bist_addr,
    input  wire             bist_data,
    input  wire             bist_port,
    output reg              bist_mismatch
);

    wire             blocked;
    wire             macro_men;
    wire             read_grant;
    wire             bist_access;
    wire             bist_read;
    wire [WIDTH-1:0] macro_dout;
    reg  [WIDTH-1:0] dout_capture;
    reg              read_pending;
    reg  [1:0]       bist_read_pipe;
    reg  [1:0]       bist_expect_pipe;

    // functional port
    assign blocked = bist_hold | bist_en;
    assign macro_men = req & ~blocked;
    assign read_grant = macro_men & ~we;

    // bist port, port A run only and only below the macro depth
    assign bist_access = bist_men & ~bist_port & ({1'b0, bist_addr} < DEPTH);
    assign bist_read = bist_access & bist_ren;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[ADDR-1:0]),
        .A_BIST_DIN  ({WIDTH{bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}})
    );

    // read data capture at the macro pins
    always @(posedge clk) begin
        dout_capture <= macro_dout;
    end

    assign rdata = dout_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            read_pending <= read_grant;
            rvalid <= read_pending;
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
            bist_mismatch <= bist_read_pipe[1] & (dout_capture != {WIDTH{bist_expect_pipe[1]}});
        end
    end

endmodule
