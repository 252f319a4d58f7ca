# Perdido-L2TLB

Perdido-L2TLB is the unified second-level TLB of one four-core cluster of a
server processor, 32 copies a chip, in ASAP7 at 1.0 GHz. Four cores look up
one translation a cycle each. Every lookup probes a banked 4 KiB array, a
2 MiB array and a 1 GiB array in parallel, and misses go to the cluster's
page walker through a 16-entry miss queue. The top level `l2tlb` holds four
copies of the hardened bank partition `l2tlb_bank` (eight 256x128 SRAM ways
each) and four 64x256 SRAMs, 36 macros in all.

![placed top level](runs/l2tlb_place.png)

**Status: not signed off.** The RTL, bench and protocol models are in
place and pass; the bank is routed, the top is placed. The top's clock
tree and routing, and sign-off of both levels, are open. Figures below
come from commit 9572364 and the runs named; the bank's timing rests on
the SRAMs' typical-only views, derated 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle (workload) | at least 2.4 | 2.62 | sign-off bench, run `test=workload` |
| Peak lookups a cycle | at least 4.0 | 4.0 | sign-off bench, run `test=peak` |
| Hit latency | at most 6 cycles | 5 | sign-off bench, every run |
| Bench runs passing | 12 of 12 | 12 of 12 | sign-off bench |
| Mutants caught | 85% of all, 70% in control | 30 of 30, 20 of 20 | sign-off mutants |
| Protocol models | no error | no error in 8 runs | `make model` |
| Top logic cells | at most 51,000 | 49,310 | runs/r03 |
| Top flops (20 chains of 1,500) | at most 12,688 | 12,265 | runs/r03 |
| Bank utilization | 52% | 53% routed | runs/r03 |
| Bank WNS, SS, `func` | 0 | -13.8 ps routed | runs/r03 |
| Bank hold, FF | 0 | +2.4 ps routed | runs/r03 |
| Bank router violations | 0 | 0 | runs/r03 |
| Bank clock skew | 40 ps budget | 123 ps | runs/r03 |
| Top placed WNS, SS, `func` | within 50 ps at placement | -32.2 ps (r01 netlist) | runs/r02 |
| Top aspect ratio | at most 1.2 | 1.01 | runs/r02 |
| SLVT share | at most 28% each level | bank 1.4%, top 0.4% | runs/r02, r03 |
| Clock insertion | at most 600 ps | bank 218 to 341 ps; top not built | runs/r03 |
| Static IR drop | 1% bank, 2% top | not run | |
| Flat timing, DRC, LVS | pass | not run | |

Closed: specification, RTL at full size (WAYS = 8), bench, mutants,
protocol models, first synthesis and placement of both levels, bank
routing. Open (with figures in `signoff/pending`): bank setup and clock
skew, the top's clock tree, routing and GDS, sign-off at both levels, flat
timing, IR drop, coverage and RTL freeze.

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit with ORFS in `$FLOW_HOME`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench and mutant checks, the bank through placement with the floorplan check, and `signoff --early` on both levels |
| `make bank-place`, `make top-place` | a level through placement; also `-synth`, `-floorplan`, `-scan`, `-pdn` |
| `make bank-final` | the bank through clock tree, routing, final database and GDS |
| `make bank-views` | the placed bank's abstract LEF and Liberty for the top |
| `make check-floorplan` | the project's floorplan and scan check |
| `make model` | the Murphi models of the walker channel and the lookup pipeline |

Results go to `build/`, which a checkout may link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats and ordering rules, the reference for verification
- `doc/units.rst`: units and their internal signals
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the protocol models and what they found
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs and their records

## Open items

Listed with their figures in `signoff/pending`.
