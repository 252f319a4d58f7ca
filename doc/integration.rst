Integration notes
=================

These notes are for the chip team that places the 32 copies of ``l2tlb``
in the cluster floorplan.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Neighbour
   * - ``core0_*``, ``core1_*``
     - north, inside the spine's width
     - cores 0 and 1, abutting
   * - ``core2_*``, ``core3_*``
     - south, inside the spine's width
     - cores 2 and 3, abutting
   * - ``walker_req_*``, ``walker_pkt_ready``
     - east, in the channel between ``u_bank1`` and ``u_bank3``
     - the cluster's page walker
   * - ``walker_pkt_valid``, ``walker_pkt_data``
     - east, at the south end of ``u_bank1``
     - the cluster's page walker
   * - ``clk``, ``rst_n``, ``scan_*``
     - west, in the channel between ``u_bank0`` and ``u_bank2``
     - cluster clock tree, reset and test controller

The core ports are budgeted at 350 ps of input and output delay against
the mean clock arrival at the block's port registers, and the walker ports
at 550 ps. Both figures assume that the neighbour registers its side of
each port. Every ready and valid output comes from a flop.

Clock
-----

The cores and the fabric tap the same cluster tree at the block's insertion,
at most 600 ps from the ``clk`` pin to any flop or SRAM clock pin. The block
has one clock. In scan shift it runs at 100 MHz with ``scan_en`` high,
which also enables every clock gate.

Reset
-----

``rst_n`` is asynchronous and is synchronized inside. It must be held low
for at least 8 cycles of a running ``clk``. The outputs fall from the fourth
edge after ``rst_n`` is low and rise again no earlier than the fourth edge
after it is released. A reset of the block alone is allowed in traffic. The
page walker must then answer the block's reset notice with a reset
acknowledge once it has retired every walk and closed every invalidation
that it had from before the reset.

Walker obligations
------------------

The walker must answer the walks of one miss-queue entry in the order in
which they were sent, echo each walk's whole key in its fill, report only
translation faults, and wait for invalidation done before it reuses a
physical page that an invalidation removed. Invalidation done can wait for
a core that holds its response port, since it covers responses formed
before the invalidation.

Views
-----

The bank's abstract LEF and its Liberty at SS, TT and FF are built by
``make bank-views`` into ``build/l2tlb_bank/``, written from an SDC
without driving cells, one corner per session, and the bank's GDS by
``make bank-final``. The top's GDS, the flat netlist, SPEF and the
hand-off SDC are not built yet.

Power
-----

Supplies are VDD and VSS. M8 and M9 carry the grid only and meet the
cluster's bumps, which alternate on a 50 um grid. The static drop is
budgeted at 2% at the top and 1% in a bank, with each SRAM at 1.5 mW.
