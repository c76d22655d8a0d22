set options [dict merge {top galium_acq clocks {core_clk ring_clk} remove scan_out wall 3600 threads 8} $argv]

# working folder
# The checker refuses paths through links and inputs that lie beside its job, so the job goes into the real
# folder and its inputs one level below.
file mkdir [dict get $options work]
set work [file dirname [file normalize [file join [dict get $options work] job.yaml]]]
file delete -force $work/in
file mkdir $work/in

# reference and stages
set reference [dict get $options reference]
file copy $reference $work/in/reference.v
file copy $reference.boxes $work/in/reference.v.boxes
file copy [dict get $options stages] $work/in/stages

# netlist without the scan outputs
set top [dict get $options top]
set source [open [dict get $options netlist]]
set text [read $source]
close $source
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
  error "module $top not found in [dict get $options netlist]"
}
set ports [string range $text {*}$header]
foreach port [dict get $options remove] {
  set kept [lsearch -all -inline -not -exact [lmap name [split $ports ","] {string trim $name}] $port]
  set declared "output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
  if {[llength $kept] == [llength [split $ports ","]] || ![regexp $declared $text]} {
    error "output $port not found in [dict get $options netlist]"
  }
  set ports [join $kept ", "]
  regsub $declared $text "wire \\1$port;" text
}
set text [string replace $text {*}$header $ports]
set target [open $work/in/netlist.v w]
puts -nonewline $target $text
close $target

# job
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty [list '$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib']
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend liberty '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'
}
set clocks [lmap clock [dict get $options clocks] {format '%s' $clock}]
set template [open [file join [file dirname [info script]] galium_acq.yaml.in]]
set job [string map [list @TOP@ $top @LIBERTY@ [join $liberty ", "] @CLOCKS@ [join $clocks ", "] \
  @WALL@ [dict get $options wall] @THREADS@ [dict get $options threads]] [read $template]]
close $template
set target [open $work/job.yaml w]
puts -nonewline $target $job
close $target
puts $work
