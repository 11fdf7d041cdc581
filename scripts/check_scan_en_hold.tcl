# ============================================================================
# check_scan_en_hold.tcl    Hold of scan_en at every scan select, mode shift
# ============================================================================

# Usage: CHECK_DB=db.odb SHIFT_SDC=magway_ilf.shift.sdc [CHECK_SPEF=fast.spef]
#          [CHECK_TREE=1] FLOW_HOME=... openroad -no_init -exit check_scan_en_hold.tcl
# Fails when a scan select of either domain has no hold check from scan_en
# at FF, or when one misses it.

foreach name {CHECK_DB SHIFT_SDC} {
  if {![file exists $::env($name)]} {
    puts "check_scan_en_hold: FAIL, $name $::env($name) does not exist"
    exit 1
  }
}
read_db $::env(CHECK_DB)

# FF views only, one corner as in sign-off
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                     OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib \
                     SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    read_liberty $libraries/asap7sc7p5t_$name
  }
}
read_liberty $libraries/fakeram7_256x256.lib
read_liberty $libraries/fakeram_256x128.lib

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE) eq "1"}]
read_sdc $::env(SHIFT_SDC)

# OpenSTA passes no edge through an ICG whose test enable is held at 1, which
# would leave every gated register untimed. test_mode is therefore freed
# here, and the gates pass the clock as in shift.
unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan selects of each domain
# ----------------------------------------------------------------------------

set failures {}
foreach clock {hclk clk} {
  set selects {}
  foreach register [all_registers -clock $clock -cells] {
    set pin [get_pins -quiet [get_full_name $register]/SE]
    if {[llength $pin]} { lappend selects $pin }
  }
  if {[llength $selects] == 0} {
    lappend failures "$clock: no scan select found"
    continue
  }

  # Only scan_en reaches a scan select, so the select's own hold slack is
  # that of scan_en. A select with no hold check reads as infinite.
  set checked 0
  set worst ""
  set worst_pin ""
  foreach pin $selects {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
    incr checked
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  set missing [expr {[llength $selects] - $checked}]
  if {$worst eq ""} {
    puts [format "%-5s %6d scan selects, none with a hold check from scan_en" $clock [llength $selects]]
  } else {
    puts [format "%-5s %6d scan selects, %6d with a hold check, worst %.1f ps at %s" \
            $clock [llength $selects] $checked $worst $worst_pin]
  }
  if {$missing > 0} {
    lappend failures "$clock: $missing of [llength $selects] scan selects have no hold check from scan_en"
  }
  if {$worst ne "" && $worst < 0} {
    lappend failures [format "%s: scan_en misses hold by %.1f ps at %s" $clock [expr {-$worst}] $worst_pin]
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "check_scan_en_hold: $failure" }
  puts "check_scan_en_hold: FAIL"
  exit 1
}
puts "check_scan_en_hold: PASS"
