Mutant check baseline
=====================

The sign-off command's mutant check reads the RTL flat and runs the
testbench on it in Verilator before any mutant is drawn. That baseline
fails::

    error run: with no mutant on, run test=workload of rf_top_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL workload: egress beat 0
    of the pass: got 18000000000000000000000000000000

Every result of the flat copy is 0. The same flat netlist, compiled with
the same files, passes the workload run in the four-state simulator, and
the RTL passes every run in Verilator. Probes bound into the flat copy show
that the slices' configuration registers stay 0, so no predicate is
enabled, and that the bound server never reads its memory.

The first guess was the clock-gated registers (bound sets, dispatch queue
entries, restart offsets). Keeping those modules out of the flat reading
(simulated as written) did not change the result, so the cause is not
there, and the keep entries were removed. The cause was not found. The
check stays open in the pending list with a reason starting 'tool:', since
the same flat netlist passes in the other simulator.
