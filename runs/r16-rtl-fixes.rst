r16: two RTL fixes, and both levels built from an empty folder
==============================================================

Input: commit e3956d8, 12 threads, in a build folder that started empty.
The bank was built first, by ``make bank-final bank-views THREADS=12`` at
commit 5d025db, whose bank inputs (the bank's RTL, its settings and
every flow script) are those of e3956d8; ``make signoff`` at e3956d8 then
found every bank stage up to date by content (its ``build_bank`` step took
2 s) and built the top from synthesis. The bank's build took about 41
minutes, the top's 2 hours 53 minutes (``build_top`` below); bench and mutant runs
beside the bank's build and the bus report beside the top's sign-off
were the only other work on the machine.

Two faults of the top-level RTL
-------------------------------

A key asked again while it waited on another key's walk of its 2 MiB
region was walked once for each copy. The miss queue gave a new miss whose
key equalled that of a waiting entry without a walk of its own that
entry's leader, so every copy of the key waited on the region walk; when
that walk's 4 KiB fill did not cover the key, each copy set its walk
request. ``l2tlb_missq`` now points a key match at the matching entry
itself. A copy then waits on the first copy, whose fill answers both, and
only the first copy walks when the region walk's fill misses it. The same
holds where the region walk is matched by an invalidation and sent again.

Every ready output took a transfer at the edge at which its unit's reset
took effect. ``rst_n`` passes the two synchronizer flops and the reset
distribution register, and each unit registers it once more; the port's
``ready_q`` and the walker's ``packet_ready_q`` were cleared only from that
last register, so they were still high after the third edge after
``rst_n`` was seen low, and a request and a packet were taken at the
fourth, into logic that the same edge cleared. Both registers now also
fall with the unit's own ``rst_n`` input, one cycle earlier. Release is
unchanged.

The bench got a case for each (``case_region_repeats`` in run
``directed_a``: a key asked twice from one port, from two ports in one
cycle, 7 and 30 cycles apart, four copies, and behind a region walk
matched by an invalidation by address or by ASID; ``case_ready_at_reset``
in the reset runs, which holds four hit streams and a configuration
packet valid across the edges of a reset), and every run now checks the
ready outputs from the third edge after ``rst_n`` is seen low. Sign-off's
bench (``--only lock,design,bench``, its own ``--out``) on the RTL before
and after the change:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 5d025db
     - RTL of e3956d8
   * - ``directed_a``
     - FAIL, 7 errors: 2 walks for 2 copies of a key (cases 0 to 3, 5
       and 6), 4 walks for 4 copies (case 4)
     - PASS
   * - ``reset`` seeds 1 and 2
     - FAIL, 15 and 16 errors: ``req_ready 1111 walker 1`` after the
       third edge
     - PASS
   * - the other 10 runs
     - PASS
     - PASS

The protocol models (``make model``) do not count walks, so they could
not show the first fault; their walker channel model has two miss-queue
entries, one fewer than the case needs. They were not changed.

The build
---------

The top's stages, from its log (``build/signoff_run/build_top.log``):

.. list-table::
   :header-rows: 1

   * - Top step
     - Setup (ps)
     - Hold (ps)
   * - placement (56,499 cells, 12,343 flops, SLVT 0.0%)
     - +6.0
     -
   * - tree stage
     - +12.9
     - +8.3
   * - global route (no overflow)
     - +7.7
     - +6.8
   * - first ECO round, before and after its repairs
     - -3.2, +13.7
     - -0.3, +6.1
   * - second ECO round, before and after its repairs
     - +8.8, +20.2
     - +3.6, +10.0
   * - final stage
     - +16.7
     - +5.7

The tree stage put the banks' clock pins at 267.7 to 268.8 ps and the
top's registers at 424.3 ps at SS, with one delay buffer. The first ECO
round buffered 12 bank inputs (34.1 to 35.9 ps at SS on its extraction),
the second one more (35.1 ps).

