# LOAD
# The flight layout is timed on its own extraction scaled for each corner,
# read over placement estimates, so that every net that the patch joins or
# creates is timed on an estimate of its new wire.
source $::env(FLOW_DIR)/eco_route.tcl
eco_read_routed $::env(FLIGHT_B_INPUT)
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(LAYER_PARASITICS_FILE)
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

# The first of the candidates at the least distance from a point, or none.
# The command prefix locate gives a candidate's place, or nothing to pass
# it over.
proc nearest {candidates point locate} {
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    set place [{*}$locate $candidate]
    if {$place eq ""} {
      continue
    }
    set gap [distance $place $point]
    if {$gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  return $best
}

# Of several masters, the one whose nearest free spare lies nearest to a
# point: a buffer at a driver serves only if it stands near the driver.
proc nearest_master {masters point} {
  global free
  set pairs {}
  foreach master $masters {
    if {[dict exists $free $master]} {
      foreach inst [dict get $free $master] {
        lappend pairs [list $master $inst]
      }
    }
  }
  set best [nearest $pairs $point {apply {{pair} {center [lindex $pair 1]}}}]
  if {$best eq ""} {
    error "Flight B ECO: no free spare of [join $masters {, }] left"
  }
  return [lindex $best 0]
}

# Takes the free spare of a master nearest to a point out of the pool.
proc take_spare {master point} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "Flight B ECO: no free spare $master left"
  }
  set best [nearest [dict get $free $master] $point center]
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

# The database keeps the brackets of a cell's or net's own name escaped, at
# the top level too (u_peak/stage1_bin\[1\], core_config\[0\]); the netlist
# that the plan was made from does not. Port nets keep the port's name.
proc db_name {name} {
  set split_at [string last / $name]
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

# Spare buffers taken so far, which also number their new nets
set buffered 0

# Orders two cells by their distance to a point
proc closer {point a b} {
  return [expr {[distance [center $a] $point] - [distance [center $b] $point]}]
}

# The net on a pin of the nearest of some cells that has room under the
# fanout limit, so that a new load breaks no limit (the reset tree ends in
# nets of up to eight loads), or none
proc nearest_net_with_room {insts pin point} {
  set best [nearest $insts $point [list apply {{pin inst} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [load_count [$iterm getNet]] >= $::max_fanout} {
      return ""
    }
    return [center $inst]
  }} $pin]]
  if {$best eq ""} {
    return ""
  }
  return [[$best findITerm $pin] getNet]
}

# When the nets of the function's own registers are all full (a reset tree
# is built with eight loads on nearly every leaf), a spare buffer beside the
# new flop splits the nearest full net: its input takes the net's load that
# lies nearest to it, and its output drives that load and the new flop, so
# the net keeps eight loads and the buffer drives two.
proc split_full_net {net point} {
  global block buffered
  set buffer [take_spare [nearest_master {sg13g2_buf_2 sg13g2_buf_4} $point] $point]
  set nearest ""
  set nearest_distance inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set gap [distance [center [$iterm getInst]] [center $buffer]]
    if {$gap < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $gap
    }
  }
  if {$nearest eq ""} {
    error "Flight B ECO: [$net getName] has no load to hand to a spare buffer"
  }
  set branch [odb::dbNet_create $block "eco_b_branch_$buffered"]
  incr buffered
  reconnect $nearest $branch
  reconnect [$buffer findITerm A] $net
  reconnect [$buffer findITerm X] $branch
  utl::report [format "Flight B ECO: %s splits %s, taking %s/%s (%.1f um away)" [$buffer getName] [$net getName] \
    [[$nearest getInst] getName] [[$nearest getMTerm] getName] [ord::dbu_to_microns $nearest_distance]]
  return $branch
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
  set references [lmap name [split [dict get $options REFERENCE] |] {find_inst $name}]
  set reset_net [nearest_net_with_room $references RESET_B [center $spare]]
  if {$reset_net eq ""} {
    set reset_net [split_full_net [[[lindex [lsort -command [list closer [center $spare]] $references] 0] findITerm RESET_B] getNet] \
      [center $spare]]
  }
  reconnect [$spare findITerm RESET_B] $reset_net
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
  set enable_net [[$previous findITerm SCE] getNet]
  if {[load_count $enable_net] >= $max_fanout} {
    set enable_net [split_full_net $enable_net [center $spare]]
  }
  reconnect [$spare findITerm SCE] $enable_net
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
# OLD LOGIC WITHOUT LOADS
# A pin move can leave the cell that drove the pin's old net with no load.
# Such a cell, and each cell before it that then drives nothing else, stays
# where it is, but its inputs go to the nearest spare tie net with room, so
# that it neither loads a live net nor switches (design review, row B7).
# Registers, spares and cells that drive a port are left alone.
proc nearest_tie_net {point} {
  global block max_fanout
  set ties {}
  foreach net [$block getNets] {
    if {[string match spare_*_tie_*_net [$net getName]] && [load_count $net] < $max_fanout} {
      lappend ties $net
    }
  }
  set best [nearest $ties $point net_point]
  if {$best eq ""} {
    error "Flight B ECO: no spare tie net with room left"
  }
  return $best
}

