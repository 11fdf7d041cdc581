# ============================================================================
# m9_straps.tcl    M9 supply straps of a database, for eco/feed_points.py
# ============================================================================

# Writes one line a strap: net, centre x, lower y and upper y in um. A
# database without M9 straps on both nets fails.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDefUnits]
set out [open $::env(STRAPS_FILE) w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "net $name is missing in $::env(CHECK_DB)"
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      puts $out [format "%s %.3f %.3f %.3f" $name $x \
        [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 981 "net $name has no M9 strap in $::env(CHECK_DB)"
  }
  utl::info FLW 982 "$name: $count M9 straps"
}
close $out
