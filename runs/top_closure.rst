Top level, routed timing and outline
====================================

The CI run at ``PREDICATES`` 13 (run top-4) routed the top with no router
marker but missed setup by 61.1 ps at the slow corner and fast-corner hold
by 2.3 ps. Every failing setup path started at ``in_valid``::

    Startpoint: in_valid (input port clocked by clk)
    Endpoint: u_ingress.beat_data[124]$_DFFE_PP_
       431.5  clock network delay (propagated)
       275.0  input external delay
       ...    AND2x4 (16 loads), 2 buffers, AO32, 8 hold buffers
      -61.1   slack (VIOLATED)

``in_valid`` was the enable of all 256 ingress data registers, so its path
crossed a fan-out tree and then the hold buffers that the data inputs
needed. Those buffers sat behind the enable multiplexer, where they delayed
``in_valid`` as much as ``in_data``. The same pin also reached ``in_ready``
through the beat counter's increment and compare. The port budget counts
from the registers' mean clock arrival, so with 5% OCV on about 410 ps of
latency the launch reference stands 53 ps later than the capture clock of
the port registers, which leaves about 310 ps for these paths.

Fixes in the next run (top-5):

- The ingress data register loads whenever ``in_ready`` is high, so its
  enable comes from a register and ``in_valid`` no longer fans out. A beat
  that was not taken is never read, because every reader waits for
  ``beat_valid``, and a held table header stays because ``in_ready`` is
  low while it is held.
- ``in_ready`` is computed for both outcomes of the cycle from registered
  state and the header bits, and ``in_valid`` only selects between them.
- One slice reset register a slice, in place of one register driving all
  four slices across the die, which missed by 8.1 ps at the clock tree.
- The ``reg_clk`` scan chain's ports count from ``reg_clk`` in functional
  mode. ``scan_in[4]`` had been timed against ``clk`` into a ``reg_clk``
  register and missed by 72.7 ps on the crossing's one-period bound.

The die was still 1.50:1. The slice's outline had been derived for a 45 um
spine, while the top's 11,300 um2 of cells at the spine's 42% density and
its eleven macros take about 40,000 um2, an 80 um spine at that width.
The slice outline now takes the spine's area and solves the slice width
and the top's width together (runs slice-4 and top-6): the slice is 120.5 x
218.7 um at 63.0%, and the die 511.5 x 299.4 um, 1.71:1.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - setup WNS (ps)
     - fast hold (ps)
     - markers
   * - top-4 (before)
     - 480.4 x 320.5
     - -61.1
     - -2.3
     - 0
   * - top-5 (ingress, reset, scan ports)
     - 480.4 x 320.2
     - +16.1
     - +3.7
     - 0
   * - top-6 (outline)
     - 511.5 x 299.4
     - +0.6
     - +0.6
     - 0

The figures are the flow's own, on the slice's timing views. Flat timing
and the whole sign-off run are recorded separately. The thinner spine left
global-route overflow of 6 before repair and 4 after, which detailed routing
cleared, so the top has little routing margin left.

Flat timing and the slice's views
---------------------------------

