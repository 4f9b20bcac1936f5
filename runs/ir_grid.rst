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
the grid above. That wire is the slice's own M5 grid, which the slice's
own sign-off already judges within its 1% (0.37% in signoff-slice-4). The
8.26% is therefore the solver's model of the slice, not the top's grid.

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
