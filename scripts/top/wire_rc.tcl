source $::env(PLATFORM_DIR)/setRC.tcl

# At the platform's signal figures (32 ohm/um, 0.173 fF/um) the top met setup on its placement
# estimate and missed it by 98 ps once routed. Routed nets in the channels and the strip carry about
# 37 ohm/um once the detailed router's vias are counted, and 0.19 to 0.21 fF/um, two thirds of it
# coupling, so signal wires are estimated at these figures instead.
set_wire_rc -signal -resistance 0.036 -capacitance 0.200
