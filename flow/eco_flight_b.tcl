# LOAD
# The flight layout is timed on its own extraction scaled for each corner,
# read over placement estimates, so that every net that the patch joins or
# creates is timed on an estimate of its new wire.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLIGHT_B_INPUT)/6_final.odb
source $::env(FLOW_DIR)/guards.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Fill stays in place, since a metal-only change keeps every cell where it
# is. The incremental route starts before any edit.
global_route -start_incremental
estimate_parasitics -placement
set ::env(CORNER_SPEF) $::env(FLIGHT_B_INPUT)/6_final.spef
set ::env(CORNER_SPEF_DIR) [file join $::env(OBJECTS_DIR) input_parasitics]
source $::env(FLOW_DIR)/corner_parasitics.tcl
set sdc_files $::env(FLIGHT_B_SDC)
set main_sdc [lindex $sdc_files 0]
time_mode $main_sdc
report_stage_timing flight_b_before

# STATE BEFORE THE EDITS
# Every instance, fill included, with its master, place and orientation
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc check_instances {before stage} {
  set after [instance_state]
  set faults {}
  dict for {name value} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[lindex [dict get $after $name] 0] ne [lindex $value 0]} {
      lappend faults "$name resized to [lindex [dict get $after $name] 0]"
    } elseif {[lrange [dict get $after $name] 1 2] ne [lrange $value 1 2]} {
      lappend faults "$name moved"
    }
  }
  dict for {name value} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
    }
  }
  if {[llength $faults]} {
    error "Flight B ECO: $stage: [llength $faults] instances changed: [join [lrange $faults 0 19] {, }]"
  }
  utl::report "Flight B ECO: $stage: [dict size $after] instances, none added, removed, resized or moved"
}

set instances_before [instance_state]
eco_snapshot

# FREE SPARES
source $::env(FLOW_DIR)/spare_cells.tcl

