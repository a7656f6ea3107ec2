/\\u_core\.u_acf_ram\.bist_mismatch\$_DFF_PN0_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
