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
     - area (um2)
     - record
   * - slice-1
     - ``rf_slice``
     - detailed route
     - -43.3
     - -3,034
     - +9.7
     - 0
     - 0
     - 12,565 cells
     - slice_closure
   * - slice-2
     - ``rf_slice``
     - detailed route, GDS, views
     - +19.7
     - 0
     - +5.2
     - 0
     - 0
     - 12,725 cells
     - slice_closure
   * - top-1
     - ``rf_top``
     - placement
     - -28.3
     - -122
     - +11.8
     -
     -
     - 12,518 cells
     - top_first_route
   * - top-2
     - ``rf_top``
     - detailed route (unclean)
     - -29.2 (after the tree)
     - -524
     - +5.0
     - 2,900
     - 9,346
     - 13,519 cells
     - top_first_route
   * - top-3
     - ``rf_top``
     - detailed route, GDS
     - -20.6
     - -45.9
     - +1.7
     - 6
     - 0
     - 15,057 cells
     - top_first_route
   * - slice-3
     - ``rf_slice``
     - detailed route, GDS, views (CI, PREDICATES 13)
     - +20.2
     - 0
     - +5.5
     - 0
     - 0
     - 75,960 cells
     - slice_closure
   * - slice-4
     - ``rf_slice``
     - detailed route, GDS, views (outline for the spine's area)
     - +13.8
     - 0
     - +5.6
     - 0
     - 0
     - 72,837 cells
     - top_closure
   * - top-4
     - ``rf_top``
     - detailed route, GDS (CI, PREDICATES 13)
     - -61.1
     - -255
     - -2.3
     - 2
     - 0
     - 90,360 cells
     - top_closure
   * - top-5
     - ``rf_top``
     - detailed route, GDS
     - +16.1
     - 0
     - +3.7
     - 1
     - 0
     - 96,725 cells
     - top_closure
   * - top-6
     - ``rf_top``
     - detailed route, GDS (1.71:1)
     - +0.6
     - 0
     - +0.6
     - 6
     - 0
     - 92,981 cells
     - top_closure
   * - bench-1
     - ``rf_top``
     - testbench, 11 runs: 8 pass, 3 fail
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
     - mutants_baseline