set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_tie_* [$inst getName]] && [spare_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  utl::report "Flight B ECO: [llength $insts] free spares $master"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Takes the free spare of a master nearest to a point out of the pool.
proc take_spare {master point} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "Flight B ECO: no free spare $master left"
  }
  set best ""
  set best_distance inf
  foreach inst [dict get $free $master] {
    set gap [distance [center $inst] $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# PLAN
# Lines of gates, flops and pin moves from scripts/eco_patch.py. A net field
# lists every old net of the same function; the one chosen is the nearest
# with room under the fanout limit.
set plan_gates {}
set plan_flops {}
set plan_moves {}
set handle [open $::env(FLIGHT_B_PLAN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    gate {lappend plan_gates $fields}
    flop {lappend plan_flops $fields}
    move {lappend plan_moves $fields}
    default {error "Flight B ECO: unreadable plan line: $line"}
  }
}
close $handle
utl::report "Flight B ECO: plan of [llength $plan_gates] gates, [llength $plan_flops] flops, [llength $plan_moves] pin moves"
if {![llength $plan_gates] && ![llength $plan_flops] && ![llength $plan_moves]} {
  error "Flight B ECO: the plan is empty"
}

set max_fanout 8
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc net_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return ""
}

# The database keeps the brackets of a name below the top level escaped
# (u_peak/stage1_bin\[1\]), the netlist that the plan was made from does not.
proc db_name {name} {
  set split_at [string last / $name]
  if {$split_at < 0} {
    return $name
  }
  return [string range $name 0 $split_at][string map {[ \\[ ] \\]} [string range $name [expr {$split_at + 1}] end]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  return $inst
}

proc is_new_net {name} {
  return [string match eco_b_* $name]
}

set nets [dict create]
proc plan_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    set net [find_net $name]
    if {$net eq "NULL"} {
      if {![is_new_net $name]} {
        error "Flight B ECO: the plan names net $name, which the database lacks"
      }
      set net [odb::dbNet_create $block $name]
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

proc choose_net {field point} {
  global max_fanout
  set best ""
  set best_score inf
  foreach name [split $field "|"] {
    set net [plan_net $name]
    if {[is_new_net $name]} {
      return $net
    }
    set place [net_point $net]
    set gap [expr {$place eq "" ? 1e12 : [distance $place $point]}]
    set score [expr {[load_count $net] >= $max_fanout ? $gap + 1e15 : $gap}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {[load_count $best] >= $max_fanout} {
    utl::warn FLW 1 "Flight B ECO: every net of [lindex [split $field |] 0] has $max_fanout loads or more"
  }
  return $best
}

# PLACES THE PATCH SERVES
# A gate's point is the mean of the old cells on its nets, through the new
# nets as far as the patch reaches, weighted alike.
set anchors [dict create]
foreach fields [concat $plan_gates $plan_flops] {
  foreach field [lrange $fields 3 end] {
    lassign [split $field =] pin value
    foreach name [split $value "|"] {
      if {![is_new_net $name] && $pin ne "REFERENCE" && $pin ne "DOMAIN"} {
        set net [plan_net $name]
        set place [net_point $net]
        if {$place ne ""} {
          dict lappend anchors [lindex $fields 1] $place
        }
        break
      }
    }
  }
}
foreach fields $plan_moves {
  lassign $fields kind pin old_net new_net
  set inst [find_inst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "Flight B ECO: the plan moves pin $pin, whose cell the database lacks"
  }
  dict set move_point $new_net [center $inst]
}
# A new flop with no old net of its own serves the logic of its new nets;
# only one that reaches none is placed by its first reference register.
set flop_references [dict create]
foreach fields $plan_flops {
  set references [split [string range [lsearch -inline [lrange $fields 4 end] REFERENCE=*] 10 end] "|"]
  set inst [find_inst [lindex $references 0]]
  if {$inst eq "NULL"} {
    error "Flight B ECO: reference register [lindex $references 0] not found"
  }
  dict set flop_references [lindex $fields 1] [center $inst]
}
# Nets between patch cells spread the anchors, ten rounds
set members [dict create]
foreach fields [concat $plan_gates $plan_flops] {
  foreach field [lrange $fields 3 end] {
    lassign [split $field =] pin value
    if {[is_new_net $value]} {
      dict lappend members $value [lindex $fields 1]
    }
  }
}
foreach fields $plan_moves {
  if {[dict exists $members [lindex $fields 3]]} {
    foreach id [dict get $members [lindex $fields 3]] {
      dict lappend anchors $id [dict get $move_point [lindex $fields 3]]
    }
  }
}
set points [dict create]
foreach fields [concat $plan_gates $plan_flops] {
  set id [lindex $fields 1]
  if {[dict exists $anchors $id]} {
    set sx 0.0
    set sy 0.0
    foreach place [dict get $anchors $id] {
      set sx [expr {$sx + [lindex $place 0]}]
      set sy [expr {$sy + [lindex $place 1]}]
    }
    set count [llength [dict get $anchors $id]]
    dict set points $id [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
  }
}
for {set round 0} {$round < 10} {incr round} {
  if {$round == 5} {
    dict for {id place} $flop_references {
      if {![dict exists $points $id]} {
        dict set points $id $place
      }
    }
  }
  set next $points
  foreach fields [concat $plan_gates $plan_flops] {
    set id [lindex $fields 1]
    set places {}
    if {[dict exists $anchors $id]} {
      set places [dict get $anchors $id]
    }
    foreach field [lrange $fields 3 end] {
      lassign [split $field =] pin value
      if {[is_new_net $value] && [dict exists $members $value]} {
        foreach other [dict get $members $value] {
          if {$other ne $id && [dict exists $points $other]} {
            lappend places [dict get $points $other]
          }
        }
      }
    }
    if {[llength $places]} {
      set sx 0.0
      set sy 0.0
      foreach place $places {
        set sx [expr {$sx + [lindex $place 0]}]
        set sy [expr {$sy + [lindex $place 1]}]
      }
      dict set next $id [list [expr {round($sx / [llength $places])}] [expr {round($sy / [llength $places])}]]
    }
  }
  set points $next
}

# MAPPING ONTO SPARES
# The cells whose point lies farthest from the free spares of their type
# choose first, flops before gates.
set assigned [dict create]
set order {}
foreach fields [concat $plan_flops $plan_gates] {
  set id [lindex $fields 1]
  if {![dict exists $points $id]} {
    error "Flight B ECO: plan cell $id has no place to serve"
  }
  lappend order $fields
}
set record [open [file join $::env(REPORTS_DIR) eco_b_spares.tsv] w]
puts $record "id\tspare\tmaster\tserved_x_um\tserved_y_um\tdistance_um"
foreach fields $order {
  set id [lindex $fields 1]
  set master [lindex $fields [expr {[lindex $fields 0] eq "flop" ? 3 : 2}]]
  set point [dict get $points $id]
  set spare [take_spare $master $point]
  dict set assigned $id $spare
  puts $record [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $id [$spare getName] $master \
    [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] \
    [ord::dbu_to_microns [distance [center $spare] $point]]]
}
close $record

# RECONNECTION
# Each used pin leaves its tie net for its functional net. The tie nets keep
# the pins that the patch leaves unused. The database refuses to edit the
# pins of a dont_touch cell or net, so the mark is lifted for the edit and
# set again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  set nets [list $net]
  if {$old_net ne "NULL"} {
    lappend nets $old_net
  }
  set marks {}
  foreach item $nets {
    lappend marks [$item isDoNotTouch]
    $item setDoNotTouch 0
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach item $nets mark $marks {
    $item setDoNotTouch $mark
  }
  $inst setDoNotTouch $held
}

foreach fields $plan_gates {
  set spare [dict get $assigned [lindex $fields 1]]
  foreach field [lrange $fields 3 end] {
    lassign [split $field =] pin value
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "Flight B ECO: [$spare getName] has no pin $pin"
    }
    reconnect $iterm [choose_net $value [center $spare]]
  }
}
foreach fields $plan_moves {
  lassign $fields kind pin old_net new_net
  set inst [find_inst [file dirname $pin]]
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Flight B ECO: pin $pin not found or not connected"
  }
  set current [[$iterm getNet] getName]
  if {[lsearch -exact [split $old_net |] $current] < 0 && ![string match *hold* $current]} {
    utl::warn FLW 2 "Flight B ECO: $pin is on $current, the plan expected $old_net"
  }
  reconnect $iterm [choose_net $new_net [center $inst]]
}

# NEW FLOPS
# Clock and reset come from the register nearest to the spare among those
# of its function, on a clock net with room under the fanout limit.
set scan_en [$block findNet scan_en]
set flop_clock [dict create]
foreach fields $plan_flops {
  set id [lindex $fields 1]
  set spare [dict get $assigned $id]
  set options [dict create]
  foreach field [lrange $fields 4 end] {
    set split_at [string first = $field]
    dict set options [string range $field 0 [expr {$split_at - 1}]] [string range $field [expr {$split_at + 1}] end]
  }
  set best ""
  set best_distance inf
  foreach name [split [dict get $options REFERENCE] |] {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "Flight B ECO: reference register $name not found"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[load_count $clock_net] >= $max_fanout} {
      continue
    }
    set gap [distance [center $inst] [center $spare]]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "Flight B ECO: every clock net of the registers of $id is at the fanout limit"
  }
  reconnect [$spare findITerm CLK] [[$best findITerm CLK] getNet]
  reconnect [$spare findITerm RESET_B] [[$best findITerm RESET_B] getNet]
  reconnect [$spare findITerm D] [choose_net [dict get $options D] [center $spare]]
  reconnect [$spare findITerm Q] [plan_net [dict get $options Q]]
  dict set flop_clock $id [list [dict get $options DOMAIN] $best]
  utl::report "Flight B ECO: $id on [$spare getName], clock [[[$spare findITerm CLK] getNet] getName] from [$best getName]"
}

# SCAN CHAINS
# Each new flop follows the nearest flop of its clock domain whose scan
# output feeds a flop of the same domain, and takes over that flop's scan
# input. Its scan enable is the one of the flop it follows.
set chains [dict create]
set handle [open $::env(FLIGHT_B_CHAINS)]
gets $handle header
while {[gets $handle line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] chain position name domain
  dict lappend chains $chain [list $name $domain]
}
close $handle
dict for {chain entries} $chains {
  set lengths_before($chain) [llength $entries]
}
foreach fields $plan_flops {
  set id [lindex $fields 1]
  set spare [dict get $assigned $id]
  lassign [dict get $flop_clock $id] domain reference
  set best ""
  set best_distance inf
  dict for {chain entries} $chains {
    for {set index 0} {$index < [llength $entries] - 1} {incr index} {
      lassign [lindex $entries $index] name entry_domain
      lassign [lindex $entries [expr {$index + 1}]] next_name next_domain
      if {$entry_domain ne $domain || $next_domain ne $domain} {
        continue
      }
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "Flight B ECO: chain $chain names $name, which the database lacks"
      }
      set gap [distance [center $inst] [center $spare]]
      if {$gap < $best_distance} {
        set best [list $chain $index $inst [find_inst $next_name]]
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "Flight B ECO: no chain of domain $domain for $id"
  }
  lassign $best chain index previous next
  set scan_input [$next findITerm SCD]
  set scan_net [$scan_input getNet]
  reconnect [$spare findITerm SCD] $scan_net
  reconnect $scan_input [[$spare findITerm Q] getNet]
  reconnect [$spare findITerm SCE] [[$previous findITerm SCE] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [list [$spare getName] $domain]]
  utl::report [format "Flight B ECO: %s joins chain %s after %s (%.1f um)" [$spare getName] $chain \
    [$previous getName] [ord::dbu_to_microns $best_distance]]
}
set handle [open [file join $::env(RESULTS_DIR) scan_chains.tsv] w]
puts $handle $header
dict for {chain entries} [lsort -stride 2 -integer -index 0 $chains] {
  set position 0
  foreach entry $entries {
    puts $handle "$chain\t$position\t[lindex $entry 0]\t[lindex $entry 1]"
    incr position
  }
  utl::report "Flight B ECO: chain $chain $lengths_before($chain) to [llength $entries] flops"
}
close $handle
foreach inst [dict values $assigned] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "Flight B ECO: [$inst getName]/[[$iterm getMTerm] getName] left open"
    }
  }
}
# FAULT CASE
# FLIGHT_B_FAULT=move shifts one used spare by one site here, which the
# comparison below must refuse.
if {[info exists ::env(FLIGHT_B_FAULT)] && $::env(FLIGHT_B_FAULT) eq "move"} {
  set inst [lindex [dict values $assigned] 0]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
  utl::report "Flight B ECO: fault case, [$inst getName] moved by one site"
}
check_instances $instances_before "after the reconnection"

# TIMING OF THE NEW PATHS
# The endpoints of the patch: moved pins, the new flops' data and scan
# inputs, and the scan inputs they feed.
# A pin moved on a gate is followed forward to the register inputs that it
# reaches.
proc register_inputs {inst} {
  set found {}
  set seen [dict create]
  set pending [list $inst]
  for {set depth 0} {$depth < 30 && [llength $pending]} {incr depth} {
    set next {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          if {[dict exists $seen [$cell getName]]} {
            continue
          }
          dict set seen [$cell getName] 1
          if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
            lappend found "[$cell getName]/[[$load getMTerm] getName]"
          } elseif {![[$cell getMaster] isBlock]} {
            lappend next $cell
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

set endpoints {}
foreach fields $plan_moves {
  set pin [lindex $fields 1]
  set inst [find_inst [file dirname $pin]]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend endpoints "[$inst getName]/[file tail $pin]"
  } else {
    lappend endpoints {*}[register_inputs $inst]
  }
}
foreach inst [dict values $assigned] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    lappend endpoints [$inst getName]/D [$inst getName]/SCD
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend endpoints "[[$iterm getInst] getName]/SCD"
      }
    }
  }
}
set endpoints [lsort -unique $endpoints]

