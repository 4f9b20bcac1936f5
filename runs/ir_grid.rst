Top grid and static IR drop
===========================

The top's grid feeds the spine's cells from M9 down through M6 to M5 straps
and the M1 and M2 rails, and it reaches the slices through V5 vias where
its M6 straps cross the slices' M5 supply pins. The specification gives
the top 2% of the 3% a rail, so the top's own check must judge its cells
and also the places where it hands the slices their current.

Joins to the slices and SRAMs
-----------------------------

``scripts/count_joins.tcl`` reads the routed DEF and each macro's LEF pin
shapes and counts the special-net vias whose metal lands on a supply pin.
On the rebuild of top-15 at commit 1c39cca every instance is joined the same
way on both rails:

.. list-table::
   :header-rows: 1

   * - instances
     - pin layer and via
     - vias a rail
     - cuts a rail
     - pin shapes reached
   * - ``u_slice0`` to ``u_slice3``
     - M5, V5
     - 440
     - 7,040
     - 22 of 22
   * - eight ingress ``fakeram_256x64``
     - M4, V4
     - 770
     - 1,540
     - 55 of 55
   * - ``u_bound_server`` ``fakeregfile_128x64``
     - M4, V4
     - 352
     - 704
     - 44 of 44
   * - two ``u_merge`` ``fakeregfile_128x64``
     - M4, V4
     - 264
     - 528
     - 44 of 44

So the joining does not explain why sign-off reads VSS at more than twice
VDD at the slices.

Why sign-off reads 8.26% on VSS
-------------------------------

The command's solver gives each slice's whole current to the middle of
each of its M5 pins (y 190.08 um, half way up the slice) and carries it
along the pin to the top's nearest M6 strap of the same rail. The current
file of run signoff-top-5 shows it::

    M5,60.3710,186.2130,M5,60.4000,190.0800,3.383e-03     (VSS, down to the M6 strap at 186.18)
    M5,60.3710,197.0130,M5,60.4000,190.0800,1.967e-03     (VSS, up to the strap at 197.01)
    M6,63.2800,189.3800,M7,63.2800,189.3800,8.512e-03     (VDD, its M6 strap 0.7 um from the node)

The nearest VDD strap is 0.7 um from that row, and the nearest VSS straps
are 3.9 and 6.9 um away. A pin is 0.12 um of M5, about 3.9 ohm a micron,
and carries 5.3 mA, which makes about 13 mV on VDD and 51 mV on VSS before
the grid above. An earlier version of this record said that this wire is
already judged within the slice's own 1%. That does not hold: the slice's
own run feeds the slice over its M5 pins along their whole length (``signoff
help layout``, ir), so the drop along the pins between the top's crossings
is judged by neither level's analysis. It is worked out in "Drop along the
slices' pins" below and counted in the budget there. In the current file of
make-signoff-4 the node is at y 189.81 um, the middle of the pins in the
slice's LEF.

Slices in the project's check
-----------------------------

``scripts/ir_top.tcl`` now sets each slice to 0 W and places a tap on
every join via of the table above, each drawing an equal share of the
slice's 81.19 mW (signoff-slice-4), about 0.18 mW a tap. The tap's node
is the via, so the drop there is the top's alone. The check judges the
taps with the cells. Cell power comes from the instance table of a
sign-off power run when ``IR_POWER`` names one, and from the timer at an
input activity of 0.2 otherwise (CI has no sign-off power run). The SRAMs
keep the specification's 1.5 and 1.0 mW. As in the earlier check, the M9
straps are fed along their whole length. A second control run gives the
slices 40 times their power and must fail at a slice join. It failed as
it should, at 5.27% VDD and 5.28% VSS at the joins.

The slices' current costs the top's grid little. At the joins the drop is
0.13% on either rail, and the spine's worst nodes read the same with the
slices at 0 W. The misses were in the spine.

Why VSS was weakest east of the last ingress pair
-------------------------------------------------

