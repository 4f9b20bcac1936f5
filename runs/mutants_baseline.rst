Mutant check baseline
=====================

The sign-off command's mutant check reads the RTL flat with Yosys and runs
the testbench on that copy in Verilator before any mutant is drawn. That
baseline failed in every run, for example::

    BENCH FAIL workload: egress beat 0 of the pass: got
    18000000000000000000000000000000, expected 18685e12840d0840d08420081e06840d
    (clk cycle 2204, 1521105)

Cause
-----

The flat reading was written out again with its signal names kept, and it
and the RTL were run in Verilator side by side, with the same probes added
to a scratch copy of the testbench. The register port, the commit crossing, the
core's configuration copy and the slices' configuration registers matched
exactly (``cfg_enable`` reached 1fff in both at 1101 ns), and so did the
bound server's reads. The first signal that differed was ``current_bytes``
in the search contexts of ``rf_rebuild_context``. The first bound word
arrives at 1114 ns (``word_current`` high, ``word_index`` 0), and the RTL
stores it in bits 191:128 while the flat copy leaves the register at 0 for
the whole run. Every key was then 0, the searches went the wrong way, and
the slices rebuilt empty bounds, so every result was 0.

The RTL writes a bound word with a variable part-select::

    current_bytes[BYTES_BITS - 1 - 64 * word_index -: 64] <= word_masked;

Yosys turns this into a mask and a shifted copy of the word. Its Verilog
writer prints the shifted copy as an indexed part-select whose base is
negative and which reaches past the 64-bit operand::

    wire [63:0] _61747_ = ...word_masked;
    assign _11551_ = _61747_[$signed(_11550_) +: 255];

With a base of -191 the word belongs in bits 254:191 and every other bit is
out of range. Verilator 5.046 instead returns the word shifted right by one
in bits 63:0, with only a SELRANGE warning. A short test of this one
expression gives the standard result in Icarus (and, at -191, in the
four-state simulator) and the wrong one in Verilator:

.. list-table::
   :header-rows: 1

   * - base
     - Icarus
     - Verilator 5.046
   * - -191
     - word in bits 254:191
     - word shifted right by one in bits 63:0
   * - -127
     - word in bits 190:127
     - word shifted right by one in bits 63:0
   * - -64
     - word in bits 127:64
     - word in bits 63:0

The flat reading is correct, which agrees with the earlier four-state run
of the same flat copy. The write into ``next_bytes`` has the same form, and
all 16 negative-base selects of the flat copy come from these two writes in
the eight contexts. The only other indexed select of the flat copy, the
status word read in ``rf_csr``, always has its base in range.

Fix
---

``rf_rebuild_context`` is listed under ``[[mutants.keep]]`` in
``signoff/rf_top.toml``, with the reason, so the check simulates it as
written and draws no mutant inside it. The RTL is unchanged. Keeping the
clock-gated modules out of the flat reading, which was tried first, had not
changed the result, and those entries stay removed.

Results
-------

All runs are ``signoff run signoff/rf_top.toml --only mutants``.

