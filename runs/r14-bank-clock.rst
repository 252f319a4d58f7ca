r14: the bank's clock gates and SRAM taps, the feedthrough repeaters
====================================================================

Input: branch ``next-build-4``. Trials on run r11's bank placement
outside the flow, then builds from an empty folder at 12 threads: r14a
(commit 6c9b48f, the bank only, stopped after its final stage) and r14b
(commit 0cab96c, ``make signoff``).

The bank's skew: where the SRAMs' wires come in
------------------------------------------------

Run r13 put the bank's skew (59.9 ps at SS on r11's bank alone, against
the bank's 50 ps share) in the clock gates' clones. Read again on r11's
tree-stage database (placement parasitics, clock wires at M5's
resistance, arrivals without derates), the free registers and the gated
ones land together before the SRAMs are hung on the tree, and apart
after it:

.. list-table::
   :header-rows: 1

   * - r11's tree-stage database
     - Free registers' median
     - Gated registers' median
     - Latest flop
   * - as built
     - 242.5 ps
     - 223.6 ps
     - 252.8 ps
   * - the eight SRAM clock buffers' inputs disconnected
     - 205.9 ps
     - 208.4 ps
     - 230.5 ps

The tree stage hung each SRAM's clock buffer, at the SRAM's pin, on the
tree net whose arrival suited it, and those were trunk nets:
``delaynet_0_`` (two SRAMs, 164 and 234 um away), ``clknet_0_clk`` (161
and 78 um), ``clknet_0_clk_regs`` (91 and 37 um) and two H-tree nets (90
and 55 um). Each such wire loads a buffer that drives the tree below it,
so the free registers' tree, behind ``delaynet_0_`` and
``clknet_0_clk_regs``, came 37 ps later and the gated registers 15 ps.
The builder's three delay buffers ahead of the free registers were a
balance for a tree without the SRAMs.

The tree stage (commit 2265cb5)
-------------------------------

Where a level sets ``sram_tap_cell`` (the bank), an SRAM's clock buffer at
its pin is fed by a tap buffer (BUFx12f) placed at the driver of the net
that the SRAM is picked for, so that the wire to the SRAM loads the tap
and not that net. Where a level sets ``gate_clock_window`` (the bank, 8
ps), the stage then:

- takes out the builder's delay buffers ahead of the free registers while
  those land 3 ps or more after the gated ones (none in r14b: the free
  registers came earlier);
- hangs each clock gate whose flops' mean lies more than half the window
  from the flops' median on the tree leaf within 40 um that brings them
  nearest it, a leaf taking at most three gates more than it had; two
  passes, and the one that leaves the least spread stands;
- gives a gate still earlier than the window delay buffers (BUFx2) at its
  clock pin.

On r11's placement database, outside the flow (8 threads), the flops'
arrivals without derates after the SRAM step ran from 181.4 to 234.4 ps
(53.1 ps); the gate step left 203.7 to 234.4 ps (30.8 ps), with eight
delay buffers. A first version without the leaf limit and with three
passes piled gates on the best leaves: 144 gates ended late and the
spread grew in each pass, which is why the limit and the pick of the best
pass are there. The stage takes about five minutes more on the bank.

r14a: the bank from an empty folder
-----------------------------------

``make signoff`` at commit 2265cb5 in an empty folder. The bank's second
ECO round stopped on signal 11 in the setup repair's buffer removal:

.. code-block:: text

   8# rsz::Resizer::stitchTrees(...)
   9# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   11# rsz::UnbufferMove::doMove(sta::Path const*, float)

after 81 ``RSZ-0075 makeBufferedNet failed`` warnings. Commit 6c9b48f
runs the ECO's setup repair with ``-skip_buffer_removal``, and the build
went on from that round (r14a). The bank's final stage read setup -2.4 ps
and hold +9.5 ps: the one failing path was the feedthrough,
``feed_in[38]`` to ``feed_out[38]``, whose single wire from the input
buffer at x = 23 um to a buffer at the east pins took 93.2 ps at SS (r11's
bank passed the same path at +5.2 ps, 87.7 ps in that wire). The top was
stopped in its placement stage.

