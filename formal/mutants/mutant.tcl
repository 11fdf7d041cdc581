# ============================================================================
# mutant.tcl    Mutated RTL copies for the mutant proofs
# ============================================================================

# Mutants by name
set mutants {
  m24 {
    file     magway_class_queue.sv
    line     31
    original {(write_valid && write_pointer == e) | rst;}
    mutated  {(write_valid && write_pointer == e) | ((e == 0) ? 1'b0 : rst);}
  }
  m24_entry_stuck {
    file     magway_class_queue.sv
    line     31
    original {(write_valid && write_pointer == e) | rst;}
    mutated  {(write_valid && write_pointer == e) | ((e == 0) ? 1'b1 : rst);}
  }
  m106 {
    file     magway_sao_ahead.sv
    line     262
    original {beat_second ? current_tag[TAG-1] : next_tag[TAG-1];}
    mutated  {~beat_second ? current_tag[TAG-1] : next_tag[TAG-1];}
  }
  m92 {
    file     magway_sao_ahead.sv
    line     178
    original {compute | (stage_valid & ~stage_move);}
    mutated  {compute | (stage_valid & stage_move);}
  }
}

set name [lindex $argv 0]
if {![dict exists $mutants $name]} {
  error "mutant.tcl: no mutant $name"
}
set mutant [dict get $mutants $name]
set source [dict get $mutant file]
set module [file rootname $source]

# Read
set handle [open $source r]
set lines [split [read $handle] "\n"]
close $handle

# Edit the line. The original text is checked first, so that an edit of the
# RTL stops the proof instead of mutating the wrong line.
set index [expr {[dict get $mutant line] - 1}]
set text [lindex $lines $index]
set original [dict get $mutant original]
set first [string first $original $text]
if {$first < 0 || [string first $original $text [expr {$first + 1}]] >= 0} {
  error "mutant.tcl: $source line [dict get $mutant line] does not hold '$original' once"
}
set last [expr {$first + [string length $original] - 1}]
set text [string replace $text $first $last [dict get $mutant mutated]]
set lines [lreplace $lines $index $index $text]

# Rename the module, so that the copy stands beside the original
set header [lsearch -exact $lines "module $module ("]
if {$header < 0} {
  set header [lsearch -exact $lines "module $module #("]
}
if {$header < 0} {
  error "mutant.tcl: no header of module $module in $source"
}
set lines [lreplace $lines $header $header [string map [list $module ${module}_mutant] [lindex $lines $header]]]

# Write
set handle [open ${module}_mutant.sv w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "mutant.tcl: $name written to ${module}_mutant.sv, line [dict get $mutant line]: $text"
