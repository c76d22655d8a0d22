set_routing_layers -clock Metal4-Metal5

# capacity kept back for the detailed router, by layer
set adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.10 Metal5 0.10}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a whole global route, which fails where any gcell edge is left with more wires than tracks,
# beyond the level's allowance
proc route_globally {congestion_report} {
  with_output_to_variable text {global_route -verbose -congestion_report_file $congestion_report}
  puts $text
  set overflow 0
  foreach {match edges} [regexp -all -inline {(\d+) (?:gcell edges )?have more wires than free tracks} $text] {
    incr overflow $edges
  }
  set allowance [expr {[info exists ::env(GRT_EDGE_ALLOWANCE)] ? $::env(GRT_EDGE_ALLOWANCE) : 0}]
  if {$overflow > $allowance} {
    error "global routing leaves $overflow gcell edges with more wires than tracks, see $congestion_report"
  }
  if {$overflow} {
    puts "global routing leaves $overflow gcell edges with more wires than tracks, within the allowance of $allowance"
  }
}
