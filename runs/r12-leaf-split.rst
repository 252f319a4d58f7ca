r12: the leaf split in the tree stage
=====================================

Input: branch ``next-build-2`` at commit 1aeaf10 (``next-build`` of run
r11 with the tree stage's leaf split at 80 um), ``make signoff`` at 12
threads in a copy of r11's build folder, so that only the stages whose
inputs changed ran.

The bank's tree stage ran again (its script changed) and wrote r11's
database byte for byte: none of its leaves spreads over 80 um. Nothing
after it in the bank ran. The top's tree stage split four leaves:

.. code-block:: text

   leaf clkbuf_leaf_202_clock_top_clk: 4 registers over 161.4 um in 2 clusters
   leaf clkbuf_leaf_18_clock_top_clk_regs: 20 registers over 125.4 um in 2 clusters
   leaf clkbuf_leaf_29_clock_top_clk_regs: 20 registers over 116.3 um in 2 clusters
   leaf clkbuf_leaf_80_clock_top_clk_regs: 20 registers over 81.4 um in 2 clusters

and ended at setup +13.5 ps and hold +8.3 ps (r11: +12.7 and +8.3 ps),
with the same two delay buffers ahead of the top's tree and the lane 1
SRAM again 51.3 ps after the flops' mean (498.1 against 446.8 ps).

The routing stage stopped eight minutes in. Its first global route had
no overflow (954,278 um, against r11's 954,389 um); the repair on
global-route parasitics then inserted 123 buffers for 92 slew misses and
repaired 136 setup and 101 hold endpoints, and the incremental global
route that follows the repair ended with congestion:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: route.tcl, 40 GRT-0116

The stage writes no congestion report on that path. The same steps run
again outside the flow (the stage's script up to the repair, then the
incremental route with ``-allow_congestion``, 12 threads) gave the same
warning and no report either. A full global route of that repaired
database, with the stage's layer adjustments and 50 congestion
iterations, then had no overflow on any layer (963,920 um, M3 the
fullest at 34.2%). So the repaired netlist routes; the incremental
route, which reroutes only the changed nets around fixed ones, is what
stops. r11's same step, with the four leaves unsplit, had passed.

``make signoff`` went on to the sign-off steps, which
in this folder found r11's top databases from the copy; they were
stopped before any verdict, since they would have judged r11's top. In
an empty folder the same steps would find no top database and fail. The
branch is open.

The next step is in the routing stage: when the
incremental route after the repair ends congested, route the repaired
database globally in full, which here had no overflow. That changes the
routing stage of both levels, so both are built again.
