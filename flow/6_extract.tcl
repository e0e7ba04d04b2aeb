set_thread_count $::env(NUM_CORES)
set stem $::env(RUN_DIR)/$::env(EXTRACT_STAGE)
read_db $stem.odb

# NOMINAL
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef

# MAXIMUM RC
# Sign-off times the slow corner with maximum RC. On 31 nets of route-2's worst setup paths its wire capacitance was
# 1.12 to 1.17 times the nominal extraction's, and resistance matched, so the slow corner's file carries 1.17 times
# the capacitance.
adjust_rc -res_factor 1.0 -cc_factor 1.17 -gndc_factor 1.17
write_spef ${stem}_slow.spef