The bank clock report on r14a's bank first stopped on its SPEF: the SRAM
tap's output net had the tap's own name, and the SPEF's node names of the
net read as pins of the tap (``pin g_way_3__u_sram_u_ram_clock_tap:16 not
found``). Commit e5554ea names the net ``_tap_clk``. With the nets renamed
and the database extracted again outside the flow, the report read SRAM
``g_way[0]`` clocked at 326.9 ps at SS and -36.0 ps of SRAM hold at FF:
the first ECO round had found the SRAMs 15 to 79 ps early on routed
parasitics (the tree stage's estimate of the taps' long wires runs slow)
and put up to five delay buffers ahead of them, at 12 ps each by its
rule, while each took 25.8 ps. Commit 0cab96c times a delay buffer at
25 ps and brings an SRAM outside the window to the median, to the
nearest buffer. A copy of the clock report without the SRAM pins, run on
the same database as a probe and not committed, read the flops' skew
33.9 ps at SS and 22.0 ps at FF, against 59.9 and 38.8 ps on r11's bank.

The feedthrough (commit 35f7b85)
--------------------------------

Each feedthrough of the bank (129) gets a repeater (BUFx6f) midway
between its pins, held there through global placement like the output
buffers. The midpoint falls in the channel between the south row's SRAM
pairs.

r14b: the bank
--------------

Commit 0cab96c; the bank's stages all ran again from synthesis in the
folder of r14a, since the bank's own settings file changed (12 threads,
``make bank-final bank-views``, 35 minutes). The placement stage
printed ``feedthrough repeaters held midway: 129``. The tree stage:

.. code-block:: text

   free registers' median 201.0 ps, gated registers' 208.3 ps at SS
   registers' median 208.1 ps, spread 194.5 to 234.8 ps at SS
   gates, pass 1: 31 outside 4.0 ps of 208.1 ps, 21 moved, flops spread over 33.3 ps
   gates, pass 2: 48 outside 4.0 ps of 208.1 ps, 32 moved, flops spread over 28.1 ps
   gates: the clock pins of pass 2 stand
   gates: 2 delay buffers; 0 gates early and 26 late by more than 8.0 ps
   registers' median 209.5 ps, spread 197.5 to 225.0 ps at SS

The ECO rounds found the SRAM clocks 187.0 to 211.5 ps against a
registers' median of 208.9 ps on extracted parasitics, inside the 30 ps
window, and added no delay buffer. Setup and hold through the stages
(ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - tree stage
     - +9.9
     - +8.1
   * - first ECO round, before and after its repairs
     - -10.5, +8.0
     - +1.0, +6.4
   * - second ECO round, before and after its repairs
     - +1.6, +12.6
     - +5.9, +10.0
   * - final stage
     - +5.6
     - +9.3

The worst setup path is again the feedthrough (``feed_in[68]`` to
``feed_out[68]``, +5.6 ps at SS): the repair sized the input buffer down
to BUFx3 and the output buffer to BUFx2, and the three stages take 32.1,
47.7 and 56.4 ps. r11's bank had +5.2 ps on the same kind of path.

The bank alone, ``make clock-report FLAT_DESIGN=l2tlb_bank`` (while the
top was building):

.. code-block:: text

   PASS insertion 223.3 ps at u_state.g_set[194].u_row.q[0]$_DFF_P_/CLK, at most 250
   PASS skew 36.5 ps, g_way[0].u_sram.u_ram/clk to u_state.g_set[194].u_row.q[0]$_DFF_P_/CLK, at most 50
   PASS SRAM hold 68.1 ps at g_way[6].u_sram.u_ram, at least 0
   PASS insertion 131.9 ps at update_entry[11]$_DFF_P_/CLK, at most 250
   PASS skew 22.0 ps, update_index[1]$_DFF_P_/CLK to update_entry[11]$_DFF_P_/CLK, at most 50
   PASS SRAM hold 9.6 ps at g_way[4].u_sram.u_ram, at least 0

The bank's skew share is met: 36.5 ps at SS against 50 ps (59.9 ps on
r11's bank), and the insertion fell from 245.0 to 223.3 ps. The SS
spread's early end is now an SRAM (``g_way[0]``, the earliest of the
eight after routing).

``signoff run signoff/l2tlb_bank.toml`` with its own ``--out`` and
``-j 3``, while the top was building:

