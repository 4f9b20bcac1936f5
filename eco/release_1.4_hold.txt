# Release 1.4's ECO list of hold buffers, kept for rebuilding that release:
# at its commit (e2a07ad) this file is flow/top/eco_hold.txt, which the ECO
# stage (flow/top/eco.tcl) reads. Later layouts number their cells anew, so
# the pin names another cell there, if any. The build does not read this copy.
#
# In shift mode test_mode bypasses the core reset's synchronizer, so rst_n
# reaches the bound memory's read enable through the enable's gate, and
# flat timing of this layout (make-signoff-10) found that hold 5.7 ps short
# at the fast corner against the mean clock arrival of every register.
# Pin A is the reset's side of the gate alone; in mode func its path has
# over 330 ps of setup to spare.
_092500_/A BUFx2_ASAP7_75t_L 2
