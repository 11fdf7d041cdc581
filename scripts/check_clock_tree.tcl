# ============================================================================
# check_clock_tree.tcl    Clock tree latency, skew and SRAM clock offsets
# ============================================================================

# Usage: CHECK_DB=final.odb [CHECK_SPEF=NAME.slow.spef, with NAME.fast.spef beside it] FUNC_SDC=constraints/magway_ilf.func.sdc \
#          openroad -no_init -exit check_clock_tree.tcl

if {![file exists $::env(CHECK_DB)]} {
  puts "check_clock_tree: FAIL, $::env(CHECK_DB) does not exist"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

# Clock port behind a net and the buffers and inverters on the way; clock
# gates are passed but not counted
set clock_paths [dict create]
proc clock_path {net} {
  global clock_paths
  if {$net eq "NULL"} { return {"" 0} }
  if {[dict exists $clock_paths $net]} { return [dict get $clock_paths $net] }
  dict set clock_paths $net {"" 0}
  set path {"" 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set path [list [$bterm getName] 0] }
  }
  foreach iterm [$net getITerms] {
    if {[lindex $path 0] ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} continue
    lassign [clock_path [$input getNet]] root buffers
    set path [list $root [expr {$buffers + [regexp {^(BUF|INV)} $master]}]]
  }
  dict set clock_paths $net $path
  return $path
}

set sinks 0
set unbuffered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] && ![$master isBlock]} continue
  set pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  lassign [clock_path [$pin getNet]] root buffers
  incr sinks
  if {$root ni {clk hclk}} {
    lappend failures "[$inst getName] is clocked from '$root'"
  } elseif {$buffers == 0} {
    incr unbuffered
  }
}
if {$unbuffered} {
  lappend failures "$unbuffered of $sinks clock pins are driven with no tree buffer"
}

# ----------------------------------------------------------------------------
# Timing session, functional mode
# ----------------------------------------------------------------------------

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                       SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $libraries/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $libraries/fakeram7_256x256.lib
  read_liberty -corner $corner $libraries/fakeram_256x128.lib
}

# Extracted parasitics where a SPEF is given, else an estimate from placement
# at the platform's wire RC
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner {slow fast} {
    set spef [string map [list .slow. .$corner.] $::env(CHECK_SPEF)]
    if {![file exists $spef]} {
      puts "check_clock_tree: FAIL, $spef does not exist"
      exit 1
    }
    read_spef -corner $corner $spef
    puts "parasitics at $corner from $spef"
  }
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Insertion delay and skew at the registers
# ----------------------------------------------------------------------------

# The functional SDC loads the clock arrival procedures of the sign-off
# command's sdc.tcl. Latencies are measured as for the port budgets: the rise
# at each register's clock pin, midway between early and late, with SRAMs and
# clock gates left out.
puts [format "%-5s %-5s %9s %9s %9s %9s %7s" clock corner min_ps mean_ps max_ps skew_ps sinks]
foreach clock {clk hclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    lappend failures "$clock is an ideal clock"
    continue
  }
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set times [lmap {pin corners} $pins { expr {[dict get $corners $corner] * 1e12} }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-5s %-5s %9.1f %9.1f %9.1f %9.1f %7d" $clock $corner $low \
      [expr {[dict get $means $corner] * 1e12}] $high [expr {$high - $low}] [llength $times]]
    if {$low <= 0} {
      lappend failures "$clock reaches a register at $corner with no latency"
    }
  }
}

# ----------------------------------------------------------------------------
# Skew budget of the functional registers
# ----------------------------------------------------------------------------

# The registers behind the flow's port clock buffers are placed near the
# mean on purpose and are reported apart, as are the SRAM clock pins below
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 75.0}]
lassign [::clock_arrival::measure clk] name pins means
set functional {}
set port {}
dict for {pin corners} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
  }
  set time [expr {[dict get $corners slow] * 1e12}]
  if {[string match port_clock_buf_* $driver]} { lappend port $time } else { lappend functional $time }
}
set low [tcl::mathfunc::min {*}$functional]
set high [tcl::mathfunc::max {*}$functional]
puts ""
puts [format "clk functional registers at slow: %d, %.1f to %.1f ps, skew %.1f ps (budget %.1f ps)" \
  [llength $functional] $low $high [expr {$high - $low}] $skew_limit]
if {[llength $port]} {
  puts [format "clk port registers at slow: %d, %.1f to %.1f ps" [llength $port] \
    [tcl::mathfunc::min {*}$port] [tcl::mathfunc::max {*}$port]]
}
if {$high - $low > $skew_limit} {
  lappend failures [format "clk skew among functional registers %.1f ps at slow, over the %.1f ps budget" \
    [expr {$high - $low}] $skew_limit]
}

# ----------------------------------------------------------------------------
# SRAM clock pins against the register mean
# ----------------------------------------------------------------------------

puts ""
puts [format "%-24s %-5s %12s %12s" sram clock slow_ps fast_ps]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    lappend failures "[$inst getName] gets no clk"
    continue
  }
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {([dict get $arrivals clk $corner] * 1e12) - [mean_clock_arrival clk $corner]}]
  }
  puts [format "%-24s %-5s %+12.1f %+12.1f" [$inst getName] clk {*}$offsets]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "check_clock_tree: FAIL, [llength $failures] failure[expr {[llength $failures] > 1 ? "s" : ""}] in $::env(CHECK_DB)"
  exit 1
}
puts "check_clock_tree: PASS, $sinks clock pins behind tree buffers in $::env(CHECK_DB)"
