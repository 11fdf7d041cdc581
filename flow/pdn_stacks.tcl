# ============================================================================
# pdn_stacks.tcl    Narrow M7 landings in the grid's via stacks
# ============================================================================

# pdngen sizes every via of a stack to the whole crossing, so a stack under a
# 1.6 um M9 strap covers 25 M7 tracks. Each stack is one column of cuts, so
# its V6 and V7 vias are replaced by single-cut vias on one block M7 track,
# with an M7 bar long enough for the layer's minimum area. A stack whose
# centre misses a block track (where a strap half covers an SRAM or a row
# end) moves onto one inside the crossing.
#
# pdngen also lands each stack on M5 and M6 with squares 0.046 and 0.054 um
# wide, centred on the rail. Both are wide metal for the spacing table
# (0.072 um instead of 0.024 and 0.032), and the M6 square sits off the
# layer's 0.064 um track grid, so each one takes two or three M6 tracks
# from signal routing; detailed routing of run 013 still had 908 M6 spacing
# markers after three passes. The V5 and V6 vias therefore move onto the
# nearest M6 track, at most 0.032 um from the rail, on a bar of minimum
# width on each of M5, M6 and M7: the M5 bar reaches down to the V4 via on
# the rail, the M7 bar back to the V7 via, and the M6 bar is 0.072 um long
# for the layer's minimum area.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set via56 [$tech findVia VIA56]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set m6_tracks [lsort -integer [[$block findTrackGrid $m6] getGridY]]
set half_width [expr {[$m7 getWidth] / 2}]
set half_length [expr {round(0.035 * $micron)}]
# M5 bar beyond the outer via centre (0.002 um2 at 0.024 um wide), M6 bar
# half length (0.0021875 um2 at 0.032 um wide)
set m5_half_width [expr {[$m5 getWidth] / 2}]
set m5_reach [expr {round(0.042 * $micron)}]
set m6_half_width [expr {[$m6 getWidth] / 2}]
set m6_half_length [expr {round(0.036 * $micron)}]

# Nearest value in a sorted list
proc nearest {values target} {
  set low 0
  set high [expr {[llength $values] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $values $middle] < $target} { set low $middle } else { set high $middle }
  }
  set low_value [lindex $values $low]
  set high_value [lindex $values $high]
  return [expr {abs($high_value - $target) < abs($low_value - $target) ? $high_value : $low_value}]
}


# Vias of a stack and the small patches that pdngen adds on the layers in
# between share one centre
proc shape_layers {sbox} {
  if {![$sbox isVia]} { return [list [[$sbox getTechLayer] getName]] }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} { set via [$sbox getTechVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set narrowed 0
set moved 0
set landed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stacks {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict lappend stacks [$sbox getViaXY] $sbox
      } elseif {[[$sbox getTechLayer] getName] in {M3 M4 M5 M6 M7 M8}} {
        dict lappend stacks [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $sbox
      }
    }
    dict for {centre boxes} $stacks {
      set span {}
      foreach sbox $boxes {
        if {[$sbox isVia] && "M7" in [shape_layers $sbox]} {
          set span [list [expr {[$sbox xMin] + $half_width}] [expr {[$sbox xMax] - $half_width}]]
        }
      }
      if {![llength $span]} continue

      # The nearest block track inside the crossing, else the nearest one
      lassign $centre x y
      set track [nearest $tracks $x]
      if {$track < [lindex $span 0] || $track > [lindex $span 1]} {
        foreach candidate [list [nearest $tracks [lindex $span 0]] [nearest $tracks [lindex $span 1]]] {
          if {$candidate >= [lindex $span 0] && $candidate <= [lindex $span 1]} { set track $candidate }
        }
      }
      set shift [expr {$track - $x}]
      if {$shift} { incr moved }
      set y6 [nearest $m6_tracks $y]
      if {$y6 != $y} { incr landed }
      foreach sbox $boxes {
        set type [$sbox getWireShapeType]
        set layers [shape_layers $sbox]
        if {"M7" in $layers || "M6" in $layers} {
          odb::dbSBox_destroy $sbox
        } elseif {$shift && [$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $via $track $y $type
        } elseif {$shift} {
          set layer [$sbox getTechLayer]
          set box [list [expr {[$sbox xMin] + $shift}] [$sbox yMin] [expr {[$sbox xMax] + $shift}] [$sbox yMax]]
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $layer {*}$box $type
        }
      }
      set low [expr {min($y, $y6)}]
      set high [expr {max($y, $y6)}]
      odb::dbSBox_create $swire $m5 [expr {$track - $m5_half_width}] [expr {$low - $m5_reach}] \
        [expr {$track + $m5_half_width}] [expr {$high + $m5_reach}] $type
      odb::dbSBox_create $swire $via56 $track $y6 $type
      odb::dbSBox_create $swire $m6 [expr {$track - $m6_half_length}] [expr {$y6 - $m6_half_width}] \
        [expr {$track + $m6_half_length}] [expr {$y6 + $m6_half_width}] $type
      odb::dbSBox_create $swire $via67 $track $y6 $type
      odb::dbSBox_create $swire $via78 $track $y $type
      odb::dbSBox_create $swire $m7 [expr {$track - $half_width}] [expr {$low - $half_length}] \
        [expr {$track + $half_width}] [expr {$high + $half_length}] $type
      incr narrowed
    }
  }
}
utl::info FLW 960 "$narrowed stacks narrowed to one M7 track, $moved of them moved onto a block track"
utl::info FLW 961 "$narrowed stacks land on M6 with a bar of minimum width on an M6 track, $landed of them off the rail"

flow_check_supplies "pdn" 1
