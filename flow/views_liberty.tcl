# one corner in the session, so that no other corner's delays reach the model
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(SRAM_DIR)/lib/${master}_$sram_suffix.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# the constraints without the input driver, which would count into every arc of the model
set ::clock_tree_built 1
set ::scan_free 0
read_sdc $::env(VIEWS_DIR)/galium_acq.model.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -library_name galium_acq_$corner -cell_name galium_acq $::env(VIEWS_DIR)/galium_acq_$corner.lib
