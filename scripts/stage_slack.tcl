# ============================================================================
# stage_slack.tcl    Worst setup slack by filter pipeline stage
# ============================================================================

# Usage: CHECK_DB=final.odb CHECK_SPEF=magway_ilf.slow.spef CHECK_RUN=015 CHECK_RTL=5dd269e
#          CHECK_FLOW=b4c923c [CHECK_DOC=doc/stage_slack.rst] openroad -no_init -exit stage_slack.tcl

proc fail {message} {
  puts "stage_slack: FAIL, $message"
  exit 1
}

foreach {variable default} {
  CHECK_DB   build/magway_ilf/final.odb
  CHECK_SPEF build/magway_ilf/views/magway_ilf.slow.spef
  CHECK_DOC  doc/stage_slack.rst
  FUNC_SDC   constraints/magway_ilf.func.sdc
  CHECK_RUN  ""
  CHECK_RTL  ""
  CHECK_FLOW ""
} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { set ::env($variable) $default }
}
foreach variable {CHECK_DB CHECK_SPEF FUNC_SDC} {
  if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
    fail "$variable '$::env($variable)' does not exist or is empty"
  }
}
foreach variable {CHECK_RUN CHECK_RTL CHECK_FLOW} {
  if {$::env($variable) eq ""} { fail "$variable is not set, and the page must name the run and its commits" }
}

# ----------------------------------------------------------------------------
# Timing session, slow corner, functional mode
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

suppress_message STA 1212
suppress_message STA 1010
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $libraries/asap7sc7p5t_$name
  }
}
read_liberty $libraries/fakeram7_256x256.lib
read_liberty $libraries/fakeram_256x128.lib
set_cmd_units -time ps

read_spef $::env(CHECK_SPEF)

