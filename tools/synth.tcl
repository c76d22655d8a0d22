set options [dict merge {top galium_acq sdc constraints/galium_acq.func.sdc threads 8 hierarchy flat} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the process instead of the wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# barred cells
# Scan flops, latches and delay cells belong to the scan and repair steps of layout, so every register maps to
# a plain flop that the scan step can swap one for one. The design has no three-state net.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# registers
# Registers keep their names and polarity and none is merged or dropped, because sign-off pairs every
# register of the netlist with one of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops -no_library_cells {sg13g2_slgcp_1 RM_IHPSG13_*}
if {[dict get $options hierarchy] eq "kept"} {
  set_keep_hierarchy -all
}

# design
set list [open [dict get $options files]]
set sources [lsearch -all -inline -not -regexp [split [read $list] "\n"] {^\s*(#|$)}]
close $list
read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# clock gates of the RTL stay even where their enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *gate_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -fields {fanout slew} > $out/checks.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
