set dst_mode capture
source [file join [file dirname [info script]] dst_chip_common.sdc]
