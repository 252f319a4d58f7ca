r15: the top's clock leaves and the bank inputs' slew
====================================================

Input: branch ``next-build-4``. Trials on run r14b's top placement outside
the flow (3 threads each), then ``make signoff`` at commit 7fda4a6 with 12
threads in a folder copied from r14b's. The bank's stages ran again where
their scripts' content changed (tree stage, ECO rounds) and wrote the same
databases byte for byte; the top was built again from synthesis, since its
level settings changed.

Clock slew at TT: where the far registers' edge goes
----------------------------------------------------

r14b's top failed sign-off's clock slew at TT on ten register clock pins,
64.8 ps at worst (``u_walker.packet[51]``), against 60 ps. All ten hang on
one leaf, ``clkbuf_leaf_48_clock_top_clk_regs``: a BUFx8 with 20 registers,
all within 31 um of each other. Read in r14b's final database with
sign-off's TT parasitics:

.. list-table::
   :header-rows: 1

   * - Point
     - Slew at TT
   * - the leaf's input (from a BUFx12f)
     - 30.8 ps
   * - the leaf's output
     - 28.9 ps
   * - the far register's clock pin
     - 64.8 ps

The edge is lost in the leaf net's wire, not in the buffer. The net has
10.35 fF of wire and 3,078 ohm in its 75 resistors; the far register lies
2,173 ohm from the driver, the nearest 508 ohm. Its route, read from the
database: 32.5 um on M3, 23.3 um on M2, 2.7 um on M4, with 75 vias. The
branch net above it runs on M5 and M4 (36.1 and 18.3 um), so the level's
clock layers (M4 to M7) held the tree's upper nets but not this leaf. The
platform gives M2 and M3 2.4 and 1.9 times M5's resistance a micron. The
tree builder sizes the leaves with clock wires estimated at M5's
resistance, so a large leaf routed low comes out slower than it was
built for. Release 1.1's top (r13) read 57.6 ps at worst, with the same
leaf limits.

