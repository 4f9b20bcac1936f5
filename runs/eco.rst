ECO on the routed top
=====================

Sign-off of the release 1.0 layout (run make-signoff-2) failed drc at the
top on one marker of rule V0.M1.AUX.3, which asks that a V0 cut be exactly
as wide as the M1 over it, across the M1's length. The marker lay at
(475.78, 68.44) um, inside the top's cell ``_082475_`` (OR2x2_ASAP7_75t_L),
and the router had reported no marker there.

Cause
-----

The cell's output pin has a short horizontal M1 stub, 18 nm high, over a
V0. The output drives two loads (``_094971_`` B and ``_082476_`` C1), and
the router dropped one M1-M2 via on the stub for each, one with its M1
enclosure reaching 18 nm below the stub and one 18 nm above it. Merged, the
M1 then overhangs the V0 on every side, so no M1 edge is flush with it.
Either via alone leaves one edge flush and passes. The router's own rule
set has no such rule, so it sees nothing wrong.

Fix
---

The flow has an ECO stage after routing (``flow/top/eco.tcl``). It reads
the routed database, removes the fillers, moves each cell that
``flow/top/eco_cells.txt`` lists to the nearest free place in its row,
removes its nets' wires, routes them again in an incremental global and
detailed route, and then fills, extracts and writes the same reports as
the route stage. The netlist does not change. The list gives each cell
with its reason.

Run eco-1 applied the stage to the release layout (top-19) by hand, before
it was part of ``make``:

.. list-table::
   :header-rows: 1

   * - figure
     - top-19 (routed)
     - eco-1
   * - cell moved
     -
     - ``_082475_``, 0.702 um west (13 sites)
   * - router markers
     - 0
     - 0
   * - setup, slow corner (ps)
     - +4.4
     - +4.4
   * - hold, fast corner (ps)
     - +4.1
     - +4.1
   * - detailed route
     -
     - 45 s on 8 threads

A KLayout run of the kit deck's V0.M1.AUX.3 rule alone over a 40 um square
around the cell found the marker in top-19's GDS and none in eco-1's.

The sign-off deck runs on 323 of the top's 1,612 windows, so the same rule
was also run alone over the whole of top-19's GDS (run rule-scan-1, 103
minutes on one thread, not part of the flow). It found two markers at the top and none
inside the slices: the one above and a second at (217.30, 25.24) um, in
the OR2x2 ``_062664_``, whose output stub has a via below it and a wire
above it, again with two loads. The first ECO build (make-signoff-3) moved
``_082475_`` alone, and its sign-off drc passed, since the second site is
in no window that the deck ran. The list now holds both cells, and the
release build moves both (make-signoff-4, ``runs/signoff.rst``). There
``_062664_`` moved one site east. The same run of the rule alone over the
whole GDS of make-signoff-4 (run rule-scan-2, 101 minutes) found no marker, and the router
reported none. The sign-off deck's other rules are still judged only in
its drawn windows.

Release 1.2 layout
------------------

The grid of release 1.2 placed the spine again (run top-23,
``runs/ir_grid.rst``), so the cells of the list above no longer name the
sites of this layout. The list was derived again from the new layout.

The rule was run alone over the whole GDS once more, now in 40 um tiles
with a 1 um border on ten threads. On the routed GDS of the release 1.1
build before its ECO stage it found exactly the two sites of rule-scan-1
(run rule-scan-4, 13 minutes on four threads), so the tiling loses none.
On top-23 it found one site (run rule-scan-3, 6 minutes)::

    V0.M1.AUX.3: (11.631, 73.835) - (11.649, 73.853) um

It lies in ``_075917_`` (OAI21x1_ASAP7_75t_L), over the V0 under its input
pin A2, whose net ``_037735_`` has 16 pins; the nets of its other inputs
have 3 and 16 pins and that of its output 2. The router reported no marker
there.

Moving the cell did not work here. The ECO stage moved it one site (run
eco-3), and by hand two and eight sites (eco-4, eco-5), and each time the
incremental detailed route left three opens on M1 at pins of the cell's
input nets, two of them at other loads of the 16-pin nets, with the
router's reason "more nets than tracks"::

    Violations left: 3 Open.
      1 at ( 8.64 75.73 ) - ( 8.64 75.73 ): more nets than tracks
      1 at ( 11.77 73.81 ) - ( 11.77 73.81 ): more nets than tracks
      1 at ( 14.61 76.01 ) - ( 14.61 76.01 ): more nets than tracks
    eco: extraction refused (RCX-0577), timing on global-route parasitics

The earlier cells had small nets, and rerouting their nets whole was
cheap. Here the two 16-pin nets are rerouted whole through the crowded
corner of the spine above the register port's pins. The list is therefore
empty, the ECO stage runs with no cell (its timing and markers equal the
route stage's), and the site is listed in ``signoff/pending`` as
``drc-rf_top-V0.M1.AUX.3``. Whether the sign-off deck sees it depends on
whether one of its windows covers the site; run make-signoff-5 gives the
answer (``runs/signoff.rst``). A fix that keeps the 16-pin nets' wires
and reroutes only the stretch at the pin was not tried.

Release 1.3 (rule-scan-6)
-------------------------

The same tiled scan of V0.M1.AUX.3 over the whole GDS of the release 1.3
layout (run top-27) took 10 minutes on four threads and found five sites,
each inside the outline of one logic cell:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - site (um)
   * - ``_096172_``
     - OAI21x1
     - 14.34, 62.24
   * - ``_091547_``
     - OAI22x1
     - 105.11, 64.13
   * - ``remap21853``
     - AOI21x1
     - 233.90, 7.97
   * - ``remap15617``
     - AO22x1
     - 291.03, 4.46
   * - ``_088749_``
     - OR2x2
     - 379.74, 20.12

Sign-off's own drc on this layout (make-signoff-7) found three of them,
at (291.03, 4.46), (379.74, 20.12) and (14.34, 62.24), which lie in its
drawn windows, and failed. The five cells are now the ECO list. The stage
(run eco-6) moved them by 0.054 to 0.702 um, the nearest free places in
their rows, and routed their nets again with no router marker and no
open; its timing equals the route stage's (+8.6 ps setup, +6.9 ps fast
hold). The same scan over the new GDS (run rule-scan-7) finds no site.
Their nets are small, unlike the 16-load nets of release 1.2's site.