proc endpoint_slacks {endpoints} {
  set result [dict create]
  set names [dict create]
  set pins {}
  foreach pin_name $endpoints {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "Flight B ECO: endpoint $pin_name not found"
    }
    lappend pins $pin
    dict set names [get_full_name $pin] $pin_name
    foreach scene {slow typ fast} {
      foreach side {max min} {
        dict set result $pin_name $scene $side inf
      }
    }
  }
  foreach scene {slow typ fast} {
    foreach side {max min} {
      foreach path [find_timing_paths -to $pins -path_delay $side -scenes $scene \
          -group_path_count [expr {10 * [llength $pins]}] -endpoint_path_count 1] {
        set full_name [get_full_name [get_property $path endpoint]]
        if {![dict exists $names $full_name]} {
          error "Flight B ECO: a path ends at $full_name, which is not an endpoint of the patch"
        }
        set name [dict get $names $full_name]
        set slack [get_property $path slack]
        if {$slack < [dict get $result $name $scene $side]} {
          dict set result $name $scene $side $slack
        }
      }
    }
  }
  return $result
}

proc report_endpoints {tag sdc endpoints} {
  set handle [open [file join $::env(REPORTS_DIR) eco_b_${tag}_endpoints.rpt] a]
  set slacks [endpoint_slacks $endpoints]
  dict for {pin by_scene} $slacks {
    dict for {scene by_side} $by_scene {
      puts $handle [format "%s %s %s setup %s hold %s" [file tail $sdc] $pin $scene \
        [dict get $by_side max] [dict get $by_side min]]
    }
  }
  close $handle
  return $slacks
}

