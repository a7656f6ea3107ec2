set dst_mode shift
source [file join [file dirname [info script]] dst_chip_common.sdc]
