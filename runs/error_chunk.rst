A page with a header error under a chunk number that names no table
===================================================================

Release 1.4 stopped the filter until ``rst_n`` when a data page with a
header error carried a chunk number that named no table of the pass. This
record keeps the fault, its test, the mend and the layout that followed.

The fault
---------

The mend of release 1.3's chunk order (827e0fd) made every data page with
a header error count for the chunk order, so that a chunk whose pages are
all in error still gets its marker. The page parser then gave such a page
the new-chunk flag whenever its chunk number differed from the last
page's, and took its number as the current chunk. The dispatch unit sends
a chunk's marker only once a rebuilt bound set carries that chunk's
number. A corrupt number names no table, so its marker never came, and
the page, every page after it and the pass end waited for good, with the
register port refusing bound, ``predicate`` and ``commit`` writes. A
pass-end page of that kind, and a pass whose only page is a page without
rows and no table, stopped the same way (design review case D2).

Test
----

``tb/unit/rf_top_error_chunk_tb.sv`` runs each of the nine header errors
of the Interface document (Page format) in four places of a pass, under a
chunk number that names no table of the pass, or an older table's: between
good pages of the chunk (the first of them 934 rows), as the pass's first
data page, after the next chunk's table and page under the earlier chunk's
number, and as the pass-end page. The three errors that give no rows also
run alone in a pass without a table. Each pass must give every row (the
page in error's rows with recheck set and no match bit, the good pages'
under their table's bounds), end with one pass-end beat (the closing beat
where the last page gives no rows), leave pass active at 0 and set
``header_error`` alone; a last pass then runs. On release 1.4's RTL every
one of the 39 passes failed, each by waiting, for example::

    FAIL ... first, kind3: 0 of 600 rows and 0 pass ends after 20000 cycles, 6784 of 6784 beats taken
    FAIL rf_top_error_chunk_tb failures=39 passes=0/39

With the mend it passes (``PASS rf_top_error_chunk_tb passes=39/39``), and
so do the other 22 unit testbenches, ``rf_top_bad_chunk`` (a chunk whose
data pages are all in error, and a pass whose only data page is in error)
and ``rf_top_empty_end`` among them, and the sign-off testbench at the top
with the same figures as release 1.4's.

Mend
----

962e336: the page parser keeps the chunk number of the last code-table
header taken since the commit. A page with a header error starts a new
chunk only when its number is that table's and differs from the current
chunk's, the one chunk that such a page can open; otherwise it stays in
the current chunk and leaves it unchanged. A page without a header error
counts as before. The model (``model/rf_model.py``) follows the same
rule. The Interface document (Passes), the Specification (Chunk start)
and the design review's row D2 say so (f9e0937).

Layout
------

The change is in the top's RTL, so the top was laid out again over the
unchanged slice (slice-7's layout, built again on this machine with equal
summaries). The new top (run top-32) missed setup after routing::

    setup_wns_ps -37.5   hold_wns_ps 7.1   drc_markers 0

Its worst paths ran from ``out_ready`` to the egress registers (-37.5 ps),
from the table bus's registers to slice 0 (-31.5 ps), from ``in_data[53]``
(-18.1 ps) and to the bound memory's read address (-17.9 ps). The first
and third carried hold buffers: five on ``out_ready``'s trunk, five more
before each egress register, fifteen on ``in_data[53]``. Hold repair at
global route had put them in against the tree's arrivals on global-route
wires, where the ingress port registers were clocked 85 ps after the port
reference at the fast corner (``u_ingress.beat_data[78]`` missed hold by
22.5 ps there); on the routed, extracted layout the same paths had 50 to
100 ps of hold to spare. The routing stage's repair leaves the ends that
miss most as they stand, so it did not work on them.

