# ============================================================================
# clock_repair.tcl    SRAM clocks, scan order, port budgets and repair after the tree
# ============================================================================

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, beside the driver of the net of
# the free (ungated) tree that feeds it. That net is chosen so that the pin
# sees the clock about 50 ps ahead of the registers' mean, which leaves room
# for the SRAM inputs' 50 ps of hold. The wire from the feeding buffer to the SRAM costs about
# 0.55 ps a micron at FF (run 010: the nearest net that arrived 45 ps early
# lay 83 um from u_lb_chroma1 and left its pin 22 ps late), so the feed is
# the net whose arrival plus that wire comes nearest the aim.
proc ungated_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival clk fast]
set buffer_master ""
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[ungated_port [$output getNet]] ne "clk"} continue
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
  if {$arrival < $mean - 200} continue
  lappend taps [list $inst [$output getNet] $arrival]
  set buffer_master [$inst getMaster]
}

# The linear wire model holds for short wires only (run 015: a 272.6 um
# feed to u_lb_luma0 arrived 110 ps later than the model put it), so a feed
# is a chain of buffers at most 60 um apart, the first beside the feeding
# net's driver, each taken as 15 ps at FF.
set feed_step [expr {60 * $micron}]
set feed_buffer_ps 15.0

dict for {name net_name} $::flow_sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_error 0
  set best_distance 0
  foreach tap $taps {
    lassign [[lindex $tap 0] getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    set stages [expr {max(1, int(ceil($distance / double($feed_step))))}]
    set expected [expr {[lindex $tap 2] + $stages * $feed_buffer_ps + 0.55 * $distance / double($micron)}]
    # Late feeds count double against early ones of the same error
    set error [expr {$expected - ($mean - 50)}]
    set error [expr {$error > 0 ? 2 * $error : -$error}]
    if {$best eq "" || $error < $best_error} {
      set best $tap
      set best_error $error
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "No net of the free clock tree arrives early enough for $name"
  }

  # A chain from beside the feeding net's driver towards the pin, so that no
  # long wire hangs on a net of the tree: in run 015 a 272.6 um wire from
  # the buffer beside u_lb_luma0 loaded the free registers' root net and put
  # them 41 ps behind the gated ones on average (SS)
  set label [string map {. _ / _} $name]
  lassign [[lindex $best 0] getLocation] tx ty
  set stages [expr {max(1, int(ceil($best_distance / double($feed_step))))}]
  set source [lindex $best 1]
  for {set stage 0} {$stage < $stages} {incr stage} {
    # Along the x leg, then the y leg, of the path from the driver to the pin
    set along [expr {$stage * $best_distance / double($stages)}]
    set dx [expr {abs($x - $tx)}]
    if {$along <= $dx} {
      set bx [expr {$tx + ($x >= $tx ? 1 : -1) * $along}]
      set by $ty
    } else {
      set bx $x
      set by [expr {$ty + ($y >= $ty ? 1 : -1) * ($along - $dx)}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_${label}_$stage]
    $buffer setLocation [expr {round($bx)}] [expr {round($by) + round(1.0 * $micron)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block sram_clock_net_${label}_$stage]
    [$buffer findITerm Y] connect $source
  }
  $pin connect $source
  utl::info FLW 972 [format "%s clock from %s, %.1f um away, through %d buffers" $name \
    [[lindex $best 1] getName] [expr {$best_distance / double($micron)}] $stages]
}
global_connect
detailed_placement
estimate_parasitics -placement
dict for {name net_name} $::flow_sram_clocks {
  set arrival [get_property [get_pins $name/clk] arrival_min_rise]
  utl::info FLW 974 [format "%s clock %.1f ps against the registers' mean (fast)" $name [expr {$arrival - $mean}]]
}

source [file join $::env(FLOW_DIR) clock_balance.tcl]
estimate_parasitics -placement

# Free registers against gated ones, after the SRAM feeds: a wire hung on a
# net of the tree shows as a gap between the two groups' mean arrivals
proc walk_clock_sinks {net tag} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk ne "NULL"} { walk_clock_sinks $gclk gated }
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { walk_clock_sinks $out $tag }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      dict lappend ::flow_clock_sinks $tag "[$inst getName]/CLK"
    }
  }
}
set ::flow_clock_sinks {free {} gated {}}
walk_clock_sinks [[$block findBTerm clk] getNet] free
set group_means {}
foreach tag {free gated} {
  set pins [dict get $::flow_clock_sinks $tag]
  if {![llength $pins]} {
    utl::error FLW 978 "No $tag register found below the clk port"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  dict set group_means $tag [expr {$sum / [llength $pins]}]
}
utl::info FLW 977 [format "Mean clk arrival of %d free registers %.1f ps, of %d gated ones %.1f ps (slow)" \
  [llength [dict get $::flow_clock_sinks free]] [dict get $group_means free] \
  [llength [dict get $::flow_clock_sinks gated]] [dict get $group_means gated]]

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, and each
# register on a port path must lie within 5% of the period of that mean at
# every corner. The tree lays some of them further ahead (run 012, at
# placement parasitics: 48 of 437 at SS, down to 51.5 ps ahead, the west
# skid entries). The early ones of each leaf net get a clock buffer of their
# own beside them, in up to three rounds, while any is more than 60% of the
# limit ahead of the mean at some corner.

# Clock pins of the registers that a data port of the clk interfaces (west
# samples, CTU parameters, east output) reaches or that reach one. Scan,
# test and reset ports are left out: scan_en alone reaches every register.
proc port_register_clock_pins {} {
  set names {}
  set inputs {}
  set outputs {}
  foreach port [get_ports {pix_* ctu_*}] {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    if {[catch {$pin instance} inst] || $inst eq "NULL"} continue
    dict set names [sta::get_full_name $inst]/CLK 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
    if {[catch {$pin instance} inst] || $inst eq "NULL"} continue
    dict set names [sta::get_full_name $inst]/CLK 1
  }
  return $names
}

# {clock pin {corner offset}}: each port register's arrival against the mean,
# in seconds, keyed by the timer's pin
proc port_register_offsets {clock names} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $names [sta::get_full_name $pin]]} continue
    dict for {corner time} $corners {
      dict set offsets $pin $corner [expr {$time - [dict get $means $corner]}]
    }
  }
  return $offsets
}

