niteroi-rf specification
========================

niteroi-rf filters one column of compressed string keys against up to
``PREDICATES`` range predicates and gives, for every row and in row order,
a match bit for each of four match groups and a recheck flag. It sits
behind a column-scan engine, takes that engine's pages on a 256-bit
stream and returns results on a 128-bit stream. The design is one top
level, ``rf_top``, with four copies of one hardened partition,
``rf_slice``, in ASAP7 with a 1.45 GHz core clock (689 ps).

Keys are strings compressed with an order-preserving prefix code, so a
left-aligned code compares as an unsigned integer in string order. A
range predicate becomes two integer compares. A row whose 64-bit code
prefix ties a bound while its code runs longer cannot be decided here
and goes to the host with recheck set. The formats, ports and registers
are in the Interface document, and the units and the signals between
them in the Units document.

Data flow
---------

Pages arrive at the ingress port, 128 beats of 256 bits each. The header
of every page is parsed from the write stream. Code-table pages go
straight onto the table bus to all four slices, two entries a beat, so
that a table never waits in the ingress buffer behind the previous chunk's
data. Its header, like a data page's, is taken only while that buffer has
a free page slot, so with four pages held a table waits at its header
until one is given back. Data pages go into the ingress buffer, which
holds four pages on eight 256x64 SRAMs as two banks, even and odd beats.
One beat is written and one read each cycle, and a read that meets a write
on the same bank waits one cycle, after which the two stay out of phase.

The dispatch unit reads each stored beat once (a long block's shared
last beat aside, see below) and hands its 128-bit halves to the lanes
whose mini-blocks they overlap. Mini-block ``n`` of a
pass goes to lane ``n % 16``, which is aligner ``lane / 4`` of slice
``lane % 4``, so neighbouring mini-blocks go to different slices and the
four 128-bit slice links share the load. Each lane has two descriptor
slots and an eight-word buffer, and words are sent against credits. The
queued slot lets a lane start its next mini-block in the cycle after its
last row. Two cases leave this order: a mini-block that is too long for
the lane's buffer, and the first mini-blocks of a chunk. Both are
described below.

Long mini-blocks
^^^^^^^^^^^^^^^^

A mini-block is long when it spans more than five buffer beats. At
64 rows this happens only above 16 bits a row, for example with 40-bit
rows (2,560 bits, 20 words). Such a lane frees a word only every few
cycles, so if the walker dealt the whole block it would wait at the
block's beats while the other fifteen lanes ran dry.

The walker therefore deals only a long block's first beat, with its
descriptor and at most two words, writes the block's remaining beats into
a deferred range and goes on with the next block. That next block may
start in the long block's last beat, which the walker then reads for the
next block alone. Four ranges can be open at once, and a long block that
finds none free waits at its first beat. A malformed block carries no
words and is never long.

The deferred reader sends a range's beats to its lane as the lane makes
room. Dispatch keeps a space count for every lane: eight, less the words
dealt to the lane that its credits have not yet returned. Of the ranges
whose next read fits that space, whose beats have been written and whose
slice queue has room, the reader takes the lowest-numbered one. It reads
a range in pairs of consecutive beats, two steps in consecutive cycles,
once the lane has space for both beats' words. A single beat is read
only at a range's end. A beat is read only after the
ingress has written it, by the same write-count test as the walker's,
since the host may pause ``in_valid`` inside a page. The reader's steps
take the read port ahead of the walker, because its lane runs dry
first. The walker's last beat is held apart from the reader's, so the
walker can still deal it again without a second read. Every word of a
long block but its first beat's therefore leaves the slice queue as soon
as it arrives, since the lane had space for it when it was read.

Three rules keep the order right:

- A lane's words reach it in stream order, because the walker deals no
  block to a lane that still has an open range.
- Every beat is read once, except a long block's last beat when the next
  block starts in it: the walker reads it for the next block and the
  deferred reader for the long block's last words.
- A range is read only in a page that the ingress has not been given
  back, so no beat of a later page can be read in its place.
