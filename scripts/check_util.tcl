# verdict lines shared by the project's own database checks
set ::failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc is_pad_cell {master} {
    return [regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)} [$master getName]]
}

# the kit's SRAM masters, and the kit's standard-cell, pad and SRAM Liberty that sign-off
# reads at one corner (slow, typ or fast); the kit has no SRAM view at -40 C, so the fast
# corner takes the -55 C one
set ::kit_macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

proc read_kit_liberty {corner} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set std_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set io_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$std_corner.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
    foreach macro $::kit_macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
}
