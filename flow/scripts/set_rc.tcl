source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wire at the average of all layers. Clock nets run on M5 and above, so they are
# estimated at M5's resistance, a third of the average.
set_wire_rc -clock -layer M5
