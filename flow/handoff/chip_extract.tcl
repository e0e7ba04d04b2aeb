set_thread_count $::env(CHIP_THREADS)
read_db $::env(CHIP_BUILD)/4_route.odb
set output $::env(SPEF_DIR)/asrc_chip

# NOMINAL
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.nom_rc.spef

# MAXIMUM RC
# The partition's slow-corner file carries 1.17 times the nominal capacitance, and the chip's file takes the same
# factor so that both levels can be stacked at one corner.
adjust_rc -res_factor 1.0 -cc_factor 1.17 -gndc_factor 1.17
write_spef $output.max_rc.spef
