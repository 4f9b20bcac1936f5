Integration notes
=================

``rf_top`` is one range filter, placed as a hard macro behind one
column-scan engine. The chip carries eight copies, each with its own
clocks, resets, register port and scan chains, and the copies share
nothing. A copy is 511.488 by 300.780 um, holds four hardened
``rf_slice`` partitions and 11 SRAMs of its own, routes signals on M1 to
M7 and brings its supply pins out on M9. The block is not signed off
(see the README), so these files come from the routed layouts of the
release 1.6 build, which are those of runs slice-7 and top-33, the top's
after its ECO stage (eco-13).

Hand-off files
--------------

``make handoff`` builds every file from the routed databases of the last
``make`` into ``build/handoff``. Each level has its own folder with the
same set, and ``manifest.json`` lists every file with its source, the
session log that wrote it, the commit and its sha256. The figures below
come from run handoff-9 (``runs/handoff.rst``) and from the build it was
made from, unless another run is named. The clock arrivals of the view
sessions and the insertion arcs quoted below were read in run handoff-4
on the release 1.1 layout and were not read again for releases 1.2 to
1.6.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is made
   * - ``rf_top.gds``
     - merged layout, the four slices' layouts inside
     - the routed DEF merged with the kit's cell layouts and the slice's GDS. The SRAMs stay empty cells, since the kit has no layout for them
   * - ``rf_top.lef``
     - abstract: size, pins, obstructions
     - written from the routed database, every occupied layer obstructed
   * - ``rf_top_slow.lib``, ``_typical``, ``_fast``
     - timing model at SS, TT and FF
     - written in a session with that corner alone, with the slices' views of the same corner and the top's own SPEF, from the functional SDC without its driving cell
   * - ``rf_top.v``
     - final netlist, slices as instances of ``rf_slice``
     - written from the routed database
   * - ``rf_top_slow.spef``, ``_typical``, ``_fast``
     - parasitics of the top's own nets
     - extracted in the session of each Liberty view
   * - ``rf_top_func.sdc``, ``rf_top_shift.sdc``
     - constraints of each mode at the ports and clocks
     - the full SDC as the timer reads it on the routed top, without the commands that name cells inside
   * - ``route.odb``, ``route.def``
     - routed database
     - the files that sign-off reads: at the top, the routed layout after its ECO stage (``runs/eco.rst``)
   * - ``kit/manifest.json``
     - the kit copy's files and digests
     - the technology set-up, which leaves out every view of ``fakeram_256x128``
   * - ``check_withdrawn.txt``, ``gds_check.txt``
     - results of the hand-off's checks
     - no ``fakeram_256x128`` in either final netlist or routed DEF, and four copies of ``rf_slice`` with shapes in the top's GDS

``make handoff-compare`` held the top's LEF to its routed DEF, its
Liberty's port timing to the routed timing (within 2.4 ps at every
corner) and each SDC for the chip to the full SDC. Every Liberty file
carries a header comment that its SRAM arcs are estimates.

Outline and pins
----------------

The outline is the routed DEF's die, 511.488 by 300.780 um with its
origin at the south-west corner. The LEF obstructs M1 to M9 over the
whole block, so the chip routes nothing across it and joins it only at
its pins.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - ``in_data[255:0]``, ``out_data[127:0]``
     - south
     - M5
     - x from 4.0 to 507.5 um, in the order below
   * - ``in_valid``, ``in_ready``, ``out_valid``, ``out_ready``
     - south
     - M5
     - x from 253.8 to 257.7 um, between groups 7 and 8
   * - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, register port, ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - west
     - M4
     - y from 2.2 to 59.9 um, each beside its registers, as placed by the flow
   * - ``VDD``, ``VSS``
     - full height
     - M9
     - 47 straps a rail (see Power)

