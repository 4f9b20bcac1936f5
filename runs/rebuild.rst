Bound rebuild time
==================

When a chunk's code table is complete, each slice re-encodes its share of
the plain-text predicate bounds with that table (the specification, Code
tables and the bound rebuild). The withdrawn 256x128 shape gave a rebuild
of ``S`` table searches ``20 S + 8`` cycles, and the rebanked tables must
keep within that. Run bench-3 shows that every rebuild the testbench sees
does, with a least margin of 78 cycles.

How the testbench measures it
-----------------------------

Each slice counts the cycles of its own rebuild, from the cycle in which
the chunk's table is complete and the previous chunk's marker has been
taken until its last rebuilt bound has been sent, and it counts its table
searches. The slice holds both in ``rebuild[s]`` with the chunk number and
a count of rebuilds done (the Interface document, Registers). While a run
holds rebuilds to check, the testbench reads ``rebuild[0]`` to
``rebuild[3]`` in turn over the register port. Each time a slice's done
count moves, it checks the chunk and the search count against the
reference model's list for that slice and fails the run if the cycles
exceed ``20 S + 8``. The margin is ``20 S + 8`` less the cycles. A done
count that moved by more than one would mean that a rebuild went unread.
That never happened, so every rebuild of these passes was checked one by
one. At set points the testbench also reads ``rebuild_worst[s]``, the
slice's own least margin since reset, which must not be negative and
must not be above the least margin read from ``rebuild[s]``.

The runs
--------

