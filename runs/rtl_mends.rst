Five RTL faults of release 1.3 and the new layout
=================================================

Release 1.3 had five faults in its RTL. Three were serious: a top
elaborated at more than 13 predicates filtered wrongly, and two kinds of
malformed page that the Interface document tells the filter how to handle
hung it. Each fault got a unit testbench first, written from the documents
by someone other than the author of its mend, and seen to fail on the
release RTL. Each was then mended at its cause, and both levels were laid
out once more. This record keeps the story of each fault, its test and the
runs.

Faults, tests and mends
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - testbench (``tb/unit``), failing line on release 1.3
     - mend
   * - 1: the four slices were elaborated at their default of 13
       predicates whatever the top's ``PREDICATES``; at 20, predicates 13
       to 19 were dropped without an error
     - ``rf_top_predicates``: ``slices built for 13, 13, 13 and 13
       predicates, the top for 20``, then row 0 ``00`` where ``02`` is due
       and 73 rows wrong
     - 07f0224 (after d070d58, see below): the top and the slice's
       default take ``PREDICATES`` from one constant, ``RF_PREDICATES`` of
       ``rf_pkg``; the top's synthesis refuses a slice built at another
       value
   * - 2: a rebuild of one search just after a commit ran to 35 cycles
       against 28
     - ``rf_top_rebuild_time``: ``pass 5, 9 entries: slice 2 took 30
       cycles from its start``; 477 of 4,000 rebuilds over budget, and
       ``rebuild_worst`` down to -7
     - 30803a6: a search starts at the highest power of two below the
       table's entry count; a search that has ended keeps its last compare
       while its bound's last word is still due
   * - 3: a pass-end flag on a page that gives no rows left the pass
       active for good
     - ``rf_top_empty_end``: ``rows0: pass active still 1 4350 cycles
       after the pass-end page's last beat was taken``, and the same for
       kinds 2 and 3
     - 44e1a80: the flag counts on every page but a table, and such a pass
       is closed by one egress beat of 0 rows with page end and pass end
   * - 4: a chunk whose only data pages had header errors never got its
       marker, and the filter stopped
     - ``rf_top_bad_chunk``: ``A, falling: 600 of 900 rows and 0 pass ends
       after 20000 cycles``; every case of input A hung, the second passes
       of input B gave no rows, and the bound memory was read 156 times
       after a pass had ended
     - 827e0fd: a page with a header error counts for the chunk order like
       any data page
   * - 5: the status snapshot's payload was loaded again one ``clk`` cycle
       after a core reset withdrew its request, while the register side
       could still take it
     - ``rf_csr_snapshot_hold``: ``snapshot payload changed while the
       register side's synchronized request is 1``, 97 times in 400 resets
     - 5730639: no load while the early reset is asserted

Fault 2's trace, from a scratch testbench at the rated clocks, showed no
request open when the configuration items came, so no bound word was
thrown away at the top. The cycles went to the shared fetch: the four
slices' first bounds take 12 cycles of the bound memory, so the last slice
began its search 10 cycles after the first, and every search cost nine
probes (18 cycles) whatever the table's size. A table that completes just
after a commit is small, so its search is now short; a large table takes
long enough to arrive that the bounds are in first. The worst rebuild of
one search is now 21 cycles after a commit and 26 with the bound fetched
ahead, as the Specification (Rebuild time) derives. ``rf_top_rebuild_time``
then read at most 21 cycles from the status register and 23 by its own
count from the table bus, over 4,000 rebuilds. The shorter search showed a
fault that the old one hid: a search that ended before its bound's third
word lost its last compare and encoded the bound from entry 0. The top's
bound server sends the third word one cycle after the second, so only a
unit testbench shows it; ``rf_rebuild_late_word`` fails with that fix
taken out (``slice 1 chunk 2 bound 1 (24 bytes, table of 2, word 2 delay
18): got 451ab45680000000/36/0, expected ad15a2b400000000/33/0``, 518
errors).

``rf_top_empty_end`` was first written while the egress of such a pass was
still open, and allowed a 0-row beat only once pass active had fallen.
Once the Interface document (Passes) gave the closing beat, the testbench
checked it: exactly one beat, equal to 0 rows with page end and pass end,
after all the good page's rows and as the pass's last beat. With the
expected word changed to pass end alone it failed, as it must.

After the mends, every unit testbench passes (22), and the sign-off
testbench passes all its runs at both levels. Its figures moved in one
place: ``port16_rows_per_cycle`` went from 13.741 to 13.119, because the
window of that run starts at a page end that now comes earlier while its
port-limited end stays where it was. Every page's results leave at the
same cycle or earlier. The rebuild tables' least margin stays at 78.

Fault 1 was first mended as the fault report proposed, by passing the
top's ``PREDICATES`` to the four slice instances (d070d58). The slice's
sign-off runs the top's testbench with ``rtl/rf_top.sv`` among its bench
files, so its design check read the four instances as bench overrides of
the slice's parameter (``bench/parameters``), and every run that puts the
slice's netlist or its flat mutant copy under that ``rf_top`` failed to
build, since a netlist has no parameter::

    ERROR gatesim      0 of 2 items passed, 548 s
    ERROR mutants      1 of 2 items passed, 842 s
            error run: the bench does not build: %Error-PINNOTFOUND:
            rtl/rf_top.sv:446:6: Parameter not found: 'PREDICATES'

