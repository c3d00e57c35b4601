source [file join [file dirname [info script]] views_session.tcl]
require_files VIEWS_SDC
require_settings VIEWS_MODE VIEWS_OUT
set view_corner [read_corner_layout]

# PROJECT CONSTRAINTS
set ::clock_tree_built 1
run_quietly "reading $::env(VIEWS_SDC)" [list source $::env(VIEWS_SDC)]
set written $::env(VIEWS_SCRATCH)/written.sdc
write_sdc -no_timestamp -digits 4 $written

# PARASITIC ANNOTATION
# The read-back on the netlist view must find the same.
set annotation [run_quietly "annotation" {report_parasitic_annotation}]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set facts [open $::env(VIEWS_SCRATCH)/annotation.txt w]
puts $facts "unannotated $unannotated"
puts $facts "partial $partial"
close $facts

# PORT DELAYS AS NUMBERS
# A delay against a reference pin counts from that pin's clock arrival, the
# late one for -max and the early one for -min. Adding that arrival to an
# input delay, or taking it from an output delay, gives the same check
# against the clock edge at the port.
proc reference_arrival {pin side edge} {
  set arrival [get_property [get_pins $pin] arrival_${side}_${edge}]
  if {![string is double -strict $arrival]} {
    error "no $side $edge clock arrival at $pin"
  }
  return $arrival
}

set input [open $written]
set text [string map [list "\\\n" ""] [read $input]]
close $input

set lines {}
set references {}
foreach line [split $text "\n"] {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $line -> command delay options]} {
    lappend lines $line
    continue
  }
  if {![regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $options -> before pin after]} {
    lappend lines $line
    continue
  }
  set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
  set sides {}
  foreach side {max min} {
    if {[string match "*-$side *" "$before$after"]} {
      lappend sides $side
    }
  }
  set split [expr {[llength $sides] == 0}]
  if {$split} {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [reference_arrival $pin $side $edge]
    dict set references $pin $side $arrival
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set rest "$before$after"
    if {$split} {
      set rest "-$side $rest"
    }
    lappend lines [format "%s %.4f %s" $command $value $rest]
  }
}

if {[dict size $references] == 0} {
  error "no port delay of $::env(VIEWS_SDC) counts from a reference pin"
}
if {[string match "*-reference_pin*" $lines]} {
  error "a reference pin is left in the hand-off constraints"
}

# HAND-OFF CONSTRAINTS
set summary {}
dict for {pin arrivals} $references {
  set line "$pin"
  foreach {side word} {max late min early} {
    if {[dict exists $arrivals $side]} {
      append line [format " %s %.4f ns" $word [dict get $arrivals $side]]
    }
  }
  lappend summary $line
}

set output [open $::env(VIEWS_OUT) w]
puts $output "# korhogo_acq, mode $::env(VIEWS_MODE), $view_corner corner: hand-off constraints written by"
puts $output "# scripts/views_sdc.tcl from [file tail $::env(VIEWS_SDC)] on [file normalize $::env(VIEWS_ODB)]."
puts $output "# They give the block's port timing at the $view_corner corner only. Every other corner has"
puts $output "# its own file, because the clock arrives at another time there."
puts $output "# Port delays count from the clock edge at the port. Each is the budget against"
puts $output "# the mean clock arrival at the registers plus the clock arrival at the"
puts $output "# reference register at the $view_corner corner, late for -max and early for -min:"
foreach line $summary {
  puts $output "#   $line"
}
puts $output [join $lines "\n"]
close $output

foreach line $summary {
  puts "reference at $view_corner: $line"
}
puts "hand-off constraints: $::env(VIEWS_OUT)"
