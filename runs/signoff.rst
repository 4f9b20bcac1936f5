Whole sign-off runs
===================

One whole ``signoff run`` was made at each level, the slice first, on the
layouts of runs slice-4 and top-7. Both ended in SIGNOFF FAIL. Several of
the failures were mended afterwards, and those fixes have not yet been
through a whole run of their own.

Slice (run signoff-slice-1)
---------------------------

``signoff run signoff/rf_slice.toml -j 6`` on run slice-4 took 24 minutes.
Passed: lock, placement, size, grid, structure, design, crossings, macros,
equiv, lvs, parasitics, corners, slack, coverage, rtl, bench, power, ir,
exceptions, constrained, clocks, sdc. Not applicable: frozen, rebuilt,
antenna (ASAP7 has no antenna rules), levels, goals, faults.

Failed, from the report::

    FAIL  electrical   12 of 13 items passed
      fail port_buffers: 197 ports meet logic with no buffer or pad between
    ERROR mutants      with no mutant on, run test=workload of rf_top_tb does
                       not pass on the RTL as Yosys reads it
    FAIL  gatesim      0 of 22 items passed
      fail synth/test=workload: fails from seed1: rf_merge.sv:350:
      Assertion failed in rf_top_tb.dut.u_merge
    FAIL  drc          3 of 4 items passed
      fail rule/V0.M1.AUX.3: 2 ... at (38.60, 10.66), (6.67, 34.16) in rf_slice
    FAIL  routing      5 of 6 items passed
      fail rules/Lef58CutSpacingTable/V3: 1 ... net3584 at 102.609 202.356 um
    ERROR record       runs/signoff.csv has no row for rf_slice

What followed:

- Port buffers: every slice port gets a buffer at placement (run slice-5).
- Mutants: the slice's configuration keeps ``rf_rebuild_context`` as
  written, as the top's does (``runs/mutants_baseline.rst``).
- Gate-level runs: the merge order assertion fired from the random
  power-up state, before the reset synchronizer had flushed. The design's
  assertions now start once their domain has been in reset. A later
  ``--only gatesim`` run passed 24 of 24 items.
- The DRC and router markers are not yet looked at. Slice-5 has a new
  placement, so its markers may differ.

Figures of this run: setup slack +5.0 ps and hold slack +5.3 ps (sign-off's
own extraction), IR drop 0.37% (limit 1%), power 80.0 mW, of which 44.2 mW
are the macros at their stated figure.

Top (run signoff-top-1)
-----------------------

``signoff run signoff/rf_top.toml -j 6`` on run top-7. Passed: lock, size,
structure, design, bench, placement, grid, crossings, coverage, equiv, rtl,
macros, lvs, parasitics, corners, power, gatesim, constrained, sdc,
routing.

Failed::

    FAIL  electrical   fail port_buffers: 220 ports meet logic with no
                       buffer or pad between: csr_addr[0] ...
    FAIL  slack        fail setup/func/SS: -0.004331 ns, in_data[196] to
                       u_ingress.beat_data[196]$_DFFE_PP_/D
                       fail hold/shift/TT: -0.027468 ns, reg_rst_n to
                       u_reg_reset_sync.stage1$_DFF_P_/D
    FAIL  ir           fail drop/VDD: 6.5426 % (at most 2), 45.8 mV at
                       u_merge.g_bank[1].u_buffer.u_macro
                       fail drop/VSS: 5.9289 % (at most 2)
    FAIL  exceptions   4 of 21 exceptions match no path in any mode:
                       set_max_delay at constraints/rf_top_shift.sdc:69 ...
    FAIL  clocks       fail slew/func/TT: 141.83 ps (at most 60),
                       u_dispatch.s3_data[176]$_DFFE_PP_/CLK; 30 of 20650 pins over
    FAIL  mutants      nothing fails under the pending row rf_top:mutants

What followed:

- Port buffers: every top port gets a buffer, which the port-register
  placement moves beside its register (run top-9).
- The shift-mode hold from ``reg_rst_n`` ends on a synchronizer stage that
  nothing reads while ``test_mode`` is 1; the shift constraints no longer
  check it. The four crossing exceptions of shift mode matched no path, so
  they were removed.
- The mutant row was removed once the new tests brought the check to 26
  of 30 and 17 of 20.
- IR drop and clock slew are open (``signoff/pending``). The grid is fed at
  its 24 M9 pin shapes along the die edge, since the chip's bump map is not
  given.

At the time of writing the top's drc check of this run had not finished;
its result is not recorded here.

Top on run top-15 (run signoff-top-4)
-------------------------------------