(the slice's step of run make-signoff-9, with power and ir in ERROR for
the same reason; the run was stopped there). The mend now gives the size
one place: ``rf_pkg`` defines ``PREDICATE_COUNT`` from ``RF_PREDICATES``
(13 unless the build defines it), the top takes it as a local constant and
has no size parameter, and the slice's parameter takes it as its default,
so the top passes nothing to its slices and no top stands on slices of
another size (07f0224). ``rf_top_predicates`` defines ``RF_PREDICATES`` as
20 and checks the top and all four slices at 20; on release 1.3's RTL it
fails (``top built for 13 predicates, the bench for 20``). Both levels'
design checks pass again.

Layout
------

The first builds on this machine ran before every mend was in. Top-28 had
the mends of faults 1 and 5 over release 1.3's slice; it missed setup by
68.4 ps after routing, with 28 of overflow at global route, on paths from
the bound memory's request readies and response registers at the west end
of the spine to slice 3, and its ECO stage stopped on release 1.3's list,
whose cells (``remap21853`` first) no new layout holds. That list moved to
``eco/release_1.3_cells.txt``, outside the build, and the build's list
started empty. Top-29 added the mends of faults 3 and 4 and missed by
19.8 ps on the same kind of paths::

    -19.8 u_bound_server.bnd_req_ready[3]  -> u_slice3/bnd_req_ready
    -17.4 u_ingress.beat_data[16]          -> u_page_parser.check_bad
    -12.1 u_bound_server.response_data[44] -> u_slice3/bnd_rsp_data[44]

The readies' and response registers' own inputs had 383 ps and 110 ps to
spare, so clocking them one leaf buffer early, as the dispatch unit's
readies are, was the fix that those paths justified (run top-31). It was
stopped before routing once top-30 had met timing without it.

Slice-7 is the slice with the mended rebuilder, and top-30 the top over it
with every mend, both built from the full RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-6 (release 1.3)
     - slice-7
     - top-27 (release 1.3)
     - top-30
   * - setup (ps)
     - +11.4
     - +11.2
     - +8.6
     - +8.3
   * - hold, fast corner (ps)
     - +4.5
     - +4.7
     - +6.9
     - +5.3
   * - global-route overflow
     - 0
     - 0
     - 8
     - 155 before repair, 142 after
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - cells (routed)
     - 73,952
     - 72,379
     - 105,280
     - 104,828
   * - cell area (um2)
     - 11,599.3
     - 11,445.4
     - 16,190.1
     - 16,400.9

The top's outline is the same as release 1.3's, 511.488 x 300.780 um. Its
global route overflowed more than release 1.3's, in the middle of the
spine's top edge under the slices' pins (x 150 to 330 um, y 50 to 80 um),
and the detailed router still finished with no marker.

The kit deck's rule V0.M1.AUX.3 alone over top-30's whole GDS (rule-scan-8,
8 minutes on eight threads) found two sites, at (110.061, 65.475) in
``_082446_`` (OR2x2, two inputs on 11-pin nets) and at (405.084, 38.206) in
``_094449_`` (AOI21x1). The ECO stage moved them one site each (eco-7),
and the router left all six of their nets open at the pins on M1::

    Violations left: 6 Open, 2 Corner Spacing on M3.
      2 at ( 414.88 57.14 ) - ( 415.78 57.38 ): more nets than tracks
      1 at ( 106.44 53.59 ) - ( 106.44 53.59 ): more nets than tracks

Every other wire had stayed, and the rows there are full. The stage now
also routes again the signal nets of the cells within 2 um of a moved cell
(``TOP_ECO_CLEAR``, clock nets kept). With that (eco-8) 297 nets were
routed again, the router ended with no marker, timing stayed at +8.3 ps
setup and +5.3 ps hold, and the same scan of its GDS (rule-scan-9, 5
minutes on twelve threads) found no site.

Flat timing of that layout in make-signoff-10 (and in the CI run ci-13 on
the same commit) failed one endpoint in shift mode at the fast corner::

    FAIL  flat-rf_top-shift-fast-hold: -5.7 ps worst, 1 endpoints below 0

The path runs from ``rst_n`` through the core reset's bypass, which
``test_mode`` selects in shift mode, and the bound memory's read-enable
gate to the macro's ``ren_in``, whose 50 ps hold time and late read clock
(one leaf buffer after the tree, since release 1.3) leave little room.
Flat timing counts the input from the mean clock arrival of every
register, the slices' too, which stands earlier than the top's own, so the
top's timing read +18.7 ps on the same path. The gate's reset input
(``_092500_/A``) has over 330 ps of setup to spare in mode ``func``, so
the ECO stage now puts buffers in front of the load pins that
``flow/top/eco_hold.txt`` lists: two BUFx2 there, legalized with every
other cell locked (they moved at most 0.3 um). With them (eco-9) the stage
kept +8.3 ps setup, +5.3 ps hold and no router marker, flat timing passed
in every mode and corner (shift fast hold 4.7 ps, at another endpoint),
and the tiled scan of the GDS found no V0.M1.AUX.3 site (rule-scan-10).
The first try left the two buffers on top of other cells, since
``insert_buffer`` appends a number to the names it is given and the stage
then locked them too; the stage now picks them by their name's prefix.

Mutants
-------

The sign-off command's mutant check on the mended RTL (run mutants-4,
which the commit that removed the pending row calls mutants-1; alone, 17
minutes) caught 26 of 30 over all modules and 17 of 20 of the control
logic, so the top's pending row for it was removed. The survivors are 1
(``u_dispatch.a_done`` stuck at 0 as the condition of ``a_valid <= 0``),
3 (an aligner's reset stuck inactive), 7 (one bit of the merge unit's
lower-grant mask) and 27 (one write-mask pin of a reorder buffer macro).
