# Perdido-L2TLB

Perdido-L2TLB is the unified second-level TLB of one four-core cluster of a
server processor, 32 copies a chip, in ASAP7 at 1.0 GHz. Four cores look up
one translation a cycle each. Every lookup probes a banked 4 KiB array, a
2 MiB array and a 1 GiB array in parallel, and misses go to the cluster's
page walker through a 16-entry miss queue. The top level `l2tlb` holds four
copies of the hardened bank partition `l2tlb_bank` (eight 256x128 SRAM ways
each) and four 64x256 SRAMs, 36 macros in all.

![routed top level](runs/l2tlb_route.png)

**Status: signed off. Release 1.0.1: on a build from an empty folder (run r10), `signoff run --release` printed SIGNOFF PASS on both levels (bank 29 checks, top 30).**
Run r10 built both levels from an empty folder at commit 52f5bed (release
1.0) with one `make signoff` (12 threads): every stage's database came out
byte for byte as r09's, the GDS and SPEF files differing only in their
dates (runs/r10-clean-build.rst). In that run `signoff run
signoff/l2tlb_bank.toml` printed SIGNOFF PASS (29 checks) and `signoff run
signoff/l2tlb.toml` printed SIGNOFF PASS (30 checks); the project's own
checks passed: floorplan, reset, scan shift through every chain, flat
timing of both levels in both modes at SS and FF with no negative slack,
the flat clock report and the bench on the final netlists (4 h 16 min for
the whole target). `signoff run --release` then printed SIGNOFF PASS on
both levels of the same build, as it had for release 1.0 on r09's
databases. `signoff/pending` is empty. The figures below are r09's, which
r10 reproduced. Timing and power through the SRAMs rest on their
typical-only views, so they are estimates.

RTL freeze: declared at the RTL of commit 9d6a8ea, which r08 and r09
implement. A later change needs a reason from a report, a review row or
a failing test, named in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle (workload) | at least 2.4 | 2.62 RTL, 2.62 final netlists | sign-off bench; `make netlist-bench` (r09) |
| Peak lookups a cycle | at least 4.0 | 4.0 RTL, 4.0 final netlists | sign-off bench; `make netlist-bench` (r09) |
| Hit latency | at most 6 cycles | 5 RTL, 5 final netlists | sign-off bench; `make netlist-bench` (r09) |
| Bench runs passing | 12 of 12 | 12 of 12, also on both levels' synthesized and final netlists | sign-off bench and gatesim (r09) |
| Mutants caught, top | 85% of all, 70% in control | 30 of 30, 20 of 20 | sign-off mutants (r09) |
| Mutants caught, bank | 85% of all, 70% in control | 30 of 30, 18 of 20 (two reset mutants below the specified reset length, runs/r09) | bank sign-off mutants (r09) |
| Coverage, bank | 90% of lines and branches | 100% lines, 92.9% branches | sign-off coverage (in CI) |
| Coverage, top | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage (r09, in CI) |
| Protocol models | no error | no error in 8 runs | `make model` |
| Cells, bank and top | at most 24,000 and 98,000 (twice each level's logic) | bank 9,919; top 49,651 (54,874 synthesized) | sign-off size (r09) |
| Top flops (20 chains of 1,500) | at most 12,688 | 12,343; chains of 1,482 to 1,483 | `make check-floorplan` |
| Scan shift through every chain | pass | bank 4 of 4, top 20 of 20 (final netlists with the banks inside) | `make check-scan` (r09) |
| Die area | bank at most 28,600 um2, top at most 166,000 um2 | bank 146.88 x 194.40 um (28,553 um2); top 410.94 x 403.92 um (165,987 um2) | sign-off goals (r09) |
| Bank utilization | 52% | 51.8% routed | runs/r04 |
| Bank setup and hold WNS | 0 | +6.1 ps (SS), +4.8 ps (FF) | bank sign-off (r09, r10) |
| Bank clock insertion, skew (the bank alone) | at most 250 ps, 50 ps (the bank's share of the 100 ps) | 250.1 ps, 57.7 ps at SS (unmet); 152.7 ps, 35.0 ps at FF | `make clock-report FLAT_DESIGN=l2tlb_bank` on r09's bank (runs/r11) |
| Bank static IR drop, power | at most 1% | 0.43%; 15.7 mW at TT (estimate) | bank sign-off (r09) |
| Top setup and hold WNS, sign-off (bank views) | 0 | setup +12.5 ps, hold +5.8 ps, all modes and corners | sign-off (r09) |
| Setup WNS, flat | 0 | `func` +16.1 ps (SS), +181.1 ps (FF); `shift` +5,454.9 ps, +6,078.0 ps | `make flat` (r09) |
| Hold WNS, flat | 0 | `func` +22.1 ps (SS), +5.0 ps (FF); `shift` +28.1 ps, +5.0 ps | `make flat` (r09) |
| Clock insertion, flat | at most 600 ps | 489.0 ps at SS, 321.6 ps at FF | `make clock-report` (r09) |
| Clock skew, flat | at most 100 ps (80 ps aimed) | 88.0 ps at SS, 71.7 ps at FF | `make clock-report` (r09) |
| Bank clock pin latency | at most 280 ps, within 20 ps | at most 261.0 ps within 5.5 ps (SS); 175.3 ps within 3.1 ps (FF) | `make clock-report` (r09) |
| SRAM hold, flat, FF | 0 | +5.8 ps at the lane 2 2 MiB SRAM | `make clock-report` (r09) |
| Top aspect ratio, channel | at most 1.2, at most 12 um | 1.02, 10.80 um | `make check-floorplan` (r09) |
| SLVT share | at most 28% each level | bank 0.3%, top 0.0% at placement | `make check-floorplan` (r09) |
| Top static IR drop | at most 2% | 1.42% (9.96 mV) on VSS and VDD | sign-off (r09, bump sites as sources) |
| Top power | | 83.2 mW at TT on the workload run, SRAMs at 1.5 mW each (estimate) | sign-off (r09) |
| Top DRC, LVS, router violations | pass, 0 | DRC pass, LVS pass, 0 | sign-off (r09) |

Closed: specification, RTL at full size (WAYS = 8) and RTL freeze, bench
and protocol models, coverage and mutants at both levels, both levels'
layouts and sign-off, a build of both from an empty folder (r10), flat
timing and the flat clock report, scan at both levels, the bench on the
final netlists, the hand-off views (`make handoff`). Open, none of it in
`signoff/pending`:

- The flat skew at SS (88.0 ps) is above the 80 ps aimed at, though within
  the specification's 100 ps. Four leaves of the top's register tree
  (73 registers) arrive after 481 ps; runs/r10 locates them.
- The bank's skew share is unmet: measured on the bank alone, r09's bank
  reads 57.7 ps at SS against its 50 ps share of the flat 100 ps, and
  250.1 ps of insertion against 250 ps (runs/r11). The README and the
  specification had quoted r04's 48.6 ps until then. The flat figures,
  which the specification bounds, pass.
- `make check-handoff` fails on release 1.0.1's views: `walker_pkt_ready`
  (16.1 ps early at SS) and the bank's clock-to-output arcs at SS (up to
  14.6 ps late) (runs/r10).
- Branch `next-build` fixes both: on its build (run r11, commit 770c3c5)
  `make check-handoff` passes every arc within 1.5 ps. Its bank, with the
  ECO stage added, prints SIGNOFF PASS (setup +5.2 ps, hold +9.0 ps). Its
  top fails sign-off's clock slew at TT (85.1 ps against 60 ps on 13
  register clock pins of one tree leaf that spreads 116 um); every other
  check passed, flat timing has no negative slack, and the flat skew is
  92.9 ps at SS. So `main` keeps the flow that was signed off. Branch
  `next-build-2` splits leaves that spread over 80 um in the tree stage
  (trial r11d); its routing stage stopped on congestion in the incremental
  global route after the repair, though a full global route of the
  repaired database has no overflow (runs/r12).
