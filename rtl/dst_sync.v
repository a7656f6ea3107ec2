module dst_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_first;
    reg [WIDTH-1:0] sync_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_first <= {WIDTH{1'b0}};
            sync_second <= {WIDTH{1'b0}};
        end else begin
            sync_first <= d;
            sync_second <= sync_first;
        end
    end

    assign q = sync_second;

endmodule