The scan engine's port order was not supplied as a drawing, so one is
assumed and the filter's pin order is derived from it. From west to east
the engine's edge presents sixteen groups. Group ``k`` holds two bytes of
the engine's output, which are the filter's ``in_data`` bytes ``2k`` and
``2k+1``, and one byte of its input, which is the filter's ``out_data``
byte ``k``, bit 0 westmost in each byte. The four handshake pins stand
between groups 7 and 8. The filter's south edge mirrors that order pin for
pin, so the engine's wires run straight down to it. The Pin order document lists every pin with its
position and is written by the pin-order script from this rule. If the
engine's real order differs, only that script's rule changes, and the top
is laid out again. Each bus spans the whole width of the die, which is
why the ingress buffer for bytes ``8q`` to ``8q+7`` sits in quarter ``q``
of the spine and the egress packing at its centre.

Clocks and port timing
----------------------

``clk`` runs at up to 1.45 GHz (689.6 ps) and ``reg_clk`` at up to
200 MHz, with no phase relation between them. Their frequencies must
meet the clock rule of the Specification, Clocks and resets. Both enter
on the west edge.
The port budgets of the constraints count from the mean clock arrival at
the block's registers, not from the clock pin, so the chip's tree must
clock the scan engine's port registers at about that arrival. The Liberty
views carry the block's insertion as clock-tree arcs (at the slow corner
396.6 to 481.3 ps for a rising ``clk`` at no input slew), which the chip's
tree builder can balance against. Read alone with an ideal clock at the
pin, the SDC for the chip shows the outputs 282 to 344 ps short at the
slow corner (``compare/timing.txt`` of run handoff-4). That is the
insertion, not a fault of the block.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mean register arrival, slow / typical / fast (ps)
   * - ``clk``
     - 689.6 ps
     - 443.2 / 334.7 / 273.5
   * - ``reg_clk``
     - 5 ns
     - 96.8 / 72.7 / 59.1

These arrivals are from the view sessions, without a driver on the clock
pin. With the ``BUFx4_ASAP7_75t_L`` driver of the constraints they are
451.0 ps and 113.8 ps at the slow corner.

The 128 port registers along the south edge are clocked close together,
and their mean lies about 7 to 15 ps after the mean of every ``clk``
register. The figures below are from the ECO stage's clock report of the
release 1.6 build (run top-33 after eco-13), with the driver of the
constraints.

.. list-table::
   :header-rows: 1

   * - corner
     - port registers' mean (ps)
     - largest distance from that mean (ps)
     - mean of every ``clk`` register (ps)
   * - slow
     - 488.1
     - 6.4
     - 473.1
   * - typical
     - 364.8
     - 5.5
     - 355.0
   * - fast
     - 294.9
     - 5.4
     - 288.2

The egress and ``in_ready`` registers are clocked one buffer late for
``out_ready``'s fan-out. Sign-off's port skew check found at most 19.5 ps
in mode ``func`` against its limit of 34.5 ps, 5% of the period (run
make-signoff-13).

The constraints give each port this much of the period outside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block (ps)
   * - ``in_data``, ``in_valid``
     - ``clk``
     - 275 input
   * - ``in_ready``
     - ``clk``
     - 310 output
   * - ``out_data``, ``out_valid``
     - ``clk``
     - 310 output
   * - ``out_ready``
     - ``clk``
     - 310 input
   * - register port
     - ``reg_clk``
     - 2,500 each way
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous, bounded to one period of their own clock

Every input is assumed driven by ``BUFx4_ASAP7_75t_L`` and every output
loaded with 10 fF. The ready of each stream takes the stricter of its two
budgets.

Resets
------

Each reset is asynchronous at its pin and is taken into its domain by a
four-flop synchronizer, so it may be asserted and released at any time,
alone or with the other. It must stay low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - the longest of 16 ``clk`` cycles, 2 ``reg_clk`` cycles, and 3
       ``reg_clk`` cycles less 15 ``clk`` cycles
     - every core register, the pass and the results in flight
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the register-port registers and a commit in progress

