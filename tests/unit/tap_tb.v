`timescale 1ns/1ps

module tap_tb;

    localparam [31:0] IDCODE_VALUE = 32'h4d57_0001;

    reg        tck;
    reg        trst_n;
    reg        tms;
    reg        tdi;
    reg        core_rst_n;
    reg        mbist_done;
    reg        mbist_fail;
    reg        mbist_active;
    reg        mbist_start_refused;
    reg  [9:0] mbist_fail_map;
    wire       tdo;
    wire       tdo_en;
    wire       mbist_start_toggle;

    integer    errors;
    reg        sample_tdo;
    reg        sample_en;
    reg [31:0] captured;
    reg [3:0]  ir_captured;
    integer    bit_index;
    reg        toggle_before;

    dst_tap dut (
        .tck                 (tck),
        .trst_n              (trst_n),
        .tms                 (tms),
        .tdi                 (tdi),
        .tdo                 (tdo),
        .tdo_en              (tdo_en),
        .core_rst_n          (core_rst_n),
        .mbist_start_toggle  (mbist_start_toggle),
        .mbist_done          (mbist_done),
        .mbist_fail          (mbist_fail),
        .mbist_active        (mbist_active),
        .mbist_start_refused (mbist_start_refused),
        .mbist_fail_map      (mbist_fail_map)
    );

    // tdo and tdo_en may only move on a falling edge
    always @(tdo or tdo_en) begin
        if (trst_n === 1'b1 && tck !== 1'b0) begin
            $display("ERROR tdo changed while tck high at %0t", $time);
            errors = errors + 1;
        end
    end

    // one tck period, tester drives after the falling edge and samples before the rising edge
    task clock;
        input tms_value;
        input tdi_value;
        begin
            tms = tms_value;
            tdi = tdi_value;
            #20;
            sample_tdo = tdo;
            sample_en = tdo_en;
            tck = 1'b1;
            #25;
            tck = 1'b0;
            #5;
        end
    endtask

    task expect_idle_tdo;
        begin
            if (sample_en !== 1'b0) begin
                $display("ERROR tdo_en high outside a shift state at %0t", $time);
                errors = errors + 1;
            end
        end
    endtask

    task expect_shift_tdo;
        begin
            if (sample_en !== 1'b1) begin
                $display("ERROR tdo_en low in a shift state at %0t", $time);
                errors = errors + 1;
            end
        end
    endtask

    // from run-test/idle back to run-test/idle
    task shift_ir;
        input [3:0] value;
        integer i;
        begin
            clock(1'b1, 1'b0);
            clock(1'b1, 1'b0);
            clock(1'b0, 1'b0);
            clock(1'b0, 1'b0);
            expect_idle_tdo;
            for (i = 0; i < 4; i = i + 1) begin
                clock(i == 3, value[i]);
                expect_shift_tdo;
                ir_captured[i] = sample_tdo;
            end
            clock(1'b1, 1'b0);
            expect_idle_tdo;
            clock(1'b0, 1'b0);
        end
    endtask

    task shift_dr;
        input integer length;
        input [31:0] value;
        integer i;
        begin
            captured = 32'd0;
            clock(1'b1, 1'b0);
            clock(1'b0, 1'b0);
            clock(1'b0, 1'b0);
            expect_idle_tdo;
            for (i = 0; i < length; i = i + 1) begin
                clock(i == length - 1, value[i]);
                expect_shift_tdo;
                captured[i] = sample_tdo;
            end
            clock(1'b1, 1'b0);
            expect_idle_tdo;
            clock(1'b0, 1'b0);
        end
    endtask

    `include "unit_check.vh"

    initial begin
        errors = 0;
        tck = 1'b0;
        trst_n = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        core_rst_n = 1'b0;
        mbist_done = 1'b0;
        mbist_fail = 1'b0;
        mbist_active = 1'b0;
        mbist_start_refused = 1'b0;
        mbist_fail_map = 10'd0;

        // trst_n released with tck stopped, idcode read on the first edges
        #100;
        trst_n = 1'b1;
        #30;
        clock(1'b0, 1'b0);
        expect_idle_tdo;
        shift_dr(32, 32'd0);
        check(captured, IDCODE_VALUE, "idcode after trst_n");

        // instruction capture value and bypass
        shift_ir(4'b1111);
        check({28'd0, ir_captured}, 32'h5, "ir capture");
        shift_dr(8, 32'h000000b5);
        check(captured, 32'h0000006a, "bypass");

        // unused code selects bypass
        shift_ir(4'b0110);
        shift_dr(8, 32'h000000c3);
        check(captured, 32'h00000086, "unused code");

        // mbist status
        mbist_fail_map = 10'b10_0000_0101;
        mbist_start_refused = 1'b1;
        mbist_active = 1'b0;
        mbist_fail = 1'b0;
        mbist_done = 1'b1;
        shift_ir(4'b1001);
        shift_dr(16, 32'd0);
        check(captured, 32'h0000_2059, "mbist status");
        mbist_active = 1'b1;
        mbist_done = 1'b0;
        mbist_fail_map = 10'b00_0100_0000;
        mbist_fail = 1'b1;
        mbist_start_refused = 1'b0;
        shift_dr(16, 32'd0);
        check(captured, 32'h0000_0406, "mbist status running");

        // mbist start requests
        core_rst_n = 1'b1;
        shift_ir(4'b1000);
        shift_dr(1, 32'd1);
        check({31'd0, mbist_start_toggle}, 32'd1, "start toggle first");
        shift_dr(1, 32'd0);
        check({31'd0, mbist_start_toggle}, 32'd1, "no start on zero");
        shift_dr(1, 32'd1);
        check({31'd0, mbist_start_toggle}, 32'd0, "start toggle second");
        shift_dr(1, 32'd1);
        check({31'd0, mbist_start_toggle}, 32'd1, "start toggle third");

        // trst_n leaves the toggle alone and selects idcode
        #7;
        trst_n = 1'b0;
        #13;
        trst_n = 1'b1;
        check({31'd0, mbist_start_toggle}, 32'd1, "toggle kept by trst_n");
        clock(1'b0, 1'b0);
        shift_dr(32, 32'd0);
        check(captured, IDCODE_VALUE, "idcode after short trst_n");

        // core reset clears the toggle
        core_rst_n = 1'b0;
        #20;
        core_rst_n = 1'b1;
        check({31'd0, mbist_start_toggle}, 32'd0, "toggle after core reset");

        // start with tck stopped low in update-dr
        shift_ir(4'b1000);
        toggle_before = mbist_start_toggle;
        clock(1'b1, 1'b0);
        clock(1'b0, 1'b0);
        clock(1'b0, 1'b0);
        clock(1'b1, 1'b1);
        clock(1'b1, 1'b0);
        #500;
        check({31'd0, mbist_start_toggle ^ toggle_before}, 32'd1, "start toggle with tck stopped in update-dr");
        clock(1'b0, 1'b0);
        check({31'd0, mbist_start_toggle ^ toggle_before}, 32'd1, "no second toggle leaving update-dr");

        // five tms high cycles reach test-logic-reset from any state
        shift_ir(4'b1111);
        clock(1'b1, 1'b0);
        clock(1'b0, 1'b0);
        clock(1'b1, 1'b0);
        clock(1'b1, 1'b0);
        clock(1'b1, 1'b0);
        clock(1'b1, 1'b0);
        clock(1'b1, 1'b0);
        clock(1'b0, 1'b0);
        shift_dr(32, 32'd0);
        check(captured, IDCODE_VALUE, "idcode after tms reset");

        // pause-dr in the middle of a shift
        clock(1'b1, 1'b0);
        clock(1'b0, 1'b0);
        clock(1'b0, 1'b0);
        captured = 32'd0;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            clock(bit_index == 15, 1'b0);
            captured = {sample_tdo, captured[31:1]};
        end
        clock(1'b0, 1'b0);
        clock(1'b0, 1'b0);
        clock(1'b1, 1'b0);
        clock(1'b0, 1'b0);
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            clock(bit_index == 15, 1'b0);
            captured = {sample_tdo, captured[31:1]};
        end
        clock(1'b1, 1'b0);
        clock(1'b0, 1'b0);
        check(captured, IDCODE_VALUE, "idcode across pause-dr");

        if (errors == 0)
            $display("TAP PASS");
        else
            $display("TAP FAIL errors=%0d", errors);
        $finish;
    end

endmodule
