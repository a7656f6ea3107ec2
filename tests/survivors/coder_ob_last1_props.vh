
    // formal environment, with core resets at any time
    initial assume (!rst_n);

    always @($global_clock) begin
        assume (clk == !$past(clk));
        assume (!scan_en);
        if (!$rose(clk))
            assume ($stable({start, count_only, sym_valid, sym_e, sym_p, sym_last, out_ready}));
    end

    // the coder with ob_last1 left out of the reset: the copy starts at any value, holds through
    // a reset and otherwise loads as ob_last1, and out_last follows through a copy of ob_last0
    (* anyinit *) reg ob_last1_kept;
    reg ob_last0_kept;

    always @(posedge clk)
        if (rst_n && !start && load1)
            ob_last1_kept <= push_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ob_last0_kept <= 1'b0;
        end else if (start) begin
            ob_last0_kept <= 1'b0;
        end else begin
            if (pop)
                ob_last0_kept <= ob_last1_kept;
            if (load0)
                ob_last0_kept <= push_last;
        end
    end

    // out_last, out_nbits and the end of the frame agree whenever out_valid is high
    always @(*) begin
        assert (ob_count != 2'd3);
        if (ob_count != 2'd0)
            assert (ob_last0_kept == ob_last0);
        if (ob_count == 2'd2)
            assert (ob_last1_kept == ob_last1);
    end
