set_thread_count $::env(NUM_THREADS)
read_db $::env(RESULTS_DIR)/6_final.odb
set lef $::env(VIEWS_DIR)/galium_acq.lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract blocks the whole die on TopMetal1, over the supply stripes too, which would bar the
# chip's vias from TopMetal2. The TopMetal1 obstruction is therefore rewritten to leave each stripe
# free with one spacing all round it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set spacing [expr {[[[ord::get_db_tech] findLayer TopMetal1] getSpacing] / double($dbu)}]

set stripes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend stripes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
if {![llength $stripes]} {
  error "views_abstract: no supply pin on TopMetal1"
}
set stripes [lsort -real -index 0 $stripes]

set rects {}
set left 0.0
foreach stripe $stripes {
  lassign $stripe x0 y0 x1 y1
  if {$x0 - $spacing > $left} {
    lappend rects [list $left 0.0 [expr {$x0 - $spacing}] $height]
  }
  if {$y0 - $spacing > 0} {
    lappend rects [list [expr {$x0 - $spacing}] 0.0 [expr {$x1 + $spacing}] [expr {$y0 - $spacing}]]
  }
  if {$y1 + $spacing < $height} {
    lappend rects [list [expr {$x0 - $spacing}] [expr {$y1 + $spacing}] [expr {$x1 + $spacing}] $height]
  }
  set left [expr {$x1 + $spacing}]
}
if {$left < $width} {
  lappend rects [list $left 0.0 $width $height]
}

# swap the single TopMetal1 rectangle of the obstructions for the rectangles around the stripes
set stream [open $lef]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set section ""
set layer ""
set replaced 0
set out {}
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && $word eq "END"} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^LAYER (\S+) ;$} $word -> layer]} {
  } elseif {$section eq "obs" && $layer eq "TopMetal1" && [string match "RECT *" $word]} {
    foreach rect $rects {
      lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
    incr replaced
    continue
  }
  lappend out $line
}
if {$replaced != 1} {
  error "views_abstract: expected one TopMetal1 obstruction in $lef, found $replaced"
}
set stream [open $lef w]
puts $stream [join $out "\n"]
close $stream
puts "views_abstract: [llength $stripes] TopMetal1 stripes left free, [llength $rects] obstruction rectangles"
