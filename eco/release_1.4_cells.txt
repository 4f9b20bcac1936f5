# Release 1.4's ECO list of cells, kept for rebuilding that release: at its
# commit (e2a07ad) this file is flow/top/eco_cells.txt, which the ECO stage
# (flow/top/eco.tcl) reads. Later layouts number their cells anew, so these
# names do not name the same cells there. The build does not read this copy.
#
# This layout (run top-30): the kit deck's rule V0.M1.AUX.3 alone over the
# whole GDS finds two sites (run rule-scan-8), each inside one of these
# cells, where the router's M1 over a V0 is not as wide as the V0.
_082446_
_094449_