# Unused inputs and unloaded outputs carry no parasitics (1,421 drivers of
# run 015), so only a SPEF of another layout leaves many drivers bare or
# any driver partly annotated
set annotation [sta::redirect_string_begin]
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report for $::env(CHECK_SPEF)"
}
set nets [llength [[ord::get_db_block] getNets]]
if {$partial > 0 || $bare > 0.05 * $nets} {
  fail "$::env(CHECK_SPEF) leaves $bare drivers unannotated and $partial partly annotated, of $nets nets"
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Register groups and worst paths
# ----------------------------------------------------------------------------

# Synthesis appends the cell type to each register name ($_DFF_P_ and the
# like), and the lane, strip buffer and MAC registers keep their RTL names
# only up to that suffix. A pattern names ports or registers and SRAMs
# (never clock gates), and a pattern that names nothing fails the run.
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc group_cells {patterns} {
  global registers
  set cells {}
  foreach pattern $patterns {
    set found {}
    foreach cell [get_cells -quiet [list $pattern "$pattern\[*" "$pattern.*" "$pattern\$*"]] {
      if {[dict exists $registers [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { fail "no register matches $pattern" }
    lappend cells {*}$found
  }
  return $cells
}

# Data inputs of registers and SRAMs, or output ports. Scan inputs are left
# out, since the chains carry no data in mode func.
proc group_ends {patterns} {
  set pins {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
      lappend pins {*}$ports
      continue
    }
    foreach cell [group_cells [list $pattern]] {
      if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]
      } else {
        lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
      }
    }
  }
  return $pins
}

# Start, end and slack (ps) of the worst setup path
proc worst_path {what args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { fail "no timed path $what" }
  set start [regsub {\$[^/]*} [get_full_name [get_property $path startpoint]] ""]
  set end [regsub {\$[^/]*} [get_full_name [get_property $path endpoint]] ""]
  return [list [regsub {/[^/]*$} $start ""] $end [get_property $path slack]]
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The coefficient read and the hand-over feed the lane copies of the window
# register. The lanes run stages 1 to 7 beside the side-band delay line, and
# stage 8 is the output register at the east pins.
set stages {
  {Coefficient address}
    {u_classifier.u_coef.access_*}
    {u_coef.u_sram}
  {Coefficient read}
    {u_coef.u_sram u_classifier.u_coef.fixed_filter}
    {u_classifier.u_coef.store_word}
  {Slot build}
    {u_classifier.u_coef.store_word}
    {u_classifier.u_coef.first_slot u_classifier.u_coef.second_slot}
  {Hand-over}
    {u_classifier.u_coef.first_slot u_classifier.u_coef.second_slot}
    {u_window.group_current u_window.group_following}
  {W samples}
    {u_window.g_position u_window.window_word u_window.full_* u_window.bottom_select}
    {u_window.window_word}
  {W lane copies}
    {u_window.group_current u_window.group_following u_window.segment_current
     u_window.segment_following u_window.g_position u_window.current_tag
     u_window.strip u_window.step u_window.chroma}
    {u_window.lane_slot u_window.lane_params}
  {1}
    {u_window.window_word u_window.lane_slot u_window.lane_params u_window.window_component}
    {u_window.u_lane[*].lane.stage1_* u_window.u_lane[*].lane.cdef_primary
     u_window.u_lane[*].lane.u_tap_weights.g_cdef[*].far}
  {2}
    {u_window.u_lane[*].lane.stage1_* u_window.u_lane[*].lane.cdef_primary
     u_window.u_lane[*].lane.u_tap_weights.g_cdef[*].far}
    {u_window.u_lane[*].lane.stage2_* u_window.u_lane[*].lane.g_pair[*].u_tap_clip.stage2_*
     u_window.u_lane[*].lane.g_pair[*].u_tap_clip.g_cdef.stage2_*}
  {3}
    {u_window.u_lane[*].lane.stage2_* u_window.u_lane[*].lane.g_pair[*].u_tap_clip.stage2_*
     u_window.u_lane[*].lane.g_pair[*].u_tap_clip.g_cdef.stage2_*}
    {u_window.u_lane[*].lane.stage3_* u_window.u_lane[*].lane.g_pair[*].u_tap_clip.pair
     u_window.u_lane[*].lane.u_mac.g_product u_window.u_lane[*].lane.u_cdef_range.stage3_*}
  {4}
    {u_window.u_lane[*].lane.stage3_* u_window.u_lane[*].lane.g_pair[*].u_tap_clip.pair
     u_window.u_lane[*].lane.u_mac.g_product u_window.u_lane[*].lane.u_cdef_range.stage3_*}
    {u_window.u_lane[*].lane.stage4_* u_window.u_lane[*].lane.u_mac.g_level
     u_window.u_lane[*].lane.u_cdef_range.stage4_*}
  {5}
    {u_window.u_lane[*].lane.stage4_* u_window.u_lane[*].lane.u_mac.g_level
     u_window.u_lane[*].lane.u_cdef_range.stage4_*}
    {u_window.u_lane[*].lane.stage5_* u_window.u_lane[*].lane.u_mac.sum
     u_window.u_lane[*].lane.u_cdef_range.low u_window.u_lane[*].lane.u_cdef_range.high}
  {6}
    {u_window.u_lane[*].lane.stage5_* u_window.u_lane[*].lane.u_mac.sum
     u_window.u_lane[*].lane.u_cdef_range.low u_window.u_lane[*].lane.u_cdef_range.high}
    {u_window.u_lane[*].lane.u_round.stage6_*}
  {7}
    {u_window.u_lane[*].lane.u_round.stage6_*}
    {u_window.u_lane[*].lane.u_round.result}
  {Side-band}
    {u_window.window_component u_window.window_row u_window.window_column
     u_window.window_lanes u_window.window_end u_window.delay_*}
    {u_window.delay_*}
  {8}
    {u_window.u_lane[*].lane.u_round.result u_window.delay_*}
    {u_output.pix_out_data u_output.pix_out_valid}
  {East port}
    {u_output.pix_out_data u_output.pix_out_valid u_output.pix_out_active}
    {pix_out_data[*] pix_out_valid pix_out_active}
}

set results {}
foreach {stage starts ends} $stages {
  set from [group_cells $starts]
  set to [group_ends $ends]
  lassign [worst_path "from $starts to $ends" -from $from -to $to] start end slack
  lassign [worst_path "to $ends" -to $to] any_start any_end any_slack
  lappend results [list $stage $starts $ends $start $end $slack $any_start $any_slack]
  puts [format "%-20s %+8.1f %+8.1f  %s" $stage $slack $any_slack $end]
}

# ----------------------------------------------------------------------------
# Cloned registers
# ----------------------------------------------------------------------------

# Why each copy exists, from the commit that made it and the run record that
# gave the placed-timing miss it answered
set clones {
  {u_linebuf.lb_*_address u_linebuf.lb_*_enable u_linebuf.lb_*_write}
    {One set of access flops for each line-buffer SRAM}
    49f3258 {Run 004, table of setup misses by register group}
    {address multiplexing of ``magway_linebuf`` (not named)}
    {``u_lb_luma0.u_sram/addr_in``, ``u_lb_luma2.u_sram/addr_in``} {-75}
  {u_linebuf.u_sao_ahead.center_select}
    {One centre select for each of the four rows of SAO ahead}
    49f3258 {Run 004, table of setup misses by register group}
    {not named}
    {``u_linebuf.u_sao_ahead.stage_offset``} {-109}
  {u_classifier.u_coef.map_set u_classifier.u_coef.map_class u_classifier.u_coef.map_fixed}
    {Record fields for the class map and the fixed-filter choice}
    7033766 {Run 004, table of setup misses by register group}
    {not named}
    {``u_classifier.u_coef.u_fixed_rom.coef``} {-135}
  {u_window.lane_slot u_window.lane_params}
    {Each lane's copy of the group slot (class filter) and CTU record}
    6c69cde {none, made before the first placement}
    {} {} {}
  {u_window.change_select}
    {Copy of the final-strip flag for the strip buffer's shift select}
    8fa8348 {none, the commit names no path}
    {} {} {}
  {u_window.group_space}
    {Inverted copy of the second group entry's valid bit, for ``grp_ready``}
    8fa8348 {none, the commit names no path}
    {} {} {}
}

set copies {}
foreach {patterns role commit record start end before} $clones {
  set cells [group_cells $patterns]
  lassign [worst_path "into $patterns" -to [group_ends $patterns]] into_start into_end into_slack
  lassign [worst_path "out of $patterns" -from $cells] out_start out_end out_slack
  lappend copies [list $patterns $role $commit $record $start $end $before [llength $cells] \
    $into_start $into_end $into_slack $out_start $out_end $out_slack]
  puts [format "%-20s %+8.1f %+8.1f  %s" [lindex $patterns 0] $into_slack $out_slack $out_end]
}

# Setup repair names its copies cloneN
set tool_registers {}
set tool_gates 0
foreach cell [get_cells -quiet clone*] {
  if {[dict exists $registers [get_full_name $cell]]} {
    lappend tool_registers [get_full_name $cell]
  } else {
    incr tool_gates
  }
}
puts "repair copies: [llength $tool_registers] registers, $tool_gates gates"

# ----------------------------------------------------------------------------
# Page
# ----------------------------------------------------------------------------

proc literal {names} {
  return [join [lmap name $names { expr {"``$name``"} }] ", "]
}

# Paragraph filled to 78 columns
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line ""
  return $lines
}

# Simple table with aligned columns, slacks right-aligned
proc simple_table {title header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  foreach row [list $header {} {*}$rows] {
    if {![llength $row]} {
      lappend lines "   $rule"
      continue
    }
    set cells [lmap width $widths cell $row heading $header {
      format [expr {[string match *(ps) $heading] ? "%${width}s" : "%-${width}s"}] $cell
    }]
    lappend lines "   [string trimright [join $cells "  "]]"
  }
  lappend lines "   $rule" ""
  return $lines
}

# List table for cells that hold several names
proc list_table {title widths header rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" "   :widths: $widths" ""]
  foreach row [list $header {*}$rows] {
    set mark "*"
    foreach cell $row {
      lappend lines [string trimright "   $mark - $cell"]
      set mark " "
    }
  }
  lappend lines ""
  return $lines
}

# Paths relative to the checkout where they lie in it
set root [pwd]/
set sources {}
foreach variable {CHECK_DB CHECK_SPEF} {
  set path [file join [pwd] $::env($variable)]
  if {[string first $root $path] == 0} { set path [string range $path [string length $root] end] }
  lappend sources $path
}
lassign $sources database parasitics
set run "run $::env(CHECK_RUN) (RTL commit ``$::env(CHECK_RTL)``, flow commit ``$::env(CHECK_FLOW)``)"

set page {
  {.. ==========================================================================}
  {.. stage_slack.rst    Setup slack by filter pipeline stage}
  {.. ==========================================================================}
  {}
}
lappend page ".. Generated by scripts/stage_slack.tcl from $database." \
  ".. Edit the script and generate the page again, not the page itself." ""
lappend page {*}{
  {===============================}
  {Magway-ILF Setup Slack by Stage}
  {===============================}
  {}
}
lappend page {*}[paragraph "A sample leaves the window register of Magway-ILF and reaches the east\
  port through lane stages 1 to 7 and the output register (stage 8), while the coefficient read\
  and the classifier's group entries feed the lane copies of the window register\
  (:doc:`architecture` section 4). This page gives the worst setup slack of each of those\
  register steps at SS (0.63 V, 100 C) with the functional constraints, 5% OCV and extracted\
  parasitics, and lists every register that was copied to meet timing."]
lappend page {*}[paragraph "The page is generated by ``scripts/stage_slack.tcl``\
  (``make stage-slack``) from ``$database`` and ``$parasitics``. Register names are given\
  without the cell-type suffix that synthesis appends (``\$_DFF_P_`` and the like), and path\
  starts without the register's output pin."]

lappend page "1 Stage Slack" "=============" ""
lappend page {*}[paragraph "The table below gives the worst setup path from each stage's\
  start registers to its end registers on the routed database of $run. The last column is\
  the worst slack at the same endpoints from any startpoint, which also counts the control\
  and configuration registers."]
set rows {}
foreach result $results {
  lassign $result stage starts ends start end slack any_start any_slack
  lappend rows [list $stage $end [format %+.1f $slack] [format %+.1f $any_slack]]
}
lappend page {*}[simple_table "Worst setup slack by stage (SS)" \
  {Stage {Worst endpoint} {Slack (ps)} {Any start (ps)}} $rows]

lappend page "2 Register Groups" "=================" ""
lappend page {*}[paragraph "The register groups of each stage are given below as name\
  patterns for $run, with the start of each worst path of section 1. The MAC's Booth digits\
  and carry-save registers and the strip buffer take their names from the nets that synthesis\
  kept (``g_product``, ``g_level``, ``g_position``). A pattern that names no register fails\
  the script."]
set rows {}
foreach result $results {
  lassign $result stage starts ends start end slack
  lappend rows [list $stage [literal $starts] [literal $ends] "``$start``"]
}
lappend page {*}[list_table "Register groups by stage" {10 35 35 20} \
  {Stage {Start registers} {End registers} {Worst path start}} $rows]

lappend page "3 Cloned Registers" "==================" ""
if {[llength $tool_registers]} {
  set repaired "[llength $tool_registers] registers ([literal $tool_registers])"
} else {
  set repaired "no register"
}
lappend page {*}[paragraph "The RTL copies the registers below so that each copy drives\
  fewer loads or sits by them. The table gives the placed-timing miss that each copy answered,\
  as its run record gives it, for the copies found in the netlist of $run. Run 004's record\
  names the endpoint group of each miss but not its start. No register copies a window sample,\
  since the lanes read the shared ``u_window.window_word`` registers, and setup repair had\
  copied $repaired and $tool_gates gates (``clone*``)."]
set rows {}
foreach copy $copies {
  lassign $copy patterns role commit record start end before
  lappend rows [list [literal $patterns] $role "``$commit``" $record $start $end $before]
}
lappend page {*}[list_table "Cloned registers and the misses they answered" {22 20 8 14 12 16 8} \
  {Registers Purpose Commit {Run record} {Miss start} {Miss end} {Before (ps)}} $rows]

lappend page {*}[paragraph "After the line-buffer copies, run 008 found the miss at their\
  inputs, -57.3 ps from ``u_crossing.cfg_format\[0\]`` to\
  ``u_linebuf.lb_chroma1_address\[7\]``, and setup repair at placement has closed it there\
  since run 012."]

lappend page {*}[paragraph "The table below gives the worst setup path into each group of\
  copies and out of it on the routed database of $run."]
set rows {}
foreach copy $copies {
  lassign $copy patterns role commit record start end before count into_start into_end into_slack \
    out_start out_end out_slack
  lappend rows [list [literal $patterns] $count "``$into_start`` to ``$into_end``" \
    [format %+.1f $into_slack] "``$out_start`` to ``$out_end``" [format %+.1f $out_slack]]
}
lappend page {*}[list_table "Cloned registers now (SS)" {24 6 27 7 29 7} \
  {Registers Flops {Worst path in} {Into (ps)} {Worst path out} {Out of (ps)}} $rows]

set temporary $::env(CHECK_DOC).partial
set file [open $temporary w]
puts -nonewline $file [join $page \n]
close $file
file rename -force $temporary $::env(CHECK_DOC)

lassign [lindex [lsort -real -index 5 $results] 0] stage starts ends start end slack
puts [format "stage_slack: wrote %s, %d stages, worst %+.1f ps at %s (stage %s), from %s" \
  $::env(CHECK_DOC) [llength $results] $slack $end $stage $database]