- A buffer page is handed back to the ingress once the walker has passed
  its last beat, no open range lies in it, and no read of it waits in
  the read pipeline. Pages are handed back in the order in which they
  were written.

At exactly 16 bits a row a 64-row block spans at most five beats, so no
range is opened and ``in_ready`` behaves as before. Rows that only
average 16 bits can still hold long blocks, and each of those costs one
extra read (its shared last beat) and, where a pair of deferred reads
meets the bank being written, a wait of one cycle. The read port has no
such spare time at 16 bits a row, so a mix of 12-bit rows with every
eighth block at 40 bits (15.5 bits a row on average) runs below 16 rows
a cycle. Pairs are not aligned to the walker's bank. With 8-bit rows and
every eighth block at 40 bits the ranges take about a quarter of the
read port, which has room for it there.

Chunk start
^^^^^^^^^^^

The walker reads one beat a cycle, and a block at 12 bits a row spans
about three beats, so lanes that all waited for a chunk marker would
start their first blocks about three cycles apart. Every page end of the
chunk then follows from that spacing. To start the lanes together the
walker parks the chunk's first blocks while the lanes finish the
previous chunk.

From a chunk's first block the walker goes on dealing blocks before the
marker, as long as each block can be parked: it is among the chunk's
first sixteen blocks (one per lane), it is not malformed, and its words
fit the lane's eight-word buffer. The first block that cannot be parked
waits for the marker. A chunk's first page with a header error (one
under the chunk number of the last table taken, or a pass-end page that
starts the last table's chunk, Interface document, Passes), or one that
gives no rows, has nothing to park, so the walker
waits at that page. A page with a header error under any other chunk
number starts no chunk and needs no marker. Where a chunk starts at a
code-table page instead (Interface document, Passes), the page parser
puts a marker record of that chunk ahead of the next page's records: a
skip record without page end, at which the walker waits for the marker
as at a page that gives no rows, and which deals nothing and releases no
buffer slot. The next page then starts its own chunk, if it does, with
a second marker. The first block of any later chunk needs no marker
either, since
only the chunk whose marker is due next may park; that later chunk parks
its own blocks once the marker has gone. A parked block goes into its slice queue as usual,
flagged as parked. When it reaches the head of the queue before the
marker, the queue announces it to the merge unit in its descriptor turn,
as for any block, keeps its descriptor in the lane's park register
instead of sending it, and sends its words against the lane's credits.
The lane holds those words behind the previous chunk's words and
decodes nothing of them until a descriptor comes.

The marker goes out in cycle M once the walker has reached the chunk's
first page, whatever that page gives, every slice has finished the chunk's rebuild, every lane has given the last result of the previous
chunk, every slice queue holds only parked entries, no step of an
ordinary block is in the read pipeline, and the rebuilt-bound broadcast
has been quiet for four cycles. The walker deals nothing in that cycle. The marker goes to every slice through the configuration
path, outside the slice queues, and in cycles M+1 to M+4 each slice link
sends the descriptors from its park registers, lowest lane first,
ahead of anything from its queue. Every parked lane therefore receives
its first descriptor within four cycles of the marker. The boundary is
the cycle before M, in which the marker item is loaded into each link
register: a parked descriptor kept before that cycle is sent in M+1 to
M+4, and a parked entry that has not been announced before it is sent
later as an ordinary block, in its turn. Parking gives no deadlock because a parked block's words
fit the lane's buffer, and once the lane has finished its previous block
every credit has come back, so no parked word waits for a credit that
only its own descriptor could free.

A block of nine or more words, such as a 64-row block at 16 bits a row
that starts inside a word, is not parked, and neither is any block after
it in the chunk. Those lanes start as before, in turn after the marker.

The slice does not change. A chunk's rebuilt bounds are used by all
sixteen lanes from the same marker, so the lanes of a chunk still start
together after the slowest lane has finished the previous chunk, and a
chunk boundary still costs the drain of the last blocks. A design in
which each lane changes its bound set on its own would remove that
cost, but it needs a bound-set select in front of every comparator of
the slice, and it was not built. The throughput record gives the
estimate.

