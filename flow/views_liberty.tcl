# one corner in the session, so that no other corner's delays reach the model
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(SRAM_DIR)/lib/${master}_$sram_suffix.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics go in ahead of the constraints, so that the port delays count from the registers' mean
# arrival on the extracted wires. The constraints have no input driver, which would count into every arc.
read_spef $::env(VIEWS_DIR)/galium_acq_$corner.spef
set ::clock_tree_built 1
set ::scan_free 0
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name galium_acq_${mode}_$corner -cell_name galium_acq \
  $::env(VIEWS_DIR)/galium_acq_${mode}_$corner.lib