estimate_parasitics -placement
file delete [file join $::env(REPORTS_DIR) eco_b_before_repair_endpoints.rpt]
foreach sdc [lreverse $sdc_files] {
  time_mode $sdc
  report_endpoints before_repair $sdc $endpoints
}

# SLEW AND HOLD REPAIR WITH SPARES
# A new net over the slew target, 20% under the flight limit, gets a spare
# buf_4 at its driver. Then an endpoint under the hold margin at any corner
# of any mode gets a spare delay cell in front of it, by reconnection only,
# until every endpoint meets the margin or the rounds end. The main mode is
# the one timed last above.
set slew_target [expr {$::env(FLIGHT_SLEW_LIMIT) * (1 - $::env(FLIGHT_B_SLEW_MARGIN) / 100.0)}]
set buffered 0
foreach net [$block getNets] {
  if {![string match eco_b_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set sta_pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$sta_pin eq ""} {
        error "Flight B ECO: no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      set worst [expr {max($worst, [get_property $sta_pin slew_max])}]
    }
  }
  if {$worst > $slew_target} {
    set buffer [take_spare sg13g2_buf_4 [center [$driver getInst]]]
    set buffered_net [odb::dbNet_create $block "[$net getName]_buffered"]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        reconnect $load $buffered_net
      }
    }
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm X] $buffered_net
    incr buffered
    utl::report [format "Flight B ECO: %s at the driver of %s (%.3f ns)" [$buffer getName] [$net getName] $worst]
  }
}
if {$buffered > 8} {
  error "Flight B ECO: $buffered new nets over the slew target, more than a patch of this size can have"
}
estimate_parasitics -placement

