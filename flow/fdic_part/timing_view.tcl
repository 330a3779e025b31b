# ----------------------------------------------------------------------------
# timing_view.tcl
# Partition timing view for one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# The SDC leaves the input drivers out while this is set, because a view
# would otherwise count the driver's delay into every arc at the top. With
# the tree built, the clock arcs carry the partition's insertion delay.
set ::writing_views     1
set ::clock_tree_built  1
set corner $::env(CORNER)

read_libraries $corner
read_db $results_dir/7_route.odb
read_checked_sdc $::env(SDC_FILE)
source $rc_script
extract_parasitics -ext_model_file $rcx_rules -for_timing

set views_dir $results_dir/views
file mkdir $views_dir
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $views_dir/${design_name}_$corner.lib
puts "Timing view: $views_dir/${design_name}_$corner.lib"
