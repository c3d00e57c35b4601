# SCAN CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the aclk flops.

set block [ord::get_db_block]
set db [ord::get_db]
set clk_chains 7
set aclk_chain 7
if {[$block findInst scan_in_buffer_0] ne "NULL"} {
  error "the scan chains are stitched already"
}

# The root port and the clock gates above a flop, through any buffers.
proc clock_branch {net} {
  set gates {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set gates [linsert $gates 0 [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  return [join [concat [[lindex [$net getBTerms] 0] getName] $gates] /]
}

# Centre of an instance or a port pin, moved inside the core.
proc location {block object} {
  set box [$object getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# Nearest-neighbour order of {instance x y} entries, from a starting point.
proc nearest_order {flops start} {
  lassign $start x y
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] inst x y
    set flops [lreplace $flops $best $best]
    lappend order $inst
  }
  return $order
}

# FLOPS AND THEIR CLOCK BRANCHES
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [string match *sync/stage_1* [$inst getName]]} {
    foreach sink [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D"} {
        dict set second_stage $inst [$sink getInst]
      }
    }
  }
}
set followers [dict values $second_stage]

set aclk_flops {}
set clk_flops {}
set branch [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  dict set branch $inst [clock_branch [[$inst findITerm CLK] getNet]]
  if {$inst in $followers} {
    continue
  }
  set flop [list $inst [dict get $branch $inst] {*}[location $block $inst]]
  if {[string match s_axi_aclk* [dict get $branch $inst]]} {
    lappend aclk_flops $flop
  } else {
    lappend clk_flops $flop
  }
}

# CHAIN MEMBERS
# The clk flops are sorted by branch and then from west to east, and cut into
# equal parts, so each chain covers one strip of few branches.
set clk_flops [lsort -index 1 [lsort -integer -index 2 $clk_flops]]
set members [dict create]
set size [expr {([llength $clk_flops] + $clk_chains - 1) / $clk_chains}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  dict set members $chain [lrange $clk_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}
dict set members $aclk_chain $aclk_flops

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]
set map [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $map "chain\torder\tinstance\tclock"
set latch_count 0

proc new_cell {block master name place} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  return $inst
}

dict for {chain flops} $members {
  if {[llength $flops] == 0} {
    error "scan chain $chain has no flops"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # input port buffer
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  set buffer [new_cell $block $buffer_master scan_in_buffer_$chain [location $block $scan_in]]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm X] connect $previous

  # order, one branch after another
  set start [location $block $scan_in]
  set order {}
  foreach clock [lsort -unique [lmap flop $flops {lindex $flop 1}]] {
    set part [nearest_order [lmap flop $flops {if {[lindex $flop 1] ne $clock} continue; lreplace $flop 1 1}] $start]
    set order [concat $order $part]
    set start [location $block [lindex $part end]]
  }

  # a first stage is always followed by its own second stage
  set chain_order {}
  foreach inst $order {
    lappend chain_order $inst
    if {[dict exists $second_stage $inst]} {
      lappend chain_order [dict get $second_stage $inst]
    }
  }

  set position 0
  set length 0
  set previous_flop ""
  foreach inst $chain_order {
    if {$previous_flop ne "" && [dict get $branch $previous_flop] ne [dict get $branch $inst]} {
      # Latch the data on the low phase of the launching clock, so that it
      # holds for half a cycle against a later edge on the next branch.
      set name scan_lockup_${chain}_$latch_count
      set place [location $block $previous_flop]
      set latch [new_cell $block $latch_master $name $place]
      set tie [new_cell $block $tie_master ${name}_tie $place]
      set tie_net [odb::dbNet_create $block ${name}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      utl::report "Scan chain $chain: lockup $name from [dict get $branch $previous_flop] to [dict get $branch $inst]"
      incr latch_count
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    if {$previous_flop ne ""} {
      lassign [location $block $previous_flop] x0 y0
      lassign [location $block $inst] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous [[$inst findITerm Q] getNet]
    set previous_flop $inst
    puts $map "$chain\t$position\t[$inst getName]\t[dict get $branch $inst]"
    incr position
  }

  if {[dict exists $second_stage $previous_flop]} {
    error "scan chain $chain ends on the first stage [$previous_flop getName]"
  }

  # The RTL ties the output low. The tie cell gives way to a port buffer.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
      error "scan_out\[$chain\] is driven by [[$iterm getInst] getName]"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set buffer [new_cell $block $buffer_master scan_out_buffer_$chain [location $block $scan_out]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  utl::report [format "Scan chain %d: %d flops, %.0f um between flops" $chain $position [expr {$length / double([$block getDbUnitsPerMicron])}]]
}
close $map
utl::report "Scan chains: $latch_count lockup latches"
