# Metal-only patch, third step: the wires of the patch's nets taken from the scratch
# session into the patched database, every instance and every other wire compared with
# the base, and the result extracted and timed with the Liberty of sign-off. Run with
# CORNERS = slow typ fast.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_patched.odb 6_base.sdc
set_propagated_clock [all_clocks]
source $::env(DST_ROOT)/flow/wire_order.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stream [open $::env(RESULTS_DIR)/6_patch_nets.txt]
set rerouted [split [string trim [read $stream]] "\n"]
close $stream

proc patch_database {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

# wires by name: layers, vias, pins and terminals of the scratch session are found again
# here; the router uses the technology's vias only
set scratch [patch_database $::env(RESULTS_DIR)/6_scratch.odb]
foreach name $rerouted {
    set source [$scratch findNet $name]
    set net [$block findNet $name]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
        utl::error FLW 921 "patch: $name was not routed"
    }
    set paths {}
    foreach path [dst_wire_paths [$source getWire]] {
        lassign [lindex $path 0] - layer type
        set copy [list [list PATH [$tech findLayer [$layer getName]] $type]]
        foreach op [lrange $path 1 end] {
            switch -- [lindex $op 0] {
                TECH_VIA {
                    lappend copy [list TECH_VIA [$tech findVia [[lindex $op 1] getName]]]
                }
                VIA {
                    utl::error FLW 922 "patch: $name uses the block via [[lindex $op 1] getName]"
                }
                ITERM {
                    set iterm [lindex $op 1]
                    lappend copy [list ITERM [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]]
                }
                BTERM {
                    lappend copy [list BTERM [$block findBTerm [[lindex $op 1] getName]]]
                }
                RULE {
                    utl::error FLW 923 "patch: $name has a non-default rule"
                }
                default {
                    lappend copy $op
                }
            }
        }
        lappend paths $copy
    }
    dst_wire_write [odb::dbWire_create $net] $paths
}
utl::info FLW 924 "patch: wires of [llength $rerouted] nets taken from the scratch session"

# nothing but the patch's nets changed against the base
proc patch_wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set data ""
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        append data [$wire getOpcode $i] : [$wire getData $i] " "
    }
    return $data
}
set base [patch_database $::env(RESULTS_DIR)/6_base.odb]
set changed 0
foreach inst [$base getInsts] {
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL" || [[$now getMaster] getName] ne [[$inst getMaster] getName]
        || [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
        utl::warn FLW 914 "patch: instance [$inst getName] changed"
        incr changed
    }
}
if {[llength [$block getInsts]] != [llength [$base getInsts]]} {
    utl::warn FLW 914 "patch: [llength [$block getInsts]] instances against [llength [$base getInsts]] in the base"
    incr changed
}
foreach net [$base getNets] {
    set name [$net getName]
    if {[lsearch -exact $rerouted $name] >= 0} {
        continue
    }
    set now [$block findNet $name]
    if {$now eq "NULL"} {
        if {[$net getWire] ne "NULL"} {
            utl::warn FLW 915 "patch: routed net $name is gone"
            incr changed
        }
    } elseif {[patch_wire_data $now] ne [patch_wire_data $net]} {
        utl::warn FLW 915 "patch: wire of $name changed"
        incr changed
    }
}
if {$changed} {
    utl::error FLW 916 "patch: $changed instances or held wires differ from the base"
}
utl::info FLW 916 "patch: every instance and every other wire as in the base"

check_antennas -report_file $::env(REPORTS_DIR)/patch_antennas.log

# extraction of the written database, repeated while a net is partly extracted
set partial [dst_write_extracted $::env(RESULTS_DIR)/6_patch.odb $::env(RESULTS_DIR)/6_patch.spef]
utl::info FLW 917 "patch: [llength $partial] partly extracted nets ($partial)"
foreach name $partial {
    if {[lsearch -exact $rerouted $name] < 0} {
        utl::error FLW 925 "patch: held net $name is partly extracted"
    }
}

# timing of the patched paths with the Liberty of sign-off
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 4 -format end
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 4 -format end
foreach name $rerouted {
    catch {report_checks -path_delay min -through [get_nets [string map {\\ {}} $name]] -scenes fast -digits 4 -format end}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

write_def $::env(RESULTS_DIR)/6_patch.def
write_verilog $::env(RESULTS_DIR)/6_patch.v -remove_cells [find_physical_only_masters]
