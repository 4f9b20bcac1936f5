Open items in the project's checks
==================================

In the release 1.1 run of ``make signoff`` (make-signoff-4) the top's IR
check printed ``OPEN  ir-rf_top-VDD (listed in signoff/pending): 2.138%``
and then ``IR PASS``, and the step's closing line read ``check-ir: exit 0,
IR PASS``. A listed miss therefore ended on the same word as a clean
check. Every project check now ends on a word of its own for it:
``NAME OPEN`` with the listed keys and exit 0, so that a listed item can
land with CI green. An unlisted miss, or an input that cannot be read or
run, ends on ``NAME FAIL`` with a non-zero exit as before. The README
gives the rule and the keys.

Runs
----

Each check was run twice on one input that holds a miss: once with a
scratch copy of ``signoff/pending`` that lists the miss (open-1, open-3
and so on) and once with a copy that does not (open-2, open-4 and so on).
The listing copy is the release list with one entry added for each miss
below, and the other is the release list without ``ir-rf_top-VDD``. The
equivalence runs used the release list with ``equiv-rf_slice`` added.
None of these entries is committed. The inputs are copies of files of the
release 1.1 build (``$REL`` below), changed where the table says, or files
of the checkout.

.. list-table::
   :header-rows: 1

   * - runs
     - check
     - input with the miss
     - last line listed, exit
     - last line unlisted, exit
   * - open-1, open-2
     - IR
     - the release IR session's four output files, VDD at 2.138%
     - ``IR OPEN ir-rf_top-VDD``, 0
     - ``IR FAIL ir-rf_top-VDD``, 1
   * - open-3, open-4
     - flat timing
     - the release flat reports, with ``func_slow_summary.rpt`` set to
       -3.0 ps setup over 2 endpoints
     - ``FLAT OPEN flat-rf_top-func-slow-setup``, 0
     - ``FLAT FAIL flat-rf_top-func-slow-setup``, 1
   * - open-5, open-6
     - floorplan
     - the slice's placed DEF with the east-column macro
       ``u_rebuild.u_loader.g_buffer[1].g_half[0].u_key.u_macro`` turned
       from N to S
     - ``FLOORPLAN OPEN floorplan-rf_slice-macro-u_rebuild.u_loader.g_buffer[1].g_half[0].u_key.u_macro``, 0
     - ``FLOORPLAN FAIL macro u_rebuild.u_loader.g_buffer\[1\].g_half\[0\].u_key.u_macro``, 1
   * - open-7, open-8
     - flow
     - the slice's route summary with ``hold_wns_ps_fast`` set to -1.5 ps
     - ``FLOW OPEN flow-rf_slice-hold-fast``, 0
     - ``FLOW FAIL flow-rf_slice-hold-fast``, 1
   * - open-9, open-10
     - withdrawn macro
     - the release ``rf_slice_final.v`` and ``tests/cases/withdrawn_macro.v``
     - ``WITHDRAWN OPEN withdrawn-fakeram_256x128``, 0
     - ``WITHDRAWN FAIL withdrawn-fakeram_256x128``, 1
   * - open-11, open-12
     - scan shift
     - the release ``rf_slice_final.v`` with the scan input of chain 1's
       middle flop tied low (``--fault cut``)
     - ``SCAN OPEN scan-rf_slice-chain-1``, 0
     - ``SCAN FAIL scan-rf_slice-chain-1``, 1
   * - open-13, open-14
     - four-state
     - the RTL with ``tests/faults/egress_valid_no_reset.patch``, which
       leaves ``out_valid`` unknown at all three points
     - ``XPROP OPEN xprop-rf_top-after-reset, xprop-rf_top-idle, xprop-rf_top-after-a-read``, 0
     - ``XPROP FAIL xprop-rf_top-after-reset, xprop-rf_top-idle, xprop-rf_top-after-a-read``, 1
   * - open-15, open-16
     - equivalence
     - the release ``rf_slice_final.v`` with the D input of
       ``g_lane[0].u_aligner.block_bad`` tied high, found not equal in
       116 s and 123 s (first difference at ``dn_credit[0]``)
     - ``EQUIV OPEN equiv-rf_slice``, 0
     - ``EQUIV FAIL equiv-rf_slice``, 1

The item lines name the same keys, for example in open-1 and open-2::

    OPEN  ir-rf_top-VDD (listed in ...): 2.138% (at most 2.0%) at the cell rebuffer1461 at (338.5530, 22.4100)
    FAIL  ir-rf_top-VDD: 2.138% (at most 2.0%) at the cell rebuffer1461 at (338.5530, 22.4100)

