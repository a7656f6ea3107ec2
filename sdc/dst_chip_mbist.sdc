set dst_mode mbist
source [file join [file dirname [info script]] dst_chip_common.sdc]
