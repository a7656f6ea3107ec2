source $::env(DST_ROOT)/flow/scan_util.tcl

# chains are stitched by placement: a serpentine over the core in bands, cut into equal
# slices; the ring_clk and tck flops go as one run into the middle of the first chain,
# so that every chain starts and ends on clk
#
# a hop between flops on different clock nets (two gates, or a gate and the root) parts high
# in the tree and takes hold buffers, so the serpentine is then reworked locally to keep
# flops of one clock net side by side where that costs less wire than the penalty below
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round(40.0 * $dbu)}]

set by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend by_clock [dst_clock_root [$inst findITerm CLK]] [list $row $key $inst $x $y [$clock_net getId]]
}
if {![dict exists $by_clock clk]} {
    utl::error FLW 841 "no scan flops on clk"
}

# cost of a hop: its length, and the penalty if the two clock nets differ
proc hop {x0 y0 net0 x1 y1 net1 penalty} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1) + ($net0 == $net1 ? 0 : $penalty)}]
}

# or-opt on the serpentine: a run of one to three flops moves, either way round, to the place
# within the window where it lowers the summed cost most
proc regroup {entries penalty window} {
    set count [llength $entries]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moves 0
        set i 1
        while {$i < $count - 1} {
            set best_gain 0
            lassign [lindex $entries [expr {$i - 1}]] - - - xa ya na
            lassign [lindex $entries $i] - - - xf yf nf
            for {set size 1} {$size <= 3 && $i + $size < $count} {incr size} {
                set last [expr {$i + $size - 1}]
                lassign [lindex $entries $last] - - - xl yl nl
                lassign [lindex $entries [expr {$last + 1}]] - - - xb yb nb
                set removed [expr {[hop $xa $ya $na $xf $yf $nf $penalty] + [hop $xl $yl $nl $xb $yb $nb $penalty]
                    - [hop $xa $ya $na $xb $yb $nb $penalty]}]
                set stop [expr {min($count - 1, $last + 1 + $window)}]
                for {set j [expr {max(0, $i - $window)}]} {$j < $stop} {incr j} {
                    if {$j >= $i - 1 && $j <= $last} {
                        continue
                    }
                    lassign [lindex $entries $j] - - - xu yu nu
                    lassign [lindex $entries [expr {$j + 1}]] - - - xv yv nv
                    set kept [hop $xu $yu $nu $xv $yv $nv $penalty]
                    set gain [expr {$removed - [hop $xu $yu $nu $xf $yf $nf $penalty] - [hop $xl $yl $nl $xv $yv $nv $penalty] + $kept}]
                    if {$gain > $best_gain} {
                        set best_gain $gain
                        set best [list $size $j 0]
                    }
                    set gain [expr {$removed - [hop $xu $yu $nu $xl $yl $nl $penalty] - [hop $xf $yf $nf $xv $yv $nv $penalty] + $kept}]
                    if {$gain > $best_gain} {
                        set best_gain $gain
                        set best [list $size $j 1]
                    }
                }
            }
            if {$best_gain <= 0} {
                incr i
                continue
            }
            lassign $best size j flip
            set last [expr {$i + $size - 1}]
            set at [expr {$j < $i ? $j + 1 : $j + 1 - $size}]
            set run [lrange $entries $i $last]
            if {$flip} {
                set run [lreverse $run]
            }
            set entries [linsert [lreplace $entries $i $last] $at {*}$run]
            incr moves
        }
        if {!$moves} {
            break
        }
    }
    return $entries
}

# wire and clock net changes along an order, for the log
proc order_figures {entries dbu} {
    set length 0
    set changes 0
    foreach a [lrange $entries 0 end-1] b [lrange $entries 1 end] {
        lassign $a - - - x0 y0 net0
        lassign $b - - - x1 y1 net1
        set length [expr {$length + abs($x0 - $x1) + abs($y0 - $y1)}]
        incr changes [expr {$net0 != $net1}]
    }
    return [format "%.0f um, %d clock net changes" [expr {double($length) / $dbu}] $changes]
}

proc serpentine {entries} {
    return [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
}

# a net change is allowed where keeping the net would cost more than 30 um of wire
set penalty [expr {round(30.0 * $dbu)}]
set window 24
proc clock_order {clock entries penalty window dbu} {
    set entries [serpentine $entries]
    set before [order_figures $entries $dbu]
    set entries [regroup $entries $penalty $window]
    utl::info FLW 846 "$clock: [llength $entries] scan flops, serpentine $before, reordered [order_figures $entries $dbu]"
    return [lmap entry $entries { lindex $entry 2 }]
}
set main [clock_order clk [dict get $by_clock clk] $penalty $window $dbu]
set others {}
dict for {clock entries} $by_clock {
    if {$clock ne "clk"} {
        utl::info FLW 842 "[llength $entries] scan flops on $clock"
        lappend others {*}[clock_order $clock $entries $penalty $window $dbu]
    }
}

set total [expr {[llength $main] + [llength $others]}]
set length [expr {$total / $chains}]
set longer [expr {$total % $chains}]
set first_length [expr {$length + ($longer > 0)}]
if {[llength $others] > $first_length - 2} {
    utl::error FLW 843 "[llength $others] flops of other clocks do not fit inside one chain"
}
set cut [expr {($first_length - [llength $others]) / 2}]
set order [concat [lrange $main 0 [expr {$cut - 1}]] $others [lrange $main $cut end]]

# lockup latch, transparent while the launching clock is low, at each change of clock
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set and_master [$db findMaster sg13g2_and2_1]
lassign [dst_pad_net $block test_mode p2c] test_mode_pad test_mode_pin
set test_mode [$test_mode_pin getNet]
proc dst_new_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}
proc dst_output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [dst_new_net $block "[$inst getName]_scan_$pin"]
    }
    return [$iterm getNet]
}

set latches 0
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$length + ($chain < $longer)}]
    set members [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    lassign [dst_pad_net $block "scan_in\[$chain\]" p2c] pad pin
    set previous [$pin getNet]
    if {$previous eq "NULL"} {
        set previous [dst_new_net $block "scan_in_$chain"]
        $pin connect $previous
    }
    set previous_clock clk
    set previous_inst ""
    foreach inst $members {
        set clock [dst_clock_root [$inst findITerm CLK]]
        if {$clock ne $previous_clock} {
            set name "scan_lockup_${chain}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            $latch setLocation {*}[$previous_inst getLocation]
            $tie setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            set tie_net [dst_new_net $block "${name}_reset_b"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [dst_new_net $block "${name}_q"]
            [$latch findITerm Q] connect $previous
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [dst_output_net $block $inst Q]
        set previous_clock $clock
        set previous_inst $inst
    }

    # the last flop reaches the scan output pad through a gate that holds the pad low outside
    # test mode, as the rtl does, so the pad is known after a functional reset
    set name "scan_out_gate_$chain"
    set gate [odb::dbInst_create $block $and_master $name]
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set previous [dst_new_net $block "${name}_x"]
    [$gate findITerm X] connect $previous

    # the gate drives the scan output pad in place of the tie-off
    lassign [dst_pad_net $block "scan_out\[$chain\]" c2p] pad pin
    set old [$pin getNet]
    $pin disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
    }
    $pin connect $previous
    utl::info FLW 844 "chain $chain: [llength $members] scan flops, first [[lindex $members 0] getName], last [$previous_inst getName]"
}
utl::info FLW 845 "$latches lockup latches"