set dead_cells {}
set pending_nets {}
foreach fields $plan_moves {
  foreach name [split [lindex $fields 2] |] {
    set net [find_net $name]
    if {$net ne "NULL"} {
      lappend pending_nets $net
    }
  }
}
while {[llength $pending_nets]} {
  set net [lindex $pending_nets 0]
  set pending_nets [lrange $pending_nets 1 end]
  if {[$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]] ||
      [lsearch -exact $dead_cells [$inst getName]] >= 0} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set old [$iterm getNet]
    set tie [nearest_tie_net [center $inst]]
    reconnect $iterm $tie
    lappend pending_nets $old
  }
  lappend dead_cells [$inst getName]
  utl::report "Flight B ECO: [$inst getName] ([$master getName]) drives nothing after the patch, inputs tied low"
}
set handle [open [file join $::env(REPORTS_DIR) eco_b_dead_cells.txt] w]
puts $handle "# Cells of the flight logic that drive nothing after the patch, inputs moved to a spare tie net"
foreach name [lsort $dead_cells] {
  puts $handle $name
}
close $handle
utl::report "Flight B ECO: [llength $dead_cells] cells of the old logic tied off"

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
# buffer at its driver. Then an endpoint under the hold margin at any corner
# of any mode gets a spare delay cell in front of it, by reconnection only,
# until every endpoint meets the margin or the rounds end. The main mode is
# the one timed last above.
set slew_target [expr {$::env(FLIGHT_SLEW_LIMIT) * (1 - $::env(FLIGHT_B_SLEW_MARGIN) / 100.0)}]
# The worst slew at the inputs that a net drives, over the loaded corners
proc net_worst_slew {net} {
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
  return $worst
}
# A net over the target gets the free spare buf_4 or buf_2 nearest to its
# driver, which takes every input load of the net.
proc buffer_slow_nets {candidates tag} {
  global block slew_target buffered
  set count 0
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst [net_worst_slew $net]
    if {$worst <= $slew_target} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        error [format "Flight B ECO: clock net %s at %.3f ns, over the slew target; a spare buffer would change the tree" [$net getName] $worst]
      }
    }
    set point [center [$driver getInst]]
    set buffer [take_spare [nearest_master {sg13g2_buf_4 sg13g2_buf_2} $point] $point]
    set buffered_net [odb::dbNet_create $block "eco_b_slew_$buffered"]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        reconnect $load $buffered_net
      }
    }
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm X] $buffered_net
    incr buffered
    incr count
    utl::report [format "Flight B ECO: %s (%s) at the driver of %s (%.3f ns)" [$buffer getName] $tag [$net getName] $worst]
  }
  return $count
}
set new_nets {}
foreach net [$block getNets] {
  if {[string match eco_b_* [$net getName]]} {
    lappend new_nets $net
  }
}
set placement_buffers [buffer_slow_nets $new_nets placement]
if {$placement_buffers > 8} {
  error "Flight B ECO: $placement_buffers new nets over the slew target, more than a patch of this size can have"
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
utl::report "Flight B ECO: $repair_index delay cells and $buffered buffers from the spares so far"
check_instances $instances_before "after the repair"

# ROUTE
# Only the nets whose pins changed lose their wires. The routing layers are
# the flow's, stored in the database (Metal2 to Metal5, Metal1 for pin
# access), and nothing is placed again. The global route is open from the
# start of the stage, or from the start of a routed round.
set touched_names {}
proc route_changed_nets {tag} {
  global block touched_names
  set count 0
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
    if {[lsearch -exact $touched_names [$net getName]] < 0} {
      lappend touched_names [$net getName]
    }
    incr count
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "Flight B ECO: $count nets routed again ($tag)"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_flight_b_$tag.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/flight_b_route_drc_$tag.rpt -verbose 1
  if {![design_is_routed]} {
    set open_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
      }
    }
    error "Flight B ECO: the design has unrouted nets ([llength $open_nets] without a wire: [join [lrange $open_nets 0 9] {, }])"
  }
}
route_changed_nets route_1

