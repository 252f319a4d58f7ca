r09: the top rebuilt with every fix in its stage, and the closure run
====================================================================

Input: the frozen RTL (synthesis gave the netlist of r08, byte for byte),
the bank of run r04 with views written again, and the flow of commits
9d4f458 to 8c1d136. The top was rebuilt from its floorplan with
``make top-final THREADS=12``: floorplan, scan, power grid, placement,
tree, routing and two ECO rounds. Timing through the SRAMs rests on their
typical-only views, so every timing figure here is an estimate.

Each class of what r08 left open is taken below at its cause, with the
lines that show it before and after.

Scan chains stitched bank first
-------------------------------

r08's flat timing missed by 3.1 ps on ``scan_in[13]`` into a scan input
of bank 3. The placement stage had stitched the top flops first and the
ECO restitched each chain bank first, so the port's net was rewired after
placement and repair and kept a long wire (192 ps of slew at the bank's
pin, 215.9 ps through the bank's first buffer):

.. code-block:: text

       1   33.9  192.1  126.6 1003.0 ^ place10360/Y (BUFx3_ASAP7_75t_R)
       1    1.2   29.1  215.9 1218.9 ^ u_bank3/hold5386/Y (BUFx2_ASAP7_75t_R)
                              -3.1   slack (VIOLATED)

``flow/stitch.tcl`` now builds the order of the RTL (port, bank chain,
top flops, ``scan_out``) in the placement stage, so the port-to-bank path
is placed, buffered and repaired like any other bus. The ECO's restitch
step found nothing to do in both rounds (``scan chain 13 already starts
with u_bank3``). Flat timing of the final databases gives
``scan_in[13]`` to its bank 3 scan flop +64.2 ps of setup at SS; the
nearest scan input is ``scan_in[12]`` at +47.2 ps.

The bank's views at the scan inputs
-----------------------------------

The views did carry setup and hold arcs on ``scan_in``, and the top's
sign-off timed the path: r08's sign-off gave ``scan_in[13]`` to
``u_bank3/scan_in[1]`` +85.0 ps of setup at SS, where flat timing gave
-3.1 ps. ``write_timing_model`` writes each input's setup and hold as a
scalar, taken at the ideal slew of an undriven input, so a slow edge at
the pin is not seen (the hand-off check on r08 put such errors at up to
88.6 ps, all on scan inputs into the banks). The tool cannot write a
constraint that follows the input slew. ``flow/views.tcl`` now gives every
data input of the view a 40 ps slew limit, which the top's repairs and
sign-off's electrical check hold at every bank pin, so the error stays
within what that slew can hide. On the same path in r09, sign-off (views) and flat timing
(``report_checks -from [get_ports scan_in[k]]`` in a flat session of
``scripts/flat_timing.tcl``) read:

.. list-table::
   :header-rows: 1

   * - Path, SS, ``func``
     - Sign-off setup
     - Flat setup
     - Sign-off hold
     - Flat hold
   * - ``scan_in[13]`` into ``u_bank3``
     - +86.1 ps
     - +64.2 ps
     - +397.6 ps
     - +391.3 ps
   * - ``scan_in[12]`` into ``u_bank3``
     - +68.5 ps
     - +47.2 ps
     - +419.8 ps
     - +412.8 ps

The gap fell from 88 ps to about 22 ps of setup and 7 ps of hold, not to a
few ps. What is left is the scalar constraint itself: the bank's first
buffers behind the pin are characterised at zero input slew, and the view
has no arc through which the top's slew (now at most 40 ps) could reach
them. ``write_timing_model`` cannot write a slew-dependent constraint, so
the views stay optimistic on these paths and flat timing is their
reference. The hand-off check (``make check-handoff``) measures the same
error on the top's own views: on r09, setup at the inputs is up to 30.6 ps
optimistic (``walker_pkt_data[82]``, through the feedthrough, which carries
no slew limit) and clock to output up to 99.4 ps at SS
(``core3_rsp_data[53]``), where the model leaves out the output net.
Run r10 found the last figure to be the check's error: the model keeps the
output net as the pin's capacitance, which the check did not add to the
port's load (runs/r10-clean-build.rst).

Walker packet port buffers
--------------------------

Sign-off's port_buffers item counts a bank pin as logic, and r08 left the
129 walker packet ports unbuffered at the top (a ``tool:`` row). The
design fix: a strip of rows 2.70 um wide between ``u_bank1``'s east edge
and the core's, which widens the die from 408.24 to 410.94 um (165,987
um2 against the goal of 166,000). The placement stage creates one BUFx2
for each port before global placement, fixed in the strip's row at the
height of its ``feed_in`` pin and flipped so that its input faces the
port, and places the port on M4 at that pin's height. Both nets are kept
out of repair. Judged at global route against the same flow without the
strip (the trial's own tree stage oscillated, see below, so only its
routing is compared):

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Wire length
     - M2 / M3 use
   * - without the strip
     - 0
     - 1,008,384 um
     - 31.0% / 36.3%
   * - with the strip (r09)
     - 0
     - 955,026 um
     - 28.7% / 33.8%