The rows stop at every macro's 2 um halo, and pdngen drops a core M5
strap that falls within one spacing of the halo. East of
``u_ingress.g_bank[1].g_macro[3]`` the rows start at x 465.75 um. The VDD
strap at 465.97 survived and the VSS strap at 465.78 did not, so the
nearest VSS strap over those rows was 5.4 um east, at 471.18. The cells
between were fed along 5.4 um of M1 and M2 rail. The same drop of one
rail's strap happens west of that pair (VDD, 5.45 um) and for both rails
east of the merge buffers (5.3 to 5.5 um), where VDD was worst. Elsewhere
the first strap beside a macro is 0.2 to 4.6 um from the row's end.

A trial grid, not kept
----------------------

In a trial the spine's M5 straps came every 2.7 um instead of 5.4 um, so
that no row end was more than 2.8 um from a strap of either rail. The halo
cannot grow over the rows, so a strap at each row's end cannot be placed
another way. Before rebuilding, the new grid was spliced into the routed
DEF of the old layout and checked (1.10% VDD, 1.28% VSS). The top was then
rebuilt from the floorplan with 4 threads, routing included (run top-16).
The trial met the IR share but missed routed setup by 4.2 ps (see Cost
below), and there was no time left to close it before the sign-off runs,
so the grid stays as in top-15 and the VSS miss stays listed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - power
     - VDD
     - VSS
     - worst
   * - signoff-top-5
     - top-15
     - sign-off, slices at one node each
     - 3.79%
     - 8.26%
     - slice pins' mid-height
   * - ir-1
     - top-15
     - timer, slices left out
     - 1.58%
     - 2.18%
     - east of the last ingress pair
   * - ir-2
     - top-15 (1c39cca)
     - sign-off table of signoff-top-5, slices at their joins
     - 2.07%
     - 2.59%
     - VDD east of the merge buffers, VSS east of the last ingress pair
   * - ir-3
     - top-16
     - timer, slices at their joins
     - 0.94%
     - 0.75%
     - spine cells
   * - ir-4
     - top-16
     - sign-off table of signoff-top-6, slices at their joins
     - 1.28%
     - 1.17%
     - VDD at a clock buffer below ``u_slice2`` (308.1, 78.0), VSS still east of
       the last ingress pair (466.3, 38.9) at 8.2 mV
   * - ir-5
     - top-15 (2f11e8c, the landed grid)
     - timer, slices at their joins (the CI check)
     - 1.58%
     - 2.18%
     - VSS at ``rebuffer568`` (466.5, 41.0); the slice joins 0.13% on both rails
   * - signoff-top-6
     - top-16
     - ``--only ir``, slices at 0 W
     - 1.24%
     - 1.30%
     - merge buffers' terminals

Run signoff-top-6 gave the slices no power, since ``--only ir`` without
``levels`` does not read the slice's own run::

    PASS  ir           2 of 2 items passed, 844 s
        note: nothing fails under the pending row rf_top:ir in signoff 1.6d: remove the row if its fault is mended

A second run with levels and power (run signoff-top-7) could not power
the slices either. The slice GDS of this build is not the one that the
slice's own run judged, so levels failed and the slices again drew 0 W
(1.24% VDD, 1.30% VSS, power 117.3 mW)::

    FAIL  levels       0 of 1 items passed, 0 s
        fail rf_slice: no run of its own has judged this GDS; see 'signoff help levels'

The sign-off figure with the slices powered was therefore not measured on
top-16. Because the solver's slice node and the top's M6 straps over the
slices did not move, it is expected to stay near signoff-top-5's.

Cost
----

The grid change cost routing and timing in the spine:

.. list-table::
   :header-rows: 1

   * - figure
     - top-15 (1c39cca, 8 router threads)
     - top-16 (4 router threads)
   * - routed setup WNS, TNS
     - +2.2 ps, 0
     - -4.2 ps, -4.4 ps (2 endpoints)
   * - routed hold, slow and fast
     - +21.7, +5.7 ps
     - +21.4, +5.1 ps
   * - global-route overflow, after repair
     - 4, 3
     - 57, 611
   * - router markers
     - 0
     - 0
   * - cells
     - 93,884
     - 95,109

Top-16 was not kept. The worst path runs from ``out_ready`` to
``u_egress.u_port.out_data[0]``, the egress port registers that the clock
tree already clocks late for that fan-out. The thread count also differs
from top-15's, so not all of the change is the grid's. Flat timing, the
whole sign-off run and the drc deck were not run on top-16.

