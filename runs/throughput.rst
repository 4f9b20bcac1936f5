Throughput at 12 bits a row
===========================

The workload run gives ``rows_per_cycle`` 15.82 in the testbench alone and
15.92 in the sign-off run, against 16.0. An instrumented copy of the design
(a monitor in a scratch folder) counted each lane's idle cycles and their
reason over the testbench's measurement window. In the worst chunk (979
cycles) the lanes were idle for 186 lane-cycles:

.. list-table::
   :header-rows: 1

   * - reason
     - lane-cycles
   * - no descriptor, its slice queue's head waits for another lane's credit
     - 58
   * - no descriptor, its slice queue busy with other lanes' items
     - 60
   * - waiting for its turn in descriptor order
     - 22
   * - read pipeline and reader steps
     - 20
   * - words or descriptor in flight
     - 15
   * - egress back-pressure
     - 2

Every idle episode follows the lane's short last mini-block of a page: the
idle length is about 55 less the short block's rows. A lane that finishes
early needs its next block about one block early, and that block's words
wait in the slice queue behind other lanes' words, which wait for those
lanes' credits.

Three attempts were measured on copies of the RTL:

.. list-table::
   :header-rows: 1

   * - change
     - workload rows a cycle
   * - three descriptor slots a lane
     - 15.82, idle unchanged
   * - three slots and a 12-word lane buffer
     - lanes 16.00 and 15.96 by chunk, egress figure 15.80
   * - a lane takes the next block after a short one (rows mod 64)
     - 14.18
   * - least-loaded lane
     - 14.48

The second change removes the lane idle, but the egress figure does not
move: the delay from a page's last lane row to its page-end beat grows
through each chunk (64 to 78 cycles), with merge room never low and no
egress back-pressure, so the reorder-buffer reader and packer do not
sustain 16 rows a cycle either. No change was kept. The target stays open
in the pending list with both causes.

``port16_rows_per_cycle`` reads 13.4 because its window holds two table
pages sent among the data pages and two chunk boundaries; ``in_ready``
never fell within a data page there, and data pages arrived every 117 to
133 cycles, the port's own 15.6 rows a beat.

The uneven run (every eighth block at 40-bit rows, the rest at 8 bits) gives
8.77 rows a cycle: one long block fills its lane's 8-word buffer and stops
the in-order buffer reader, as the design review's case S5 says.

Slice queues that let a lane pass
---------------------------------

The instrumented copy was run again on the present RTL. Over the three
chunk windows of the workload run the lanes were idle for 202, 160 and 133
lane-cycles, almost all without a descriptor, and the reorder-buffer reader
never held up the egress. It waited for a block's commit in about a fifth
of the cycles and issued a read in the rest, with no back-pressure from the
packer.

Each slice queue sends its entries strictly in order, so a word for a lane
without credit holds up the other three lanes of the slice. In a copy of
the RTL the queue kept the order of each lane but let the oldest entry that
can send go first. Descriptors still left in entry order, ahead of words, while the
slice had the descriptor turn, so blocks were announced to the merge unit in
the same order as before. The entries and their width were unchanged. Each
queue gained an age matrix and done flags for every entry and lost its two
pointers and its count, about 23 flops a queue and 92 in dispatch.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``rows_per_cycle`` (worst chunk)
     - 15.867
     - 15.867
   * - chunk windows
     - 15.881, 15.950, 15.867
     - 15.930, 15.983, 15.867
   * - lane idle in the windows, lane-cycles
     - 202, 160, 133
     - 165, 120, 95
   * - ``chunk_gap_cycles``
     - 87
     - 88
   * - ``port16_rows_per_cycle``
     - 13.423
     - 13.423
   * - ``uneven_rows_per_cycle``
     - 8.775
     - 11.216

The figures are from the sign-off bench runs of both levels, which pass,
and the window figures from the instrumented copy. The dispatch unit
testbench passes at 8, 12, 16 and 20 bits a row and with stalled tables.
It fails on a copy of the queue that lets a lane's words overtake each
other. Synthesis and timing of the new select logic were not run. The change was
not kept: it leaves the workload figure where it was, and its select logic
adds about three logic levels on the path into ``dn_data``, which the routed
top meets with almost nothing to spare (a queue read pointer to
``dn_data[79]`` at -0.1 ps in one routed run).

Two other changes were measured and not kept. A merge lane that writes a
partial word only at a block end shortened the delay from a page's last
row to its page-end beat from 14 to 37 cycles to 14 to 25, but the worst
chunk read 15.849. Eight queue entries instead of five left 8 idle
lane-cycles in the worst chunk and gave 13.69 in the uneven run, for about
3,600 more flops, and the worst chunk still read 15.865.

