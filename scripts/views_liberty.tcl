source [file join [file dirname [info script]] views_session.tcl]
require_files VIEWS_MODEL_SDC
require_settings VIEWS_MODE VIEWS_OUT

# DESIGN AT ONE CORNER
# With several corners in one session the model of the fast corner gets the
# slow clock-to-output, which would hide hold misses at the parent.
set view_corner [read_corner_layout]

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the clock port's driving cell into every arc,
# and the parent's own driver would then be counted twice.
run_quietly "reading $::env(VIEWS_MODEL_SDC)" [list read_sdc $::env(VIEWS_MODEL_SDC)]

# TIMING MODEL
set library korhogo_acq_$::env(VIEWS_MODE)_$view_corner
write_timing_model -scene $view_corner -library_name $library -cell_name korhogo_acq $::env(VIEWS_OUT)
puts "timing model: $library in $::env(VIEWS_OUT)"
