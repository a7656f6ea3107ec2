# slack at each corner, cell area and hold buffers, for the run record
proc dst_stage_figures {stage} {
    report_tns
    report_wns
    foreach corner [sta::scenes] {
        utl::info FLW 861 [format "%s %s: setup %.3f ns, hold %.3f ns" $stage $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
    }

    # repair_timing names its hold buffers hold*, which gives their share of the logic area
    set hold_area 0.0
    set hold_count 0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isCover]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    utl::info FLW 862 [format "%s: cell area %.0f um2, %d hold buffers of %.0f um2 (%.2f%%)" $stage \
        $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
}
