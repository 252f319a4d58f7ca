# Perdido-L2TLB

Perdido-L2TLB is the unified second-level TLB of one four-core cluster of a
server processor, 32 copies a chip, in ASAP7 at 1.0 GHz. Four cores look up
one translation a cycle each. Every lookup probes a banked 4 KiB array, a
2 MiB array and a 1 GiB array in parallel, and misses go to the cluster's
page walker through a 16-entry miss queue. The top level `l2tlb` holds four
copies of the hardened bank partition `l2tlb_bank` (eight 256x128 SRAM ways
each) and four 64x256 SRAMs, 36 macros in all.

![routed top level](runs/l2tlb_route.png)

**Status: not signed off.** The bank partition is signed off: `signoff
run signoff/l2tlb_bank.toml --record` printed SIGNOFF PASS (runs/r04,
runs/signoff.csv). The top is routed with no router violation and written
to GDS (runs/r07). Flat timing across both levels misses by -4.9 ps of
setup at SS on one path and -13.3 ps of hold at FF at one SRAM, and the
flat clock skew at SS is 117.7 ps against 100 ps; these wait for an ECO
stage. The top's full sign-off (DRC, LVS, IR drop, power, gate-level
simulation) has not been run, so the RTL is not yet frozen. Figures below
come from the runs named, made on this machine from commits up to e868b28.
Timing through the SRAMs rests on their typical-only views, derated 10%,
so it is an estimate.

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
| Top setup WNS, SS, `func`, flat | 0 | -4.9 ps, 1 endpoint | runs/r07 (`make flat`) |
| Bank clock pin latency | at most 280 ps, within 20 ps | at most 262.5 ps, within 15.0 ps (SS, flat) | runs/r07 |
| Clock insertion and skew, flat | at most 600 ps, 100 ps | 486.4 ps and 117.7 ps at SS, 341.3 ps and 99.5 ps at FF | runs/r07 (`make clock-report`) |
| Top aspect ratio, channel | at most 1.2, at most 12 um | 1.01, 10.80 um | `make check-floorplan` (r05) |
| SLVT share | at most 28% each level | bank 2.0%, top 0.0% | `make check-floorplan` |
| Static IR drop, top | at most 2% | not run | |
| Top hold WNS, FF, flat | 0 | -13.3 ps, 2 endpoints at one SRAM | runs/r07 |
| Top router violations | 0 | 0 | runs/r07 |
| Top DRC, LVS, IR drop | pass | not run | |

Closed: specification, RTL at full size (WAYS = 8), bench with the
protocol models' cases, coverage (in CI) and mutants at both levels,
protocol models, the bank partition (SIGNOFF PASS), the top's placement,
clock tree, routing and GDS, scan chains at both levels, flat timing and
the flat clock report, the project's own checks with their bad-input
self-tests. Open (with figures in `signoff/pending`): the top's three
timing misses, its full sign-off, the bank's 40 ps skew budget (48.6 ps),
and RTL freeze.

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
