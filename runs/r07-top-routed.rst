r07: top routed, first timing of the whole block
================================================

The top with the walker skid register (commit 9d6a8ea's netlist and
r06's placement and tree), routed alone with ``make top-final`` at 14
threads, then the final stage with the block-black-box fix of commit
e868b28. Then ``make flat clock-report`` (4 threads, one sta session a
mode and corner, both levels' final netlists and the flow's extracted
parasitics, the bank's with ``-path``) and ``signoff run
signoff/l2tlb.toml --only slack,clocks``, which times the top with the
bank's Liberty views. Timing through the SRAMs rests on their typical-only
views, derated 10%, so every figure here is an estimate.

Routing. Global routing converged without overflow. Detailed routing went
from 19,958 violations after its first pass to 2,688, 1,736, 33, 2, 1, 1
and 0, in about 30 minutes and 34 GB. The GDS holds 170 cells. The first
final stage stopped on the bank's empty SRAM cells, which the top now
allows as the bank's black boxes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat (both levels)
     - Sign-off, top with bank views
   * - setup WNS, func, SS
     - -4.9 ps, 1 endpoint
     - -4.9 ps, 1 of 27,053 endpoints
   * - hold WNS, func, SS
     - +21.0 ps
     -
   * - setup WNS, func, FF
     - +173.8 ps
     -
   * - hold WNS, func, FF
     - -13.3 ps, 2 endpoints
     - -13.3 ps, 2 endpoints
   * - setup WNS, shift, SS and FF
     - +5,454.7 ps and +6,129.3 ps
     -
   * - hold WNS, shift, SS and FF
     - +23.7 ps and -13.3 ps
     - -13.3 ps at FF
   * - insertion, SS and FF
     - 486.4 ps and 341.3 ps (limit 600 ps)
     -
   * - skew, SS and FF
     - 117.7 ps (over the 100 ps limit) and 99.5 ps
     -
   * - bank clock pins, SS
     - at most 262.5 ps, within 15.0 ps
     -
   * - SRAM hold, FF
     - -13.3 ps at the lane 3 2 MiB SRAM
     -

The misses:

.. code-block:: text

   fail setup/func/SS: -0.004859 ns, u_walker.packet[2]$_DFFE_PP_/QN to u_missq.head_seen_q$_DFF_P_/D
   fail hold/func/FF: -0.013274 ns, g_lane[3].u_array2m.write_3$_SDFF_PN0_/QN to g_lane[3].u_array2m.u_sram.u_ram/we_in

The hold miss is at the write enable of one top SRAM, the case DR-8 keeps
room for delay cells for; the flow's hold repair did not reach it, and
its cause has not been read further. The skew at SS is measured from that
SRAM's clock pin to the reset synchronizer beside the west pin. The setup
miss is one path from the walker packet buffer into the miss queue. All three are open, for an ECO stage on the routed database.
The full sign-off of the top (DRC, LVS, IR drop, power, gate-level
simulation) was not run.

Bus slack from the flat ``func`` sessions (ps), as the summaries give it:

.. code-block:: text

   bus                   SS setup  SS hold FF setup  FF hold
   core_request            155.3     21.0    328.7      7.3
   core_response           117.2     74.0    334.5     14.8
   issue                   430.9    130.4    689.5     46.2
   result                   23.8    265.6    451.9    149.2
   array_2m_in             132.7     41.3    536.3     11.7
   array_2m_out             62.8     54.8    464.6     21.5
   walker_request           11.7    105.5    173.8     56.6
   walker_packet            50.0     66.9    195.0     29.1
   reset                   431.4    309.8    692.6    155.1

.. image:: l2tlb_route.png
