# Timing pins split into inputs and outputs, in their given order
proc pins_by_direction {pins} {
  set inputs {}
  set outputs {}
  foreach pin $pins {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  return [list $inputs $outputs]
}
