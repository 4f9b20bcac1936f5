# Tool commands of the flow. Every other make file names only these variables.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Synthesis script, generic over the levels:
#   $(SYNTHESIZE) -top T -files LIST -kit DIR -sdc SDC -out NETLIST -stat REPORT ...
SYNTHESIZE = $(SYNTH) tools/synth.tcl

# One layout stage: $(LAYOUT) LOG SCRIPT
LAYOUT = $(PNR) -no_init -no_splash -exit -log

SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null | head -1)

# Layout settings of the router's own, called by step from the layout scripts
LAYOUT_HOOKS = tools/layout_hooks.tcl
# The top's stages read a second file of their own after it
TOP_LAYOUT_HOOKS = $(LAYOUT_HOOKS) tools/top_hooks.tcl

# Gate-level scan shift with the kit's cell models and no timing. The scan
# check fills in {top} and {files}. Two simulation threads and one build
# thread keep a run within three cores.
SCAN_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 2 --build-threads 1 --top {top} -f {files}

# Unit testbenches in four states; the unit target adds -f LIST and --top
UNIT_SIM = $(SIM) sim --timescale 1ns/1ps

# Throughput bench, one simulation thread a workload; the script adds the
# files, --top and the plusargs
THROUGHPUT_SIM = $(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 1

# Equivalence of the last netlists with the RTL
include tools/equiv.mk
