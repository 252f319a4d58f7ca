r10: both levels built from an empty folder, and the hand-off views
===================================================================

Input: commit 52f5bed (release 1.0), checked out anew, with ``build``
linked to an empty folder. One command, ``make signoff`` (12 threads),
built the bank and the top to GDS with the top's ECO rounds, ran
``signoff run`` on each level and then the project's own checks; ``make
handoff`` and ``make check-handoff`` followed in the same checkout.
Timing through the SRAMs rests on their typical-only views, so every
timing figure here is an estimate.

Reproduction
------------

Every stage's database of both levels came out byte for byte as in the
build folder of r09 (the bank's layout, first routed in r04, and the top
of r09), compared by SHA-256:

.. list-table::
   :header-rows: 1

   * - Level
     - Identical files
     - Differing only in dates
   * - ``l2tlb_bank``
     - ``1_synth.v``, ``2_floorplan.odb`` to ``6_cts.odb``,
       ``7_route.odb``, ``8_final.odb``, ``8_final.v``, the LEF and the
       three Liberty views
     - ``8_final.spef`` (its ``*DATE`` line), ``8_final.gds`` (108
       structure and one library header dates)
   * - ``l2tlb``
     - ``1_synth.v``, ``2_floorplan.odb`` to ``6_cts.odb``,
       ``5_1_global_place.odb``, ``7_1_groute.odb``, ``7_route.odb``,
       ``7_eco_1.odb``, ``7_eco_placed.odb``, ``7_eco.odb``,
       ``8_final.odb``, ``8_final.v``
     - ``8_final.spef``, ``8_final.gds`` (173 structure and one library
       header dates)

The GDS files were compared record by record: only BGNLIB and BGNSTR
records differ. The build took 1,019 s for the bank and 9,980 s for the
top. So the r09 figures stand for this commit, and the top's stage
checksums, which r09 had updated by hand once, agree with a build from the
sources.

Verdicts
--------

