Release notes
=============

After release 1.3
-----------------

``main`` after release 1.3 has release 1.3's RTL and bank, and the top
of run r17 (runs/r17-gate-balance.rst): release 1.3's top rebuilt from
its routed database by an ECO stage that now balances the top's clock
gates. It is not a release: ``signoff run --release`` was not run on
r17.

What changed since 1.3:

- The top's ECO stage delays each clock gate whose registers come more
  than 30 ps before the registers' median, and moves each one more than
  30 ps after it to an earlier leaf nearby. The flat skew at SS fell
  from 82.9 ps to 69.7 ps, within the 80 ps aimed at.
- The interface's miss bound counts every cycle in which a packet holds
  the packet channel or a walker message waits, and the models chapter
  gives each of its choices against the specification.
- The bus plan carries run r17's figures (``make bus-report``).
- The bench's ``directed_b`` ends with ``case_spaces``: one address in
  two spaces that differ in one bit, in each array, each walked once and
  then hit with its own translation. With a 2 MiB entry's space
  compared on one bit, the bench passed all 12 runs before the case, and
  ``directed_b`` fails now (tests/cases/mutants). The RTL is unchanged;
  the bench with the case ran on the RTL alone, not on the netlists.

Figures (r17): ``signoff run`` printed SIGNOFF PASS for the bank (29
checks, r16's bank) and the top (30 checks); top setup +23.0 ps and hold
+8.3 ps at sign-off; flat ``func`` +23.0 ps setup at SS and +7.9 ps hold
at FF, ``shift`` +5,398.8 and +6.5 ps; insertion 459.8 ps at SS and
294.1 ps at FF; flat skew 69.7 ps at SS and 45.6 ps at FF; bank clock
pins within 13.8 ps at SS; top clock slew 47.8 ps at TT; top static drop
1.43%, power 84.4 mW at TT (estimate); the bench on the final netlists
2.62 lookups a cycle on the workload, 4.0 at peak and a hit latency of 5
cycles. ``make check-handoff`` passes on r17's views: every arc within
1.3 ps of flat timing.

Open after 1.3:

- ``signoff run --release`` on r17's build.
- The bench with ``case_spaces`` on the synthesized and final netlists.
- The bank clock pins' spread (13.8 ps at SS), which comes from the
  coupling of the trunk's last nets.
- The tree stage's mirroring step gives one of two results on the same
  input (r13).
- The two bank reset mutants and the SRAMs' typical-only views stay as in
  1.0.

Release 1.3
-----------

Release 1.3 changes the top level's RTL in two places and has the layouts
of run r16: ``make signoff`` at commit e3956d8 with 12 threads, in a build
folder that started empty (runs/r16-rtl-fixes.rst). The bank partition's
RTL and flow are release 1.2's, and its build equals r15's in every
sign-off figure. ``make signoff`` printed SIGNOFF PASS for the bank (29
checks) and the top (30 checks), and the project's own checks passed.

What changed since 1.2:

- A miss whose key equals that of a request waiting on a walk of its
  2 MiB region now waits on that request, so the key is walked once when
  the region walk's fill does not cover it. Before, every copy of the key
  was walked.
- Every ready output is low from the third rising edge after ``rst_n``
  is seen low, so no request or packet is taken at the edge at which its
  unit's reset takes effect. Release is unchanged.
- The interface chapter states the miss bound with the waits that extend
  it and the time each packet holds the packet channel, and closes nine
  places where the behaviour was left to be guessed.
- The bus plan carries run r16's figures (``make bus-report``).

Figures (r16): top setup +16.7 ps and hold +5.7 ps at sign-off; flat
``func`` +16.7 ps setup at SS and +5.7 ps hold at FF, ``shift`` +5,400.6
and +5.7 ps; insertion 468.8 ps at SS and 299.2 ps at FF; flat skew
82.9 ps at SS (61.0 ps in r15), within the specification's 100 ps but
above the 80 ps aimed at; top static drop 1.43%, power 84.2 mW at TT
(estimate); the bench on the final netlists 2.62 lookups a cycle on the
workload, 4.0 at peak and a hit latency of 5 cycles. ``make
check-handoff`` passes on 1.3's views: every arc of both levels' Liberty
at SS and FF within 1.3 ps of flat timing. ``signoff run --release`` on
the same build (its own output folders) printed:

.. code-block:: text

   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Open in 1.3:

- The flat skew aim of 80 ps (82.9 ps at SS in r16).
- The tree stage's mirroring step gives one of two results on the same
  input (r13); r16 built both levels from an empty folder once.
- The two bank reset mutants and the SRAMs' typical-only views stay as in
  1.0.

Release 1.2
-----------

Release 1.2 has the flow of branch ``next-build-4``, merged into ``main``,
and the layouts of its build, run r15: ``make signoff`` at commit 7fda4a6
with 12 threads (runs/r15-top-clock.rst). The bank is run r14b's, which
r15's stages wrote again byte for byte; the top was built from synthesis.
The RTL is release 1.0's. The second ``make signoff`` of r15 (the first
lost the top's routing check to a kill for memory, with a second sign-off
beside it) printed SIGNOFF PASS for the bank (29 checks) and the top (30
checks), and the project's own checks passed. ``signoff run --release``
on the same build (its own output folders) printed:

.. code-block:: text

   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What changed since 1.1:

- The bank's tree stage feeds each SRAM clock through a tap buffer at its
  net's driver and hangs each clock gate on the leaf that brings its
  registers nearest their median: the bank alone reads 36.5 ps of skew at
  SS against its 50 ps share (59.9 ps in 1.1), and its clock slew at TT is
  38.5 ps (52.9 ps).
- Each of the bank's feedthroughs has a repeater midway between its pins.
- The top's tree leaves take 10 registers within 25 um (20 within 50 um
  before), since leaf nets route on M2 and M3: the top's clock slew at TT
  is 45.4 ps against 60 ps (57.6 ps in 1.1), and the flat skew is 61.0 ps
  at SS and 39.7 ps at FF (75.7 and 57.6 ps in 1.1).
- The ECO stage buffers a bank input whose slew at SS is above 85% of the
  view's limit; the worst bank input reads 33.98 ps against 40 ps.
- The bus plan and the integration notes carry run r15's figures
  (``make bus-report``).
- The ECO brings an early SRAM clock to the registers' median with delay
  buffers of a measured 25 ps, and its setup repair leaves buffers in
  place (a crash in buffer removal).

Figures (r15): top setup +15.9 ps and hold +7.7 ps at sign-off; flat
``func`` +13.0 ps setup at SS and +9.0 ps hold at FF, ``shift`` +5,554.9
and +9.0 ps; insertion 455.3 ps at SS and 286.5 ps at FF; top static drop
1.43%, power 84.2 mW at TT (estimate); the bench on the final netlists
2.62 lookups a cycle on the workload, 4.0 at peak and a hit latency of 5
cycles. ``make check-handoff`` passes on 1.2's views: every arc
of both levels' Liberty at SS and FF within 1.7 ps of flat timing.

Open in 1.2:

- The tree stage's mirroring step gives one of two results on the same
  input; release 1.2's top has not been built from an empty folder (the
  bank was, in r14).
- The two bank reset mutants and the SRAMs' typical-only views stay as in
  1.0.

Release 1.1
-----------

Release 1.1 has the flow of branch ``next-build-3``, merged into ``main``,
and the layouts of its build, run r13: ``make signoff`` at commit 11726bc
with 12 threads (runs/r13-leaf-move.rst). The bank is run r11's, which
r13 used byte for byte; the top was built from its tree stage on. The RTL
is release 1.0's. ``signoff run`` printed SIGNOFF PASS for the bank (29
checks) and for the top (30 checks), and the project's own checks passed.
``signoff run --release`` on the same build (its own output folders)
printed:

.. code-block:: text

   SIGNOFF PASS l2tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What changed since 1.0.1:

- Each walker packet output has its buffer at its pin, and the bank's
  views are written without the SDC's output loads: ``make
  check-handoff``, which failed on 1.0.1's views (``walker_pkt_ready``
  16.1 ps early, the bank's clock-to-output arcs up to 14.6 ps late at
  SS), passes on 1.1's views: every arc of both levels' Liberty at SS
  and FF within 1.5 ps of flat timing.
- The bank has the ECO stage on its routed database (setup +5.2 ps, hold
  +9.0 ps at sign-off), and its reset synchronizer's first stage stands
  beside its second.