.. list-table::
   :header-rows: 1

   * - run
     - unmutated baseline
     - mutants
   * - before
     - 0 of 11 runs pass (workload, csr and the three reset runs fail at
       egress beat 0, and the other six at a rebuild's search count)
     - not drawn
   * - with the keep entry
     - 11 of 11 pass, twice
     - all 24 of 30 caught (80 %, bar 85 %), 1 set aside;
       control 17 of 20 caught (85 %, bar 70 %), 1 proved equivalent

The check now runs to the end in 24 minutes, and fails only the bar for
all modules. These mutants survived that run:

.. list-table::
   :header-rows: 1

   * - draw
     - place
     - change
   * - all
     - ``rf_dispatch.sv`` line 532
     - ``a_done`` stuck at 0 as the condition of ``a_valid <= 1'b0``
   * - all
     - ``rf_compare_unit.sv`` line 24
     - ``cut`` inverted in slice 3, lane 0, compare 19
   * - all
     - ``rf_aligner.sv`` line 305
     - ``rst_n`` stuck at 1 in the reset of ``extract_last`` (slice 1, lane 3)
   * - all
     - ``rf_merge.sv`` line 121
     - ``bank_request[19]`` stuck at 1 in the lower-grant term
   * - all
     - ``rf_csr_rebuild.sv`` line 75
     - bit 5 of ``count`` stuck at 1 (slice 0)
   * - all
     - ``rf_regfile_128x64.sv`` line 14
     - bit 15 of ``write_mask`` stuck at 1 in merge bank 0
   * - control
     - ``rf_csr_core.sv`` line 181
     - bit 1 of ``settle + 4'd1`` inverted
   * - control
     - ``rf_compare_bank.sv`` line 144
     - reset inverted for ``copy_long`` (slice 3)
   * - control
     - ``rf_rebuilder.sv`` line 158
     - constant of ``destination = 1'b1`` inverted (slice 2)

Survivors
---------

Each survivor was taken to the ports by applying its change by hand to a
scratch copy of the RTL and running the bench on it. Each copy was checked
against the flat reading that the check mutates, and the aligner's copy
took the reset away in every lane rather than in one. Two survivors change
results that the Interface document fixes, and the bench now catches
both.

``cut`` of slice 3, lane 0, compare 19 belongs to bound 19, the high bound
of predicate 9. A row that ties an uncut bound and runs longer sorts above
it, and with the flag inverted it sorts below, so the predicate matches.
The new run ``compares`` gives every lane rows that tie each rebuilt
bound. The rows have the bound's own length, one bit more, one bit less
where the code allows it, 64 bits and more than 64 bits, and the
neighbours of the bound's prefix are included at 64 bits. The predicates'
ranges are disjoint, so a wrong compare shows in its own group's match
bit or in recheck. The run has two passes that swap short and 24-byte
bounds between the even and odd predicates, so every bound is tested both
cut and not cut. The copy fails at egress beat 9 of the second pass.

Bit 5 of ``count`` stuck at 1 in slice 0's rebuild figures makes the
count read 0x20 from the first idle cycle after reset. The bench used to
look only at how the count changed. ``csr`` now reads the count in
``status`` and in every ``rebuild[s]`` after reset, after each pass and
after a core reset. ``compares`` reads the count, the chunk and the
searches after each of its passes. The copy fails ``csr`` at the first
read of ``rebuild[0]`` (0x20 against 0).

The other seven change nothing that the specification fixes at the top's
ports, so no test of the top's bench was written for them (see Unit
benches and proofs below for what was done later):

.. list-table::
   :header-rows: 1

   * - place
     - why the ports cannot show it
   * - ``rf_dispatch.sv`` line 532
     - Only ``a_described`` changes, and only when the walker goes idle.
       It is cleared again when the next record loads, and an idle walker
       starts no step.
   * - ``rf_aligner.sv`` line 305
     - ``extract_last`` differs only during reset and in the first cycle
       after it. That value leaves on ``row_last`` while ``row_valid`` is
       low, and the combiner gates ``up_last`` with valid.
   * - ``rf_merge.sv`` line 121
     - The flat reading shows that lane 13 loses its fall-back grant on
       bank 0. The lane still has first choice in its own slot of the
       schedule, so a write waits no longer than the sixteen cycles that
       the schedule allows, and no result is lost. Only the egress latency
       changes, and no figure of the bench moved.
   * - ``rf_regfile_128x64.sv`` line 14
     - A write to bank 0 that does not hold result slot 3 also writes one
       stale bit into that slot. The slot is always written again before
       the commit position passes it, and the reader masks slots outside
       its block.
   * - ``rf_csr_core.sv`` line 181
     - ``settle`` reaches 15 after 13 cycles instead of 15. A withdrawn
       snapshot request can still be taken for three ``reg_clk`` cycles
       (15 ns), but with ``rst_n`` at its minimum length the payload
       cannot change for about 30 ``clk`` cycles (21 ns) in either case.
   * - ``rf_compare_bank.sv`` line 144
     - In the flat reading the reset of ``copy_long`` and its load are two
       writes in one process, and the load comes second. The inverted
       condition therefore only takes away the reset of one row copy
       (lane 0, copy 2), which is loaded again in the first cycle after
       reset while ``copy_valid`` is low.
   * - ``rf_rebuilder.sv`` line 158
     - The flat reading shows ``issue_next`` set when context 0 is free, so
       the bound goes through that context's next-bound buffer. Its search
       then starts once all three words are in, rather than after two.
       Only ``rebuild_cycles`` can change, and the Interface document
       bounds it by ``20 S + 8`` alone. No figure of the bench moved.

The first copy of the ``rf_compare_bank`` survivor cleared ``copy_long``
outside reset and failed ten runs, which the real mutant had not done.
The flat reading showed the second write, and the copy made to match it
passes every run.

