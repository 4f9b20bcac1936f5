Units
=====

This document splits the block into its units and gives the signals
between them inside each level. Formats and behaviour at the pins are in
the Interface document. ``P`` stands for ``PREDICATES``.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``rf_reset_sync`` (two)
     - ``rst_n`` and ``reg_rst_n`` into their domains, each with an early and a late output
   * - ``rf_ingress``
     - input register, page counter, data pages into the ingress buffer (eight ``rf_sram_256x64``), table pages onto the table bus
   * - ``rf_page_parser``
     - header fields and restart offsets from the write stream, header errors, the mini-block list of each page
   * - ``rf_dispatch``
     - reads each stored beat once, sends descriptors and words to the lanes, credits and slots, long blocks' deferred reads, parked blocks, chunk markers, configuration items, rebuilt-bound broadcast
   * - ``rf_bound_server``
     - the bound memory (one ``rf_regfile_128x64``, written on ``reg_clk``, read on ``clk``) and the slices' bound requests
   * - ``rf_csr``
     - register port, configuration registers, the commit and status crossings, pass state
   * - ``rf_merge``
     - results of the sixteen lanes into the reorder buffer (two ``rf_regfile_128x64`` on ``clk``)
   * - ``rf_egress``
     - reads results in mini-block order, packs 24 rows a beat, output registers at the pins

Signals between the top's units, all on ``clk`` unless said:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``rst_early_n``, ``rst_late_n``
     - ``rf_reset_sync``
     - all
     - core reset, early one for ``in_ready``, ``out_valid`` and memory enables
   * - ``cfg_commit``
     - ``rf_csr``
     - ``rf_dispatch``, ``rf_ingress``
     - one-cycle pulse: a commit was taken and the ``cfg_*`` values below are new
   * - ``cfg_enable[P-1:0]``, ``cfg_group[2P-1:0]``, ``cfg_low_length[5P-1:0]``, ``cfg_high_length[5P-1:0]``
     - ``rf_csr``
     - ``rf_dispatch``
     - the core's copy of the ``predicate`` registers, held for the pass
   * - ``results_done``
     - ``rf_egress``
     - ``rf_ingress``
     - one-cycle pulse: the pass end beat has left
   * - ``pass_done``
     - ``rf_ingress``
     - ``rf_csr``
     - one-cycle pulse: the pass has ended, its last result beat has left and the pass-end page's last beat has been taken
   * - ``err_header``
     - ``rf_page_parser``
     - ``rf_csr``
     - one-cycle pulse for each page with a header error
   * - ``blk_valid``, ``blk_lane[3:0]``, ``blk_rows[6:0]``, ``blk_page_end``, ``blk_pass_end``
     - ``rf_dispatch``
     - ``rf_merge``
     - a mini-block was given to a lane, in page order, with its result count and whether it ends its page and pass; 0 rows for the empty block that closes a pass whose last page gives no rows
   * - ``merge_room``
     - ``rf_merge``
     - ``rf_dispatch``
     - the reorder buffer can take one more mini-block

Slice outputs that the top uses go through a register at the top first,
and slice inputs are driven from top registers. Lane ``l`` of the top is
aligner ``l / 4`` of slice ``l % 4``, and mini-block ``n`` of the pass goes
to lane ``n % 16``, so that neighbouring mini-blocks go to different
slices.

Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``rf_slice_link``
     - down-link items to the four lanes, word credits, the slice's configuration registers, chunk markers
   * - ``rf_aligner`` (four)
     - two descriptor slots, an eight-word buffer, the bit window, one row a cycle
   * - ``rf_compare_bank``
     - the active and shadow bound sets and 4 x P x 2 comparators
   * - ``rf_combiner``
     - match groups and recheck
   * - ``rf_rebuild``
     - holds ``rf_table_loader`` (two table buffers on eight ``rf_sram_256x64``) and ``rf_rebuilder``

``rf_rebuild`` pins, beside ``clk``, ``rst_n``, ``slice_id`` and the
slice's ``tbl_*``, ``bnd_*``, ``cbo_*`` and ``sts_rebuild_*`` pins, which it
drives or takes directly:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``cfg_enable[P-1:0]``, ``cfg_low_length[5P-1:0]``, ``cfg_high_length[5P-1:0]``
     - in
     - from ``rf_slice_link``'s configuration registers
   * - ``marker``
     - in
     - one-cycle pulse: a chunk marker arrived, so the shadow set is free again
   * - ``cfg_load``
     - in
     - one-cycle pulse with each configuration item; drops every bound fetched ahead or in flight and clears ``sts_rebuild_done``
