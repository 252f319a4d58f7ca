r01: first synthesis of both levels
===================================

Made by ``make bank-synth top-synth`` at commit 07c30db (flow/synth.tcl,
ASAP7 SS Liberty, flops mapped to DFFHQNx1, ABC for delay at 1,000 ps).
Cell counts are sign-off's ``size`` check on the synthesized netlists
(``signoff run ... --only size``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (all)
     - Logic cells
     - Flops
     - Planned cells
     - Allowed logic cells
   * - l2tlb_bank
     - 12,859
     - 11,939
     - 4,329
     - 20,000
     - 60,000
   * - l2tlb (banks not counted)
     - 65,049
     - 59,306
     - 13,698
     - 17,000 (34,000 in the limits)
     - 51,000

``WAYS`` stays at 8, the largest accepted value, because the bank at 8
ways has about 12,000 logic cells, still the nearest to the planned
20,000. Fewer ways would move it further away.

The top is over its allowance by 8,306 cells. Its flop count also breaks
the scan plan (DR-7): 16 chains carry one bank chain of 1,082 flops and a
share of the top's 13,698, so balanced chains are 1,550 flops long against
the limit of 1,500. The top may hold at most 12,688 flops. Both are taken
up in the RTL (fewer carried pipeline bits, a shared lane key for the
1 GiB compare, smaller miss FIFOs) and in the synthesis script.

From the synthesis report, the cell mix of the top is 13,698 DFFHQNx1,
8,247 AO21x1, 7,871 INVx1 and 4,892 BUFx2 among 65,057. The inverters
mostly come from the QN-only flops of the kit.
