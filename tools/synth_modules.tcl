# The flow's synthesis with every module kept as a group of cells. Logic is
# still optimised across the borders, so the count stays close to the flat one.
set_keep_hierarchy -all -across

source [file join [file dirname [info script]] synth.tcl]

# BY MODULE
report_cell_usage > $out_dir/module_cells.rpt
write_netlist $out_dir/1_synth_modules.v