.. code-block:: text

   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Bank sign-off
     - r13 (r11's bank)
     - r14b
   * - Setup WNS
     - +5.2 ps
     - +5.6 ps (``feed_in[68]`` to ``feed_out[68]``, SS)
   * - Hold WNS
     - +9.0 ps
     - +9.4 ps (FF)
   * - Clock skew, port skew (sign-off's figures)
     - 57.2 ps, 29.6 ps
     - 26.3 ps, 12.6 ps
   * - Clock slew at TT
     - 52.9 ps
     - 38.5 ps
   * - Static IR drop
     - 0.42%
     - 0.39%
   * - Power at TT (estimate)
     - 15.7 mW
     - 15.8 mW
   * - Wire length
     - 203,372 um
     - 205,217 um
   * - Placed cells, utilization
     - 13,310, 51.9%
     - 12,959, 51.7%
   * - Mutants caught
     - 30 of 30, 18 of 20 in control
     - 30 of 30, 18 of 20 in control (the two reset survivors)

``signoff run signoff/l2tlb_bank.toml --release`` with its own ``--out``
and ``-j 3`` on the same bank, also while the top was building:

.. code-block:: text

   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

r14b: the top
-------------

``make signoff`` at commit 0cab96c, 12 threads, in the folder above: the
bank's stages were up to date; the top's synthesis was the one that the
first attempt had made from the same inputs, and its floorplan and all
later stages ran (the bank's abstract had changed). The tree stage read
the banks' registers about 432 ps and the top's 422.3 ps at SS with one
delay buffer (a second was taken out again, 10.1 ps apart before it),
and the lane SRAMs' clocks 413.7 to 422.2 ps against the flops' mean of
422.3 ps; setup +9.5 ps and hold +7.9 ps. Split leaves: four (156.7,
113.8, 90.5 and 94.8 um).

.. list-table::
   :header-rows: 1

   * - Top step
     - Setup (ps)
     - Hold (ps)
   * - global route (954,791 um, no overflow)
     - +3.5
     - +2.5
   * - first ECO round, before and after its repairs
     - +3.8, +8.8
     - -10.5, +6.1
   * - second ECO round, before and after its repairs
     - -2.3, +20.4
     - +5.1, +10.0
   * - final stage
     - +17.8
     - +7.5

The lane SRAMs' clocks stood 396.8 to 425.3 ps against the registers'
median of 422.3 ps on extracted parasitics, inside the ECO's 30 ps window,
so it added no delay buffer.

Results (r14b)
--------------

The lines that ``make signoff`` printed (the build of the top and the
steps after it; the bank's stages were up to date):

.. code-block:: text

   commit 0cab96c, 12 threads
   PASS build_bank (1 s): see the log
   PASS build_top (7339 s): see the log
   PASS signoff_l2tlb_bank (355 s): SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff_l2tlb (2289 s): SIGNOFF FAIL l2tlb (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   PASS floorplan (7 s): PASS scan_balance           1482 to 1483 flops, within 10%
   PASS reset (2 s): RESET PASS
   PASS scan (172 s): SCAN PASS
   PASS flat (322 s): PASS flat shift FF: setup 6211.9 ps, hold 7.5 ps
   PASS clocks (100 s): PASS SRAM hold 9.5 ps at g_lane[1].u_array2m.u_sram.u_ram, at least 0
   PASS netlist_bench (632 s): PASS netlist_bench
   wall time 11219 s

Sign-off's figures (``build/signoff/<level>/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2tlb_bank``
     - ``l2tlb``
   * - Verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF FAIL (28 passed; clocks and electrical failed)
   * - Setup WNS
     - +5.6 ps
     - +17.8 ps
   * - Hold WNS
     - +9.4 ps
     - +7.5 ps
   * - Clock slew at TT
     - 38.5 ps
     - 64.8 ps, against 60 ps (FAIL)
   * - Clock skew, port skew (sign-off's figures)
     - 26.3 ps, 12.6 ps
     - 73.1 ps, 40.8 ps (port skew against 50 ps)
   * - Static IR drop
     - 0.39%
     - 1.43%
   * - Power at TT (estimate)
     - 15.8 mW
     - 83.6 mW on the workload run
   * - Wire length
     - 205,217 um
     - 819,890 um
   * - Placed cells, utilization
     - 12,959, 51.7%
     - 59,168, 80.3%
   * - Die area
     - 28,553 um2 (goal 28,600)
     - 165,987 um2 (goal 166,000)
   * - Mutants caught
     - 30 of 30, 18 of 20 in control
     - 30 of 30, 20 of 20 in control

Flat timing (``make flat``) and the flat clock report (``make
clock-report``), each also run with ``FLAT_OUT=build/flat_early`` while
the top's sign-off ran, with the same lines:

.. code-block:: text

   PASS flat func SS: setup 6.5 ps, hold 25.3 ps
   PASS flat func FF: setup 190.7 ps, hold 7.5 ps
   PASS flat shift SS: setup 5591.9 ps, hold 25.3 ps
   PASS flat shift FF: setup 6211.9 ps, hold 7.5 ps
   PASS insertion 456.1 ps at u_missq.g_entry[2].data_q[47]$_DFF_P_/CLK, at most 600
   PASS skew 80.3 ps, g_lane[3].u_array2m.op_1[2]$_SDFF_PN0_/CLK to u_missq.g_entry[2].data_q[47]$_DFF_P_/CLK, at most 100
   PASS bank clock pins at most 248.2 ps, at most 280
   PASS bank clock pins within 4.4 ps, at most 20
   PASS SRAM hold 68.1 ps at u_bank2/g_way[6].u_sram.u_ram, at least 0
   PASS insertion 293.3 ps at g_lane[2].u_array2m.hit_3$_SDFF_PN0_/CLK, at most 600
   PASS skew 59.1 ps, g_lane[3].u_array2m.op_1[2]$_SDFF_PN0_/CLK to g_lane[2].u_array2m.hit_3$_SDFF_PN0_/CLK, at most 100
   PASS bank clock pins at most 166.2 ps, at most 280
   PASS bank clock pins within 3.1 ps, at most 20
   PASS SRAM hold 9.5 ps at g_lane[1].u_array2m.u_sram.u_ram, at least 0

Flat setup at SS is +6.5 ps, on ``scan_in[12]`` into ``u_bank3``'s first
scan flop (the kind of path of r08's -3.1 ps), against +16.4 ps in r13;
hold is at least +7.5 ps at FF. The flat skew at SS is 80.3 ps, 0.3 ps over the 80 ps aimed at and within the specification's
100 ps; both of its ends are now top registers, and the banks' registers
(which ended r13's spread at 474.4 ps) no longer reach the ends. The
insertion fell from 474.4 to 456.1 ps and the bank clock pins' spread
from 8.2 to 4.4 ps.

The top's sign-off: two failures
--------------------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_bank1/issue_asid[7] 0.04008 ns (at most 0.04)
           fail slew/shift/SS: 1 pins over; worst u_bank1/issue_asid[7] 0.04008 ns (at most 0.04)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 64.758 ps (at most 60), u_walker.packet[51]$_DFFE_PP_/CLK; 10 of 12345 pins over
           fail slew/shift/TT: 64.758 ps (at most 60), u_walker.packet[51]$_DFFE_PP_/CLK; 10 of 12345 pins over

- The bank's timing view gives each data input that meets a register a
  slew limit of 40 ps (the views' own rule, so that the top repairs a
  slow edge at the pin). ``u_bank1/issue_asid[7]`` is driven by an
  INVx1 (``_63765_``, 2 um from the pin) and reads 40.08 ps at SS on the
  final extraction; the ECO's ``repair_design`` works with a 10% margin on
  the previous round's extraction, and the second round's rerouting came
  after it.
- The top's clock slew at TT: 64.8 ps at ``u_walker.packet[51]``, ten
  register clock pins over sign-off's 60 ps. Release 1.1 had the thinnest
  margin of its sign-off here (57.6 ps). The top's part of the tree
  stage script is unchanged from r13; the top was placed again in this
  build (the bank's views changed), and its tree came out otherwise. The
  worst pin hangs on ``clkbuf_leaf_48_clock_top_clk_regs``, a BUFx8 with
  20 registers, none more than 31 um from it (read on the final database
  after the run); whether its input slew or its wires' layers make the
  edge slow was not read, nor which leaves the other nine pins hang on.

Neither comes from the bank's changes; both are the top's. The fixes, not
run in this session: a slew margin in the ECO's last repair for the
drivers of the banks' inputs, or a swap to a stronger cell of the same
footprint on the routed database; and at the tree stage a smaller leaf
span or leaf size for the top, which rebuilds the top from its tree stage.

What stays open
---------------

- The top of r14 fails sign-off on the two items above, so branch
  ``next-build-4`` is not merged: ``main`` keeps release 1.1's flow and
  its SIGNOFF PASS on both levels (r13).
- The flat skew at SS is 80.3 ps, 0.3 ps over the 80 ps aimed at, set by
  the top's own registers; the top's clock gates are not balanced by the
  gate step, which is set for the bank only.
- The two bank reset mutants still survive.
- The bank's tree stage still has its two mirroring results (r13); this
  build from an empty folder ran it once.

The bench on the final netlists (``make netlist-bench``, in the run
above): ``lookups_per_cycle`` 2.620, ``peak_lookups_per_cycle`` 4.000 and
``hit_latency_cycles`` 5, as in r13. CI (``.ci/run``) passed on commit
0cab96c in a clean clone with an empty HOME.

Pictures of this build: ``runs/r14_l2tlb_bank_route.png`` and
``runs/r14_l2tlb_route.png``.
