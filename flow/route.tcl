# ----------------------------------------------------------------------
# route.tcl  Detailed routing on M2 to M7, fill
# ----------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
file mkdir $reports_dir

# The global-route stage leaves its guides and the clock nets' rule in
# the database.
source $::env(PLATFORM_DIR)/platform.tcl
read_db $results_dir/5_2_groute.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M6

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# At most 20 passes: run r05 took 35 minutes for the first pass on 8
# threads, and the passes after the first few only work round the markers
# that are left, so a design that routes clean converges well before this.
detailed_route -output_drc $reports_dir/route_drc.rpt \
    -droute_end_iter 20 -verbose 1
write_db $results_dir/5_3_route.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Taps stay where they are, and filler takes every gap left in the rows.
# Each threshold flavour's implant needs a filler of its own.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $results_dir/5_route.odb
