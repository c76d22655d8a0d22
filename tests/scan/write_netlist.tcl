read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# the writer names a port's net by the net, so one named after another port would hide a crossed connection
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [$block findBTerm [$net getName]] ne "NULL"} {
    error "port [$bterm getName] is on the net [$net getName], which is named after another port"
  }
}
write_verilog $::env(SCAN_NETLIST)

# flip-flops and latches, each of which a chain must hold
set registers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name] || [string match sg13g2_dl\[hl\]* $name]} {
    incr registers
  }
}
set file [open $::env(SCAN_REGISTERS) w]
puts $file $registers
close $file
