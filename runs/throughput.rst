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