Straps at the row ends
----------------------

What the routed top-15 shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core grid's M5 straps and the rows beside every spine macro were read
from the routed database. In each pair of the 5.4 um pattern the VSS strap
comes first and the VDD strap follows 0.192 um to the east. East of
``u_ingress.g_bank[1].g_macro[3]`` the halo ends at x 465.712 um and the
rows start at 465.75. The pair there put its VSS strap at 465.72, 0.008 um
from the halo, so pdngen dropped it, and the VDD strap at 465.912 stayed.
West of the other macro of that pair the VDD strap came 0.04 um from the
halo and was dropped, while VSS stayed. The rows east of the last ingress
pair hold the busiest cells of the spine's east end (the VDD worst of ir-5
is there too), so that is where VSS reads worst. West of the pair the cells
draw less and the long VDD rail stays under VDD's worst.

Seven of the twelve row ends beside spine macros had a rail more than half
the pitch from its nearest strap:

.. list-table::
   :header-rows: 1

   * - row end (x, um)
     - beside
     - VSS strap (um)
     - VDD strap (um)
   * - 10.044, rows west
     - ``u_bound_server``
     - 3.32
     - 3.13
   * - 83.430, rows east
     - ingress pair 0
     - 4.41
     - 4.60
   * - 173.340, rows west
     - ingress pair 1
     - 4.62
     - 4.43
   * - 266.112, rows east
     - ``u_merge``
     - 5.33
     - 5.52
   * - 338.310, rows east
     - ingress pair 2
     - 3.33
     - 3.52
   * - 428.220, rows west
     - ingress pair 3
     - 0.30
     - 5.51
   * - 465.750, rows east
     - ingress pair 3
     - 5.49
     - 0.28

The other five ends had both rails within 0.3 to 2.5 um. A rail fed from one
side over a length L drops 4 L\ :sup:`2` / pitch\ :sup:`2` times as much as
the middle of a full span, so 5.4 um of rail drops four times as much.
Moving the whole pattern does not cure it: the best offset still leaves a
rail 4.9 um from its strap at one of the twelve ends.

The change
~~~~~~~~~~

``flow/top/pdn.tcl`` now finds the rows that end at each spine macro's
halo, works out which regular straps pdngen keeps there, and adds a
single strap of the core grid (``add_pdn_stripe -nets`` with
``-number_of_straps 1``) for each rail whose nearest kept strap is too far.
The added strap sits just inside the row end and runs the spine's height,
so it gets the same M2 to M5 and M5 to M6 vias as the regular straps
(144 and 8 on each, read back from the database). pdngen dropped an added
strap that was 0.096 or 0.144 um from a strap of another definition and
kept it at 0.2 um, so the added straps keep 0.2 um from every other.

Two thresholds were built from the floorplan to the routed layout, each with
8 router threads as top-15:

* top-17 adds a strap where the nearest was more than half the pitch
  (2.7 um) away, 12 straps at the seven ends of the table. Every row end
  then has both rails within 2.5 um.
* top-18 adds one only where one-sided feed at least doubles the drop,
  more than pitch / sqrt(2) (3.8 um), 8 straps at five ends. The ends at
  10.044 and 338.310 keep their 3.1 to 3.5 um.

On the placed layouts (run ir-6) the check's timer power has no clock tree
yet and reads 6 to 9% on both layouts, so only the places count there:
top-15's worst VDD and VSS were the row ends at 428.2 and 465.75 um, and
top-17's were elsewhere.

Results
~~~~~~~

Runs ir-7 and ir-8 are ``make check-ir`` on the routed top-17 and top-18.
The same check rerun on top-15 in this build folder gave ir-5's figures
exactly. Both control runs of ``make check-ir-fault`` still fail as they
should on top-18 (run ir-10): 300 times the SRAMs' power fails VDD at
6.87%, and 40 times the slices' power fails at the slice joins at 5.27%
VDD and 5.28% VSS. On top-17 (run ir-9) they failed at 6.85% VDD and
at 5.27% and 5.28% at the joins.

