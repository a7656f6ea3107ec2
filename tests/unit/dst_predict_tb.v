`timescale 1ns/1ps
module dst_predict_tb;

    parameter MAX_ORDER = 100;
    parameter LOAD_LIMIT = 1000;
    parameter PASS1_LIMIT = 100000;
    parameter PASS2_LIMIT = 1000000;

    reg          clk;
    reg          rst_n;
    reg          load_start;
    reg          pass1_start;
    reg          pass2_start;
    reg  [2:0]   channel;
    reg  [7:0]   order_in;
    reg  [9:0]   base;
    wire         busy;
    wire         done;
    wire [6:0]   table_len;
    wire [5:0]   rd_req;
    wire [59:0]  rd_addr;
    wire [5:0]   rd_grant;
    reg  [5:0]   rd_valid;
    reg  [383:0] rd_data;
    wire         tab_req;
    wire         tab_we;
    wire [8:0]   tab_addr;
    wire [31:0]  tab_wdata;
    reg          tab_rvalid;
    reg  [31:0]  tab_rdata;
    wire         sym_valid;
    wire         sym_e;
    wire [7:0]   sym_p;
    wire         sym_last;
    reg          sym_space;

    dst_predict #(
        .MAX_ORDER (MAX_ORDER)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .load_start  (load_start),
        .pass1_start (pass1_start),
        .pass2_start (pass2_start),
        .channel     (channel),
        .order_in    (order_in),
        .base        (base),
        .busy        (busy),
        .done        (done),
        .table_len   (table_len),
        .rd_req      (rd_req),
        .rd_addr     (rd_addr),
        .rd_grant    (rd_grant),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data),
        .tab_req     (tab_req),
        .tab_we      (tab_we),
        .tab_addr    (tab_addr),
        .tab_wdata   (tab_wdata),
        .tab_rvalid  (tab_rvalid),
        .tab_rdata   (tab_rdata),
        .sym_valid   (sym_valid),
        .sym_e       (sym_e),
        .sym_p       (sym_p),
        .sym_last    (sym_last),
        .sym_space   (sym_space)
    );

    // rings, table RAM and a coder-like symbol sink
    reg  [63:0]  ring [0:6143];
    reg  [31:0]  table_ram [0:511];
    reg  [7:0]   orders [0:5];
    reg          framer_write;
    reg  [5:0]   grant_d1;
    reg  [59:0]  addr_d1;
    reg          tab_pending;
    reg  [8:0]   tab_addr_d1;
    integer      fifo_count;
    integer      fifo_max;
    integer      drain_percent;
    integer      write_percent;
    integer      seed;
    integer      passes;
    integer      out_file;
    integer      k;
    integer      ch;
    integer      pass;
    integer      errors;
    reg [1023:0] ring_path;
    reg [1023:0] table_path;
    reg [1023:0] order_path;
    reg [1023:0] out_path;

    always #5 clk = ~clk;

    // the framer writes all six rings in one cycle, which refuses reads in that cycle
    assign rd_grant = rd_req & {6{~framer_write}};

    always @(posedge clk) begin
        framer_write <= ($random(seed) % 100 + 100) % 100 < write_percent;
        grant_d1 <= rd_grant;
        addr_d1 <= rd_addr;
        rd_valid <= grant_d1;
        for (k = 0; k < 6; k = k + 1) begin
            rd_data[64*k +: 64] <= grant_d1[k] ? ring[1024*k + addr_d1[10*k +: 10]] : {64{1'bx}};
        end
    end

    always @(posedge clk) begin
        tab_pending <= tab_req & ~tab_we;
        tab_addr_d1 <= tab_addr;
        if (tab_req && tab_we)
            table_ram[tab_addr] <= tab_wdata;
        tab_rvalid <= tab_pending;
        tab_rdata <= tab_pending ? table_ram[tab_addr_d1] : 32'hxxxxxxxx;
    end

    always @(posedge clk) begin
        fifo_count = fifo_count + (sym_valid ? 1 : 0);
        if (fifo_count > 0 && ($random(seed) % 100 + 100) % 100 < drain_percent)
            fifo_count = fifo_count - 1;
        if (fifo_count > fifo_max)
            fifo_max = fifo_count;
        sym_space <= fifo_count <= 16;
        if (sym_valid)
            $fwrite(out_file, "sym %0d %0d %0d %0d\n", pass, sym_e, sym_p, sym_last);
    end

    // bounded wait for done
    task pulse_and_wait;
        input integer which;
        integer limit;
        integer cycles;
        begin
            limit = which == 0 ? LOAD_LIMIT : which == 1 ? PASS1_LIMIT : PASS2_LIMIT;
            cycles = 0;
            @(posedge clk);
            load_start <= which == 0;
            pass1_start <= which == 1;
            pass2_start <= which == 2;
            @(posedge clk);
            load_start <= 1'b0;
            pass1_start <= 1'b0;
            pass2_start <= 1'b0;
            @(posedge clk);
            while (!done && cycles < limit) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (!done) begin
                $fwrite(out_file, "timeout %0d %0d %0d\n", which, which == 2 ? pass : ch, limit);
                $fclose(out_file);
                $display("FAIL step %0d did not finish within %0d cycles", which, limit);
                $finish;
            end
            $fwrite(out_file, "cycles %0d %0d %0d\n", which, which == 2 ? pass : ch, cycles);
        end
    endtask

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        load_start = 1'b0;
        pass1_start = 1'b0;
        pass2_start = 1'b0;
        channel = 3'd0;
        order_in = 8'd0;
        base = 10'd0;
        sym_space = 1'b1;
        framer_write = 1'b0;
        fifo_count = 0;
        fifo_max = 0;
        errors = 0;
        pass = 0;
        if (!$value$plusargs("ring=%s", ring_path))
            $finish;
        if (!$value$plusargs("table=%s", table_path))
            $finish;
        if (!$value$plusargs("orders=%s", order_path))
            $finish;
        if (!$value$plusargs("out=%s", out_path))
            $finish;
        if (!$value$plusargs("base=%d", base))
            base = 10'd0;
        if (!$value$plusargs("drain=%d", drain_percent))
            drain_percent = 100;
        if (!$value$plusargs("write=%d", write_percent))
            write_percent = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("passes=%d", passes))
            passes = 2;
        $readmemh(ring_path, ring);
        $readmemh(table_path, table_ram);
        $readmemh(order_path, orders);
        out_file = $fopen(out_path, "w");
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        for (ch = 0; ch < 6; ch = ch + 1) begin
            channel <= ch;
            order_in <= orders[ch];
            pulse_and_wait(0);
            pulse_and_wait(1);
            @(posedge clk);
            $fwrite(out_file, "len %0d %0d\n", ch, table_len);
        end
        for (k = 0; k < 512; k = k + 1)
            $fwrite(out_file, "tab %0d %08x\n", k, table_ram[k]);
        for (pass = 0; pass < passes; pass = pass + 1)
            pulse_and_wait(2);
        $fwrite(out_file, "fifo_max %0d\n", fifo_max);
        $fclose(out_file);
        $finish;
    end

endmodule
