Hand-off views (run handoff-1)
==============================

``make handoff`` ran at commit d2857f1 on the layouts built at commit
1c39cca, whose routed summaries equal those of runs slice-6 (+11.4 ps,
73,952 cells) and top-15 (+2.2 ps setup, +5.7 ps fast hold, 93,884
cells). It wrote 27 files into ``build/handoff`` with their manifest. The
withdrawn-macro check passed on both final netlists and both routed DEFs,
the kit copy's manifest lists ``fakeram_256x64`` and
``fakeregfile_128x64`` and nothing of ``fakeram_256x128``, and the top's
GDS holds ``rf_slice`` four times with 20,970,095 shapes on 35 layers.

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
     - 511.488 x 300.780
     - 511.488 x 300.780
   * - pins
     - 547
     - 547, none differing in shape, layer or direction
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
     - 687.2
     - 687.9
     - +0.7
   * - slow
     - ``in_ready``
     - clock to output
     - 663.3
     - 663.9
     - +0.6
   * - slow
     - ``csr_ack``
     - clock to output
     - 271.3
     - 272.2
     - +0.9
   * - slow
     - ``in_data[0]``
     - setup slack
     - 542.6
     - 541.3
     - -1.3
   * - slow
     - ``out_ready``
     - setup slack
     - 487.0
     - 486.9
     - -0.1
   * - slow
     - ``csr_wdata[0]``
     - setup slack
     - 2,025.0
     - 2,025.2
     - +0.2
   * - fast
     - ``out_data[0]``
     - clock to output
     - 397.5
     - 397.8
     - +0.3
   * - fast
     - ``in_data[0]``
     - hold slack
     - -215.4
     - -213.5
     - +1.9

The largest difference over the 72 figures is 1.9 ps, at ``in_data[0]``,
against the check's 5 ps. The slacks are negative or large because the
chip's SDC counts its port delays from the clock edge at the pin. In the
full SDC they count from the registers' mean arrival (440.8 ps at the slow
corner), which the chip reproduces only when its tree balances ``clk``
against the Liberty's clock-tree arcs. Every figure rests on the
typical-only SRAM views and is an estimate.

SDC for the chip against the full SDC
-------------------------------------

Each mode's SDC was written out by the timer on the routed level, reduced
to ports and clocks, read back on the same level and written again. The
clocks, uncertainties, case analysis, loads, drivers, port delays,
crossing and reset bounds and global derates of the two are the same
commands (top ``func``: 2 clocks, 676 input and 402 output delays, 4
maximum delays, 3 false paths). Left out are the commands that name cells
inside the block: the SRAM derates (4 at the top, 2 in the slice), the
false setup path through the slices' scan pins in ``func`` and the hold
exception to the reset synchronizers' first stages in ``shift``.

Checks seen failing
-------------------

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

The scratch folder first took the build's small files as copies, and the
content stamps name the build folder, so make rebuilt both levels there
from synthesis. That rebuild gave the same summaries (slice +11.4 ps and
73,952 cells, top +2.2 ps and 93,884 cells).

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
