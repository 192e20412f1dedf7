# Wire estimates of sic

# Start from the installed flow's values
# Metal1 and the clock wire keep them. The signal layers and vias below were
# fitted to the extraction of the first full pass at the slow corner, where
# these values read Metal5 at half its capacitance and Metal2 and Metal3 at
# several times their resistance (make correlation-fitted writes them).
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Signal layers at the slow corner
set_layer_rc -layer Metal2 -resistance 4.36339E-04 -capacitance 1.57588E-04
set_layer_rc -layer Metal3 -resistance 4.40553E-04 -capacitance 1.89272E-04
set_layer_rc -layer Metal4 -resistance 4.29929E-04 -capacitance 1.54991E-04
set_layer_rc -layer Metal5 -resistance 4.40161E-04 -capacitance 1.81886E-04
set_layer_rc -via Via1 -resistance 2.0090E-02
set_layer_rc -via Via2 -resistance 2.0062E-02
set_layer_rc -via Via3 -resistance 2.0057E-02
set_layer_rc -via Via4 -resistance 2.0085E-02
set_wire_rc -signal -resistance 4.37582E-04 -capacitance 1.75979E-04

# Signal layers at the fast corner
# Extraction scales capacitance by 0.88 there, against 1.12 at slow. A
# session with one corner has no fast corner to set.
if {[sta::find_scene fast] ne "NULL"} {
    foreach {layer capacitance} {Metal2 1.57588E-04 Metal3 1.89272E-04 Metal4 1.54991E-04 Metal5 1.81886E-04} {
        set_layer_rc -corner fast -layer $layer -capacitance [expr {$capacitance * 0.88 / 1.12}]
    }
}
