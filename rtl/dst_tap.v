module dst_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output reg        tdo,
    output reg        tdo_en,

    input  wire       core_rst_n,
    output reg        mbist_start_toggle,
    input  wire       mbist_done,
    input  wire       mbist_fail,
    input  wire       mbist_active,
    input  wire       mbist_start_refused,
    input  wire [9:0] mbist_fail_map
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hf;
    localparam [3:0] RUN_TEST_IDLE    = 4'hc;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'he;
    localparam [3:0] SHIFT_IR         = 4'ha;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hb;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hd;

    localparam [3:0] IDCODE       = 4'b0001;
    localparam [3:0] MBIST_CTRL   = 4'b1000;
    localparam [3:0] MBIST_STATUS = 4'b1001;

    localparam [31:0] IDCODE_VALUE = 32'h4d57_0001;

    // version field, metal-programmable
    wire [3:0] version;

    dst_rev_bit #(.VALUE(IDCODE_VALUE[28])) u_rev_version_28 (.bit_value(version[0]));
    dst_rev_bit #(.VALUE(IDCODE_VALUE[29])) u_rev_version_29 (.bit_value(version[1]));
    dst_rev_bit #(.VALUE(IDCODE_VALUE[30])) u_rev_version_30 (.bit_value(version[2]));
    dst_rev_bit #(.VALUE(IDCODE_VALUE[31])) u_rev_version_31 (.bit_value(version[3]));

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  ir_shift;
    reg  [31:0] dr_shift;
    wire [13:0] status_synced;

    // controller
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // trst_n acts without tck, so the first edges after its release already count
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // instruction register
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0000;
            instruction <= IDCODE;
        end else begin
            if (state == CAPTURE_IR)
                ir_shift <= 4'b0101;
            else if (state == SHIFT_IR)
                ir_shift <= {tdi, ir_shift[3:1]};

            if (state == TEST_LOGIC_RESET)
                instruction <= IDCODE;
            else if (state == UPDATE_IR)
                instruction <= ir_shift;
        end
    end

    // mbist status from the clk domain
    dst_sync #(
        .WIDTH (14)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     ({mbist_fail_map, mbist_start_refused, mbist_active, mbist_fail, mbist_done}),
        .q     (status_synced)
    );

    // data registers share one shift register, cut to the length of the selected register
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       dr_shift <= {version, IDCODE_VALUE[27:0]};
                MBIST_STATUS: dr_shift <= {18'd0, status_synced};
                default:      dr_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
                MBIST_STATUS: dr_shift <= {16'd0, tdi, dr_shift[15:1]};
                default:      dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // the start is requested on the falling edge in Update-DR, where IEEE 1149.1 updates a
    // data register, so it comes with tck stopped low there; a trst_n that cleared a set
    // toggle would look like a start request to the core, so the toggle is reset with the
    // core instead
    always @(negedge tck or negedge core_rst_n) begin
        if (!core_rst_n)
            mbist_start_toggle <= 1'b0;
        else if (state == UPDATE_DR && instruction == MBIST_CTRL && dr_shift[0])
            mbist_start_toggle <= ~mbist_start_toggle;
    end

    // tdo launch on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
            tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
        end
    end

endmodule