Resets and pass end
^^^^^^^^^^^^^^^^^^^

A core reset closes the walker's block and the open ranges, sets every
space count back to eight, empties the park registers with the rest of dispatch, whatever they hold, and
the slices and the ingress buffer are cleared by the same reset. A
reset of the register side alone does not touch them. A long block at
the end of a pass finishes as any other block: the pass ends only once
its last result beat has left, which needs every deferred beat.

A pass-end page that gives no rows (kind 0 with ``R`` = 0, or kind 2 or
3) still has to close the pass in the egress stream. The walker deals it
as an empty block to the next lane in turn. Its slice queue announces it
to the merge unit in its descriptor turn and sends nothing on the link,
and the merge unit passes it on behind the lane's earlier blocks with 0
rows. The egress makes it a beat of 0 rows with page end and pass end,
and the pass ends when that beat leaves, by the same rule as any other
pass.

In each slice an aligner decodes one row a cycle. The 4-bit length
prefix at the bit pointer sets the next pointer in the same cycle. This
loop cannot be pipelined and is the slice's critical path. One stage
later the row's first 64 code bits are extracted from the registered
pointer, zero-padded, with the code length. The compare bank tests each
of the four rows against the low and high bound of every predicate
(``4 x PREDICATES x 2`` compares of 64 bits), and the combiner folds the
results into the four groups and the recheck flag. Results go up to the
top without back-pressure: a mini-block is dispatched only when the
reorder buffer has room for its results.

The merge unit writes each lane's results into the reorder buffer (two
128x64 register files on ``clk``) and the egress unit reads them back in
mini-block order, 24 rows to a 128-bit beat. The egress output
registers and ``in_ready``'s register sit beside their pins.

Throughput
^^^^^^^^^^

Sixteen lanes decode one row each a cycle, so the filter's limit is 16
rows a cycle. At 12 bits a row the ingress port offers
``256 / 12 = 21.3`` rows a beat, and the aligners are the limit. At
exactly 16 bits a row a data page holds 2,000 rows after a 3-beat header
(32 mini-blocks), or 15.6 rows a beat, so there the port is the limit, by
2.3%. The filter takes a beat in every cycle of a data page, so it adds
no loss of its own. Egress carries 24 rows a beat, above the 16 that the
lanes make, so a partial beat at a page end costs nothing.

Code tables and the bound rebuild
---------------------------------

Each slice holds two table buffers, each of 512 entries of 128 bits on
four 256x64 SRAMs: two deep halves, chosen by entry index bit 0, each two
macros wide. The two entries of a table beat therefore go into both
halves in one cycle. The withdrawn 256x128 shape held a buffer in two
macros; the rebank reads two macros side by side, so each probe still
costs one macro read.

A rebuild encodes the plain-text bounds of every enabled predicate with
the chunk's table, the way the host encoded the rows. Each search is a
binary search over the table's ``N`` entries. Entry 0 is never probed:
the table loader copies its code, code length and consumed count into a
register as the table arrives, and every search starts with that entry
as its answer. The search then probes from the highest power of two below
``N``, one probe for each bit of ``N - 1`` (one for two entries, six for
40 and nine above 256), and each probe whose boundary key is at most the
bound's next 12 bytes makes the probed entry the answer. A search that
finds no such key gives entry 0. Each probe is one macro read and one
compare, two cycles, so a search takes ``2p`` cycles for ``p`` probes, at
most 18 against a budget of 20. A table of one entry needs no probe, but
its search still takes the two cycles of one, with no macro read, so
``p`` is 1 for it below. Two bounds are searched interleaved, one reading
while the other compares. The four slices share the bounds a
quarter each (slice ``s`` takes bound ``b`` with ``b % 4 = s``), and
every rebuilt bound is broadcast into all four shadow sets.

