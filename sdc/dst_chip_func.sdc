set dst_mode func
source [file join [file dirname [info script]] dst_chip_common.sdc]
