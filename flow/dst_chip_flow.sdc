set dst_mode flow
source [file join $::env(DST_SDC_DIR) dst_chip_common.sdc]
