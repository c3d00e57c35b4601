# CLOCK BALANCE ON THE ROUTED LAYOUT
# A stage between the routed layout and the ECO. The tree step balanced clk
# on placement estimates; routed, its flip-flops spread over 0.296 ns at the
# slow corner on release-2, against the plan's 0.200 ns, since tree nets in
# the east run round the SRAM strips and the keep-out, and pads that the tree
# step put on estimates left those subtrees late. Here the tree is measured
# on the extraction that sign-off reads: pads whose subtree ends above the
# window are taken out, early subtrees get a pad, and each SRAM's clock
# driver is resized for a lead of 0.4 ns. The clk/aclk offset is kept by
# taking buffers out of the aclk root chain. The changes are predicted from
# the measured delays, and the layout's final report and the clock report
# give the routed figures.

# LOAD
source $::env(FLOW_DIR)/eco_route.tcl
eco_load_routed $::env(CLOCK_ECO_INPUT) [lindex $::env(ECO_SDC) 0]

source $::env(FLOW_DIR)/clock_leaves.tcl
source $::env(FLOW_DIR)/clock_routed.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
eco_snapshot

# WINDOW
# Each clock's tree is balanced on its own. The floor is the arrival below
# which 2% of the clock's flip-flops lie, or the window's width under the
# latest flip-flop that no pad leaves, if that is higher. The window of
# 0.14 ns leaves 60 ps of the plan's 0.200 ns for the reroute and for the
# predictions: with 0.16 ns, the last two rounds of trial clock-fix-3 came
# out at 0.207 and 0.208 ns. Pads are buf_2, as at the tree step, and a
# pad's delay is the
# median of the tree's buf_2 pads. A pad goes only where its subtree then
# ends 30 ps under the ceiling. A taken-out pad counts as its delay less
# half the difference between its input and output transitions and less
# 30 ps.
set pad_master sg13g2_buf_2
set window 0.14
set pad_delay [median_pad_delay clk clk $pad_master]
utl::report [format "Clock balance: %s pads add %.3f ns (median)" $pad_master $pad_delay]
# A subtree less than 10 ps under the floor is padded only where its
# launched paths keep the layout's worst setup slack.
set setup_floor [expr {1e9 * [sta::worst_slack_cmd max]}]
set plans {}
set changes [dict create]
foreach {clock port_name} {clk clk aclk s_axi_aclk} {
  set flops [flop_clock_pins $clock]
  lassign [arrival_spread $flops] low high
  utl::report [format "Clock balance: %s %d flip-flops from %.3f to %.3f ns, spread %.3f ns on the extraction" \
    $clock [dict size $flops] $low $high [expr {$high - $low}]]
  set floor [arrival_quantile $flops 0.02]
  set plan [plan_routed_balance $clock $port_name $floor $window $pad_delay 0.03 0.5 0.03 0.010 $setup_floor]
  lappend plans $plan
  set changes [dict merge $changes [pin_changes $clock $port_name [lindex $plan 2]]]
}

# CLK AND ACLK OFFSET
# Buffers leave the aclk root chain, each with its measured delay, while that
# brings the predicted offset closer to zero. Where clk is predicted late,
# copies of the chain's first buffer join it instead.
set offset_before [predicted_offset [dict create]]
set offset [predicted_offset $changes]
utl::report [format "Clock balance: clk/aclk offset %.3f ns, predicted %.3f ns" $offset_before $offset]
set chain [root_chain s_axi_aclk aclk]
set chain_removed {}
set chain_added 0
set aclk_change 0.0
foreach entry $chain {
  lassign $entry inst delay
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || abs($offset + $delay) >= abs($offset)} {
    continue
  }
  lappend chain_removed $inst
  set aclk_change [expr {$aclk_change - $delay}]
  set offset [expr {$offset + $delay}]
  utl::report [format "Clock balance: %s (%.3f ns) leaves the aclk root chain, offset predicted %.3f ns" \
    [$inst getName] $delay $offset]
}
if {[llength $chain] && ![llength $chain_removed]} {
  lassign [lindex $chain 0] head head_delay
  while {[string match sg13g2_buf_* [[$head getMaster] getName]] && abs($offset - $head_delay) < abs($offset) && $chain_added < 3} {
    incr chain_added
    set aclk_change [expr {$aclk_change + $head_delay}]
    set offset [expr {$offset - $head_delay}]
    utl::report [format "Clock balance: a copy of %s (%.3f ns) joins the aclk root chain, offset predicted %.3f ns" \
      [$head getName] $head_delay $offset]
  }
}
foreach pin [dict values [flop_clock_pins aclk]] {
  set name [get_full_name $pin]
  set change $aclk_change
  if {[dict exists $changes $name]} {
    set change [expr {$change + [dict get $changes $name]}]
  }
  dict set changes $name $change
}

# SRAM LEAD
# A driver that moves to another net drives a new wire up to its SRAM, which
# the plan does not predict: on trial clock-window-3 a move in the last round
# planned 0.402 ns and gave 0.508 ns. In the last round drivers are therefore
# only resized, which the plan measures in place.
# A pad ahead of a driver is placed beside it, in any round, since its new
# wire is a few um long. It counts as the median pad delay, and costs 20 ps
# against the other choices.
set sram_drivers [plan_sram_drivers 0.4 $changes [expr {!$::env(CLOCK_ECO_FINAL)}] $pad_delay 0.020]

# EDITS, ROUTE AND FILL
# The SRAM drivers move first. A pad taken out destroys its output net and
# hands its loads to its input net, so a driver planned onto that net must
# already hang there, and the plan's arrival change of the pad then holds.
# Moved after the pads, a driver took a destroyed net's handle on run
# release-6 and left a net that no write_verilog could name.
apply_sram_drivers $sram_drivers $pad_master
apply_routed_balance [list [concat {*}[lmap plan $plans {lindex $plan 0}]] [concat {*}[lmap plan $plans {lindex $plan 1}]]] \
  $pad_master
foreach inst $chain_removed {
  remove_pad $inst
}
for {set index 0} {$index < $chain_added} {incr index} {
  set name [free_cell_name clkdelay_routed_]
  insert_pad $head [$head getMaster] $name
  utl::report "Clock balance: $name ahead of [$head getName]"
}
eco_legalise_and_route clock ECO
eco_fill_and_write $::env(CLOCK_ECO_INPUT)
