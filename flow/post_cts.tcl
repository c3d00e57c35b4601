# DUMMY LOADS
# Buffers that the tree builder left as dummy loads become inverters of the
# same input capacitance (clock_loads.tcl).
source $::env(FLOW_DIR)/clock_loads.tcl
replace_dummy_load_buffers {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# CLOCK ROOT
# The tree builder puts the clk root buffer at the centre of the sinks, below
# the keep-out, and the port net then runs under the keep-out to reach it.
# The root is moved onto the line from the port to its children, just west
# of the keep-out. Its children stand together, so their nets grow alike
# and the move adds no skew.
source $::env(FLOW_DIR)/clock_root.tcl
place_clock_root clk 30.0

# STRAY CLOCK SINKS
source $::env(FLOW_DIR)/clock_sinks.tcl
rehang_stray_sinks clk 8
rehang_stray_sinks aclk 8

# TREE NETS ACROSS SRAMS
# Nets that would run more than 150 um around an SRAM are moved. On
# release-1 one such detour of about 570 um cost 0.05 ns, and three in a row
# made a group of registers 0.23 ns later than the placement estimate. This
# runs before the far leaves get their branches, which are measured on the
# new tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
rehang_across_macros clk 8 0.0003 150
rehang_across_macros s_axi_aclk 8 0.0003 150

# FAR LEAVES
# The clk tree's far east leaves get branches of their own from upper tree
# nets.
source $::env(FLOW_DIR)/clock_balance.tcl
branch_far_leaves clk 600 sg13g2_buf_16

# SRAM CLOCK PINS
# Target lead 0.4 ns, the middle of the 0.3 to 0.5 ns window, with 0.3 ps of
# penalty for each um between the driver and the clock pin. Leads moved by
# up to 0.11 ns from the tree to the routed layout, so a net with a lead of
# 0.36 to 0.44 ns is preferred wherever one exists. The pins load the nets
# that they hang on, so they are hung before the registers are balanced,
# and hung anew once the balance has moved their registers.
source $::env(FLOW_DIR)/sram_clocks.tcl
estimate_parasitics -placement
connect_sram_clocks 0.4 0.0003 8 0.36 0.44

# EARLY BRANCHES
# The tree builder balances the gated lane branches against the free one by
# whole buffers, and left 0.28 ns between the earliest and latest registers
# at the slow corner on release-1. Early subtrees get delay cells at their
# roots, and then smaller root buffers, until the registers lie close below
# the latest one. The shortest delay cell adds about 0.1 ns, so the buffer
# sizes give the finer steps. A pad drives one tree cell beside it, so a
# buf_16 or buf_8 pad adds about the delay of a buf_1 or buf_2 pad (0.099
# and 0.093 against 0.087 and 0.097 ns ahead of a leaf buffer) at several
# times the power. The pads are the small cells only.
source $::env(FLOW_DIR)/clock_leaves.tcl
set pad_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set trim_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
pad_early_leaves clk clk 0.04 $pad_cells 4 $trim_sizes 0.22
pad_early_leaves aclk s_axi_aclk 0.04 $pad_cells 4 $trim_sizes 0.22
release_sram_clocks
estimate_parasitics -placement
connect_sram_clocks 0.4 0.0003 8 0.36 0.44
pad_early_leaves clk clk 0.04 $pad_cells 2 $trim_sizes 0.22
pad_early_leaves aclk s_axi_aclk 0.04 $pad_cells 2 $trim_sizes 0.22

# CLK AND ACLK
# The aclk tree, about 2 ns shorter than the clk tree, is delayed at its
# root so that both clocks arrive together where they exchange data.
balance_clock_roots s_axi_aclk aclk clk sg13g2_dlygate4sd3_1 sg13g2_buf_1 0.1 $::env(CLOCK_MAX_TRANSITION)

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/guards.tcl
read_constraints_strict $::env(KORHOGO_SDC)
set_max_transition $::env(CLOCK_MAX_TRANSITION) -clock_path [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source $::env(FLOW_DIR)/stage_report.tcl
report_stage_timing 4_cts
report_clock_tree 4_cts
report_sram_clocks 4_cts 0.3 0.5