The last result shows that idle lanes are no longer what keeps the figure
below 16. With a lane's blocks fixed by ``n % 16``, every later page end
depends on how far apart the lanes started the chunk. The walker reads one
beat a cycle and a block at 12 bits a row spans three beats, so the first
sixteen blocks start about three cycles apart (lanes 0 to 15 of the first
chunk started between cycles 2097 and 2144). A short calculation from the
case's page sizes, with lanes that never idle, gives these worst chunks:

.. list-table::
   :header-rows: 1

   * - start spacing, cycles a block
     - worst chunk
   * - 0
     - 16.067
   * - 2
     - 15.930
   * - 3
     - 15.832
   * - 4
     - 15.736

The target therefore stays open. Meeting it needs the lanes of a chunk to
start closer together than the one-beat walker allows, for example by
sending each new chunk's first sixteen descriptors and words from two reads
a cycle, or a figure measured over a window that the start spacing does not
bias. The uneven run stays below 16 as well, and case S5's reader that
leaves the rest of a long block in the ingress buffer was not attempted.

Third attempt: parking at the chunk boundary, specified and reviewed
--------------------------------------------------------------------

The third attempt went at both causes in one change set, specified first
and reviewed against the requirements before any RTL was written:

- At a chunk boundary the walker goes on into the new chunk while the
  lanes drain. The words of every lane's first block go down the slice
  links as usual and wait in the lane's buffer behind the old block's
  words, which the unchanged aligner keeps without decoding them until a
  descriptor comes. The descriptors are held at the top. Once every
  slice's rebuild is done, every lane has drained and every parked lane
  holds its first two words, the marker goes out in cycle M and each
  slice sends its four parked descriptors one a cycle after it, so that
  every parked lane's first result reaches ``up_valid`` between M+10 and
  M+13. The slice's RTL does not change.
- A mini-block that spans more than five beats is dealt for its first
  four beats, and a deferred reader fetches the rest from the ingress
  buffer when the block's lane has room, while the walker deals later
  blocks. A buffer page is freed only when every beat of it has been read.
- Every beat of the pass-end page is taken, pass active falls only after
  that page's last beat has been taken and its last result beat has left,
  and no beat is taken between passes.

A scratch copy of the aligner's unit testbench, with three blocks in ten
sent words first, matched its model on seeds 1 to 5, which showed that
the unchanged slice can hold parked words. Nothing else was simulated or
synthesized.

The review found seven faults, listed with their cases in the design
review document (cases T1 to T7). Three are serious for the design: a
chunk's first block of nine or ten words holds the marker for good (T1),
the deferred reads need 61 to 68 of every 64 cycles of the read port
instead of 54 (T2), and the deferred reader can read beats that the
ingress has not yet written (T3). The fourth serious one concerns the
figures themselves (T5): with lanes that never idle, the workload's
window at 2,730 rows a page ends its pages at cycles 192 and 1,216 of the
window, which gives 16,380 / 1,024 = 15.996 rows a cycle, and the uneven
run's window, which holds a chunk boundary, gives at most 15.75 since its
126 blocks on 16 lanes leave 14 lanes with eight blocks. The throughput
model earlier in this record, which takes the case's own page sizes,
gave 16.07 at no start spacing, so the two estimates disagree about
whether parking alone can reach 16 on the workload figure. Neither was
checked by a run.

The change was not built. Fixing T1 to T3 and then verifying and closing
timing on the changed top did not fit in the time left before the
sign-off runs, and T5 shows that the uneven goal cannot be met with its
present window whatever the design does. Both goals stay open in the
pending list, each after three attempts, with the figures of the
sign-off bench: 15.835 on the workload and 8.765 on the uneven run (CI
run ci-3). The pass-end order stays listed as a weakness in the README.

Third attempt, built: parked chunk starts and deferred reads
------------------------------------------------------------

The change was specified again with fixes for cases T1 to T4, reviewed
(design review cases C1 to C4) and built in ``rf_dispatch`` and
``rf_dispatch_queue``. A chunk's first blocks that fit their lanes are
parked before the marker, and their descriptors follow the marker on
every link within four cycles. A long block is dealt its first beat, and
a deferred reader sends the rest from the ingress buffer in pairs of
beats as the lane makes room. The slice does not change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (make-signoff-5)
     - built change (fn-2)
   * - ``rows_per_cycle`` (worst chunk)
     - 15.835
     - 15.849
   * - ``uneven_rows_per_cycle``
     - 8.765
     - 13.462
   * - ``port16_rows_per_cycle``
     - 13.406
     - 13.741
   * - ``chunk_gap_cycles``
     - 85
     - 82