The sign-off command's ir check alone on top-18 (run signoff-top-8, with
``-j 2``) passes at 1.24% VDD and 1.30% VSS. As in signoff-top-6, ``--only
ir`` gives the slices no power, so this says nothing about the tool row
``rf_top:ir``::

    PASS  ir           2 of 2 items passed, 974 s
        note: nothing fails under the pending row rf_top:ir in signoff 1.6d: remove the row if its fault is mended

.. list-table::
   :header-rows: 1

   * - figure
     - top-15 (ir-5)
     - top-17 (ir-7)
     - top-18 (ir-8)
   * - VDD
     - 1.578%, ``rebuffer8424`` (469.69, 40.77)
     - 1.358%, ``load_slew42015`` (231.61, 78.03)
     - 1.428%, ``rebuffer4829`` (231.44, 78.03)
   * - VSS
     - 2.181%, ``rebuffer568`` (466.51, 41.04)
     - 1.314%, ``rebuffer8425`` (466.61, 40.50)
     - 1.344%, ``rebuffer6530`` (339.01, 17.82)
   * - slice joins
     - 0.132%
     - 0.132%
     - 0.132%
   * - routed setup WNS, TNS
     - +2.2 ps, 0
     - +0.7 ps, 0
     - +0.9 ps, 0
   * - routed hold, slow and fast
     - +21.7, +5.7 ps
     - +16.6, +3.8 ps
     - +25.4, +7.7 ps
   * - global-route overflow, after repair
     - 4, 3
     - 16, 674
     - 68, 50
   * - router markers
     - 0
     - 0
     - 1 (V6 cut spacing)
   * - cells
     - 93,884
     - 100,690
     - 98,588

Both layouts take the VSS miss away in the project's check, and VDD drops
too. With top-18 the worst VSS moves to the row end at 338.31 um that it
leaves without a strap.

