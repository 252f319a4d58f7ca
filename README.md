# Perdido-L2TLB

Perdido-L2TLB is the unified second-level TLB of one four-core cluster of a
server processor, 32 copies a chip, in ASAP7 at 1.0 GHz. Four cores look up
one translation a cycle each. Every lookup probes a banked 4 KiB array, a
2 MiB array and a 1 GiB array in parallel, and misses go to the cluster's
page walker through a 16-entry miss queue. The top level `l2tlb` holds four
copies of the hardened bank partition `l2tlb_bank` (eight 256x128 SRAM ways
each) and four 64x256 SRAMs, 36 macros in all.

![routed top level](runs/l2tlb_route.png)

**Status: signed off. Release 1.1: on the build of run r13 (commit 11726bc), `signoff run` and `signoff run --release` printed SIGNOFF PASS on both levels (bank 29 checks, top 30).**
Run r13 built branch `next-build-3` with one `make signoff` at 12 threads,
in a copy of the folder of runs r11 and r12, so that the bank (r11's,
byte for byte) and the top's placement were reused and the top ran from
its tree stage (runs/r13-leaf-move.rst). The bank's tree stage ran again
under the changed script and gave the other of its two mirroring results;
its database was put back to r11's, which the same script gives in runs
from a shell, so that the bank was not built again (runs/r13). `signoff run
signoff/l2tlb_bank.toml` printed SIGNOFF PASS (29 checks) and `signoff
run signoff/l2tlb.toml` SIGNOFF PASS (30 checks); the project's own checks
passed: floorplan, reset, scan shift through every chain, flat timing of
both levels in both modes at SS and FF with no negative slack, the flat
clock report (75.7 ps of skew at SS, within the 80 ps aimed at) and the
bench on the final netlists. The branch is merged into `main`. The
figures below are r13's unless a row names another run. Timing and power
through the SRAMs rest on their typical-only views, so they are
estimates. A build of this commit from an empty folder has not been run.

