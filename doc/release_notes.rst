Release notes
=============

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
