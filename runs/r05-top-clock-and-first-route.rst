r05: top clock tree, first global route of the top
===================================================

The top from synthesis to its clock tree at commit 0974939 (``make
top-cts``, 8 threads, on the r04 bank views), then ``make top-final``
(12 threads), which stopped in global routing. Figures are the flow's, at
SS with estimated parasitics; the top is not extracted or signed off.

Placement. With the walker's packet buffer loading whenever it is empty,
the placed top met timing with ideal clocks: WNS -0.4 ps, TNS -0.4 ps
(-32.2 ps in r02). The 20 chains hold 1,478 to 1,479 flops. The plain
channel between stacked banks is 10.80 um, within the specification's
12 um.

Clock tree. A trial of the stock tree on the old placement hung the bank
clock pins on the gates' macro tree at 377 ps, so the banks' registers,
another 294 ps inside, ran about 390 ps behind the top's. The kept tree is
built by hand above the tree builder: BUFx12f stations 90 um apart from
the west pin along the channel and down the spine's centre line to a root
halfway between the bank clock pins, an H of the same buffers to the four
pins, and the top's own tree under a buffer beside the root. Delay buffers
ahead of the later side then bring the top's registers to the middle of
the bank view's clock tree path.

.. code-block:: text

   bank pins 270.1 271.3 270.2 271.2 ps, bank registers about 445.5 ps, top registers 410.8 ps, 0 delay buffers
   bank pins 269.1 270.2 269.2 270.1 ps, bank registers about 444.4 ps, top registers 438.3 ps, 1 delay buffers

.. list-table::
   :header-rows: 1

   * - Figure (SS, after the tree stage)
     - Value
     - Budget
   * - latency to the bank clock pins
     - 269 to 270 ps
     - at most 280 ps, within 20 ps
   * - top registers, estimated
     - 414 to 631 ps, mean 476 ps
     - at most 600 ps, skew 100 ps flat
   * - setup WNS / TNS
     - -9.8 ps / -158 ps
     - 0
   * - hold WNS at FF
     - -108 ps (rst_n into the reset synchronizer)
     - 0

The register tree of the top is uneven: 1,165 of the 12,269 top registers
arrive after 520 ps, most of them in the miss queue and the walker (free
registers with enables), and the reset synchronizer near the west pin is
clocked 170 ps after the mean at FF through a long leaf wire. Both are
open.

Global route. ``global_route -congestion_iterations 50`` ended with
GRT-0116 and 14,311 overflows (M2 5,668, M3 7,723, M4 390, M5 352). The
congestion report places most of them at x 325 to 408 um, y 200 to
300 um: the north-east bank's outer edge and the east channel. Each of the
129 walker packet inputs had a port buffer, which the placer moved into
the east channel, so every net ran from its pin at the die edge down to the
channel and back up to the bank's ``feed_in`` pin, through the 2.16 um
margin beside the bank, where no horizontal layer is free. A trial with
``-allow_congestion`` after 20 rounds left 106,642 overflows and was
stopped. The fix leaves a port unbuffered when it meets an adjacent pin of
a hardened block (129 ports, each only the walker packet), since the bank
buffers it at its edge; the top is being placed again with it.
