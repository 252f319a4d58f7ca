# Perdido-L2TLB

Perdido-L2TLB is the unified second-level TLB of one four-core cluster of a
server processor, 32 copies a chip, in ASAP7 at 1.0 GHz. Four cores look up
one translation a cycle each. Every lookup probes a banked 4 KiB array, a
2 MiB array and a 1 GiB array in parallel, and misses go to the cluster's
page walker through a 16-entry miss queue. The top level `l2tlb` holds four
copies of the hardened bank partition `l2tlb_bank` (eight 256x128 SRAM ways
each) and four 64x256 SRAMs, 36 macros in all.

![routed top level](runs/l2tlb_route.png)

**Status: signed off at run r17 (commit 0dc3ea6, 12 threads): `signoff run` printed SIGNOFF PASS for `l2tlb_bank` (29 checks) and for `l2tlb` (30 checks), every own check passed, and `make check-handoff` passes on its views. The steps of `make signoff` after the build ran by hand in parallel chains; `signoff run --release` last ran on release 1.3 (run r16) and was not run on r17.**
r17 (runs/r17-gate-balance.rst) is release 1.3's layout with the top's
clock gates balanced in its ECO stage: the stage delays each gate whose
registers come more than 30 ps before the registers' median and moves
each one more than 30 ps after it to an earlier leaf nearby. The flat
skew at SS fell from 82.9 ps (r16) to 69.7 ps, within the 80 ps aimed
at. The bank is r16's byte for byte; the top was rebuilt from r16's
routed database. Release 1.3 (runs/r16-rtl-fixes.rst) changed the top
level's RTL in two places: a key asked again while it waits on another
key's walk of its 2 MiB region is walked once, and every ready output is
low from the third rising edge after `rst_n` is seen low. `make
bus-report` wrote the bus plan's figures from r17's build. The figures
below are r17's unless a row names another run. The bench gained
`case_spaces` after r17 (commit 0bd2fc6): its RTL runs, coverage and
mutant draw below come from CI's sign-off checks at that commit, and its
runs on the netlists are r17's, made before the case. Timing and power through
the SRAMs rest on their typical-only views, so they are estimates.