The whole check on the new bench, with the same draw:

.. list-table::
   :header-rows: 1

   * - run
     - unmutated baseline
     - mutants
   * - with ``compares`` and the count reads
     - 12 of 12 pass
     - all 26 of 30 caught (86.7 %, bar 85 %), 1 set aside;
       control 17 of 20 caught (85 %, bar 70 %), 1 proved equivalent

Both bars now pass. The check itself still fails, because the pending row
for the mutants has nothing left to excuse. The bench's twelve runs take
3.6 to 4.6 s of simulation together, and the new run about 0.4 s of it.

Not checked
-----------

The Verilator fault was shown with a standalone test, and not reported
upstream. The unit benches were not rerun, because no RTL changed. No
tool has proved the seven remaining survivors equivalent. The reasons
above come from the RTL, the flat reading and the hand-made copies, which
pass every run.

Survivors of the slice check
----------------------------

``signoff/rf_slice.toml`` draws its mutants inside ``rf_slice`` and runs the
top's testbench on them, with ``u_slice0`` mutated. The last whole run
caught 25 of 30 in the draw over all modules (83.3 %, bar 85 %). Slice 0's
aligner ``a`` is top lane ``4a``, so it decodes mini-blocks ``4a``,
``4a + 16`` and so on of each pass.

.. list-table::
   :header-rows: 1

   * - number
     - place
     - change
   * - 1
     - ``rf_compare_bank.sv`` line 82
     - ``rst_n`` stuck at 1 in the clock enable of bound 20's active copy
   * - 21
     - ``rf_aligner.sv`` line 113 (lane 4)
     - ``end_word[0]`` stuck at 0 where ``end_word`` limits the words released
   * - 22
     - ``rf_aligner.sv`` line 270 (lane 12)
     - bit 47 of the reset value of buffer entry 7 inverted
   * - 28
     - ``rf_aligner.sv`` line 350 (lane 0)
     - ``dead_tag`` stuck at 0 in ``dead_here``
   * - 32
     - ``rf_aligner.sv`` line 90 (lane 0)
     - bit 0 of ``need_words`` inverted

Number 32 makes a lane read its row with only two words buffered while the
bit pointer is in the second one, so the code comes partly from an entry
that has not been filled yet. A probe in a scratch copy of the testbench
counted no cycle in that state for lane 0 in ``compares``, where the
ingress always kept the lane ahead.

``compares`` now ends with a third pass. Every lane gets 128 rows of 65 to
255 code bits whose code prefix is a rebuilt bound or one next to it, and
the ingress waits 0 to 4 cycles before each data beat. Lane 0 is then in
the state above in 13 cycles. The expected beats come from the model
through ``model/gen_cases.py`` like the rest of the run, and the first two
passes of the case files are unchanged.

The last page of that pass is sent without gaps. With gaps on it the
unmutated design failed ``compares`` with ``pass ended with 13 ingress beats
not taken``: pass active falls once the pass end page's last result has
left, which can be before the beats after its data end have been taken.
The Interface document does not say which of the two must come first.

Number 103 of the control draw, which passed, was also studied. It gives
every mini-block of lane 8 the same tag, so a mini-block that starts
straight after an overrun one is taken for the dead one in its first cycle.
Its first row is then flushed without moving the pointer, and every later
row is read from the wrong place. The overrun pages of ``malformed`` hold
five mini-blocks, so the lane's next mini-block was never queued by then.
``malformed`` now ends with a second pass of one 40-block page of short
rows, where the first mini-block of every lane ends 10 bits into its
third-last row. The run reads ``block_overrun`` in ``errors`` at the end.

The other four change nothing that the specification fixes at the top's
ports:

