# ==========================================================================
# extract.tcl  Parasitics of a routed level for flat timing
# ==========================================================================

set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/final.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