Sign-off's electrical check passes all 13 items (r09), with port_buffers
among them, and the ``tool:`` row is gone. The walker packet bus keeps
+37.4 ps of setup at SS (r08: +50.5 ps; ``make bus-report``), the cost of
the strip buffer and of its pin 36.2 ps past the bank's input budget. The
first pass also showed a fault of the views: the 40 ps slew limit had
gone on every data input, ``feed_in`` too, and sign-off read 3.4 ns on the
tied copies of the idle banks and up to 57 ps on the live ones. The limit
now leaves ``feed_in`` out. No stage had edited those nets (tied pins, and
strip nets kept out of repair), so the top's stage checksums were updated
by hand rather than the top rebuilt again.

Clock tree
----------

Three faults of ``flow/cts.tcl``, each fixed in the tree stage:

- An SRAM's clock buffer could be fed from any buffered net ahead of the
  clock gates, a bank's H branch among them (r08: lane 1 from bank 2's
  branch, 300 um away). Only the nets of the top's own tree, below its
  tree buffer, are candidates now.
- The second pass of the SRAM pick can overshoot when it moves to a net
  far away (a trial: lanes 1 and 3 at 398.6 and 392.2 ps against a mean
  of 435.6 ps). Each SRAM now keeps the nearer of the two passes, and one
  still more than 10 ps early gets delay buffers, one at a time, timed
  after each. r09: 428.9 to 448.4 ps against 432.7 ps, one delay buffer
  (lane 3).
- The loop that balances the banks' registers against the top's adds a
  buffer of about 26 ps to the earlier side until they are within 10 ps.
  With a gap of 11.7 ps it overshot both ways and stopped at its limit of
  20 buffers, with the flops' mean at 691.7 ps (the strip trial). It now
  stops when a buffer overshoots and takes that buffer out again if the
  gap grew: r09 ends at 11.7 ps with one buffer.

The ECO made no clock repair: ``0 delay buffers`` for every SRAM in both
rounds. It still moved the reset synchronizer's first stage next to its
second in round 1, since the placer puts it at its input pin. The first pass of r09 ran the ECO without
that: the moved stage kept its own leaf buffer at the input pin, which
made it the die's latest clock pin (532.9 ps at SS) and the flat skew
131.5 ps. The ECO now also moves the stage onto the second stage's leaf
and removes the leaf buffer left without loads (``u_reset_sync.first$_DFF_P_
moved from clock net net13687 to clknet_leaf_57_clock_top_clk_regs``),
and both rounds ran again from the routed database.

