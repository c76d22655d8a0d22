source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set library [[ord::get_db] findLib sg13g2_stdcell]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every flip-flop becomes its scan twin, enabled by scan_en
# the masters differ in pins, so each twin is a new instance that takes the old one's nets and name
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $name]} {
    set instance_name [$inst getName]
    set twin [odb::dbInst_create $block [$library findMaster [dict get $scan_twin $name]] ${instance_name}.scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $instance_name
    incr swapped
  } elseif {[[$inst getMaster] isCore] && [[$inst getMaster] isSequential] && ![string match sg13g2_slgcp_* $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan twins: $swapped"

write_db $::env(RESULTS_DIR)/2_2_scan_swap.odb
write_def $::env(RESULTS_DIR)/2_2_scan_swap.def