.. list-table::
   :header-rows: 1

   * - number
     - why the ports cannot show it
   * - 1
     - The active bound only reaches a result through a valid row, and
       ``up_result`` is 0 otherwise. After every core reset the parser
       clears ``last_chunk_valid``, so the first data page starts a new
       chunk. Its marker copies the shadow bound, which the reset cleared
       or the rebuild has written since, before the first mini-block is
       sent.
   * - 21
     - Words past ``end_word`` belong to the queued mini-block, so the
       change acts only in a cycle that also loads that block. The copy then
       keeps the last word of the finished block and places the new block
       one word further on. That word leaves in the next cycle, and the same
       rows are decoded from the same bits. Only the word's credit comes a
       cycle later.
   * - 22
     - A buffer entry at or above ``count`` is read only when all words of
       the block are buffered and the pointer is past the last one. The row
       there runs past the end of its mini-block, so it and every later row
       of the block are undecodable whatever the bits hold.
   * - 28
     - ``dead_here`` differs only while ``dead`` is set, when the extract
       stage holds rows of the overrun mini-block. These rows are flushed,
       except the one decoded in the cycle after the overrun row, which
       overruns as well. When that block's tag is 1, the copy gives a second
       ``sts_block_overrun`` pulse one cycle after the first. Both set the
       same bit of ``errors``, and only a clear that lands between the
       status snapshots of the two pulses could tell them apart.

To check these reasons, scratch copies of the RTL were made with each of
the four changes in every slice and lane, not only in the one that the check
mutates. A probe in a scratch copy of the testbench logged every valid
``up_result`` with ``up_last``, the ``dn_credit`` pulses and the
``sts_block_overrun`` pulses of each slice, and the twelve runs were
compared with the RTL's.

.. list-table::
   :header-rows: 1

   * - copy
     - runs
     - against the RTL
   * - 1
     - 12 of 12 pass
     - same log
   * - 21
     - 12 of 12 pass
     - same results in each lane and same credit counts; in ``workload``
       the lanes' results interleave differently, and every figure is
       unchanged
   * - 22
     - 12 of 12 pass
     - same log
   * - 28
     - 12 of 12 pass
     - same results; ``malformed`` gives 25 overrun pulses instead of 23

Results of ``signoff run signoff/rf_slice.toml --only bench,mutants``:

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - before
     - 25 of 30 caught (83.3 %, bar 85 %), 3 proved equivalent
     - 18 of 20 caught (90 %, bar 70 %), 3 proved equivalent
   * - with the two new passes
     - 26 of 30 caught (86.7 %), 3 proved equivalent
     - 19 of 20 caught (95 %), 3 proved equivalent

The two new catches fail as follows::

    32: BENCH FAIL compares: egress beat 10 of the pass: got
        18840202011084042820820401084200, expected
        18840202001084042820820401084200 (clk cycle 9758, 6732675)
    103: BENCH FAIL malformed: egress beat 64 of the pass: got
        187800f7bdef7bc8039c87780e023df0, expected
        183bc007bdef7bde401ce43bc07011ef (clk cycle 11439, 7892565)

The mutant check took 6 minutes. The top's bench passes with the same
figures as before (``bench_rows_per_cycle`` 15.835, chunk gap 85, rebuild
slack 85, ``port16`` 13.406, ``uneven`` 8.765). Its twelve runs took 3.4 s
together. ``compares`` now simulates 10 us instead of 6 us and
``malformed`` 8 us instead of 7 us.

Not checked
^^^^^^^^^^^

No tool has proved the four remaining survivors or survivor 112 of the
control draw, which was not studied then. The hand copies put each change into
every instance, which is wider than the check's mutant, and their logs are
not kept. The pass end behaviour above is left to the specification. No other
seed of the draw was run, and neither gate-level simulation nor coverage
on the new passes.

Unit benches and proofs
-----------------------

The whole runs of make-signoff-4 left twelve survivors: eight in the draws
over all modules (four at each level) and four in the control draws, all
named above. The top's testbench is locked, and the reasons above show
that none of them reaches the top's ports, so each was taken to the
smallest unit that holds it. In that unit a documented rule shows eleven
of them, and seven new unit benches in ``tb/unit`` check those rules. One
remains open.

