# ==============================================================================
# cones.tcl : netlists of both revisions for the cone comparison
# ==============================================================================

yosys -import
source flow/settings.tcl

set base_build [from_env RLW_BASE_BUILD build/rlw_engine]
file mkdir $report_dir

# ------------------------------------------------------------------ netlists
foreach {label netlist} [list base $base_build/1_synth.v revised $build_dir/1_synth.v] {
  design -reset
  read_liberty -lib $cell_lib_slow
  foreach lib $sram_libs_slow {
    read_liberty -lib $lib
  }
  read_verilog $netlist
  hierarchy -top $design_name
  write_json $build_dir/eco_cones_$label.json
}

# ------------------------------------------------------------------ compare
exec python3 eco/cones.py \
  --base $build_dir/eco_cones_base.json \
  --revised $build_dir/eco_cones_revised.json \
  --liberty $cell_lib_slow {*}$sram_libs_slow \
  --top $design_name \
  --work $build_dir/eco_cones \
  --patch $build_dir/eco_patch.json \
  --report $report_dir/eco_cones.txt >@ stdout 2>@ stderr
