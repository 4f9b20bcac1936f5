Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. A second review of the plan added
cases S1 to S5. Each row gives the failing case, its severity, the fix
and the testbench run or flow run that covers it. Runs are named by
their plusargs (``+test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two pages with headers carry 510 entries, so a search above entry 509 reads a stale word from an older table.
     - serious
     - A table takes up to three pages, its header gives the entry count, and every position at or above the count sorts above any key.
     - ``tables``: 512 entries with bounds at entries 0, 255, 256, 510, 511; a 510-entry table over an older one; a table right after reset.
   * - R2
     - A row that is a proper prefix of a bound ties it after zero padding, and a row equal to the first 64 bits of a cut bound ties it, so both get wrong match bits without recheck.
     - serious
     - Every bound carries its code length and a cut flag; ties are decided by length, a row ending within 64 bits sorts below a cut bound, and a tie with a longer row raises recheck.
     - ``ties``, checked against the model's string compare; ``compares``: rows that tie every bound in every lane, with each bound both cut and not cut.
   * - R3
     - The new chunk's first mini-block swapped the bound sets long before its rebuild ended.
     - serious
     - A chunk's first mini-block waits for every slice's rebuild and for every lane to drain, and the sets swap at the chunk marker.
     - ``chunks``: tables that change the bounds' encodings.
   * - R4
     - The table queued behind the old chunk's data and its rebuild ran after it, idling every lane for thousands of cycles at each chunk boundary.
     - serious
     - Table pages bypass the buffer onto a table bus, two entries a beat; two searches interleave in each slice; the slices share the bounds.
     - ``workload`` (``chunk_gap_cycles``, every rebuild against 20 cycles a search plus 8) and ``chunks``.
   * - R5
     - A lane idled about five cycles between mini-blocks, giving 14.8 rows a cycle.
     - serious
     - Two descriptor slots a lane; the pointer moves to the queued block in the cycle after the last row.
     - ``workload`` over eight pages a chunk, and an aligner assertion that row-valid has no gap between queued blocks.
   * - R6
     - At 16-bit rows both banks are busy every cycle, so a beat read twice or a header read back caps the rate at about 14.2 rows a cycle.
     - serious
     - Every beat is read once, shared words go to both lanes, headers are parsed from the write stream. The port's own limit at 16 bits is listed in the README.
     - ``port16``, which fails if ``in_ready`` falls within a data page; a deliberate fault that drops ``in_ready`` one cycle in five must fail it.
   * - R7
     - Egress outputs and ``in_ready`` miss 310 ps when their registers sit at the spine's centre on a tree balanced to the slices.
     - serious
     - Output registers beside their pins, one stage from the packer, clocked together within 30 ps of the port registers' mean (one buffer after the tree's mean, for ``out_ready``'s fan-out).
     - Placed and routed slow-corner timing of ``out_data[0]``, ``out_data[127]``, ``out_valid`` and ``in_ready`` with their launch latency.
   * - R8
     - A synchronously reset ``in_ready`` takes a beat at the edge that resets the ingress, and a bound write completes at the edge that clears ``csr_ack``.
     - serious
     - Resets sampled on both edges; ``in_ready``, ``csr_ack`` and memory enables cleared one stage ahead of the logic; clock gates enabled in reset.
     - ``reset_core``, ``reset_reg``, ``reset_both``, and the four-state simulation.
   * - R9
     - A zero-length table entry loops the rebuild forever, and a row count above what the bits hold hangs every lane.
     - serious
     - Each lane closes at its row count or its end bit; an entry that consumes nothing ends the bound; both set sticky error bits.
     - ``malformed``, with the malformed pages kept as cases.
   * - S1
     - With egress stalled and short chunks, a later chunk's rebuild overwrites shadow bounds that have not been made active.
     - serious
     - A rebuild starts only after the previous chunk's marker; a table that finds both buffers waiting holds ``in_ready`` low.
     - ``chunks``, with ``out_ready`` held low across short chunks.
   * - S2
     - Nothing ends a pass, so bound writes are either refused until reset or accepted between chunks of one query.
     - serious
     - A page header carries pass end; the core holds pass active from commit until that page's last result has left, and the register side reads it through a synchronizer.
     - ``csr``: refusals during a pass, and a second pass after the first ends.
   * - S3
     - A faulty table either hangs its chunk or gives wrong matches without recheck.
     - serious
     - A table error ends the bound, the rebuild still reports done, and the chunk marker carries a bad flag that sets recheck on every row of the chunk.
     - ``malformed``, with good chunks after the bad one.
   * - S4
     - With each table after all of the previous chunk's data, the rebuild cannot overlap the previous chunk's scan.
     - serious
     - The table of chunk ``c + 1`` may be sent at any point after the first data page of chunk ``c``.
     - ``workload`` and ``chunks`` send tables early.
   * - S5
     - One long mini-block fills its lane's word buffer and stops the in-order buffer reader, so uneven block lengths averaging 12 bits fall well below 16 rows a cycle.
     - serious
     - The lane buffer holds eight words. Since release 1.3 a deferred reader leaves the rest of a long block in the ingress buffer and sends it as the lane makes room; the figure stays below 16 and the case is open.
     - ``uneven`` reports its rate; the miss is listed as open.

Review of the chunk-boundary change
-----------------------------------

A change was specified to meet 16 rows a cycle at both causes that the
throughput record finds: every lane's first block of a chunk dealt ahead
and parked, so that the sixteen lanes start within three cycles of the
bound swap, a reader that leaves the rest of a long block in the ingress
buffer, and stated rules for the beats after the pass-end page. It was
reviewed in the same way against the requirements and the changed
specification alone. That version was not built. Its parking and deferred
reader were later specified again with fixes for T1 to T4, reviewed once
more (next section) and built, and the cases below name the tests that
now cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A chunk's first block of 9 or 10 words (16-bit rows from an offset of 64 bits into a beat) is parked, its ninth word waits in the slice queue for a credit that only its descriptor can free, and the descriptor waits for the marker, which waits for that queue.
     - serious
     - Park only blocks whose words fit the lane's eight-word buffer, and send the marker and parked descriptors outside the slice queue.
     - ``park_chunks`` (first blocks of 9 and 10 words), ``rf_dispatch_park``
   * - T2
     - A lane at 40-bit rows frees a word every 3.2 cycles, so each deferred beat is read alone and moves the walker onto the bank being written: the read port needs 61 to 68 cycles of every 64, not 54.
     - serious
     - Read deferred beats in pairs, after room for both beats' words, and a single beat only at a range's end.
     - ``rf_dispatch_defer`` (pairs in consecutive steps); the read port's time is case C2 below
   * - T3
     - The deferred reader can read beats of a long block that the ingress has not written yet, after a pause in ``in_valid``, and returns a page from four pages earlier without an error.
     - serious
     - Read a beat only once it has been written.
     - ``long_blocks`` (port paused inside long blocks) with the dispatch checker, ``rf_dispatch_defer``
   * - T4
     - A table page ahead of the chunk's first data page idles the walker long enough to close parking with no block parked, and the lanes then start four cycles apart.
     - minor
     - No idle-cycle rule: parking ends only at the marker or at a block that cannot be parked.
     - ``park_chunks``, ``rf_dispatch_park`` (parked lanes at seven markers)
   * - T5
     - With ideal lanes the uneven run's window, which holds a chunk boundary, gives at most 15.75 rows a cycle (126 blocks on 16 lanes), and the workload's window at 2,730 rows a page gives 15.996.
     - serious
     - None in the design: the figures' windows are fixed by the specification's limits, so both goals stay open.
     - ``workload`` and ``uneven`` report the figures
   * - T6
     - After ``rst_n`` alone the register side can take about 6.5 ``reg_clk`` cycles to see pass active fall (two snapshots in turn), against the 4 that the Interface document states.
     - minor
     - None needed in the built design, by a reading of ``rf_csr`` and ``rf_reset_sync``: pass active and the core's early reset reach the register side on two-flop synchronizers of their own, not through the status snapshot that the case follows, and ``status.pass active`` is masked while the core is in reset. After ``rst_n`` falls, the early reset falls at the third ``clk`` edge and the register side sees it at the second ``reg_clk`` edge after that, at most about 2.5 ``reg_clk`` cycles in all.
     - none: the bound is not measured by a run
   * - T7
     - A table for a chunk with no data pages before the pass end leaves a rebuild reading the bound memory after pass active falls, and the next pass's first rebuild waits for a marker that never comes.
     - minor
     - The Interface document, Passes, forbids that page order. A table whose only data pages have header errors under other numbers is not this case: its chunk starts at the next table or at the pass-end page (row D2). A table that still has no data page in the filter's count, a pass ending with a good page of another chunk or three tables in a row, stops the filter as Passes gives; it does not detect it.
     - none for the forbidden order, a rule for the host; ``rf_top_pending_chunk`` for the pages in error

Review of the built chunk-start and deferred-read change
---------------------------------------------------------

The change was specified again (Specification, Long mini-blocks, Chunk
start, and Resets and pass end) and reviewed against the requirements,
the specification and the Interface document alone, by working cases
through the stated rules, with a short model of them for the read-port
counts. The review found one serious fault and three minor ones, all
fixed in the specification before the RTL was committed, except the read
port's time (C2), which is only partly fixed. The documents as changed for
the mends of release 1.4 were reviewed in the same way and gave cases D1
to D8. The RTL was not changed for them, and the documents now state what
it does.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A chunk of two blocks is followed by the next chunk's page while its marker is due. The walker parks the next chunk's first fourteen blocks too, which that marker releases under the wrong bounds, and its fifteenth meets a full park register.
     - serious
     - Only the chunk whose marker is due next parks. The walker stops at the first block of any later chunk until that marker has gone.
     - ``park_chunks`` (a five-block chunk), ``rf_dispatch_park``
   * - C2
     - Rows that average 15.5 bits (12-bit rows, every eighth block at 40 bits) open ranges. Re-reads after each pair, the shared last beat and bank waits need 68 to 74 read cycles for every 64 cycles of lane work.
     - minor
     - The walker's last beat is now held apart from the reader's, so no re-read follows a pair. The shared last beat is still read twice and pairs are not aligned to the walker's bank, so such mixes stay below 16 rows a cycle. Listed in the README.
     - ``long_blocks`` (12/44-bit mix) runs; no figure is measured for it
   * - C3
     - Two long lanes in one slice: a long block's first eight words wait at the slice queue's head for credits, and the other long lane's deferred words wait behind them.
     - minor
     - The walker deals only a long block's first beat; every later word of it is read against the lane's space count.
     - ``uneven`` (lanes 7 and 15, both in slice 3), ``long_blocks``
   * - C4
     - A parked entry that reaches the head of its queue in the marker's cycle is neither before nor after the marker, so its lane can hang or decode a block twice.
     - minor
     - The boundary is the cycle in which the marker is loaded into the link register: a descriptor kept before it is sent in the four cycles after the marker, a later one as an ordinary block.
     - ``park_chunks`` and every chunk boundary of the fifteen runs, with the dispatch checker
   * - D1
     - A chunk whose first page gives no rows (a kind 2 page after the table of chunk 6), or whose data pages are all in error, waits for a marker that Chunk start sends only at the chunk's first block, so the filter would hang.
     - serious
     - None in the RTL, which sends the marker at the chunk's first page, whatever it gives. The Specification, Chunk start and Code tables and the bound rebuild, now says so.
     - ``rf_top_bad_chunk``, input A with a good page after the page in error, for all nine header errors
   * - D2
     - A pass-end page whose header arrives as kind 3 with chunk byte ``0x84`` after the table and data of chunk 4 names no table, and stops the filter with no port state given. A pass whose only page is a pass-end page without rows meets the same rule.
     - serious
     - The page parser (``rf_page_parser``) lets a page with a header error start a chunk under the chunk number of the last code-table page taken in the pass; under any other number the page stays in the current chunk, gives its recheck rows, and the pass goes on. Where no data page has started the last table's chunk, that chunk starts at the next code-table page of another chunk (a marker record ahead of the next page) or at a pass-end page with a header error, so a chunk whose only data pages are in error under other numbers gets its marker, and the pass ends after every rebuild of its tables. The Interface document, Passes, says so; a page without a header error that starts a chunk under a number naming no table stays a host error, and the stop that it gives is specified there.
     - ``rf_top_error_chunk``: every header error between good pages, as the first data page, after a later table under the older chunk's number, and as the pass-end page, each under a number that names no table, and alone in a pass without a table. ``rf_top_pending_chunk`` (and ``rf_top_pending_chunk20`` at ``PREDICATES`` 20): every header error in the only data pages after a table, as the pass-end page (one and two pages) and before the next table (one and two pages, and then a pass-end page in error), as a chunk's first page before the next table with its good pages after it, and as the chunk before's page after the next table; each case then a pass of its own
   * - D3
     - A bound write in the first ``reg_clk`` cycle after ``reg_rst_n``: no value of pass active was given for the register side before its first status copy, so the write could be refused, held past 8 cycles, or taken during a pass.
     - minor
     - None in the RTL: pass active and the core's reset cross on synchronizers that ``reg_rst_n`` does not reset, so the write is taken on an idle core and refused during a pass, and a request raised during the reset is answered at the fifth ``reg_clk`` edge after it. The Interface document, Register port and Resets, says so.
     - ``rf_csr_port`` (the write during a pass is refused)
   * - D4
     - At ``PREDICATES`` = 6 a write to ``0x024`` (bound 12), or at 20 to ``0x078`` to ``0x07F``, fell both in the bound memory and under addresses that name nothing.
     - minor
     - The Interface document, Register port: every word of ``0x000`` to ``0x07F`` is written on an idle core, past the last bound too, and no rebuild reads those words. The refused addresses are listed.
     - ``rf_csr_port`` (``0x080`` and ``0x0FF`` refused); the words past the last bound by documents only
   * - D5
     - The probe rule gave no probe for ``N`` = 1 against one in the rebuild-time table, and did not say where entry 0, which no probe reads, comes from when every probe fails.
     - minor
     - The Specification, Code tables and the bound rebuild: every search starts with entry 0 from a register copy made as the table is loaded, and a one-entry table reads nothing but takes one probe's two cycles.
     - ``tables`` (bounds at entry 0), ``rf_top_rebuild_time`` (tables of 1 to 40 entries)
   * - D6
     - For ``N`` = 20 to 23 the first rebuild after a commit takes 18 cycles, not 17 or 16: the table is complete after three slices' bounds, their searches end with the last slice's, and the top takes one rebuilt bound a cycle.
     - minor
     - The Specification, Rebuild time, gives the top's wait and 18 cycles for 20 to 23 entries. The worst cases of 21 cycles after a commit and 26 overall stand.
     - ``rf_top_rebuild_time`` (budget 28)
   * - D7
     - Page end was defined as the beat that holds its page's last row, but the beat that closes a pass whose last page gives no rows holds no row and sets page end.
     - minor
     - The Interface document, Results and the egress beat: page end marks the page's last beat.
     - ``rf_top_empty_end``
   * - D8
     - The Interface cited the clock rule from the integration notes as the condition of one outcome, while the Specification states and derives it as a requirement.
     - minor
     - The rule is stated once, in the Specification, Clocks and resets, and the Interface document and the integration notes refer to it.
     - documents only

The review also worked these cases and found no fault in them: buffer
occupancy with a long block at a page's end (``in_ready`` falls only at a
header), a long block in the last page of a chunk and in the pass-end
page, each reset alone and both together during a deferred read, a
malformed long block, the pass end during a deferred read, and 16 bits a
row. They are covered by ``long_blocks`` (pages ending on long blocks, a
chunk ending on three, a pass-end page ending on one), ``reset_long``
(both resets, and the core reset alone, with ranges open),
``rf_top_reg_reset`` (the register reset alone during deferred reads),
``malformed`` and ``park_chunks`` (header errors), and ``port16``.