Both cost setup. Top-17 ends 1.5 ps and top-18 1.3 ps below top-15, while
the change may cost about 1 ps. The cost does not sit at the new straps. In
both runs the worst path before detailed routing is again ``out_ready`` to
the egress port registers, and the extra cells are hold buffers. The clock
tree stage's hold repair found 8,682 (top-17) and 8,808 (top-18) failing
endpoints where top-15 had 7,889, and at top-17 it stopped at its buffer
limit (15,136 buffers, against top-15's 12,081). The router's hold repair
then added 9,068 and 7,788 buffers where top-15 added 6,569. Top-17's
overflow after repair lies in the band from y 60 to 80 um under the
slices, away from every added strap, and top-18's marker is a signal
net's V6 at (243.26, 82.72) um, above the spine's M5. Both come with the
extra hold buffers, so they are taken as the placement's changed hold
repair rather than the straps' own tracks, but a run of top-15's grid with
the same perturbation was not made to prove it.

Top-18's figures narrowly miss the 1 ps allowance and carry one router
marker, so the change is not yet clean enough to replace top-15's grid on
its own measure. Flat timing, the whole sign-off run and the drc deck were
not run on top-17 or top-18.

Sign-off version 1.6d
---------------------

Version 1.6d of the sign-off command asked for every tool row to be tried
again. A whole run of the slice in that version (signoff-slice-5) gave
SIGNOFF PASS on the layout of slice-6, so that the top's levels check
could give each slice the power of its own run. Levels, power and ir on
top-15 then gave the same figures as before (signoff-top-10)::

    PASS  power        4 of 4 items passed, 516 s
            note: each rf_slice counts with the 81.19 mW of its own run
    OPEN  ir           0 of 2 items passed, 879 s
            fail drop/VDD: 3.7944 % (at most 2), 26.6 mV at u_slice0 (63.292, 190.08)
            fail drop/VSS: 8.2596 % (at most 2), 57.8 mV at u_slice1 (190.54, 190.077)

The solver still joins each slice at the middle of its M5 pins, so the
``rf_top:ir`` row stays, with this run added to its reason. A run of ir
alone passes at 1.24% and 1.30% only because the slices then draw no
power.

Row-end straps with the end-of-pass RTL
---------------------------------------

The row-end straps of top-18 were built once more on the netlist of the
end-of-pass change (run top-20, 8 router threads). Detailed routing left
three shorts in the spine at about (136.6, 76.5) um, on M4 and M6, so
the extraction was refused and the route report fell back to global-route
parasitics (-35.0 ps setup on estimates)::

    Violations left: 2 Short on M6, 1 Short on M4.
    route: extraction refused (RCX-0577), timing on global-route parasitics

The same netlist with top-15's grid (top-19) routed clean at +4.4 ps.
Three grid changes have now been tried against the VSS miss: M5 straps
every 2.7 um (top-16), row-end straps at 2.7 um (top-17) and at 3.8 um
(top-18, and top-20 on the new netlist). Each took the miss away in the
project's check, and each cost the spine's routing: setup below the
allowance, overflow after repair, or router markers. The grid of top-15
is therefore kept, and ``ir-rf_top-VSS`` stays listed with the best
figure of a clean layout and what limits it.

Macros on the strap pattern (release 1.2)
-----------------------------------------

The grid of top-15 left seven of the twelve row ends beside the spine
macros with a rail up to 5.5 um from its strap, which gave the project's
check 2.14% on VDD in the release 1.1 layout. Three uniform changes of
the straps took that away and were dropped for their routing cost. This
change adds no M5 metal: it moves the macros and the row ends to the
pattern instead.

``flow/top/floorplan.tcl`` builds a trial grid after the macros are
placed, reads each rail's M5 straps from it in the south rows, and removes
it again. Each group of abutting macros (an ingress pair, the reorder
pair, the bound memory) then takes the shift on the macros' 0.432 um grid,
less than one 5.4 um pitch either way, at which the rows beside it lose
the least length, and the rows that end at its halo are shortened to end
no more than ``TOP_ROW_END_FEED`` (1.35 um, a quarter of the pitch) from
a surviving strap of each rail. A rail fed from one side over a quarter
pitch drops a quarter of what the middle of a full span drops. A strap
counts as surviving only if it lies 0.2 um or more outside the halo, the
least gap at which pdngen was seen to keep one. After the final grid is
built the script reads the straps and the rows back and stops the flow if
any row end is farther than the limit from a strap of either rail.

.. list-table::
   :header-rows: 1

   * - macro group
     - shift (um)
     - rows shortened, west and east (um)
   * - ``u_bound_server``
     - -0.864
     - 1.080, 0.270
   * - ingress pair 0
     - 0
     - 0, 3.240
   * - ingress pair 1
     - 0
     - 3.240, 0
   * - ``u_merge``
     - -0.432
     - 0, 0
   * - ingress pair 2
     - 0
     - 1.080, 2.160
   * - ingress pair 3
     - -1.296
     - 3.024, 0.216

About 650 um2 of the spine's rows are given up, 3% of them. The macros
keep their order and quarters, so the pin order and the data-flow
placement are unchanged.

Three single M6 straps are added in ``flow/top/pdn.tcl``, each beside the
regular M6 line nearest a height that the regular pattern serves badly,
on the other rail, 0.2 um from that line (pdngen dropped such a strap at
0.144 um and kept it at 0.2 um). Each height is read from the database:

.. list-table::
   :header-rows: 1

   * - height
     - regular line nearest
     - added strap
   * - middle of the slices' M5 supply pins, 189.81 um (slice LEF)
     - VDD at 189.38 um
     - VSS at 190.124 um
   * - lower end of those pins, 81.25 um
     - VDD at 81.38 um
     - VSS at 82.124 um, above the line so that it crosses the pins
   * - top of the spine's rows, 79.11 um
     - VSS at 78.18 um
     - VDD at 77.436 um, below the line where the spine's M5 straps reach it

The first is the one that the sign-off solver's model of a slice asks
for. The second serves the pins' lower ends, which the regular VSS lines
left 7.7 um beyond their last crossing (see "Drop along the slices'
pins"). The third was found in run ir-12: the spine's M5 straps end below
the slices, and the top rows of the spine were 7.5 um of M5 from the
nearest VDD line, at 70.58 um.

Runs
~~~~

Each layout was built from the floorplan with the release's settings (8
router threads):

* top-21: the row ends and the strap at the pins' middle.
* top-22: top-21 with the other two straps.
* top-23: top-22 with the page parser's header-check register clocked one
  buffer late (``runs/top_closure.rst``), for the one setup miss of
  top-22.
* top-24: top-23 with the routed repair aiming for 10 ps of setup, for the
  port paths of flat timing (``runs/top_closure.rst``). This is the
  release 1.2 layout.

.. list-table::
   :header-rows: 1

   * - figure
     - top-19 (release 1.1)
     - top-21
     - top-22
     - top-23
     - top-24
   * - routed setup WNS, TNS (ps)
     - +4.4, 0
     - +0.6, 0
     - -9.6, -9.6
     - +0.6, 0
     - +0.6, 0
   * - routed hold, fast corner (ps)
     - +4.1
     - +6.4
     - +8.5
     - +8.3
     - +8.3
   * - global-route overflow, after repair
     - 14, 150
     - 11, 10
     - 8, 6
     - 10, 9
     - 10, 9
   * - router markers
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cells
     - 96,932
     - 94,753
     - 99,224
     - 99,212
     - 99,247

The project's check
~~~~~~~~~~~~~~~~~~~

Runs ir-11 and ir-13 are ``make check-ir`` with the timer's cell power, as
in CI; ir-12 takes the power table of a sign-off power run on top-21
(run signoff-top-11), as ``make signoff`` now does with its own run's table.

.. list-table::
   :header-rows: 1

   * - run
     - layout, cell power
     - VDD
     - VSS
   * - make-signoff-4
     - top-19, timer
     - 2.138%, ``rebuffer1461`` (338.55, 22.41), a row end
     - 1.933%
   * - ir-11
     - top-21, timer
     - 1.792%, ``load_slew38871`` (323.51, 77.49), top row of the spine
     - 1.541%, ``_091344_`` (495.69, 31.32)
   * - ir-12
     - top-21, sign-off table
     - 2.234%, ``rebuffer2865`` (323.78, 77.49), top row of the spine
     - 1.747%, ``rebuffer23913`` (496.64, 29.70)
   * - ir-13, ir-14
     - top-23 and top-24, timer
     - 1.585%, ``_091344_`` (496.13, 32.67)
     - 1.479%, ``_091414_`` (496.31, 30.24)
   * - make-signoff-5
     - top-24, sign-off table
     - 1.789%, ``rebuffer8212`` (494.42, 32.13)
     - 1.681%, ``_091414_`` (496.31, 30.24)

With the row ends on the pattern, the worst VDD node of top-21 moved to the
top rows of the spine under ``u_slice2``, 7.5 um of M5 from the nearest VDD
line. The strap added there in top-22 moved it again, to the cells at the
spine's east end, east of the last ingress pair, where both rails now read
worst, half way between two M6 lines and in rows that end at the die's
edge rather than at a macro.

Drop along the slices' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has 22 M5 supply pins a rail, 0.12 um wide and 217.1 um long
(81.26 to 298.36 um in the top), fed only where the top's M6 straps of the
same rail cross them. The slice's own run feeds the pins along their whole
length, and the top's check joins the slice at those crossings, so the drop
along a pin between two crossings falls to neither. Taking the slice's
81.19 mW at 0.7 V, 5.27 mA a pin, drawn evenly along it, and the
sign-off resistance of M5 (0.463 ohm a square, 3.86 ohm a um at 0.12 um),
a span of length L fed at both ends drops i r L\ :sup:`2` / 8 at its middle,
and an end beyond the last crossing i r L\ :sup:`2` / 2 at its tip, with i
= 24.3 uA a um:

.. list-table::
   :header-rows: 1

   * - rail
     - crossings
     - longest span
     - drop there
     - pin end beyond the last crossing
     - drop there
   * - VDD
     - 21, every 10.8 um from 81.38 to 297.38 um
     - 10.8 um
     - 1.37 mV (0.195%)
     - 0.98 um (top end)
     - 0.04 mV
   * - VSS, release 1.1
     - 20, every 10.8 um from 88.98 to 294.18 um
     - 10.8 um
     - 1.37 mV (0.195%)
     - 7.72 um (bottom end)
     - 2.79 mV (0.399%)
   * - VSS, release 1.2
     - 22, with the added straps at 82.124 and 190.124 um
     - 10.8 um
     - 1.37 mV (0.195%)
     - 4.18 um (top end)
     - 0.82 mV (0.117%)

The pins' own drop is therefore at most 0.195% with the strap at the pins'
lower end, against 0.40% on VSS without it. The slices' cells are not spread
evenly (the aligners sit at the south edge), so this is an estimate; a
heavier south edge raises the lower spans, which the added strap shortens.
The budget per rail is then:

.. list-table::
   :header-rows: 1

   * - part
     - figure
     - run
   * - slice's own grid (its sign-off ir)
     - 0.369%
     - make-signoff-5
   * - the slices' M5 pins between the top's crossings
     - 0.195%
     - this estimate, on top-24's grid
   * - the top's grid (project's check, sign-off power)
     - 1.789% VDD, 1.681% VSS
     - make-signoff-5
   * - sum
     - 2.35% VDD, 2.25% VSS, against 3%
     -