Run bench-3 is ``signoff run signoff/rf_top.toml --only bench`` at
``PREDICATES`` 13 (the RTL's value), with the testbench printing every
rebuild that it reads (``REBUILD`` lines in the logs under
``build/so_bench/bench``). Ten of its twelve runs check rebuilds. The
compares and csr runs hold no rebuild to check. The table sizes come from
the table page headers of each run's ingress file in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - run
     - rebuilds
     - table entries
     - searches
     - least margin
   * - workload
     - 12
     - 200, 300, 420
     - 9 to 32
     - 85
   * - port16
     - 16
     - 120
     - 9 to 40
     - 88
   * - tables
     - 20
     - 300, 510, 512
     - 13 to 25
     - 78
   * - ties
     - 8
     - 160, 400
     - 26 to 36
     - 268
   * - chunks
     - 32
     - 90, 255, 300
     - 10 to 41
     - 100
   * - malformed
     - 16
     - 100
     - 12 to 41
     - 111
   * - uneven
     - 8
     - 200
     - 11 to 31
     - 110
   * - reset_core
     - 12
     - 150
     - 9 to 32
     - 88
   * - reset_reg
     - 12
     - 150
     - 12 to 38
     - 108
   * - reset_both
     - 12
     - 150
     - 9 to 37
     - 88

The least margin is 78 cycles, in slice 0 of the tables run, for chunk
``20`` (300 entries, 14 searches in 210 cycles against 288) and for
chunks ``21`` and ``22``, the two full tables of 512 entries (13
searches in 190 cycles against 268). The other slices' rebuilds of the
512-entry tables had margins of 137 to 222. Over a whole rebuild, the cycles
divided by the searches came to 9.3 to 15.0, against the budget's 20.

The ``rebuild_worst`` registers read 7 in every slice at the end of the
reset_reg and reset_both runs. That is exactly the margin of a rebuild with
no bound (0 searches, 1 cycle, against 8). Those runs end with passes on
the default configuration, since ``reg_rst_n`` clears the ``predicate``
registers, and those rebuilds are not on the testbench's list. In the
other runs that read the registers (workload, port16, tables, chunks and
reset_core), the lowest reading equals the least margin read from
``rebuild[s]``.

No run has a slice whose rebuild starts later than the others'. The
table bus carries each table to the four slices together, and the chunk
marker reaches them in one broadcast, so by the RTL all four start a
chunk's rebuild in the same cycle. The slice with the most searches ends last, and the
chunk waits for it. A slice could start last only if its table or marker
came later, and the registers do not show a rebuild's start cycle. A test
of that case would need such a design change, or at least a start-cycle
field in ``rebuild[s]`` for the testbench to compare across slices.

Every rebuild
-------------

.. csv-table::
   :header: run, slice, chunk, table entries, searches, cycles, budget, margin

   chunks, 0, ``60``, 90, 12, 120, 248, 128
   chunks, 1, ``60``, 90, 10, 104, 208, 104
   chunks, 2, ``60``, 90, 39, 371, 788, 417
   chunks, 3, ``60``, 90, 41, 405, 828, 423
   chunks, 0, ``61``, 255, 12, 120, 248, 128
   chunks, 1, ``61``, 255, 10, 104, 208, 104
   chunks, 2, ``61``, 255, 30, 296, 608, 312
   chunks, 3, ``61``, 255, 30, 299, 608, 309
   chunks, 0, ``62``, 255, 12, 122, 248, 126
   chunks, 1, ``62``, 255, 10, 108, 208, 100
   chunks, 2, ``62``, 255, 31, 314, 628, 314
   chunks, 3, ``62``, 255, 29, 281, 588, 307
   chunks, 1, ``63``, 300, 10, 108, 208, 100
   chunks, 0, ``63``, 300, 12, 122, 248, 126
   chunks, 2, ``63``, 300, 28, 278, 568, 290
   chunks, 3, ``63``, 300, 29, 297, 588, 291
   chunks, 1, ``64``, 300, 10, 104, 208, 104
   chunks, 0, ``64``, 300, 12, 120, 248, 128
   chunks, 2, ``64``, 300, 28, 278, 568, 290
   chunks, 3, ``64``, 300, 28, 281, 568, 287
   chunks, 0, ``65``, 300, 12, 123, 248, 125
   chunks, 1, ``65``, 300, 10, 107, 208, 101
   chunks, 2, ``65``, 300, 31, 315, 628, 313
   chunks, 3, ``65``, 300, 30, 296, 608, 312
   chunks, 1, ``66``, 300, 10, 107, 208, 101
   chunks, 0, ``66``, 300, 12, 123, 248, 125
   chunks, 3, ``66``, 300, 28, 263, 568, 305
   chunks, 2, ``66``, 300, 30, 315, 608, 293
   chunks, 1, ``67``, 90, 10, 108, 208, 100
   chunks, 0, ``67``, 90, 12, 122, 248, 126
   chunks, 2, ``67``, 90, 37, 369, 748, 379
   chunks, 3, ``67``, 90, 40, 373, 808, 435
   malformed, 1, ``70``, 100, 12, 123, 248, 125
   malformed, 0, ``70``, 100, 13, 136, 268, 132
   malformed, 3, ``70``, 100, 41, 405, 828, 423
   malformed, 2, ``70``, 100, 41, 386, 828, 442
   malformed, 0, ``71``, 100, 12, 136, 248, 112
   malformed, 1, ``71``, 100, 12, 137, 248, 111
   malformed, 2, ``71``, 100, 34, 317, 688, 371
   malformed, 3, ``71``, 100, 38, 371, 768, 397
   malformed, 1, ``72``, 100, 12, 136, 248, 112
   malformed, 0, ``72``, 100, 13, 139, 268, 129
   malformed, 3, ``72``, 100, 41, 404, 828, 424
   malformed, 2, ``72``, 100, 41, 386, 828, 442
   malformed, 0, ``73``, 100, 13, 136, 268, 132
   malformed, 1, ``73``, 100, 12, 123, 248, 125
   malformed, 2, ``73``, 100, 41, 386, 828, 442
   malformed, 3, ``73``, 100, 41, 405, 828, 423
   port16, 0, ``0a``, 120, 11, 118, 228, 110
   port16, 1, ``0a``, 120, 9, 100, 188, 88
   port16, 3, ``0a``, 120, 31, 296, 628, 332
   port16, 2, ``0a``, 120, 35, 332, 708, 376
   port16, 0, ``0b``, 120, 11, 118, 228, 110
   port16, 1, ``0b``, 120, 9, 100, 188, 88
   port16, 3, ``0b``, 120, 37, 355, 748, 393
   port16, 2, ``0b``, 120, 37, 350, 748, 398
   port16, 1, ``0c``, 120, 9, 100, 188, 88
   port16, 0, ``0c``, 120, 11, 118, 228, 110
   port16, 3, ``0c``, 120, 36, 335, 728, 393
   port16, 2, ``0c``, 120, 40, 404, 808, 404
   port16, 1, ``0d``, 120, 9, 100, 188, 88
   port16, 0, ``0d``, 120, 11, 118, 228, 110
   port16, 3, ``0d``, 120, 35, 335, 708, 373
   port16, 2, ``0d``, 120, 37, 353, 748, 395
   reset_both, 1, ``30``, 150, 9, 100, 188, 88
   reset_both, 0, ``30``, 150, 12, 121, 248, 127
   reset_both, 2, ``30``, 150, 34, 332, 688, 356
   reset_both, 3, ``30``, 150, 35, 333, 708, 375
   reset_both, 1, ``31``, 150, 9, 100, 188, 88
   reset_both, 0, ``31``, 150, 12, 121, 248, 127
   reset_both, 3, ``31``, 150, 36, 351, 728, 377
   reset_both, 2, ``31``, 150, 37, 352, 748, 396
   reset_both, 1, ``32``, 150, 9, 100, 188, 88
   reset_both, 0, ``32``, 150, 12, 136, 248, 112
   reset_both, 2, ``32``, 150, 37, 350, 748, 398
   reset_both, 3, ``32``, 150, 35, 334, 708, 374
   reset_core, 0, ``30``, 150, 9, 100, 188, 88
   reset_core, 1, ``30``, 150, 12, 136, 248, 112
   reset_core, 2, ``30``, 150, 30, 281, 608, 327
   reset_core, 3, ``30``, 150, 30, 283, 608, 325
   reset_core, 0, ``31``, 150, 9, 100, 188, 88
   reset_core, 1, ``31``, 150, 12, 136, 248, 112
   reset_core, 3, ``31``, 150, 30, 297, 608, 311
   reset_core, 2, ``31``, 150, 31, 299, 628, 329
   reset_core, 0, ``32``, 150, 9, 100, 188, 88
   reset_core, 1, ``32``, 150, 12, 136, 248, 112
   reset_core, 3, ``32``, 150, 31, 296, 628, 332
   reset_core, 2, ``32``, 150, 32, 317, 648, 331
   reset_reg, 0, ``30``, 150, 12, 139, 248, 109
   reset_reg, 1, ``30``, 150, 12, 121, 248, 127
   reset_reg, 2, ``30``, 150, 33, 315, 668, 353
   reset_reg, 3, ``30``, 150, 32, 314, 648, 334
   reset_reg, 1, ``31``, 150, 12, 121, 248, 127
   reset_reg, 0, ``31``, 150, 12, 140, 248, 108
   reset_reg, 2, ``31``, 150, 33, 314, 668, 354
   reset_reg, 3, ``31``, 150, 33, 317, 668, 351
   reset_reg, 0, ``32``, 150, 12, 136, 248, 112
   reset_reg, 1, ``32``, 150, 12, 137, 248, 111
   reset_reg, 2, ``32``, 150, 35, 351, 708, 357
   reset_reg, 3, ``32``, 150, 38, 353, 768, 415
   tables, 2, ``20``, 300, 17, 188, 348, 160
   tables, 0, ``20``, 300, 14, 210, 288, 78
   tables, 1, ``20``, 300, 20, 194, 408, 214
   tables, 3, ``20``, 300, 21, 207, 428, 221
   tables, 1, ``21``, 512, 18, 219, 368, 149
   tables, 2, ``21``, 512, 15, 171, 308, 137
   tables, 3, ``21``, 512, 21, 207, 428, 221
   tables, 0, ``21``, 512, 13, 190, 268, 78
   tables, 0, ``22``, 512, 13, 190, 268, 78
   tables, 1, ``22``, 512, 19, 188, 388, 200
   tables, 2, ``22``, 512, 15, 171, 308, 137
   tables, 3, ``22``, 512, 21, 206, 428, 222
   tables, 0, ``23``, 510, 16, 157, 328, 171
   tables, 2, ``23``, 510, 18, 189, 368, 179
   tables, 1, ``23``, 510, 23, 245, 468, 223
   tables, 3, ``23``, 510, 24, 227, 488, 261
   tables, 0, ``24``, 510, 16, 161, 328, 167
   tables, 2, ``24``, 510, 18, 172, 368, 196
   tables, 3, ``24``, 510, 23, 224, 468, 244
   tables, 1, ``24``, 510, 25, 263, 508, 245
   ties, 3, ``40``, 160, 27, 261, 548, 287
   ties, 2, ``40``, 160, 26, 260, 528, 268
   ties, 0, ``40``, 160, 35, 334, 708, 374
   ties, 1, ``40``, 160, 36, 370, 728, 358
   ties, 2, ``41``, 400, 28, 263, 568, 305
   ties, 3, ``41``, 400, 29, 280, 588, 308
   ties, 0, ``41``, 400, 33, 335, 668, 333
   ties, 1, ``41``, 400, 34, 370, 688, 318
   uneven, 0, ``80``, 200, 11, 118, 228, 110
   uneven, 1, ``80``, 200, 12, 136, 248, 112
   uneven, 2, ``80``, 200, 30, 281, 608, 327
   uneven, 3, ``80``, 200, 31, 301, 628, 327
   uneven, 0, ``81``, 200, 11, 118, 228, 110
   uneven, 1, ``81``, 200, 12, 136, 248, 112
   uneven, 3, ``81``, 200, 29, 280, 588, 308
   uneven, 2, ``81``, 200, 29, 279, 588, 309
   workload, 0, ``01``, 420, 9, 103, 188, 85
   workload, 1, ``01``, 420, 11, 121, 228, 107
   workload, 3, ``01``, 420, 25, 242, 508, 266
   workload, 2, ``01``, 420, 28, 263, 568, 305
   workload, 0, ``02``, 200, 9, 103, 188, 85
   workload, 1, ``02``, 200, 11, 121, 228, 107
   workload, 2, ``02``, 200, 32, 315, 648, 333
   workload, 3, ``02``, 200, 30, 296, 608, 312
   workload, 1, ``03``, 300, 11, 121, 228, 107
   workload, 0, ``03``, 300, 9, 103, 188, 85
   workload, 2, ``03``, 300, 28, 263, 568, 305
   workload, 3, ``03``, 300, 26, 261, 528, 267
