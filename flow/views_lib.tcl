# ==============================================================================
# views_lib.tcl : rlw_engine Liberty timing view of one mode and corner
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set mode     [from_env RLW_VIEW_MODE func]
set corner   [from_env RLW_VIEW_CORNER slow]
set view_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $view_dir $work_dir

# ------------------------------------------------------------------ read
# One corner a session. With several corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip.
read_liberty [set cell_lib_$corner]
foreach lib [set sram_libs_$corner] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef

# ------------------------------------------------------------------ constraints
# The model counts a driving cell into every arc, so it is written from a
# copy of the hand-off constraints without them.
set handle [open $view_dir/rlw_engine.$mode.sdc]
set constraints [read $handle]
close $handle

set kept {}
set dropped 0
foreach line [split $constraints \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "rlw_engine.$mode.sdc sets no driving cell to take out"
}
set model_sdc $work_dir/rlw_engine.$mode.model.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle

read_sdc $model_sdc

# ------------------------------------------------------------------ write
set view $view_dir/rlw_engine_${mode}_$corner.lib
write_timing_model -library_name rlw_engine_${mode}_$corner $view
puts "views: [file tail $view] written with the driving cell taken off $dropped inputs"