No lane decodes a chunk's first mini-block until every slice reports
that chunk's rebuild done and every lane has drained the old chunk. The
top then sends a chunk marker, at which each slice copies its shadow set
into its active set, and the parked descriptors follow it (see Chunk
start). The next chunk's rebuild starts only after that marker, so a
rebuilt set is never overwritten before it is used. A page with a header
error starts a chunk as any data page does. When it is the chunk's first
page the marker is sent at it, even when it gives no rows, and the walker
deals its recheck rows, or passes it by when it gives none, only after
that marker. A chunk whose data pages are all in error therefore still
gets its marker, the following chunk's rebuild can start, and a pass
cannot end while one of its rebuilds still reads the bound memory.

Rebuild time
^^^^^^^^^^^^

A slice must end a rebuild of ``S`` searches within ``20 S + 8`` cycles
of its start (Interface document, Code tables and the bound rebuild).
The slice asks the top for its bounds one at a time, with at most two
requests open. The bound memory serves the four slices in turn, one
bound of three 64-bit words at a time and one word a cycle, so a slice
that waits for bounds gets one at least every 12 cycles. The first word
of a bound reaches the search four cycles after the request has left the
slice, when the memory is free. A search can begin once words 0 and 1
(the first 12 bytes) are in, in its context's turn at the read port,
which comes every other cycle. A rebuilt bound is taken by the top three
cycles after its search ends, and up to three cycles later when the
other three slices hand one on in the same cycle.

For ``S = 1`` there are two cases. In the first, the bound is already
in the slice at the start, because the slice fetches the first two
bounds of a rebuild while the rebuild before it runs, or after a commit
while the table arrives. The search begins in the first or second cycle
after the start, so the rebuild ends within ``2 + 18 + 3 + 3 = 26``
cycles, against a budget of 28.

In the second, the rebuild is the first after a commit. Every
configuration item drops the bounds that were fetched, since the host
may have rewritten the bound memory, and each slice asks for its first
bound in the cycle after the last item reaches it. The four first bounds
then take 12 cycles of the memory, and the last slice has its words 0
and 1 at ``L + 16`` and word 2 at ``L + 17``, where ``L`` is the cycle
of the last item. The pass's first table follows the items on the table
bus, one header entry and then two entries a beat, so it is complete at
``L + 3 + h`` at the earliest, with ``h = ceil((N - 1) / 2)``. The last
slice's search thus begins by ``14 - h`` cycles after the start, ends
``2p`` cycles later and is taken three cycles after that. The four first
bounds arrive three cycles apart, the third at ``L + 13``. Up to 19
entries the table is complete before that, so the other slices' searches
begin ahead of the last one's and their bounds have been taken when the
last one's arrives at the top. That gives ``17 + 2p - h`` cycles. From 20
entries the other slices begin with the table, and their searches can end
together with the last one's. The top takes one rebuilt bound a cycle, so
the last slice's bound then waits up to three cycles, and the rebuild
takes 18 cycles, as many as the first case gives for five probes:

.. list-table::
   :header-rows: 1

   * - ``N``
     - ``p``
     - ``h``
     - cycles
   * - 1, 2
     - 1
     - 0, 1
     - 19, 18
   * - 3, 4
     - 2
     - 1, 2
     - 20, 19
   * - 5 to 8
     - 3
     - 2 to 4
     - 21 to 19
   * - 9 to 16
     - 4
     - 4 to 8
     - 21 to 17
   * - 17 to 19
     - 5
     - 8, 9
     - 19, 18
   * - 20 to 23
     - 5
     - 10, 11
     - 18

From 24 entries the first bounds are in before the search may begin,
and the first case applies. The worst rebuild of one search is
therefore 26 cycles, and 21 just after a commit.

