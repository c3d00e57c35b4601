# REVISION B PICTURE
# Drawn at the flight picture's scale and framing, so that the two sit side
# by side.
read_db [file join $::env(FLIGHT_B_RESULTS) 6_final.odb]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_picture.tcl]

# RECORD
# Every line must be of a known kind, and the spares listed must agree with
# the record's own total, so that a partial record stops here.
set spares {}
set nets {}
set total ""
set record [open $::env(FLIGHT_B_RECORD)]
foreach line [split [string trim [read $record]] "\n"] {
  switch -regexp -matchvar fields -- $line {
    {^SPARE (\S+) (\S+) \S+ \S+ \S+$} {
      lappend spares [list [lindex $fields 1] [lindex $fields 2]]
    }
    {^NET (\S+) (rerouted|new) \S*$} {
      lappend nets [lindex $fields 1]
    }
    {^RECORD spares_used_total (\d+)$} {
      set total [lindex $fields 1]
    }
    {^RECORD .*$} - {^TIMING .*$} - {^CHAIN .*$} - {^database \S+$} {}
    default {
      error "revision B picture: unknown line in the record: '$line'"
    }
  }
}
close $record
if {$total eq "" || $total != [llength $spares]} {
  error "revision B picture: the record lists [llength $spares] spares against its total of '$total'"
}
if {![llength $spares]} {
  error "revision B picture: the record lists no used spare"
}

# MARKS
# Used spares by role, with a symbol of fixed size at each centre. Free
# spares are small grey dots, and the rerouted nets are highlighted.
set styles {
  free  {"#808080" "\u00b7" "free spare"}
  logic {"#ffff00" "\u25b2" "spare gate"}
  flop  {"#ff40ff" "\u25c6" "spare flip-flop"}
  delay {"#ff3030" "\u25cf" "spare delay cell or buffer (hold, slew)"}
}
set counts [dict create free 0 logic 0 flop 0 delay 0]
proc role {master} {
  if {[string match sg13g2_sdf* $master]} {
    return flop
  }
  if {[string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master]} {
    return delay
  }
  return logic
}
proc mark {inst kind} {
  global styles counts
  lassign [dict get $styles $kind] color symbol
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x $y] -anchor center -color $color -size [expr {$kind eq "free" ? 6 : 9}] $symbol
  dict incr counts $kind
}
set used [dict create]
foreach spare $spares {
  lassign $spare name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "revision B picture: spare $name ($master) from the record is not in the layout"
  }
  dict set used $name [role $master]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_*_tie_* $name] || ![string match spare_* $name] || [dict exists $used $name]} {
    continue
  }
  mark $inst free
}
foreach kind {logic flop delay} {
  dict for {name role} $used {
    if {$role eq $kind} {
      mark [$block findInst $name] $kind
    }
  }
}
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "revision B picture: net $name from the record is not in the layout"
  }
  select -type Net -name $name -highlight 2
}

label_macros_and_keepout $block "revision B picture"

# LEGEND
picture_frame $block
foreach kind {logic flop delay free} {
  lassign [dict get $styles $kind] color symbol text
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $color -size 10 \
    "$symbol $text ([dict get $counts $kind])"
  set legend_x [expr {$legend_x + 14.0 * [string length $text] + 150.0}]
}
add_label -position [list $legend_x $legend_y] -anchor "left center" -color "#00ffff" -size 10 \
  "rerouted nets ([llength $nets])"

save_picture $::env(FLIGHT_B_IMAGE)
utl::report "Revision B picture: [llength $spares] used spares and [llength $nets] nets marked"
