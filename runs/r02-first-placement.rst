r02: first placement of both levels
===================================

Made by ``make bank-place top-place`` at commit 07c30db, 4 threads. The
bank took 2 minutes 11 seconds from RTL to placement, the top 13.6 minutes
from its netlist. Scan flops are swapped in, chains stitched by location,
clock gates and OCV derates are in, clocks are ideal.

.. image:: l2tlb_bank_place.png

Bank: die 146.88 x 194.40 um, core 142.56 x 190.08 um, utilization 52.0%
(11,236 um2 of SRAMs and about 2,845 um2 of cells and taps). The width
follows from 52% with the placed cell area; cells grew about 30% from
synthesis to placement (scan flops, port buffers, repair, taps), not the
10% first assumed. Placed cells 14,196, of which 144 SLVT (1.0%). Four
chains of 1,082 to 1,083 flops.

::

   worst slack max -10.7
   tns max -225.9
   cells 14196, flops 4329, LVT 11818, RVT 2234, SLVT 144 (1.0%)

The worst path runs from the I+2 register ``probe_vmid[12]`` through the
way compare, the match and the fill-or-hit select, then a hit-gating
buffer of fanout 22, to ``result_ppn[19]``. The valid flops sit beside the
LRU array between the east channel and the interface strip, not in the
compare channels as DR-9 asks, because the RTL keeps a valid-and-LRU row
for each set with one clock gate; the west channel holds little beyond
the SRAM pin logic.

.. image:: l2tlb_place.png

Top: die 408.24 x 406.08 um (aspect 1.01), banks R0 on the west and MY on
the east, the four 2 MiB SRAMs in the spine's corners with pins towards
the centre line. Placed cells 66,112, flops 13,696, SLVT 0.4%.

::

   worst slack max -32.2
   tns max -1138.9
   cells 66112, flops 13696, LVT 59577, RVT 6276, SLVT 259 (0.4%)

The worst path starts at ``walker_pkt_valid``, passes the feedthrough of
``u_bank1`` and enables about 130 packet-capture flops in the walker
interface. The worst register-to-register path is -2.2 ps, in the 2 MiB
array. The fix planned in the RTL is to load the capture register whenever
it is empty, so that the packet's valid bit no longer drives the enables.

The feedthrough first missed its 150 ps: ``buffer_ports`` skips an input
whose only load is a buffer. The place stage now adds a BUFx12f at each
``feed_in`` pin after timing-driven placement.

Not run: clock trees, hold, routing. The floorplan check
(``make check-floorplan``) passes on the bank and fails on the top's 20
chain lengths only.
