# revision 2 on the release 1.1 database, written from the RTL difference of dst_regs and
# dst_tap. Instance and net names are those of the 1.1 netlist.

# ERROR_COUNT saturation
# In 1.1 the counter's next state takes deadline_error at four pins (_177469_/C,
# _177634_/B, _177649_/B and the inverter _177483_) and the inverted error at three more.
# The error is gated with "count not all ones" ahead of all of them, so the counter holds
# at 0xFFFFFF; the clear by an accepted enable is in the flops' own next-state logic and
# stays as it was. error_flag keeps the raw error through _177483_ and _190450_.
set count_21 [patch_pin_net {u_core.u_regs.error_count\[21\]$_DFFE_PN0P_} Q]
set count_22 [patch_pin_net {u_core.u_regs.error_count\[22\]$_DFFE_PN0P_} Q]
set count_23 [patch_pin_net {u_core.u_regs.error_count\[23\]$_DFFE_PN0P_} Q]

# _177465_ gives the and of count bits 0 to 20
set count_low_ones [patch_pin_net _177465_ Y]
set error [patch_pin_net {u_core.u_sequencer.deadline_error$_DFF_PN0_} Q]
set error_n [patch_pin_net _177483_ Y]

set high_n [patch_gate "count[22:21] nand" sg13g2_nand2_1 [dict create A $count_21 B $count_22] eco_count_high_n]
set low_n [patch_gate "count[23], [20:0] nand" sg13g2_nand2_1 [dict create A $count_low_ones B $count_23] eco_count_low_n]
set saturated [patch_gate "count all ones" sg13g2_nor2_1 [dict create A $high_n B $low_n] eco_count_saturated]
set counted [patch_gate "error gated" sg13g2_nor2_1 [dict create A $error_n B $saturated] eco_error_counted]
set counted_n [patch_gate "error gated, inverted" sg13g2_or2_1 [dict create A $error_n B $saturated] eco_error_counted_n]

patch_move_load _177469_ C $counted
patch_move_load _177634_ B $counted
patch_move_load _177649_ B $counted
patch_move_load _177618_ A $counted_n
patch_move_load _177625_ A $counted_n
patch_move_load _177486_ A $counted_n

# revision 2: IDCODE 0x2D570001, ID 0x0D570101
patch_revision_bit u_core.u_tap.u_rev_version_28 0
patch_revision_bit u_core.u_tap.u_rev_version_29 1
patch_revision_bit u_core.u_regs.u_rev_id_0 1

# Hold at the fast corner with the kit's Liberty. The table RAM's capture registers reach
# coefficient bits 704, 708 and 710 of the six predictor banks through one gate each, about
# 200 um away, and four of these registers miss by up to 0.021 ns; a gate beside each group
# of six takes their data pins. Bit 708 needs more than a buf_4, so it gets an and2 with
# both inputs on the net. Two SRAM inputs that the patch's first timing left within 0.01 ns
# get a buf_4 each.
set banks {0 1 2 3 4 5}
patch_delay "hold delay, coef[708]" sg13g2_and2_1 {A B} [patch_pin_net place27819 X] \
    [lmap bank $banks {format {u_core.u_predict.bank\[%d\].coef\[708\]$_DFF_P_} $bank}] D eco_coef_708_delayed
patch_delay "hold delay, coef[704]" sg13g2_buf_4 A [patch_pin_net place27921 X] \
    [lmap bank $banks {format {u_core.u_predict.bank\[%d\].coef\[704\]$_DFF_P_} $bank}] D eco_coef_704_delayed
patch_delay "hold delay, coef[710]" sg13g2_buf_4 A [patch_pin_net _099988_ Y] \
    [lmap bank $banks {format {u_core.u_predict.bank\[%d\].coef\[710\]$_DFF_P_} $bank}] D eco_coef_710_delayed
patch_delay "hold delay, ring 1 BIST address 0" sg13g2_buf_4 A [patch_pin_net wire33386 X] \
    u_core.u_ring1.u_macro {A_BIST_ADDR[0]} eco_ring1_bist_addr_0_delayed
patch_delay "hold delay, table RAM port B address 6" sg13g2_buf_4 A [patch_pin_net place27067 X] \
    u_core.u_table_ram.g_512x32.u_macro {B_ADDR[6]} eco_table_b_addr_6_delayed
