# Perdido-L2TLB

Perdido-L2TLB is the unified second-level TLB of one four-core cluster of a
server processor, 32 copies a chip, in ASAP7 at 1.0 GHz. Four cores look up
one translation a cycle each. Every lookup probes a banked 4 KiB array, a
2 MiB array and a 1 GiB array in parallel, and misses go to the cluster's
page walker through a 16-entry miss queue. The top level `l2tlb` holds four
copies of the hardened bank partition `l2tlb_bank` (eight 256x128 SRAM ways
each) and four 64x256 SRAMs, 36 macros in all.

![placed top level](runs/l2tlb_place.png)

**Status: not signed off.** Both levels are placed; clock trees, routing
and sign-off are open. Figures below come from commit 07c30db and the
runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle (workload) | at least 2.4 | 2.636 | sign-off bench, run `test=workload` |
| Peak lookups a cycle | at least 4.0 | 4.000 | sign-off bench, run `test=peak` |
| Hit latency | at most 6 cycles | 5 | sign-off bench, every run |
| Bench runs passing | 12 of 12 | 8 of 12 | sign-off bench |
| Bank placed WNS, SS, `func` | 0 (within 50 ps at placement) | -10.7 ps | runs/r02 |
| Top placed WNS, SS, `func` | 0 (within 50 ps at placement) | -32.2 ps | runs/r02 |
| Bank utilization | 52% | 52.0% | runs/r02 |
| Top aspect ratio | at most 1.2 | 1.01 | runs/r02 |
| SLVT share | at most 28% each level | bank 1.0%, top 0.4% | runs/r02 |
| Top logic cells | at most 51,000 | 59,306 | runs/r01 |
| Scan chain length | at most 1,500 flops | bank 1,083; top 1,551 | runs/r02 |
| Clock insertion, skew | 600 ps, 100 ps | not built yet | |
| Static IR drop | 1% bank, 2% top | not run yet | |
| Flat timing, DRC, LVS | pass | not run yet | |

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit with ORFS in `$FLOW_HOME`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design and bench checks, the bank through placement with the floorplan check, and `signoff --early` on both levels |
| `make bank-place`, `make top-place` | a level through placement; also `-synth`, `-floorplan`, `-scan`, `-pdn` |
| `make bank-views` | the placed bank's abstract LEF and Liberty for the top |
| `make check-floorplan` | the project's floorplan and scan check |
| `make model` | the Murphi models of the walker channel and the lookup pipeline |

Results go to `build/`, which a checkout may link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats and ordering rules, the reference for verification
- `doc/units.rst`: units and their internal signals
- `doc/design_review.rst`: the review table
- `runs/index.rst`: the table of runs and their records

## Open items

Listed with their figures in `signoff/pending`.