.. list-table::
   :header-rows: 1

   * - check and draw
     - number
     - place
     - answer
   * - top, all
     - 1
     - ``rf_dispatch.sv`` line 532
     - open (see below)
   * - top, all
     - 3
     - ``rf_aligner.sv`` line 305
     - ``rf_aligner_rules``: the state after a reset
   * - top, all
     - 7
     - ``rf_merge.sv`` line 121
     - ``rf_merge_grant``: write arbitration
   * - top, all
     - 27
     - ``rf_regfile_128x64.sv`` line 14
     - ``rf_regfile_mask``: masked writes
   * - slice, all
     - 1
     - ``rf_compare_bank.sv`` line 82
     - ``rf_compare_reset``: bound sets cleared by reset
   * - slice, all
     - 21
     - ``rf_aligner.sv`` line 113
     - ``rf_aligner_rules``: words released with a last row
   * - slice, all
     - 22
     - ``rf_aligner.sv`` line 270
     - ``rf_aligner_rules``: the state after a reset
   * - slice, all
     - 28
     - ``rf_aligner.sv`` line 350
     - ``rf_aligner_rules``: one overrun pulse a mini-block
   * - top, control
     - 99
     - ``rf_csr_core.sv`` line 181
     - ``rf_csr_settle``: snapshot held after a core reset
   * - top, control
     - 103
     - ``rf_compare_bank.sv`` line 144
     - ``rf_compare_reset``: results in flight cleared by reset
   * - top, control
     - 104
     - ``rf_rebuilder.sv`` line 158
     - ``rf_rebuild_fill``: where a fetched bound goes
   * - slice, control
     - 112
     - ``rf_rebuilder.sv`` line 235
     - ``rf_rebuild_slow``: a rebuild ends with its last bound

``make unit`` runs every bench of ``tb/unit`` that has a file list
(``NAME.f`` for the module ``NAME_tb``), and ``make ci`` runs it beside the
sign-off checks. A bench passes when it exits 0 and its last line says PASS
with no FAIL line in its log, because the older benches report a failure
only by such a line. The twelve benches pass on the RTL and take about
3 s together (run unit-1).

Rules checked
^^^^^^^^^^^^^

``rf_aligner_rules`` sends one lane 750 mini-blocks of short and long rows,
cut and bad ones among them, under random stalls, in three phases. The
lane is reset before each phase and at the end, with random words on its
inputs during the reset. The bench checks three rules. In the first cycle
after each reset every output holds its reset value and every word of the
buffer is 0, since the core reset clears every core register (Interface
document, Resets). The lane gives one ``overrun`` pulse for each mini-block
that overran, as ``sts_block_overrun`` does at the slice's pins. In the
cycle of a mini-block's last row the lane releases the rest of that
block's words, up to two, since every word left of the pointer is then
stale. The check counts the words sent and released at the pins, so it
knows how many of the block are left and buffered.

``rf_compare_reset`` loads all 26 bounds at 13 predicates, sends rows to
the four lanes and resets the bank in the middle of traffic, three times,
with rows longer than 64 bits just before each reset. In every cycle after
reset, valid or not, each compare output must equal the tie rules applied
to its row and to the active set at the edge that took the row. A reset
clears the bound sets and the results in flight, so rows before the first
marker meet zero bounds and idle rows compare equal.

``rf_csr_settle`` resets ``rf_csr_core`` four times through
``rf_reset_sync`` with status sources that change every cycle, and an
acknowledge that answers each request after six cycles. The first snapshot
request must come 15 to 19 cycles after the late reset rises, and the
payload must not change before it. This is the hold that ``rf_csr_core``
gives for a request that the reset withdrew.

``rf_merge_grant`` drives ``rf_merge`` as dispatch and the slices do, with
sparse traffic: in each page one lane has 64-row mini-blocks and the rest
one to three rows, and the long lane moves round all sixteen three times.
At every edge each bank must grant the first requesting lane from its slot lane
upwards (lane ``t`` on bank 0 and ``t + 8`` on bank 1 in cycle ``t``), or
else the lowest requesting lane, and no bank with a request may go without
a grant. Every result must leave the buffer.

``rf_rebuild_slow`` runs the rebuild unit bench (``rf_rebuild_tb``) with a
bound server 30 cycles away instead of 3. Bounds fetched ahead for the
next rebuild are then still in flight when the running rebuild hands on
its last bound. Each slice must raise ``sts_rebuild_done`` at the edge that
takes its last ``cbo`` (Interface document, Slice pins), and a slice that
gives neither a bound nor done for 2,000 cycles after a bound was taken
fails. The rebuild bench keeps its own checks, among them the budget of
``20 S + 8`` cycles, which every rebuild meets at this latency.

``rf_rebuild_fill`` runs the rebuild unit bench as it stands and watches
the two search contexts of every slice's rebuilder at their ports. During
a rebuild a bound goes to a free context, or else to a free next-bound
buffer, and ahead of a rebuild only the two contexts are filled, as
``rf_rebuilder`` describes its request issue. A bound for the following
rebuild, fetched once the running one has requested its last bound, goes
only to a next-bound buffer. The bench checks each of the 1,368 bounds
loaded in the run against these rules.

