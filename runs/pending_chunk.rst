A table whose only data pages have header errors under other numbers
====================================================================

Release 1.5 stopped the filter until ``rst_n`` when the only data pages
after a table had header errors under chunk numbers that named no table
of the pass. This record keeps the fault, its test, the mend and the
layout that followed.

The fault
---------

Release 1.5's mend (962e336) let a page with a header error start a chunk
only under the chunk number of the last code-table page taken in the
pass; under any other number the page stayed in the current chunk. Where
such pages were the only data pages after a table, nothing started that
table's chunk. The dispatch unit sends markers in table order, a chunk's
marker only once the rebuilt bound set at hand carries its number, and a
slice starts its next rebuild only after the marker has taken its shadow
set. So the unstarted chunk's set stayed at hand, and the next chunk's
marker waited for good: in the same pass when another table and its pages
followed, and in the next pass when the page in error ended the pass.
With a long table the pass could also end before that table's rebuild
had ended, since the page's rows waited for no marker.

The page's header does not tell which chunk such a page belongs to when
the next table was sent after the first data page of the chunk before:
it may be that chunk's page as well as the first page of the last
table's chunk. A rule that opened the last table's chunk at the page in
error would swap the bounds away from the chunk before while its good
pages still follow. The order is settled only later: by the next good
page, the next table or the pass end.

Test
----

``tb/unit/rf_top_pending_chunk_tb.sv`` runs each of the nine header errors
of the Interface document (Page format) in seven places, each page in
error under a chunk number that names no table:

- ``end``: a 99-entry table, then the page in error with pass end;
  bounds of 6 to 10 bytes, so that the table's rebuild outlasts the page;
- ``end_two``: the same with two pages in error, the second with pass
  end;
- ``next`` and ``next_two``: a table and six pages of chunk c, the table
  of c + 1, one or two pages in error, the table of c + 2 and two pages
  of c + 2 (855 rows, then 402 rows with pass end);
- ``next_end``: a table and a page of c, the table of c + 1, a page in
  error, the table of c + 2, then a page in error with pass end;
- ``own_after``: the table of c, a page in error (the chunk's first data
  page), the table of c + 1, a good page of c, then a page of c + 1;
- ``stays``: the table and a page of c, the table of c + 1, a page in
  error, two more good pages of c, then a page of c + 1 (the case in
  which the page in error belongs to chunk c).

Each pass must give every row (the pages in error's rows with recheck
set, the good pages' under their own table's bounds), end with one
pass-end beat (the closing beat where the last page gives no rows), set
``header_error`` alone, and, 12 ``reg_clk`` cycles after its pass-end
beat, show every table of the pass in ``status`` bits ``[15:8]``. Each
case is followed by a pass of one 73-entry table and two good pages (856
and 246 rows), which must pass the same checks without an error.

On release 1.5's RTL (the page parser and dispatch unit of b0161de in a
copy of the bench's file list) 18 of the 63 cases passed, the
``own_after`` and ``stays`` ones, and the other 45 failed, for example::

    FAIL ... end, kind2: 0 of 1 rebuilds done 60 ns after the pass-end beat
    FAIL ... end, kind2, next pass: 0 of 1102 rows and 0 pass ends after 60000 cycles, 640 of 640 beats taken
    FAIL ... next, kind2: 2434 of 3691 rows and 0 pass ends after 60000 cycles, 14208 of 14208 beats taken
    FAIL rf_top_pending_chunk_tb failures=70 passes=18/63 next_passes=18/63

The same cases run at ``PREDICATES`` 20, the most that a build takes, in
``tb/unit/rf_top_pending_chunk20_tb.sv`` (the bench's body is
``tb/unit/rf_top_pending_chunk.svh``, and each copy fails when the top is
built for another size, seen once on a build at 13). On release 1.5's
RTL at 20 it also passed 18 of 63 (``FAIL rf_top_pending_chunk20_tb
failures=71 passes=18/63``).

With the mend both pass (``PASS rf_top_pending_chunk_tb passes=63/63
next_passes=63/63``, and the same at 20), and so do the other 23 unit testbenches,
``rf_top_error_chunk`` (release 1.5's cases, 39 of 39) and
``rf_top_bad_chunk`` among them.

Mend
----

c728d86: the page parser keeps whether a page has started the last
table's chunk since that table's header.

- When the header of a table of another chunk is taken and none has,
  the last table's chunk becomes the current chunk there, and the next
  page to be published carries that chunk's marker: the parser's
  sequence gives a marker record ahead of the page's own records, a skip
  record of that chunk without page end. The dispatch unit waits at it
  for the chunk's marker as at a page without rows; it deals nothing and
  releases no buffer slot (the unit now releases a slot at a skip record
  only with page end, which every skip record of a page has).
- When the pass-end page has a header error and none has, that page
  starts the last table's chunk, so its rows or the closing beat leave
  after the table's rebuild and the pass ends after it.

A page in error that the next good page shows to be the chunk before's
still stays in that chunk, so the chunk's later good pages keep its
bounds (the ``stays`` case). The model (``model/rf_model.py``) follows the
same rule; the test cases that it writes under ``tests/cases`` came out
equal to the committed ones.

The forbidden orders that the mend leaves as they were, a table whose
chunk has not started when a pass ends on a good page of another chunk,
and a table followed by two more tables with no data page between them,
were run once in a scratch copy of the bench on the mended RTL: the first
ended its pass and the next pass gave 0 of 1102 rows; the second gave 0
of 300 rows in the same pass. The Interface document (Passes) gives both.

Layout
------

The mend is in the top's RTL alone (the page parser and the dispatch
unit), so the slice was not changed: in make-signoff-13's clean clone of
1f02f9d its netlist and route summary came out equal to slice-7's. The
top was laid out again in that clone, which is the release build:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - setup / hold (ps)
   * - top-33
     - detailed route with the mend; 107,417 cells, 0 router markers,
       overflow 21 at global route and 17 after repair, each edge with
       free tracks
     - +7.8 / +3.8 (fast)
   * - eco-13
     - the ECO stage with no cell listed: one hold buffer that setup can't
       afford taken out, then the routed repair; 108,131 cells, 0 router
       markers; port registers' spread 6.4, 5.5 and 5.4 ps (slow,
       typical, fast)
     - +11.2 / +8.5 (fast)
   * - rule-scan-13
     - the kit deck's rule V0.M1.AUX.3 alone over eco-13's whole GDS, in
       40 um tiles: no marker
     -

So the ECO stage needs no cell list for this layout:
``flow/top/eco_cells.txt`` lists none, and release 1.5's list, which
named a cell of its own layout, stays in ``eco/release_1.5_cells.txt``
for its commit (1cde070), outside the build and CI. The layout's routing
stage alone already meets setup, so the margin no longer rests on the
ECO stage's hold-buffer removal as it did in release 1.5 (top-32, -37.5
ps before its ECO stage).
