r17: the top's clock gates balanced in its ECO
==============================================

Input: commit 0dc3ea6 (branch ``eco-gates``, merged into ``main``), 12
threads, in a copy of run r16's build folder. A later commit mended a
comment in ``flow/eco.tcl`` and nothing else, so a build from ``main``
runs both ECO stages again. Only ``flow/eco.tcl``
differs from r16's inputs. It is an input of both levels' ECO stages, so
the bank's two ECO rounds ran again (``make bank-final bank-views
THREADS=12``) and wrote a ``7_eco.odb`` byte for byte r16's; its final
stage and views stayed r16's by content. The top started from r16's
routed database (``make macro-libs top-final THREADS=12``). The steps of
``make signoff`` after the build then ran by hand in parallel chains,
each with the command and result line of ``scripts/signoff.mk``, to save
an hour: both sign-off runs in one chain; the floorplan, reset, scan,
flat and clock checks in another, then the netlist bench beside ``make
bus-report BUS_RUN=r17``. ``make signoff`` as one target was not run on
this build.

Why r16's flat skew was 82.9 ps
-------------------------------

Read on r16's final netlists and parasitics in flat timing at SS (own
sta sessions, not kept):

- Both ends of the spread were top registers, 386.0 ps (a response
  store register of port 3) and 468.8 ps (a miss-queue entry); the
  banks' registers lay within 391.1 to 443.4 ps.
- 10,648 of the top's 12,353 clock sinks (registers and SRAMs) hang on its 1,073
  clock gates. The tree stage balances the builder's tree at the gates'
  clock pins, which arrived from 340.7 to 424.1 ps, and each gate adds
  its own delay, 24.9 to 46.1 ps (about 27 ps with under 4 registers,
  43 ps with 20). The bank's tree stage moves its gates between leaves
  to balance their registers; the top's had no such step.
- Early: about 100 gates of three registers each in the lanes' 2 MiB
  arrays, on leaves that arrived at 361 to 363 ps, and a port's store
  gate fed straight from a tree buffer without a leaf (384.2 ps at its
  output).
- Late: the miss queue's gates, 40 to 46 ps behind their clock pins, on
  leaves that arrived 418 to 424 ps, one of them loaded by a long wire
  (12 ps from the leaf to one gate).
- The four bank clock pins were 15.5 ps apart (3.1 ps in r15). The
  trunk's last stations drive them at 228.7 to 244.1 ps, although the
  stations stand symmetrically and the nets from the first station to
  the second have equal resistance (1,541 to 1,573 Ohm): their extracted
  capacitance, coupling included, is 14.4, 11.7, 9.6 and 6.4 fF for
  banks 0 to 3. The trunk's nets have no non-default rule, so the
  neighbouring wires set the spread. This was not changed.

The change
----------

The ECO stage (``flow/eco.tcl``, step 4) now balances the clock gates on
the routed database with its extracted wires, in each round:

- A gate whose earliest register is more than 30 ps before the
  registers' median gets BUFx2 delay buffers at its clock pin, one for
  each 18 ps of the deficit.
- A gate whose latest register is more than 30 ps after the median, the
  latest first, moves to the leaf within 40 um whose arrival, with
  0.5 ps/um of wire and the gate's own delay, brings its registers
  nearest the median and at least 5 ps earlier. A leaf takes at most two
  more gates.

A first version (commit 47a2ac7) gave the late gates the strongest gate
cell in place (ICGx8DC for ICGx5). Its first ECO round delayed 103 gates
with 105 buffers and strengthened 17; on that round's routed database
the flat clock report read 83.8 ps at SS (own session on the round's
netlist and extraction): the earliest top register rose to 400.1 ps, but
the latest, behind a miss-queue gate made stronger, stood at 475.3 ps,
against 464.3 ps before the round. The stronger gate's clock pin loads
its leaf 2.7 times as much, and the gates that share a leaf come later
with it. That run was stopped in its second round.

In r17 the first round delayed 103 gates with 105 buffers and moved 14
late gates (13 of the miss queue's and one port store gate) to leaves
estimated at 425.5 to 456.4 ps. On its routed database the flat clock
report read 69.2 ps at SS, from a bank 3 SRAM (390.1 ps) to a 1 GiB
array register (459.3 ps). The second round found no gate outside the
window.

The build
---------

The top's ECO rounds, from their logs:

.. list-table::
   :header-rows: 1

   * - Top step
     - Setup (ps)
     - Hold (ps)
   * - first ECO round, before and after its repairs
     - -3.2, +13.7
     - -0.3, +6.1
   * - second ECO round, before and after its repairs
     - +11.9, +22.5
     - +3.4, +10.0
   * - final stage
     - +23.0
     - +8.3

The first round changed 222 cells and rerouted 361 nets (r16: 211 and
346), the second 179 and 388 (r16: 175 and 315).

Results (r17)
-------------

The steps, with ``scripts/signoff.mk``'s result lines (chain a: the two
sign-off runs; chain b: the rest; the bus report beside the netlist
bench):

