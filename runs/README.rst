Runs
====

One row a run that decided something. Figures are the flow's own timing
(slow corner setup, fast corner hold, with 5% OCV, the 10% derate on the
typical-only SRAM views and the locked uncertainties) unless the row says
sign-off. SRAM-dependent figures are estimates, since every SRAM view is
typical only.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - die (um2)
     - cell area (um2)
     - cells
     - record
   * - slice-1
     - ``rf_slice``
     - detailed route
     - -43.3
     - -3,034
     - +9.7
     - 0
     - 0
     - 26,200
     - 12,565
     - not recorded
     - slice_closure
   * - slice-2
     - ``rf_slice``
     - detailed route, GDS, views
     - +19.7
     - 0
     - +5.2
     - 0
     - 0
     - 28,109
     - 12,725
     - not recorded
     - slice_closure
   * - top-1
     - ``rf_top``
     - placement
     - -28.3
     - -122
     - +11.8
     -
     -
     - 149,841
     - 12,518
     - not recorded
     - top_first_route
   * - top-2
     - ``rf_top``
     - detailed route (unclean)
     - -29.2 (after the tree)
     - -524
     - +5.0
     - 2,900
     - 9,346
     - 149,841
     - 13,519
     - not recorded
     - top_first_route
   * - top-3
     - ``rf_top``
     - detailed route, GDS
     - -20.6
     - -45.9
     - +1.7
     - 6
     - 0
     - not recorded
     - 15,057
     - not recorded
     - top_first_route
   * - slice-3
     - ``rf_slice``
     - detailed route, GDS, views (CI, PREDICATES 13)
     - +20.2
     - 0
     - +5.5
     - 0
     - 0
     - not recorded
     - not recorded
     - 75,960
     - slice_closure
   * - slice-4
     - ``rf_slice``
     - detailed route, GDS, views (outline for the spine's area)
     - +13.8
     - 0
     - +5.6
     - 0
     - 0
     - 26,353
     - not recorded
     - 72,837
     - top_closure
   * - top-4
     - ``rf_top``
     - detailed route, GDS (CI, PREDICATES 13)
     - -61.1
     - -255
     - -2.3
     - 2
     - 0
     - 153,968
     - not recorded
     - 90,360
     - top_closure
   * - top-5
     - ``rf_top``
     - detailed route, GDS
     - +16.1
     - 0
     - +3.7
     - 1
     - 0
     - 153,824
     - not recorded
     - 96,725
     - top_closure
   * - top-6
     - ``rf_top``
     - detailed route, GDS (1.71:1)
     - +0.6
     - 0
     - +0.6
     - 6
     - 0
     - 153,143
     - not recorded
     - 92,981
     - top_closure
   * - slice-5
     - ``rf_slice``
     - detailed route, GDS, views (a buffer at every port)
     - +10.4
     - 0
     - +4.7
     - 0
     - 0
     - not recorded
     - not recorded
     - 74,095
     - top_closure
   * - top-7
     - ``rf_top``
     - detailed route, GDS (wires bounded to 100 um, routed repair)
     - +1.4
     - 0
     - +7.7
     - 11
     - 0
     - not recorded
     - not recorded
     - 95,124
     - top_closure
   * - top-8
     - ``rf_top``
     - detailed route (views with the slice's clock tree, slice output registers)
     - -23.9
     -
     - +8.2
     -
     - 0
     - not recorded
     - not recorded
     - not recorded
     - top_closure
   * - top-9
     - ``rf_top``
     - detailed route, GDS (top-8 and a buffer at every top port)
     - -18.7
     -
     - +8.1
     -
     - 0
     - not recorded
     - not recorded
     - 94,538
     - top_closure
   * - flat-1
     - ``rf_top``
     - flat timing of top-7 with the slices' routed netlists
     - -148.0
     - -4,966
     - -47.2
     -
     -
     -
     -
     -
     - top_closure
   * - flat-2
     - ``rf_top``
     - flat timing of top-9
     - -35.9
     -
     - -54.0
     -
     -
     -
     -
     -
     - top_closure
   * - signoff-slice-1
     - ``rf_slice``
     - whole sign-off run on slice-4: SIGNOFF FAIL
     - +5.0 (sign-off)
     -
     - +5.3 (sign-off)
     -
     - 3 (drc 2, routing 1)
     -
     -
     - 62,503 (synthesized)
     - signoff
   * - signoff-top-1
     - ``rf_top``
     - whole sign-off run on top-7: SIGNOFF FAIL
     - -4.3 (sign-off)
     -
     - -27.5 (shift)
     -
     -
     -
     -
     -
     - signoff
   * - slice-6
     - ``rf_slice``
     - detailed route, GDS, views (outputs given 300 ps outside)
     - +11.4
     - 0
     - +4.5
     - 0
     - 0
     - 26,425
     - 11,599
     - 73,952
     - top_closure
   * - top-10
     - ``rf_top``
     - detailed route, GDS (views with wires, tree counted twice)
     - -16.6
     - -189
     - +3.8
     - 29
     - 0
     - not recorded
     - not recorded
     - 95,242
     - top_closure
   * - top-11
     - ``rf_top``
     - detailed route, GDS (views with wires, denser grid, typical corner)
     - -13.9
     - -37.6
     - +5.5
     - 293
     - 0
     - not recorded
     - not recorded
     - 94,255
     - top_closure
   * - flat-3
     - ``rf_top``
     - flat timing of top-11
     - -20.1
     -
     - +4.5
     -
     -
     -
     -
     -
     - top_closure
   * - signoff-slice-2
     - ``rf_slice``
     - whole sign-off run on slice-6: SIGNOFF FAIL on two pending rows under which nothing failed
     - +11.8 (sign-off)
     -
     - +4.5 (sign-off)
     -
     - 0
     -
     -
     - 62,789 (synthesized)
     - signoff
   * - signoff-slice-3
     - ``rf_slice``
     - whole sign-off run on slice-6 with --record: SIGNOFF PASS
     - +11.8 (sign-off)
     -
     - +4.5 (sign-off)
     -
     - 0
     -
     -
     - 62,789 (synthesized)
     - signoff
   * - signoff-top-2
     - ``rf_top``
     - sign-off on top-11, slack, electrical, clocks, power, ir, exceptions, sdc, constrained only
     - -31.1 (sign-off)
     -
     - +4.2 (sign-off)
     -
     -
     -
     -
     -
     - signoff
   * - top-12
     - ``rf_top``
     - detailed route, GDS (SRAM clock pins on buffers of their own)
     - -11.8
     - -21.5
     - +5.7
     - 132
     - 0
     - not recorded
     - not recorded
     - 95,016
     - top_closure
   * - top-13
     - ``rf_top``
     - detailed route, GDS (egress registers one BUFx4 L later, top hooks)
     - +0.1
     - 0
     - +5.9
     - 178
     - 0
     - not recorded
     - not recorded
     - 96,864
     - top_closure
   * - top-14
     - ``rf_top``
     - detailed route, GDS (BUFx4 SL later, slice readies earlier)
     - +0.4
     - 0
     - +5.5
     - 31
     - 0
     - not recorded
     - not recorded
     - 96,003
     - top_closure
   * - top-15
     - ``rf_top``
     - detailed route, GDS (BUFx6f SL later)
     - +2.2
     - 0
     - +5.7
     - 3
     - 0
     - 153,845
     - 14,837
     - 93,884
     - top_closure
   * - flat-4
     - ``rf_top``
     - flat timing of top-15
     - +2.2
     - 0
     - +4.5
     -
     -
     -
     -
     -
     - top_closure
   * - signoff-top-3
     - ``rf_top``
     - sign-off on top-15, slack and clocks only: both pass
     - met (sign-off)
     -
     - met (sign-off)
     -
     -
     -
     -
     -
     - top_closure
   * - signoff-slice-4
     - ``rf_slice``
     - whole sign-off run on this machine's rebuild of slice-6: SIGNOFF PASS, 28 passed, record matched
     - +11.8 (sign-off)
     -
     - +4.5 (sign-off)
     -
     - 0
     -
     -
     - 62,789 (synthesized)
     - signoff
   * - signoff-top-4
     - ``rf_top``
     - whole sign-off run on top-15: SIGNOFF FAIL, 26 passed; drc, levels, goals, record
     - met (sign-off)
     -
     - met (sign-off)
     -
     - 428 (M4.S.2)
     -
     -
     -
     - signoff
   * - signoff-top-5
     - ``rf_top``
     - levels, power and ir alone on top-15 after signoff-slice-4: levels and power pass (439.7 mW), ir 3.79% VDD and 8.26% VSS at the slices' terminal nodes (tool row)
     -
     -
     -
     -
     -
     -
     -
     -
     - signoff
   * - ir-1
     - ``rf_top``
     - the project's IR check on top-15: 1.58% VDD, 2.18% VSS
     -
     -
     -
     -
     -
     -
     -
     -
     - README
   * - bench-1
     - ``rf_top``
     - testbench, 11 runs: 8 pass, 3 fail
     -
     -
     -
     -
     -
     -
     -
     -
     - bench_resets
   * - bench-2
     - ``rf_top``
     - testbench, 11 runs at PREDICATES 13: all pass
     -
     -
     -
     -
     -
     -
     -
     -
     - bench_resets
   * - rate-1
     - ``rf_top``
     - workload run, instrumented copy
     -
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - mutants-1
     - ``rf_top``
     - sign-off mutants
     -
     -
     -
     -
     -
     -
     -
     -
     - mutants_baseline
   * - bench-3
     - ``rf_top``
     - testbench, 12 runs at PREDICATES 13 with every rebuild printed: all pass; the rebuild record now holds the tables of make-signoff-2, whose 148 rebuilds have the same figures
     -
     -
     -
     -
     -
     -
     -
     -
     - rebuild
   * - handoff-1
     - both
     - hand-off views of the layouts built at 1c39cca (the summaries of slice-6 and top-15); the top's LEF, Liberty and the SDCs for the chip match their sources, within 1.9 ps at the ports
     - +2.2
     - 0
     - +5.7
     - 3
     - 0
     - 153,845
     - 14,837.3
     - 93,884
     - handoff
   * - drc-1
     - ``rf_top``
     - sign-off drc alone on the build at 1c39cca: 428 M4.S.2 markers, every one a pair of the SRAM abstract's own edges
     -
     -
     -
     -
     - 428
     - 153,845
     - 14,837.3
     - 93,884
     - drc_sram_pins
   * - drc-slice-1
     - ``rf_slice``
     - sign-off drc alone on the same build: pass, its 58 windows held no SRAM edge pin row
     -
     -
     -
     -
     - 0
     - 26,424.6
     - 11,599.3
     - 73,952
     - drc_sram_pins
   * - ci-3
     - both
     - ``.ci/run`` on a clean clone of 2f11e8c with an empty HOME, beside the make signoff run: CI PASS in 33.4 minutes; bench figures 15.835, 8.765, 13.406, chunk gap 85
     - +2.2
     - 0
     - +5.7
     - 3
     - 0
     - 153,845
     - 14,837.3
     - 93,884
     -
   * - ir-2
     - ``rf_top``
     - the IR check with the slices' current at their joins, on the rebuild of top-15 at 1c39cca with signoff-top-5's power table: 2.07% VDD, 2.59% VSS
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - top-16
     - ``rf_top``
     - trial, floorplan to GDS with the spine M5 straps every 2.7 um, 4 threads; not kept
     - -4.2
     - -4.4
     - +5.1
     - 57
     - 0
     - 153,845
     -
     - 95,109
     - ir_grid
   * - ir-3
     - ``rf_top``
     - the IR check on top-16 with timer power: 0.94% VDD, 0.75% VSS
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - ir-4
     - ``rf_top``
     - the IR check on top-16 with signoff-top-6's power table: 1.28% VDD, 1.17% VSS
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - signoff-top-6
     - ``rf_top``
     - ir alone on top-16: passes at 1.24% VDD, 1.30% VSS with the slices at 0 W
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - signoff-top-7
     - ``rf_top``
     - levels, power and ir on top-16: levels fails on the rebuilt slice GDS, so the slices are at 0 W again (1.24%, 1.30%, 117.3 mW)
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - ir-5
     - ``rf_top``
     - the IR check as CI runs it (timer power, slices at their joins) on the build at 2f11e8c: 1.58% VDD, 2.18% VSS, 0.13% at the slice joins; both control runs caught
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - make-signoff-1
     - both
     - make -j2 signoff on a clean clone of 2f11e8c: rf_slice SIGNOFF PASS (28 checks), rf_top SIGNOFF OPEN (27 passed; ir on its tool row, goals); every script passes but check-ir, on its listed VSS row
     - +8.3
     - 0
     - +7.8
     - 3
     - 0
     - 153,845
     - 14,837.3
     - 93,884
     - signoff
   * - ci-4
     - both
     - ``.ci/run`` on a clean clone of e164fd4 with an empty HOME, the IR check with the slices' current and both control runs: CI PASS in 29.1 minutes
     - +2.2
     - 0
     - +5.7
     - 3
     - 0
     - 153,845
     - 14,837.3
     - 93,884
     -
   * - ir-6
     - ``rf_top``
     - the IR check on the placed top-15 and top-17 (no clock tree, 6 to 9% on both): top-15's worst spots at the row ends beside ingress pair 3, top-17's elsewhere
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - top-17
     - ``rf_top``
     - trial, floorplan to route with an M5 strap at every row end beside a spine macro whose rail had no strap within 2.7 um (12 straps), 8 threads; not kept
     - +0.7
     - 0
     - +3.8
     - 674
     - 0
     - 153,845
     - 15,504.1
     - 100,690
     - ir_grid
   * - ir-7
     - ``rf_top``
     - the IR check as CI runs it on top-17: 1.36% VDD, 1.31% VSS
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - ir-9
     - ``rf_top``
     - the IR control runs on top-17: both caught (6.85% VDD, 5.27% VDD at the slice joins)
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - top-18
     - ``rf_top``
     - floorplan to route with the row-end straps only where a rail's nearest strap is beyond 3.8 um (8 straps), 8 threads
     - +0.9
     - 0
     - +7.7
     - 50
     - 1
     - 153,845
     - 15,456.0
     - 98,588
     - ir_grid
   * - ir-8
     - ``rf_top``
     - the IR check as CI runs it on top-18: 1.43% VDD, 1.34% VSS, 0.13% at the slice joins
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - ir-10
     - ``rf_top``
     - the IR control runs on top-18: both caught (6.87% VDD with 300 times the SRAMs' power, 5.27% VDD at the slice joins with 40 times the slices')
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - signoff-top-8
     - ``rf_top``
     - ir alone on top-18: passes at 1.24% VDD, 1.30% VSS with the slices at 0 W
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - bench-4
     - ``rf_top``
     - testbench after the end-of-pass change: 12 of 12 pass, the ``csr`` run's three new passes and ``compares`` with gaps on its pass-end page included; figures unchanged (15.835, 8.765, 13.406); the same case files fail on the RTL before the change
     -
     -
     -
     -
     -
     -
     -
     -
     - pass_end
   * - top-19
     - ``rf_top``
     - synthesis to route after the end-of-pass change, with the grid of top-15, 8 router threads
     - +4.4
     - 0
     - +4.1
     - 150
     - 0
     - 153,708
     - 15,515.5
     - 96,932
     - pass_end
   * - flat-5
     - ``rf_top``
     - flat timing of top-19 with the slice: +4.4 ps setup, +2.8 ps hold (FF), both modes pass
     - +4.4
     - 0
     - +2.8
     -
     -
     -
     -
     -
     - pass_end
   * - signoff-top-9
     - ``rf_top``
     - corners, slack, clocks and electrical on top-19: pass at every corner in both modes, +10.9 ps setup, +2.6 ps hold (``in_data[0]`` to its port register); levels failed, since no slice run had judged that build's slice GDS
     - +10.9
     -
     - +2.6
     -
     -
     -
     -
     -
     - pass_end
   * - signoff-slice-5
     - ``rf_slice``
     - whole run of the slice in sign-off version 1.6d on the layout of slice-6: SIGNOFF PASS, 29 checks
     - +11.8
     -
     - +4.5
     -
     -
     -
     -
     -
     - ir_grid
   * - signoff-top-10
     - ``rf_top``
     - levels, power and ir on top-15 after signoff-slice-5, in sign-off version 1.6d: levels and power pass (439.7 mW), ir again 3.79% VDD and 8.26% VSS at the slices' pin nodes, open on its tool row
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - top-20
     - ``rf_top``
     - floorplan to route with the row-end straps of top-18 on the end-of-pass netlist, 8 threads: 3 shorts left, extraction refused, timing on global-route estimates; not kept
     - -35.0
     - -148.5
     - +7.0
     - 260
     - 3
     - 153,708
     - 15,528.5
     - 97,970
     - ir_grid
   * - ci-5
     - both
     - ``.ci/run`` on a clean clone of 0da18fa with an empty HOME: CI FAIL in 36.3 minutes, since the IR check missed on VDD (2.138%) on the new layout, an item that was not yet listed; every other check passed
     - +4.4
     - 0
     - +4.1
     - 150
     - 0
     - 153,708
     - 15,515.5
     - 96,932
     - signoff
   * - make-signoff-2
     - both
     - the release run: clean clone of 0da18fa built, pulled to 7f6b2f5, ``make -j2 signoff``; rf_slice SIGNOFF PASS (28 checks), rf_top SIGNOFF FAIL (26 passed; drc failed on one V0.M1.AUX.3 marker; ir and goals open); scripts pass but check-ir, on its listed VDD row; the top's step was run again by hand after the disk filled
     - +4.4
     - 0
     - +4.1
     - 150
     - 0
     - 153,708
     - 15,515.5
     - 96,932
     - signoff
   * - flat-6
     - ``rf_top``
     - flat timing in make-signoff-2: +4.4 ps setup, +2.8 ps hold (FF), as flat-5
     - +4.4
     - 0
     - +2.8
     -
     -
     -
     -
     -
     - signoff
   * - release-slice-1
     - ``rf_slice``
     - ``signoff run --release`` on the release build: SIGNOFF PASS, 29 checks passed, record included
     - +11.8
     -
     - +4.5
     -
     -
     -
     -
     -
     - signoff
   * - handoff-2
     - both
     - ``make handoff`` and ``make handoff-compare`` on the release build at 7f6b2f5: 27 files, every comparison passed (largest Liberty difference 1.1 ps)
     -
     -
     -
     -
     -
     -
     -
     -
     - handoff
   * - eco-1
     - ``rf_top``
     - the ECO stage by hand on the release 1.0 layout (top-19): ``_082475_`` moved 0.702 um, its nets routed again in 45 s, 0 router markers, timing unchanged; the drc marker gone in a run of its rule alone around the cell
     - +4.4
     - 0
     - +4.1
     - 
     - 0
     - 153,708
     - 15,515.5
     - 96,932
     - eco
   * - make-signoff-3
     - both
     - ``make -j2 signoff`` on a clean clone of 1bf3970 (ECO of ``_082475_``): rf_slice SIGNOFF PASS (28), rf_top SIGNOFF OPEN (27 passed, drc among them; ir and goals open); scripts pass but check-ir, on its listed VDD row
     - +4.4
     - 0
     - +4.1
     - 150
     - 0
     - 153,708
     - 15,515.5
     - 96,932
     - signoff
   * - ci-6
     - both
     - ``.ci/run`` on a clean clone of b9b2435 with an empty HOME, at low priority beside sign-off runs: CI PASS in 42.8 minutes
     - +4.4
     - 0
     - +4.1
     - 150
     - 0
     - 153,708
     - 15,515.5
     - 96,932
     - signoff
   * - make-signoff-4
     - both
     - the release 1.1 run: ``make -j2 signoff`` on a clean clone of b9b2435 (ECO of ``_082475_`` and ``_062664_``), started a second time in the same clone after the first lost its slice run to the out-of-memory killer: rf_slice SIGNOFF PASS (28), rf_top SIGNOFF OPEN (27 passed, drc among them; ir and goals open); scripts pass but check-ir, on its listed VDD row
     - +4.4
     - 0
     - +4.1
     - 150
     - 0
     - 153,708
     - 15,515.5
     - 96,932
     - signoff
   * - flat-7
     - ``rf_top``
     - flat timing in make-signoff-4: +4.4 ps setup, +2.8 ps hold (FF), as flat-5
     - +4.4
     - 0
     - +2.8
     - 
     - 
     - 
     - 
     - 
     - signoff
   * - rule-scan-1
     - ``rf_top``
     - the kit deck's rule V0.M1.AUX.3 alone in KLayout over the whole GDS of release 1.0 (make-signoff-2): two markers, at ``_082475_`` and ``_062664_``, none in the slices
     -
     -
     -
     -
     - 2
     -
     -
     -
     - eco
   * - rule-scan-2
     - ``rf_top``
     - the same rule alone over the whole GDS of make-signoff-4: no marker
     -
     -
     -
     -
     - 0
     -
     -
     -
     - eco
   * - release-slice-2
     - ``rf_slice``
     - ``signoff run --release`` on the release 1.1 build: SIGNOFF PASS, 29 checks passed, record included
     - +11.8
     -
     - +4.5
     -
     - 0
     -
     -
     -
     - signoff
   * - release-top-1
     - ``rf_top``
     - ``signoff run --release`` on the release 1.1 build: SIGNOFF FAIL, 28 checks passed (drc, levels and record among them); failed ir (its tool row) and goals (the two throughput figures), which the release bars do not let stay open
     - +10.9
     -
     - +2.6
     -
     - 0
     -
     -
     -
     - signoff
   * - ci-7
     - both
     - ``.ci/run`` on a clean clone of 0329fe8 (release 1.1 with its records) with an empty HOME, alone on the machine: CI PASS in 32.5 minutes
     - +4.4
     - 0
     - +4.1
     - 150
     - 0
     - 153,708
     - 15,515.5
     - 96,932
     - signoff
   * - handoff-4
     - both
     - ``make handoff`` and ``make handoff-compare`` on the release 1.1 build at b9b2435: 27 files, every comparison passed (largest Liberty difference 1.1 ps)
     -
     -
     -
     -
     -
     -
     -
     -
     - handoff
   * - open-1 to open-20
     - both
     - each project check on copies of release 1.1 inputs with one miss put in: it ends on OPEN with the miss listed in a scratch copy of signoff/pending, and on FAIL with it unlisted; make signoff's summary shows an open and a failed check-ir
     -
     -
     -
     -
     -
     -
     -
     -
     - own_checks
   * - unit-1
     - both
     - ``make unit``: the twelve unit benches on the RTL, every one passed
     -
     -
     -
     -
     -
     -
     -
     -
     - mutants_baseline
   * - unit-2
     - both
     - ``make unit`` on hand copies of eleven survivors of make-signoff-4, each in its own unit: every copy failed its bench
     -
     -
     -
     -
     -
     -
     -
     -
     - mutants_baseline
   * - mutants-2
     - ``rf_slice``
     - sign-off bench and mutants after the unit benches: 26 of 30 and 19 of 20 caught, the draw and verdicts of make-signoff-4
     -
     -
     -
     -
     -
     -
     -
     -
     - mutants_baseline
   * - mutants-3
     - ``rf_top``
     - sign-off bench and mutants after the unit benches: 26 of 30 and 17 of 20 caught, the draw and verdicts of make-signoff-4
     -
     -
     -
     -
     -
     -
     -
     -
     - mutants_baseline
   * - top-21
     - ``rf_top``
     - floorplan to route with the spine macros on the strap pattern, rows ending within 1.35 um of both rails, and an M6 VSS strap at the slices' pin middle, 8 router threads
     - +0.6
     - 0
     - +6.4
     - 10
     - 0
     - 153,708
     - 15,335.9
     - 94,753
     - ir_grid
   * - signoff-top-11
     - ``rf_top``
     - sign-off levels, power and ir on top-21: ir 2.79% VDD (19.5 mV at u_slice0's pin middle, as before) and 3.08% VSS (21.5 mV, from 8.06%); power 440.6 mW
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - ir-11
     - ``rf_top``
     - the IR check as CI runs it on top-21: 1.79% VDD at the top row of the spine under u_slice2, 1.54% VSS at the spine's east end
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - ir-12
     - ``rf_top``
     - the IR check on top-21 with signoff-top-11's power table: 2.23% VDD at the top row of the spine, 1.75% VSS
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - top-22
     - ``rf_top``
     - top-21 with M6 straps added at the top of the spine's rows (VDD) and at the slices' pin bottom (VSS)
     - -9.6
     - -9.6
     - +8.5
     - 6
     - 0
     - 153,708
     - 15,466.7
     - 99,224
     - top_closure
   * - eco-2
     - ``rf_top``
     - a second round of routed repair in the ECO stage on top-22, not kept
     - -8.9
     - -8.9
     - +8.5
     -
     - 0
     -
     -
     -
     - top_closure
   * - top-23
     - ``rf_top``
     - top-22 with the page parser's header-check register clocked one buffer late
     - +0.6
     - 0
     - +8.3
     - 9
     - 0
     - 153,708
     - 15,342.4
     - 99,212
     - top_closure
   * - ir-13
     - ``rf_top``
     - the IR check as CI runs it on top-23: 1.59% VDD and 1.48% VSS, both at the spine's east end; 0.21% at the slice joins
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - flat-8
     - ``rf_top``
     - flat timing of top-23 with the slice: three port paths below zero, counted from the mean of every register's clock
     - -4.6
     - -11.0
     - +4.5
     -
     -
     -
     -
     -
     - top_closure
   * - rule-scan-3
     - ``rf_top``
     - rule V0.M1.AUX.3 alone over top-23's whole GDS in 40 um tiles on ten threads, 6 minutes: one marker, in _075917_
     -
     -
     -
     -
     - 1
     -
     -
     -
     - eco
   * - rule-scan-4
     - ``rf_top``
     - the same tiled scan on release 1.1's routed GDS before its ECO stage, 13 minutes on four threads: the two sites of rule-scan-1
     -
     -
     -
     -
     - 2
     -
     -
     -
     - eco
   * - eco-3
     - ``rf_top``
     - the ECO stage moving _075917_ one site on top-23: three opens on its input nets, so no extraction
     -
     -
     -
     -
     - 3
     -
     -
     -
     - eco
   * - eco-4
     - ``rf_top``
     - the same with the cell moved two sites: three opens
     -
     -
     -
     -
     - 3
     -
     -
     -
     - eco
   * - eco-5
     - ``rf_top``
     - the same with the cell moved eight sites: three opens
     -
     -
     -
     -
     - 3
     -
     -
     -
     - eco
   * - top-24
     - ``rf_top``
     - top-23 with the routed repair aiming for 10 ps of setup (the release 1.2 layout)
     - +0.6
     - 0
     - +8.3
     - 9
     - 0
     - 153,708
     - 15,345.3
     - 99,247
     - top_closure
   * - flat-9
     - ``rf_top``
     - flat timing of top-24 with the slice, both modes at every corner
     - +0.6
     - 0
     - +4.5
     -
     -
     -
     -
     -
     - top_closure
   * - ir-14
     - ``rf_top``
     - the IR check as CI runs it on top-24: 1.59% VDD and 1.48% VSS, both at the spine's east end
     -
     -
     -
     -
     -
     -
     -
     -
     - ir_grid
   * - rule-scan-5
     - ``rf_top``
     - the tiled V0.M1.AUX.3 scan on top-24's whole GDS, 8 minutes on six threads: the one marker of rule-scan-3
     -
     -
     -
     -
     - 1
     -
     -
     -
     - eco
   * - release-slice-3
     - ``rf_slice``
     - ``signoff run --release`` on the slice of the development build, whose GDS equals release 1.1's byte for byte: SIGNOFF PASS, 29 checks
     - +11.8
     -
     - +4.5
     -
     - 0
     -
     -
     -
     - signoff
   * - make-signoff-5
     - both
     - ``make -j2 signoff SIGNOFF_JOBS=6`` on a clean clone of 5ebb722 (release 1.2), 98 minutes: slice SIGNOFF PASS 28; top SIGNOFF FAIL 26 passed, failed electrical (two pins 5.9 ps over the slew limit), open ir (2.79% VDD, 3.08% VSS) and goals; every script passed, the IR check at 1.79% VDD and 1.68% VSS with the sign-off power table
     - +0.4
     - 0
     - +8.0
     -
     - 0
     - 153,708
     - 15,345.3
     - 99,247
     - signoff
   * - ci-8
     - both
     - ``.ci/run`` on a clean clone of 5ebb722 with an empty HOME, beside make-signoff-5 and the top's release run: CI PASS in 42.7 minutes
     - +0.6
     - 0
     - +8.3
     - 9
     - 0
     - 153,708
     - 15,345.3
     - 99,247
     - signoff
   * - handoff-5
     - both
     - ``make handoff`` and ``make handoff-compare`` on the release 1.2 build: 27 files, every comparison passed (largest Liberty difference 1.2 ps)
     -
     -
     -
     -
     -
     -
     -
     -
     - handoff
   * - release-top-2
     - ``rf_top``
     - ``signoff run --release`` on the top of the development build, equal to the release build's (strmcmp): SIGNOFF FAIL, 27 passed, failed ir, electrical and goals, the listed items
     - +0.4
     -
     - +8.0
     -
     - 0
     -
     -
     -
     - signoff
   * - fn-1
     - ``rf_top``
     - ``signoff run --only design,bench,coverage,mutants`` on the first built dispatch change: bench and coverage pass; mutants 25 of 30 (survivor 5 new)
     -
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - top-25
     - ``rf_top``
     - the first built dispatch change at spine density 0.42, to the ECO stage; die over the specification's 154,000 um2
     - +5.0
     - 0
     - +8.0
     - 3
     - 0
     - 156,470
     - 16,734.3
     - 110,400
     - top_closure
   * - fn-2
     - ``rf_top``
     - as fn-1 on the release 1.3 RTL with the extra bench's fifteen runs and the dispatch checker: bench and coverage pass; ``rows_per_cycle`` 15.849, ``uneven`` 13.462, ``port16`` 13.741, chunk gap 82; mutants 25 of 30
     -
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - top-26
     - ``rf_top``
     - release 1.3 RTL at spine density 0.455, to the ECO stage: the bound memory's read address at -0.2 ps
     - -0.2
     - -0.2
     - +1.6
     - 20
     - 0
     - 153,844
     - 16,044.1
     - 103,128
     - top_closure
   * - make-signoff-6
     - both
     - ``make -j2 signoff`` on a clean clone of c5cd66c (top-26's layout), stopped during the top's drc once top-27 was built: slice SIGNOFF PASS 28; top slack passed in sign-off's extraction, electrical open (5 scan-enable pins 0.6 ps over the slew limit), ir open (3.75% VDD, 2.93% VSS), mutants open (25 of 30); flat timing -0.2 ps
     -
     -
     -
     -
     -
     -
     -
     -
     - signoff
   * - top-27
     - ``rf_top``
     - top-26 with the bound memory's read clock one leaf buffer later (the release 1.3 layout)
     - +8.6
     - 0
     - +6.9
     - 8
     - 0
     - 153,844
     - 16,190.1
     - 105,280
     - top_closure
   * - rule-scan-6
     - ``rf_top``
     - the tiled V0.M1.AUX.3 scan on top-27's whole GDS: 5 markers, in five cells
     -
     -
     -
     -
     - 5
     -
     -
     -
     - eco
   * - make-signoff-7
     - both
     - ``make -j2 signoff SIGNOFF_JOBS=6`` on a clean clone of 5fa3a56 (top-27 with an empty ECO list), the top's step run again alone after the kernel stopped it for memory: slice SIGNOFF PASS 28; top SIGNOFF FAIL 24 passed, failed drc (3 V0.M1.AUX.3 markers) and electrical (the stale slew row), open ir (3.75% VDD, 2.93% VSS), mutants (25 of 30) and goals; port skew 23.9 ps, power 443.6 mW; every script passed
     - +4.6
     - 0
     - +6.6
     -
     - 3
     - 153,844
     - 16,190.1
     - 105,280
     - signoff
   * - release-slice-4
     - ``rf_slice``
     - ``signoff run --release`` on the slice of the development build: SIGNOFF FAIL, 28 passed, record failed on release 1.2's testbench figures in runs/signoff.csv
     - +11.8
     -
     - +4.5
     -
     - 0
     -
     -
     -
     - signoff
   * - handoff-6
     - both
     - ``make handoff`` and ``make handoff-compare`` on the development build of release 1.3: 27 files, every comparison passed (largest Liberty difference 2.9 ps)
     -
     -
     -
     -
     -
     -
     -
     -
     - handoff
   * - release-slice-5
     - ``rf_slice``
     - as release-slice-4 with make-signoff-7's figures in runs/signoff.csv: SIGNOFF PASS, 29 checks
     - +11.8
     -
     - +4.5
     -
     - 0
     -
     -
     -
     - signoff
   * - eco-6
     - ``rf_top``
     - the ECO stage on top-27 with the five cells of rule-scan-6 in its list: moved 0.054 to 0.702 um, their nets routed again with no marker or open (the release 1.3 layout)
     - +8.6
     - 0
     - +6.9
     -
     - 0
     - 153,844
     - 16,190.1
     - 105,280
     - eco
   * - rule-scan-7
     - ``rf_top``
     - the tiled V0.M1.AUX.3 scan on eco-6's whole GDS: no marker
     -
     -
     -
     -
     - 0
     -
     -
     -
     - eco
   * - release-top-3
     - ``rf_top``
     - ``signoff run --release`` on the top of the development build, stopped after nine minutes to free memory for make-signoff-7
     -
     -
     -
     -
     -
     -
     -
     -
     - signoff
   * - ci-9
     - both
     - ``.ci/run`` on a clean clone of 5fa3a56 beside make-signoff-7's top: stopped by the kernel for memory during the function checks
     -
     -
     -
     -
     -
     -
     -
     -
     - signoff
   * - release-top-4
     - ``rf_top``
     - as release-top-3, stopped after 15 minutes to free memory for a CI run
     -
     -
     -
     -
     -
     -
     -
     -
     - signoff
   * - ci-10
     - both
     - ``.ci/run`` on a clean clone of df386e5: the kernel stopped its top route for memory beside make-signoff-8
     -
     -
     -
     -
     -
     -
     -
     -
     - signoff
   * - release-top-5
     - ``rf_top``
     - as release-top-3: ended with Python tracebacks when the disk filled
     -
     -
     -
     -
     -
     -
     -
     -
     - signoff
   * - make-signoff-8
     - both
     - ``make -j2 signoff SIGNOFF_JOBS=6`` on a clean clone of df386e5 (release 1.3): slice SIGNOFF PASS 28; top SIGNOFF OPEN 26 passed, open only the listed ir (3.75% VDD, 2.93% VSS), goals and mutants (25 of 30); drc passed; port skew 23.9 ps, power 443.6 mW; every script passed, the IR check at 1.90% VDD and 1.70% VSS with the sign-off power table; the top's step, the IR check and two scripts run again in the same clone after the disk filled
     - +4.6
     - 0
     - +6.5
     -
     - 0
     - 153,844
     - 16,190.1
     - 105,280
     - signoff
   * - ci-11
     - both
     - ``.ci/run`` on a clean clone of df386e5 with an empty HOME, beside make-signoff-8's top: CI PASS in 43.0 minutes
     - +8.6
     - 0
     - +6.9
     - 8
     - 0
     - 153,844
     - 16,190.1
     - 105,280
     - signoff
   * - throughput-1
     - ``rf_top``
     - ``make throughput THROUGHPUT_JOBS=8`` on 6559406 (release 1.3 RTL): 44 workloads at four seeds, every result as the model's; worst 15.768 rows a cycle at 12 bits a row (offset 0 at 0 to 200 bits), 8.238 over mixes of 15.5 to 16 bits a row with long blocks, 12.927 with every eighth block at 40 bits
     -
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - throughput-2
     - ``rf_top``
     - ``make throughput THROUGHPUT_JOBS=4`` on 8656803 (the mended RTL): 44 workloads at four seeds, every result as the model's; worst 15.768 at 12 bits a row and 8.238 over the mixes, as throughput-1; 19 workloads moved by at most 0.042
     -
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - top-28
     - ``rf_top``
     - detailed route on release 1.3's slice, with the mends of faults 1 and 5 (5730639); the ECO stage stopped on release 1.3's list
     - -68.4
     - -103
     - +4.5
     - 28
     - 0
     - 153,844
     - 16,002.6
     - 101,282
     - rtl_mends
   * - top-29
     - ``rf_top``
     - detailed route on release 1.3's slice, with the mends of faults 1, 3, 4 and 5 (1427744)
     - -19.8
     - -280
     - +7.4
     - 16
     - 0
     - 153,844
     - 15,992.7
     - 101,303
     - rtl_mends
   * - slice-7
     - ``rf_slice``
     - detailed route, GDS, views, with the mended rebuilder (6b7ad20)
     - +11.2
     - 0
     - +4.7
     - 0
     - 0
     - 26,425
     - 11,445.4
     - 72,379
     - rtl_mends
   * - top-30
     - ``rf_top``
     - detailed route over slice-7, every mend (6b7ad20)
     - +8.3
     - 0
     - +5.3
     - 142
     - 0
     - 153,844
     - 16,400.9
     - 104,828
     - rtl_mends
   * - top-31
     - ``rf_top``
     - top-30 with the bound memory's readies and response registers a leaf buffer early; stopped before routing, not needed
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - rule-scan-8
     - ``rf_top``
     - the tiled V0.M1.AUX.3 scan on top-30's whole GDS: 2 markers, in ``_082446_`` and ``_094449_``
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - eco-7
     - ``rf_top``
     - ECO stage on top-30 moving the two cells: 6 opens on M1 at their pins, more nets than tracks; extraction refused, so the timing is on global-route parasitics
     - -47.4
     -
     - +6.3
     -
     - 8
     -
     -
     -
     - rtl_mends
   * - eco-8
     - ``rf_top``
     - ECO stage with the nets within 2 um of the moved cells routed again (297 nets): no marker
     - +8.3
     - 0
     - +5.3
     -
     - 0
     - 153,844
     -
     -
     - rtl_mends
   * - rule-scan-9
     - ``rf_top``
     - the same scan on eco-8's GDS: no marker
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - mutants-4
     - ``rf_top``
     - sign-off's mutant check alone on the mended RTL (6b7ad20's): 26 of 30 caught, 17 of 20 of the control logic
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - make-signoff-9
     - both
     - ``make -j2 signoff`` on a clean clone of 61db6bb, stopped in the slice's sign-off: design failed on the four PREDICATES overrides in rf_top, and gatesim, power, ir and mutants could not build the bench over the slice's netlist
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - ci-12
     - both
     - ``.ci/run`` on a clean clone of 61db6bb, stopped with make-signoff-9
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - make-signoff-10
     - both
     - ``make -j2 signoff`` on a clean clone of 89999aa, stopped during the slice's sign-off (every slice check that had ended passed); route and ECO summaries equal top-30's and eco-8's; flat timing failed shift-mode hold at the fast corner by 5.7 ps
     - +8.3
     - 0
     - +5.3
     -
     - 0
     - 153,844
     -
     -
     - rtl_mends
   * - ci-13
     - both
     - ``.ci/run`` on a clean clone of 89999aa, stopped after its flat timing failed as make-signoff-10's did; the mutant, coverage and bench checks at the top had passed
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - eco-9
     - ``rf_top``
     - eco-8 with two BUFx2 in front of the reset side of the bound memory's read-enable gate: no marker; flat timing passes in every mode and corner
     - +8.3
     - 0
     - +5.3
     -
     - 0
     - 153,844
     -
     -
     - rtl_mends
   * - rule-scan-10
     - ``rf_top``
     - the tiled V0.M1.AUX.3 scan on eco-9's GDS: no marker
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - handoff-7
     - both
     - ``make handoff`` and ``make handoff-compare`` in make-signoff-11's clone: 27 files, every comparison passed (largest Liberty difference 1.1 ps)
     -
     -
     -
     -
     -
     -
     -
     -
     - handoff
   * - ci-14
     - both
     - ``.ci/run`` on a clean clone of 366391e, stopped after the top's synthesis failed on the stale ``-param PREDICATES``
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - ci-15
     - both
     - ``.ci/run`` with an empty HOME on a clean clone of e2a07ad, beside make-signoff-11: CI PASS in 50.8 minutes
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_mends
   * - make-signoff-11
     - both
     - ``make -j2 signoff`` on a clean clone of 366391e, pulled to e2a07ad after the top's synthesis stopped, and the top's step, the scripts and check-ir run again in the clone: slice SIGNOFF PASS 27; top SIGNOFF OPEN 26 passed (ir tool row and goals open); scripts PASS but check-ir (VDD 2.426%, now listed)
     - +1.1 (sign-off)
     - 0
     - +5.7 (sign-off)
     -
     - 0
     - 153,844
     - 16,401.1
     - 104,830
     - signoff
   * - top-32
     - ``rf_top``
     - detailed route with the page parser's mend (962e336) over slice-7's layout; hold buffers from global route on the port paths
     - -37.5
     - -218
     - +7.1
     - 18
     - 0
     - 153,844
     - 16,520.6
     - 105,143
     - error_chunk
   * - eco-10
     - ``rf_top``
     - ECO stage on top-32: 43 hold buffers that setup can't afford taken out (target 10 ps), routed repair with the worst ends; sign-off's slack check -0.25 ps (``out_ready`` to ``out_data[5]``), flat timing +6.8 / +4.7 ps
     - +3.9
     - 0
     - +7.8
     -
     - 0
     - 153,844
     - 16,762.1
     - 107,188
     - error_chunk
   * - eco-11
     - ``rf_top``
     - ECO stage at a 25 ps target: 91 hold buffers out; sign-off's slack check +4.5 / +7.2 ps, flat timing +10.2 / +4.7 ps
     - +10.2
     - 0
     - +7.7
     -
     - 0
     - 153,844
     - 16,530.3
     - 105,273
     - error_chunk
   * - rule-scan-11
     - ``rf_top``
     - the tiled V0.M1.AUX.3 scan on eco-11's GDS: 1 marker, in ``_083338_``
     -
     -
     -
     -
     -
     -
     -
     -
     - error_chunk
   * - eco-12
     - ``rf_top``
     - eco-11 with ``_083338_`` moved 1.836 um and 149 nets within 2 um routed again; sign-off's slack check +6.5 / +7.2 ps, flat timing +10.0 / +4.7 ps (shift mode the same)
     - +10.0
     - 0
     - +7.7
     -
     - 0
     - 153,844
     - 16,531.8
     - 105,289
     - error_chunk
   * - rule-scan-12
     - ``rf_top``
     - the tiled V0.M1.AUX.3 scan on eco-12's GDS: no marker
     -
     -
     -
     -
     -
     -
     -
     -
     - error_chunk
   * - ci-16
     - both
     - ``.ci/run`` with an empty HOME on a clean clone of 1cde070, beside make-signoff-12: CI PASS in 46.3 minutes
     -
     -
     -
     -
     -
     -
     -
     -
     - error_chunk
   * - make-signoff-12
     - both
     - ``make -j2 signoff`` on a clean clone of 1cde070 (142 minutes): slice SIGNOFF PASS 27; top SIGNOFF OPEN 26 passed (ir tool row and goals open); every script PASS, check-ir 1.682% VDD and 1.649% VSS
     - +6.5 (sign-off)
     - 0
     - +7.2 (sign-off)
     -
     - 0
     - 153,844
     - 16,531.8
     - 105,289
     - signoff
   * - handoff-8
     - both
     - ``make handoff`` and ``make handoff-compare`` in make-signoff-12's clone: 27 files, every comparison passed (largest Liberty difference 2.5 ps)
     -
     -
     -
     -
     -
     -
     -
     -
     - handoff
   * - ci-17
     - both
     - ``.ci/run`` with an empty HOME on a clean clone of 0925c9c, alone: CI PASS in 41.9 minutes
     -
     -
     -
     -
     -
     -
     -
     -
     - error_chunk
   * - top-33
     - ``rf_top``
     - detailed route with the page parser's mend (c728d86) over the unchanged slice (its netlist and route summary equal slice-7's), in make-signoff-13's clone
     - +7.8
     - 0
     - +3.8
     - 17 (21 at global route)
     - 0
     - 153,844
     - 16,642.6
     - 107,417
     - pending_chunk
   * - eco-13
     - ``rf_top``
     - ECO stage on top-33 with no cell listed: 1 hold buffer that setup can't afford taken out, routed repair with the worst ends; port registers' spread 6.4 / 5.5 / 5.4 ps (slow, typical, fast)
     - +11.2
     - 0
     - +8.5
     -
     - 0
     - 153,844
     - 16,698.0
     - 108,131
     - pending_chunk
   * - rule-scan-13
     - ``rf_top``
     - the tiled V0.M1.AUX.3 scan on eco-13's GDS, 16 minutes on four threads beside the sign-off: no marker
     -
     -
     -
     -
     -
     -
     -
     -
     - pending_chunk
   * - ci-18
     - both
     - ``.ci/run`` with an empty HOME on a clean clone of 1f02f9d, beside make-signoff-13 and rule-scan-13: CI PASS in 78.6 minutes (``rf_top_pending_chunk`` 63 of 63)
     -
     -
     -
     -
     -
     -
     -
     -
     - pending_chunk
   * - make-signoff-13
     - both
     - ``make -j2 signoff`` on a clean clone of 1f02f9d (199 minutes): slice SIGNOFF PASS 27; top SIGNOFF OPEN 26 passed (ir tool row and goals open); every script PASS, check-ir 1.829% VDD and 1.751% VSS
     - +2.0 (sign-off)
     - 0
     - +8.2 (sign-off)
     -
     - 0
     - 153,844
     - 16,698.0
     - 108,131
     - signoff
   * - handoff-9
     - both
     - ``make handoff`` and ``make handoff-compare`` in make-signoff-13's clone: 27 files, every comparison passed (largest Liberty difference 2.4 ps)
     -
     -
     -
     -
     -
     -
     -
     -
     - handoff
   * - ci-20
     - both
     - ``.ci/run`` with an empty HOME on a clean clone of 5e57172, alone: CI PASS in 36.3 minutes (``rf_top_pending_chunk`` and ``rf_top_pending_chunk20`` 63 of 63)
     -
     -
     -
     -
     -
     -
     -
     -
     - pending_chunk

Die areas are the outline sizes that the records give (slice-1 100 x 262
um, slice-2 116.2 x 241.9 um, top-1 and top-2 494.2 x 303.2 um, top-4 and
top-5 480.4 x 320.5 and 320.2 um, slice-4 120.5 x 218.7 um, top-6 511.5 x
299.4 um). The figures of slice-6 and top-15 are from the route summaries
of a rebuild of those layouts whose summaries matched them (120.528 x
219.240 um, 11,599.3 um2 of cells and 73,952 cells at the slice; 511.488 x
300.780 um, 14,837.3 um2 and 93,884 at the top, where the summary
counts fill and tap cells apart). Slice-1, slice-2 and top-1 to top-3 once held their cell area
in the column for cells: those slices had about 72,000 cells and those
tops about 58,500, so 12,565 and the like can only be um2, and their cell
counts were not recorded. For the other runs the records keep the cell
count alone.

The rows slice-5, top-9 and flat-2 come from the layouts built at commit
a2e3d2f. The rows slice-6, top-11, flat-3, signoff-slice-3 and
signoff-top-2 come from the layouts built at commit 540123e; a rebuild
from a clean build folder at that commit gave the same summaries
(+11.4 ps and 73,952 cells at the slice, -13.9 ps and 94,255 cells at the
top, -20.1 ps flat). The slice is unchanged since. The rows top-15,
flat-4, signoff-top-3, signoff-top-4, signoff-top-5 and ir-1, and the README's figures,
come from the layout built at commit c2992e6. The row handoff-1 comes from
a build at commit 1c39cca that gave the same summaries as slice-6 and
top-15. The rows drc-1 and drc-slice-1 come from that build. The rows
make-signoff-1 and ci-3 come from clean clones of commit 2f11e8c, whose
layouts gave the same route summaries as slice-6 and top-15, and ir-5
from a build of the same layouts; the README's sign-off figures are those
of make-signoff-1.

The rows top-19, flat-5 and signoff-top-9 come from the end-of-pass
layout built at commit 8d27639, whose RTL and flow equal the release's.
The rows make-signoff-2, flat-6, release-slice-1 and handoff-2, and the
README's figures, come from the release build: a clean clone of commit
0da18fa, built from an empty build folder, then pulled to the release
commit 7f6b2f5, which changes only ``signoff/pending``, so that nothing
was rebuilt. Its route summaries equal those of slice-6 and top-19.

The rows eco-1 and rule-scan-1 read the release 1.0 build. The rows
make-signoff-3, ci-6 and ci-7 come from clean clones of commits 1bf3970,
b9b2435 and 0329fe8. The rows make-signoff-4, flat-7, rule-scan-2, release-slice-2,
release-top-1 and handoff-4, and the README's figures, come from the
release 1.1 build, a clean clone of b9b2435 whose route summaries equal
those of slice-6 and top-19.

The rows open-1 to open-20 read copies of files of the release 1.1 build,
some changed to hold one miss, and files of the checkout. They ran no
layout, synthesis or sign-off.

RTL freeze: the RTL was frozen at commit a2e3d2f. The README lists every
change since, with its commit.

The rows top-28 and top-29 come from builds of main on this machine as the
mends landed. The rows throughput-2, slice-7, top-30, top-31, rule-scan-8,
eco-7, eco-8, rule-scan-9 and mutants-4 come from builds of the mended RTL
(eco-8 with the ECO stage of commit 03578c0 and the list of f408f7a;
eco-9 with the hold list of 366391e). The rows make-signoff-11, handoff-7
and ci-15 come from the release 1.4 build at e2a07ad.

The rows top-32, eco-10, eco-11, rule-scan-11, eco-12 and rule-scan-12
come from one build folder on this machine, over the slice of slice-7
built again with equal summaries: top-32 at 962e336, eco-10 and eco-11
with the ECO stage of 525c894 at targets of 10 and 25 ps, and eco-12 with
the list of 1cde070. Their sign-off figures are from runs of the sign-off
command's slack check alone on those builds. The rows make-signoff-12,
handoff-8 and ci-16, and the README's figures, come from the release 1.5
build at 1cde070; ci-17 ran on 0925c9c, which changes only records and
documents after it.
