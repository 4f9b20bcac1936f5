Hand-off views (run handoff-4)
==============================

The release 1.1 build is a clean clone of commit b9b2435, built by ``make
-j2 signoff`` (run make-signoff-4). ``make handoff HANDOFF_RUN=handoff-4``
and ``make handoff-compare`` then ran in the same clone. The manifest gives
commit b9b2435, run handoff-4 and 27 files.

The layouts are those of runs slice-6 and top-19, the top's after its ECO
stage (``runs/eco.rst``), which moved two cells and left the routed timing
as it was.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - cells
     - routed setup
     - routed hold (FF)
   * - ``rf_slice``
     - 120.528 x 219.240
     - 73,952 (11,599.3 um2)
     - +11.4 ps
     - +4.5 ps
   * - ``rf_top``
     - 511.488 x 300.510
     - 96,932 (15,515.5 um2)
     - +4.4 ps
     - +4.1 ps

The top's ECO summary counts 0 router markers. The flat timing of this
build (run flat-7) gave +4.4 ps setup and +2.8 ps hold (FF) and passed in
both modes, and sign-off's own timing of the same layout gave +10.9 ps
setup and +2.6 ps hold (make-signoff-4).

Against handoff-2, the views of release 1.0, the top's LEF and the SDCs
for the chip are the same files, and the top's Liberty views differ in
44, 22 and 24 lines of table values (slow, typical, fast). The comparisons below gave the same figures as in
handoff-2, line for line.

The withdrawn-macro check passed on both final netlists and both routed
DEFs, the kit copy's manifest lists ``fakeram_256x64`` and
``fakeregfile_128x64`` and nothing of ``fakeram_256x128``, and the top's
GDS holds ``rf_slice`` four times with 20,966,975 shapes on 33 layers.

No sign-off check reads the top's own LEF and Liberty or the SDC written
for the chip, so ``make handoff-compare`` held each once to what it was
made from. Every comparison passed.

LEF against the routed DEF
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - LEF
     - routed DEF
   * - size (um)
     - 511.488 x 300.510
     - 511.488 x 300.510
   * - pins
     - 547
     - 547, none differing in shape or direction
   * - pin layers
     - M4 157, M5 388, M9 2 (VDD, VSS)
     - the same
   * - layers
     - obstructions on M1 to M9 and the Vt implants
     - signals on M1 to M7, power on M1 to M9

Liberty against routed timing
-----------------------------

Both sessions read the chip's SDC of mode ``func`` at one corner. The
routed one takes the top's netlist with its own SPEF of that corner and
the slices' Liberty views, and the other takes ``rf_top_CORNER.lib`` in a
wrapper. Clock-to-output is the latest arrival at the port from the clock
edge at ``clk`` or ``reg_clk``. Twelve ports were compared at each
corner. Some lines of ``compare/timing.txt`` (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - routed
     - Liberty
     - difference
   * - slow
     - ``out_data[0]``
     - clock to output
     - 646.3
     - 647.2
     - +0.9
   * - slow
     - ``out_valid``
     - clock to output
     - 702.5
     - 703.1
     - +0.6
   * - slow
     - ``in_ready``
     - clock to output
     - 640.4
     - 641.0
     - +0.6
   * - slow
     - ``csr_ack``
     - clock to output
     - 282.5
     - 283.6
     - +1.1
   * - slow
     - ``in_data[0]``
     - setup slack
     - 606.4
     - 606.1
     - -0.3
   * - slow
     - ``out_ready``
     - setup slack
     - 505.1
     - 505.1
     - 0.0
   * - slow
     - ``csr_wdata[0]``
     - setup slack
     - 2,090.1
     - 2,090.3
     - +0.2
   * - slow
     - ``csr_req``
     - hold slack
     - -74.3
     - -75.0
     - -0.7
   * - fast
     - ``out_data[0]``
     - clock to output
     - 376.5
     - 376.7
     - +0.2
   * - fast
     - ``in_data[0]``
     - hold slack
     - -255.5
     - -255.3
     - +0.2

The largest difference over the 72 figures is 1.1 ps, at ``csr_ack`` at
the slow corner, against the check's 5 ps. The slacks are negative or
large because the chip's SDC counts its port delays from the clock edge at
the pin, so the outputs' setup slacks at the slow corner lie between
-281.8 ps (``in_ready``) and -343.9 ps (``out_valid``). In the full SDC
the delays count from the registers' mean arrival (451.0 ps for ``clk``
and 113.8 ps for ``reg_clk`` at the slow corner), which the chip
reproduces only when its tree balances ``clk`` against the Liberty's
clock-tree arcs. Every figure rests on the typical-only SRAM views and is
an estimate.

SDC for the chip against the full SDC
-------------------------------------

Each mode's SDC was written out by the timer on the routed level, reduced
to ports and clocks, read back on the same level and written again. The
clocks, uncertainties, case analysis, loads, drivers, port delays,
crossing and reset bounds and global derates of the two are the same
commands.

