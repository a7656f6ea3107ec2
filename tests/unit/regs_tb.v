`timescale 1ns/1ps

module regs_tb;

    localparam [31:0] ID_VALUE = 32'h0d57_0103;
    localparam [6:0]  REG_ID = 7'h00;
    localparam [6:0]  REG_CONTROL = 7'h01;
    localparam [6:0]  REG_STATUS = 7'h02;
    localparam [6:0]  REG_FRAME_COUNT = 7'h03;
    localparam [6:0]  REG_ERROR_COUNT = 7'h04;
    localparam [31:0] FULL_COUNT = 32'h00ff_ffff;

    reg         clk;
    reg         rst_n;
    reg         access_req;
    reg         access_write;
    reg  [6:0]  access_addr;
    reg  [31:0] access_wdata;
    wire        access_ack;
    wire [31:0] access_rdata;
    wire        enable;
    wire        restart;
    wire        mbist_allowed;
    wire        out_error;
    reg         seq_idle;
    reg         fifo_empty;
    reg         port_idle;
    reg         mbist_active;
    reg         deadline_error;
    reg         frame_sent;

    integer     errors;
    reg  [31:0] value;
    time        started;

    dst_regs dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .access_req     (access_req),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_ack     (access_ack),
        .access_rdata   (access_rdata),
        .enable         (enable),
        .restart        (restart),
        .mbist_allowed  (mbist_allowed),
        .out_error      (out_error),
        .seq_idle       (seq_idle),
        .fifo_empty     (fifo_empty),
        .port_idle      (port_idle),
        .mbist_active   (mbist_active),
        .deadline_error (deadline_error),
        .frame_sent     (frame_sent),
        .frame_end      (1'b0),
        .frame_cycles   (24'd0),
        .orders         (48'd0),
        .table_lens     (42'd0)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    `include "unit_check.vh"

    // four-phase handshake, inputs change on the falling edge
    task access;
        input        write;
        input [6:0]  address;
        input [31:0] data;
        integer wait_cycles;
        begin
            @(negedge clk);
            access_write = write;
            access_addr = address;
            access_wdata = data;
            access_req = 1'b1;
            wait_cycles = 0;
            while (access_ack !== 1'b1 && wait_cycles < 8) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (access_ack !== 1'b1) begin
                $display("ERROR no acknowledge for address %h", address);
                errors = errors + 1;
            end
            value = access_rdata;
            access_req = 1'b0;
            wait_cycles = 0;
            while (access_ack !== 1'b0 && wait_cycles < 8) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (access_ack !== 1'b0) begin
                $display("ERROR acknowledge stuck high for address %h", address);
                errors = errors + 1;
            end
        end
    endtask

    task read_expect;
        input [6:0]  address;
        input [31:0] expected;
        input [8*48-1:0] name;
        begin
            access(1'b0, address, 32'd0);
            check(value, expected, name);
        end
    endtask

    // inputs high for count rising edges, waited as one delay so that 2^24 cycles stay quick
    task hold;
        input integer count;
        input         errors_on;
        input         frames_on;
        begin
            @(negedge clk);
            deadline_error = errors_on;
            frame_sent = frames_on;
            #(count * 10);
            deadline_error = 1'b0;
            frame_sent = 1'b0;
        end
    endtask

    // quiet holds seq_idle, fifo_empty, port_idle and !mbist_active in that order
    task refused_enable;
        input [3:0] quiet;
        input [8*48-1:0] name;
        begin
            {seq_idle, fifo_empty, port_idle} = quiet[3:1];
            mbist_active = !quiet[0];
            access(1'b1, REG_CONTROL, 32'd1);
            {seq_idle, fifo_empty, port_idle, mbist_active} = 4'b1110;
            check({31'd0, enable}, 32'd0, name);
            read_expect(REG_ERROR_COUNT, 32'd3, "error count after a refused enable");
        end
    endtask

    task pulse_error;
        begin
            @(negedge clk);
            deadline_error = 1'b1;
            @(negedge clk);
            deadline_error = 1'b0;
        end
    endtask

    initial begin
        errors = 0;
        rst_n = 1'b0;
        access_req = 1'b0;
        access_write = 1'b0;
        access_addr = 7'd0;
        access_wdata = 32'd0;
        seq_idle = 1'b1;
        fifo_empty = 1'b1;
        port_idle = 1'b1;
        mbist_active = 1'b0;
        deadline_error = 1'b0;
        frame_sent = 1'b0;
        #23;
        rst_n = 1'b1;

        read_expect(REG_ID, ID_VALUE, "id");
        read_expect(REG_ERROR_COUNT, 32'd0, "error count after reset");
        read_expect(REG_FRAME_COUNT, 32'd0, "frame count after reset");

        // single errors count one each
        access(1'b1, REG_CONTROL, 32'd1);
        check({31'd0, enable}, 32'd1, "enable accepted");
        pulse_error;
        pulse_error;
        @(negedge clk);
        pulse_error;
        read_expect(REG_ERROR_COUNT, 32'd3, "three single errors");
        check({31'd0, out_error}, 32'd1, "out_error after errors");

        // only an accepted enable clears
        access(1'b1, REG_CONTROL, 32'd1);
        read_expect(REG_ERROR_COUNT, 32'd3, "error count after enable while enabled");
        access(1'b1, REG_CONTROL, 32'd0);
        read_expect(REG_ERROR_COUNT, 32'd3, "error count after disable");
        refused_enable(4'b0111, "enable refused while busy");
        refused_enable(4'b1011, "enable refused with fifo words");
        refused_enable(4'b1101, "enable refused with port busy");
        refused_enable(4'b1110, "enable refused in mbist");
        access(1'b1, REG_STATUS, 32'h3);
        access(1'b1, REG_CONTROL, 32'd1);
        check({31'd0, enable}, 32'd1, "enable accepted again");
        read_expect(REG_ERROR_COUNT, 32'd0, "error count after accepted enable");

        // climb to the top and hold there
        started = $time;
        hold(24'h80_0000, 1'b1, 1'b0);
        read_expect(REG_ERROR_COUNT, 32'h0080_0000, "error count after 2^23 errors");
        hold(24'h7f_ffff, 1'b1, 1'b0);
        read_expect(REG_ERROR_COUNT, FULL_COUNT, "error count after 2^24-1 errors");
        hold(1, 1'b1, 1'b0);
        read_expect(REG_ERROR_COUNT, FULL_COUNT, "error count after 2^24 errors");
        hold(2, 1'b1, 1'b0);
        read_expect(REG_ERROR_COUNT, FULL_COUNT, "error count after 2^24+2 errors");
        pulse_error;
        read_expect(REG_ERROR_COUNT, FULL_COUNT, "error count after one more");
        read_expect(REG_FRAME_COUNT, 32'd0, "frame count beside the errors");
        $display("ok    2^24+3 errors in %0d ns of simulated time", $time - started);

        // an accepted enable clears a saturated count
        access(1'b1, REG_CONTROL, 32'd0);
        read_expect(REG_ERROR_COUNT, FULL_COUNT, "saturated count after disable");
        access(1'b1, REG_CONTROL, 32'd1);
        check({31'd0, enable}, 32'd1, "enable accepted while saturated");
        read_expect(REG_ERROR_COUNT, 32'd0, "saturated count after accepted enable");
        pulse_error;
        read_expect(REG_ERROR_COUNT, 32'd1, "first error after the clear");

        // an error in the cycle of the accepted enable is lost, one in the next cycle counts
        pulse_error;
        access(1'b1, REG_CONTROL, 32'd0);
        read_expect(REG_ERROR_COUNT, 32'd2, "two errors before the enable");
        fork
            access(1'b1, REG_CONTROL, 32'd1);
            begin
                @(negedge clk);
                deadline_error = 1'b1;
                check({31'd0, enable}, 32'd0, "enable low before the accepting edge");
                @(negedge clk);
                deadline_error = 1'b0;
                check({31'd0, enable}, 32'd1, "enable high after the accepting edge");
            end
        join
        read_expect(REG_ERROR_COUNT, 32'd0, "error in the cycle of the enable");
        access(1'b1, REG_CONTROL, 32'd0);
        fork
            access(1'b1, REG_CONTROL, 32'd1);
            begin
                @(negedge clk);
                check({31'd0, enable}, 32'd0, "enable low before the accepting edge");
                @(negedge clk);
                deadline_error = 1'b1;
                check({31'd0, enable}, 32'd1, "enable high after the accepting edge");
                @(negedge clk);
                deadline_error = 1'b0;
            end
        join
        read_expect(REG_ERROR_COUNT, 32'd1, "error in the cycle after the enable");

        // errors saturate while frames wrap, then a core reset clears both
        access(1'b1, REG_CONTROL, 32'd0);
        access(1'b1, REG_CONTROL, 32'd1);
        read_expect(REG_ERROR_COUNT, 32'd0, "error count before the second run");
        started = $time;
        hold(24'hff_ffff, 1'b1, 1'b1);
        read_expect(REG_ERROR_COUNT, FULL_COUNT, "errors beside 2^24-1 frames");
        read_expect(REG_FRAME_COUNT, FULL_COUNT, "frame count after 2^24-1 frames");
        hold(1, 1'b1, 1'b1);
        read_expect(REG_ERROR_COUNT, FULL_COUNT, "errors beside 2^24 frames");
        read_expect(REG_FRAME_COUNT, 32'd0, "frame count after 2^24 frames");
        hold(1, 1'b1, 1'b1);
        read_expect(REG_ERROR_COUNT, FULL_COUNT, "errors beside 2^24+1 frames");
        read_expect(REG_FRAME_COUNT, 32'd1, "frame count after 2^24+1 frames");
        $display("ok    2^24+1 frames in %0d ns of simulated time", $time - started);

        @(negedge clk);
        rst_n = 1'b0;
        #23;
        rst_n = 1'b1;
        read_expect(REG_ERROR_COUNT, 32'd0, "saturated count after core reset");
        read_expect(REG_FRAME_COUNT, 32'd0, "frame count after core reset");
        read_expect(REG_ID, ID_VALUE, "id after core reset");
        check({31'd0, enable}, 32'd0, "enable after core reset");
        check({31'd0, out_error}, 32'd0, "out_error after core reset");

        if (errors == 0)
            $display("REGS PASS");
        else
            $display("REGS FAIL errors=%0d", errors);
        $finish;
    end

endmodule
