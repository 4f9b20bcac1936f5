End of a pass
=============

A pass ended once the pass-end page's last result beat had left. The
beats after that page's data carry nothing, so with gaps on them the
results could leave first: pass active fell, the host could write the next
query's bounds and commit, and the page's last beats were still waiting at
the port. The testbench's ``compares`` run found this when its third pass
had gaps on the pass-end page (``pass ended with 13 ingress beats not
taken``), and the Interface document did not say which order holds.

The rule is now that the pass-end page is taken whole and the pass ends at
the later of its last result beat and its last beat taken. The ingress
holds the egress's pulse until the page is closed, and the page counts as
open while the ingress has stopped taking pages but is inside a page.
The Interface document, Passes, gives the outcome for every order in
which the page's beats, the end of the pass, the next pass's first page
and the host's accesses can meet. The model's pass takes exactly the
beats up to the end of the pass-end page, and the case generator checks
that every pass's beats are those.

Runs
----

``compares`` now has gaps of 0 to 4 cycles on every data beat of its
third pass, the pass-end page included. The ``csr`` run ends with three
more passes, since the sign-off command takes at most twelve testbench
runs and the register port's run is where bound writes are tested:

- The first holds back the 120 beats after its pass-end page's data for
  40 cycles each. Once every result beat has left, ``status`` must read
  pass active, and a bound-memory write must be refused.
- The second has gaps of 8 cycles there, and the next pass's table page
  is offered straight after its last beat. That page must not be taken
  before the next commit, through the end of the pass and the next
  query's bound and ``predicate`` writes.
- The third is that next pass, whose results are checked as usual.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ``csr``
     - ``compares``
     - other runs
   * - bench-4
     - this change
     - pass
     - pass
     - 11 of 11 pass, figures unchanged (15.835, 8.765, 13.406)
   * - bench-4-old
     - before this change
     - fail: ``read of 141 gave 0000000000000300, expected 0000000000000001 under mask 0000000000000001``
     - fail: ``pass ended with 13 ingress beats not taken``
     - pass
   * - bench-4-control
     - this change, with ``in_ready`` at a page boundary no longer waiting for a pass
     - fail: ``ingress beat 1920 of the next pass taken before its commit``
     - pass
     - ``reset_core`` and ``reset_both`` fail

All three are ``signoff run --only bench`` on the same case files. The
two controls ran in scratch copies that were not kept.

Not covered: a table page for a chunk that has no data page before the
pass end (design review case T7), which is still listed in the README.