The figures are from the sign-off command's bench check of the built
RTL. A monitor in a scratch copy showed that parking works as specified:
at the second and third markers of the workload run the sixteen
descriptors left in cycles M+1 to M+4 and the lanes' first results came
in M+11 to M+14. At the first marker of the pass three lanes came later
(M+15 to M+25), because the walker had not yet reached their blocks.

The two estimates of the window's ideal (15.996 and 16.07) were settled
from the built design's own block record: the same monitor listed every
mini-block that dispatch announced, with its lane, rows and page end, and
a short calculation replayed them on lanes that start together and never
idle. The workload's three chunk windows then give 16.129, 16.067 and
16.148, so 16.067 is the ideal of the worst chunk. The 15.996 of case T5
came from a uniform 2,730 rows a page, which this case does not have.
With the lanes three cycles apart the same calculation gives 15.832 to
16.017.

The workload figure hardly moved, because the lanes still idle inside
the chunk. Seventy-five cycles into a chunk every lane finishes its first
block together, and the second round of blocks comes three cycles apart
again: the walker deals in order, and it stops whenever a slice queue is
full of words for lanes whose buffers still hold their first block. In
the window, a lane that finishes a short page-end block early waits 30 to
40 cycles for its next block for the same reason. Two changes were
measured on copies of the first built version, which still dealt a long
block's first four beats, and not kept:

.. list-table::
   :header-rows: 1

   * - copy
     - ``rows_per_cycle``
     - ``uneven_rows_per_cycle``
     - ``chunk_gap_cycles``
   * - 8 or 16 queue entries a slice
     - 15.851
     - 13.091
     - 82
   * - queues whose words pass words of another lane (age matrix)
     - 15.851
     - 14.123
     - 68

Neither moves the goal figure, so the limit is the lanes' own buffers:
each holds eight words, a little more than one block at 12 bits a row.
The uneven run's window still holds a chunk boundary, which caps it at
15.75 (case T5). There the walker waits at the next block of a long
block's lane until that block's range has been read, so that the lane's
words stay in order, and the other lanes run dry in turn for 8 to 12
cycles each.