The bank's figures equal run r15's, which were run r14b's: setup
+5.6 ps, hold +9.4 ps, wire length 205,217 um, clock skew 26.3 ps and
port skew 12.6 ps (sign-off's figures). No file of r14b's build was on
this machine to compare byte for byte.

Results (r16)
-------------

The lines that ``make signoff`` printed:

.. code-block:: text

   commit e3956d8, 12 threads
   PASS build_bank (2 s): see the log
   PASS build_top (10409 s): see the log
   PASS signoff_l2tlb_bank (539 s): SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_l2tlb (2988 s): SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS floorplan (12 s): PASS scan_balance           1482 to 1483 flops, within 10%
   PASS reset (2 s): RESET PASS
   PASS scan (286 s): SCAN PASS
   PASS flat (467 s): PASS flat shift FF: setup 6059.0 ps, hold 5.7 ps
   PASS clocks (169 s): PASS SRAM hold 5.7 ps at g_lane[0].u_array2m.u_sram.u_ram, at least 0
   PASS netlist_bench (1051 s): PASS netlist_bench
   wall time 15925 s

Sign-off's figures (``build/signoff/<level>/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2tlb_bank``
     - ``l2tlb``
   * - Verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
   * - Setup WNS
     - +5.6 ps
     - +16.7 ps (``u_walker.packet[66]`` into a 1 GiB hit register, SS)
   * - Hold WNS
     - +9.4 ps
     - +5.7 ps (lane 0's 2 MiB array into its SRAM's write data, FF)
   * - Clock slew at TT
     - 38.5 ps
     - 46.8 ps (45.4 ps in r15), at a port's store register
   * - Worst data pin slew against its limit
     -
     - 33.97 ps at ``u_bank3/issue_ppn[1]`` (SS), against 40 ps
   * - Clock skew, port skew (sign-off's figures)
     - 26.3 ps, 12.6 ps
     - 76.7 ps, 26.0 ps (56.3 ps, 25.3 ps in r15)
   * - Static IR drop
     - 0.39%
     - 1.43%
   * - Power at TT (estimate)
     - 15.8 mW
     - 84.2 mW on the workload run
   * - Wire length
     - 205,217 um
     - 833,603 um
   * - Cells (sign-off's count, buffers and ties aside)
     - 9,919
     - 49,474 (54,676 synthesized)
   * - Die area
     - 28,553 um2 (goal 28,600)
     - 165,987 um2 (goal 166,000)
   * - Coverage
     - 100% lines, 92.9% branches
     - 99.6% lines, 99.0% branches
   * - Mutants caught
     - 30 of 30, 18 of 20 in control
     - 30 of 30, 20 of 20 in control

Flat timing (``make flat``) and the flat clock report (``make
clock-report``):

.. code-block:: text

   PASS flat func SS: setup 16.7 ps, hold 26.0 ps
   PASS flat func FF: setup 196.7 ps, hold 5.7 ps
   PASS flat shift SS: setup 5400.6 ps, hold 26.0 ps
   PASS flat shift FF: setup 6059.0 ps, hold 5.7 ps
   PASS insertion 468.8 ps at u_missq.g_entry[10].data_q[0]$_DFF_P_/CLK, at most 600
   PASS skew 82.9 ps, g_port[3].u_port.g_store[2].entry_q[19]$_DFF_P_/CLK to u_missq.g_entry[10].data_q[0]$_DFF_P_/CLK, at most 100
   PASS bank clock pins at most 254.8 ps, at most 280
   PASS bank clock pins within 15.5 ps, at most 20
   PASS SRAM hold 68.1 ps at u_bank2/g_way[6].u_sram.u_ram, at least 0
   PASS insertion 299.2 ps at u_missq.g_entry[10].data_q[68]$_DFF_P_/CLK, at most 600
   PASS skew 56.1 ps, g_port[3].u_port.g_store[2].entry_q[19]$_DFF_P_/CLK to u_missq.g_entry[10].data_q[68]$_DFF_P_/CLK, at most 100
   PASS bank clock pins at most 169.0 ps, at most 280
   PASS bank clock pins within 11.9 ps, at most 20
   PASS SRAM hold 5.7 ps at g_lane[0].u_array2m.u_sram.u_ram, at least 0

``make netlist-bench`` read 2.620 lookups a cycle on the workload, 4.000
at peak and a hit latency of 5 cycles on the final netlists. Every figure
passes. The flat skew at SS rose from r15's 61.0 ps to
82.9 ps, above the 80 ps aimed at and within the specification's
100 ps, with a top port register and a miss-queue entry at its two ends;
the four bank clock pins lie within 15.5 ps at SS (3.1 ps in r15), and
the tree stage had put them within 1.1 ps at placement parasitics. Why
the routed tree came out wider than r15's was not studied. Flat hold at
FF is +5.7 ps (+9.0 in r15), at the 2 MiB array SRAM of lane 0, and
sign-off reads the same path.

``make bus-report BUS_RUN=r16`` ran on this build beside the top's
sign-off (no FAIL line); its report is
``tests/cases/bus_plan/buses_r16.rst``, and the bus plan's tables were
written from it by ``scripts/bus_plan_update.py`` and its prose by hand.
``make bus-plan-selftest``, pointed at r16's report, fails on the plan as
it stood with r15's figures and passes on the rewritten one. The
integration notes take r16's port register clocks, insertion, skew, drop
and power.

After ``make signoff``, ``make handoff`` wrote 19 files in
``build/handoff`` (manifest at commit e3956d8), and ``make
check-handoff`` printed PASS: every arc of both levels' Liberty at SS and
FF within 1.3 ps of flat timing (the top's clock-to-output arcs from
-1.3 to -0.2 ps, the bank's from -0.5 to -0.2 ps), and each view's pins
as in its LEF. ``signoff run --release`` on the same build, each level
with its own ``--out``, the top's beside ``make check-handoff`` and a CI
run:

.. code-block:: text

   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run
----------------

- ``make clock-report FLAT_DESIGN=l2tlb_bank``; the bank's sign-off
  figures equal r14b's, whose bank-alone report is in
  ``runs/r14-bank-clock.rst``.

What stays open
---------------

- The flat skew aim of 80 ps (82.9 ps at SS).
- The tree stage's mirroring nondeterminism (r13). r16 is the first build
  of both levels from an empty folder since r14's bank.
- The two bank reset mutants (below the specified reset length).

Pictures of this build: ``runs/r16_l2tlb_route.png`` and
``runs/r16_l2tlb_bank_route.png``.
