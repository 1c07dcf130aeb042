# Extracted parasitics of the detailed route for the ECO, in a session of its own

source flow/common/open.tcl

read_db $build/droute.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $build/reports/eco_route_$corner.spef
}
