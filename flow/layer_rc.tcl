# ----------------------------------------------------------------------
# layer_rc.tcl  Signal wire RC scaled to the extracted design
# ----------------------------------------------------------------------

# The platform's layer capacitance is correlated on small designs. On run
# r12's worst path, extraction gave 37 to 46% more wire capacitance on the
# long M6 and M7 nets than the global-route estimate from these values, so
# the stages after global routing time and repair with the capacitance
# scaled by 1.4. Resistance and the clock wires keep the platform's values.
source $set_rc_tcl

set cap_scale 1.4
foreach {layer ohms farads} {
    M2 4.62311E-02 1.84542E-01
    M3 3.63251E-02 1.53955E-01
    M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01
    M6 1.18619E-02 1.76146E-01
    M7 1.25311E-02 1.47030E-01
} {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $cap_scale}]
}
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.73323E-01 * $cap_scale}]
