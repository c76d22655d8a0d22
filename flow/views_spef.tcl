# OpenROAD's extraction on the routed DEF, with the kit's rules and via resistances, gives
# exactly sign-off's parasitics, which the router's own extraction does not
set_thread_count $::env(NUM_THREADS)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
# the final DEF, or another routed DEF of the same layout that SPEF_DEF names
read_def [expr {[info exists ::env(SPEF_DEF)] ? $::env(SPEF_DEF) : "$::env(RESULTS_DIR)/6_final.def"}]
source $::env(FLOW_DIR)/wire_rc.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set nominal $::env(VIEWS_DIR)/galium_acq_nominal.spef
write_spef $nominal

# Each corner scales the capacitance by the unit in the header, as sign-off's parasitics do, because
# the kit's corner rule files put close to three times the capacitance of its pattern rules on this layout.
foreach {corner scale} $::env(CAPACITANCE_SCALES) {
  set source [open $nominal]
  set target [open $::env(VIEWS_DIR)/galium_acq_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $target $line
    if {[string match {\*NAME_MAP*} $line]} {
      break
    }
  }
  if {!$scaled} {
    error "views_spef: no capacitance unit of 1 PF in the header of $nominal"
  }
  chan copy $source $target
  close $source
  close $target
}
file delete $nominal