# ROUTED ROUNDS
# Placement estimates miss the detours of the real wires: in run spares-2 a
# new net that the estimate held under the target ended at 0.808 ns at slow
# on the routed extraction. So the routed layout is extracted with the
# platform's rules, scaled for each corner as the check of the stage does,
# and every rerouted net over the slew target gets a spare buffer at its
# driver. A long new wire can also end on a small gate and break the
# antenna rule (in the same run, 311 against 200 on Metal3 at a delay
# cell's input, which sign-off's antenna check failed), and no diode may be
# added: the router's antenna check is read for the rerouted nets, and each
# input that breaks the rule gets the nearest spare buf_4 or buf_2 beside
# it, whose larger gate takes the long wire. The changed nets are routed again, until no
# rerouted net is over the target or breaks the rule, or three rounds have
# run.
# Pins of rerouted nets that the router's antenna check marks as violated
proc antenna_pins {report touched} {
  set pins [dict create]
  set handle [open $report]
  set net ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        close $handle
        error "Flight B ECO: antenna report $report has a violation outside a net and pin: $line"
      }
      if {[lsearch -exact $touched $net] >= 0} {
        dict set pins $pin $net
      }
    }
  }
  close $handle
  return $pins
}
proc shield_antenna_pin {pin_name} {
  global block free buffered
  set inst [find_inst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    error "Flight B ECO: antenna pin $pin_name not found"
  }
  set iterm [$inst findITerm [file tail $pin_name]]
  set buffer [take_spare [nearest_master {sg13g2_buf_4 sg13g2_buf_2} [center $inst]] [center $inst]]
  set net [$iterm getNet]
  set shielded [odb::dbNet_create $block "eco_b_antenna_$buffered"]
  reconnect [$buffer findITerm A] $net
  reconnect [$buffer findITerm X] $shielded
  reconnect $iterm $shielded
  incr buffered
  utl::report "Flight B ECO: [$buffer getName] takes the wire of [$net getName] in front of $pin_name (antenna)"
}
set main_sdc [lindex $sdc_files 0]
for {set round 1} {$round <= 3} {incr round} {
  set routed_dir [file join $::env(OBJECTS_DIR) routed_parasitics_$round]
  file mkdir $routed_dir
  # The extractor reorders every wire and drops the router's patches in the
  # database it reads (in a trial of this stage, on all 69,908 nets), so it
  # reads a copy in a session of its own.
  write_db [file join $routed_dir routed.odb]
  set ::env(EXTRACT_ODB) [file join $routed_dir routed.odb]
  set ::env(EXTRACT_SPEF) [file join $routed_dir nominal.spef]
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/eco_extract.tcl \
    > [file join $routed_dir extract.log] 2>@1
  file delete [file join $routed_dir routed.odb]
  set ::env(CORNER_SPEF) [file join $routed_dir nominal.spef]
  set ::env(CORNER_SPEF_DIR) $routed_dir
  source $::env(FLOW_DIR)/corner_parasitics.tcl
  set candidates {}
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend candidates $net
    }
  }
  set over {}
  foreach sdc $sdc_files {
    time_mode $sdc
    foreach net $candidates {
      set worst [net_worst_slew $net]
      if {$worst > $slew_target} {
        dict set over [$net getName] $net
        utl::report [format "Flight B ECO: routed round %d, %s, %s at %.3f ns" $round [file tail $sdc] [$net getName] $worst]
      }
    }
  }
  set antenna_report [file join $routed_dir antennas.rpt]
  check_antennas -report_file $antenna_report
  if {![file exists $antenna_report]} {
    error "Flight B ECO: the router's antenna check wrote no report"
  }
  set antennas [antenna_pins $antenna_report $touched_names]
  dict for {pin net} $antennas {
    utl::report "Flight B ECO: routed round $round, $pin on $net breaks the antenna rule"
  }
  if {![dict size $over] && ![dict size $antennas]} {
    utl::report [format "Flight B ECO: routed round %d, every rerouted net under the slew target (%.3f ns) and within the antenna rule" $round $slew_target]
    break
  }
  if {$round == 3} {
    error "Flight B ECO: after three routed rounds [dict size $over] rerouted nets over the slew target ([join [dict keys $over] {, }]) and [dict size $antennas] pins over the antenna rule ([join [dict keys $antennas] {, }])"
  }
  eco_snapshot
  global_route -start_incremental
  time_mode $main_sdc
  buffer_slow_nets [dict values $over] routed_$round
  foreach pin [dict keys $antennas] {
    shield_antenna_pin $pin
  }
  check_instances $instances_before "after routed round $round"
  route_changed_nets route_[expr {$round + 1}]
}
set handle [open [file join $::env(REPORTS_DIR) eco_b_nets.txt] w]
puts $handle [join [lsort $touched_names] "\n"]
close $handle
utl::report "Flight B ECO: [llength $touched_names] nets rerouted, $buffered spare buffers for slew, antenna and full nets"
check_antennas -report_file $::env(REPORTS_DIR)/flight_b_antennas.log
check_instances $instances_before "after the route"

# WRITE
write_db $::env(RESULTS_DIR)/6_1_fill.odb
time_mode $main_sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
