yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}

# Flip-flops map to the one reset flop that has a scan twin (sg13g2_sdfrbpq_1),
# and ABC may not use clock gates, delay cells, tristates or the hold cell.
set flop_dont_use {}
foreach cell {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*} {
  lappend flop_dont_use -dont_use $cell
}
set logic_dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) {sg13g2_slgcp_1 sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}] {
  lappend logic_dont_use -dont_use $cell
}

# READ
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if {[info exists ::env(VERILOG_TOP_PARAMS)]} {
  foreach {name value} $::env(VERILOG_TOP_PARAMS) {
    lappend slang_args -G $name=$value
  }
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# COARSE AND FINE SYNTHESIS
# Nothing is flattened, so every module keeps its boundary and instance paths
# such as u_lane_0/u_delay_64/u_macro reach the layout unchanged.
synth -top $top -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers are named after the signal that they hold, before mapping.
yosys rename -wire t:\$_*DFF*

# FLIP-FLOPS
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$liberty_args {*}$flop_dont_use
opt
setundef -zero

# LOGIC
set constraints [file join $::env(OBJECTS_DIR) abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$liberty_args {*}$logic_dont_use \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# CHECK AND WRITE
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $results/1_2_yosys.v

# CELL COUNT
# Counted flat, so that both lanes count. Logic cells leave out the ABC
# buffers, which the floorplan step removes, and the tie cells.
flatten
hierarchy -top $top
tee -q -o $reports/synth_flat_stat.txt stat {*}$liberty_args
set counts {}
foreach {name pattern} [list \
  cells       "$top/t:* $top/t:RM_IHPSG13_* %d" \
  buffers     "$top/t:sg13g2_buf_*" \
  ties        "$top/t:sg13g2_tie*" \
  flops       "$top/t:sg13g2_dfrbpq_1" \
  clock_gates "$top/t:sg13g2_slgcp_1" \
  macros      "$top/t:RM_IHPSG13_*" \
  lane_0      "$top/c:*u_lane_0.* $top/t:RM_IHPSG13_* %d" \
  lane_0_buffers "$top/c:*u_lane_0.* $top/t:sg13g2_buf_* %i" \
] {
  set text [tee -q -s result.string select -count {*}$pattern]
  if {![regexp {(\d+) objects} $text -> number]} {
    error "cell count for $name not found in: $text"
  }
  dict set counts $name $number
}
set text [tee -q -s result.string stat {*}$liberty_args $top/t:RM_IHPSG13_* %n]
if {![regexp {Chip area for (?:top )?module[^:]*:\s+([0-9.]+)} $text -> area]} {
  error "standard-cell area not found in the statistics"
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set handle [open $reports/synth_cells.txt w]
dict for {name number} $counts {
  puts $handle [format "%-16s %d" $name $number]
}
puts $handle [format "%-16s %.1f" cell_area_um2 $area]
close $handle

# RTL STAMP
# Commit and checksum of the RTL that this netlist was made from, for the
# run records. "+worktree" marks uncommitted changes under rtl/.
set project [file dirname $::env(FLOW_DIR)]
set commit [exec git -C $project rev-parse --short HEAD]
if {[exec git -C $project status --porcelain -- rtl] ne ""} {
  append commit +worktree
}
set checksum [lindex [exec cat {*}$::env(VERILOG_FILES) | sha256sum] 0]
set handle [open $reports/rtl_stamp.txt w]
puts $handle "commit $commit"
puts $handle "rtl_sha256 [string range $checksum 0 15]"
close $handle
