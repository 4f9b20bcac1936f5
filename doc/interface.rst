Interface
=========

This document gives what is seen at the ports and registers of ``rf_top``
and at the pins of its partition ``rf_slice``. The testbench and the
reference model are written from it. All bus fields are little-endian
(``x[n:0]`` with bit 0 least significant) unless a field is said to be
in stream order.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``clk``
     - in
     -
     - core clock, 689 ps
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     -
     - register-port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - register-port reset, active low
   * - ``in_data[255:0]``, ``in_valid``
     - in
     - ``clk``
     - ingress beat
   * - ``in_ready``
     - out
     - ``clk``
     - ingress ready
   * - ``out_data[127:0]``, ``out_valid``
     - out
     - ``clk``
     - egress beat
   * - ``out_ready``
     - in
     - ``clk``
     - egress ready
   * - ``csr_req``, ``csr_we``, ``csr_addr[8:0]``, ``csr_wdata[63:0]``
     - in
     - ``reg_clk``
     - register request
   * - ``csr_ack``, ``csr_err``, ``csr_rdata[63:0]``
     - out
     - ``reg_clk``
     - register acknowledge
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable, test mode (reset synchronizer bypass)
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     -
     - chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``

Both streams use the usual valid and ready rule: a beat moves at a rising
edge of ``clk`` where ``valid`` and ``ready`` are both 1. ``in_data`` and
``in_valid`` may change only after a transfer or while ``in_valid`` is 0.
``out_data`` and ``out_valid`` hold until the beat is taken.

Page format
-----------

A page is 128 beats of 256 bits (4 KiB). Beat 0 is the header. Stream
bit ``p`` of a page is ``in_data[p % 256]`` of beat ``p / 256``. Rows are
written in stream order: a field of ``n`` bits that starts at stream bit
``p`` has its most significant bit at ``p`` and its least significant bit
at ``p + n - 1``.

Header beat, common fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[1:0]``
     - kind: 0 data page, 1 code-table page, 2 and 3 are header errors
   * - ``[2]``
     - pass end: the last page of the pass (ignored on code-table pages)
   * - ``[15:8]``
     - chunk number
   * - ``[255:3]`` other
     - by kind, below; bits that no field names are 0

Data page header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[27:16]``
     - row count ``R``, 1 to 4064
   * - ``[38:32]``
     - mini-block count ``B``, which must equal ``ceil(R / 64)``
   * - ``[63:48]``
     - data end: the stream bit after the last row, at most 32768
   * - ``[255:64]``
     - restart offsets 0 to 11, 16 bits each, offset ``k`` in ``[64+16k+15:64+16k]``; offsets from ``B`` on are ignored
   * - beats 1 to 4
     - restart offsets 12 onwards, 16 to a beat, offset ``12+16j+i`` in bits ``[16i+15:16i]`` of beat ``1+j``

The header takes ``H = 1 + ceil(max(0, B - 12) / 16)`` beats, so at most
5. Restart offset ``k`` is the stream bit at which mini-block ``k``
starts. Mini-block ``k`` ends at offset ``k+1``, and the last one at
data end. Mini-block ``k`` holds 64 rows, the last one ``R - 64(B-1)``.
Bits between data end and the end of the page are ignored.

A data header is in error (a header error) when the kind is 2 or 3, when
``R`` is 0 or above 4064, when ``B`` is not ``ceil(R/64)``, when the
offsets do not rise strictly, when offset 0 is below ``256 H`` or when
data end is above 32768 or not above the last offset. A data page with a
header error gives ``min(R, 4064)`` result rows (none when ``R`` is 0), each
with recheck set and no match bit, and sets ``header_error``. A page of
kind 2 or 3 gives no rows. The page's remaining beats are taken and
dropped. Passes gives how such a page counts for the chunk order and for
the end of the pass.

Code-table page header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[23:16]``
     - entries in this page ``E``, 1 to 255
   * - ``[40:32]``
     - index of this page's first entry ``F``
   * - ``[57:48]``
     - entries in the whole table ``N``, 1 to 512
   * - ``[127:64]``
     - 0
   * - ``[255:128]``
     - entry ``F``

