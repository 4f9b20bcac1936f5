# Top-level session: the common kit views, the slice abstract and wire values

source $::env(FLOW)/common/setup.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
