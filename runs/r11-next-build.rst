r11: the next build, with the output buffers at their pins
===========================================================

Input: branch ``next-build``, rebased on ``main`` at 1ba9ce9, at 12
threads. The branch holds the fixes that run r10 found for the hand-off
check (the output port buffers held at their pins in the placement stage,
the bank's views written without the SDC's output loads), the reset
synchronizer's first stage placed beside its second, and, new in this
run, the bank's ECO stage and the ECO's late-SRAM rule below. Timing
through the SRAMs rests on their typical-only views, so every timing
figure here is an estimate.

The bank's ECO stage
--------------------

The branch's bank had missed sign-off's setup by 6.2 ps (an internal path,
``probe_vmid[0]`` to ``result_ppn[28]``) and its feedthrough output budget
by 3.9 ps (``feed_in[61]`` to ``feed_out[61]``), both at SS (runs/r10).
The flow's own final report agreed to the digit: the routing stage's
repair had run on global-route parasitics. The bank now takes the top's
ECO stage on its routed database (``7_eco``: two rounds of extraction,
repair at SS and FF with margins of 8 and 6 ps, then 20 and 10 ps, and
rerouting), as the top has since r08. From the existing routed database,
in 21 min 53 s:

.. list-table::
   :header-rows: 1

   * - Step (flow's own timing, SS setup / FF hold)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Edits
   * - routed (``7_route``), extracted
     - -6.2
     - +4.5
     -
   * - first round, after repair
     - +5.2
     - +7.4
     - 20 cells, 39 nets rerouted; delay buffers ahead of four SRAM clocks
   * - second round, extracted
     - +5.4
     - -14.4
     -
   * - second round, after repair
     - +5.6
     - +10.1
     - 164 cells, 332 nets rerouted
   * - final stage
     - +5.2
     - +9.0
     -

The first round's SRAM rule (section 3 of ``flow/eco.tcl``) found four of
the eight ways clocked more than 30 ps before the registers' median
(160.1 to 185.4 ps against 217.7 ps) and put one to three delay buffers
ahead of each; the later SRAM clocks cost hold at the SRAM inputs, which
the second round repaired. ``signoff run signoff/l2tlb_bank.toml`` on the
result printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 75 s
   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +5.2 ps and hold +9.0 ps (r09's bank: +6.1 and +4.8 ps), cell
area 2,688.2 um2 (2,676.4 before the ECO), 15.7 mW at TT, and the same two
surviving reset mutants as r09. Flat timing of the bank alone (``make flat
FLAT_DESIGN=l2tlb_bank``): ``func`` +5.2 / +28.2 ps at SS and +43.1 / +9.0
ps at FF, ``shift`` +3,825.2 / +28.2 ps and +3,863.1 / +9.0 ps (setup /
hold).

Clock skew inside the bank
--------------------------

``make clock-report FLAT_DESIGN=l2tlb_bank`` measures the bank alone
against the specification's budgets inside a bank (250 ps insertion,
50 ps skew). It is not part of ``make signoff``, and it had not been run
on a signed-off bank before: the README and the specification quoted
run r04's 48.6 ps, whose record does not name how it was measured.
On the bank that r09 and r10 signed off, and on this run's:

.. list-table::
   :header-rows: 1

   * - Bank alone, ``func``
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
   * - r09 (signed off in r09 and r10)
     - 250.1 ps (FAIL by 0.1 ps)
     - 57.7 ps (FAIL)
     - 152.7 ps
     - 35.0 ps
   * - r11
     - 245.0 ps
     - 59.9 ps (FAIL)
     - 146.9 ps
     - 38.8 ps

So the bank's skew budget of 50 ps is not met at SS and was not met in
release 1.0 either. The specification's limit is on the flat skew (100
ps), which both runs meet; the 50 ps is the bank's share of it. In r11 the
spread runs from 185.2 ps at one clone of the probe clock gate
(``u_probe_gate_u_icg_clone2``, 16 registers below 200 ps) to 245.0 ps at
the free registers of the output stage (``result_*`` on
``clkbuf_leaf_12_clk_regs``, 31 registers above 240 ps). The tree builder
hangs the free registers' tree behind three delay buffers that it adds to
balance the clock gates' tree (``delaybuf_0_`` to ``delaybuf_2_``), and
their median lands 17 ps after the gated registers' (232.4 against 215.2
ps).

Trial r11c (branch ``leaf-window-trial``, the bank's tree stage alone at 2
threads, placement parasitics) gives the tree stage a leaf window: every
driver of registers whose registers' mean lies more than ``leaf_window``
from the median gets delay buffers ahead of it, if early, or is fed from
the tree net nearby whose arrival comes nearest the median, if late. At
25 ps it moved five late drivers and took the registers' spread from 55.6
to 49.6 ps at placement; at 15 ps it moved 24 drivers, then 25 in a second
pass, and oscillated (49.7 ps), since the wire to a new feed is only
estimated. The routed spread (185 to 245 ps) also differs from the
placement estimate (200 to 256 ps), so the window would have to work on
extracted wires in the ECO stage to gain more. Not built further.

