# MACROS
source $::env(TOP_SCRIPTS)/top_macros.tcl

# PINS
source $::env(TOP_SCRIPTS)/top_pins.tcl