.. list-table::
   :header-rows: 1

   * - level and mode
     - clocks
     - input delays
     - output delays
     - maximum delays
     - false paths
     - left out
   * - ``rf_top`` ``func``
     - 2
     - 676
     - 402
     - 4
     - 3
     - 5
   * - ``rf_top`` ``shift``
     - 2
     - 680
     - 402
     - 2
     - 2
     - 5
   * - ``rf_slice`` ``func``
     - 1
     - 1,152
     - 330
     - 0
     - 0
     - 2
   * - ``rf_slice`` ``shift``
     - 1
     - 1,152
     - 330
     - 0
     - 0
     - 2

Left out are the commands that name cells inside the block: the SRAM
derates (4 at the top, 2 in the slice), the false setup path through the
slices' scan pins in ``func`` and the hold exception to the reset
synchronizers' first stages in ``shift``.

Checks seen failing
-------------------

These bad inputs were tried in run handoff-1 and not again in this run.
The hand-off make file and scripts are unchanged between that run's
commit and 7f6b2f5.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the slice's typical SPEF removed, in a scratch build folder
     - ``make handoff`` stops: the SPEF is missing
   * - a ``fakeram_256x128`` instance added to the slice's final netlist there
     - ``make handoff`` stops at the withdrawn-macro check
   * - the fast Liberty's report compared as the slow one
     - timing fails, 289.4 ps apart
   * - the top's LEF against the slice's DEF
     - lef fails on size, pin names and shapes
   * - one output delay of the chip's SDC changed to 300 ps
     - sdc fails on that command

Not compared
------------

The top's Liberty was not compared in mode ``shift``, nor at ports other
than the twelve listed, nor for power, which the model does not carry. The
timer warns that the model leaves out exceptions with ``-through``, so
the false setup path through the slices' scan pins is absent from it,
which can only make the model stricter. The slice's views were not
compared here, since sign-off of the top reads them (levels). Neither GDS
was compared with its DEF beyond the slice count, and no DRC or LVS ran on
the hand-off copies. The GDS, DEF and databases are byte copies of the
files that sign-off reads, as the manifest's sha256 shows.

Release 1.2 (run handoff-5)
---------------------------

Run handoff-5 ran ``make handoff`` and ``make handoff-compare`` on the
release 1.2 build (make-signoff-5, commit 5ebb722, with the sign-off
run's figures written into ``runs/signoff.csv`` of that clone, which the
manifest marks as uncommitted). It wrote the same 27 files; the
withdrawn-macro and GDS checks passed, and every comparison passed, with
the largest difference between the top's Liberty and its routed timing
1.2 ps against 5.0 ps. The figures in the sections above are those of
handoff-4 on the release 1.1 layout and were not read again; the
integration notes give release 1.2's power, IR, port and clock figures.

Earlier runs
------------

Run handoff-1 ran ``make handoff`` at commit d2857f1 on the layouts built
at commit 1c39cca, those of slice-6 and top-15 (511.488 x 300.780 um,
93,884 cells). Its figures are replaced by the ones above.

Release 1.3 (run handoff-6)
---------------------------

Run handoff-6 ran ``make handoff`` and ``make handoff-compare`` on the
development build of release 1.3, whose slice and top GDS equal those of
the release build (make-signoff-7) as ``strmcmp`` reads them. It wrote
the same 27 files, the withdrawn-macro and GDS checks passed, and every
comparison passed, with the largest difference between the top's Liberty
and its routed timing 2.9 ps against 5.0 ps. The die is 511.488 x
300.780 um. The sections above still give handoff-4's figures, and the
integration notes give release 1.3's port and clock figures.

Release 1.4 (run handoff-7)
---------------------------

Run handoff-7 ran ``make handoff`` and ``make handoff-compare`` in the
clone of make-signoff-11, on its layouts (slice-7, and top-30 after
eco-9). It wrote the same 27 files, the withdrawn-macro and GDS checks
passed, and every comparison passed, with the largest difference between
the top's Liberty and its routed timing 1.1 ps against 5.0 ps. The die is
511.488 x 300.780 um, as in release 1.3. The manifest names the commit as
e2a07ad with uncommitted changes, which are the figures that the level
runs' ``--record`` wrote into ``runs/signoff.csv`` of that clone.

Release 1.5 (run handoff-8)
---------------------------

Run handoff-8 ran ``make handoff`` and ``make handoff-compare`` in the
clone of make-signoff-12, on its layouts (slice-7, and top-32 after
eco-12). It wrote the same 27 files, the withdrawn-macro and GDS checks
passed, and every comparison passed, with the largest difference between
the top's Liberty and its routed timing 2.5 ps against 5.0 ps. The die is
511.488 x 300.780 um, as in release 1.4. The manifest names the commit as
1cde070 with uncommitted changes, which are the figures that the level
runs' ``--record`` wrote into ``runs/signoff.csv`` of that clone.

Release 1.6 (run handoff-9)
---------------------------

Run handoff-9 ran ``make handoff`` and ``make handoff-compare`` in the
clone of make-signoff-13, on its layouts (slice-7, and top-33 after
eco-13). It wrote the same 27 files, the withdrawn-macro and GDS checks
passed, and every comparison passed, with the largest difference between
the top's Liberty and its routed timing 2.4 ps against 5.0 ps. The die is
511.488 x 300.780 um, as in release 1.5. The manifest names the commit as
1f02f9d with uncommitted changes, which are the figures that the level
runs' ``--record`` wrote into ``runs/signoff.csv`` of that clone and the
layout picture that ``make doc-picture`` drew there.