For larger ``S`` the worst case is one bound of ``S`` searches on a
table of more than 256 entries. A context begins a bound's next search
in the cycle in which the last one ends, so that rebuild takes
``2 + 18 S + 3 + 3 = 18 S + 8`` cycles. A slice with more bounds
searches two at a time and fetches each next bound into a context's
buffer while that context searches. A context moves its next bound up
two cycles after handing on a result, so a bound of ``s`` searches holds
it for at most ``18 s + 2`` cycles. When the searches are short the
slice waits for bounds instead, at most 12 cycles for each further
bound, and every bound has at least one search. Each further search
therefore adds at most 20 cycles, and the budget holds for every ``S``.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - ingress buffer
     - 8 x 256 x 64 bits
     - 16 KiB, four pages
   * - table buffers
     - 2 x 512 entries x 128 bits on 8 x 256 x 64
     - 128 Kbit a slice
   * - bound memory
     - 2 bounds x 20 predicates x 3 words, at most
     - 120 of 128 words
   * - reorder buffer
     - 2 x 128 x 64 bits
     - 16 Kbit
   * - rebuild search
     - 1 to 9 probes x 2 cycles, ``N`` = 1 counting as one
     - 2 to 18 cycles, budget 20
   * - rebuild of one search
     - 2 + 18 + 3 + 3 cycles (see Rebuild time)
     - 26 cycles, budget 28
   * - egress beat
     - 24 rows x 5 bits + count + page end + pass end
     - 127 of 128 bits
   * - egress output window
     - 689 - 310 - 21 ps, less 5% derate
     - 341 ps from clock to pin
   * - macro power, for IR drop
     - 8 x 1.5 mW a slice; 8 x 1.5 + 3 x 1.0 mW at the top
     - 12 mW a slice, 15 mW at the top

All SRAM views are typical only, so every figure that depends on them is
an estimate and carries a 10% derate in timing.

Clocks and resets
-----------------

Everything runs on ``clk`` except the register handshake, the
configuration registers and the bound memory's write port, which run on
``reg_clk``. The host writes bounds and configuration and then commits.
The commit crosses to ``clk`` through a request and acknowledge
handshake, each direction through a two-flop synchronizer, and the core
copies the configuration, which the register side holds unchanged until
the acknowledge. Only ``reg_rst_n`` can clear it sooner, and the clock
rule below makes the copy come first. Status crosses back the same way,
as a snapshot, and error events cross to ``reg_clk`` inside it.

Each reset pin is sampled by a four-flop synchronizer, so the domain
enters and leaves reset at its own clock edge. The third flop gives the
early reset, which clears ``in_ready``, ``out_valid``, ``csr_ack`` and
every memory enable, and the fourth the late reset of the logic behind
them. No handshake therefore completes, and no memory is written, at an
edge that resets the logic. Every clock gate is enabled while its domain
is in reset, so that gated flops see their synchronous reset. The slices
receive the core reset already synchronized and pipelined by the top.

``clk`` must run at more than 1.5 times the frequency of ``reg_clk`` (300
MHz for ``reg_clk`` at 200 MHz), so that the core copies a commit's
configuration before a ``reg_rst_n`` can clear it. A ``reg_rst_n`` that is
first sampled low two ``reg_clk`` edges before a commit's access still
lets the access through, because the early reset is low only after that
edge. The commit request then stands for one ``reg_clk`` cycle, and the
predicate registers are cleared at the second edge after the access. The
core's synchronizer can miss the request at its first ``clk`` edge and
catch it at the next, one ``clk`` cycle after the request rises, and the
copy is made two edges later, at most 3 ``clk`` cycles after the request.
The copy therefore comes first when 3 ``clk`` cycles are shorter than 2
``reg_clk`` cycles. A core that misses so short a request does not take
the commit, which ``status`` shows. A ``reg_rst_n`` that falls after the
acknowledge clears the registers only at the fifth edge after the access,
so it alone would need only 0.6 times. At the rated clocks ``clk`` runs
7.25 times as fast as ``reg_clk``.

