Testbench on the whole RTL, first runs
======================================

The first run of all eleven testbench runs on the integrated RTL passed
eight and failed three:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - line from the log
   * - ``reset_core``
     - fail
     - egress beat 0 of the pass: got ``187bdeb4...``, expected ``187bde30...``
   * - ``reset_reg``
     - fail
     - egress beat 0 of the pass: got ``18008ef3...5bceb5a1...``, expected ``...5b4eb5a1...``
   * - ``csr``
     - fail
     - pass still active after 60000 cycles: 256 of 256 beats in, 0 of 25 out

A monitor on the core showed that the commit copy was whole in every case,
so the register port was not the cause. The wrong results came from four
bounds (bounds 2, 3, 6 and 7, rebuilt by slices 2 and 3), which were
encoded from the previous pass's bound text: the reference model applied to
the old text gives the hardware's codes exactly. The rebuilder fetches the
next rebuild's first bounds ahead of time and dropped them only when a
predicate's enable or length changed, and the host had rewritten the bound
memory with the same lengths. The ``csr`` run hung for a related reason:
``sts_rebuild_done`` stayed high, with the same chunk number, from the
previous pass, so the top never saw the new pass's rebuild.

Fix: the slice link pulses ``cfg_load`` to the rebuilder on every
configuration item; it drops every prefetched and in-flight bound word,
clears ``sts_rebuild_done``, and lowers done for a cycle at every rebuild
start.
