source flow/node/open.tcl

set out_dir build/views/epd_node
file mkdir $out_dir
read_db $node_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the keep-out is the box of the routing obstructions on M1 to M4
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {M1 M2 M3 M4}} {
    dict set keepout $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $keepout] != 4 || [llength [lsort -unique [dict values $keepout]]] != 1} {
  error "expected one keep-out box on each of M1 to M4, found {$keepout}"
}
set keepout [lmap value [lindex [dict values $keepout] 0] {expr {$value / double($dbu)}}]
puts "keep-out on M1 to M4: $keepout um"

write_abstract_lef -bloat_occupied_layers $out_dir/epd_node.lef.tmp
set stream [open $out_dir/epd_node.lef.tmp]
set lines [split [read $stream] \n]
close $stream

# The bloated obstruction of each layer covers the whole core. On M1 to M4
# it is cut back to leave the keep-out open, so that the process monitor's
# wiring can use those layers there.
proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$hx0 > $x0} {lappend pieces [list $x0 $y0 $hx0 $y1]}
  if {$hx1 < $x1} {lappend pieces [list $hx1 $y0 $x1 $y1]}
  set left [expr {max($x0, $hx0)}]
  set right [expr {min($x1, $hx1)}]
  if {$hy0 > $y0} {lappend pieces [list $left $y0 $right $hy0]}
  if {$hy1 < $y1} {lappend pieces [list $left $hy1 $right $y1]}
  return $pieces
}

set section ""
set layer ""
set cut 0
set text {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$section eq "obs" && $layer in {M1 M2 M3 M4} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    foreach piece [subtract [list $x0 $y0 $x1 $y1] $keepout] {
      lappend text [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    incr cut
    continue
  }
  lappend text $line
}
if {$cut < 4} {
  error "the abstract has obstructions on only $cut of M1 to M4"
}
set text [join $text \n]

# the chip feeds the top grid at its M9 supply pins
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\s.*?LAYER M9 ;.*?END $net" $text]} {
    error "the abstract has no $net pin on M9"
  }
}

set stream [open $out_dir/epd_node.lef w]
puts -nonewline $stream $text
close $stream
file delete $out_dir/epd_node.lef.tmp
puts "wrote $out_dir/epd_node.lef"
