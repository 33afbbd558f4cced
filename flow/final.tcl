# ==============================================================================
# final.tcl : fill, final database, netlist and parasitics
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $results/5_4_eco.odb
read_tree_constraints
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_tree_constraints
report_stage final
report_power -scene slow
