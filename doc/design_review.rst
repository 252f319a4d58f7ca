Design review
=============

The faults below were found in the plan before design work, by working
concrete cases through the requirements and the plan. A second set of
cases came from a later reading of the plan and the requirements.
The protocol models added their own findings. Each row gives the failing
case, its severity, the fix, and the test or run that covers it. Bench
cases are named as ``run/case`` of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A completion and a hit for one port reached its response register
       in the same cycle, and the missed lookup's credit was never
       returned.
     - high
     - A request holds its credit until its response is taken by the core;
       a port whose completion or replay is issued in any lane has its
       head issued in no lane in that cycle.
     - bench run ``test=directed_c`` (eight release offsets, one free FIFO entry, 20 misses on one port); the one-response-per-port check in every run
   * - DR-2
     - One core's back-pressure stopped the whole block through a
       completion waiting for a credit.
     - high
     - Completions use the credit that their request holds and never wait
       on a core. Invalidation done waits only for responses formed before
       the invalidation (second review, case 1).
     - bench run ``test=backlog`` (30 misses on port 0, core 0 held for 10,000 cycles, cores 1 to 3 progress in every 500-cycle window, done within 1,000 cycles of core 0 draining)
   * - DR-3
     - The miss queue matched only exact 4 KiB keys, so sixteen pages of
       one unmapped 2 MiB page sent sixteen walks.
     - medium
     - A miss waits on an outstanding walk of its 2 MiB region; a fill
       answers every waiting entry that it covers; fills to one set are
       serialized by two bubble cycles; a lookup in flight when a fill is
       written is replayed instead of walked.
     - bench runs ``test=directed_a`` (siblings, lookup in flight at a fill) and ``test=directed_c`` (32-page sibling stream with a 200-cycle walker: one walk); the bench's second-walk check in every run
   * - DR-4
     - An invalidation by address missed outstanding walks of large pages,
       and matched walks still answered with stale data.
     - high
     - Walks are compared on context and ``vpn[35:18]``; a matched walk's
       fill is dropped and the walk sent again.
     - bench run ``test=directed_b`` (held walk of P*512+1, invalidation of P*512+0, old 2 MiB PPN returned and never answered after done); Murphi model of the walker channel
   * - DR-5
     - After a reset of the block alone, a stale fill landed on a reused
       entry.
     - medium
     - Fills echo the whole key and are dropped on a mismatch; after reset
       no fill is accepted before the walker's reset acknowledge.
     - bench runs ``test=reset`` seeds 1 and 2 (four held walks, 8-cycle reset, stale fills returned before the acknowledge)
   * - DR-6
     - A faulting fill gave its fault to merged requests of other access
       types.
     - medium
     - The walker reports translation faults only; permissions are checked
       for each request.
     - bench run ``test=directed_a`` (store and load merged on one walk of a read-only page)
   * - DR-7
     - The top's flops broke the scan chain limit and the top's cell
       estimate.
     - high
     - 20 top chains (16 through one bank chain each, 4 of top flops only),
       at most 1,500 flops each, balanced within 10%; counts at the first
       synthesis replace the estimates.
     - first synthesis of both levels (runs/); floorplan check (20
       chains of 1,482 to 1,483 flops); every chain shifts a pattern
       through the final netlists of both levels (``make check-scan``,
       runs/r08)
   * - DR-8
     - The clock budget had no margin for the SRAM lead and the trunk.
     - medium
     - SRAM clock pins balanced with the flops in the tree stage, from the
       top's own tree only; insertion 280 ps to the bank pins and 250 ps
       inside; skew 50 ps inside a bank and 30 ps between top and banks,
       20 ps kept (the split re-derived from the flat clock report).
     - runs/r04: bank latency 204 ps mean at SS, skew 48.6 ps. runs/r11 (``make clock-report FLAT_DESIGN=l2tlb_bank`` on
       r09's bank): insertion 250.1 ps and skew 57.7 ps at SS, above the
       bank's 250 and 50 ps; 59.9 ps on r11's bank. runs/r14: the SRAMs
       fed through tap buffers and each gate hung on the leaf that suits
       its registers; the bank alone reads insertion 223.3 ps and skew
       36.5 ps at SS (131.9 and 22.0 ps at FF), within its 250 and 50 ps.
       runs/r17 (``make clock-report``, flat, final databases, the top's
       clock gates balanced in its ECO stage): insertion 459.8 ps at SS
       and 294.1 ps at FF, skew 69.7 and 45.6 ps, bank clock pins at most
       252.0 ps within 13.8 ps, SRAM hold at least 8.3 ps at FF; run r16
       read 82.9 ps at SS before that step.
       runs/r15 (``make clock-report``, flat, final databases, the top's
       leaves at 10 registers within 25 um): insertion 455.3 ps at SS and
       286.5 ps at FF, skew 61.0 and 39.7 ps (limit 100, 80 aimed), bank
       clock pins at most 253.1 ps within 3.1 ps, SRAM hold at least
       9.6 ps at FF. runs/r14: flat skew 80.3 and 59.1 ps (0.3 ps over the
       aim at SS, between two of the top's own registers). runs/r13: flat skew 75.7 and 57.6 ps, SRAM hold
       at least 7.8 ps at FF. runs/r09: skew 88.0 and 71.7 ps, bank
       clock pins at most 261.0 ps within 5.5 ps, SRAM clocks 428.9 to
       448.4 ps against a flop mean of 432.7 ps after the tree stage,
       SRAM hold at least 5.8 ps at FF; the ECO made no clock repair
   * - DR-9
     - The bank's middle band could not hold the valid and LRU arrays.
     - medium
     - Valid flops in each pair's compare channel, the LRU array in the
       interface strip, the band keeps the way select.
     - bank placement (runs/)
   * - DR-10
     - The walker's 212 pins nearly filled the east opening of the
       channel.
     - medium
     - The inbound packet passes through the feedthrough of ``u_bank1``;
       only the request bus and ``walker_pkt_ready`` use the east channel.
       Each packet port has a buffer fixed in a 2.70 um strip of rows east
       of ``u_bank1``, at the height of its ``feed_in`` pin.
     - top pin placement (runs/r02, r05); the feedthrough takes 134 ps of
       its 150 ps in the routed bank (r04); buffers that the placer moved
       into the channel overflowed the first global route (r05); with the
       strip, global route has no overflow (r09) and sign-off's
       port_buffers item passes (r09)
   * - DR-11
     - The IR-drop case counted each SRAM at about 4.3 mW.
     - medium
     - Sign-off reads SRAM Liberty copies without internal power and adds
       1.5 mW for each SRAM.
     - bank sign-off (runs/r04): run-time SRAM views without internal
       power (scripts/macro_lib.py), 15.7 mW and 0.43% static drop; top
       sign-off (runs/r08) with the bump sites as sources
       (signoff/l2tlb.power.toml): 83.3 mW at TT, static drop 1.43%
       against 2% (estimates: the SRAMs have typical views only)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - A hit response waiting in a full FIFO carried a translation that an
       invalidation had removed, and done was sent before the core took
       it.
     - high
     - Invalidation done waits until every response formed before the
       invalidation took effect has been taken by its core. The walker
       channel goes on taking fills meanwhile.
     - bench run ``test=directed_b`` (a hit held in port 0's FIFO when its page is invalidated)
   * - SR-2
     - Credits returned at the FIFO write let a thirteenth lookup reach a
       full FIFO.
     - high
     - A credit returns when the core takes the response.
     - bench run ``test=directed_c`` (12 hits into a full FIFO under ``rsp_ready`` low)
   * - SR-3
     - An entry answered by another walk's fill was reused and then took
       its own stale fill.
     - high
     - Such an entry is kept out of use and out of every match until its
       own fill returns and is dropped.
     - bench run ``test=directed_b`` (stale second walk of a global page) and ``test=directed_a`` (dropped fill of an answered entry)
   * - SR-4
     - An address invalidation missed a walk of another ASID that returned
       a global page.
     - high
     - Address invalidations compare outstanding walks without the ASID.
     - bench run ``test=directed_b`` (global page invalidated by address under ASID 1 while ASID 2's walk is out)
   * - SR-5
     - After a reset alone, an old fill of another space, or of a key that
       was asked again, answered a new request; an invalidation accepted
       before the reset never got its done.
     - high
     - The fill echoes the space too. After reset the block sends a reset
       notice and drops every packet until the walker's acknowledge, which
       the walker sends after retiring old walks and closing old
       invalidations.
     - bench runs ``test=reset`` seeds 1 and 2 (same key in another space, stale fills and a configuration before the acknowledge)
   * - SR-6
     - Holding ready and valid low while ``rst_n`` is low needs gating by
       the raw reset, which can change outputs between clock edges.
     - medium
     - Ready and valid are driven from flops reset by the synchronized
       reset. They fall within 4 cycles of ``rst_n`` falling; the minimum
       reset length is 8 cycles.
     - every bench run checks that ready and valid change only at clock edges, fall from the third edge (ready) or the fourth (valid) after ``rst_n`` is seen low and stay low until the fourth edge after it is seen high, and a reset run holds every request valid and the packet valid high across the edges at which ready falls

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PM-1
     - A second reset during the reset handshake made the block take the
       first acknowledge for the second notice, and a later invalidation
       could be closed early.
     - medium
     - ``rst_n`` is not asserted again before the acknowledge of the last
       reset is taken (an obligation of the cluster).
     - ``make model``, run walker_reset; bench runs ``test=reset`` seeds 1 and 2 (a second reset on the first edge allowed after the acknowledge, with an invalidation cut off at four points; the bench fails if it asserts ``rst_n`` before the acknowledge)
   * - PM-2
     - An invalidation sent between the notice and the acknowledge was
       dropped, and a walker waiting for its done hung.
     - high
     - The acknowledge closes every invalidation sent before it.
     - ``make model``, run walker_reset; bench runs ``test=reset`` seeds 1 and 2 (an invalidation while the notice is held and after it is taken: no done, no response before the acknowledge, the new translation afterwards)
   * - PM-3
     - A miss taken by the miss queue between a fill's answer and its
       array write sent a second walk.
     - medium
     - A fill holds the packet channel and the miss queue until it is
       written; until then a covered miss is answered by it.
     - ``make model``, run lookup_full; bench second-walk check in every run
   * - PM-4
     - A completion in one lane and a replay of the same port in another
       reached the port at one edge.
     - high
     - At most one completion or replay for a port a cycle over all lanes.
     - ``make model``, run lookup_lane_ports; bench one-response check in every run
   * - PM-5
     - Replays needing lane room deadlocked behind a full miss FIFO.
     - high
     - A replay waits in a parked register that holds its lane.
     - ``make model``, run lookup_entries; bench runs ``test=random``
   * - PM-6
     - The ordering table promised no second walk after a faulting fill.
     - low
     - The table now says the lookup is walked again when nothing is
       installed.
     - ``make model``, run lookup_full