set hold_margin $::env(FLIGHT_B_HOLD_MARGIN)
set repair_index 0
set report_name [file join $::env(REPORTS_DIR) eco_b_after_repair_endpoints.rpt]
for {set round 0} {$round < 5} {incr round} {
  file delete $report_name
  set short [dict create]
  foreach sdc $sdc_files {
    time_mode $sdc
    dict for {pin by_scene} [report_endpoints after_repair $sdc $endpoints] {
      dict for {scene by_side} $by_scene {
        if {[dict get $by_side min] < $hold_margin} {
          dict set short $pin 1
        }
      }
    }
  }
  if {![dict size $short] || $round == 4} {
    break
  }
  foreach pin_name [dict keys $short] {
    set inst [find_inst [file dirname $pin_name]]
    set iterm [$inst findITerm [file tail $pin_name]]
    set delay [take_spare sg13g2_dlygate4sd3_1 [center $inst]]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block [format "eco_b_hold_%d" $repair_index]]
    incr repair_index
    reconnect [$delay findITerm A] $net
    reconnect [$delay findITerm X] $delayed
    reconnect $iterm $delayed
    utl::report "Flight B ECO: [$delay getName] in front of $pin_name"
  }
  estimate_parasitics -placement
}
if {[dict size $short]} {
  utl::warn FLW 3 "Flight B ECO: [dict size $short] endpoints still under the hold margin: [join [dict keys $short] {, }]"
}
utl::report "Flight B ECO: $repair_index delay cells and $buffered buffers from the spares"
check_instances $instances_before "after the repair"

# ROUTE
# Only the nets whose pins changed lose their wires. The routing layers are
# the flow's, stored in the database (Metal2 to Metal5, Metal1 for pin
# access), and nothing is placed again.
set touched_names {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[catch {eco_net_unchanged $net} unchanged]} {
    error "Flight B ECO: net [$net getName] could not be compared: $::errorInfo"
  }
  if {$unchanged} {
    continue
  }
  lappend touched_names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched [llength $touched_names]
set handle [open [file join $::env(REPORTS_DIR) eco_b_nets.txt] w]
puts $handle [join [lsort $touched_names] "\n"]
close $handle
utl::report "Flight B ECO: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_flight_b.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/flight_b_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/flight_b_antennas.log
if {![design_is_routed]} {
  set open_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
  }
  error "Flight B ECO: the design has unrouted nets ([llength $open_nets] without a wire: [join [lrange $open_nets 0 9] {, }])"
}
check_instances $instances_before "after the route"

# WRITE
write_db $::env(RESULTS_DIR)/6_1_fill.odb
time_mode $main_sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