``make clock-report`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - insertion, SS and FF (at most 600 ps)
     - 475.8 ps and 317.6 ps
     - 489.0 ps and 321.6 ps
   * - skew, SS and FF (at most 100 ps, 80 aimed at)
     - 89.5 ps and 75.1 ps
     - 88.0 ps and 71.7 ps
   * - bank clock pins, SS (at most 280 ps, within 20 ps)
     - 261.6 ps within 13.9 ps
     - 261.0 ps within 5.5 ps
   * - SRAM hold at FF
     - +6.2 ps
     - +5.8 ps

The skew at SS stays above the 80 ps aimed at. Its ends are a lane 3 LRU
flop of the 2 MiB array (the earliest) and ``u_walker.parked_tag[6]``
(489.0 ps, the latest); both are sinks of the top's own tree, so the
cause is the tree builder's balance across the spine, not the SRAMs or
the banks. It was not taken further in this run.

Margins
-------

Round 2 of the ECO repairs to 20 ps of setup and 10 ps of hold (r08: 15
and 8), since rerouting moves setup by up to 10 ps. The ECO's own timing, with the
extracted wires:

.. code-block:: text

   round 1  before -16.8 setup, -4.7 hold; after repair +8.6, +6.1
   round 2  before  -1.1 setup, -3.4 hold; after repair +20.1, +10.0 (223 hold buffers)
   final    +12.5 setup, +5.8 hold (the top alone with the banks' views)

Rerouting took round 1's repairs down by about 10 ps again. Flat hold at
FF is +5.0 ps in both modes, inside a bank (a scan path between two
state flops, the same pair in every bank), where the bank alone reads +4.8 ps; the top's
own paths are above it.

Mutants
-------

The bank's mutants left survivor 3 in r08, ``~below[bit_index]`` stuck at
1 in the way pick's grant. ``test=directed_a`` gains a case in which a
page held in two ways under two ASIDs turns global, and its fill matches
both: one way must be cleared and left free, in every bank and for each
higher way from 1 to 7. Bank sign-off now reads 30 of 30 in all and 18 of
20 in control. The two survivors lose the reset of ``probe_fill`` and
``probe_flush``. A stale probe register set at the first reset edge is
cleared or overwritten before use by any reset of two edges or more, and
the bank's reset lasts as long as the top's, at least 8 cycles by the
specification, so no bench at the top's ports can catch them. A bank-level
bench with a one-edge reset catches ``probe_fill``
(``tests/cases/mutants``); ``probe_flush`` is argued equivalent there,
and sign-off's proof left it undecided. Both stay listed survivors.

Why rtl failed on r07 and passed on r08
---------------------------------------

Read from sign-off's own folders of both runs. The check pairs the final
netlist's registers with the RTL's and compares their next states with
``scan_en`` low. Synthesis removes 64 constant registers of the miss queue
(key bits 10:9 of each FIFO slot are the lane number) and recodes the
walker state machine one-hot with three unnamed flops. The check's plain
reading of the RTL keeps them, so 29 registers whose next state reads
them had no partner. Its optimised reading (``synth -run coarse:fine;
opt -full``) agrees with synthesis, and r08's result came from it
(``12348 of 12348 registers' next states proved equal to the RTL``). In
r07 that reading was run too, but the result kept was the plain one,
while the 16 bank scan inputs truly differed from the RTL. The rule seems
to be that the optimised reading counts only when it leaves no other
difference; this is inferred from the folders and their times, not from
the tool's source. The clean run depends on two things that the flow now
keeps: every bank input is driven as in the RTL by the placement stage,
and the final netlist differs from synthesis only in scan, buffers and
sizing. A change of synthesis or of Yosys needs the rtl check again.

Results
-------

``make signoff SIGNOFF_THREADS=12`` at commit 8c1d136, after the top's
build (``make top-final``, 145 minutes at 12 threads for the first pass
from the floorplan; the second pass of both ECO rounds and the final
stage took 78 minutes). The builds were up to date, so the run's 4,904 s
went to sign-off and the own checks. Its last lines, as printed:

.. code-block:: text

   PASS build_bank (1 s): see the log
   PASS build_top (3 s): see the log
   PASS signoff_l2tlb_bank (383 s): SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff_l2tlb (3274 s): SIGNOFF FAIL l2tlb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   PASS floorplan (8 s): PASS scan_balance           1482 to 1483 flops, within 10%
   PASS reset (2 s): RESET PASS
   PASS scan (183 s): SCAN PASS
   PASS flat (313 s): PASS flat shift FF: setup 6078.0 ps, hold 5.0 ps
   PASS clocks (99 s): PASS SRAM hold 5.8 ps at g_lane[2].u_array2m.u_sram.u_ram, at least 0
   PASS netlist_bench (637 s): PASS netlist_bench
   wall time 4904 s

The top's one failure is ``record``: ``wire_length_um: 8.2102e+05,
recorded as 8.7874e+05 (within 1.76e+04)``, r08's figure against the
rebuilt top. The checks that own the recorded figures were run again
with ``--record`` (``--only bench,size,placement,routing,power,slack,
constrained,exceptions``) and ``runs/signoff.csv`` holds r09's row.
The ``--release`` runs: the bank printed SIGNOFF PASS (29 checks); the top's, started after the recording:

.. code-block:: text

   SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - top sign-off setup, hold (bank views)
     - +4.2 ps, +4.7 ps
     - +12.5 ps, +5.8 ps
   * - flat ``func`` setup, SS and FF
     - -3.1 ps, +170.0 ps
     - +16.1 ps, +181.1 ps
   * - flat ``func`` hold, SS and FF
     - +23.5 ps, +5.0 ps
     - +22.1 ps, +5.0 ps
   * - flat ``shift`` setup, SS and FF
     - +5,448.9 ps, +6,125.0 ps
     - +5,454.9 ps, +6,078.0 ps
   * - flat ``shift`` hold, SS and FF
     - +23.5 ps, +5.0 ps
     - +28.1 ps, +5.0 ps
   * - clock skew and insertion, SS
     - 89.5 ps, 475.8 ps
     - 88.0 ps, 489.0 ps
   * - die (goal at most 166,000 um2)
     - 408.24 x 403.92 um, 164,897 um2
     - 410.94 x 403.92 um, 165,987 um2
   * - bank die (goal at most 28,600 um2)
     - 28,553 um2
     - 28,553 um2
   * - top logic cells (at most 98,000 planned)
     - 49,310
     - 49,651
   * - IR drop, power at TT
     - 1.43%, 83.3 mW
     - 1.42%, 83.2 mW
   * - bench on the final netlists
     - not run
     - 2.620, 4.000 lookups a cycle, 5 cycles
   * - pending rows
     - 3
     - 0

Not done in this run: a build of both levels from an empty folder (the
bank's layout is r04's, and the top's stage checksums were updated by hand
once, as above). ``make check-handoff`` fails its 10 ps tolerance (see
the views section).