The first flat run (run flat-1: the routed top of run top-7 with every slice
copy's routed netlist and parasitics) missed setup by 148.0 ps at the slow
corner, where the top alone read +1.4 ps. All of the worst paths left a
slice, for example::

    u_slice0/u_combiner.up_result[8] -> u_merge.result[4][3]   -148.0 ps
    u_slice3/sts_block_overrun       -> u_csr.u_core.overrun_in -126.8 ps

Timing the slice alone gave 455 ps from its clock pin to ``up_result[5]``
(260 ps of its own clock tree, then the register and the output buffer),
while the slow view's arc gave 240 ps. The model writer takes the clock
tree out of every clock-to-output arc and states it once as the clock
pin's clock-tree path, which the top's timer does not add back. The setup
and hold arcs of the inputs do hold the tree (``dn_valid`` has a hold
constraint of +118 ps and a setup constraint of -74 ps).

Two changes followed (run top-8):

- ``flow/slice/view_clock_tree.py`` adds the clock-tree path back into each
  clock-to-output arc, at the same clock slew: the max path in the slow and
  typical views (183 to 215 ps), the min path in the fast view (81 to 95
  ps), which the top uses for hold.
- The slice results and status cross up to 450 um of spine to the merge
  unit and the register block, and now take one register stage at the
  top. Results have no back-pressure, since dispatch reserves their room,
  so only their latency grows by one cycle. The workload figure moved from
  15.867 to 15.835 rows a cycle, since the bench's window counts that cycle
  at each chunk.

.. list-table::
   :header-rows: 1

   * - run
     - top alone, setup / fast hold (ps)
     - flat, slow setup (ps)
     - flat, slow / fast hold (ps)
   * - top-7 (views without the slice's tree)
     - +1.4 / +7.7
     - -148.0
     - -50.3 / -47.2
   * - top-8 (views with it, slice output registers)
     - -23.9 / +8.2
     - -35.1
     - -29.3 / -36.8

With honest views the top's own paths show: the worst are in the spine
(``u_ingress.beat_index`` to ``u_page_parser.check_bad`` at -23.9 ps, the
merge reader's lane selection at -18.2 ps), and slice status into its new
registers at -17.7 ps. The flat hold misses into the slices remain: the
views' hold constraints are the worst over all of an input's paths, but
the flat run finds scan-in and dispatch-word paths 30 to 37 ps shorter than
the top allowed for.

Slice views with their wires (runs slice-6, top-10, top-11, flat-3)
--------------------------------------------------------------------

A flat run on top-9 gave the slice's fast-corner clock tree as 171 ps from
its pin to a register that the fast view put at 106 ps at most. The view
session extracted the routed slice into the database but never read the
parasitics back into the timer, so every arc of the three views was timed
on pin loads alone: a BUFx12f of the slice's tree drove 8.1 fF with no wire
delay in the view session and 17.0 fF with 19 ps of wire in the flat run.
``flow/slice/views.tcl`` now reads back the SPEF that it writes.

With the wires in, the model's clock-to-output arcs hold the slice's whole
clock tree. ``view_clock_tree.py``, which had added the tree to those arcs
on the earlier finding that the model left it out, then counted it twice:
in top-10 the slow view gave ``u_slice2/sts_rebuild_done`` 640 ps from the
clock pin, where the flat run found 373 ps. The script is removed, and the
earlier finding is withdrawn: the arcs were short because their wires were
missing, not because the tree was left out.

Other changes in these runs:

- The top's sessions load the typical corner too, so that hold repair
  covers it (sign-off had found hold at -10.6 ps there on top-9).
- The nets between the top's ports and their buffers are kept from repair,
  which had split nine ``in_data`` nets and left a gate on each pin.
- The clock tree's leaf clusters are bounded to 25 um and 70 ps of slew at
  the slow corner, against leaves of 30 by 60 um and 85 ps at the typical
  corner in top-9.
- The power grid is denser (``doc/specification.rst``, Floorplan), from a
  study of sign-off's own IR script on top-9's layout: 6.71% and 6.06% there,
  1.25% and 1.31% with the new grid on the same placement.
- The slice's outputs get 300 ps outside it rather than 230 ps, since some
  go to the spine's centre.
- Functional mode no longer times setup on the scan hops through the
  slices, which no mission path uses (``constraints/rf_top_func.sdc``).

.. list-table::
   :header-rows: 1

   * - run
     - top alone, setup / fast hold (ps)
     - flat, slow setup (ps)
     - flat, fast hold (ps)
   * - top-9, flat-2 (views without wires)
     - -18.7 / +8.1
     - -35.9
     - -54.0
   * - top-10 (views with wires, tree counted twice)
     - -16.6 / +3.8
     - -6.3
     - -10.6 (out of the slices)
   * - top-11, flat-3 (views with wires)
     - -13.9 / +5.5
     - -20.1
     - +4.5

Top-alone and flat timing now agree within 7 ps on the worst path. Both
miss on ``out_ready`` into the egress output registers (-13.9 ps alone,
-16.1 ps flat): the input has its 310 ps budget from the registers' mean
late arrival and the registers' early arrival against it, and then fans
out over the whole south edge. The flat run also misses by 13.9 ps from
``u_dispatch.cbo_ready[0]`` into slice 0's rebuild context. The routed top
has no router marker, and every hold path is met at all three corners.

Clock tree at the top (runs top-12 to top-15, signoff-top-3)
------------------------------------------------------------

Run signoff-top-2 failed clock-pin slew on 26 pins at up to 125.9 ps. All
26 sat on the leaves to which the tree step had tied an SRAM clock pin:
``clknet_leaf_506_clk``, a BUFx4, drove both clock pins of a reorder-buffer
register file (25 fF each) and three flops, 55 fF in all. Each SRAM clock
pin now gets a BUFx12f of its own, fed from the same net as that leaf's
buffer and placed on it, so it keeps the leaf's latency without loading it
(run top-12, routed -11.8 ps).

The two setup misses had different causes:

- ``out_ready`` into the egress registers. The budget counts from the late
  arrival at the register nearest the tree's mean, 482 ps at the slow
  corner in sign-off, and ``out_data[1]``'s early arrival was 413 ps, so
  after the 310 ps budget, the uncertainty and the setup time 268 ps were
  left for the fan-out to all 130 registers along the south edge, which
  took 299 ps to that register.
  The egress and ``in_ready`` registers are now clocked one buffer after
  their leaf. A BUFx4 of the L flavour (top-13) moved them 31 ps and broke
  the 34.5 ps port skew limit (38 ps), a BUFx4 of the SL flavour (top-14)
  moved them 27 ps (33.9 ps, too close), and a BUFx6f of the SL flavour
  (top-15) moves them 18 ps.
- ``u_dispatch.cbo_ready[0]`` into slice 0. The register sits at the
  spine's centre, 190 um from slice 0's pin, and the slice's own path from
  that pin runs 305 ps through its rebuild logic. The four ready registers
  are now clocked from the net above their leaf, one leaf buffer earlier;
  their inputs come from the dispatch logic beside them.

The top's repairs also take the top hook file now (``tools/``), with the
slice's pricing of a picosecond and wider wires for long late nets at
global route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - routed setup / fast hold (ps)
     - port registers against the mean, slow (ps)
   * - top-11
     - 
     - -13.9 / +5.5
     - -10.3 to +11.0
   * - top-12
     - SRAM clock buffers
     - -11.8 / +5.7
     - -7.8 to +7.9
   * - top-13
     - and egress registers one BUFx4 (L) later, top hooks
     - +0.1 / +5.9
     - +1.8 to +38.4
   * - top-14
     - and the later buffer SL, slice readies earlier
     - +0.4 / +5.5
     - +16.7 to +33.9
   * - top-15
     - and the later buffer a BUFx6f (SL)
     - +2.2 / +5.7
     - +10.1 to +24.9

On top-14, sign-off's own extraction still found setup at -5.3 ps on
``in_data[158]``, whose path carried four hold buffers. On top-15 sign-off
found every setup and hold check met at every corner (run signoff-top-3),
and flat timing found +2.2 ps setup and +4.5 ps fast hold (run flat-4).

The header check on the release 1.2 grid
----------------------------------------

The grid of release 1.2 (``runs/ir_grid.rst``) moved some spine macros and
shortened the rows beside them, so the spine was placed again. With all
three added M6 straps (run top-22) one endpoint missed setup after routing::

    Startpoint: u_ingress.beat_data[0]$_DFFE_PP_
    Endpoint: u_page_parser.check_bad$_DFFE_PP_
                          486.8  486.8   clock network delay (propagated)
                          426.1 1115.7   clock network delay (propagated)
                                 -9.6   slack (VIOLATED)

The path runs through about 20 gates from the ingress port register of
``in_data[0]`` to the header-check flag, and the tree clocked the flag 61 ps
before the port register. The same path had stood at -10.9 ps after the
clock tree of top-19 and was repaired then, so it is the tree's skew and
not the grid that sets it. A second round of routed repair in the ECO
stage (run eco-2) reached only -8.9 ps and was not kept. The flag's
register now gets its own clock buffer like the egress registers
(``TOP_LATE_REGISTERS``), which clocks it about 20 ps later. Its outputs go
only to the parser's error and page flags beside it. With that (run top-23)
the worst routed setup is +0.6 ps, again into ``check_bad``, now from
``u_ingress.beat_index[1]``, and fast-corner hold +8.3 ps.

Flat timing of top-23 (run flat-8) then missed setup by 4.6 ps on three
port paths, although the routed top had them at +1.9 ps and more::

    FAIL  flat-rf_top-func-slow-setup: -4.6 ps worst, 3 endpoints below 0, -11.0 ps total
    in_data[206] -> u_ingress.beat_data[206]    -4.6
    out_ready    -> u_egress.u_port.out_data[53] -4.5
    in_data[232] -> u_ingress.beat_data[232]    -1.9

The port budgets count from the mean clock arrival at the registers. In
the flat session that mean takes in every register of the slices too and
stands at 489.5 ps, against 483.0 ps for the top's own registers in the
routed report, so every input path loses 6.5 ps there. The routed repair of
the top now aims for 10 ps of setup (``tools/top_hooks.tcl``). With it (run
top-24) the port paths end at +8.2 ps and more, the worst routed path is
again ``check_bad`` at +0.6 ps, and flat timing passes at +0.6 ps setup and
+4.5 ps fast hold (run flat-9).

Release 1.3: the larger dispatch unit
-------------------------------------

Parking and the deferred reader (``runs/throughput.rst``) took the top's
synthesized netlist from 58,711 to 65,271 cells and its spine cells from
11,407 to 12,382 um2. At the old spine density of 0.42 the outline script
made the spine 5.4 um taller. That layout (run top-25, on the RTL before
the last two dispatch fixes, which changed few cells) routed at +5.0 ps setup and +8.0 ps fast hold, but
its die of 511.488 x 305.910 um (156,470 um2) is over the specification's
154,000 um2. The spine density is now 0.455 (``flow/top.mk``), which gives
511.488 x 300.780 um (153,844 um2), 0.27 um taller than release 1.2.

With the denser spine one path missed setup after routing (run top-26),
and flat timing of the same layout missed it by the same amount
(make-signoff-6)::

    Startpoint: u_bound_server.ready_last[2]$_DFF_P_
    Endpoint: u_bound_server.u_memory.u_macro
                          525.7  525.7   clock network delay (propagated)
                          445.6 1135.2   clock network delay (propagated)
                                 -0.2   slack (VIOLATED)

It runs from the bound server's request logic to the read address of the
bound memory, through three large buffers of wire, and the memory was
clocked 80 ps before the launching register. The next path had 10.1 ps.
The memory's read data had 334 ps of setup to spare, and its address 72 ps
of hold. The memory's read clock buffer is now fed from its leaf net
instead of the leaf driver's input (``TOP_LATE_SRAM_PINS``), one leaf
buffer later. With it (run top-27) the routed setup is +8.6 ps and the
fast-corner hold +6.9 ps, with no router marker.

.. list-table::
   :header-rows: 1

   * - run
     - spine density
     - die (um)
     - routed setup (ps)
     - fast hold (ps)
   * - top-24 (release 1.2)
     - 0.42
     - 511.488 x 300.510
     - +0.6
     - +8.3
   * - top-25
     - 0.42
     - 511.488 x 305.910
     - +5.0
     - +8.0
   * - top-26
     - 0.455
     - 511.488 x 300.780
     - -0.2
     - +1.6
   * - top-27
     - 0.455, bound memory clocked later
     - 511.488 x 300.780
     - +8.6
     - +6.9

The ``test_mode`` port's net is no longer kept from repair
(``flow/top/place.tcl``), since ``buffer_ports`` leaves an input under case
analysis without a buffer.