- The tree stage splits a register leaf that spreads over 80 um and moves
  each part's driver to its registers, and the ECO feeds a lane SRAM that
  is clocked late from a nearer tree net. The top's clock slew at TT is
  57.6 ps against 60 ps (r11's build had failed it at 85.1 ps), and the
  flat skew at SS is 75.7 ps, within the 80 ps aimed at (88.0 ps in 1.0.1).
- The routing stage routes the repaired design in full when the
  incremental global route after the repair ends congested (run r12's
  stop).
- The bus plan's tables are written from ``make bus-report`` by
  ``scripts/bus_plan_update.py``.

Figures (r13): top setup +16.4 ps and hold +7.8 ps at sign-off; flat
``func`` +16.4 ps setup at SS and +7.8 ps hold at FF, ``shift`` +5,380.4
and +7.8 ps; insertion 474.4 ps at SS and 308.2 ps at FF; top static drop
1.43%, power 83.5 mW at TT (estimate); the bench on the final netlists
2.62 lookups a cycle on the workload, 4.0 at peak and a hit latency of 5
cycles.

Open in 1.1:

- The bank's skew share (59.9 ps at SS on the bank alone, against 50 ps);
  runs/r13 locates its cause in the gate clones.
- The tree stage's mirroring step gives one of two results on the same
  input, so a build from an empty folder can differ from r13; such a build
  of this release has not been run.
- The two bank reset mutants and the SRAMs' typical-only views stay as in
  1.0.

Release 1.0.1
-------------

Release 1.0.1 has the layouts of release 1.0, which run r10 rebuilt from
an empty folder at commit 52f5bed, byte for byte but for the dates in the
GDS and SPEF files (runs/r10-clean-build.rst). Its ``make signoff``
printed SIGNOFF PASS for the bank (29 checks) and SIGNOFF PASS (30 checks)
for the top, and the project's own checks passed. ``signoff run
--release`` on that build then printed SIGNOFF PASS for the bank (29
checks) and for the top (30 checks).

What changed is the hand-off and the project's checks:

- The top's Liberty views are written from flat timing, each bank as its
  netlist and parasitics. Release 1.0's views, written with the banks'
  views, read setup at the walker packet inputs up to 30.6 ps early at SS.
- ``make check-handoff`` reads an output's table at the port's load plus
  the output pin's capacitance, as a timer does; release 1.0's figure of
  99.4 ps early at ``core3_rsp_data[53]`` was the check's error, not the
  view's. The check also compares the bank's Liberty with the bank's flat
  timing, and input-to-output arcs at both levels.
- The flat clock report counts each SRAM clock pin once, and flat timing
  and the bus report read one bus table (``scripts/buses.tcl``).

Open in 1.0.1: ``walker_pkt_ready`` (16.1 ps early at SS) and the bank's
clock-to-output arcs at SS (up to 14.6 ps late) fail the hand-off check's
10 ps tolerance; the fixes, with the output port buffers held at their
pins and the reset synchronizer placed in the placement stage, are on
branch ``next-build``. Its build, run r11, passes ``make check-handoff``
and signs off the bank, but its top fails sign-off's clock slew at TT
(85.1 ps against 60 ps on 13 pins), so it is not a release.
Found after the release (run r11): the bank alone has 57.7 ps of clock
skew and 250.1 ps of insertion at SS, above its 50 ps and 250 ps shares
of the flat budget; the flat figures pass.
The flat skew at SS, the two bank reset mutants and the SRAMs'
typical-only views stay as in 1.0 below.

Release 1.0
-----------

Release 1.0 is the unified second-level TLB of one four-core cluster,
``l2tlb``, signed off at full size in ASAP7 at 1.0 GHz: the frozen RTL of
commit 9d6a8ea, the hardened bank partition ``l2tlb_bank`` (routed in run
r04) and the top level with its four banks and four 64x256 SRAMs (routed
in run r09). Its figures come from run r09, ``make signoff`` at commit
8c1d136 with 12 threads (runs/r09-closure.rst).

The release contains:

- the RTL, the testbench with its reference model, and the protocol models;
- constraints for the ``func`` and ``shift`` modes at both levels;
- the flow (``flow/``), one OpenROAD or Yosys script a stage, with its
  checkpoints, the ECO stage of the top and ``make signoff``;
- the hand-off views built by ``make handoff`` (doc/integration.rst):
  GDS of both levels, the flat netlist, SPEF of each level at SS and FF,
  the bank's and the top's LEF and Liberty at SS, TT and FF, the SDCs, and
  a manifest with each file's checksum;
- the documents in ``doc/`` and the run records in ``runs/``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - l2tlb_bank
     - l2tlb
   * - ``signoff run`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL: 29 passed, failed record alone (r08's recorded wire length against the rebuilt top), then recorded again
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (after the recording)

The project's own checks in the same ``make signoff`` pass: floorplan,
reset, scan shift through every chain, flat timing in both modes at SS and
FF, the flat clock report and the bench on the final netlists.

Open items
----------

``signoff/pending`` is empty. These stay open outside it:

- The flat clock skew at SS is 88.0 ps. It meets the specification's
  100 ps but not the 80 ps aimed at for margin.
- ``make check-handoff`` compares the top's Liberty with flat timing at the
  ports and fails its 10 ps tolerance on some ports (figures in
  runs/r09-closure.rst). The input-side failures were the views' (the
  bank views' ideal input slew); the clock-to-output failures were mostly
  the check's own (see 1.0.1).
- Two bank mutants survive, both losing the reset of a probe register.
  They show only with a reset shorter than the 8 cycles that the
  interface requires (tests/cases/mutants).
- The bank's layout dates from run r04, and the top's stage checksums were
  updated by hand once in r09 after a change of the bank views that no
  stage acts on. A build from an empty folder at this commit has not been
  run (run r10 did it later and got the same databases).
- Timing and power through the SRAMs rest on their typical-only views
  and are estimates.