Lanes that change bound sets on their own
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Removing the chunk boundary's cost needs every aligner's comparators to
choose between the active and the shadow bound set by the lane's own
chunk. At ``PREDICATES`` 13 a set holds 26 bounds of 72 bits (code,
length and cut flag), so the four aligners of a slice need 7,488
two-input selects, about 7,500 cells (12% of the slice's 62,789) and
about 980 um2 (AO22x1 at 0.131 um2, 8.5% of the slice's 11,599 um2 of
cells). Each select sits in front of a 64-bit compare, on the slice's
worst paths, whose sign-off margin is 11.8 ps; an AO22x1 takes 25 to
35 ps at the slow corner at those loads, and each lane's select line
drives 1,872 of them. The slice would need a new floorplan pass, a new
closure and a new sign-off. It was not built: the gain is the uneven
run's ceiling (15.75 to 16) and the 82-cycle chunk gap, while the
workload figure is held by the lane buffers.

Cost
^^^^

The slice is unchanged. At the top the change costs about 6,600
synthesized cells and 850 um2 of placed cells, most of it in the park
registers (4 x 4 x 32 bits), the deferred reader's beat register and the
lanes' space counts. The die had to stay within the specification's
154,000 um2, so the spine's density went up (``runs/top_closure.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top synthesized cells (registers)
     - 58,711 (20,935)
     - 65,271 (22,044)
   * - top cells after routing, with buffers
     - 99,247 (top-24)
     - 105,280 (top-27)
   * - top cell area after routing
     - 15,345.3 um2
     - 16,190.1 um2
   * - die
     - 511.488 x 300.510 um (153,708 um2)
     - 511.488 x 300.780 um (153,844 um2)
   * - routed setup / fast hold, flow's own
     - +0.6 / +8.3 ps
     - +8.6 / +6.9 ps

Both goals stay in the pending list after this third, built attempt,
with the figures above.

Tests of the change
^^^^^^^^^^^^^^^^^^^

The cases ``long_blocks``, ``park_chunks`` and ``reset_long`` and the
dispatch checker run in the extra bench with the twelve locked runs. The
unit benches ``rf_dispatch_defer``, ``rf_dispatch_park``,
``rf_dispatch_shared`` and ``rf_top_reg_reset`` run in ``make unit``. Each
was seen to fail once on a hand copy of the RTL with one fault:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - bench
     - first failing line
   * - reader ignores the write count
     - ``rf_dispatch_defer``
     - ``cycle 208: read of slot 0 beat 20 before the ingress wrote it``
   * - reader ignores the write count
     - checker, ``long_blocks``
     - ``dispatch read of slot 0 beat 90, which the ingress has not written in this tenure``
   * - park registers sent a cycle late
     - ``rf_dispatch_park``
     - ``slice 0: parked lanes 1000 without a descriptor 4 cycles after the marker``
   * - park registers sent a cycle late
     - checker, ``park_chunks``
     - ``slice 0: parked lanes 1000 have no descriptor 4 cycles after the marker``
   * - page release ignores open ranges
     - ``rf_dispatch_defer``
     - ``slot 0 given back with 9 beats ... unread and 9 beats of long blocks not read by the deferred reader``
   * - page release ignores open ranges
     - checker, ``uneven``
     - ``slot 0 released with 9 deferred beats unread, the first at beat 114``
   * - no pairs
     - ``rf_dispatch_defer``
     - ``deferred pair: no request of slot 0 beat 19 in the cycle after its first beat``
   * - register reset reaches dispatch
     - ``rf_top_reg_reset``
     - ``249 of 495 egress beats after 60000 cycles`` (an ``rf_merge`` assertion fires first)

The same benches found two faults in the first built RTL, both fixed
before the layout: a long block that starts in a short block's last beat
was dealt whole by the walker (``long_blocks``: ``slot 1 released with 44
deferred beats unread``), and a pair's second step could wait for room in
the slice queue. The checker runs only in the extra bench, because the
sign-off command refuses a bound module in the design's own bench, and it
is absent from the mutant runs, which read the design flat. A register
reset alone during deferred reads cannot be a case of the locked bench,
which picks its resets by the case's name, so ``rf_top_reg_reset`` covers
it. The reference model needed no change, since the change moves only
cycle timing.

Rows a cycle by alignment and mix (throughput-1)
------------------------------------------------

The workload run's figure is the worst of three windows of eight pages,
each close to a chunk boundary, so ``make throughput`` measures the design
on longer passes, in a window far from any boundary. Each pass is a
commit, a chunk of one data page, so that the next chunk's rebuild is
hidden, and then one chunk of 164 data pages. Every page is filled to its
bit limit, with 64 rows a mini-block, and offset 0 lies 0 to 200 bits
after the header. The figure is taken at the egress, with
``out_ready`` held at 1 and every beat offered at once, from the first
result beat of the long chunk's page 4 to that of its page 160 (pages
counted from 0, about 26,000 cycles at 12 bits a row). Every egress beat
of the pass is compared with the reference model's, and a workload whose
pages are not the shape its name gives (row widths, rows a block, fill,
offset) is refused before it is simulated. Each workload runs at four
seeds, which change the clock phases and the reset release, and the
tables give the least figure.

The run ``throughput-1`` ran on commit 6559406, whose RTL is release 1.3's,
with ``THROUGHPUT_JOBS=8``. It took 3 minutes 5 seconds, of which the
model's files took 1 minute 46 seconds. A second run on the same model
reuses them and takes about 45 seconds. All 176 simulations matched the
model.

.. code-block:: text

   WORST OF 12 bits a row: 15.768 rows a cycle (twelve-gap200)
   WORST OF mixes: 8.238 rows a cycle (mix155-32-0-gaps2228)
   44 workloads, 44 measured at 4 seeds, 0 failed; 185 s (files 106 s)
   THROUGHPUT PASS

At 12 bits a row every row is a length prefix of 7 and an 8-bit code:

.. list-table::
   :header-rows: 1

   * - offset 0 after the header, bits
     - rows a page
     - rows a cycle, least of four seeds
     - greatest
   * - 0 (every block on a beat boundary)
     - 2,666
     - 15.864
     - 15.872
   * - 1
     - 2,666
     - 15.863
     - 15.864
   * - 32
     - 2,664
     - 15.851
     - 15.861
   * - 64
     - 2,661
     - 15.834
     - 15.844
   * - 96
     - 2,658
     - 15.817
     - 15.827
   * - 127
     - 2,656
     - 15.805
     - 15.814
   * - 128
     - 2,656
     - 15.804
     - 15.805
   * - 160
     - 2,653
     - 15.793
     - 15.796
   * - 192
     - 2,650
     - 15.778
     - 15.779
   * - 200
     - 2,650
     - 15.768
     - 15.768
   * - 1 to 200, drawn for each page (two workloads)
     - 2,657.8 and 2,656.9
     - 15.816 and 15.811
     - 15.816 and 15.820