and in open-11 and open-12, where the broken chain is the only non-passing
line, as the scan control run in CI requires::

    OPEN  chain 1: broken, stops after \g_lane[2].u_aligner.buffer[6][92]$_SDFFE_PP0P_: no scan input or scan output follows it; pattern not seen (scan-rf_slice-chain-1 in the pending list)
    FAIL  chain 1: broken, stops after \g_lane[2].u_aligner.buffer[6][92]$_SDFFE_PP0P_: no scan input or scan output follows it; pattern not seen

The commands, with ``$LIST`` for the pending copy and ``$IN`` for the
changed inputs::

    python3 scripts/check_ir.py --pending $LIST --out $OUT -- REPLAY $OUT
    python3 scripts/check_flat.py --flat $IN/flat --pending $LIST
    openroad -python -exit scripts/check_floorplan.py --level slice --kit $REL/kit \
      --floorplan $REL/slice/scan.def --placed $IN/floorplan/place.def --pending $LIST
    openroad -python -exit scripts/check_flow.py --level rf_slice --kit $REL/kit \
      --out $IN/flow --stage route --pending $LIST
    python3 scripts/check_withdrawn.py --pending $LIST $REL/slice/rf_slice_final.v tests/cases/withdrawn_macro.v
    python3 scripts/scan_shift.py --cells /opt/orfs/flow/platforms/asap7/verilog/stdcell \
      --sim "$SCAN_SIM" --timeout 600 --netlist $REL/slice/rf_slice_final.v \
      --model models/fakeram_256x64.sv --fault cut --fault-chain 1 --pending $LIST --out $OUT
    python3 scripts/check_xprop.py --pending $LIST --log $OUT/xprop.log -- XPROP_SIMULATION
    python3 tools/equiv.py ... --netlist $IN/rf_slice_final_tied.v --pending $LIST --work $OUT

The IR session was not run again. ``REPLAY`` stands in for it and copies
``ir_VDD.csv``, ``ir_VSS.csv``, ``ir_macros.txt`` and ``ir_taps.txt`` of
the release build into the output folder, then prints ``ir: done``. The
four-state runs were made in a copy of the checkout with the patch
applied, and ``XPROP_SIMULATION`` is the simulation command of ``make
xprop``. The
equivalence runs took the arguments of ``make equiv-slice`` with three
threads and a budget of 900 s.

The closing lines of make signoff
---------------------------------

Run open-17 gave the summary the release run's step logs, with the
check-ir, check-withdrawn and xprop logs written again by the new checks
on the release inputs and the committed pending list. The step lines and
the closing lines were::

    check-ir: exit 0, IR OPEN ir-rf_top-VDD
    check-withdrawn: exit 0, WITHDRAWN PASS
    check-floorplan: exit 0, FLOORPLAN PASS; FLOORPLAN PASS

    make signoff:
    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rf_top (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  scan-sim
    PASS  xprop
    PASS  check-flat
    OPEN  check-ir: IR OPEN ir-rf_top-VDD
    PASS  check-floorplan
    PASS  check-flow
    PASS  check-withdrawn
    make signoff: OPEN, not signed off; open: rf_top, check-ir

and the summary exited 0. Run open-18 was the same with the check-ir log
and exit status of open-2. It printed ``FAIL  check-ir: exit 1, see ...``
and ``make signoff: FAIL, not signed off; failed: check-ir; open: rf_top``
and exited 1. The step line of make signoff itself was run through make
with ``make signoff-xprop`` in the patched copy of the checkout, once with
each pending copy (open-19 and open-20). The second exit status is make's
own for the failed check::

    xprop: exit 0, XPROP OPEN xprop-rf_top-after-reset, xprop-rf_top-idle, xprop-rf_top-after-a-read
    xprop: exit 2, XPROP FAIL xprop-rf_top-after-reset, xprop-rf_top-idle, xprop-rf_top-after-a-read

Not run
-------

No layout, synthesis or sign-off run was made, and neither ``make ci`` nor
``make signoff`` was run whole (``make -n ci`` was). The floorplan and
flow checks were run at the slice only, and equivalence at the slice
only. The flat check read reports and did not time the layout again. The
control runs ``scan-sim-fault``, ``check-ir-fault`` and ``equiv-fault``
were not run. The hand-off manifest's reading of an open withdrawn check
was tried on a stand-in hand-off folder only.
