source $::env(PLATFORM_DIR)/setRC.tcl

# the platform takes clock wires at 51 ohm/um; the tree is routed on M5 and
# M6, so take M5's values
set_wire_rc -clock -layer M5
