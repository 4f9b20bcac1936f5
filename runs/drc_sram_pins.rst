M4 spacing markers at the table SRAMs
=====================================

The whole sign-off run on top-15 (signoff-top-4) left 428 markers of
M4.S.2 (M4 spacing of 40 nm). The drc check was run alone on a rebuild of
top-15 (run drc-1, ``--only drc -j 4``, 51 minutes), which gave the same
428 markers on the same 323 of the die's 1,612 windows::

    OPEN  drc   3 of 4 items passed, 3068 s
          fail rule/M4.S.2: 428 of 'Min. horizontal spacing between M4 : 40nm'
          at (208.78, 9.28) in rf_top, (208.81, 9.28) in rf_top, ...
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64

Each marker is one vertical edge, and they come in pairs 24 nm apart.
Matched against the routed DEF's placements, every one of the 428 lies
on a ``fakeram_256x64`` edge pin row:

.. list-table::
   :header-rows: 1

   * - where
     - markers
   * - spine SRAMs, orientation N, 24 and 48 nm inside the west edge
     - 176
   * - spine SRAMs, orientation FN, 24 and 48 nm inside the east edge
     - 160
   * - the table SRAMs inside ``u_slice3`` (x = 489.37 and 489.40)
     - 92

Both shapes of each pair belong to the SRAM's LEF abstract. A signal pin
of the kit's LEF is 24 nm wide at the macro's edge (``rd_out[0]`` at x = 0
to 0.024 um, y = 0.048 to 0.072 um), and the supply pins are M4 straps
that start 48 nm in (VSS at y = 0 to 0.096 um). Every fourth signal pin
stands level with a strap end, 24 nm away. A window of the deck drawn
around (208.78, 9.28) with the abstract's pins added, and the same window
of the slice's own GDS, gave exactly these pairs and no M4.S.2 marker
from a router wire, a grid via's landing or a cell: the router's wire
onto ``rd_out[0]`` covers the pin and ends 184 nm east of it.

The sign-off command draws a macro with no layout as a black box from its
LEF pins and does not count a marker among that abstract's own shapes.
It took ``fakeram_256x64`` as laid out, since our GDS held the abstract's
pin shapes: the slice's GDS script drew every macro from its LEF first
and kept the LEF view where the kit has no layout, and the top's GDS took
that cell from the slice's GDS. ``fakeregfile_128x64``, which only the top
uses and its script leaves empty, was already a black box. The slice's
own runs passed only because their 58 sampled windows held no SRAM edge
pin row: the deck's own output in a slice run of drc alone (drc-slice-1,
12 minutes) has no M4.S.2 marker at all.

Fix: the GDS script keeps only the outline of a macro that has no layout
in the kit, so both levels' GDS hold the table SRAMs as black boxes. The
abstract's spacing is the kit's, and the SRAM's real layout replaces the
outline at the chip. With a black box the command still checks the
spacing and shorts of our metal to the SRAM's pins, but it leaves out any
M4 marker inside the box around the abstract's M4 pins, so a fault of a
router wire against an SRAM's pin there would not be counted either. The
window above is the only place where that was looked at by hand.

The fixed layouts were checked in the ``make signoff`` run, whose record is in the sign-off runs record.
