# Perdido-L2TLB

Perdido-L2TLB is the unified second-level TLB of one four-core cluster of a
server processor, 32 copies a chip, in ASAP7 at 1.0 GHz. Four cores look up
one translation a cycle each. Every lookup probes a banked 4 KiB array, a
2 MiB array and a 1 GiB array in parallel, and misses go to the cluster's
page walker through a 16-entry miss queue. The top level `l2tlb` holds four
copies of the hardened bank partition `l2tlb_bank` (eight 256x128 SRAM ways
each) and four 64x256 SRAMs, 36 macros in all.

![routed top level](runs/l2tlb_route.png)

**Status on branch `next-build-4`: not signed off. Run r14 (commit 0cab96c, 12 threads, `make signoff` in a folder that began empty) printed SIGNOFF PASS for `l2tlb_bank` (29 checks) and SIGNOFF FAIL for `l2tlb` (28 passed; clocks and electrical failed). `main` keeps release 1.1 (run r13, commit 11726bc), signed off on both levels.**
Run r14 built this branch, which changes the bank's tree stage (SRAM
clocks through tap buffers, each clock gate hung on the leaf that suits
its registers), puts a repeater midway along each of the bank's
feedthroughs, and fixes two ECO-stage faults that the build met
(runs/r14-bank-clock.rst). The bank's skew share is met: 36.5 ps at SS
on the bank alone against 50 ps (59.9 ps in release 1.1), and the bank
also signs off with `--release`. The top fails sign-off on two items of
its own: ten register clock pins at 64.8 ps of clock slew at TT (limit
60 ps; release 1.1 read 57.6 ps), and one bank input,
`u_bank1/issue_asid[7]`, at 40.08 ps against the 40 ps that the bank's
view sets. Flat timing passes in both modes at both corners. The figures
below are r14's unless a row names another run. Timing and power through
the SRAMs rest on their typical-only views, so they are estimates. The
hand-off views of r14's build have not been written.

