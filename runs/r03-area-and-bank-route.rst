r03: top area recovered, bank routed
====================================

Synthesis of the top at commit 8862a7a (``make top-synth`` in a clean
clone, sign-off ``size`` check) and the bank's clock tree, routing and
final stages (``make bank-final``, 4 threads), the bank figures as read
from ``build/l2tlb_bank/logs/8_final.log`` during the session.

Top size. The first synthesis counted 59,306 logic cells against 51,000
allowed and 13,698 flops against the 12,688 that 20 chains of 1,500 can
hold. Two causes: the delay-oriented ABC script (``map -B 0.9`` with
upsizing) mapped every cone for speed and left most QN inverters of the
flops in place, and the datapath carried fields through the lane pipeline
that were constant or implied. The script now maps with ``&nf -R 10``
(area recovery within 10% of the best delay), and the ports, arrays and
merge carry fewer bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r03
     - Limit
   * - top logic cells
     - 59,306
     - 49,310
     - 51,000
   * - top flops
     - 13,698
     - 12,265
     - 12,688
   * - longest balanced chain (flops)
     - 1,551
     - 1,479 (computed, chains not restitched)
     - 1,500
   * - bank placed WNS (ps)
     - -10.7
     - -8.0
     - -50 at placement

.. image:: l2tlb_bank_route.png

Bank routing. The first tree, stock with the SRAMs as macro sinks, spread
insertion over 247 to 397 ps. Each of the 256 row clock gates drives 15
flops that the placer spreads over up to 56 um, so each row needs its own
small tree. The kept setting detaches the SRAM clock pins before the tree,
gives each SRAM its own BUFx8 fed from the ungated net nearest the flops'
mean arrival, and clusters leaves within 80 um. Chains stitched by location
alone left 3,266 hold misses at FF (worst -64 ps) and hold repair stopped
at its buffer limit (RSZ-0060); stitching now keeps each gated net's flops
together. The SRAM clock buffer first had the same name as its net, which
a Verilog netlist cannot hold, so sign-off's structure check could not
read the netlist.

::

   worst slack max -13.8
   worst slack min 2.4
   217.6   340.6 latency
           123.0 skew
   Design area 14299 um^2 53% utilization.

Router violations are 0. Skew inside the bank is 123 ps at SS against the
40 ps budget of the plan and the 100 ps limit of the whole block, so the
tree is not closed. The top has not been taken past placement, and the top
was not placed again with the r03 netlist, so its placed WNS is still that
of r02. Sign-off was run on the bank's structure, layout and timing groups
only; drc, lvs, power and ir were not run.
