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
