source [file join [file dirname [info script]] views_session.tcl]
require_files VIEWS_ODB VIEWS_SPEF VIEWS_SDC
require_settings VIEWS_OUT VIEWS_SCRATCH

# Run without VIEWS_CORNER, the script starts one session a corner. Each
# writes the worst slack of the register paths between clk and aclk, and the
# offset of aclk against clk at the pins that the block takes is the
# smallest of them: a late aclk eats the hold of clk to aclk and the setup
# of aclk to clk, an early one the other two.
set corners {slow typ fast}
if {![info exists ::env(VIEWS_CORNER)]} {
  file mkdir $::env(VIEWS_SCRATCH)
  set slacks {}
  foreach corner $corners {
    set ::env(VIEWS_CORNER) $corner
    set ::env(VIEWS_SLACKS) $::env(VIEWS_SCRATCH)/offset_$corner.txt
    file delete $::env(VIEWS_SLACKS)
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr}]} {
      error "clock offset: the $corner session stopped"
    }
    set input [open $::env(VIEWS_SLACKS)]
    dict set slacks $corner [read $input]
    close $input
    file delete -force {*}[glob -nocomplain $::env(VIEWS_SCRATCH)/*.spef]
  }

  set output [open $::env(VIEWS_OUT) w]
  puts $output "Worst slack (ns) of the register paths between the clocks, and their mean"
  puts $output "arrival (ns) at the registers:"
  puts $output [format "%-6s %14s %14s %14s %14s %8s %8s" corner "clk-aclk setup" "clk-aclk hold" "aclk-clk setup" "aclk-clk hold" clk aclk]
  set late {}
  set early {}
  dict for {corner values} $slacks {
    puts $output [format "%-6s %14.3f %14.3f %14.3f %14.3f %8.3f %8.3f" $corner {*}$values]
    lassign $values forward_setup forward_hold backward_setup backward_hold
    lappend late [expr {min($forward_hold, $backward_setup)}]
    lappend early [expr {min($forward_setup, $backward_hold)}]
  }
  foreach {word margins} [list lag $late lead $early] {
    set margin [tcl::mathfunc::min {*}$margins]
    if {$margin > 0} {
      puts $output [format "aclk may %s clk at the pins by up to %.3f ns" $word $margin]
    } else {
      puts $output [format "aclk may not %s clk at the pins, the slack is %.3f ns already" $word $margin]
    }
  }
  close $output
  puts [exec cat $::env(VIEWS_OUT)]
  exit 0
}

# ONE CORNER
read_corner_layout

set ::clock_tree_built 1
run_quietly "reading $::env(VIEWS_SDC)" [list source $::env(VIEWS_SDC)]

set values {}
foreach {from to} {clk aclk aclk clk} {
  foreach side {max min} {
    set path_ends [find_timing_paths -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins] -path_delay $side]
    if {[llength $path_ends] == 0} {
      error "no register path from $from to $to"
    }
    set path_end [lindex $path_ends 0]
    lappend values [get_property $path_end slack]
    puts [format "%s to %s, %s: %.3f ns, %s to %s" $from $to $side [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
foreach clock {clk aclk} {
  lappend values [mean_clock_arrival $clock]
}
set output [open $::env(VIEWS_SLACKS) w]
puts $output $values
close $output