The fix is in the leaves' size. On r14b's placement database, the top's
tree stage was run again with the builder's leaf limits set per level,
then routed globally (the routing stage's layer adjustments) and read at
TT with the global router's parasitics. That reading is an estimate,
pessimistic against extraction (on r14b's own tree-stage database it
gives leaf 48's registers 67.7 ps, which sign-off read at 64.8 ps after
routing), and serves to compare:

.. list-table::
   :header-rows: 1

   * - Leaf limits
     - Register leaves
     - Worst clock pin at TT (global route)
     - Pins over 60 ps
     - Tree stage setup WNS
   * - 20 registers within 50 um (r14b)
     - 87
     - 69.9 ps
     - 31
     - +9.5 ps
   * - 15 within 35 um
     - 115
     - 50.6 ps
     - 0
     - +9.8 ps
   * - 12 within 30 um
     - 146
     - 117.0 ps (9 registers hung on a branch net)
     - 1
     - +11.3 ps
   * - 10 within 25 um
     - 176
     - 42.3 ps (on a clock gate's clone; leaves below it)
     - 0
     - +11.6 ps

The top now sets 10 within 25 um (``leaf_cluster_size``,
``leaf_cluster_diameter`` in the level's settings); the bank keeps 20
within 50 um, where the worst clock slew was 38.5 ps. The builder's pick
at 12 within 30 um, with registers hung on a branch net, was not studied
further.

A bank input's slew: a slow edge passed on
------------------------------------------

``u_bank1/issue_asid[7]`` read 40.08 ps at SS against the 40 ps that the
bank's view sets on inputs that meet a register. Its driver is an INVx1
2 um away with 1.04 fF of load; the inverter's own input comes from the
scan flop ``u_ingress.g_lane[1].key_q[43]`` through 12.2 fF at 158.7 ps,
within the flop's Liberty limit, and the inverter passes that edge on.
``repair_design -slew_margin 10``, run on r14b's final database with
sign-off's SS parasitics, counted four slew violations, inserted two
buffers elsewhere and left this pin at 40.08 ps: it splits loads and sizes
drivers, and neither helps a one-pin net whose driver sees a slow edge.

The ECO stage now buffers each hard block input whose slew at SS is above
``block_input_slew_fraction`` of its view's limit (0.85, 34 ps), with a
BUFx2 at the pin, ahead of the setup and hold repair. On r14b's final
database it took eight pins (34.1 to 40.1 ps); ``u_bank1/issue_asid[7]``
then read 11.6 ps with placement parasitics.

r15: the build
--------------

Commit 7fda4a6, 12 threads, ``make signoff`` in a folder copied from
r14b's. The bank's tree stage and ECO rounds ran again (their scripts had
changed) and wrote databases equal to r14b's byte for byte (``md5sum`` of
``6_cts.odb``, ``7_eco_1_placed.odb``, ``8_final.odb`` and the SS
view), so the bank is r14b's. The top ran from synthesis; its
synthesis, floorplan, scan and power grid stages wrote r14b's files
again, while its placement database is not r14b's byte for byte (why
was not studied; the tree stage then printed the trial's figures to
the tenth of a ps).

The tree stage built 176 register leaves (87 in r14b) and read the top's
registers at 423.0 ps and the banks' at about 432.4 ps at SS, with one
delay buffer, as in the trial above; it split one leaf (156.7 um).

.. list-table::
   :header-rows: 1

   * - Top step
     - Setup (ps)
     - Hold (ps)
   * - tree stage
     - +11.6
     - +7.9
   * - global route (no overflow)
     - -0.1
     - +4.0
   * - first ECO round, before and after its repairs
     - -7.8, +10.5
     - -0.0, +6.0
   * - second ECO round, before and after its repairs
     - +2.4, +20.3
     - +5.4, +10.0
   * - final stage
     - +15.9
     - +7.8

The first ECO round buffered 14 bank inputs (34.0 to 39.4 ps at SS on
its extraction, ``u_bank1/issue_asid[7]`` among them at 39.4 ps), the
second round 4 more (34.2 to 35.8 ps).

Results (r15)
-------------

The lines that ``make signoff`` printed:

.. code-block:: text

   commit 7fda4a6, 12 threads
   PASS build_bank (1080 s): see the log
   PASS build_top (7432 s): see the log
   PASS signoff_l2tlb_bank (462 s): SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff_l2tlb (2616 s): SIGNOFF FAIL l2tlb (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults
   PASS floorplan (7 s): PASS scan_balance           1482 to 1483 flops, within 10%
   PASS reset (2 s): RESET PASS
   PASS scan (145 s): SCAN PASS
   PASS flat (337 s): PASS flat shift FF: setup 6200.4 ps, hold 9.0 ps
   PASS clocks (110 s): PASS SRAM hold 9.6 ps at u_bank3/g_way[4].u_sram.u_ram, at least 0
   PASS netlist_bench (661 s): PASS netlist_bench
   wall time 12852 s

The top's sign-off failed on one item, whose check did not run to its end:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 2486 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 166 STEP 2428 ;; see .../signoff/l2tlb/routing/tile17-1.log

Exit -9 is a kill: the kernel's log holds ``Out of memory: Killed process
12719 (openroad.bin)`` with 11.2 GB resident. A second sign-off of the
same top (``--release``, its own ``--out``, ``-j 6``) and the bank's
``--release`` run were running beside it, started to save time. The
``--release`` run of the top passed the routing check (6 of 6).
``make signoff`` was run again with no other sign-off beside it (``make
check-handoff``, ``make bus-report`` and a CI run shared the machine for
part of it); every stage was up to date, and its figures equal the first
run's:

.. code-block:: text

   commit 7fda4a6, 12 threads
   PASS build_bank (1 s): see the log
   PASS build_top (1 s): see the log
   PASS signoff_l2tlb_bank (516 s): SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_l2tlb (2445 s): SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS floorplan (8 s): PASS scan_balance           1482 to 1483 flops, within 10%
   PASS reset (2 s): RESET PASS
   PASS scan (160 s): SCAN PASS
   PASS flat (325 s): PASS flat shift FF: setup 6200.4 ps, hold 9.0 ps
   PASS clocks (110 s): PASS SRAM hold 9.6 ps at u_bank3/g_way[4].u_sram.u_ram, at least 0
   PASS netlist_bench (20 s): PASS netlist_bench
   wall time 3588 s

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
     - +15.9 ps (``u_bank3/result_hit`` into a port's store, SS)
   * - Hold WNS
     - +9.4 ps
     - +7.7 ps (``core3_req_data[33]`` into its skid register, FF)
   * - Clock slew at TT
     - 38.5 ps
     - 45.4 ps (64.8 ps in r14b, 57.6 ps in r13), at a port's store
       register behind a clock gate's clone
   * - Worst data pin slew against its limit
     -
     - 33.98 ps at ``u_bank2/issue_tag[24]`` (SS), against 40 ps
   * - Clock skew, port skew (sign-off's figures)
     - 26.3 ps, 12.6 ps
     - 56.3 ps, 25.3 ps (73.1 ps, 40.8 ps in r14b)
   * - Static IR drop
     - 0.39%
     - 1.43%
   * - Power at TT (estimate)
     - 15.8 mW
     - 84.2 mW on the workload run
   * - Wire length
     - 205,217 um
     - 821,710 um
   * - Cells (sign-off's count, buffers and ties aside)
     - 9,919
     - 49,651
   * - Die area
     - 28,553 um2 (goal 28,600)
     - 165,987 um2 (goal 166,000)
   * - Mutants caught
     - 30 of 30, 18 of 20 in control
     - 30 of 30, 20 of 20 in control

``signoff run --release`` on the same build, each level with its own
``--out`` (the top's beside the first ``make signoff``):

.. code-block:: text

   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing (``make flat``) and the flat clock report (``make
clock-report``), the same lines in both runs of ``make signoff``:

.. code-block:: text

   PASS flat func SS: setup 13.0 ps, hold 27.7 ps
   PASS flat func FF: setup 180.4 ps, hold 9.0 ps
   PASS flat shift SS: setup 5554.9 ps, hold 25.3 ps
   PASS flat shift FF: setup 6200.4 ps, hold 9.0 ps
   PASS insertion 455.3 ps at u_missq.g_entry[2].data_q[47]$_DFF_P_/CLK, at most 600
   PASS skew 61.0 ps, g_lane[3].u_array2m.g_set[27].lru_q$_SDFFE_PN0P_/CLK to u_missq.g_entry[2].data_q[47]$_DFF_P_/CLK, at most 100
   PASS bank clock pins at most 253.1 ps, at most 280
   PASS bank clock pins within 3.1 ps, at most 20
   PASS SRAM hold 68.1 ps at u_bank2/g_way[6].u_sram.u_ram, at least 0
   PASS insertion 286.5 ps at u_walker.packet[20]$_DFFE_PP_/CLK, at most 600
   PASS skew 39.7 ps, g_lane[3].u_array2m.g_set[27].lru_q$_SDFFE_PN0P_/CLK to u_walker.packet[20]$_DFFE_PP_/CLK, at most 100
   PASS bank clock pins at most 170.2 ps, at most 280
   PASS bank clock pins within 3.6 ps, at most 20
   PASS SRAM hold 9.6 ps at u_bank3/g_way[4].u_sram.u_ram, at least 0

The flat skew at SS fell from 80.3 to 61.0 ps, within the 80 ps aimed at,
and at FF from 59.1 to 39.7 ps: the smaller leaves tightened the top's own
registers, which had set both ends in r14b. Flat setup at SS is +13.0 ps
(+6.5 in r14b) and hold at FF +9.0 ps (+7.5).

``make handoff`` wrote 19 files in ``build/handoff`` (manifest at commit
7fda4a6), and ``make check-handoff`` printed PASS: every arc of both
levels' Liberty at SS and FF within 1.7 ps of flat timing (the top's
clock-to-output arcs from -1.7 to -0.2 ps, the bank's from -0.5 to
-0.2 ps), and each view's pins as in its LEF.

``make bus-report BUS_RUN=r15`` ran on this build (no FAIL line); its
report is ``tests/cases/bus_plan/buses_r15.rst``, the bus plan's tables
were written from it by ``scripts/bus_plan_update.py`` and its prose by
hand, and the integration notes' clock, drop and power figures are r15's.
``make bus-plan-selftest``, pointed at r15's report, failed on the plan
as it stood with r13's figures and passes on the rewritten plan.

What stays open
---------------

- The two bank reset mutants still survive (below the specified reset
  length).
- The bank's tree stage still has its two mirroring results (r13). r15
  ran the bank's tree stage once more and got r14b's database; the top
  has not been built from an empty folder with this commit.
- The global-route reading of clock slew used to pick the leaf size is an
  estimate; r15's extracted figure (45.4 ps) is the one that counts.

Pictures of this build: ``runs/r15_l2tlb_route.png`` (the bank's is
r14b's, ``runs/r14_l2tlb_bank_route.png``).
