module dst_tp_ram #(
    parameter [10:0] DEPTH = 11'd512,
    parameter WIDTH = 32,
    parameter ADDR  = 9
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             a_req,
    input  wire             a_we,
    input  wire [ADDR-1:0]  a_addr,
    input  wire [WIDTH-1:0] a_wdata,
    output wire [WIDTH-1:0] a_rdata,
    output reg              a_rvalid,

    input  wire             b_req,
    input  wire             b_we,
    input  wire [ADDR-1:0]  b_addr,
    input  wire [WIDTH-1:0] b_wdata,
    output wire [WIDTH-1:0] b_rdata,
    output reg              b_rvalid,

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
    wire             a_men;
    wire             b_men;
    wire             a_read_grant;
    wire             b_read_grant;
    wire             bist_in_range;
    wire             a_bist_access;
    wire             b_bist_access;
    wire             bist_read;
    wire [WIDTH-1:0] a_dout;
    wire [WIDTH-1:0] b_dout;
    reg  [WIDTH-1:0] a_capture;
    reg  [WIDTH-1:0] b_capture;
    reg              a_read_pending;
    reg              b_read_pending;
    reg  [1:0]       bist_read_pipe;
    reg  [1:0]       bist_expect_pipe;
    reg  [1:0]       bist_port_pipe;
    wire [WIDTH-1:0] bist_capture;

    // functional ports
    assign blocked = bist_hold | bist_en;
    assign a_men = a_req & ~blocked;
    assign b_men = b_req & ~blocked;
    assign a_read_grant = a_men & ~a_we;
    assign b_read_grant = b_men & ~b_we;

    // bist, port A run then port B run
    assign bist_in_range = {1'b0, bist_addr} < DEPTH;
    assign a_bist_access = bist_men & ~bist_port & bist_in_range;
    assign b_bist_access = bist_men & bist_port & bist_in_range;
    assign bist_read = bist_men & bist_ren & bist_in_range;

    generate
        if (DEPTH == 1024) begin : g_1024x32
            RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (a_men),
                .A_WEN       (a_we),
                .A_REN       (~a_we),
                .A_ADDR      (a_addr),
                .A_DIN       (a_wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        ({WIDTH{1'b1}}),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (a_bist_access),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr[ADDR-1:0]),
                .A_BIST_DIN  ({WIDTH{bist_data}}),
                .A_BIST_BM   ({WIDTH{1'b1}}),
                .B_CLK       (clk),
                .B_MEN       (b_men),
                .B_WEN       (b_we),
                .B_REN       (~b_we),
                .B_ADDR      (b_addr),
                .B_DIN       (b_wdata),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        ({WIDTH{1'b1}}),
                .B_BIST_CLK  (clk),
                .B_BIST_EN   (bist_en),
                .B_BIST_MEN  (b_bist_access),
                .B_BIST_WEN  (bist_wen),
                .B_BIST_REN  (bist_ren),
                .B_BIST_ADDR (bist_addr[ADDR-1:0]),
                .B_BIST_DIN  ({WIDTH{bist_data}}),
                .B_BIST_BM   ({WIDTH{1'b1}})
            );
        end else begin : g_512x32
            RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (a_men),
                .A_WEN       (a_we),
                .A_REN       (~a_we),
                .A_ADDR      (a_addr),
                .A_DIN       (a_wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (a_dout),
                .A_BM        ({WIDTH{1'b1}}),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (a_bist_access),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr[ADDR-1:0]),
                .A_BIST_DIN  ({WIDTH{bist_data}}),
                .A_BIST_BM   ({WIDTH{1'b1}}),
                .B_CLK       (clk),
                .B_MEN       (b_men),
                .B_WEN       (b_we),
                .B_REN       (~b_we),
                .B_ADDR      (b_addr),
                .B_DIN       (b_wdata),
                .B_DLY       (1'b1),
                .B_DOUT      (b_dout),
                .B_BM        ({WIDTH{1'b1}}),
                .B_BIST_CLK  (clk),
                .B_BIST_EN   (bist_en),
                .B_BIST_MEN  (b_bist_access),
                .B_BIST_WEN  (bist_wen),
                .B_BIST_REN  (bist_ren),
                .B_BIST_ADDR (bist_addr[ADDR-1:0]),
                .B_BIST_DIN  ({WIDTH{bist_data}}),
                .B_BIST_BM   ({WIDTH{1'b1}})
            );
        end
    endgenerate

    // read data capture at the macro pins
    always @(posedge clk) begin
        a_capture <= a_dout;
        b_capture <= b_dout;
    end

    assign a_rdata = a_capture;
    assign b_rdata = b_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_pending <= 1'b0;
            b_read_pending <= 1'b0;
            a_rvalid <= 1'b0;
            b_rvalid <= 1'b0;
        end else begin
            a_read_pending <= a_read_grant;
            b_read_pending <= b_read_grant;
            a_rvalid <= a_read_pending;
            b_rvalid <= b_read_pending;
        end
    end

    // bist compare on the port under test
    assign bist_capture = bist_port_pipe[1] ? b_capture : a_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read_pipe <= 2'b00;
            bist_expect_pipe <= 2'b00;
            bist_port_pipe <= 2'b00;
            bist_mismatch <= 1'b0;
        end else begin
            bist_read_pipe <= {bist_read_pipe[0], bist_read};
            bist_expect_pipe <= {bist_expect_pipe[0], bist_data};
            bist_port_pipe <= {bist_port_pipe[0], bist_port};
            bist_mismatch <= bist_read_pipe[1] & (bist_capture != {WIDTH{bist_expect_pipe[1]}});
        end
    end

endmodule