The ECO stage now takes such buffers out (``flow/top/eco_unbuffer.tcl``,
525c894): on every end below the setup target it walks the latest path and
takes out the hold buffer with the most hold to spare, while the least
hold slack through it over every corner stays 5 ps above the buffer's
slow-corner delay. After its routing the stage runs the routed repair
with the worst ends among the others (7c65ebf).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ps)
     - other figures
   * - top-32
     - routing
     - -37.5 / +7.1
     - 0 router markers, 105,143 cells
   * - eco-10
     - 43 hold buffers out (target 10 ps)
     - +3.9 / +7.8
     - sign-off slack check -0.25 ps (``out_ready`` to
       ``out_data[5]``); flat timing +6.8 / +4.7
   * - eco-11
     - 91 hold buffers out (target 25 ps)
     - +10.2 / +7.7
     - sign-off slack check +4.5 / +7.2 ps; flat timing +10.2 / +4.7;
       the tiled V0.M1.AUX.3 scan finds one site, in ``_083338_``
       (rule-scan-11)
   * - eco-12
     - eco-11 with ``_083338_`` moved 1.836 um and the 149 nets within
       2 um routed again
     - +10.0 / +7.7
     - sign-off slack check +6.5 / +7.2 ps; flat timing +10.0 / +4.7 in
       both modes; the tiled scan finds no site (rule-scan-12)

The lists of release 1.4's ECO stage named cells of its own layout; they
stay in ``eco/release_1.4_cells.txt`` and ``eco/release_1.4_hold.txt``,
outside the build, and run at e2a07ad. The new layout needs no hold
buffer of the kind that release 1.4's list put in front of the bound
memory's read-enable gate: flat timing's shift mode holds +4.7 ps at the
fast corner without it.


Sign-off
--------

The release run make-signoff-12 (a clean clone of 1cde070, 142 minutes,
``runs/signoff.rst``) built the same layouts (route and ECO summaries
equal to slice-7, top-32 and eco-12) and gave SIGNOFF PASS at the slice
and SIGNOFF OPEN at the top with 26 checks passed, open only the listed
ir tool row (3.6906% VDD, 2.8821% VSS, the same as release 1.4) and the
throughput goals. The top's timing in sign-off's own extraction is +6.5
ps setup and +7.2 ps hold, against +1.1 and +5.7 in release 1.4. Every
project script passed; the project's IR check read 1.682% VDD and 1.649%
VSS with the sign-off power table, so release 1.4's VDD miss (2.426%) is
gone and its pending row was removed. CI's run of the same commit, ci-16,
passed in 46.3 minutes beside it (its IR check, on the timer's power,
1.321% VDD and 1.459% VSS). handoff-8 passed in the same clone.

The mutant check caught 26 of 30 over all modules (survivors 1, 3, 7
and 27, as in release 1.4) and 16 of 20 of the control logic, against 17
in release 1.4. The new survivor, 108, is the mend's own register: the
clear of ``table_chunk_valid`` stuck on, so that no page in error opens a
chunk. The sign-off benches do not see it, since none of their cases has
a chunk whose data pages are all in error. Written into a scratch copy of
the RTL, the mutant fails ``rf_top_bad_chunk`` (18 failures: input A 9 of
18, input B 0 of 6, 150 bound reads after a pass) and passes
``rf_top_error_chunk`` and ``rf_top_empty_end``; the unit testbenches run
in CI, not in the sign-off command's mutant check. Survivors 99, 103 and
104 of the control draw, as in release 1.4, have no new test.

The model's rule was probed once outside the repository, on passes of a
table, good pages and one page with each of three header errors under a
number that names no table, between good pages, first and as the
pass-end page: the model of release 1.4 stops on its assertion ``data
page before its table``, and the mended model gives every page's rows.
No case of the sign-off testbench holds such a page, so no project test
runs that part of the model.

A weakness found after the sign-off run, by reasoning and then a scratch
run: a pass of one table and one page with a header error under another
chunk number sends a table whose chunk gets no data page, the page order
that the Interface document forbids (design review case T7). A copy of
``rf_top_error_chunk`` with that input alone (kinds 2 and 3 and ``R`` = 0)
passed the three passes themselves, and its last pass then gave 0 of 300
rows. Release 1.4 stopped in the pass itself on the same input. The
Interface document (Passes) and the README's open items say so; the RTL
was not changed for it, and the bench in the tree has no such case.