The top
-------

.. image:: r11_l2tlb_route.png
   :width: 600

The top was built from synthesis on the new bank views in 2 h 16 min
(``make macro-libs top-final``, 12 threads), then signed off with the
project's own checks. The placement stage held 366 output buffers at
their pins and the 129 walker packet buffers in the east strip. Flow
figures (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +6.9
     - not timed
     -
   * - tree
     - +12.7
     - +8.3
     - two delay buffers ahead of the top's tree (top registers 446.7 ps
       against the banks' 439.1 ps, estimated)
   * - global route
     - +8.9
     - +1.9
     - 0 overflow, 954,389 um
   * - first ECO round, extracted / after repair
     - -3.9 / +9.1
     - -8.8 / +6.0
     - 96 cells, 181 nets rerouted
   * - second ECO round, extracted / after repair
     - +8.1 / +21.3
     - -0.2 / +10.0
     - 143 cells, 308 nets rerouted, 0 router violations
   * - final stage
     - +14.2
     - +8.5
     -

The tree stage put the lane 1 2 MiB SRAM's clock 51.4 ps after the
flops' mean (498.1 against 446.7 ps, placement estimate): its buffer took
a net 103 um away, whose wire the stage's estimate of 0.4 ps a um
undershot. The ECO's SRAM rule only delayed early SRAMs, so it now also
feeds a late SRAM (more than 30 ps after the registers' median) from the
register tree's net within 80 um that brings it nearest the median
(commit 770c3c5, made while the top was routing, before its ECO stage
began; tried first on r09's routed top with a 10 ps window, where it moved
lane 2 from 448.8 ps to an estimated 433.1 ps). On the routed top the
lane 1 SRAM read 478.1 ps in the first round and 478.5 ps in the second,
against medians of 460.6 and 460.8 ps, inside the window, so the rule did
not act. The bank's ECO stage runs the same script: rerun with it, the
bank's ``7_eco.odb`` came out byte for byte as before, so its final
database and views stood.

Verdicts
--------

The steps of ``make signoff`` ran as separate commands at commit 770c3c5 in two
streams side by side, to save an hour: the bank's rebuild check, the
bank's sign-off and the project's checks in one, the top's sign-off and
the bench on the final netlists in the other, then ``make handoff`` and
``make check-handoff`` (run r10 ran those after the target). Their lines,
as the target writes them:

.. code-block:: text

   commit 770c3c5, 12 threads
   FAIL build_top (0 s, ended 17:44:08): see the log
   PASS build_bank (1611 s, ended 18:10:59): see the log
   PASS signoff_l2tlb_bank (671 s, ended 18:22:10): SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS floorplan (10 s, ended 18:22:20): PASS scan_balance           1482 to 1483 flops, within 10%
   PASS reset (3 s, ended 18:22:23): RESET PASS
   PASS scan (184 s, ended 18:25:27): SCAN PASS
   PASS flat (346 s, ended 18:31:13): PASS flat shift FF: setup 6068.7 ps, hold 8.5 ps
   PASS clocks (106 s, ended 18:32:59): PASS SRAM hold 9.2 ps at u_bank1/g_way[5].u_sram.u_ram, at least 0
   FAIL signoff_l2tlb (3055 s, ended 18:35:03): SIGNOFF FAIL l2tlb (not signed off): 27 passed; failed: clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults
   PASS handoff (234 s, ended 18:36:53): see the log
   PASS netlist_bench (636 s, ended 18:45:39): PASS netlist_bench
   PASS check_handoff (734 s, ended 18:49:07): PASS check-handoff

Two of the lines come from running the streams side by side, not from the
design. ``build_top`` failed because its make and the bank's computed the
bank's stage checksums in the same folder at once (``mv: cannot stat
'build/l2tlb_bank/3_scan.hash.new'``); the top had been built and nothing
was rebuilt, and the bank's scan stage, which the other make ran again,
gave the same database (the next checksum, ``4_pdn.hash``, stayed). The
top's ``levels`` and ``record`` failures followed from starting the top's
sign-off before the bank's own run: sign-off then had no bank run to take
the bank's GDS and power from, and counted the banks at their Liberty
power (20.6 mW against the recorded 83.2 mW). After the bank's run,
``signoff run signoff/l2tlb.toml --only levels,power,record`` (own
folder) printed PASS on all three, with 83.5 mW. ``make signoff`` runs
the two levels in order and has neither fault.

The top's real failure is the clock slew at TT:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 2011 s
           fail slew/func/TT: 85.111 ps (at most 60), u_array1g.valid_q[6]$_SDFF_PN0_/CLK; 13 of 12345 pins over
           fail slew/shift/TT: 85.111 ps (at most 60), u_array1g.valid_q[6]$_SDFF_PN0_/CLK; 13 of 12345 pins over

Every other check of the top passed, slack among them: setup +14.2 ps,
hold +8.5 ps, DRC, LVS, IR and the mutants. The register is one of 20 on
the tree builder's leaf ``clkbuf_leaf_29_clock_top_clk_regs`` (a BUFx8),
which spread them over 116 um, from the 1 GiB array's valid flops at
y = 246 um to lane 1's 2 MiB stage flops at y = 348 um; the tree stage's
database has the same leaf, so the builder made it, and the ECO repairs no
clock net. A second register leaf, ``clkbuf_leaf_18``, spreads 125 um. r09's tree
had no leaf of the register tree among its twelve widest clock nets.

Trial r11d (branch ``leaf-split-trial``, the top's tree stage on this
run's placement at 3 threads) splits every register leaf whose registers
spread over 50 um, the builder's own clustering diameter, into clusters
of its own, each on a clone of the leaf fed from the leaf's input. It
split 16 leaves. At the tree stage (placement parasitics, SS) the worst
register clock slew fell from 102.8 to 89.9 ps and the pins over 60 ps
from 57 to 21; the top's register arrivals ran 448.3 to 508.1 ps (first
to 99th percentile) against 444.1 to 531.8 ps. Not built further.

Flat timing and clocks
----------------------

Flat timing of the top with its four banks, no negative slack (setup /
hold, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - FF
   * - ``func``
     - +14.2 / +23.9
     - +175.3 / +8.5
   * - ``shift``
     - +5,373.4 / +23.9
     - +6,068.7 / +8.5

The flat clock report: insertion 495.6 ps at SS and 311.4 ps at FF, skew
92.9 ps at SS (against 88.0 ps in r09) and 63.3 ps at FF, bank clock pins
at most 270.6 ps within 7.3 ps, SRAM hold at least 9.2 ps. The SS spread
runs from a lane 2 2 MiB set register behind its clock gate to a port
store register (``g_port[1].u_port.g_store[7].entry_q[39]``). The bench on
the final netlists gave 2.620 and 4.000 lookups a cycle and 5 cycles of
hit latency.

Hand-off check
--------------

``make handoff`` wrote its 19 files from this run's databases (manifest
at 770c3c5), and ``make check-handoff`` (6 threads) passed every line,
where r10's failed on 46 arcs:

.. code-block:: text

   PASS l2tlb SS clock_to_output: 696 arcs, 0 beyond 10 ps; view - flat from -1.5 ps (clock_to_output core3_rsp_data[40] rise at 2.88 fF) to -0.2 ps (clock_to_output scan_out[8] fall at 2.88 fF)
   PASS l2tlb FF clock_to_output: 696 arcs, 0 beyond 10 ps; view - flat from -1.2 ps (clock_to_output core3_rsp_data[40] rise at 2.88 fF) to -0.2 ps (clock_to_output scan_out[8] fall at 2.88 fF)
   PASS l2tlb_bank SS clock_to_output: 106 arcs, 0 beyond 10 ps; view - flat from -0.3 ps (clock_to_output result_ppn[24] rise at 2.88 fF) to -0.2 ps (clock_to_output result_ppn[15] fall at 2.88 fF)
   PASS l2tlb_bank SS through: 258 arcs, 0 beyond 10 ps; view - flat from -0.4 ps (through feed_out[60] fall at 2.88 fF) to -0.2 ps (through feed_out[39] fall at 2.88 fF)
   PASS check-handoff

Setup and hold at the inputs of both levels agree to 0.0 ps at SS and FF,
and the six Liberty views read back against the two LEF abstracts (847
top pins, 440 bank pins). ``walker_pkt_ready``, 16.1 ps early in r10, is
now within 1.5 ps like every other output: its buffer stands at its pin.
The bank's clock-to-output arcs, up to 14.6 ps late in r10, are within
0.3 ps: its views no longer carry the SDC's output load. These views
belong to a top that is not signed off, so they are not a release.

Reproducibility of the tree stage
---------------------------------

The bank's tree stage, run again at 12 threads from the same placement
database and script in another checkout and build folder, wrote a
different database: ``optimize_mirroring`` mirrored 4,771 cells there
against 4,772 in this run, and the rest of the log matched. Run twice in
that folder it gave 4,771 both times; run in a copy of this run's folder
(branch ``next-build-2``, below) it gave this run's database byte for
byte. The cause is not known. r10 had rebuilt r09 byte for byte in a
third folder, so the stage is not always affected, but a build in a new
folder may differ from this one from the tree stage on.

What this run leaves
--------------------

- Branch ``next-build`` (770c3c5) is not signed off, so ``main`` keeps
  release 1.0.1. Branch ``next-build-2`` (1aeaf10) adds the leaf split of
  trial r11d to the tree stage with an 80 um limit, which splits four of
  the top's leaves (the two above among them) and none of the bank's; its
  ``make signoff`` in a copy of this run's folder stopped in the top's
  routing stage (runs/r12).
- The bank's skew share (50 ps) is unmet at SS on every bank built so
  far (57.7 ps in r09, 59.9 ps here); trial r11c's leaf window gained
  6 ps at placement and oscillated when tightened.
- The flat skew at SS rose to 92.9 ps, within the specification's 100 ps
  and above the 80 ps aimed at.
