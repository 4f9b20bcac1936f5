# Wire estimates for placement
source $::env(KIT)/rc/setRC.tcl

# The platform's clock figure is for M3 wires, but the top's trunks run on M5 and above.
set_wire_rc -clock -layer M5
