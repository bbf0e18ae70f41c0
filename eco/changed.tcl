# ----------------------------------------------------------------------
# changed.tcl  Registers whose next state an RTL patch changes
# ----------------------------------------------------------------------

yosys -import

set module  $::env(ECO_MODULE)
set frozen  $::env(ECO_FROZEN)
set patched $::env(ECO_PATCHED)

# The macro wrapper becomes a black box of its own ports, cut out so that
# its read data is a free input to both sides. Only ports and register
# outputs keep their names, and equiv_make pairs exactly those.
set handle [open $frozen/voq_ram.sv]
regexp {module voq_ram\s*\([^;]*\);} [read $handle] header
close $handle
set stub $::env(ECO_STATUS).stub.sv
set handle [open $stub w]
puts $handle "(* blackbox *)\n$header\nendmodule"
close $handle

proc read_side {dir name} {
    global module stub
    yosys read_slang --top $module $dir/$module.sv $stub
    yosys hierarchy -top $module
    yosys proc
    yosys memory
    yosys expose -evert t:voq_ram
    yosys opt_clean
    yosys select -set keep t:*dff* %co:+\[Q\] w:* %i i:* %u o:* %u
    yosys rename -hide w:* @keep %d
    yosys opt_clean -purge
    yosys rename $module $name
    yosys design -stash $name
}

read_side $frozen gold
read_side $patched gate
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# Induction keeps the largest set of registers that stay equal; the rest
# are the changed registers.
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys tee -o $::env(ECO_STATUS) equiv_status