``signoff run signoff/rf_top.toml -j 4`` on run top-15 took 90 minutes,
most of it in drc. It ended in SIGNOFF FAIL with 26 checks passed: lock,
size, structure, design, placement, bench, crossings, equiv, grid, rtl,
coverage, lvs, macros, electrical, parasitics, slack, corners, power, ir,
exceptions, constrained, clocks, sdc, routing, gatesim and mutants. Setup
slack was +8.3 ps and hold slack +7.8 ps (sign-off's own extraction).
Antenna, frozen, rebuilt and faults did not apply. From the report::

    OPEN  drc          fail rule/M4.S.2: 428 of 'Min. horizontal spacing
                       between M4 : 40nm' at (208.78, 9.28) in rf_top,
                       (336.22, 9.28) in rf_top and 425 more
    FAIL  levels       fail rf_slice: no run of its own has judged this GDS
    OPEN  goals        fail bench_rows_per_cycle: 15.835 (at least 16)
    OPEN  record       error run: runs/signoff.csv has no row for rf_top

Levels failed because this machine's build folder held no run of the
slice, whose whole run had been made on an earlier machine. For the same
reason the power and ir checks gave the slices no power: ir passed at
1.24% on VDD and 1.30% on VSS with the slices at 0 mW, and the notes say
that power and IR drop are estimates. The grid is fed over its 47 M9 pin
shapes a rail, which run the die's full height (the earlier record above
counted 24 shapes along the edge, which was wrong).

The drc markers lie at the bottom corner of an ingress SRAM's east edge
(x = 208.78 is the east edge of the SRAM at x = 192.11, and 336.22 that of
the SRAM at 319.55), 64 nm above the SRAM's lower edge. Their cause is not
found, and the deck ran on 323 of the die's 1,612 windows.

Slice again (run signoff-slice-4)
---------------------------------

``signoff run signoff/rf_slice.toml -j 4`` on this machine's rebuild of
slice-6 took 40 minutes and ended in SIGNOFF PASS with 28 checks passed,
drc and record included; the recorded figures in ``runs/signoff.csv``
matched.

On top-15 the checks levels, power and ir were then run alone (run
signoff-top-5). Levels passed. Power was 439.7 mW, each slice counting
with the 81.19 mW of its own run, and ir stayed open on its tool row::

    fail drop/VDD: 3.7944 % (at most 2), 26.6 mV at u_slice0 (63.292, 190.08)
    fail drop/VSS: 8.2596 % (at most 2), 57.8 mV at u_slice1 (190.54, 190.077)

Both levels from one make signoff (run make-signoff-1)
------------------------------------------------------

