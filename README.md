# Perdido-L2TLB

Perdido-L2TLB is the unified second-level TLB of one four-core cluster of a
server processor, 32 copies a chip, in ASAP7 at 1.0 GHz. Four cores look up
one translation a cycle each. Every lookup probes a banked 4 KiB array, a
2 MiB array and a 1 GiB array in parallel, and misses go to the cluster's
page walker through a 16-entry miss queue. The top level `l2tlb` holds four
copies of the hardened bank partition `l2tlb_bank` (eight 256x128 SRAM ways
each) and four 64x256 SRAMs, 36 macros in all.

![placed top level](runs/l2tlb_place.png)

**Status: not signed off.** The bank partition is signed off: `signoff
run signoff/l2tlb_bank.toml --record` printed SIGNOFF PASS (runs/r04,
runs/signoff.csv). The top is placed with its clock tree built to the
plan and routes globally without overflow after two fixes found in its
runs: the walker packet ports stay unbuffered into the bank feedthrough
(r05), and the walker request path has a skid register (r06). Its
detailed routing, GDS, sign-off and flat timing are not finished, so the
RTL is not yet frozen. Figures below come from commit b41d3d0 and the runs
named. Timing through the SRAMs rests on their typical-only views,
derated 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle (workload) | at least 2.4 | 2.62 | sign-off bench, run `test=workload` |
| Peak lookups a cycle | at least 4.0 | 4.0 | sign-off bench, run `test=peak` |
| Hit latency | at most 6 cycles | 5 | sign-off bench, every run |
| Bench runs passing | 12 of 12 | 12 of 12, also on the bank's synthesized and final netlists | sign-off bench, bank gatesim (r04) |
| Mutants caught, top | 85% of all, 70% in control | 30 of 30, 20 of 20 | sign-off mutants, commit 35f94b5 |
| Mutants caught, bank | 85% of all, 70% in control | 29 of 30, 18 of 20 | sign-off mutants, commit 35f94b5 |
| Coverage, bank | 90% of lines and branches | 100% lines, 92.9% branches | sign-off coverage, commit 35f94b5 |
| Coverage, top | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage, commit 35f94b5 (in CI) |
| Protocol models | no error | no error in 8 runs | `make model` |
| Top logic cells | at most 51,000 | 49,310 | runs/r03 |
| Top flops (20 chains of 1,500) | at most 12,688 | 12,343; chains of 1,482 to 1,483 | runs/r06, `make check-floorplan` |
| Bank utilization | 52% | 51.8% routed | runs/r04 |
| Bank setup WNS, SS, `func` | 0 | +6.1 ps | runs/r04 (sign-off) |
| Bank hold WNS, FF | 0 | +4.8 ps | runs/r04 (sign-off) |
| Bank clock latency, skew | 250 ps, 40 ps budget | 204 ps mean, 48.6 ps | runs/r04 (sign-off) |
| Bank DRC, LVS, router violations | pass, 0 | pass, 0 | runs/r04 (sign-off) |
| Bank static IR drop | at most 1% | 0.43% | runs/r04 (sign-off) |
| Bank power | | 15.7 mW at TT, SRAMs at 1.5 mW each (estimate) | runs/r04 (sign-off) |
| Top WNS, SS, `func` | within 50 ps before routing | +4.1 ps placed, +10.9 ps after repair at global route | runs/r06 (flow, estimated) |
| Bank clock pin latency | at most 280 ps, within 20 ps | 269 to 270 ps | runs/r05 (flow, estimated) |
| Top register clock arrival | at most 600 ps, skew 100 ps | 416 to 531 ps after the tree | runs/r06 trial of the tree stage (flow, estimated) |
| Top aspect ratio, channel | at most 1.2, at most 12 um | 1.01, 10.80 um | `make check-floorplan` (r05) |
| SLVT share | at most 28% each level | bank 2.0%, top 0.0% | `make check-floorplan` |
| Static IR drop, top | at most 2% | not run | |
| Top global route overflow | 0 | 0 | runs/r06 |
| Flat timing, top DRC and LVS | pass | not run | |

Closed: specification, RTL at full size (WAYS = 8), bench with the
protocol models' cases, coverage (in CI) and mutants at both levels,
protocol models, the bank partition (SIGNOFF PASS), the top's placement
and clock tree to the plan, scan chains at both levels, the project's own
checks with their bad-input self-tests. Open (with figures in
`signoff/pending`): the top's detailed routing, GDS and sign-off, flat
timing and the flat clock report on the routed top, the bank's 40 ps skew
budget (48.6 ps), and RTL freeze, which waits for the top's routed
results.

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit with ORFS in `$FLOW_HOME`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench and mutant checks; the bank through placement with the floorplan check, the four-state reset simulation and the checks' self-tests; `signoff --early` on both levels |
| `make bank-place`, `make top-place` | a level through placement; also `-synth`, `-floorplan`, `-scan`, `-pdn` |
| `make bank-final`, `make top-final` | a level through clock tree, routing, final database and GDS |
| `make bank-views` | the routed bank's abstract LEF and Liberty for the top, one corner a session |
| `make check-floorplan` | the project's floorplan, layer, SLVT, channel and scan checks |
| `make check-reset` | four-state Icarus simulation: no control output unknown after reset |
| `make check-scan` | a pattern shifted through every chain of the routed bank |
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
- `runs/index.rst`: the table of runs and their records

## Open items

Listed with their figures in `signoff/pending`.
