# Release 1.5's ECO list of cells, kept for rebuilding that release: at its
# commit (1cde070) this file is flow/top/eco_cells.txt, which the ECO stage
# (flow/top/eco.tcl) reads. Later layouts number their cells anew, so these
# names mean nothing to them. It stands outside the build and CI.
#
# Cells that the ECO stage (flow/top/eco.tcl) moves on the routed top, one a
# line, each with its reason. The router's wires of their nets are removed and
# routed again; the netlist does not change.
#
# This layout (run top-32 after eco-11): the kit deck's rule V0.M1.AUX.3
# alone over the whole GDS finds one site (run rule-scan-11), at (223.03,
# 26.60) inside this cell (OR2x2, input A on a 27-pin net), where the
# router's M1 over a V0 is not as wide as the V0.
_083338_
