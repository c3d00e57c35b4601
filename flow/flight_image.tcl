# FLIGHT PICTURE
read_db [file join $::env(FLIGHT_RESULTS) 6_final.odb]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_picture.tcl]

# RECORD
# Every line must be of a known kind, and the cells listed must agree with
# the record's own counts, so that a partial record stops here.
set listed [dict create hold {} buffer {} antenna {} other {} resized {} moved {}]
set counts [dict create]
set record [open $::env(FLIGHT_RECORD)]
foreach line [split [string trim [read $record]] "\n"] {
  switch -regexp -matchvar fields -- $line {
    {^ADDED (hold|buffer|antenna|other) (\S+) \S+ \S+ \S+ \S+$} {
      dict lappend listed [lindex $fields 1] [lindex $fields 2]
    }
    {^RESIZED (\S+) \S+ \S+ \S+ \S+$} {
      dict lappend listed resized [lindex $fields 1]
    }
    {^MOVED (\S+) \S+ \S+ \S+ \S+ \S+$} {
      dict lappend listed moved [lindex $fields 1]
    }
    {^RECORD hold_buffers_in_band \S+ \d+$} - {^REMOVED \S+$} - {^database \S+$} {}
    {^RECORD (\S+) (\S+)$} {
      dict set counts [lindex $fields 1] [lindex $fields 2]
    }
    default {
      error "flight picture: unknown line in the record: '$line'"
    }
  }
}
close $record

set count_names {hold hold_buffers_added buffer slew_setup_buffers_added antenna antenna_diodes_added
  other other_cells_added resized cells_resized moved instances_moved}
dict for {kind name} $count_names {
  if {![dict exists $counts $name]} {
    error "flight picture: the record has no $name figure"
  }
  if {[llength [dict get $listed $kind]] != [dict get $counts $name]} {
    error "flight picture: the record lists [llength [dict get $listed $kind]] $kind cells against its $name of [dict get $counts $name]"
  }
}
set added [expr {[llength [dict get $listed hold]] + [llength [dict get $listed buffer]] +
  [llength [dict get $listed antenna]] + [llength [dict get $listed other]]}]
if {$added == 0} {
  error "flight picture: the record lists no added cell"
}

# MARKS
# Each cell gets a symbol of fixed size at its centre, because a buffer is
# two pixels wide at this scale. A cell both resized and moved is marked as
# moved. Hold buffers are drawn last, on top.
set styles {
  resized {"#00e0e0" "\u25a0" "resized in place"}
  moved   {"#ff40ff" "\u25c6" "moved cell"}
  other   {"#40a040" "x" "other added cell"}
  antenna {"#40ff40" "+" "antenna diode"}
  buffer  {"#ffff00" "\u25b2" "slew or setup buffer"}
  hold    {"#ff3030" "\u25cf" "hold buffer"}
}
set in_place {}
foreach name [dict get $listed resized] {
  if {$name ni [dict get $listed moved]} {
    lappend in_place $name
  }
}
dict set listed resized $in_place
set marked 0
dict for {kind style} $styles {
  lassign $style color symbol
  foreach name [dict get $listed $kind] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "flight picture: $name from the record is not in the layout"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color $color -size 9 $symbol
    incr marked
  }
}

label_macros_and_keepout $block "flight picture"

# LEGEND
# Each kind with its count from the record.
picture_frame $block
foreach kind {hold buffer resized moved antenna other} {
  set count [llength [dict get $listed $kind]]
  if {$kind ni {hold buffer resized moved} && $count == 0} {
    continue
  }
  lassign [dict get $styles $kind] color symbol text
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $color -size 10 "$symbol $text ($count)"
  set legend_x [expr {$legend_x + 14.0 * [string length $text] + 150.0}]
}

save_picture $::env(FLIGHT_IMAGE)
utl::report "Flight picture: $marked cells marked, $added of them added"
