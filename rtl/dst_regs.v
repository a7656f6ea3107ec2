module dst_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        access_req,
    input  wire        access_write,
    input  wire [6:0]  access_addr,
    input  wire [31:0] access_wdata,
    output reg         access_ack,
    output reg  [31:0] access_rdata,
    output reg         enable,
    output reg         restart,
    output wire        mbist_allowed,
    output wire        out_error,
    input  wire        seq_idle,
    input  wire        fifo_empty,
    input  wire        port_idle,
    input  wire        mbist_active,
    input  wire        deadline_error,
    input  wire        frame_sent,
    input  wire        frame_end,
    input  wire [23:0] frame_cycles,
    input  wire [47:0] orders,
    input  wire [41:0] table_lens
);

    localparam [31:0] ID_VALUE = 32'h0D57_0103;

    // revision byte, metal-programmable
    wire [7:0] revision;

    dst_rev_bit #(.VALUE(ID_VALUE[0])) u_rev_id_0 (.bit_value(revision[0]));
    dst_rev_bit #(.VALUE(ID_VALUE[1])) u_rev_id_1 (.bit_value(revision[1]));
    dst_rev_bit #(.VALUE(ID_VALUE[2])) u_rev_id_2 (.bit_value(revision[2]));
    dst_rev_bit #(.VALUE(ID_VALUE[3])) u_rev_id_3 (.bit_value(revision[3]));
    dst_rev_bit #(.VALUE(ID_VALUE[4])) u_rev_id_4 (.bit_value(revision[4]));
    dst_rev_bit #(.VALUE(ID_VALUE[5])) u_rev_id_5 (.bit_value(revision[5]));
    dst_rev_bit #(.VALUE(ID_VALUE[6])) u_rev_id_6 (.bit_value(revision[6]));
    dst_rev_bit #(.VALUE(ID_VALUE[7])) u_rev_id_7 (.bit_value(revision[7]));

    reg        error_flag;
    reg        refused_flag;
    reg [23:0] frame_count;
    reg [23:0] error_count;
    reg [23:0] last_cycles;
    reg [23:0] max_cycles;
    reg [31:0] scratch;

    // the core acts once per rising request, the holding registers on the ring side are stable by then
    wire access = access_req && !access_ack;
    wire write = access && access_write;
    wire write_control = write && (access_addr == 7'h01);
    wire write_status = write && (access_addr == 7'h02);
    wire write_scratch = write && (access_addr == 7'h10);

    wire datapath_quiet = seq_idle && fifo_empty && port_idle;
    wire enable_request = write_control && access_wdata[0] && !enable;
    wire enable_accept = enable_request && datapath_quiet && !mbist_active;

    // an enable written in the cycle of an MBIST start wins, so that enable never pulses
    assign mbist_allowed = !enable && datapath_quiet && !enable_request;
    assign out_error = error_flag;

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            restart <= 1'b0;
        end else begin
            restart <= enable_accept;

            if (mbist_active || (write_control && !access_wdata[0]))
                enable <= 1'b0;
            else if (enable_accept)
                enable <= 1'b1;
        end
    end

    // status flags, a hardware set wins over a clear in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flag <= 1'b0;
            refused_flag <= 1'b0;
        end else begin
            if (deadline_error)
                error_flag <= 1'b1;
            else if (write_status && access_wdata[0])
                error_flag <= 1'b0;
            if (enable_request && !enable_accept)
                refused_flag <= 1'b1;
            else if (write_status && access_wdata[1])
                refused_flag <= 1'b0;
        end
    end

    // counters since enable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 24'd0;
            error_count <= 24'd0;
            last_cycles <= 24'd0;
            max_cycles <= 24'd0;
        end else if (enable_accept) begin
            frame_count <= 24'd0;
            error_count <= 24'd0;
            last_cycles <= 24'd0;
            max_cycles <= 24'd0;
        end else begin
            if (frame_sent)
                frame_count <= frame_count + 24'd1;
            // saturates at 0xFFFFFF, so that a long run of errors never reads small
            if (deadline_error && error_count != 24'hFFFFFF)
                error_count <= error_count + 24'd1;
            if (frame_end) begin
                last_cycles <= frame_cycles;
                if (frame_cycles > max_cycles)
                    max_cycles <= frame_cycles;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scratch <= 32'd0;
        else if (write_scratch)
            scratch <= access_wdata;
    end

    // read data
    reg [31:0] read_value;

    always @(*) begin
        case (access_addr)
            7'h00: read_value = {ID_VALUE[31:8], revision};
            7'h01: read_value = {31'd0, enable};
            7'h02: read_value = {27'd0, mbist_active, fifo_empty, !seq_idle, refused_flag, error_flag};
            7'h03: read_value = {8'd0, frame_count};
            7'h04: read_value = {8'd0, error_count};
            7'h05: read_value = {8'd0, last_cycles};
            7'h06: read_value = {8'd0, max_cycles};
            7'h08: read_value = {17'd0, table_lens[6:0], orders[7:0]};
            7'h09: read_value = {17'd0, table_lens[13:7], orders[15:8]};
            7'h0A: read_value = {17'd0, table_lens[20:14], orders[23:16]};
            7'h0B: read_value = {17'd0, table_lens[27:21], orders[31:24]};
            7'h0C: read_value = {17'd0, table_lens[34:28], orders[39:32]};
            7'h0D: read_value = {17'd0, table_lens[41:35], orders[47:40]};
            7'h10: read_value = scratch;
            default: read_value = 32'd0;
        endcase
    end

    // handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            access_ack <= 1'b0;
        else
            access_ack <= access_req;
    end

    always @(posedge clk) begin
        if (access)
            access_rdata <= access_write ? access_wdata : read_value;
    end

endmodule