``make signoff`` exited 0 after 15,387 s (4 h 16 min) at 12 threads, with
its largest process at 35.4 GB (the top's detailed route). Its last lines:

.. code-block:: text

   commit 52f5bed, 12 threads
   PASS build_bank (1019 s): see the log
   PASS build_top (9980 s): see the log
   PASS signoff_l2tlb_bank (442 s): SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_l2tlb (2475 s): SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS floorplan (8 s): PASS scan_balance           1482 to 1483 flops, within 10%
   PASS reset (2 s): RESET PASS
   PASS scan (187 s): SCAN PASS
   PASS flat (426 s): PASS flat shift FF: setup 6078.0 ps, hold 5.0 ps
   PASS clocks (135 s): PASS SRAM hold 5.8 ps at g_lane[2].u_array2m.u_sram.u_ram, at least 0
   PASS netlist_bench (713 s): PASS netlist_bench
   wall time 15387 s

Unlike r09's, the top's ``record`` check passed (17 of 17 items), since
the figures match those recorded after r09: setup +12.5 ps, hold +5.8 ps,
8.2102e5 um of wire, 83.2 mW at TT. The flat timing and flat clock
summaries equal r09's line for line but for the seconds: ``func`` +16.1 /
+22.1 ps at SS and +181.1 / +5.0 ps at FF, ``shift`` +5,454.9 / +28.1 ps
and +6,078.0 / +5.0 ps (setup / hold), skew 88.0 ps at SS and 71.7 ps at
FF. The bench on the final netlists gave 2.620 and 4.000 lookups a cycle
and 5 cycles of hit latency.

After ``make signoff``, ``--release`` on the same build printed:

.. code-block:: text

   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` then ran in the same build folder at commit c412aca,
whose flow files equal 52f5bed's (the commits between change only the
project's checks, the hand-off script and documents; no stage reran). It
wrote 19 files in 4 minutes, and the manifest names c412aca. The GDS,
netlist, SPEF and bank views are those of the build; the top's Liberty is
written from flat timing, as described below. ``make check-handoff``
(8 threads) failed on 46 arcs:

.. code-block:: text

   PASS l2tlb SS setup: 960 arcs, 0 beyond 10 ps; view - flat from -0.0 ps (setup scan_en rise) to +0.0 ps (setup walker_pkt_data[72] rise)
   PASS l2tlb SS hold: 960 arcs, 0 beyond 10 ps; view - flat from -0.0 ps (hold core1_req_data[53] fall) to +0.0 ps (hold scan_in[5] fall)
   FAIL l2tlb SS clock_to_output: 696 arcs, 2 beyond 10 ps; view - flat from -16.1 ps (clock_to_output walker_pkt_ready fall at 11.52 fF) to -0.2 ps (clock_to_output scan_out[3] fall at 2.88 fF)
   FAIL l2tlb FF clock_to_output: 696 arcs, 2 beyond 10 ps; view - flat from -18.9 ps (clock_to_output walker_pkt_ready fall at 11.52 fF) to -0.2 ps (clock_to_output scan_out[3] fall at 2.88 fF)
   FAIL l2tlb_bank SS clock_to_output: 106 arcs, 42 beyond 10 ps; view - flat from +7.8 ps (clock_to_output result_attr[3] fall at 2.88 fF) to +14.6 ps (clock_to_output scan_out[1] rise at 2.88 fF)
   PASS l2tlb_bank SS through: 258 arcs, 0 beyond 10 ps; view - flat from +2.9 ps (through feed_out[52] fall at 2.88 fF) to +5.2 ps (through feed_out[45] rise at 2.88 fF)
   FAIL check-handoff

Every other line passes: the read-back of the six Liberty views against
the two LEF abstracts (847 top pins, 440 bank pins), setup and hold of
both levels at SS and FF, and the bank's clock-to-output at FF (+4.4 to
+6.3 ps). ``make check-handoff-selftest`` passed all ten cases, the two
new ones among them.


The hand-off check and the output tables
----------------------------------------

r09's ``make check-handoff`` put the top's clock-to-output arcs up to
99.4 ps early against flat timing (``core3_rsp_data[53]`` at SS) and
blamed ``write_timing_model`` for leaving out the output net. The fault
was the check's. The model gives each output pin a capacitance, the wire
inside the block from its driver to the pin (30.3 fF on
``core3_rsp_data[53]``), and indexes its tables by the total capacitance
of the net outside. A timer adds that pin capacitance to the port's load
before it reads the table; the check read the table at the port's load
alone. A one-instance netlist of the bank's view in ``sta`` shows the sum:
``feed_out[9]`` with 2.88 fF on the port drives 28.34 fF, its pin's
25.46 fF and the port's.

``scripts/check_handoff.py`` now reads each output's capacitance and
interpolates its table at the sum, as the timer does. On r09's views and
flat tables the top's clock-to-output arcs then agree within -16.1 to
-0.2 ps at SS and -18.9 to -0.2 ps at FF; the two arcs beyond 10 ps are
``walker_pkt_ready``, which drives 131 um of wire from a buffer in the
walker. The self-test sets the largest such capacitance among the outputs
within tolerance to 0 and gets r09's figure back (``core3_rsp_data[53]``,
-99.4 ps, FAIL).

The check also compares input-to-output arcs now (the bank's feedthrough,
``through`` in its lines) and the bank's own Liberty against flat timing
of the bank alone. The self-test scales one feedthrough arc by 1.2 and
fails it (+20.9 ps).

The top's Liberty from flat timing
----------------------------------

The rest of r09's failures were real: setup at the walker packet inputs
read up to 30.6 ps early (``walker_pkt_data[82]``, fall) and hold up to
26.7 ps late. The top's view was written from its own database with the
banks' views, whose feedthrough arcs are characterised at an ideal input
slew and have no input-slew index; the strip buffers drive ``feed_in`` at
up to 57 ps at SS, and the first buffer behind the pin is slower by that
much in flat timing. The bank's own view is right at its own conditions
(feedthrough arcs +2.9 to +5.2 ps against the bank's flat timing).

``scripts/handoff_views.tcl`` now writes the top's Liberty from flat
timing: the top's netlist and parasitics with each bank as its netlist and
parasitics, the SDC without driving cells or loads, no derates, one corner
a session (``sta``). The LEF abstract still comes from the routed
database. On r09's databases:

.. list-table::
   :header-rows: 1

   * - Top view against flat timing, SS
     - Setup at the inputs
     - Hold at the inputs
     - Clock to output
   * - from the bank views (release 1.0), check as in r09
     - -30.6 to +0.0 ps, 215 arcs beyond 10 ps
     - -0.9 to +26.7 ps, 136 beyond
     - -99.4 to -0.8 ps, 136 beyond
   * - from the bank views, pin capacitance read
     - -30.6 to +0.0 ps, 215 beyond
     - -0.9 to +26.7 ps, 136 beyond
     - -16.1 to -0.2 ps, 2 beyond
   * - from flat timing
     - -0.0 to +0.0 ps, 0 beyond
     - -0.0 to +0.0 ps, 0 beyond
     - -16.1 to -0.2 ps, 2 beyond

The bank's views and the SDC's output loads
-------------------------------------------

With the top's failures explained, the bank's comparison showed one more
fault, in ``flow/views.tcl``: its clock-to-output arcs read +7.8 to
+14.6 ps late at SS and +4.4 to +6.3 ps at FF against the bank's flat
timing, on every output. The views are written with the SDC's 4 fF on each
output, and ``write_timing_model`` keeps that load in the arrivals from
which its load tables start, so the load counts twice; the top's own
hand-off script already leaves the loads out for that reason. Late
clock-to-output is pessimistic for setup at the top and optimistic for
hold by the same few ps; flat timing, which reads the bank's netlist, is
not affected, and its hold at FF passes (+5.0 ps, inside the banks).

The fix changes the bank's views and so the top's stage inputs, which
means a rebuild of the top; it waits on branch ``next-build`` with the
port buffers below, and the hand-off of this run carries the views that
the top was built and signed off with.

Trial r10b: output buffers held at their pins
---------------------------------------------

The placer left output port buffers wherever a two-pin chain put them:
in r09, 130 of the bank's outputs (the feedthrough) and 25 of the top's
drove over 50 um of wire from their buffer to the pin, up to 158.7 um at
``core3_rsp_data[53]``, whose port sees 346 ps of slew at SS (placement
estimate, the SDC's load). The trial holds each output's port buffer at
its pin through timing-driven placement and legalizes it with the rest
afterwards (branch ``next-build``, ``flow/place.tcl``). It ran at 3
threads beside this run's build, so its figures differ from a 12-thread
build by more than the change does:

.. list-table::
   :header-rows: 1

   * - 
     - r09 (12 threads)
     - r10b (3 threads)
   * - Outputs over 50 um from their buffer, bank / top
     - 130 / 25
     - 0 / 0 (top: at most 32.1 um, south ports beside the lane SRAMs)
   * - Top output slew at placement, worst; over 100 ps
     - 346.1 ps; 26
     - 85.9 ps; 0
   * - Top global route: overflow, wire length
     - 0, 955,026 um
     - 0, 958,247 um
   * - Top setup WNS at global route
     - +2.0 ps
     - -11.6 ps
   * - Bank views against bank flat timing (with the views fix), SS and FF
     - clock to output +7.8 to +14.6 ps (SS)
     - every arc within 0.3 ps

The trial's worst path at global route, ``walker_req_ready`` into
``u_walker.request_q``, is the walker request bus, an input, which the
change does not touch. At the tree stage (placement parasitics) its delay
is 317.4 ps against r09's 309.7 ps, and the input's reference clock, a
port register's leaf, arrives 37.7 ps later in the trial's tree (built at
3 threads) than in r09's. The bank trial's routing stage read -0.6 ps;
r09's bank read -10.9 ps at the same step and +6.1 ps at sign-off.

The bank of branch ``next-build`` was then built at 12 threads from an
empty folder and signed off alone (``signoff run
signoff/l2tlb_bank.toml``, its own build folder). It failed one check of
29:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 67 s
           fail setup/func/SS: -0.00618 ns (at least 0), probe_vmid[0]$_DFF_P_/QN to result_ppn[28]$_DFF_P_/D; 1 of 9919 endpoints miss, by 0.00618 ns in all
           fail output_setup/func/SS: -0.003882 ns (at least 0), feed_in[61] to feed_out[61]; 2 of 182 endpoints miss, by 0.005218 ns in all
   SIGNOFF FAIL l2tlb_bank (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The feedthrough now ends in a buffer at the east pin and misses its
output budget by 3.9 ps; the internal path moved with the placement
(+6.1 ps on the signed-off bank). Hold is +4.5 ps, DRC, LVS, IR and the
mutants pass. The branch needs that timing closed before the top is built
on it, so it stays off ``main``; the top with the branch has not been
built past global route.

Clock skew at SS
----------------

Flat skew at SS is 88.0 ps against the 80 ps aimed at (r09; the
specification allows 100 ps). The flat clock arrivals at SS split as
follows (r09's databases, ``build/probe`` session, 29,697 register clock
pins):

- earliest, 401.0 to 404.5 ps: the clock gates of lane 3's 2 MiB sets
  (``g_lane[3].u_array2m.g_set[*].u_gate``), three registers each;
- latest, 475.0 to 489.0 ps: six leaves of the top's register tree,
  ``clkbuf_leaf_44`` to ``47`` and ``54`` to ``56`` (walker ``parked_*``
  and ingress pointers), whose inputs arrive at 430 to 435 ps, against
  336 ps at the same tree's ``clkbuf_leaf_9``.

Four of those leaves (73 registers) lie above 481 ps, the last arrival
that an 80 ps spread allows over the earliest gate. Speeding them, or
the branch above them, by about 8 ps is a clock ECO on the routed top,
which needs a rebuild and a sign-off; it is not in this run.
