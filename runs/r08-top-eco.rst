r08: ECO stage on the routed top, and the top's first full sign-off
=================================================================

Input: the routed top of run r07 (``build/l2tlb/7_route.odb``, commit
9d6a8ea's netlist), and the bank of run r04. The new stage ``make
top-eco`` (``flow/eco_extract.tcl``, ``flow/eco.tcl``,
``flow/eco_route.tcl``) runs two rounds of three OpenROAD sessions each:
extraction of the routed wires; edits and repairs timed with those
parasitics at SS and FF, legalisation of the changed cells only (the rest
locked), incremental global route; and detailed routing. The edit
sessions ran at 8 threads, the routing sessions at 12. Timing through the
SRAMs rests on their typical-only views, so every timing figure here is an
estimate.

What r07 and its first sign-off left
------------------------------------

``signoff run signoff/l2tlb.toml --only`` (every check but drc and the
bench group) on r07, besides the two timing misses of r07:

.. code-block:: text

   FAIL  structure    constant_output: 18 constant outputs not listed under [[allow]]
   FAIL  equiv        macros: 16 of 2100 macro inputs differ from the synthesised netlist: u_bank3/scan_in[0], ...
   FAIL  rtl          registers: 29 of 12380 registers' next states differ from the RTL: u_missq.g_fifo[1].u_fifo.seen_q[0], ...
   FAIL  electrical   slew/func/SS: 49 pins over; worst output612/A 0.4878 ns (at most 0.32)
                      capacitance/func/SS: 1 pins over; worst _65151_/Y 24.05 fF (at most 23.04)
                      port_buffers: 129 ports meet logic with no buffer or pad between: walker_pkt_data[0], ...
   FAIL  clocks       port_skew/func/SS/clk: 0.056039 ns (at most 0.05), u_reset_sync.first$_DFF_P_/CLK at 0.4558, mean 0.3997
                      slew/func/TT: 215.52 ps (at most 60), u_reset_sync.first$_DFF_P_/CLK
   FAIL  levels       l2tlb_bank: build/signoff/l2tlb_bank/report.json says PASS, but changed since: rtl/l2tlb_walker.v
   PASS  size, crossings, grid, gatesim, parasitics, corners, placement, lvs, power, macros,
         exceptions, constrained, sdc, ir, routing

Diagnosis, one cause each:

- The constant outputs are the reserved fields (response bits 63:60,
  walker request bits 79:78), now listed under ``[[allow]]``.
- The placement stage stitched each of the 16 bank chains after the top
  flops of its chain, so a bank's ``scan_in`` pins took a top flop's
  output where the RTL has the port. The ECO now puts each bank chain
  first: port, bank chain, top flops, ``scan_out`` (three pin moves a
  chain, ``scan chain 0: u_bank0 scan_in[0] first, then ... and on``).
- The reset synchronizer's first stage sat at x = 3.6 um beside the
  ``rst_n`` pin, 136 um from its second stage and on a 165 um clock wire
  from its leaf buffer: 72 ps of wire, 215 ps of clock slew at TT, the
  latest clock pin of the die (486.4 ps) and the port-skew miss. The ECO
  moves it next to the second stage.
- The lane 1 SRAM's clock buffer was fed by the tree stage from a net of
  bank 2's H branch, 300 um away, and its clock came 368.6 ps at SS against
  a median of 429.5 ps for the top's registers: the earliest sink, and the
  other end of the 117.7 ps skew. The ECO adds delay buffers ahead of an
  SRAM's own clock buffer where the SRAM's clock is over 30 ps before the
  registers' median (three for lane 1). The tree stage's choice of a net on
  a bank's branch is a fault of ``flow/cts.tcl``, still there.
- The bank's sign-off record predated the walker skid commit, since the
  bank's design file lists the whole RTL folder; the bank's sign-off was
  run again (SIGNOFF PASS, 28 checks, same figures as r04).
- The rtl registers and the port buffers are listed below as open.

Round 1 and why there is a round 2
----------------------------------

The first attempt held extraction, edits and routing in one session. With
hold margin 15 ps, hold repair added 1,786 buffers; detailed routing then
started from 14,346 violations at 10% of its first pass and was killed
for memory at 35 GB. Two causes: extraction drops the router's patches
from the database in memory, so the edited database had lost them; and
the session carried the extraction and two corners of parasitics into
the router. Extraction now has a session of its own, and routing too. A
second attempt routed only the 197 changed nets and stopped after five
minutes with ``[ERROR DRT-1231] Pin u_missq.g_fifo[1].u_fifo.g_slot[5].data_q[4]$_DFF_P_/SE
does not have access point`` on an untouched flop. The routing session
now clears every signal net's wires and routes along the guides: 32
minutes, 0 violations, 32.7 GB peak.

Round 1 (margins 8 ps setup, 6 ps hold): ``repair_design -slew_margin 10
-cap_margin 10`` added 55 buffers in 32 nets, setup repair made 2 Vt swaps,
hold repair added 22 buffers (the lane 3 SRAM's ``we_in`` among them); 86
cells new, resized or moved, 197 nets changed. Before routing the
session's own timing read +9.1 ps setup and +6.2 ps hold. After the
final stage:

.. code-block:: text

   worst slack max -22.0
   worst slack min 4.6
   -22.0  u_missq.leader[32]$_DFFE_PP_/QN to scan_out[12] (output, func, SS)
    -1.1  u_walker.packet[32]$_DFFE_PP_/QN to u_array1g.g_lane[1].hit_3$_SDFF_PN0_/D

The chain 12 end was rewired by the restitch, and its parasitics in the
session still described the old wires, so repair did not see it; the
second miss is the rerouting, which moved setup by up to 10 ps and made
the whole tree about 24 ps slower (register median 429.5 to 453.2 ps at
SS). Sign-off on round 1 (``--only electrical,clocks,slack``): clocks
PASS 10 of 10; electrical failed on 8 scan inputs behind the moved chain
ends (worst 0.79 ns of slew at ``g_lane[3].u_array2m.attr_1[2]/SI``) and
on port_buffers; ``make clock-report``: skew 89.3 ps at SS and 74.9 ps at
FF (limit 100), insertion 498.8 ps, bank clock pins at most 284.8 ps at SS
(plan budget 280 ps), SRAM hold at least 5.8 ps at FF.

Round 2 starts from round 1's routed database with its own extraction,
so every changed wire is timed as routed, and keeps 15 ps of setup and
8 ps of hold margin for the rerouting.

Round 2
-------

Margins 15 ps setup, 8 ps hold. The session read -22.0 ps setup and
+4.6 ps hold from round 1's extraction; the restitch, the synchronizer
and the SRAM clocks needed nothing more (``scan chain 0 already starts
with u_bank0``; lane 1's SRAM clock at 492.3 ps, now the latest SRAM).
``repair_design`` added 25 buffers in 13 nets (the moved chain ends),
setup repair made 29 Vt swaps, one pin swap and one clone, hold repair
added 22 buffers: 77 cells new, resized or moved, 180 nets changed;
+15.2 ps setup and +8.0 ps hold before routing. Its first routing session
was killed for memory when a ``make`` target of an own check, whose
prerequisites reached the final database, started round 1 again beside
it; the targets now read the final files without prerequisites, and the
routing session was run again alone: 0 violations.

After the final stage (``make top-final``): setup +4.4 ps (input
``walker_req_ready`` to the walker skid register), hold +4.8 ps, the
top alone with the banks' views.

Sign-off
--------

The bank's sign-off on this RTL: SIGNOFF PASS, 28 checks. The top's,
``signoff run signoff/l2tlb.toml --record`` at 12 cores, 44 minutes:

.. code-block:: text

   PASS  lock, size, design, structure (18 listed constant outputs), bench 15 of 15, equiv 6 of 6,
         crossings, coverage, gatesim 24 of 24, placement, mutants, grid, lvs 7 of 7, macros,
         parasitics, corners, power, rtl 6 of 6, exceptions, constrained, clocks 10 of 10, sdc,
         ir, drc 3 of 3, routing 6 of 6, levels, goals 3 of 3
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 129 ports meet logic with no buffer or pad between: walker_pkt_data[0], ...
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row l2tlb:slack: remove the row
   figures: power_mw=83.344 setup_slack_ns=0.004201 hold_slack_ns=0.004732 timed_endpoints=54802
   SIGNOFF FAIL l2tlb (not signed off): 27 passed; failed: slack, electrical

Every timing item passed; the slack failure is the pending row of r07's
misses, which the ECO removed, and the row is gone. The port_buffers item
is a ``tool:`` row in ``signoff/pending``: the 129 walker packet ports go
straight to bank 1's feedthrough pins, each of which meets one input
buffer inside the bank; ``make check-port-buffers`` shows that (129 of
129) and its self-test fails on a bank copy with an inverter in one
buffer's place. The rtl check, which failed on r07's netlist with 29
registers' next states not proved (the miss-queue FIFO seen bits, head
register bits 10:9, the walker's ``fill_valid_q`` and ``freeze_q``), passed
on this one, 6 of 6; why the same synthesised netlist proved here and
not there was not studied.

The whole run again with the pending rows brought up to date
(``signoff run signoff/l2tlb.toml``, 12 cores, 47 minutes):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN l2tlb (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Figures of the top from sign-off: setup +4.2 ps and hold +4.7 ps (all
modes and corners, bank views), clock latency 400.8 ps at SS, skew 83.8 ps, clock slew 56.7 ps, static IR drop 1.42% on VDD and 1.43% on VSS
(9.98 mV, limit 2%) from the 96 bump sites of each rail, power 83.3 mW at
TT on the workload run (69.3 mW of it in the four banks and four SRAMs,
each SRAM at 1.5 mW: an estimate), utilization 80.8% with the macros,
coverage 99.6% of lines and 99.0% of branches, mutants 30 of 30 and 20 of
20, DRC 258 rules with no marker, LVS (metal traced to the pins; the kit
has no device deck) clean, 0 opens and 0 shorts in 60,733 nets.

Flat timing and the clock report
--------------------------------

``make flat clock-report`` (4 threads, one sta session a mode and corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - setup WNS, func, SS
     - -4.9 ps, 1 endpoint
     - -3.1 ps, 1 endpoint
   * - hold WNS, func, SS and FF
     - +21.0 ps and -13.3 ps
     - +23.5 ps and +5.0 ps
   * - setup WNS, func, FF
     - +173.8 ps
     - +170.0 ps
   * - setup WNS, shift, SS and FF
     - +5,454.7 ps and +6,129.3 ps
     - +5,448.9 ps and +6,125.0 ps
   * - hold WNS, shift, SS and FF
     - +23.7 ps and -13.3 ps
     - +23.5 ps and +5.0 ps
   * - insertion, SS and FF (at most 600 ps)
     - 486.4 ps and 341.3 ps
     - 475.8 ps and 317.6 ps
   * - skew, SS and FF (at most 100 ps)
     - 117.7 ps and 99.5 ps
     - 89.5 ps and 75.1 ps
   * - bank clock pins, SS (at most 280 ps, within 20 ps)
     - 262.5 ps, within 15.0 ps
     - 261.6 ps, within 13.9 ps
   * - SRAM hold, FF
     - -13.3 ps
     - +6.2 ps at the lane 3 2 MiB SRAM

The flat setup miss:

.. code-block:: text

   Startpoint: scan_in[13] (input port clocked by clk)
   Endpoint: u_bank3/u_state.g_set[233].u_row.q[2]$_DFF_P_
      126.6 1003.0 ^ place10360/Y (BUFx3_ASAP7_75t_R)
      215.9 1218.9 ^ u_bank3/hold5386/Y (BUFx2_ASAP7_75t_R)
                              -3.1   slack (VIOLATED)

The restitch gave ``scan_in[13]`` a long wire to bank 3, whose last
top buffer drives 33.9 fF and the bank's wire to its first hold buffer.
The bank's timing view gives its ``scan_in`` pin a capacitance only, so
the top's sign-off, which times the banks by their views, reads the path
as met; the flat session, with the bank's own parasitics, does not. It is
a scan input, used only in ``shift`` mode, where the path has +5,448.9 ps,
but ``func`` times the SDFH's scan input too. Open: a third ECO round or
a buffer at the bank pin, and the stitch order moved into the placement
stage's stitching, which would make the restitch unneeded.

Bus slacks are in the bus plan (routed top, r08). ``make check-scan``:
all 20 top chains and all 4 bank chains shift their patterns through the
final netlists (``SCAN PASS``).

.. image:: l2tlb_route.png