Sign-off's figure
~~~~~~~~~~~~~~~~~

The sign-off command's solver still joins each slice at the middle of each
of its M5 supply pins (189.81 um in the top), as the current files show.
With the added VSS strap 0.314 um above that point and the regular VDD line
0.43 um below it, the whole run reads:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - VDD
     - VSS
   * - make-signoff-4
     - top-19
     - 2.79% (19.5 mV)
     - 8.06% (56.4 mV)
   * - signoff-top-11 (levels, power and ir)
     - top-21
     - 2.79% (19.5 mV)
     - 3.08% (21.5 mV)
   * - make-signoff-5
     - top-24
     - 2.79% (19.5 mV)
     - 3.08% (21.5 mV)

VSS fell by two thirds, since its current no longer runs 3.6 um along the
pin. VDD did not move, since its nearest line was already the regular one.
The current files of make-signoff-5 show what is left, for one pin of
each rail of ``u_slice0`` and the M7 straps beside them::

    M5,60.5630,189.4130,M5,60.5920,189.8100,3.255e-03   (VDD pin, middle to the strap's vias)
    M6,60.5630,189.4790,M6,63.2800,189.3800,4.370e-03   (VDD strap, pin to the M7 strap)
    M6,63.2800,189.3800,M7,63.2800,189.3800,8.776e-03   (up to M7, two pins' current)
    M5,60.4000,189.8100,M6,60.0800,190.1240,1.648e-03   (VSS pin into the added strap)
    M6,60.0800,190.1240,M7,60.0800,190.1240,6.661e-03   (up to M7)
    M7,60.0800,186.9600,M7,60.0800,190.1240,4.216e-03   (VSS M7 down to the M8 line at 186.18)
    M7,60.0800,190.1240,M7,60.0800,196.2000,2.444e-03   (and up to the one at 196.98)

Of the 19.5 mV, 5.0 mV is the 0.40 um of M5 pin from the middle to the
strap's vias (3.26 mA over 1.53 ohm), 8.3 mV is 2.72 um of the 0.544 um
M6 strap (4.37 mA over 1.90 ohm) to the nearest M7 strap of the rail, and
the rest is the via stack from M6 up to M9. On VSS the added strap takes
the pin's current at once, but the M8 lines of VSS stay at 186.18 and
196.98 um, so it climbs to them along 3.2 and 6.1 um of M7. The M6 run is set by the
pitches: the pins of a rail are 5.4 um apart and the top's M7 straps of a
rail 10.8 um, so every pin lies 2.7 um from one. A second M6 strap of each
rail near the middle would share that current, but its pin run is longer,
and a rough estimate by the same arithmetic leaves VDD near 2.1%. M7 straps over each
pin would remove the run, but the four slices' pins lie at four different
offsets to any one pattern (1.19, 4.43, 2.27 and 0.11 um modulo 5.4), so
a regular M7 pattern leaves some pin 1.6 um away, and straps at each
slice's own offset would lie between the core grid's M7 straps over the
slices, closer than the rules allow to some of them. Neither was built, so
the tool row stays with these figures.