``rf_regfile_mask`` writes the register-file wrapper with random data under
masks of whole five-bit slots, as the reorder buffer writes it, and then
with every single-bit mask and its complement, and reads back all 128
words against a model.

Failures on the mutants
^^^^^^^^^^^^^^^^^^^^^^^

Each survivor was made by hand in a scratch copy of its unit, following
the flat reading that the check mutates, and ``make unit`` was run on a
file list that names the copy. A unit bench holds one instance of the
unit, so the copy acts wherever the check's mutant acts in that unit.

.. list-table::
   :header-rows: 1

   * - number
     - change in the copy
   * - top 3
     - ``extract_last <= last`` in reset too
   * - top 7
     - the lower-grant term of lane 13 sees lane 3 requesting, on bank 0
       and, in a second copy, on bank 1
   * - top 27
     - ``wmask_in`` bit 15 held at 1
   * - slice 1
     - ``active_enable`` of bound 20 is the marker alone
   * - slice 21
     - ``release_limit = {end_word[1], 1'b0}``
   * - slice 22
     - buffer entry 7 reset to bit 47 set
   * - slice 28
     - ``dead_here = dead && extract_tag == 0``
   * - top 99
     - ``settle <= (settle + 1) ^ 2``
   * - top 103
     - no reset of ``copy_long`` of lane 0, copy 2
   * - top 104
     - ``issue_next`` set where context 0 is free
   * - slice 112
     - the issue write of ``route_ahead`` reaches entry 1 only

Every copy fails its bench (run unit-2). The first failing line of each::

    top 3:     ALIGNER FAIL outputs in the first cycle after reset: valid 0 last 1
               undecodable 0 overrun 0 release 0 code 0000000000000000 length 0
    top 7:     MERGE FAIL cycle 3780, bank 0, slot lane 15: requests
               0010000000000000, grant 0000000000000000, expected lane 13
               (bank 1: MERGE FAIL cycle 860, bank 1, slot lane 15, the same requests)
    top 27:    REGFILE FAIL address 1: got 012ce548bbab48c8, expected
               012ce548bbabc8c8 (bits 0000000000008000 differ)
    slice 1:   COMPARE FAIL cycle 1 after reset, lane 0, bound 20: got
               greater/less xx, expected 00
    slice 21:  ALIGNER FAIL block 1: 0 words released with its last row,
               expected 1 (1 of the block left, 3 buffered)
    slice 22:  ALIGNER FAIL word buffer entry 7 after reset:
               00000000000000000000800000000000
    slice 28:  ALIGNER FAIL phase cut: 186 overrun pulses for 124 overrun mini-blocks
    top 99:    SETTLE FAIL the first request after the core reset came after
               13 cycles, expected 15
    top 103:   COMPARE FAIL cycle 1 after reset, lane 0, bound 8: got
               greater/less 11, expected 00
    top 104:   REBUILD FAIL slice 0 cycle 19: bound 0 into context 0's
               next-bound buffer with current slots free 11
    slice 112: REBUILD FAIL slice 3 cycle 14367: no done and no bound for 2000
               cycles after bound 31 was taken

Slice 1 fails in the four-state simulator at the first reset, where bound
20 of the active set is unknown, and again after each later reset, where
it keeps the bound of the pass before (1,272 of 63,024 compares differ).
Slice 112 stops the rebuild for good: a bound fetched ahead that sits in
entry 0 of the route queue is counted as a request of the running
rebuild, and when the last bound of that rebuild is taken before the
words of the bound fetched ahead are back, ``finished`` never comes. With
the bound server 3 cycles away, as in the rebuild bench, those words
always came back first, and the top's testbench never met the case
either.

Top 104 sends the first bound ahead of a rebuild through context 0's
next-bound buffer, so its search starts once all three words are in. No
figure shows that: the rebuild unit bench met the budget of ``20 S + 8``
on the copy at bound server latencies of 3 (its own), 1, 8, 20, 30 and 40
cycles, and the delay from a rebuild's start to its first table read
spreads over 1 to 17 cycles on the RTL and 1 to 21 on the copy. Only the
placement rule of ``rf_rebuild_fill`` shows it.

Open
^^^^

Top 1 (``a_described`` after ``a_done``) changes a register that nothing
reads while the walker is idle. ``a_described`` is used only in the step
built by ``fire``, which needs ``a_valid``, and ``a_valid`` rises again
only with ``load_next``, which clears ``a_described``, so no port of
``rf_dispatch`` can show it. An equivalence proof at the ports of
``rf_dispatch`` was tried (``tools/mutants``): the mutated copy is
synthesized and proved against the reference of the RTL, with the reads
past the end of the dispatch queues left as don't-care, as in the top's
equivalence job. The same script on a copy with a comment as its only
change ends in exit 0, and on the mutant in exit 1, with a difference at
``dn_valid[0]`` in frame 18. That trace could not be replayed on the RTL:
two copies of ``rf_dispatch``, as written and mutated, run side by side
for 200,000 cycles of random inputs with random resets, agree at every
output after the first cycles, whose difference comes from registers
without reset. Variants with a longer reset, both designs after reset,
no hints, the register renamed, the netlist's free reads fixed, or the
unmutated netlist as the golden all ended in exit 1. Power-up states
coupled between the two designs were refused (exit 4), since the tool
allows them only where no read of the reference is don't-care. No proof
exists, so top 1 stays a survivor.

Sign-off figures
^^^^^^^^^^^^^^^^

The sign-off command's check runs only the top's testbench, on a flat
copy of the level under check in which its units no longer exist, so the
unit benches cannot count there, and the draws are the same. On the branch, ``signoff run`` stops at
once with ``SIGNOFF ERROR: there are two lists of open items, tb/pending
and signoff/pending; keep one``, since ``tb/pending`` came in with the
locked set. The two new runs below were therefore made on an exported
copy of the branch at 38eef4e without ``signoff/pending``, with ``--only
bench,mutants -j 4``. Later commits change no file that these checks
read.
The pending list plays no part in these two checks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
   * - make-signoff-4 (before)
     - ``rf_top``
     - 26 of 30 caught (86.7 %), 1 set aside
     - 17 of 20 caught (85 %), 1 proved equivalent
   * - make-signoff-4 (before)
     - ``rf_slice``
     - 26 of 30 caught (86.7 %), 3 proved equivalent
     - 19 of 20 caught (95 %), 3 proved equivalent
   * - mutants-3 (after)
     - ``rf_top``
     - 26 of 30 caught (86.7 %), 1 set aside
     - 17 of 20 caught (85 %), 1 proved equivalent
   * - mutants-2 (after)
     - ``rf_slice``
     - 26 of 30 caught (86.7 %), 3 proved equivalent
     - 19 of 20 caught (95 %), 3 proved equivalent

Both runs drew the same mutants with the same verdicts as
make-signoff-4, and the testbench passed with the same figures
(``bench_rows_per_cycle`` 15.835, ``port16`` 13.406, ``uneven`` 8.765).
The slice's check took 6 minutes and the top's 17.

Not checked
^^^^^^^^^^^

The unit benches ran in the four-state simulator only, not in Verilator,
and not at gate level. The hand copies follow the flat reading as
described above, and for top 7 both possible banks were tried. The check
on the state after reset reads the aligner's buffer by its hierarchical
name, and ``rf_merge_grant`` and ``rf_rebuild_fill`` read the banks'
requests and grants and the contexts' load pins the same way. No other
seed of the draw was run, and the branch's ``signoff run`` error above is
left to the owners of the locked set.

Release 1.3: survivor 5
-----------------------

With the new dispatch unit the top's draw over all modules is the same,
but the check now catches 25 of 30 (runs fn-1 and fn-2, the second with
the extra bench's fifteen runs). Survivor 5 is new:

.. code-block:: text

    note: survivor 5 (all): rtl/rf_merge_lane.sv:62: u_merge.g_lane[7].u_lane.partial_request stuck at 1

It makes lane 7 ask for a write of its part-filled word in every cycle in
which it holds no full word, so the word is written again and again with
the same slots. No result changes, but the other lanes lose write cycles
on that bank. Release 1.2's ``port16`` run caught it because ``in_ready``
then fell inside a data page. With parking and the deferred reader the
port keeps up with a margin, and no run of the locked testbench reaches
it any more.

``rf_merge_grant`` now checks that a lane writes a part-filled word only
with a result that no earlier write of it holds. On a copy of the merge
unit with lane 7's ``partial_request`` held at 1 it fails at once
(``MERGE FAIL cycle 5, lane 7: a part-filled word written again with no
new result``), and on the design it passes with 13,076 part-filled writes
checked. The sign-off check cannot count a unit bench, so the top's
draw stays at 25 of 30 and is listed in the pending list.
