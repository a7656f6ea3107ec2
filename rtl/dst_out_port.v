module dst_out_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fifo_clear,
    input  wire [10:0] wr_ptr,
    output reg  [10:0] rd_ptr,
    output wire        fifo_empty,
    output wire        idle,
    output reg         fifo_req,
    output wire        fifo_we,
    output wire [9:0]  fifo_addr,
    output wire [31:0] fifo_wdata,
    input  wire [31:0] fifo_rdata,
    input  wire        fifo_rvalid,
    input  wire        ready_sync,
    output reg         out_clk,
    output reg  [7:0]  out_data,
    output reg         out_valid
);

    reg [1:0]  phase;
    reg [31:0] word;
    reg        word_held;
    reg        read_pending;
    reg [1:0]  byte_index;

    wire launch;

    assign fifo_empty = (wr_ptr == rd_ptr);
    assign idle = !word_held && !read_pending && !out_valid;
    assign fifo_we = 1'b0;
    assign fifo_addr = rd_ptr[9:0];
    assign fifo_wdata = 32'd0;

    // out_clk is high in phases 0 and 1, data change at the start of phase 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            out_clk <= 1'b1;
        end else begin
            phase <= phase + 2'd1;
            out_clk <= phase[0] ~^ phase[1];
        end
    end

    assign launch = (phase == 2'd0) && word_held && ready_sync;

    // word fetch
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ptr <= 11'd0;
            fifo_req <= 1'b0;
            read_pending <= 1'b0;
        end else if (fifo_clear) begin
            rd_ptr <= 11'd0;
            fifo_req <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            fifo_req <= 1'b0;
            if (fifo_rvalid)
                read_pending <= 1'b0;
            if (!word_held && !read_pending && !fifo_req && !fifo_empty) begin
                fifo_req <= 1'b1;
                read_pending <= 1'b1;
            end
            if (fifo_req)
                rd_ptr <= rd_ptr + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (fifo_rvalid)
            word <= fifo_rdata;
        else if (launch)
            word <= {word[23:0], 8'd0};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_held <= 1'b0;
            byte_index <= 2'd0;
        end else if (fifo_clear) begin
            word_held <= 1'b0;
            byte_index <= 2'd0;
        end else if (fifo_rvalid) begin
            word_held <= 1'b1;
            byte_index <= 2'd0;
        end else if (launch) begin
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3)
                word_held <= 1'b0;
        end
    end

    // byte launch
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 8'd0;
            out_valid <= 1'b0;
        end else if (phase == 2'd0) begin
            out_valid <= launch;
            out_data <= launch ? word[31:24] : 8'd0;
        end
    end

endmodule