.. code-block:: text

   PASS signoff_l2tlb_bank (602 s): SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_l2tlb (3971 s): SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS floorplan (12 s): PASS scan_balance           1482 to 1483 flops, within 10%
   PASS reset (3 s): RESET PASS
   PASS scan (269 s): SCAN PASS
   PASS flat (575 s): PASS flat shift FF: setup 6056.7 ps, hold 6.5 ps
   PASS clocks (184 s): PASS SRAM hold 8.3 ps at g_lane[3].u_array2m.u_sram.u_ram, at least 0
   PASS netlist_bench (1125 s): PASS netlist_bench
   PASS bus_report (601 s): see the log

Sign-off's figures for the top (``build/signoff/l2tlb/report.json``);
the bank's equal r16's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r16
   * - Setup WNS
     - +23.0 ps (a miss-queue FIFO count into a port's clock gate enable,
       SS)
     - +16.7 ps
   * - Hold WNS
     - +8.3 ps (lane 3's 2 MiB array into its SRAM's write data, FF)
     - +5.7 ps
   * - Clock slew at TT
     - 47.8 ps, at a port's store register
     - 46.8 ps
   * - Clock skew, port skew (sign-off's figures)
     - 55.7 ps, 24.8 ps
     - 76.7 ps, 26.0 ps
   * - Worst data pin slew against its limit
     - 33.97 ps at ``u_bank3/issue_ppn[1]`` (SS), against 40 ps
     - the same
   * - Static IR drop
     - 1.43%
     - 1.43%
   * - Power at TT (estimate)
     - 84.4 mW on the workload run
     - 84.2 mW
   * - Wire length
     - 833,981 um
     - 833,603 um
   * - Cells (sign-off's count), registers
     - 49,474 (54,676 synthesized), 12,345
     - the same
   * - Coverage, mutants
     - 99.6% lines, 99.0% branches; 30 of 30, 20 of 20 in control
     - the same

Flat timing (``make flat``) and the flat clock report (``make
clock-report``):

.. code-block:: text

   PASS flat func SS: setup 23.0 ps, hold 25.0 ps
   PASS flat func FF: setup 196.8 ps, hold 7.9 ps
   PASS flat shift SS: setup 5398.8 ps, hold 25.0 ps
   PASS flat shift FF: setup 6056.7 ps, hold 6.5 ps
   PASS insertion 459.8 ps at u_missq.g_entry[6].data_q[37]$_DFF_P_/CLK, at most 600
   PASS skew 69.7 ps, u_bank3/g_way[0].u_sram.u_ram/clk to u_missq.g_entry[6].data_q[37]$_DFF_P_/CLK, at most 100
   PASS bank clock pins at most 252.0 ps, at most 280
   PASS bank clock pins within 13.8 ps, at most 20
   PASS SRAM hold 68.1 ps at u_bank1/g_way[6].u_sram.u_ram, at least 0
   PASS insertion 294.1 ps at u_missq.g_entry[6].data_q[37]$_DFF_P_/CLK, at most 600
   PASS skew 45.6 ps, u_bank3/update_index[1]$_DFF_P_/CLK to u_missq.g_entry[6].data_q[37]$_DFF_P_/CLK, at most 100
   PASS bank clock pins at most 167.0 ps, at most 280
   PASS bank clock pins within 10.3 ps, at most 20
   PASS SRAM hold 8.3 ps at g_lane[3].u_array2m.u_sram.u_ram, at least 0

The flat skew at SS is 69.7 ps (82.9 ps in r16), within the 80 ps aimed
at, and 45.6 ps at FF (56.1 ps). ``make netlist-bench`` read 2.620
lookups a cycle on the workload, 4.000 at peak and a hit latency of 5
cycles on the final netlists.

``make bus-report BUS_RUN=r17`` (no FAIL line) wrote
``tests/cases/bus_plan/buses_r17.rst``; the bus plan's tables were
written from it by ``scripts/bus_plan_update.py`` and its prose by hand.
``make bus-plan-selftest``, pointed at r17's report, fails on the plan
with r16's figures and passes on the rewritten one.

``make handoff`` wrote 19 files in ``build/handoff`` (manifest at commit
0dc3ea6, clean), and ``make check-handoff`` printed PASS: every arc of
both levels' Liberty at SS and FF within 1.3 ps of flat timing (the top's
clock-to-output arcs from -1.3 to -0.2 ps, the bank's from -0.3 to
-0.2 ps, its feedthrough from -0.5 to -0.2 ps), and each view's pins as
in its LEF.

What was not run
----------------

- ``make signoff`` as one target (its steps ran by hand, as above).
- ``signoff run --release`` on r17's build.
- ``make clock-report FLAT_DESIGN=l2tlb_bank``; the bank is r16's.

What stays open
---------------

- The bank clock pins' spread, 13.8 ps at SS, from the trunk's coupling
  (above); the trunk's nets could take a non-default rule.
- The tree stage's mirroring nondeterminism (r13).
- The two bank reset mutants (below the specified reset length).

Picture of this build: ``runs/r17_l2tlb_route.png``.