``make -j2 signoff SIGNOFF_JOBS=6`` on a clean clone of commit 2f11e8c,
with an empty build folder, rebuilt both levels to GDS, ran the sign-off
command with ``--record`` on the slice and then on the top, and ran the
project's scripts. It took 102 minutes, while a CI run went on beside it
for the first 33. Its closing lines::

    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rf_top (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  scan-sim
    PASS  xprop
    PASS  check-flat
    FAIL  check-ir: passed with 1 item(s) open in signoff/pending: ir-rf_top-VSS
    PASS  check-floorplan
    PASS  check-flow
    PASS  check-withdrawn

At the top, drc passed with no marker beyond the stock rules, on 323 of
1,612 windows, and lvs passed with both SRAM types as black boxes, after
the GDS change that the record of the M4 spacing markers gives. Levels
passed on the slice's run of the same GDS. Setup slack was +8.3 ps and
hold +7.8 ps (sign-off's own extraction), power 439.7 mW with each slice
at its own run's 81.19 mW. The two open checks::

    fail drop/VDD: 3.7944 % (at most 2), 26.6 mV at u_slice0 (63.292, 190.08)
    fail drop/VSS: 8.2596 % (at most 2), 57.8 mV at u_slice1 (190.54, 190.077)
    fail bench_rows_per_cycle: 15.835 (at least 16)
    fail bench_uneven_rows_per_cycle: 8.765 (at least 16)

Both stand in the pending list: the IR figure as a tool row with the
evidence of the grid record, and the two rates after three attempts each.
The new outline goals passed (26,425 um2 at the slice, 153,845 um2 at the
top). The slice's figures: setup +11.8 ps, hold +4.5 ps, 81.19 mW, 62,789
synthesized cells, every figure within the record. Both levels' figures
were written to ``runs/signoff.csv`` by this run. The IR script's only
item is the listed VSS miss, so the summary counts it as a failure.

Not run: ``signoff run --release`` at either level, and a second whole
run with another window draw (``--seed``).

Release run (make-signoff-2)
----------------------------

The release build is a clean clone of commit 0da18fa, built by ``make
-j2 signoff`` from an empty build folder, and then pulled to the release
commit 7f6b2f5, which changes only ``signoff/pending``. The content stamps
found every stage current, so nothing was rebuilt, and every route summary
equals slice-6's and top-19's. Three things went wrong on the way:

- The first run passed ``--release`` with ``--record``. The command
  refuses that at both levels (``SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own``), so
  ``make signoff`` no longer takes extra flags, and the release runs were
  made apart.
- In that first run the project's IR check missed on VDD (2.138%), which
  was not yet listed; the pending list of 7f6b2f5 lists it, since the
  cause and the three grid attempts are those of the earlier VSS miss.
- The second ``make -j2 signoff`` at 7f6b2f5 gave the slice's run and the
  scripts, but the disk filled during the top's run (``errno=28`` in the
  drc windows). The top's step was run again by hand with the same command
  (``signoff run signoff/rf_top.toml --record -j 6``) into the same log,
  and the summary script was run on the logs afterwards.

The summary::

    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rf_top (not signed off): 26 passed; failed: drc; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  scan-sim
    PASS  xprop
    PASS  check-flat
    FAIL  check-ir: passed with 1 item(s) open in signoff/pending: ir-rf_top-VDD
    PASS  check-floorplan
    PASS  check-flow
    PASS  check-withdrawn

The top's failed and open checks::

    FAIL  drc          3 of 4 items passed, 3930 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (475.78, 68.44) in rf_top; stock blocks have none
            note: the deck ran on 323 of the die's 1612 windows; --seed draws others
    OPEN  ir           0 of 2 items passed, 1388 s
            fail drop/VDD: 2.7874 % (at most 2), 19.5 mV at u_slice0 (63.292, 189.81)
            fail drop/VSS: 8.058 % (at most 2), 56.4 mV at u_slice1 (190.54, 189.807)
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_rows_per_cycle: 15.835 (at least 16)
            fail bench_uneven_rows_per_cycle: 8.765 (at least 16)

The drc marker lies inside the top's cell ``_082475_``
(``OR2x2_ASAP7_75t_L`` at 475.524 to 475.848 um, 68.310 to 68.580 um,
R180), read from the routed database. Which shape makes the cut too narrow
(the router's pin access or the cell's own V0) was not read. The router's
own check found no marker, and top-15's run had none. It is not listed in
the pending list: the next step is a scripted ECO that reroutes the nets
of that cell on the routed database, and drc alone on the result.

Everything else passed at the top: lvs, levels (on the slice's run of the
same GDS), timing at every corner in both modes (+10.9 ps setup, +2.6 ps
hold, ``in_data[0]`` to its port register), clocks (port skew at most
26.2 ps against 34.5 ps, clock-pin slew at most 29.0 ps), gate-level
runs, mutants (26 of 30 and 17 of 20), power 441.3 mW with each slice at
its own run's 81.19 mW, and the outline goal (153,707 um2). The slice
passed with the figures of its earlier runs: +11.8 ps setup, +4.5 ps
hold, 0.37% IR drop, 81.19 mW, mutants 26 of 30 and 19 of 20. Both
levels' figures are in ``runs/signoff.csv``, written by this run.

Release runs
------------

``signoff run signoff/rf_slice.toml --release -j 4 --out
build/signoff_release/rf_slice`` on the same build gave SIGNOFF PASS with
29 checks passed, the record among them (run release-slice-1).
``signoff run signoff/rf_top.toml --release -j 3 --out
build/signoff_release/rf_top`` ran beside the top's record run and was
stopped after 60 minutes, at the end of the working session, before its
mutants, drc, levels, goals and record checks had finished. By then lock,
size, design, structure, grid, equiv, crossings, rtl, placement, lvs,
bench, electrical, parasitics, slack, corners, coverage, power, macros,
routing, gatesim, exceptions, constrained, clocks and sdc had passed, and
ir had failed on its tool row, since the release bars allow no open item.
The top's release verdict was not reached; with the pending rows and the
drc marker above it cannot pass.

ECO builds (make-signoff-3 and make-signoff-4)
----------------------------------------------

The top now has an ECO stage after routing (``runs/eco.rst``). Run
make-signoff-3 is ``make -j2 signoff SIGNOFF_JOBS=6`` on a clean clone of
commit 1bf3970, whose ECO moved ``_082475_`` alone. Both levels' route
summaries equal slice-6's and top-19's, so the routed layouts are those of
release 1.0, and the ECO changed no timing figure. The run took 98
minutes::

    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rf_top (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  scan-sim
    PASS  xprop
    PASS  check-flat
    FAIL  check-ir: passed with 1 item(s) open in signoff/pending: ir-rf_top-VDD
    PASS  check-floorplan
    PASS  check-flow
    PASS  check-withdrawn

Drc passed at the top (3 of 3 items, on the same 323 of 1,612 windows),
and every other figure equals make-signoff-2's. The ir check's tool row
was tried again in this run, with version 1.6d of the command: 2.7874%
VDD and 8.058% VSS, as before. A run of the V0.M1.AUX.3 rule alone over
the whole GDS of release 1.0 then found a second site of the same kind
outside the drawn windows (``runs/eco.rst``), so the ECO list took that
cell too.

Run make-signoff-4 is the release 1.1 build: a clean clone of commit
b9b2435, whose ECO moves both cells. The first ``make -j2 signoff`` in
that clone lost its slice run to the out-of-memory killer, while a CI run
and the slice's release run of make-signoff-3's build went beside it. The
make was stopped during the top's clock-tree stage, the other runs were
stopped, and ``make -j2 signoff SIGNOFF_JOBS=6`` was started again in the
same clone (97 minutes). Stages already done were kept, and every step of
sign-off ran whole in the second call. The route summaries again equal
slice-6's and top-19's, and the ECO summary reads::

    setup_wns_ps 4.4
    hold_wns_ps_fast 4.1
    placement_legal 1
    drc_markers 0
    moved _082475_ -0.702
    moved _062664_ 0.054

The summary of make-signoff-4 is line for line that of make-signoff-3
above: the slice SIGNOFF PASS with 28 checks, the top SIGNOFF OPEN with 27
passed, drc among them (3 of 3 items), and ir and goals open on their
pending rows, and every script passed but check-ir, whose one miss is
listed. Against make-signoff-3 the top's figures moved only within the
rerouted nets: 0.7 um more wire, 18 more vias, hold at the typical corner
4.1 ps in place of 4.5 ps, and power unchanged at 441.3 mW. Setup (+10.9
ps) and hold (+2.6 ps, at the fast corner) are unchanged. Both levels'
recorded figures equal those in ``runs/signoff.csv``.

The top is still not signed off. Its open items are the ir check's tool
row (2.7874% VDD and 8.058% VSS at the slices' pin nodes, the same in
make-signoff-3 and make-signoff-4 with version 1.6d) and the two
throughput goals (15.835 and 8.765 against 16).

Release 1.1 runs
----------------

On the release 1.1 build (make-signoff-4), ``signoff run
signoff/rf_slice.toml --release -j 4 --out build/signoff_release/rf_slice``
gave SIGNOFF PASS with 29 checks passed, the record among them, in 45
minutes, beside the top's step of make-signoff-4 (run release-slice-2).
``signoff run signoff/rf_top.toml --release -j 6 --out
build/signoff_release/rf_top`` then took 61 minutes, beside the end of the
slice's run and the hand-off (run release-top-1)::

    FAIL  ir           0 of 2 items passed, 1412 s
    PASS  mutants      3 of 3 items passed, 3050 s
    PASS  drc          3 of 3 items passed, 3632 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rf_top (not signed off): 28 passed; failed: ir, goals; not applicable: frozen, antenna, rebuilt, faults

The two failures are the items that ``signoff/pending`` lists, which the
release bars do not let stay open. Every other check passed, and the
record check found the run's figures equal to ``runs/signoff.csv``.

Release 1.2 build (make-signoff-5)
----------------------------------

Run make-signoff-5 is ``make -j2 signoff SIGNOFF_JOBS=6`` on a clean clone
of commit 5ebb722, the release 1.2 build (98 minutes, beside a CI run and
the top's release run for part of the time). Its route summaries equal
those of slice-6 and top-24, and the ECO stage moved no cell. The summary::

    make signoff:
    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rf_top (not signed off): 26 passed; failed: electrical; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  scan-sim
    PASS  xprop
    PASS  check-flat
    PASS  check-ir
    PASS  check-floorplan
    PASS  check-flow
    PASS  check-withdrawn
    make signoff: FAIL, not signed off; failed: rf_top

The top's checks that did not pass::

    FAIL  electrical   11 of 13 items passed, 781 s
            fail slew/func/SS: 2 pins over; worst _062522_/A1 0.3259 ns (at most 0.32), _062015_/A2 0.3258 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst _062522_/A1 0.3259 ns (at most 0.32), _062015_/A2 0.3258 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed, 1357 s
            fail drop/VDD: 2.7874 % (at most 2), 19.5 mV at u_slice0 (63.292, 189.81)
            fail drop/VSS: 3.0773 % (at most 2), 21.5 mV at u_slice1 (190.54, 189.807)
    OPEN  goals        2 of 4 items passed, 0 s

Both slew misses are on the net of the ``test_mode`` port, which runs
without a buffer from the west edge to eight pins about 220 um away. The
flow's routed electrical report found no pin over the limit, and release
1.1's layout passed, so the miss is new with the new placement. It stands
in ``signoff/pending`` with its figure; a buffer on that net, or a slew
margin in the route stage's repair, was not built.

Drc passed (3 of 3 items, on 323 of the top's 1,612 windows). The one
V0.M1.AUX.3 site that the rule alone finds over the whole GDS of this
layout (``runs/eco.rst``) lies in no window that the deck ran, so sign-off
did not see it; it is listed in ``signoff/pending``. Everything else passed
at the top: lvs, levels, timing at every corner in both modes, clocks,
routing, gate-level runs, mutants and power. The figures that moved
against make-signoff-4:

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-4 (top-19)
     - make-signoff-5 (top-24)
   * - setup slack, slow corner (ps)
     - +10.9
     - +0.4
   * - hold slack, fast corner (ps)
     - +2.6
     - +8.0
   * - port skew (ps, at most 34.5)
     - 26.2
     - 32.2
   * - clock slew (ps, at most 60)
     - 29.0
     - 27.0
   * - power (mW)
     - 441.3
     - 439.7
   * - cell area (um2)
     - 15,515.5
     - 15,345.3
   * - ir, VDD and VSS (the tool row)
     - 2.79%, 8.06%
     - 2.79%, 3.08%
   * - the project's IR check, sign-off power, VDD and VSS
     - (timer power) 2.14%, 1.93%
     - 1.79%, 1.68%

The setup margin in sign-off's own extraction fell from +10.9 to +0.4 ps.
The worst path is again the header check's, which the flow's routed report
gives at +0.6 ps. The slice's run gave its figures of make-signoff-4 again
(ir 0.369%, setup +11.8 ps, hold +4.5 ps). Both levels' figures were
recorded in ``runs/signoff.csv``.

The IR check now takes the top's sign-off power table, after the top's
run: 1.789% VDD at ``rebuffer8212`` (494.42, 32.13) and 1.681% VSS at
``_091414_`` (496.31, 30.24), 0.136% and 0.212% at the slice joins, so its
listed row was removed.

Release 1.2 runs
----------------

The release runs ran in the development build, whose layouts equal the
release build's: its slice GDS and top GDS compare equal to make-signoff-5's
with KLayout's ``strmcmp`` (the bytes differ only in the files' dates), and
the top's routed DEF and netlist are byte for byte the same. Its slice is
the one of release 1.1, which the slice's sign-off run of that build
judged, so the top's levels check reads that run.

``signoff run signoff/rf_slice.toml --release -j 6 --out
build/signoff_release/rf_slice`` gave SIGNOFF PASS with 29 checks passed,
its record among them (run release-slice-3). ``signoff run
signoff/rf_top.toml --release -j 6 --out build/signoff_release/rf_top``
took 61 minutes, beside make-signoff-5 and a CI run (run release-top-2)::

    FAIL  electrical   11 of 13 items passed, 796 s
    FAIL  ir           0 of 2 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 3582 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rf_top (not signed off): 27 passed; failed: ir, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The three failures are the items that ``signoff/pending`` lists. The
electrical row was added after this run started, so the run would have
failed on it in any case. The record check found the run's figures equal
to those that make-signoff-5 wrote into ``runs/signoff.csv``.

Release 1.3 builds (make-signoff-7 and make-signoff-8)
------------------------------------------------------

Run make-signoff-7 is ``make -j2 signoff SIGNOFF_JOBS=6`` on a clean clone
of commit 5fa3a56, the release 1.3 RTL with the layout of top-27 and an
empty ECO list. The slice gave SIGNOFF PASS with 28 checks, and every
project script passed but the IR check. The top's run was killed by the
kernel's out-of-memory killer nine minutes in, when the two release runs
and the hand-off were started beside it, so the IR check had no power
table and failed. The top's step and the IR check were run again in the
same clone with the same make rules, alone. That run gave::

    FAIL  electrical   13 of 14 items passed, 812 s
            fail pending/slew/*: nothing fails under the pending row rf_top:electrical:slew/*: remove the row
    OPEN  ir           0 of 2 items passed, 1321 s
            fail drop/VDD: 3.7494 % (at most 2), 26.2 mV at u_slice0 (63.292, 190.08)
            fail drop/VSS: 2.9281 % (at most 2), 20.5 mV at u_slice1 (190.54, 190.077)
    OPEN  mutants      2 of 3 items passed
    FAIL  drc          3 of 4 items passed, 3486 s
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (291.03, 4.46) in rf_top, (379.74, 20.12) in rf_top, (14.34, 62.24) in rf_top; stock blocks have none
    OPEN  goals        2 of 4 items passed, 0 s
    SIGNOFF FAIL rf_top (not signed off): 24 passed; failed: drc, electrical; open: mutants, ir, goals

The ``test_mode`` net now meets the slew limit, since placement no longer
keeps it from repair, and a listed row that nothing fails under fails the
check, so the row was removed. The three drc markers are three of the five
V0.M1.AUX.3 sites that rule-scan-6 found over the whole GDS; the ECO stage
now moves all five cells (run eco-6, ``runs/eco.rst``). Slack, clocks,
port skew (23.9 ps against 34.5 ps), power (443.6 mW), lvs, levels,
routing and gate-level runs passed. The figures went into
``runs/signoff.csv``.

The release runs ran in the development build, whose layouts equal the
release build's (``strmcmp`` finds the slice and top GDS of make-signoff-7
and of the development build equal). ``signoff run signoff/rf_slice.toml
--release`` first failed only its record check (run release-slice-4),
since ``runs/signoff.csv`` still held release 1.2's testbench figures. With
make-signoff-7's figures it gave SIGNOFF PASS with 29 checks (run
release-slice-5).

Run make-signoff-8 is ``make -j2 signoff SIGNOFF_JOBS=6`` on a clean clone
of commit df386e5, the release 1.3 build, with the five cells of eco-6 in
the ECO list. Its layouts are those of slice-6 and top-27 after eco-6: the
ECO stage's DEF is byte for byte the development build's. The slice gave
SIGNOFF PASS with 28 checks. The disk filled while the top's run, the IR
check and two scripts were writing their results, so those four steps
ended with ``No space left on device`` or without a status. They were run
again in the same clone with the same make rules, beside a CI run, once
space was freed::

    make signoff:
    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rf_top (not signed off): 26 passed; open: mutants, ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  scan-sim
    PASS  xprop
    PASS  check-flat
    PASS  check-ir
    PASS  check-floorplan
    PASS  check-flow
    PASS  check-withdrawn
    make signoff: OPEN, not signed off; open: rf_top

Every failed item of the top is listed in ``signoff/pending``: sign-off's
IR figure (3.7494% VDD and 2.9281% VSS, the tool row), the two throughput
goals (15.849 and 13.462) and the mutant draw (25 of 30). Drc passed on
its 323 windows, with no site of V0.M1.AUX.3 in the whole GDS after the
ECO stage (rule-scan-7), and electrical, slack, clocks, levels, lvs,
routing, gate-level runs and power passed. The figures against
make-signoff-5:

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5 (top-24)
     - make-signoff-8 (top-27, eco-6)
   * - setup slack, slow corner (ps)
     - +0.4
     - +4.6
   * - hold slack, fast corner (ps)
     - +8.0
     - +6.5
   * - flat timing, setup / fast hold (ps)
     - +0.6 / +4.5
     - +8.6 / +4.5
   * - port skew (ps, at most 34.5)
     - 32.2
     - 23.9
   * - clock slew (ps, at most 60)
     - 27.0
     - 26.3
   * - power (mW)
     - 439.7
     - 443.6
   * - cell area (um2)
     - 15,345.3
     - 16,190.1
   * - ir, VDD and VSS (the tool row)
     - 2.79%, 3.08%
     - 3.75%, 2.93%
   * - the project's IR check, sign-off power, VDD and VSS
     - 1.79%, 1.68%
     - 1.90%, 1.70%

The project's IR check passes with 0.10% to spare on VDD, at ``remap22033``
(176.69, 53.73) in the spine. Both levels' figures were recorded in
``runs/signoff.csv``, copied from this run's clone.

Release 1.3 runs
----------------

``signoff run signoff/rf_top.toml --release`` was started three times on
the development build and finished none: release-top-3 and release-top-4
were stopped when memory ran short beside make-signoff-7 and a CI run
(the kernel had already stopped make-signoff-7's top once), and
release-top-5 ended with Python tracebacks when the disk filled. No
release figure of the top exists for release 1.3. Its bars allow no
listed item, so the listed ir, goals and mutants rows would fail it; what
else it would find was not measured.

Release 1.4 build (make-signoff-11)
-----------------------------------

``make -j2 signoff`` ran on a clean clone of 366391e. The slice's step
ran whole, but the top's synthesis stopped on an option that no longer
applies (``-param PREDICATES``, ``SV-001``), so the top's step and every
script were not run. The clone was pulled to e2a07ad, which changes only
that line of ``flow/top.mk``, and the top was built; its synthesized
netlist, route and ECO summaries equal those of the development build
(top-30, eco-9), and the slice's netlist equals slice-7's. The top's
sign-off, the scripts and the IR check then ran as ``make -j2 signoff``
runs them, in the same clone, with ``--record``. The slice's step stands
from the first commit, whose slice files are the same::

    SIGNOFF PASS rf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rf_top (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  ir-rf_top-VDD: 2.426% (at most 2.0%) at the cell u_dispatch.g_queue[2].u_queue.g_entry[1].u_gate.u_icg at (182.5200, 53.7300)
    PASS  ir-rf_top-VSS: 1.586% (at most 2.0%) at the cell rebuffer8807 at (374.5710, 54.0000)
    make signoff: FAIL, not signed off; failed: check-ir; open: rf_top

The top's open items are the listed ones: sign-off's IR figure (3.6906%
VDD and 2.8821% VSS, the tool row, tried again) and the two throughput
goals (15.849 and 13.462 in the sign-off bench). Drc passed on its 323
windows, mutants caught 26 of 30 and 17 of 20 of the control logic, and
electrical, slack, clocks, levels, lvs, routing, gate-level runs and power
passed. Scan shift, four-state, flat timing, floorplan, flow and
withdrawn-macro checks passed. The project's IR check failed on VDD, at
2.426% against 2%, with the top's sign-off power table: the worst cell is
a clock gate of the dispatch unit on the spine's top edge, whose own power
is 0.86 uW, so the drop is the grid's there. It was not listed when the
run was made and is now listed in ``signoff/pending``; CI's run of the same
check on its own power reads 1.826% (ci-15). The figures against
make-signoff-8:

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-8 (release 1.3)
     - make-signoff-11 (release 1.4)
   * - setup slack, slow corner (ps)
     - +4.6
     - +1.1
   * - hold slack, fast corner (ps)
     - +6.5
     - +5.7
   * - flat timing, setup / fast hold (ps)
     - +8.6 / +4.5
     - +11.2 / +4.7
   * - port skew (ps, at most 34.5)
     - 23.9
     - 27.6
   * - clock slew (ps, at most 60)
     - 26.3
     - 30.0
   * - power (mW)
     - 443.6
     - 439.5
   * - cell area (um2)
     - 16,190.1
     - 16,401.1
   * - ir, VDD and VSS (the tool row)
     - 3.75%, 2.93%
     - 3.69%, 2.88%
   * - the project's IR check, sign-off power, VDD and VSS
     - 1.90%, 1.70%
     - 2.43%, 1.59%

Both levels' figures were recorded in ``runs/signoff.csv``, copied from
this run's clone.

The slice's sign-off figures: setup +12.8 ps and fast hold +4.5 ps, IR
0.31%, 79.9 mW, port skew 12.8 ps, clock slew 29.6 ps, 26 of 30 mutants
and 20 of 20 of the control logic.

Release 1.5 build (make-signoff-12)
-----------------------------------

``make -j2 signoff`` ran on a clean clone of 1cde070, with ``--record``,
beside CI's run ci-16 on another clone of the same commit, and took 142
minutes. The slice's netlist and route summary equal slice-7's, and the
top's route and ECO summaries equal those of the development build
(top-32, eco-12)::

    SIGNOFF PASS rf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rf_top (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  ir-rf_top-VDD: 1.682% (at most 2.0%) at the cell clkbuf_leaf_7_clk at (186.2460, 53.7300)
    PASS  ir-rf_top-VSS: 1.649% (at most 2.0%) at the cell _109961_ at (96.8220, 17.8200)
    make signoff: OPEN, not signed off; open: rf_top

The top's open items are the listed ones: sign-off's IR figure (3.6906%
VDD and 2.8821% VSS, the tool row, tried again with the same figures as
release 1.4) and the two throughput goals (15.849 and 13.462 in the
sign-off bench). Drc passed on its 323 windows, mutants caught 26 of 30
and 16 of 20 of the control logic, and electrical, slack, clocks, levels,
lvs, routing, gate-level runs and power passed. Scan shift, four-state,
flat timing, floorplan, flow, withdrawn-macro and IR checks passed. The
project's IR check, which missed VDD by 0.43% in release 1.4, passes with
0.32% to spare on VDD, so its pending row was removed. The figures
against make-signoff-11:

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-11 (release 1.4)
     - make-signoff-12 (release 1.5)
   * - setup slack, slow corner (ps)
     - +1.1
     - +6.5
   * - hold slack, fast corner (ps)
     - +5.7
     - +7.2
   * - flat timing, setup / fast hold (ps)
     - +11.2 / +4.7
     - +10.0 / +4.7
   * - port skew (ps, at most 34.5)
     - 27.6
     - 22.9
   * - clock slew (ps, at most 60)
     - 30.0
     - 29.7
   * - power (mW)
     - 439.5
     - 439.6
   * - cell area (um2)
     - 16,401.1
     - 16,531.8
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - ir, VDD and VSS (the tool row)
     - 3.69%, 2.88%
     - 3.69%, 2.88%
   * - the project's IR check, sign-off power, VDD and VSS
     - 2.43%, 1.59%
     - 1.68%, 1.65%

The new control survivor, 108, is the page parser's new register with its
clear stuck on (``runs/error_chunk.rst``). Both levels' figures were
recorded in ``runs/signoff.csv``, copied from this run's clone. The
slice's figures: setup +12.8 ps and fast hold +4.5 ps, IR 0.31%, 79.9 mW,
port skew 12.8 ps, clock slew 29.6 ps, 26 of 30 mutants and 20 of 20 of
the control logic.

Release 1.6 build (make-signoff-13)
-----------------------------------

``make -j2 signoff`` ran on a clean clone of 1f02f9d, with ``--record``,
beside CI's run ci-18 on another clone of the same commit and the tiled
rule scan rule-scan-13, and took 199 minutes. The slice's netlist and
route summary equal slice-7's; the top's layout is top-33 after its ECO
stage eco-13 (``runs/pending_chunk.rst``)::

    SIGNOFF PASS rf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rf_top (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  ir-rf_top-VDD: 1.829% (at most 2.0%) at the cell clkbuf_leaf_18_clk at (187.5420, 53.7300)
    PASS  ir-rf_top-VSS: 1.751% (at most 2.0%) at the cell _108068_ at (111.4290, 8.1000)
    make signoff: OPEN, not signed off; open: rf_top

The top's open items are the listed ones: sign-off's IR figure (3.6906%
VDD and 2.8821% VSS, the tool row, tried again with the same figures as
releases 1.4 and 1.5) and the two throughput goals (15.849 and 13.462 in
the sign-off bench, as before). Drc passed on its 323 windows, and
electrical, slack, clocks, levels, lvs, routing, gate-level runs, power,
coverage and mutants passed. Scan shift, four-state, flat timing,
floorplan, flow, withdrawn-macro and IR checks passed. The figures
against make-signoff-12:

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-12 (release 1.5)
     - make-signoff-13 (release 1.6)
   * - setup slack, slow corner (ps)
     - +6.5
     - +2.0 (``out_ready`` to ``out_data[12]``)
   * - hold slack, fast corner (ps)
     - +7.2
     - +8.2
   * - flat timing, setup / fast hold (ps)
     - +10.0 / +4.7
     - +10.3 / +4.7
   * - port skew in mode ``func`` (ps, at most 34.5)
     - 22.9
     - 19.5
   * - clock slew (ps, at most 60)
     - 29.7
     - 29.8
   * - power (mW)
     - 439.6
     - 439.4
   * - cell area (um2)
     - 16,531.8
     - 16,698.0
   * - coverage by the sign-off bench, lines and branches
     - 99.59%, 99.03%
     - 98.62%, 98.20%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - ir, VDD and VSS (the tool row)
     - 3.69%, 2.88%
     - 3.69%, 2.88%
   * - the project's IR check, sign-off power, VDD and VSS
     - 1.68%, 1.65%
     - 1.83%, 1.75%

Coverage fell because the sign-off bench sends no table whose only data
pages are in error under other numbers: eight branches of the page
parser's mend (c728d86) are not reached by it, among them the marker
record and the start of a chunk at a table. By a reading of the bench
against the RTL (the simulator counts no coverage), ``rf_top_pending_chunk``
reaches all but one of them; the branch in which a table is taken while
a chunk started at the previous table still waits for its page (three
tables in a row, a forbidden order) was reached only by the scratch run
of ``runs/pending_chunk.rst``. The survivors over all modules are 1, 3,
7 and 27, and of the control draw 99, 103 and 104, as in release 1.5;
release 1.5's control survivor 108 (the clear of the parser's
table-number register stuck on) was not drawn this time, and number 108
is now another mutant, proved equivalent. The sign-off
setup figure (+2.0 ps) is 9 ps below the flow's own after the ECO stage
(+11.2 ps) on the same ``out_ready`` fan-out to the egress registers.
Both levels' figures were recorded in ``runs/signoff.csv``, copied from
this run's clone. The slice's figures: setup +12.8 ps and fast hold +4.5
ps, IR 0.31%, 79.9 mW, port skew 12.8 ps, clock slew 29.6 ps, 26 of 30
mutants and 20 of 20 of the control logic.