RTL freeze: declared at the RTL of commit 9d6a8ea, which r08 to r13
implement. A later change needs a reason from a report, a review row or
a failing test, named in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle (workload) | at least 2.4 | 2.62 RTL, 2.62 final netlists | sign-off bench (r14); `make netlist-bench` (r14) |
| Peak lookups a cycle | at least 4.0 | 4.0 RTL, 4.0 final netlists | sign-off bench (r14); `make netlist-bench` (r14) |
| Hit latency | at most 6 cycles | 5 RTL, 5 final netlists | sign-off bench (r14); `make netlist-bench` (r14) |
| Bench runs passing | 12 of 12 | 12 of 12, also on both levels' synthesized and final netlists | sign-off bench and gatesim (r14) |
| Mutants caught, top | 85% of all, 70% in control | 30 of 30, 20 of 20 | sign-off mutants (r14) |
| Mutants caught, bank | 85% of all, 70% in control | 30 of 30, 18 of 20 (two reset mutants below the specified reset length, runs/r09) | bank sign-off mutants (r14) |
| Coverage, bank | 90% of lines and branches | 100% lines, 92.9% branches | sign-off coverage (in CI) |
| Coverage, top | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage (r13, in CI) |
| Protocol models | no error | no error in 8 runs | `make model` |
| Cells, bank and top | at most 24,000 and 98,000 (twice each level's logic) | bank 9,919; top 49,651 (54,874 synthesized) | sign-off size (r14) |
| Top flops (20 chains of 1,500) | at most 12,688 | 12,345 registers; chains of 1,482 to 1,483 | sign-off (r14); `make check-floorplan` (r14) |
| Scan shift through every chain | pass | bank 4 of 4, top 20 of 20 (final netlists with the banks inside) | `make check-scan` (r14) |
| Die area | bank at most 28,600 um2, top at most 166,000 um2 | bank 146.88 x 194.40 um (28,553 um2); top 410.94 x 403.92 um (165,987 um2) | sign-off goals (r14) |
| Bank utilization | 52% | 51.7% routed, 51.3% of the core at placement | bank sign-off, `make check-floorplan` (r14) |
| Bank setup and hold WNS | 0 | +5.6 ps (SS), +9.4 ps (FF) | bank sign-off (r14) |
| Bank clock insertion, skew (the bank alone) | at most 250 ps, 50 ps (the bank's share of the 100 ps) | 223.3 ps, 36.5 ps at SS; 131.9 ps, 22.0 ps at FF | `make clock-report FLAT_DESIGN=l2tlb_bank` (r14; 59.9 ps at SS on r11's bank of release 1.1) |
| Bank static IR drop, power | at most 1% | 0.39%; 15.8 mW at TT (estimate) | bank sign-off (r14) |
| Top setup and hold WNS, sign-off (bank views) | 0 | setup +17.8 ps, hold +7.5 ps, all modes and corners | sign-off (r14) |
| Setup WNS, flat | 0 | `func` +6.5 ps (SS), +190.7 ps (FF); `shift` +5,591.9 ps, +6,211.9 ps | `make flat` (r14) |
| Hold WNS, flat | 0 | `func` +25.3 ps (SS), +7.5 ps (FF); `shift` +25.3 ps, +7.5 ps | `make flat` (r14) |
| Clock insertion, flat | at most 600 ps | 456.1 ps at SS, 293.3 ps at FF | `make clock-report` (r14) |
| Clock skew, flat | at most 100 ps (80 ps aimed) | 80.3 ps at SS (0.3 ps over the aim, between two of the top's own registers), 59.1 ps at FF | `make clock-report` (r14) |
| Bank clock pin latency | at most 280 ps, within 20 ps | at most 248.2 ps within 4.4 ps (SS); 166.2 ps within 3.1 ps (FF) | `make clock-report` (r14) |
| SRAM hold, flat, FF | 0 | +9.5 ps at the lane 1 2 MiB SRAM | `make clock-report` (r14) |
| Clock slew at TT | at most 60 ps | bank 38.5 ps; top 64.8 ps, ten register clock pins over (FAIL) | sign-off (r14; top 57.6 ps in r13) |
| Top aspect ratio, channel | at most 1.2, at most 12 um | 1.02, 10.80 um | `make check-floorplan` (r14) |
| SLVT share | at most 28% each level | bank 2.2%, top 0.0% | `make check-floorplan` (r14) |
| Top static IR drop | at most 2% | 1.43% (10 mV) on VSS and on VDD | sign-off (r14, bump sites as sources) |
| Top power | | 83.6 mW at TT on the workload run, SRAMs at 1.5 mW each (estimate) | sign-off (r14) |
| Top DRC, LVS, router violations | pass, 0 | DRC pass, LVS pass, 0 | sign-off (r14) |
| Top data pin slew | at most each view's limit | `u_bank1/issue_asid[7]` 40.08 ps against the bank view's 40 ps (FAIL) | sign-off electrical (r14) |

Closed on this branch: the bank's skew share (r14, 36.5 ps at SS
against 50 ps), the bank's sign-off with and without `--release` (r14),
flat timing of r14's build in both modes at both corners, and the bank
feedthrough's setup (+5.6 ps with the repeaters). Closed on `main` since
release 1.1: specification, RTL at full size (WAYS = 8) and RTL freeze,
bench and protocol models, coverage and mutants at both levels, both
levels' layouts and sign-off (r13), the hand-off views and their check.
Open, none of it in `signoff/pending`:

- The top of r14 fails sign-off: clock slew at TT 64.8 ps on ten register
  clock pins (limit 60 ps), and `u_bank1/issue_asid[7]` at 40.08 ps against
  the bank view's 40 ps. Both are the top's; the branch is not merged
  until its top signs off (runs/r14-bank-clock.rst).
- The flat skew at SS is 80.3 ps, 0.3 ps over the 80 ps aimed at, with
  both ends on the top's own registers; the tree stage's gate step is set
  for the bank only.
- The tree stage's mirroring step gives one of two results on the same
  input (runs/r13). r14 ran the bank from an empty folder once.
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
