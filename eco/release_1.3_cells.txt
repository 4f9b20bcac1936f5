# Release 1.3's ECO list, kept for rebuilding that release: at its commit
# (df386e5) this file is flow/top/eco_cells.txt, which the ECO stage
# (flow/top/eco.tcl) reads. No later layout has these cells, and the build
# does not read this copy.
#
# Release 1.3's layout (run top-27): the kit deck's rule V0.M1.AUX.3 alone
# over the whole GDS finds five sites (run rule-scan-6), three of them in
# sign-off's drc windows (make-signoff-7). Each lies inside one of these
# cells, where the router's M1 over a V0 is not as wide as the V0.
_096172_
_091547_
remap21853
remap15617
_088749_
