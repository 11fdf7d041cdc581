# ============================================================================
# ir_feeds.tcl    Supply stacks at open rail ends, metal only
# ============================================================================

read_db $::env(IR_IN_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
package require json
set channel [open $::env(IR_FEED_PLAN)]
set feeds [json::json2dict [read $channel]]
close $channel

foreach name {M2 M3 M4 M5 M6 M7 M8} {
  set layer($name) [$tech findLayer $name]
}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78} {
  set via($name) [$tech findVia $name]
}

# The strap via of the grid's own stacks, one column under a 1.6 um M9 strap
set strap_via [$block findVia via8_9_1600_80_1_1_97_97]
if {$strap_via eq "NULL"} {
  utl::error FLW 1001 "The grid's M8 to M9 via via8_9_1600_80_1_1_97_97 is not in the database"
}

# ----------------------------------------------------------------------------
# Stacks
# ----------------------------------------------------------------------------

# Each stack repeats the grid's own (flow/pdn_stacks.tcl): vias on the rail
# to M5, a minimum M5 bar to the nearest M6 track, and short M6 and M7 bars
# on a block M7 track. On M8 it reaches either the pad of an M9 strap via or
# the nearest M8 strap of the net.
set added(m9) 0
set added(m8) 0
set lengthened 0
foreach feed $feeds {
  set kind [dict get $feed kind]
  if {$kind eq "null"} continue

  set net [$block findNet [dict get $feed net]]
  set swire [odb::dbSWire_create $net ROUTED]
  set x [dict get $feed x]
  set y [dict get $feed y]
  set y4 [dict get $feed y4]
  set y6 [dict get $feed y6]
  set top [dict get $feed top]

  # Where a wire runs along the rail on M4, an M3 bar carries the stack to
  # a free M4 track beside it
  odb::dbSBox_create $swire $via(VIA23) $x $y STRIPE
  if {$y4 != $y} {
    odb::dbSBox_create $swire $layer(M3) [expr {$x - 9}] [expr {min($y, $y4) - 17}] \
      [expr {$x + 9}] [expr {max($y, $y4) + 17}] STRIPE
  }
  odb::dbSBox_create $swire $layer(M4) [expr {$x - 42}] [expr {$y4 - 12}] [expr {$x + 42}] [expr {$y4 + 12}] STRIPE
  odb::dbSBox_create $swire $via(VIA34) $x $y4 STRIPE
  odb::dbSBox_create $swire $via(VIA45) $x $y4 STRIPE
  odb::dbSBox_create $swire $layer(M5) [expr {$x - 12}] [expr {min($y4, $y6) - 42}] \
    [expr {$x + 12}] [expr {max($y4, $y6) + 42}] STRIPE
  odb::dbSBox_create $swire $via(VIA56) $x $y6 STRIPE
  odb::dbSBox_create $swire $layer(M6) [expr {$x - 36}] [expr {$y6 - 16}] [expr {$x + 36}] [expr {$y6 + 16}] STRIPE
  odb::dbSBox_create $swire $via(VIA67) $x $y6 STRIPE
  odb::dbSBox_create $swire $layer(M7) [expr {$x - 16}] [expr {$y6 - 35}] [expr {$x + 16}] [expr {$y6 + 35}] STRIPE
  odb::dbSBox_create $swire $via(VIA78) $x $y6 STRIPE

  if {$kind eq "m9"} {
    # Rail carried under the strap, and an M8 pad to the strap's via
    lassign [dict get $feed extend] from to
    odb::dbSBox_create $swire $layer(M2) [expr {$from - 14}] [expr {$y - 9}] [expr {$to + 14}] [expr {$y + 9}] FOLLOWPIN
    set strap_x [dict get $feed strap_x]
    odb::dbSBox_create $swire $layer(M8) [expr {min($x, $strap_x) - 94}] [expr {min($y6, $y) - 20}] \
      [expr {max($x, $strap_x) + 94}] [expr {max($y6, $y) + 20}] STRIPE
    odb::dbSBox_create $swire $strap_via $strap_x $y STRIPE
  } else {
    # An M8 bar to the strap, which is lengthened where the stack lies
    # beyond its end
    odb::dbSBox_create $swire $layer(M8) [expr {$x - 27}] [expr {min($y6, $top) - 20}] \
      [expr {$x + 27}] [expr {max($y6, $top) + 20}] STRIPE
    set lengthen [dict get $feed lengthen]
    if {$lengthen ne "null"} {
      odb::dbSBox_create $swire $layer(M8) {*}$lengthen STRIPE
      incr lengthened
    }
  }
  incr added($kind)
}
utl::info FLW 1002 "$added(m9) stacks under M9 straps beyond rail ends, $added(m8) stacks to M8 straps ($lengthened straps lengthened)"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db $::env(IR_OUT_DB)