set port_limit [expr {0.05 * [[sta::find_clock clk] period]}]
set port_aim [expr {0.6 * $port_limit}]
set port_names [port_register_clock_pins]
set port_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set offsets [port_register_offsets clk $port_names]
  set groups {}
  set worst 0
  dict for {pin corners} $offsets {
    set early 0
    set late 0
    dict for {corner offset} $corners {
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
    }
    set worst [expr {min($worst, $early)}]
    if {$early >= -$port_aim || $late > $port_aim} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] [list [$iterm getInst] $pin]
  }
  utl::info FLW 975 [format "Round %d: %d clk port registers, earliest %.1f ps from the mean, %d leaf nets with registers over %.1f ps ahead" \
    $round [dict size $offsets] [expr {$worst * 1e12}] [dict size $groups] [expr {$port_aim * 1e12}]]
  if {![dict size $groups]} break
  dict for {net_name insts} $groups {
    set sx 0
    set sy 0
    set loads {}
    foreach member $insts {
      lassign $member inst pin
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend loads $pin
    }
    set x [expr {$sx / double([llength $insts]) / $micron}]
    set y [expr {$sy / double([llength $insts]) / $micron}]
    while {[$block findInst port_clock_buf_$port_buffers] ne "NULL"} { incr port_buffers }
    if {[catch {
      insert_buffer -buffer_cell [$buffer_master getName] -load_pins $loads \
        -location [list $x $y] -buffer_name port_clock_buf_$port_buffers -net_name port_clock_net_$port_buffers
    } message]} {
      utl::warn FLW 976 "No clock buffer for [llength $loads] port registers on $net_name: $message"
    }
    incr port_buffers
  }
  foreach net [$block getNets] {
    if {[string match port_clock_net_* [$net getName]]} { $net setSigType CLOCK }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_DIR) scan_restitch.tcl]
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, so the constraints are
# read again now that the tree exists
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
flow_check_constraints "cts"

# Flow margins beyond the constraints, carried to global routing in the
# saved SDC. The scan-in ports reach the first register of each chain
# through a buffer or two, and the extracted layout of run 015 put those
# hold paths up to 14 ps short of the flow's estimate (-4.1 ps at FF after
# a 10 ps margin), so the chain heads carry 20 ps more hold uncertainty.
set chain_heads {}
foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
  if {[catch {$pin instance} inst] || $inst eq "NULL"} continue
  lappend chain_heads [get_pins [sta::get_full_name $inst]/CLK]
}
set_clock_uncertainty -hold 30 $chain_heads
utl::info FLW 968 "[llength $chain_heads] chain-head registers with 30 ps of hold uncertainty"

# A select net of 152 loads behind one buffer met the slew limit at global
# route and broke it by 6 ps once extracted (run 015), so no net is left
# with more than 64 loads for design repair at global route
set_max_fanout 64 [current_design]

utl::info FLW 973 [format "Mean clk arrival at the registers: %.1f ps (slow), %.1f ps (fast)" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# The built tree before any repair, for analysis
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