From the fourth edge after ``rst_n`` falls (the third after the edge that
samples it low), ``in_ready`` and ``out_valid`` are 0, and after it rises
they stay 0 for at least 4 ``clk`` cycles.
``reg_rst_n`` does the same for ``csr_ack``. Neither reset clears the
bound memory. The Interface document, Resets, gives what each does alone.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - use
   * - ``csr_req``
     - in
     - raised with the access, held until ``csr_ack`` is 1, then lowered
   * - ``csr_we``, ``csr_addr[8:0]``, ``csr_wdata[63:0]``
     - in
     - held steady while ``csr_req`` is 1
   * - ``csr_ack``
     - out
     - rises within 8 ``reg_clk`` cycles of ``csr_req``, falls after ``csr_req`` falls
   * - ``csr_err``, ``csr_rdata[63:0]``
     - out
     - valid while ``csr_ack`` is 1. An access with ``csr_err`` set changed nothing

For example, a host writes bound word 0 by raising ``csr_req`` with
``csr_we`` = 1, ``csr_addr`` = 0x000 and the data, waits for ``csr_ack``,
reads ``csr_err`` = 0, and lowers ``csr_req``. The next access may start
once ``csr_ack`` has fallen. Writes to the bound memory and configuration
are refused while a pass is active or the core is in reset. The address
map is in the Interface document, Register port.

Page order
----------

The host sends each column chunk's code table ahead of its data pages.
To hide the rebuild, the table of chunk ``c + 1`` should be sent while
chunk ``c`` is still being sent, at any point after its first data page.
With the table sent after all of chunk ``c``'s data, the lanes idle at
each chunk boundary for about the rebuild's length. The last page of a
pass carries the pass end flag and is sent whole, and the host waits for
``status.pass active`` to fall before writing the next query's bounds.
The pass stays active until that page's last beat has been taken, even
when its results have all left. The next pass's first page may be offered
at once: it waits at its header beat until the next commit (Interface
document, Passes).

Throughput
----------

At an average of exactly 16 bits a row a data page holds 2,000 rows after
its 3-beat header, so the 256-bit port carries 15.6 rows a beat, below
the required 16 rows a cycle. The filter takes a beat in every cycle of a
data page, so this is the port's limit and not the filter's, and the
owner of the requirement should know that 16 rows a cycle holds up to an
average of about 15.6 bits a row.

Below that the filter sets the rate, which ``make throughput`` measures
on chunks of 164 full pages (run throughput-2):