The mixes are 12-bit blocks with one long block in every 4, 8, 16 or 32
blocks of a page, its rows as wide as the average needs. The long block
is either late in its group or the group's first. Each page starts the
pattern afresh and ends in a short block, so the 15.5 mixes measured
15.46 to 15.54 bits a row in the window and the 16 mixes 16.13 to 16.16.
The seeds moved no mix figure by more than 0.010.

.. list-table::
   :header-rows: 1

   * - average, long rows (bits), long block
     - offset 0
     - offset 150
     - offsets drawn by page
     - first of its group, offsets by page
   * - 15.5, 26, 4th of 4
     - 13.010
     - 12.571
     - 12.601
     - 12.619
   * - 15.5, 40, 8th of 8
     - 13.704
     - 12.927
     - 13.056
     - 13.077
   * - 15.5, 68, 16th of 16
     - 9.996
     - 9.884
     - 9.730
     - 9.774
   * - 15.5, 124, 32nd of 32
     - 8.842
     - 8.567
     - 8.601
     - 8.238
   * - 16, 28, 2nd of 4
     - 14.038
     - 12.183
     - 12.064
     - 12.150
   * - 16, 44, 4th of 8
     - 13.495
     - 12.473
     - 12.480
     - 12.589
   * - 16, 76, 8th of 16
     - 11.740
     - 11.099
     - 11.227
     - 11.293
   * - 16, 140, 16th of 32
     - 8.406
     - 8.568
     - 8.481
     - 8.381

So the design reaches 15.768 rows a cycle at 12 bits a row with offset 0
anywhere from 0 to 200 bits, and 8.238 over these mixes of 15.5 to 16
bits a row. Twelve-bit rows with every eighth block at 40 bits give 12.927
to 13.704.

At 12 bits a row the alignment itself costs nothing. Every page took 168
cycles in every workload, four cycles for each of its 42 blocks, the short
last block included, so the figure is the page's rows over 168, and a
later offset 0 leaves fewer rows in that last block (42 rows at offset 0,
26 at offset 200). In a scratch copy of the workload with pages cut to 41
whole blocks (2,624 rows) the same bench read 16.004 at offset 0 and
16.003 at offset 200.

With long blocks the deferred reader is the limit. A probe in a scratch
copy of the bench recorded the deferred ranges in the window:

.. list-table::
   :header-rows: 1

   * - workload
     - ranges
     - mean cycles a range is open
     - rows a cycle in the probe's run
   * - 15.5, 40-bit rows, offset 150
     - 624
     - 63.1
     - 12.927
   * - 16, 76-bit rows, offset 150
     - 312
     - 110.0
     - 11.102
   * - 16, 140-bit rows, offset 0
     - 156
     - 190.0
     - 8.406

The reader fed a long block's lane about a third of a word a cycle. It
reads a pair of beats only once the lane has space for four words, and in
the 140-bit run that lane's space stood at three words in 77% of the
cycles with a range open. A block whose rows are wider than about 43 bits
therefore takes longer than the 64 cycles of its rows, and while its range
is open the walker deals no block to that lane (Specification, Long
mini-blocks), so the walker waits there and the other lanes run dry. The
ingress buffer's read port and the slice links were not the limit: the
port gave about 125 reads a page, and each link was busy in 30 to 50% of
the window's cycles.

``make throughput-fault`` was seen to fail as it must. The 12-bit workload
with 14-bit rows was refused before simulation (``REFUSED twelve-gap1:
data page 0 block 0 row 0 is 14 bits, not 12; ...``), and with one bit of
expected beat 5000 changed the bench stopped at that beat (``egress beat
5000: got 1800...8021, expected 1800...8020``). The bench also runs in
Verilator 5.046, which gave 15.768 on ``twelve-gap200`` and 8.381 on
``mix16-32-0-gaps2244``, as the run did. Offsets of 201 to 255 bits, other
row widths averaging 12 bits, and long blocks at other places in a page
were not measured.

The run ``throughput-2`` repeated it on commit 8656803, whose RTL holds
the five mends of this release (the empty closing block, the chunk order
of pages with header errors and the shorter searches among them), with
``THROUGHPUT_JOBS=4`` in 5 minutes 34 seconds. Of the 44 workloads' least
figures 25 equal throughput-1's and 19 moved, by at most 0.042
(mix155-4-3-gap150, 12.571 before and 12.613 after), and both worst
figures are the same, 15.768 at 12 bits a row (twelve-gap200, with
twelve-gap192 now equal to it) and 8.238 over the mixes. All 176
simulations matched the model. The README, the Integration notes and the
pending list give these figures.