The three new cases, ``long_blocks``, ``park_chunks`` and ``reset_long``,
run in the sign-off command's extra bench together with the twelve
existing runs and the dispatch checker (``tb/rf_dispatch_checker.sv``),
since the bench itself may hold no more runs and no bound checker.

Results
-------

The testbench runs below are from the sign-off command's bench check at
``PREDICATES`` 13 (run bench-2 of the run table), and the port figures
from the top's placement and clock tree (run top-2).

.. list-table::
   :header-rows: 1

   * - ids
     - run
     - result
   * - R1
     - ``tables``
     - pass
   * - R2
     - ``ties``
     - pass, every row without recheck agrees with the model's string compare
   * - R3, S1
     - ``chunks``
     - pass
   * - R4, S4
     - ``workload``
     - pass; every rebuild within its budget; chunk gap 87 cycles
   * - R5
     - ``workload``
     - 15.87 rows a cycle, below 16: open (see the run record on throughput); 15.849 with the release 1.3 dispatch (run fn-2)
   * - R6
     - ``port16``
     - pass; fails with the deliberate fault that drops ``in_ready`` one cycle in five
   * - R7
     - top after the clock tree
     - all four ports meet, the least ``in_ready`` at +95 ps; no routed figure yet
   * - R8
     - ``reset_core``, ``reset_reg``, ``reset_both``, four-state check
     - pass
   * - R9, S3
     - ``malformed``
     - pass
   * - S2
     - ``csr``
     - pass
   * - S5
     - ``uneven``
     - 8.78 rows a cycle: open; 13.462 with the release 1.3 deferred reader (run fn-2), below the window's ceiling of 15.75 (case T5)