RTL freeze: declared at the RTL of commit 9d6a8ea and changed since only
at e3956d8, for the two faults above, each named with its failing bench
case in the commit message. r16 and r17 implement e3956d8. A later change needs
a reason from a report, a review row or a failing test, named in its
commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups a cycle (workload) | at least 2.4 | 2.62 RTL, 2.62 final netlists | sign-off bench (r17); `make netlist-bench` (r17) |
| Peak lookups a cycle | at least 4.0 | 4.0 RTL, 4.0 final netlists | sign-off bench (r17); `make netlist-bench` (r17) |
| Hit latency | at most 6 cycles | 5 RTL, 5 final netlists | sign-off bench (r17); `make netlist-bench` (r17) |
| Bench runs passing | 12 of 12 | 12 of 12 on the RTL with `case_spaces`; 12 of 12 on both levels' synthesized and final netlists without it | sign-off bench (CI at 0bd2fc6); sign-off gatesim (r17) |
| Mutants caught, top | 85% of all, 70% in control | 30 of 30, 20 of 20 | sign-off mutants (r17; the same in CI at 0bd2fc6) |
| Mutants caught, bank | 85% of all, 70% in control | 30 of 30, 18 of 20 (two reset mutants below the specified reset length, runs/r09) | bank sign-off mutants (r17) |
| Coverage, bank | 90% of lines and branches | 100% lines, 92.9% branches | sign-off coverage (in CI) |
| Coverage, top | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage (CI at 0bd2fc6; the same at r17) |
| Protocol models | no error | no error in 8 runs | `make model` |
| Cells, bank and top | at most 24,000 and 98,000 (twice each level's logic) | bank 9,919; top 49,474 (54,676 synthesized) | sign-off size (r17) |
| Top flops (20 chains of 1,500) | at most 12,688 | 12,345 registers; chains of 1,482 to 1,483 | sign-off (r17); `make check-floorplan` (r17) |
| Scan shift through every chain | pass | bank 4 of 4, top 20 of 20 (final netlists with the banks inside) | `make check-scan` (r17) |
| Die area | bank at most 28,600 um2, top at most 166,000 um2 | bank 146.88 x 194.40 um (28,553 um2); top 410.94 x 403.92 um (165,987 um2) | sign-off goals (r17) |
| Bank utilization | 52% | 51.7% routed, 51.3% of the core at placement | bank sign-off, `make check-floorplan` (r17) |
| Bank setup and hold WNS | 0 | +5.6 ps (SS), +9.4 ps (FF) | bank sign-off (r17) |
| Bank clock insertion, skew (the bank alone) | at most 250 ps, 50 ps (the bank's share of the 100 ps) | 223.3 ps, 36.5 ps at SS; 131.9 ps, 22.0 ps at FF | `make clock-report FLAT_DESIGN=l2tlb_bank` (r14b, whose sign-off figures the bank of r16 and r17 repeats; not run on either) |
| Bank static IR drop, power | at most 1% | 0.39%; 15.8 mW at TT (estimate) | bank sign-off (r17) |
| Top setup and hold WNS, sign-off (bank views) | 0 | setup +23.0 ps, hold +8.3 ps, all modes and corners | sign-off (r17) |
| Setup WNS, flat | 0 | `func` +23.0 ps (SS), +196.8 ps (FF); `shift` +5,398.8 ps, +6,056.7 ps | `make flat` (r17) |
| Hold WNS, flat | 0 | `func` +25.0 ps (SS), +7.9 ps (FF); `shift` +25.0 ps, +6.5 ps | `make flat` (r17) |
| Clock insertion, flat | at most 600 ps | 459.8 ps at SS, 294.1 ps at FF | `make clock-report` (r17) |
| Clock skew, flat | at most 100 ps (80 ps aimed) | 69.7 ps at SS, 45.6 ps at FF | `make clock-report` (r17; 82.9 ps at SS in r16) |
| Bank clock pin latency | at most 280 ps, within 20 ps | at most 252.0 ps within 13.8 ps (SS); 167.0 ps within 10.3 ps (FF) | `make clock-report` (r17; within 15.5 ps at SS in r16, 3.1 ps in r15) |
| SRAM hold, flat, FF | 0 | +8.3 ps at a 2 MiB array SRAM (lane 3) | `make clock-report` (r17) |
| Clock slew at TT | at most 60 ps | bank 38.5 ps; top 47.8 ps | sign-off (r17; top 46.8 ps in r16, 64.8 ps in r14) |
| Top aspect ratio, channel | at most 1.2, at most 12 um | 1.02, 10.80 um | `make check-floorplan` (r17) |
| SLVT share | at most 28% each level | bank 2.2%, top 0.0% | `make check-floorplan` (r17) |
| Top static IR drop | at most 2% | 1.43% (10 mV) on VSS and on VDD | sign-off (r17, bump sites as sources) |
| Top power | | 84.4 mW at TT on the workload run, SRAMs at 1.5 mW each (estimate) | sign-off (r17) |
| Top DRC, LVS, router violations | pass, 0 | DRC pass, LVS pass, 0 | sign-off (r17) |
| Top data pin slew | at most each view's limit | 33.97 ps at `u_bank3/issue_ppn[1]` (SS) against the bank view's 40 ps | sign-off electrical (r17; 40.08 ps in r14) |

Closed in release 1.3: the repeated walk of a key behind a region walk
and the ready outputs at reset (r16, bench cases failing on the RTL
before), the specification's miss bound and the places that a reader
had to guess, and a build of both levels from an empty folder (r16).
Closed since 1.3, in the documents alone: the miss bound counts every
cycle in which a packet holds the packet channel or a walker message
waits, and the models chapter marks where its choices differ from the
specification. Closed since 1.3 in the bench: with a 2 MiB entry's
space compared on one bit, the bench passed all 12 runs; `case_spaces`
now looks up one address in two spaces that differ in one bit, in each
array, and `directed_b` fails on that fault (tests/cases/mutants,
`space_2m`). Closed in r17: the flat skew aim (69.7 ps at SS against
the 80 ps aimed at; 82.9 ps in r16, from the top's unbalanced clock
gates).
Closed before: the bank's skew share (r14), the top's clock slew at TT
and its bank input slews (r15), specification, RTL at full size (WAYS =
8) and RTL freeze, bench and protocol models, coverage and mutants at
both levels, the hand-off views and their check. Open, none of it in
`signoff/pending`:

- `signoff run --release` on r17's build (not run; it passed on release
  1.3's build, r16).
- The bench with `case_spaces` has not run on the synthesized or final
  netlists; the sign-off's gatesim last ran at r17, before the case.
- The four bank clock pins lie within 13.8 ps at SS (3.1 ps in r15): the
  trunk's last nets, of equal resistance, carry 6.4 to 14.4 fF of
  extracted capacitance with their neighbours' coupling (runs/r17). They
  have no non-default rule.
- The tree stage's mirroring step gives one of two results on the same
  input (runs/r13).
- The bank's two reset mutants survive (below the specified reset
  length).
- The protocol models do not count walks, so a repeated walk shows only
  in the bench. Three of their choices differ from the specification
  (the models chapter, Choices made in the models): a key repeated behind
  a region walk is walked for each copy, a walk matched by an
  invalidation is sent again at once, and a lookup reads the set as
  written up to its edge I+2.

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
| `make bus-report` | each bus's paths, slack, stations and clock insertion, and the bank port budgets, from flat timing; `scripts/bus_plan_update.py` writes them into the bus plan, and `make bus-plan-selftest` (in CI) checks that the plan holds r17's report and that the updater stops on bad reports |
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
- `doc/release_notes.rst`: releases 1.0 to 1.3, their verdicts and open items
- `runs/index.rst`: the table of runs and their records

## Open items

`signoff/pending` is empty. The items still open are listed above and in
`doc/release_notes.rst`.
