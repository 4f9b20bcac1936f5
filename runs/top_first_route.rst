Top level, first routes
=======================

The top was placed and routed on the real RTL and the slice's views from
run slice-2. Synthesis gave 58,550 cells for the top's own logic, against
the plan's estimate of 22,000, so the spine was sized for 65% density and
came out 58 um tall instead of 45. The die is 494.2 x 303.2 um (1.63:1),
with channels of 7.1 um between the slices.

Placed timing with ideal clocks met the stage target (WNS -28.3 ps, TNS
-122 ps, limit -35 ps). After the clock tree the slow corner read -29.2 ps
and the fast corner's hold +5.0 ps, with 11,663 hold buffers. Port paths
after the tree (R7), with 460 ps of launch latency:

.. list-table::
   :header-rows: 1

   * - port
     - slack (ps)
   * - ``out_data[0]``
     - +121.9
   * - ``out_data[127]``
     - +148.1
   * - ``out_valid``
     - +134.1
   * - ``in_ready``
     - +95.2

The port registers' arrivals lie within 4.2 ps of their mean. Detailed
routing ran 19 minutes and left 9,346 markers (3,145 end-of-line keep-out,
2,647 shorts, 1,333 end-of-line spacing, 737 cut spacing), 8,357 of them
in the spine, mostly on M6, M4 and M2, after a global route with an
overflow of 2,900. Extraction refused the shorted layout, so there is no
routed timing. The cause is the spine's crowding: 20,700 flops and the
hold buffers in a 58 um strip. A taller, less dense spine and fewer hold
buffers are the next run's changes.

The worst placed paths come from the RTL (``u_merge`` lane pending to
write data, about 19 levels, and ``u_page_parser.check_bad``, about 20),
and after the tree from ``out_ready``, which reaches all 128 ``out_data``
hold multiplexers from the centre of the south edge in one cycle.

Third run
---------

The congestion map showed horizontal overflow between x = 150 and 325 um
in two bands: along the south pins, where the ingress and egress wires
fan out from the central merge and egress logic, and under the slices'
south edges, where the slice outputs converge on the centre. Since the
slices block M1 to M5, those layers exist only in the spine. The spine's
density went from 0.65 to 0.42 (81.3 um tall), and the south pins took
the west pins' size, which removed 388 width and 388 minimum-area markers.

.. list-table::
   :header-rows: 1

   * - figure
     - run top-2
     - run top-3
   * - global-route overflow
     - 2,900
     - 6
   * - router markers
     - 9,346
     - 0
   * - detailed route time
     - 19 min
     - under 3 min
   * - routed setup WNS, slow (ps)
     - not timed
     - -20.6
   * - routed hold WNS, fast (ps)
     - not timed
     - +1.7
   * - outline
     - 1.63:1
     - 1.52:1
   * - hold buffers
     - 11,663
     - about 26,900

The longer spine wires cost setup, and hold buffers more than doubled:
the spine's registers sit at about 384 ps of clock latency against 146 to
154 ps at the slices' clock pins, and paths from slice outputs into spine
registers (``u_dispatch.cbo_code_q``, -40 ps before repair) and short
scan hops need them. Clocking the spine's slice-facing registers earlier
and longer scan hops are the next changes; neither was tried. The route
stage now always writes its summary, timing with global-route parasitics
if extraction refuses, and the run before this one, on an earlier
netlist, used that fallback after ending with 7 markers.

