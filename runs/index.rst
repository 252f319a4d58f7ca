Runs
====

Every run that decided something, at both levels, in the order made.
Timing is at SS in ``func`` with OCV and uncertainty: with ideal clocks
up to placement, with the built tree and extracted parasitics after
routing. Figures that rest on the SRAMs' typical-only views
(derated 10%) are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01-first-synthesis
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - bank 2,207 um2 of cells; top logic 59,306 cells
   * - r02-first-placement
     - l2tlb_bank
     - placement
     - -10.7
     - -225.9
     - not run
     - not run
     - not run
     - 14,081 um2 (52.0%)
   * - r02-first-placement
     - l2tlb
     - placement
     - -32.2
     - -1,138.9
     - not run
     - not run
     - not run
     - 408.24 x 406.08 um die
   * - r03-area-and-bank-route
     - l2tlb
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 49,310 logic cells, 12,265 flops
   * - r03-area-and-bank-route
     - l2tlb_bank
     - routed, final
     - -13.8
     - -13.8
     - +2.4 (FF)
     - 0
     - 0 router violations
     - 14,299 um2 (53%)
   * - r04-bank-clock-gates
     - l2tlb_bank
     - sign-off
     - +6.1
     - 0
     - +4.8 (FF)
     - 0
     - 0 router violations, drc passed
     - 51.8%
   * - r05-top-clock-and-first-route
     - l2tlb
     - clock tree; global route failed
     - -9.8
     - -158
     - -108 (FF)
     - 14,311
     - not run
     - 408.24 x 403.92 um die
   * - r06-walker-skid-and-top-route
     - l2tlb
     - global route, repaired; detailed route not finished
     - +10.9
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 408.24 x 403.92 um die
   * - r07-top-routed
     - l2tlb
     - routed, final, flat timing
     - -4.9
     - -4.9
     - -13.3 (FF)
     - 0
     - 0 router violations; DRC not run
     - 408.24 x 403.92 um die

   * - r08-top-eco
     - l2tlb
     - ECO stage, final, full sign-off, flat timing
     - +4.2 (sign-off); -3.1 (flat)
     - 0 (sign-off); -3.1 (flat)
     - +4.7 (sign-off); +5.0 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - 408.24 x 403.92 um die, 80.8% with the macros

   * - r09-closure
     - both
     - top rebuilt from its floorplan, ECO, final, ``make signoff``
     - +12.5 (sign-off); +16.1 (flat)
     - 0
     - +5.8 (sign-off); +5.0 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - 410.94 x 403.92 um die (165,987 um2)

   * - r10-clean-build
     - both
     - both levels from an empty folder, ``make signoff``, ``make handoff``
     - +12.5 (sign-off); +16.1 (flat); databases identical to r09's
     - 0
     - +5.8 (sign-off); +5.0 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - as r09

   * - r10b (trial)
     - both
     - output buffers at their pins, 3 threads: bank routed, top to global route
     - -0.6 (bank route); -11.6 (top global route)
     - not compared
     - +4.8 (top global route)
     - 0
     - not run
     - as r09

   * - r11-next-build
     - l2tlb_bank
     - branch ``next-build`` with the ECO stage, routed, final; SIGNOFF PASS
     - +5.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - pass (sign-off drc and lvs)
     - 28,553 um2 die, 2,688.2 um2 of cells

   * - r11-next-build
     - l2tlb
     - branch ``next-build``, routed, two ECO rounds, final; SIGNOFF FAIL on clock slew (85.1 ps at TT, 13 pins)
     - +14.2 (sign-off); +14.2 (flat)
     - 0
     - +8.5 (sign-off); +8.5 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - as r09 (165,987 um2 die)

   * - r11c, r11d (trials)
     - both
     - tree stage only, placement parasitics: leaf window in the bank (r11c), register leaf split in the top (r11d)
     - not compared
     - not compared
     - not compared
     - not run
     - not run
     - as r11

   * - r12-leaf-split
     - l2tlb
     - branch ``next-build-2``: tree stage with four leaves split, routing stage stopped (GRT-0116 after repair)
     - +13.5 (tree)
     - 0 (tree)
     - +8.3 (tree)
     - 0 at the first global route; congestion after repair
     - not run
     - as r11

   * - r13-leaf-move (r13a)
     - l2tlb
     - branch ``next-build-3`` at eeed667: the routing stage's fallback routed the repaired top in full (GRT-0116 in the incremental route); detailed route clean; stopped in the ECO (one split leaf 68 to 91 um from its registers)
     - +3.2 (global route)
     - 0 (global route)
     - +5.0 (global route)
     - 0 (963,920 um after the fallback)
     - 0 router violations
     - as r11

   * - r13-leaf-move (r13b)
     - both
     - commit 11726bc: split leaves moved to their clusters; bank as r11, top from the tree stage, two ECO rounds, final; SIGNOFF PASS on both levels, flat timing and clock report pass
     - bank +5.2, top +16.4 (sign-off); +16.4 (flat)
     - 0
     - bank +9.0, top +7.8 (sign-off); +7.8 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - as r09 (165,987 um2 die); flat skew 75.7 ps at SS

   * - r14 (r14a)
     - l2tlb_bank
     - branch ``next-build-4`` at 6c9b48f, empty folder: gates hung by their registers' arrival, SRAMs through taps; the second ECO round had crashed at 2265cb5 (buffer removal); final stage reached
     - -2.4 (the feedthrough)
     - -2.4
     - +9.5
     - 0
     - 0 router violations
     - 28,553 um2 die; SRAM 0 clocked at 326.9 ps after five ECO delay buffers
   * - r14 (r14b)
     - both
     - commit 0cab96c, ``make signoff`` (folder begun empty in r14a): both levels to final; bank SIGNOFF PASS, top SIGNOFF FAIL (clock slew at TT 64.8 ps; one bank input at 40.08 ps against 40); flat timing and the clock report pass
     - bank +5.6, top +17.8 (sign-off); +6.5 (flat)
     - 0
     - bank +9.4, top +7.5 (sign-off); +7.5 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - as r09 (165,987 um2 die); bank skew 36.5 ps, flat skew 80.3 ps at SS
   * - r15
     - both
     - commit 7fda4a6, ``make signoff`` twice (folder copied from r14b's; bank equal to r14b's byte for byte, top from synthesis with leaves of 10 registers within 25 um and the ECO's bank input buffers): first run's top routing check killed for memory, second run SIGNOFF PASS on both levels; ``--release`` PASS on both; flat timing and the clock report pass
     - bank +5.6, top +15.9 (sign-off); +13.0 (flat)
     - 0
     - bank +9.4, top +7.7 (sign-off); +9.0 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - as r09 (165,987 um2 die); top clock slew 45.4 ps at TT, flat skew 61.0 ps at SS
   * - r16
     - both
     - commit e3956d8 (the RTL fixes of release 1.3), ``make signoff`` in a folder that started empty (bank built first at 5d025db with the same inputs): SIGNOFF PASS on both levels; flat timing, the clock report and the netlist bench pass; ``--release`` PASS on both; ``make check-handoff`` PASS
     - bank +5.6, top +16.7 (sign-off); +16.7 (flat)
     - 0
     - bank +9.4, top +5.7 (sign-off); +5.7 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - as r09 (165,987 um2 die); top clock slew 46.8 ps at TT, flat skew 82.9 ps at SS
   * - r17
     - l2tlb
     - commit 0dc3ea6 (the ECO's clock gate step), from r16's routed top; bank ECO rerun byte for byte r16's; the steps of ``make signoff`` by hand: SIGNOFF PASS on both levels; flat timing, the clock report and the netlist bench pass; ``make check-handoff`` PASS; not ``--release``. A first try (47a2ac7, stronger gates) read 83.8 ps of flat skew after its first ECO round and was stopped
     - top +23.0 (sign-off); +23.0 (flat)
     - 0
     - top +8.3 (sign-off); +7.9 (flat, FF)
     - 0
     - pass (sign-off drc and lvs)
     - as r09 (165,987 um2 die); top clock slew 47.8 ps at TT, flat skew 69.7 ps at SS

Records:

- `r01-first-synthesis.rst`
- `r02-first-placement.rst`
- `r03-area-and-bank-route.rst`
- `r04-bank-clock-gates.rst`
- `r05-top-clock-and-first-route.rst`
- `r06-walker-skid-and-top-route.rst`
- `r07-top-routed.rst`
- `r08-top-eco.rst`
- `r09-closure.rst`
- `r10-clean-build.rst` (also trial r10b)
- `r11-next-build.rst` (also trials r11c and r11d)
- `r12-leaf-split.rst`
- `r13-leaf-move.rst` (release 1.1)
- `r14-bank-clock.rst` (also trial r14a)
- `r15-top-clock.rst` (release 1.2)
- `r16-rtl-fixes.rst` (release 1.3)
- `r17-gate-balance.rst` (also the stopped first try)
