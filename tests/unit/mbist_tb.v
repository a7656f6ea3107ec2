`timescale 1ns/1ps

module mbist_tb;

    reg          clk;
    reg          rst_n;
    reg          start_toggle;
    reg          allowed;

    reg          ring_wr_en;
    reg  [9:0]   ring_wr_addr;
    reg  [63:0]  ring_wr_data;
    reg          ring_rd_req;
    reg  [9:0]   ring_rd_addr;
    wire [5:0]   ring_rd_grant;
    wire [5:0]   ring_rd_valid;
    wire [383:0] ring_rd_data;

    reg          sp_req;
    reg          sp_we;
    reg  [7:0]   sp_addr;
    reg  [47:0]  sp_wdata;
    wire [47:0]  acf_rdata;
    wire [47:0]  coef_rdata;
    wire         acf_rvalid;
    wire         coef_rvalid;

    reg          tp_a_req;
    reg          tp_a_we;
    reg  [9:0]   tp_a_addr;
    reg  [31:0]  tp_a_wdata;
    reg          tp_b_req;
    reg          tp_b_we;
    reg  [9:0]   tp_b_addr;
    reg  [31:0]  tp_b_wdata;
    wire [31:0]  table_a_rdata;
    wire [31:0]  table_b_rdata;
    wire         table_a_rvalid;
    wire         table_b_rvalid;
    wire [31:0]  fifo_a_rdata;
    wire [31:0]  fifo_b_rdata;
    wire         fifo_a_rvalid;
    wire         fifo_b_rvalid;

    wire         bist_hold;
    wire         bist_en;
    wire         bist_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [9:0]   bist_addr;
    wire         bist_data;
    wire         bist_port;
    wire [9:0]   bist_mismatch;
    wire         active;
    wire         done;
    wire         fail;
    wire [9:0]   fail_map;
    wire         start_refused;
    wire [15:0]  cycles;

    reg          tck;
    reg          trst_n;
    reg          tms;
    reg          tdi;
    wire         tdo;
    wire         tdo_en;
    wire         tap_toggle;
    reg          tap_bit;
    reg  [31:0]  tap_captured;
    integer      polls;

    integer      errors;
    integer      i;
    integer      run_cycles;
    reg          stuck_ring3;
    reg          stuck_fifo;
    reg          last_done;
    reg  [10:0]  status_at_done;
    reg  [10:0]  status_before_done;
    reg  [10:0]  last_status;
    reg          started;

    dst_mbist dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start_toggle  (start_toggle ^ tap_toggle),
        .allowed       (allowed),
        .bist_mismatch (bist_mismatch),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_port     (bist_port),
        .active        (active),
        .done          (done),
        .fail          (fail),
        .fail_map      (fail_map),
        .start_refused (start_refused),
        .cycles        (cycles)
    );

    dst_tap u_tap (
        .tck                 (tck),
        .trst_n              (trst_n),
        .tms                 (tms),
        .tdi                 (tdi),
        .tdo                 (tdo),
        .tdo_en              (tdo_en),
        .core_rst_n          (rst_n),
        .mbist_start_toggle  (tap_toggle),
        .mbist_done          (done),
        .mbist_fail          (fail),
        .mbist_active        (active),
        .mbist_start_refused (start_refused),
        .mbist_fail_map      (fail_map)
    );

    genvar ch;
    generate
        for (ch = 0; ch < 6; ch = ch + 1) begin : g_ring
            dst_ring_ram u_ring (
                .clk           (clk),
                .rst_n         (rst_n),
                .wr_en         (ring_wr_en),
                .wr_addr       (ring_wr_addr),
                .wr_data       (ring_wr_data ^ {64{ch[0]}}),
                .rd_req        (ring_rd_req),
                .rd_addr       (ring_rd_addr),
                .rd_grant      (ring_rd_grant[ch]),
                .rd_valid      (ring_rd_valid[ch]),
                .rd_data       (ring_rd_data[64*ch +: 64]),
                .bist_hold     (bist_hold),
                .bist_en       (bist_en),
                .bist_men      (bist_men),
                .bist_wen      (bist_wen),
                .bist_ren      (bist_ren),
                .bist_addr     (bist_addr),
                .bist_data     (bist_data),
                .bist_port     (bist_port),
                .bist_mismatch (bist_mismatch[ch])
            );
        end
    endgenerate

    dst_sp_ram #(
        .DEPTH (256),
        .WIDTH (48),
        .ADDR  (8)
    ) u_acf (
        .clk           (clk),
        .rst_n         (rst_n),
        .req           (sp_req),
        .we            (sp_we),
        .addr          (sp_addr),
        .wdata         (sp_wdata),
        .rdata         (acf_rdata),
        .rvalid        (acf_rvalid),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_port     (bist_port),
        .bist_mismatch (bist_mismatch[6])
    );

    dst_sp_ram #(
        .DEPTH (256),
        .WIDTH (48),
        .ADDR  (8)
    ) u_coef (
        .clk           (clk),
        .rst_n         (rst_n),
        .req           (sp_req),
        .we            (sp_we),
        .addr          (sp_addr),
        .wdata         (~sp_wdata),
        .rdata         (coef_rdata),
        .rvalid        (coef_rvalid),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_port     (bist_port),
        .bist_mismatch (bist_mismatch[7])
    );

    dst_tp_ram #(
        .DEPTH (512),
        .WIDTH (32),
        .ADDR  (9)
    ) u_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .a_req         (tp_a_req),
        .a_we          (tp_a_we),
        .a_addr        (tp_a_addr[8:0]),
        .a_wdata       (tp_a_wdata),
        .a_rdata       (table_a_rdata),
        .a_rvalid      (table_a_rvalid),
        .b_req         (tp_b_req),
        .b_we          (tp_b_we),
        .b_addr        (tp_b_addr[8:0]),
        .b_wdata       (tp_b_wdata),
        .b_rdata       (table_b_rdata),
        .b_rvalid      (table_b_rvalid),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_port     (bist_port),
        .bist_mismatch (bist_mismatch[8])
    );

    dst_tp_ram #(
        .DEPTH (1024),
        .WIDTH (32),
        .ADDR  (10)
    ) u_fifo (
        .clk           (clk),
        .rst_n         (rst_n),
        .a_req         (tp_a_req),
        .a_we          (tp_a_we),
        .a_addr        (tp_a_addr),
        .a_wdata       (tp_a_wdata),
        .a_rdata       (fifo_a_rdata),
        .a_rvalid      (fifo_a_rvalid),
        .b_req         (tp_b_req),
        .b_we          (tp_b_we),
        .b_addr        (tp_b_addr),
        .b_wdata       (tp_b_wdata),
        .b_rdata       (fifo_b_rdata),
        .b_rvalid      (fifo_b_rvalid),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_port     (bist_port),
        .bist_mismatch (bist_mismatch[9])
    );

    initial begin
        clk = 1'b0;
        forever #4.92095 clk = ~clk;
    end

    // macro pins around every change of BIST_EN
    reg        last_bist_en;
    reg  [4:0] last_men;
    reg  [4:0] last_bist_men;
    wire [4:0] men_now;
    wire [4:0] bist_men_now;
    integer    ring0_ops;
    integer    acf_ops;
    integer    table_a_ops;
    integer    table_b_ops;
    integer    fifo_a_ops;
    integer    fifo_b_ops;

    assign men_now = {u_fifo.g_1024x32.u_macro.A_MEN | u_fifo.g_1024x32.u_macro.B_MEN,
                      u_table.g_512x32.u_macro.A_MEN | u_table.g_512x32.u_macro.B_MEN,
                      u_coef.u_macro.A_MEN,
                      u_acf.u_macro.A_MEN,
                      g_ring[0].u_ring.u_macro.A_MEN};
    assign bist_men_now = {u_fifo.g_1024x32.u_macro.A_BIST_MEN | u_fifo.g_1024x32.u_macro.B_BIST_MEN,
                           u_table.g_512x32.u_macro.A_BIST_MEN | u_table.g_512x32.u_macro.B_BIST_MEN,
                           u_coef.u_macro.A_BIST_MEN,
                           u_acf.u_macro.A_BIST_MEN,
                           g_ring[0].u_ring.u_macro.A_BIST_MEN};

    always @(posedge clk) begin
        if (rst_n) begin
            if (bist_en !== last_bist_en && (men_now !== 5'd0 || last_men !== 5'd0 || bist_men_now !== 5'd0 || last_bist_men !== 5'd0)) begin
                $display("ERROR macro enabled next to a BIST_EN change at %0t", $time);
                errors = errors + 1;
            end
            if (bist_hold && men_now !== 5'd0) begin
                $display("ERROR functional MEN during bist_hold at %0t", $time);
                errors = errors + 1;
            end
            if (!active && bist_mismatch !== 10'd0) begin
                $display("ERROR mismatch outside a run at %0t", $time);
                errors = errors + 1;
            end
            if (bist_en) begin
                ring0_ops = ring0_ops + g_ring[0].u_ring.u_macro.A_BIST_MEN;
                acf_ops = acf_ops + u_acf.u_macro.A_BIST_MEN;
                table_a_ops = table_a_ops + u_table.g_512x32.u_macro.A_BIST_MEN;
                table_b_ops = table_b_ops + u_table.g_512x32.u_macro.B_BIST_MEN;
                fifo_a_ops = fifo_a_ops + u_fifo.g_1024x32.u_macro.A_BIST_MEN;
                fifo_b_ops = fifo_b_ops + u_fifo.g_1024x32.u_macro.B_BIST_MEN;
            end
        end
        if (done === 1'b1 && last_done === 1'b0) begin
            status_at_done = {fail, fail_map};
            status_before_done = last_status;
        end
        last_done <= done;
        last_status <= {fail, fail_map};
        last_bist_en <= bist_en;
        last_men <= men_now;
        last_bist_men <= bist_men_now;
    end

    // cell faults: a stuck bit rewritten after every clock edge
    always @(negedge clk) begin
        if (stuck_ring3)
            g_ring[3].u_ring.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77][12] = 1'b1;
        if (stuck_fifo)
            u_fifo.g_1024x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[1000][30] = 1'b0;
    end

    `include "unit_check.vh"

    task run_mbist;
        begin
            ring0_ops = 0;
            acf_ops = 0;
            table_a_ops = 0;
            table_b_ops = 0;
            fifo_a_ops = 0;
            fifo_b_ops = 0;
            @(negedge clk);
            start_toggle = ~start_toggle;
            run_cycles = 0;
            while (active !== 1'b1 && run_cycles < 10) begin
                @(negedge clk);
                run_cycles = run_cycles + 1;
            end
            while (!(active === 1'b0 && done === 1'b1) && run_cycles < 30000) begin
                @(negedge clk);
                run_cycles = run_cycles + 1;
            end
            if (done !== 1'b1) begin
                $display("ERROR mbist did not finish");
                errors = errors + 1;
            end
            @(negedge clk);
            if (status_before_done !== status_at_done) begin
                $display("ERROR fail status moved as done rose: %h then %h", status_before_done, status_at_done);
                errors = errors + 1;
            end
            if (status_at_done !== {fail, fail_map}) begin
                $display("ERROR fail status moved after done: %h then %h", status_at_done, {fail, fail_map});
                errors = errors + 1;
            end
        end
    endtask

    // jtag, one tck period of 50 ns
    task tap_clock;
        input tms_value;
        input tdi_value;
        begin
            tms = tms_value;
            tdi = tdi_value;
            #20;
            tap_bit = tdo;
            tck = 1'b1;
            #25;
            tck = 1'b0;
            #5;
        end
    endtask

    task tap_instruction;
        input [3:0] value;
        integer j;
        begin
            tap_clock(1'b1, 1'b0);
            tap_clock(1'b1, 1'b0);
            tap_clock(1'b0, 1'b0);
            tap_clock(1'b0, 1'b0);
            for (j = 0; j < 4; j = j + 1)
                tap_clock(j == 3, value[j]);
            tap_clock(1'b1, 1'b0);
            tap_clock(1'b0, 1'b0);
        end
    endtask

    task tap_data;
        input integer length;
        input [31:0] value;
        integer j;
        begin
            tap_clock(1'b1, 1'b0);
            tap_clock(1'b0, 1'b0);
            tap_clock(1'b0, 1'b0);
            tap_captured = 32'd0;
            for (j = 0; j < length; j = j + 1) begin
                tap_clock(j == length - 1, value[j]);
                tap_captured[j] = tap_bit;
            end
            tap_clock(1'b1, 1'b0);
            tap_clock(1'b0, 1'b0);
        end
    endtask

    task tap_status;
        begin
            tap_instruction(4'b1001);
            tap_data(16, 32'd0);
        end
    endtask

    task tap_wait_done;
        begin
            polls = 0;
            tap_status;
            while (tap_captured[0] !== 1'b1 && polls < 200) begin
                repeat (20) tap_clock(1'b0, 1'b0);
                tap_status;
                polls = polls + 1;
            end
        end
    endtask

    task tap_run;
        begin
            tap_instruction(4'b1000);
            tap_data(1, 32'd1);
            tap_wait_done;
        end
    endtask

    task functional_idle;
        begin
            ring_wr_en = 1'b0;
            ring_rd_req = 1'b0;
            sp_req = 1'b0;
            tp_a_req = 1'b0;
            tp_b_req = 1'b0;
        end
    endtask

    initial begin
        errors = 0;
        tck = 1'b0;
        trst_n = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        tap_bit = 1'b0;
        tap_captured = 32'd0;
        rst_n = 1'b0;
        start_toggle = 1'b0;
        allowed = 1'b0;
        stuck_ring3 = 1'b0;
        stuck_fifo = 1'b0;
        last_done = 1'b0;
        last_status = 11'd0;
        status_at_done = 11'd0;
        status_before_done = 11'd0;
        started = 1'b0;
        last_bist_en = 1'b0;
        last_men = 5'd0;
        last_bist_men = 5'd0;
        ring_wr_addr = 10'd0;
        ring_wr_data = 64'd0;
        ring_rd_addr = 10'd0;
        sp_we = 1'b0;
        sp_addr = 8'd0;
        sp_wdata = 48'd0;
        tp_a_we = 1'b0;
        tp_a_addr = 10'd0;
        tp_a_wdata = 32'd0;
        tp_b_we = 1'b0;
        tp_b_addr = 10'd0;
        tp_b_wdata = 32'd0;
        functional_idle;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // ring: a write wins over a read in the same cycle, data two cycles after the grant
        ring_wr_en = 1'b1;
        ring_wr_addr = 10'd700;
        ring_wr_data = 64'h0123_4567_89ab_cdef;
        ring_rd_req = 1'b1;
        ring_rd_addr = 10'd700;
        #1;
        check({26'd0, ring_rd_grant}, 32'd0, "ring read under a write");
        @(negedge clk);
        ring_wr_en = 1'b0;
        #1;
        check({26'd0, ring_rd_grant}, 32'h3f, "ring read granted");
        @(negedge clk);
        ring_rd_req = 1'b0;
        check({26'd0, ring_rd_valid}, 32'd0, "ring valid one cycle after");
        @(negedge clk);
        check({26'd0, ring_rd_valid}, 32'h3f, "ring valid two cycles after");
        check(ring_rd_data[63:32], 32'h0123_4567, "ring0 data");
        check(ring_rd_data[383:352], 32'hfedc_ba98, "ring5 data");
        @(negedge clk);
        check({26'd0, ring_rd_valid}, 32'd0, "ring valid one cycle wide");

        // single-port and two-port wrappers
        sp_req = 1'b1;
        sp_we = 1'b1;
        sp_addr = 8'd200;
        sp_wdata = 48'h0000_1234_5678;
        tp_a_req = 1'b1;
        tp_a_we = 1'b1;
        tp_a_addr = 10'd300;
        tp_a_wdata = 32'hcafe_f00d;
        @(negedge clk);
        sp_we = 1'b0;
        tp_a_req = 1'b0;
        tp_b_req = 1'b1;
        tp_b_we = 1'b0;
        tp_b_addr = 10'd300;
        @(negedge clk);
        functional_idle;
        check({30'd0, coef_rvalid, acf_rvalid}, 32'd0, "sp valid one cycle after");
        @(negedge clk);
        check({28'd0, table_b_rvalid, fifo_b_rvalid, coef_rvalid, acf_rvalid}, 32'hf, "valid two cycles after");
        check(acf_rdata[31:0], 32'h1234_5678, "acf data");
        check(coef_rdata[31:0], 32'hedcb_a987, "coef data");
        check(table_b_rdata, 32'hcafe_f00d, "table port B data");
        check(fifo_b_rdata, 32'hcafe_f00d, "fifo port B data");

        // refused start
        allowed = 1'b0;
        run_cycles = 0;
        @(negedge clk);
        start_toggle = ~start_toggle;
        repeat (10) @(negedge clk);
        check({30'd0, start_refused, active}, 32'h2, "refused start");

        // clean run, functional reads keep asking throughout
        allowed = 1'b1;
        ring_rd_req = 1'b1;
        sp_req = 1'b1;
        tp_a_req = 1'b1;
        tp_b_req = 1'b1;
        run_mbist;
        functional_idle;
        check({19'd0, start_refused, fail, done, fail_map}, 32'h400, "clean run status");
        $display("mbist cycles %0d", cycles);
        check(cycles, 20487, "cycles from start to done");
        check(ring0_ops, 10240, "ring0 operations");
        check(acf_ops, 2560, "acf operations");
        check(table_a_ops, 5120, "table port A operations");
        check(table_b_ops, 5120, "table port B operations");
        check(fifo_a_ops, 10240, "fifo port A operations");
        check(fifo_b_ops, 10240, "fifo port B operations");

        // march c- leaves zeros behind
        ring_rd_req = 1'b1;
        ring_rd_addr = 10'd700;
        @(negedge clk);
        ring_rd_req = 1'b0;
        @(negedge clk);
        @(negedge clk);
        check(ring_rd_data[63:32], 32'd0, "ring0 after mbist");

        // stuck-at-1 cell in ring 3
        stuck_ring3 = 1'b1;
        run_mbist;
        stuck_ring3 = 1'b0;
        check({19'd0, start_refused, fail, done, fail_map}, 32'hc08, "ring3 cell stuck");

        // stuck-at-0 cell in the fifo above the table depth
        stuck_fifo = 1'b1;
        run_mbist;
        stuck_fifo = 1'b0;
        check({19'd0, start_refused, fail, done, fail_map}, 32'he00, "fifo cell stuck");

        // port B output bit of the table stuck at 0
        force u_table.g_512x32.u_macro.B_DOUT[5] = 1'b0;
        run_mbist;
        release u_table.g_512x32.u_macro.B_DOUT[5];
        check({19'd0, start_refused, fail, done, fail_map}, 32'hd00, "table port B bit stuck");

        // a fault seen only by the very last read still reaches fail_map before done
        fork
            run_mbist;
            begin
                wait (bist_port === 1'b1 && bist_addr === 10'd1023 && bist_ren === 1'b1 && dut.element === 3'd5);
                @(posedge clk);
                #1;
                force u_fifo.g_1024x32.u_macro.B_DOUT[0] = 1'b1;
                @(posedge clk);
                #1;
                release u_fifo.g_1024x32.u_macro.B_DOUT[0];
            end
        join
        check({19'd0, start_refused, fail, done, fail_map}, 32'he00, "fault on the last read");
        check({21'd0, status_before_done}, 32'h600, "last read fail status before done");

        // a start during a run is refused and the run goes on
        fork
            run_mbist;
            begin
                repeat (100) @(negedge clk);
                start_toggle = ~start_toggle;
            end
        join
        check({19'd0, start_refused, fail, done, fail_map}, 32'h1400, "start during a run");

        // start and status through the tap
        trst_n = 1'b1;
        tap_clock(1'b0, 1'b0);
        tap_status;
        check(tap_captured, 32'h0000_0009, "tap status before its start");
        tap_run;
        check(tap_captured, 32'h0000_0001, "tap status of a clean run");
        stuck_ring3 = 1'b1;
        tap_run;
        stuck_ring3 = 1'b0;
        check(tap_captured, 32'h0000_0083, "tap status of a ring3 fault");
        allowed = 1'b0;
        tap_instruction(4'b1000);
        tap_data(1, 32'd1);
        repeat (10) tap_clock(1'b0, 1'b0);
        tap_status;
        check(tap_captured, 32'h0000_008b, "tap status of a refused start");

        // start with tck stopped low in update-dr
        allowed = 1'b1;
        tap_instruction(4'b1000);
        tap_clock(1'b1, 1'b0);
        tap_clock(1'b0, 1'b0);
        tap_clock(1'b0, 1'b0);
        tap_clock(1'b1, 1'b1);
        tap_clock(1'b1, 1'b0);
        started = 1'b0;
        repeat (1000) begin
            @(negedge clk);
            if (active === 1'b1)
                started = 1'b1;
        end
        check({31'd0, started}, 32'd1, "run started with tck stopped in update-dr");
        tap_clock(1'b0, 1'b0);
        tap_wait_done;
        check(tap_captured, 32'h0000_0001, "tap status after a start with tck stopped");

        if (errors == 0)
            $display("MBIST PASS");
        else
            $display("MBIST FAIL errors=%0d", errors);
        $finish;
    end

endmodule
