module dst_ring_if (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        test_mode,
    input  wire        ring_din,
    output reg         ring_dout,

    output reg         ring_req,
    output reg         ring_write,
    output reg  [6:0]  ring_addr,
    output reg  [31:0] ring_wdata,
    input  wire        ring_ack,
    input  wire [31:0] ring_rdata
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] COMMAND  = 3'd1;
    localparam [2:0] REQUEST  = 3'd2;
    localparam [2:0] WAIT_ACK = 3'd3;
    localparam [2:0] RESPONSE = 3'd4;

    wire        serial_rst_n;
    wire        ack_synced;
    reg  [2:0]  state;
    reg  [5:0]  bit_count;
    reg  [38:0] serial_shift;

    dst_reset_sync u_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (serial_rst_n)
    );

    dst_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (ring_clk),
        .rst_n (serial_rst_n),
        .d     (ring_ack),
        .q     (ack_synced)
    );

    // one register shifts the command in and the response out, and after the last command
    // bit its low 32 bits hold the write data, which a write sends back unchanged
    always @(posedge ring_clk) begin
        if (state == WAIT_ACK && ack_synced && !ring_write)
            serial_shift[31:0] <= ring_rdata;
        else if (state == COMMAND || state == RESPONSE)
            serial_shift <= {serial_shift[37:0], ring_din};
    end

    // the holding registers stay out of the ring reset, so a request cut short by it
    // still shows the core the address and data it was raised with
    always @(posedge ring_clk) begin
        if (state == COMMAND && bit_count == 6'd39) begin
            ring_write <= serial_shift[38];
            ring_addr <= serial_shift[37:31];
            ring_wdata <= {serial_shift[30:0], ring_din};
        end
    end

    // serial state and handshake
    always @(posedge ring_clk or negedge serial_rst_n) begin
        if (!serial_rst_n) begin
            state <= IDLE;
            bit_count <= 6'd0;
            ring_req <= 1'b0;
            ring_dout <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    bit_count <= 6'd0;
                    if (ring_din)
                        state <= COMMAND;
                end

                COMMAND: begin
                    bit_count <= bit_count + 6'd1;
                    if (bit_count == 6'd39)
                        state <= REQUEST;
                end

                // the previous access must have been released by the core first
                REQUEST: begin
                    if (!ack_synced) begin
                        ring_req <= 1'b1;
                        state <= WAIT_ACK;
                    end
                end

                WAIT_ACK: begin
                    bit_count <= 6'd0;
                    if (ack_synced) begin
                        ring_req <= 1'b0;
                        ring_dout <= 1'b1;
                        state <= RESPONSE;
                    end
                end

                RESPONSE: begin
                    bit_count <= bit_count + 6'd1;
                    if (bit_count == 6'd32) begin
                        ring_dout <= 1'b0;
                        state <= IDLE;
                    end else begin
                        ring_dout <= serial_shift[31];
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
