Slice timing closure
====================

The first full slice run (``make slice`` at PREDICATES 16, 100 x 262 um)
routed with no router DRC marker, on M1 to M5, but missed the clock after
extraction. Lines from its route summary::

    setup_wns_ps -43.3
    setup_tns_ps -3034.3
    hold_wns_ps 9.7

The worst paths were the 64-bit compares in ``u_compare_bank`` and the
table read from a macro through the key compare into
``u_rebuild.u_rebuilder...u_context.accept``. The table macros sat at the
slice's edges and were clocked about 50 ps late against the flops, because
the tree builder put them on a branch of their own.

We made three changes for the next run: synthesis at a higher effort, which
shortened the compares; a copy of the nearest leaf clock buffer for each
table macro after the tree, which brought its clock edge from 115 ps to
43 ps, with the flops; and repair settings that close every endpoint within
reach. The outline was also derived from the top's 1.7:1 ratio instead of
a fixed 100 um width, giving 116.2 x 241.9 um at 63.0% starting
utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run slice-1
     - run slice-2
   * - routed setup WNS, slow (ps)
     - -43.3
     - +19.7
   * - routed hold WNS, fast (ps)
     - not timed
     - +5.2
   * - shift mode setup / hold (ps)
     - not timed
     - +7,572 / +5.2
   * - router DRC markers
     - 0
     - 0
   * - SLVT share
     - 19.2%
     - 13.7%

A trial at PREDICATES 13 gave 112.8 x 234.9 um, routed +12.5 ps setup and
+4.8 ps hold. The fast-corner hold margin is 5 ps, and flat timing at the
top has been seen to run 4 to 6 ps worse, so it is watched there. The
sign-off command was not run on these layouts.
