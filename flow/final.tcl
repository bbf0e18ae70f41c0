# ----------------------------------------------------------------------
# final.tcl  Final database, DEF, netlist and layout picture
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/platform.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

read_db $results_dir/5_regswap.odb
set block [ord::get_db_block]

# The DEF is written beside the database, before any extraction could drop
# the router's patches.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_design_area
set dbu [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set handle [open $reports_dir/final_outline.txt w]
puts $handle [format "%-6s %9.3f x %9.3f um  %10.1f um2" die \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts $handle [format "%-6s %9.3f x %9.3f um  %10.1f um2" core \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
close $handle

# Routed layout picture, supplies left out so the signal layers show
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports_dir/final.png
