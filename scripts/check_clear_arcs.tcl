# CLEAR ARCS INTO PORTS AND THE OTHER CLOCK DOMAIN
# OpenSTA leaves clear-to-Q arcs out by default, so a register that is cleared
# through RESET_B and drives a port or a register of the other clock could
# change between clock edges without any timed path showing it. With the arcs
# enabled, no such path may exist: those registers are cleared through D.
read_db $::env(CHECK_ODB)
foreach lib [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
set sta_preset_clear_arcs_enabled 1
read_sdc $::env(CHECK_SDC)

# Clear pins on a live net, not on a tie cell
set live {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set net [get_net -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set tied 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[string match "*tie*" [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {!$tied} {
    lappend live $pin
  }
}
puts "live clear pins: [llength $live]"
if {[llength $live] == 0} {
  puts "FAIL: no live clear pin found, so the check has nothing to judge"
  exit 1
}

# Paths as the timer reports them, one start and end a path
proc clear_paths {through ends} {
  sta::redirect_string_begin
  report_checks -through $through -to $ends -path_delay max -group_path_count 5000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set pairs {}
  set start ""
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      lappend pairs [list $start $name]
    }
  }
  return $pairs
}

proc register_clocks {name} {
  if {[get_ports -quiet $name] ne ""} {
    return {}
  }
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    puts "FAIL: start point $name is neither a port nor a cell"
    exit 1
  }
  set pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Clear arcs into output ports
# The scan outputs carry nothing in functional mode, and in shift mode the
# tester holds the reset ports inactive, so they are left out.
set functional_outputs [lmap port [all_outputs] {
    if {[string match scan_out* [get_name $port]]} continue
    set port
  }]
puts "output ports judged: [llength $functional_outputs] (scan outputs left out)"
set failures 0
foreach pair [clear_paths $live $functional_outputs] {
  lassign $pair start end
  puts "FAIL: $start reaches port $end through a clear arc"
  incr failures
}

# Clear arcs into the other clock's registers
foreach {from to} {clk aclk aclk clk} {
  foreach pair [clear_paths $live [all_registers -clock $to -data_pins]] {
    lassign $pair start end
    if {[lsearch -exact [register_clocks $start] $from] >= 0} {
      puts "FAIL: $from register $start reaches $to register $end through a clear arc"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "clear-arc check: $failures failures"
  exit 1
}
puts "clear-arc check: PASS, no clear arc reaches a port or the other clock"
exit 0