Entry ``F + 2b - 1 + h`` of the page stands in half ``h`` (bits
``[128h+127:128h]``) of beat ``b`` for ``b`` from 1. A table is sent as
one to three pages in rising order of ``F``, all with the same chunk
number and ``N``. Code bits past an entry's code length are taken as 0. It is complete when ``N`` entries have arrived. Beats
after the page's last entry are taken and dropped.

Table entry (128 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[95:0]``
     - boundary key, 12 bytes, byte 0 (the first byte of the string) in ``[95:88]``
   * - ``[111:96]``
     - code, left-aligned: its first bit is bit 111
   * - ``[116:112]``
     - code length in bits, 1 to 16
   * - ``[123:120]``
     - key bytes consumed, 1 to 12
   * - ``[127:124]``, ``[119:117]``
     - 0

The boundary keys rise strictly with the index, and entry 0 has the key
0. An entry that consumes 0 bytes, or that has code length 0 or above 16,
is a table error.

Rows
----

A row is a length prefix and its code, in stream order. The prefix is
4 bits ``f``. For ``f`` from 0 to 14 the code has ``f + 1`` bits and the
row ``f + 5``. For ``f = 15`` the next 8 bits give the code length ``L``
(0 to 255) and the row has ``L + 12`` bits. The code follows the prefix,
first bit first. A row's code prefix is its first 64 code bits,
left-aligned and zero-padded to 64 bits.

A row that would end past its mini-block's end, and every later row of
that mini-block, cannot be decoded. Such rows are given with recheck set
and no match bit, and ``block_overrun`` is set. A mini-block that ends
before its last row has been read is the same case.

Code tables and the bound rebuild
---------------------------------

A chunk's table encodes each predicate bound. Starting at the bound's
first byte, the rebuild takes the next 12 bytes of the bound, zero-padded
past its end, as a 96-bit key ``s`` (first byte most significant). It
finds the greatest index ``i`` below ``N`` whose boundary key is at most
``s``, appends entry ``i``'s code to the bound's code, and skips the
entry's consumed bytes. It repeats until the bound's bytes are all
consumed or 64 code bits are filled. The result is a 64-bit left-aligned
code prefix, a code length ``Lb`` (0 to 64) and a cut flag. When the code
would run past 64 bits, the prefix is the first 64 bits of the whole
code, ``Lb`` is 64 and cut is set; cut is also set when bytes remain
after exactly 64 bits are filled. A table error met during the rebuild
ends that bound where it stands (its code so far, cut 0), sets
``table_error`` and makes the chunk a bad chunk, every row of which is
given with recheck set and no match bit.

A rebuild of chunk ``c`` starts when its table is complete and the bound
set of the chunk before ``c`` has been made active, and each slice counts
its cycles from that start until its last rebuilt bound has been sent.
It must end within ``20 S + 8`` cycles, where ``S`` is that slice's
number of table searches.

Compare and match
-----------------

A predicate ``p`` has a low bound and a high bound and matches a row
whose string lies between them, both included. Each compare of a row
(code prefix ``R64``, code length ``Lr``) with a bound (``B64``, ``Lb``,
cut ``cb``) gives less, equal, greater or unknown:

- ``R64 < B64`` is less and ``R64 > B64`` greater, unsigned.
- On a tie with ``Lr > 64`` the result is unknown.
- On a tie with ``Lr <= 64`` and ``cb = 1`` the row is less.
- On a tie with ``Lr <= 64`` and ``cb = 0`` the lengths decide: ``Lr < Lb``
  less, ``Lr = Lb`` equal, ``Lr > Lb`` greater.

A predicate is a sure match when the low compare is greater or equal and
the high compare is less or equal. It is a possible match when neither
compare is a sure fail and at least one is unknown. Group ``g`` matches
when some enabled predicate of the group is a sure match. Recheck is set
when some group has no sure match but an enabled predicate of it is a
possible match. A group with no enabled predicate never matches.

Results and the egress beat
---------------------------

Every row of every data page gives one 5-bit result, in row order:
``[3:0]`` the four group match bits and ``[4]`` recheck.

.. list-table::
   :header-rows: 1

   * - ``out_data`` bits
     - field
   * - ``[5i+4:5i]``
     - result of row ``i`` of the beat, ``i`` from 0 to 23; unused rows are 0
   * - ``[124:120]``
     - rows in the beat, 1 to 24, or 0 in the beat that closes a pass whose last page gives no rows
   * - ``[125]``
     - page end: the last beat of its page, which holds the page's last row, or no row in the beat that closes a pass
   * - ``[126]``
     - pass end: the page end of the pass's last page
   * - ``[127]``
     - 0

A beat never holds rows of two pages. A page's rows fill beats of 24 from
its first row, and only its last beat may hold fewer. A page that gives
no rows gives no beat, unless it is the pass-end page (see Passes).

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``. The host
raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` and holds
them until ``csr_ack`` is 1. It then lowers ``csr_req``, and ``csr_ack``
falls after it. ``csr_err`` and ``csr_rdata`` are valid while ``csr_ack``
is 1. An access with ``csr_err`` = 1 changed nothing. The block answers
each access within 8 ``reg_clk`` cycles. A request raised while
``reg_rst_n`` is low is answered at the fifth ``reg_clk`` edge after the
pin rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x000`` to ``0x07F``
     - bound memory
     - write only
     - bound ``b`` in words ``3b`` to ``3b+2``, 24 bytes, byte 0 in ``[63:56]`` of word ``3b``
   * - ``0x100 + p``
     - ``predicate[p]``
     - read, write
     - ``[0]`` enable, ``[5:4]`` group, ``[12:8]`` low bound length, ``[20:16]`` high bound length
   * - ``0x140``
     - ``commit``
     - write
     - writing 1 to bit 0 starts a pass with the present configuration; writing 0 to bit 0 starts nothing, and reads give 0
   * - ``0x141``
     - ``status``
     - read
     - ``[0]`` pass active, ``[1]`` core in reset, ``[15:8]`` chunks whose rebuild every slice has finished since ``rst_n`` (mod 256)
   * - ``0x142``
     - ``errors``
     - read, write 1 to clear
     - ``[0]`` header_error, ``[1]`` table_error, ``[2]`` block_overrun
   * - ``0x148 + s``
     - ``rebuild[s]``
     - read
     - slice ``s``'s last rebuild: ``[15:0]`` rebuild_cycles, ``[31:16]`` rebuild_searches, ``[39:32]`` chunk, ``[47:40]`` rebuilds done by the slice (mod 256)
   * - ``0x150 + s``
     - ``rebuild_worst[s]``
     - read
     - slice ``s``'s least margin ``20 S + 8 - cycles`` since ``rst_n``, signed 16 bits in ``[15:0]``; ``0x7FFF`` before the first rebuild

Bound ``b`` is the low bound of predicate ``b/2`` for even ``b`` and its
high bound for odd ``b``. Bound lengths are 1 to 24 bytes. Predicates run
from 0 to ``PREDICATES - 1``. Every word from ``0x000`` to ``0x07F`` is
bound memory and is written, also past the last bound, word
``6 PREDICATES - 1``, but no rebuild reads those words. A read gives 0
from addresses that hold nothing and from the write-only bound memory.
Register bits that no field names read as 0 and are ignored when written.

``status`` bits ``[15:8]``, ``rebuild[s]`` and ``rebuild_worst[s]`` are
copies of the core's figures, renewed at least every 6 ``reg_clk`` cycles
plus 6 ``clk`` cycles, so a rebuild shows in them within 9 ``reg_clk``
cycles plus 10 ``clk`` cycles after its slice's ``sts_rebuild_done``
rises. After either reset they may read their reset values, or the last
copy from before the reset, until the first new copy.

Refused accesses (``csr_err`` = 1, nothing changed):

- a write to the bound memory, a ``predicate`` register or ``commit`` while
  a pass is active or while the core is in reset;
- a ``predicate`` write that sets enable with a bound length of 0 or above
  24;
- a write to an address outside the map (``0x080`` to ``0x0FF``,
  ``predicate`` addresses from ``0x100 + PREDICATES`` to ``0x13F``,
  ``0x143`` to ``0x147``, ``0x14C`` to ``0x14F`` and ``0x154`` to
  ``0x1FF``) or to a read-only register;
- a commit while a pass is active or the core is in reset.

A write to ``errors`` and every read are never refused.

Passes
------

A pass starts at an accepted commit: the core copies the ``predicate``
registers into its own registers, which hold them for the pass, and sets
pass active. The core takes pages only while a pass is active. The page
with pass end is taken whole, all 128 beats, and no page after it is
taken in the same pass. Pass active is cleared once that page's last
result beat has left and its last beat has been taken, whichever comes
later. ``status.pass active`` is 1 from the commit's acknowledge until
then.

The pass end flag counts on every page that is not a code-table page, a
page with a header error included, because the host sends nothing after
the page that carries it. When the pass-end page gives no rows (kind 0
with ``R`` = 0, or kind 2 or 3), the filter closes the pass with a beat of
its own, after every result beat of the earlier pages: 0 rows, page end
and pass end set, all other bits 0. That beat counts as the page's last
result beat in the rule above. A pass that ends without a reset
therefore gives one beat with pass end, and it is the pass's last beat.

The beats after the pass-end page's data carry nothing, but the host may
send them with gaps, so its results can leave first. The pass then stays
active until the host has sent the page's last beat. Every order in
which these beats, the end of the pass and the host's next accesses can
meet gives one outcome:

.. list-table::
   :header-rows: 1

   * - the host
     - the filter
   * - sends the rest of the pass-end page before its results have left
     - takes the beats, and ends the pass when the last result beat leaves
   * - holds back the rest of the pass-end page after its results have left
     - keeps the pass active, refuses bound, ``predicate`` and ``commit`` writes, and ends the pass when the page's last beat is taken
   * - offers the next page (a table or data page) before the pass has ended, before its bound writes or before its commit
     - holds ``in_ready`` low at that page's header beat and takes nothing of it until the commit of the next pass has set pass active, then takes it as that pass's first page
   * - asserts ``rst_n`` at any point
     - drops the pass, the pages held and the beat offered, as Resets says

The page order within a pass is: each column chunk's table, then its
data pages. The table of chunk ``c + 1`` may also be sent at any point
after the first data page of chunk ``c``, so that its rebuild runs while
chunk ``c`` is filtered, and the pages of one table may have data pages
of the chunk before between them. Chunk numbers of consecutive chunks
differ. Every page that is not a code-table page is a data page in these
rules, with or without a header error. A data page without a header
error starts a new chunk when its chunk number differs from the current
chunk's, and the pass's first such page always starts one. A data page
with a header error counts for the chunk order as follows: under the
chunk number of the last code-table page taken in the pass it starts a
new chunk in the same way, so that a chunk whose data pages all have
header errors still starts; under any other number, a corrupt one for
example, it stays in the current chunk (in none before the pass's first
chunk) and the current chunk does not change, since its rows are recheck
rows, which need no table; and where no data page has yet started the
last table's chunk, that chunk starts at the next code-table page of
another chunk, ahead of the pages after it, or at the pass-end page when
that page has a header error. So a chunk whose only data pages have
header errors under other numbers starts too, and a pass whose only data
pages have header errors ends, with their rows or the closing beat. The
results of a new chunk's first page, the beat that closes a pass
included, leave only after the rebuild of that chunk's table has ended,
and where a chunk starts at a code-table page, so do the results of the
pages after it; so a pass ends only after the rebuilds of all its
tables. Every table sent in a pass must be followed by at least one data
page of its chunk, the pass-end page at the latest. A table leaves the
rebuild after it waiting, and the filter stops at the next chunk, in the
same pass or the next, as described below, where its chunk has not
started by the pass's end (the pass-end page then has no header error
and another chunk's number) or where two more code-table pages of other
chunks follow it with no data page between them.

The filter trusts the chunk number of a data page without a header
error. Such a page that starts a new chunk must name the next table of
the pass: its first table for the pass's first chunk, and otherwise the
table sent after the current chunk's. A page without a header error that
starts a new chunk under any other number, one that names no table of
the pass or an older one, waits for a chunk marker that never comes, and
the filter stops until ``rst_n``. This is a host error, which the filter
does not detect. The stop shows at the ports and registers as follows:

.. list-table::
   :header-rows: 1

   * - item
     - while the filter is stopped
   * - results
     - every page before the stopped one gives its results as usual, and
       ``out_valid`` then stays 0; no beat with pass end is sent
   * - ``in_ready``
     - the stopped page is taken whole, later pages of the pass while a
       page slot (three more data pages at most) and, for a table, a table
       buffer is free; then ``in_ready`` stays 0 at the next header beat
   * - ``errors``
     - no bit shows the stop
   * - ``status``
     - pass active stays 1
   * - writes
     - bound memory, ``predicate`` and ``commit`` writes are refused;
       ``errors`` and every read are answered as usual
   * - ``reg_rst_n``
     - changes none of the above
   * - ``rst_n``
     - ends the pass without results, as Resets says; the next pass runs
       normally

Resets
------

Each reset is asynchronous at its pin and is taken into its domain by a
synchronizer, so that the domain enters and leaves reset at its own clock
edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - does not clear
   * - ``rst_n``
     - the longest of 16 ``clk`` cycles, 2 ``reg_clk`` cycles, and 3
       ``reg_clk`` cycles less 15 ``clk`` cycles
     - every core register: pages held, the pass, bound sets, results in flight, error events not yet sent to the register side
     - register-port configuration, ``errors``, the bound memory's contents
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - register-port registers: ``predicate`` registers to 0, a commit in progress, ``errors``
     - the core and its pass, the bound memory's contents

The synchronizer takes the pin at a rising edge and passes it through
four flops. From the fourth edge after ``rst_n`` falls (the third after the
edge that samples it low), ``in_ready`` and ``out_valid`` are 0, and the
core registers are reset from the fifth edge on, so no beat moves at an
edge that resets the logic behind it. After ``rst_n`` rises they stay 0
until the core has left reset, at least 4 ``clk`` cycles. ``reg_rst_n``
does the same on ``reg_clk`` for ``csr_ack`` and for writes into the
register-port registers and the bound memory. Up to the fourth edge after
the pin falls a transfer can still complete, and it is then part of the
state that the reset clears.

With ``rst_n`` alone, the pass ends without results. The register side
follows the core's early reset through a two-flop synchronizer on
``reg_clk``, so ``status.core in reset`` rises within 3 ``clk`` cycles
plus 3 ``reg_clk`` cycles after ``rst_n`` falls. It falls 2 ``clk``
cycles plus 1 to 3 ``reg_clk`` cycles after the ``clk`` edge that samples
``rst_n`` high. While it is 1, ``status.pass active`` reads 0 and writes
that need an idle core are refused, and from its fall they are taken
again.

With ``reg_rst_n`` alone, the core goes on with its pass. Pass active and
the core's reset reach the register side through synchronizers that
``reg_rst_n`` does not reset, so ``status`` bits ``[1:0]`` and the
refusals follow the core from the first access after the reset. A bound
write in that access is taken if the core is idle and refused while its
pass goes on. Under the clock rule of the Specification, Clocks and
resets, a commit whose handshake is cut by either reset is either taken
whole or not at all, and ``status`` shows which.

Where requests meet
-------------------

- Ingress and the table buffers: a table page whose table finds both
  table buffers still waiting for their rebuilds holds ``in_ready`` low
  after its header beat until a buffer frees.
- A host register access and the core's status update meet in the
  register side's status copy: a read gives the copy as it was at the
  access's first cycle.
- A write to ``errors`` and a core error in the same cycle: the new error
  stays set.
- Two accesses never overlap, by the handshake.

Slice pins
----------

``rf_slice`` has parameter ``PREDICATES`` and these pins, every one
registered inside the slice except where said. The parameter's default
and the top's own size are both ``RF_PREDICATES`` of ``rf_pkg`` (13), so
the top takes no parameter and builds its slices at its own size. The top registers every
slice output that it uses in its own logic.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the reset already synchronized by the top (synchronous, active low)
   * - ``slice_id[1:0]``
     - in
     - tied at the top, 0 to 3
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - four chains on ``clk``
   * - ``dn_valid``, ``dn_kind[1:0]``, ``dn_lane[1:0]``, ``dn_data[127:0]``
     - in
     - descriptors, words, chunk markers and configuration, one item a cycle
   * - ``dn_credit[3:0]``
     - out
     - one pulse for each word that a lane's word buffer frees
   * - ``tbl_valid``, ``tbl_start``, ``tbl_chunk[7:0]``, ``tbl_count[9:0]``, ``tbl_index[8:0]``, ``tbl_mask[1:0]``, ``tbl_data[255:0]``
     - in
     - table bus: up to two entries a cycle
   * - ``bnd_req_valid``, ``bnd_req_index[5:0]``
     - out
     - plain-text bound request
   * - ``bnd_req_ready``
     - in
     - the top takes the request
   * - ``bnd_rsp_valid``, ``bnd_rsp_word[1:0]``, ``bnd_rsp_data[63:0]``
     - in
     - the three words of each requested bound, in request order
   * - ``cbo_valid``, ``cbo_index[5:0]``, ``cbo_code[63:0]``, ``cbo_length[6:0]``, ``cbo_cut``
     - out
     - a rebuilt bound, held until taken
   * - ``cbo_ready``
     - in
     - the top takes it
   * - ``cbi_valid``, ``cbi_index[5:0]``, ``cbi_code[63:0]``, ``cbi_length[6:0]``, ``cbi_cut``
     - in
     - a rebuilt bound broadcast into every slice's shadow set
   * - ``up_valid[3:0]``, ``up_last[3:0]``, ``up_result[19:0]``
     - out
     - one result a lane a cycle, lane ``l`` in ``up_result[5l+4:5l]``, with the last row of its mini-block
   * - ``sts_rebuild_done``, ``sts_rebuild_chunk[7:0]``, ``sts_rebuild_bad``
     - out
     - the slice's rebuild of that chunk is done, with its table-error flag
   * - ``sts_rebuild_cycles[15:0]``, ``sts_rebuild_searches[15:0]``
     - out
     - the last rebuild's figures, stable while ``sts_rebuild_done`` is 1
   * - ``sts_block_overrun``
     - out
     - one-cycle pulse for each mini-block that overran

Down link items (``dn_kind``):

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - ``dn_data``
   * - 0
     - word
     - 128 stream bits of the lane's mini-block, stream bit ``128w + j`` of the page in bit ``j`` of word ``w``
   * - 1
     - descriptor
     - ``[6:0]`` first bit within the first word, ``[22:8]`` mini-block length in bits (0 to 32767), ``[30:24]`` rows (1 to 64), ``[31]`` bad (every row recheck, no words follow)
   * - 2
     - chunk marker
     - ``[7:0]`` chunk, ``[8]`` bad chunk; makes the shadow set active
   * - 3
     - configuration
     - ``[127:120]`` = 0 to 2 selects the part: part 0 ``[19:0]`` enables and ``[79:40]`` groups (2 bits a predicate), part 1 low bound lengths, part 2 high bound lengths (5 bits a predicate from bit 0)

A mini-block's words are exactly the words from the one holding its
first bit to the one holding its last, and a lane's words arrive in
stream order. Its descriptor goes ahead of those words, except for a
chunk's parked first mini-blocks: the words of such a block (8 at most)
may arrive while the lane still decodes the previous chunk, and the lane
keeps them in its word buffer, behind that chunk's words, until the
descriptor comes. The top sends a word only with a credit for that lane.
Each lane's word buffer holds 8 words, and each lane has two descriptor
slots; the top holds a third descriptor back until the lane's results
show a last row. A chunk marker is sent only when every lane has given
its last result and at least 4 cycles after the last ``cbi`` broadcast
of the chunk. The parked descriptors follow it on each link in the next
four cycles, lowest lane first. Only the first blocks of the chunk whose
marker comes next are parked, so a lane never holds words of two chunks
that wait for descriptors.

On the table bus, half ``h`` of ``tbl_data`` holds entry ``tbl_index + h``
where ``tbl_mask[h]`` is 1. The header beat of a table page carries entry
``F`` in half 1 with ``tbl_index = F - 1`` (511 for ``F = 0``).
``sts_rebuild_done`` rises when the slice's rebuild of a chunk is done. It
falls for at least one cycle at the start of every rebuild and when a
configuration item is loaded, so the top counts each rebuild at its rising
edge, even when chunk numbers repeat across passes. The other
``sts_rebuild_*`` pins change only at a rebuild's start and end. A slice
with no bound to rebuild is done one cycle after its start, with 1 cycle
and 0 searches. Every configuration item drops the bounds that the slice
has fetched ahead, so each commit makes the slices read the bound memory
again, even under an unchanged configuration. Slice ``s``
rebuilds bound ``b`` where ``b % 4 = s``, of enabled predicates only, and
raises ``sts_rebuild_done`` for that chunk when its last ``cbo`` has been
taken. It starts a chunk's rebuild only after the previous chunk's marker.