.. list-table::
   :header-rows: 1

   * - rows
     - rows a cycle
   * - 12 bits, the first mini-block 0 to 200 bits after the header
     - 15.768 to 15.864
   * - 15.5 to 16 bits on average, 12-bit rows with one mini-block in 4,
       8, 16 or 32 of 26- to 140-bit rows
     - 8.238 to 14.038
   * - 15.5 bits, 12-bit rows with every eighth mini-block at 40 bits
     - 12.928 to 13.704
   * - 12 bits on average, 8-bit rows with every eighth mini-block at 40
       bits (the testbench's uneven run)
     - 13.462

At 12 bits a row a page takes four cycles for each of its mini-blocks,
the short last one too, so the rate is the page's rows over four times
its mini-blocks, and a page of whole mini-blocks runs at 16. A mini-block
too long for its lane's buffer is read in place at about a third of a
word a cycle, and the other lanes wait for it, so the wider and rarer
the long blocks, the lower the rate.

A mini-block that spans more than five beats of a page (above 16 bits a
row) keeps its page in the ingress buffer until its lane has read the
rest of it, so a page that ends on such a block is given back later than
its last beat's arrival, and the next page's header may wait at
``in_ready`` for that. Mixes that average 15.5 to 16 bits a row with such
blocks among them therefore run below the port's own rate. At exactly 16
bits a row no block spans more than five beats and ``in_ready`` never
falls inside a data page.

Scan
----

Every flop is a rising-edge mux-D scan flop (``SDFH*``) except the eight
of the two reset synchronizers. An ``SDFH`` has only an inverted output,
so each flop inverts the shifted bit. In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run
at 10 ns (100 MHz), and ``test_mode`` bypasses both reset synchronizers so
the tester drives ``rst_n`` and ``reg_rst_n`` in step with their clocks.
Clock gates take their test enable from ``scan_en``. No chain mixes
clocks or clock edges, so the chains have no lockup latches.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - path
   * - 0 and 2
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 20,301 each
     - chain ``k`` of each slice in turn (4 x 3,804), then 5,085 top flops
   * - 1 and 3
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 20,302 each
     - chain ``k`` of each slice in turn, then 5,086 top flops
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``
     - 585
     - the register-port flops

The shift constraints give the tester 3,000 ps on each side of a scan
pin. CI shifts a random pattern through every chain of the routed
netlists in the simulator (``scripts/scan_shift.py``). No test patterns
have been generated.

Power
-----

``VDD`` and ``VSS`` are M9 straps over the full height of the block
(1.071 to 299.439 um), 47 a rail, 1.6 um wide every 10.8 um, each VSS
strap 3.2 um west of its VDD strap. The block's IR-drop figures assume that
the chip feeds every strap along its whole length, as the sign-off
command does for block pins. A chip that feeds the block from bumps
should place each rail's bumps on these straps. Sign-off's workload gave
439.4 mW a copy, 79.9 mW in each slice and about 120 mW in the top's
own logic and SRAMs, or about 3.5 W for eight copies (run make-signoff-13).
These figures take the specification's
SRAM power (1.5 mW a 256x64 and 1.0 mW a 128x64, all active) and are
estimates.

The static IR-drop limit is 3% a rail, and the specification shares it as
1% within a slice and 2% at the top. The drops add, so the chip's own drop
to the M9 straps comes on top of the block's, and the chip may use only
what the block's measured drop leaves of the 3%. The slice has 0.31% at
worst (the slice's step of run make-signoff-13). The
slices' M5 supply pins between the top's crossings added at most 0.20% in
release 1.2's grid, an estimate that neither level's analysis makes and
that was not made again for the slices' new height (``runs/ir_grid.rst``).
The project's IR check of the top (the check-ir step of run make-signoff-13)
takes cell power from the top's sign-off power table and puts each
slice's current on its join vias.

.. list-table::
   :header-rows: 1

   * - rail
     - worst at the top's cells
     - place
     - at the slice joins
   * - ``VDD``
     - 1.829%
     - ``clkbuf_leaf_18_clk`` (187.54, 53.73)
     - 0.198%
   * - ``VSS``
     - 1.751%
     - ``_108068_`` (111.43, 8.10)
     - 0.213%

Both rails meet the top's 2%. Taking the top's worst node, the pins'
0.20% of release 1.2 and the slice's 0.31% together, a bound that no one
node reaches, the block uses at most 2.34% of VDD and 2.26% of VSS,
which leaves the chip at least 0.66% and 0.74% of the 3%. Each slice
counts in the check at 81.2 mW, release 1.3's figure, above this
release's 79.9 mW. Sign-off's own IR analysis read 3.69% on VDD and
2.88% on VSS at the slices' pin nodes on the release layout (run
make-signoff-13), and its figure stands open as a fault of its model
(see Open items).

SRAM views
----------

Every SRAM view in the kit is typical only. The constraints derate SRAM
delays by 10% either way, and every timing figure and view arc that passes
through an SRAM, as well as the power and IR-drop figures, is an estimate.

Open items
----------

These stand in ``signoff/pending`` with their figures:

- Sign-off's own IR figure is left open because its solver puts each
  slice's whole current at the middle of the slice's M5 supply pins and
  carries it from there through the top's grid, instead of through the
  top's crossings along the whole pin.
- Throughput is 15.768 rows a cycle against 16 at 12 bits a row, wherever
  the first mini-block starts, and 8.238 at worst with 15.5 to 16 bits a
  row and long mini-blocks among them (see Throughput, run throughput-2).
  Every chunk boundary waits for the slowest lane (82 cycles in the
  testbench's workload run).
- The top's mutant check catches 26 of its 30 drawn mutants and 17 of 20
  of the control logic, which meet its bars; the survivors are listed in
  the README.
- No whole sign-off run of the top has passed: in the release run of
  ``make signoff`` these items stay open, and every other check, drc
  among them, passes.

Every table must be followed by a data page of its chunk before the
pass end; a data page with a header error counts for it as the
Interface document (Passes) gives (README, Open items).