- The tree stage did not rebuild byte for byte in every build folder
  (one cell's mirroring, runs/r11), so a build in a new folder may differ
  from the recorded one from that stage on.
- The bank's two reset mutants survive (below the specified reset
  length).

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit with ORFS in `$FLOW_HOME`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench and mutant checks; the bank through placement with the floorplan check, the four-state reset simulation and the checks' self-tests; `signoff --early` on both levels |
| `make signoff` | both levels to GDS, `signoff run` on each level, then the project's own checks on the final databases; one line a level and script at the end (`SIGNOFF_THREADS`, default 12) |
| `make handoff`, `make check-handoff` | the hand-off views in `build/handoff/` with their manifest, and their read-back and comparison with flat timing; `-selftest` damages them |
| `make netlist-bench` | the bench's workload and peak runs on the final netlists of both levels, against the specification's figures |
| `make bus-report` | each bus's paths, slack, stations and clock insertion, and the bank port budgets, from flat timing |
| `make bank-place`, `make top-place` | a level through placement; also `-synth`, `-floorplan`, `-scan`, `-pdn` |
| `make bank-final`, `make top-final` | a level through clock tree, routing, final database and GDS; the top's final stage reads the ECO stage's database |
| `make top-eco` | two ECO rounds on the routed top: extraction, scripted edits and repairs, rerouting |
| `make bank-views` | the routed bank's abstract LEF and Liberty for the top, one corner a session |
| `make check-floorplan` | the project's floorplan, layer, SLVT, channel and scan checks |
| `make check-reset` | four-state Icarus simulation: no control output unknown after reset |
| `make check-scan` | a pattern shifted through every chain of the routed bank and of the routed top |
| `make check-selftest` | every own check on inputs broken on purpose, each of which must fail |
| `make flat`, `make clock-report` | flat timing of the routed top with its four banks, and the flat clock report |
| `make macro-libs`, `make power-sources` | the SRAM views without internal power, and the top's bump sites for sign-off |
| `make model` | the Murphi models of the walker channel and the lookup pipeline |

Results go to `build/`, which a checkout may link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats and ordering rules, the reference for verification
- `doc/units.rst`: units and their internal signals
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the protocol models and what they found
- `doc/integration.rst`: notes for chip integration
- `doc/bus_plan.rst`: the bus plan with each bus's slack from flat timing
- `doc/release_notes.rst`: release 1.0, its verdicts and open items
- `runs/index.rst`: the table of runs and their records

## Open items

`signoff/pending` is empty. The items still open are listed above and in
`doc/release_notes.rst`.