The register side sees a core reset only through a two-flop synchronizer
of the early reset on ``reg_clk``, and it must see every one. A commit
request that the reset cuts is withdrawn only then, and after its reset
the core takes no request until it has seen the request low, so a missed
reset would leave ``status.pass active`` at 1 for good. The early reset is
low for the pin's low time less up to one ``clk`` cycle, and the
synchronizer is sure to catch it once that spans a whole ``reg_clk`` cycle
with the flop's setup and hold, so 2 ``reg_clk`` cycles are enough, with
at least a third of a cycle to spare under the clock rule above. The
status snapshot needs more where ``reg_clk`` is slow. A snapshot request
that the reset withdraws can still be taken by the register side up to
the third ``reg_clk`` edge after it falls, and the core holds the payload
through the reset and 15 ``clk`` cycles after it. The minimum of ``rst_n``
is therefore the longest of 16 ``clk`` cycles, 2 ``reg_clk`` cycles, and 3
``reg_clk`` cycles less 15 ``clk`` cycles. At the rated clocks the 16
``clk`` cycles (11.0 ns) are the longest.

The top's registers are balanced to the insertion delay that the slices'
views give, about 450 ps at the slow corner, and the port budgets count
from the mean of that tree. Three groups are clocked apart from it. The
egress registers and ``in_ready``'s register are clocked one buffer, about
18 ps, after the mean. ``out_ready`` comes with the egress budget of 310 ps
and must then reach every egress register along the south edge in the same
cycle, while their outputs have over 100 ps to spare, and 18 ps keeps them
well inside the port skew limit of 5% of the period. The dispatch unit's
four ready registers to the slices are clocked one leaf buffer, about
30 ps, early, since each ready runs from the middle of the spine to the
far slice and then through the slice's rebuild logic. Each SRAM clock pin
(25 fF) has a buffer of its own, fed beside the leaf that clocks the
registers around it.

Test
----

Every flop but the synchronizers' is a mux-D scan flop (``SDFH*``). Each
slice has four chains on ``clk``. The top's chains 0 to 3 run through its
own core flops and the four slices, and chain 4 holds the ``reg_clk``
flops. No chain mixes clock domains or ends on a synchronizer's first
stage. Clock gates are ``ICG`` cells behind a wrapper with their test
enable on ``scan_en``. In shift mode both clocks run at 10 ns, and
``test_mode`` hands the resets to their pins.

Floorplan
---------

The die is about 1.7 times as wide as tall. The four slices stand in a
row across its north part, separated by plain channels of at most 10 um,
and the top's own logic and its eleven macros form a spine along the
south edge under them. Each slice's pins sit on its south edge, facing
the spine. Inside a slice the eight table macros stand in two columns of
four against the east and west edges with their pins facing inward, and
the rebuilder sits between them. The comparator bank and the bound
registers fill the centre, and the aligners and link sit at the south
edge next to the pins.

The south edge of the die carries the ingress and egress pins in the
order derived from the scan engine's ports (see the Integration notes),
so each bus spans the whole width. The ingress macros for bytes ``8q`` to
``8q+7`` therefore sit in quarter ``q`` of the spine, and the egress
packing sits at the centre. The register port, clocks, resets and scan
pins are on the west edge, so the register block and the bound memory
sit at the west end of the spine.

Slices route on M1 to M5 and carry their supply pins on M5 straps. The
top routes signals up to M7, over the slices on M6 and M7, and carries
power on M8 and M9, joined to the slices' M5 pins. The static IR-drop
limit of 3% a rail is shared as 1% within a slice and 2% at the top,
since the drops add.

In the sign-off command's power figures (Liberty's internal power plus the
stated macro power) the spine's SRAMs draw 68 of the top's own 113 mW,
and the two reorder-buffer register files alone 18 mW in 17 by 34 um. The top's
grid is therefore dense above them. Each rail's M6 to M9 straps lie on
common lines every 10.8 um, so that the vias between them stack, with
0.544 um straps on M6 and M7, and each SRAM has M5 straps of its own
every 1.08 um across its M4 supply pins. The grid takes about 13% of the
M5 to M7 tracks in the spine and of the M6 and M7 tracks over the slices.
