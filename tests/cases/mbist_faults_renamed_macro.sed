s/\\u_core\.u_acf_ram\.u_macro /\\u_core.u_acf_mem.u_macro /
