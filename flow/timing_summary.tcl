# ----------------------------------------------------------------------
# timing_summary.tcl  One line of slack figures, appended to a report
# ----------------------------------------------------------------------

# Setup at SS, hold at FF, times in ps (the Liberty's unit).
proc timing_summary {label file} {
    set handle [open $file a]
    set line [format "%-34s setup WNS %7.1f ps  TNS %9.1f ps at SS, hold WNS %6.1f ps at FF  (%s)" \
        $label [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff] [clock format [clock seconds] -format %T]]
    puts $line
    puts $handle $line
    close $handle
}
