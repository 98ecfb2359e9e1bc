source $::platform/setRC.tcl

# The platform's clock wire value (51 ohm/um) is far above M5's 19. The tree is
# routed on M5 and above, so it is estimated there.
set_wire_rc -clock -layer M5
