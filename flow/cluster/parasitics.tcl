source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and above,
# so clock nets take M5's resistance instead.
set_wire_rc -clock -layer M5