RTL freeze: declared at the RTL of commit 9d6a8ea, which r08 to r13
implement. A later change needs a reason from a report, a review row or
a failing test, named in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle (workload) | at least 2.4 | 2.62 RTL, 2.62 final netlists | sign-off bench (r13); `make netlist-bench` (r13) |
| Peak lookups a cycle | at least 4.0 | 4.0 RTL, 4.0 final netlists | sign-off bench (r13); `make netlist-bench` (r13) |
| Hit latency | at most 6 cycles | 5 RTL, 5 final netlists | sign-off bench (r13); `make netlist-bench` (r13) |
| Bench runs passing | 12 of 12 | 12 of 12, also on both levels' synthesized and final netlists | sign-off bench and gatesim (r13) |
| Mutants caught, top | 85% of all, 70% in control | 30 of 30, 20 of 20 | sign-off mutants (r13) |
| Mutants caught, bank | 85% of all, 70% in control | 30 of 30, 18 of 20 (two reset mutants below the specified reset length, runs/r09) | bank sign-off mutants (r13) |
| Coverage, bank | 90% of lines and branches | 100% lines, 92.9% branches | sign-off coverage (in CI) |
| Coverage, top | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage (r13, in CI) |
| Protocol models | no error | no error in 8 runs | `make model` |
| Cells, bank and top | at most 24,000 and 98,000 (twice each level's logic) | bank 9,919; top 49,651 (54,874 synthesized) | sign-off size (r13) |
| Top flops (20 chains of 1,500) | at most 12,688 | 12,345 registers; chains of 1,482 to 1,483 | sign-off (r13); `make check-floorplan` (r13) |
| Scan shift through every chain | pass | bank 4 of 4, top 20 of 20 (final netlists with the banks inside) | `make check-scan` (r13) |
| Die area | bank at most 28,600 um2, top at most 166,000 um2 | bank 146.88 x 194.40 um (28,553 um2); top 410.94 x 403.92 um (165,987 um2) | sign-off goals (r13) |
| Bank utilization | 52% | 51.9% routed, 51.4% of the core at placement | bank sign-off, `make check-floorplan` (r13) |
| Bank setup and hold WNS | 0 | +5.2 ps (SS), +9.0 ps (FF) | bank sign-off (r13; the bank of r11) |
| Bank clock insertion, skew (the bank alone) | at most 250 ps, 50 ps (the bank's share of the 100 ps) | 245.0 ps, 59.9 ps at SS (skew unmet); 146.9 ps, 38.8 ps at FF | `make clock-report FLAT_DESIGN=l2tlb_bank` on r11's bank, which r13 uses (runs/r11) |
| Bank static IR drop, power | at most 1% | 0.42%; 15.7 mW at TT (estimate) | bank sign-off (r13) |
| Top setup and hold WNS, sign-off (bank views) | 0 | setup +16.4 ps, hold +7.8 ps, all modes and corners | sign-off (r13) |
| Setup WNS, flat | 0 | `func` +16.4 ps (SS), +181.0 ps (FF); `shift` +5,380.4 ps, +6,079.8 ps | `make flat` (r13) |
| Hold WNS, flat | 0 | `func` +23.7 ps (SS), +7.8 ps (FF); `shift` +25.6 ps, +7.8 ps | `make flat` (r13) |
| Clock insertion, flat | at most 600 ps | 474.4 ps at SS, 308.2 ps at FF | `make clock-report` (r13) |
| Clock skew, flat | at most 100 ps (80 ps aimed) | 75.7 ps at SS, 57.6 ps at FF | `make clock-report` (r13) |
| Bank clock pin latency | at most 280 ps, within 20 ps | at most 265.2 ps within 8.2 ps (SS); 179.5 ps within 7.9 ps (FF) | `make clock-report` (r13) |
| SRAM hold, flat, FF | 0 | +7.8 ps at the lane 2 2 MiB SRAM | `make clock-report` (r13) |
| Clock slew at TT | at most 60 ps | bank 52.9 ps, top 57.6 ps | sign-off (r13) |
| Top aspect ratio, channel | at most 1.2, at most 12 um | 1.02, 10.80 um | `make check-floorplan` (r13) |
| SLVT share | at most 28% each level | bank 2.4%, top 0.0% | `make check-floorplan` (r13) |
| Top static IR drop | at most 2% | 1.43% (10.0 mV) on VSS, 1.43% (9.98 mV) on VDD | sign-off (r13, bump sites as sources) |
| Top power | | 83.5 mW at TT on the workload run, SRAMs at 1.5 mW each (estimate) | sign-off (r13) |
| Top DRC, LVS, router violations | pass, 0 | DRC pass, LVS pass, 0 | sign-off (r13) |

Closed: specification, RTL at full size (WAYS = 8) and RTL freeze, bench
and protocol models, coverage and mutants at both levels, both levels'
layouts and sign-off (r13), flat timing and the flat clock report with
the flat skew within the 80 ps aimed at (r13), scan at both levels, the
bench on the final netlists, the hand-off views (`make handoff`) and their
check against flat timing (`make check-handoff` passes on r13's views, every arc within 1.5 ps). Open, none of it in
`signoff/pending`:

- The bank's skew share is unmet on `main`: the bank that r11 built and
  r13 uses reads 59.9 ps at SS against its 50 ps share of the flat 100 ps
  (runs/r11). Branch `next-build-4` (run r14, runs/r14-bank-clock.rst)
  meets it: its tree stage feeds the SRAMs through tap buffers and hangs
  each clock gate on the leaf that suits its registers, and its bank reads
  36.5 ps at SS and signs off (SIGNOFF PASS, also with `--release`). Its
  top fails sign-off on clock slew at TT (64.8 ps on ten register pins)
  and on one bank input's slew (40.08 ps against the view's 40 ps), so the
  branch is not merged. The flat figures, which the specification
  bounds, pass on both builds.
- The tree stage's mirroring step gives one of two results on the same
  input, as the program's memory lies (runs/r13): a build from an empty
  folder can differ from r13 from that stage on. The stages now run
  without address-space randomisation, which did not make the build under
  make give the result of runs from a shell. A build of release 1.1 from
  an empty folder has not been run.
- The top's clock slew at TT is 57.6 ps against sign-off's 60 ps, the
  thinnest margin of the sign-off; r14's top, built again, read 64.8 ps.
- The bank's two reset mutants survive (below the specified reset
  length).

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit with ORFS in `$FLOW_HOME`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench and mutant checks; the bank through placement with the floorplan check, the four-state reset simulation and the checks' self-tests; `signoff --early` on both levels; the bus plan's self-test |
| `make signoff` | both levels to GDS, `signoff run` on each level, then the project's own checks on the final databases; one line a level and script at the end (`SIGNOFF_THREADS`, default 12) |
| `make handoff`, `make check-handoff` | the hand-off views in `build/handoff/` with their manifest, and their read-back and comparison with flat timing; `-selftest` damages them |
| `make netlist-bench` | the bench's workload and peak runs on the final netlists of both levels, against the specification's figures |
| `make bus-report` | each bus's paths, slack, stations and clock insertion, and the bank port budgets, from flat timing; `scripts/bus_plan_update.py` writes them into the bus plan, and `make bus-plan-selftest` (in CI) checks that the plan holds r13's report and that the updater stops on bad reports |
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
- `doc/release_notes.rst`: releases 1.0, 1.0.1 and 1.1, their verdicts and open items
- `runs/index.rst`: the table of runs and their records

## Open items

`signoff/pending` is empty. The items still open are listed above and in
`doc/release_notes.rst`.
