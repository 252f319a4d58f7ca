Bus plan
========

The top's own logic lies in the 110 um spine between the two columns of
banks. Its centre zone, at the middle of the 408.24 x 403.92 um die
(204.1, 202.0 um), holds the port registers, the ingress with the issue
registers, the merge, the miss queue, the walker interface and the clock
root. Every bus of the block runs between that zone and a bank, a 2 MiB
SRAM or a group of pins. The banks take their interface pins (``issue_*``,
``result_*``, ``clk``, ``rst_n``, ``scan_*``) between 65 and 130 um up the
edge that faces the spine, on M4. The 2 MiB SRAMs stand in the spine's
corners with their M4 pins toward the centre line.

Lengths are Manhattan distances from the centre of the die to the pins at
the far end, taken from the floorplan of the specification. The top routes
signals on M2 to M7. A bank uses M1 to M6, so a top wire can cross a bank
only on M7.

Buses
-----

Slack is the worst of each bus in ps, in ``func`` mode, from flat timing
of the routed top after its ECO stage (run r08, ``make flat``: both
levels' final netlists and extracted parasitics). The scan row is from
flat trial 1 (described below), in ``shift`` mode. Timing through the
SRAMs rests on their typical-only views, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Bus
     - From and to
     - Bits
     - Length (um)
     - Layers
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Core request
     - ``core<p>_req_*`` pins to the port request registers; ready back
     - 4 x 82
     - 202 to 252
     - M5 and M7 pins on the north and south edges, M2 to M7 in the spine
     - 162.5
     - 29.6
     - 334.8
     - 9.9
   * - Core response
     - port response FIFOs to ``core<p>_rsp_*`` pins; ready back
     - 4 x 66
     - 202 to 252
     - M5 and M7 pins on the north and south edges, M2 to M7 in the spine
     - 127.7
     - 78.7
     - 341.9
     - 23.1
   * - Issue
     - issue registers to the bank input registers
     - 4 x 122
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 439.8
     - 131.1
     - 704.1
     - 46.9
   * - Result
     - bank result registers to the port response FIFOs and miss FIFOs
     - 4 x 49
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 35.5
     - 264.2
     - 453.5
     - 148.3
   * - 2 MiB array inputs
     - issue registers and the merge's key copy to the 2 MiB array
     - 4 x 103
     - 174 to 222
     - M2 to M7 in the spine, M4 at the SRAM pins
     - 138.2
     - 41.3
     - 542.0
     - 12.1
   * - 2 MiB array outputs
     - 2 MiB result registers to the port response FIFOs and miss FIFOs
     - 4 x 40
     - 174 to 222
     - M2 to M7 in the spine, M4 at the SRAM pins
     - 68.6
     - 55.3
     - 469.8
     - 21.7
   * - Walker request
     - walker interface to ``walker_req_*`` pins; ready back
     - 82
     - 204 to 209
     - M4 and M6 pins on the east edge, M2 to M7 in the channel between
       ``u_bank1`` and ``u_bank3``
     - 2.3
     - 104.9
     - 170.0
     - 57.0
   * - Walker packet
     - ``walker_pkt_*`` pins through the feedthrough of ``u_bank1`` to the
       walker interface; ready back
     - 130
     - 218 to 258, 147 of them inside ``u_bank1``
     - M4 and M6 pins on the east edge, M2 to M6 in ``u_bank1``, M2 to M7
       in the spine
     - 50.5
     - 67.3
     - 196.2
     - 31.8
   * - Reset
     - reset distribution register to each bank's local reset register
     - 4 x 1
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 428.1
     - 313.9
     - 690.7
     - 157.4
   * - Scan
     - ``scan_in`` pins to each bank's four chains, and on to top chain
       flops (the order since run r08)
     - 4 x 8
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 9081.9 (shift)
     - 300.7 (shift)
     - 9421.4 (shift)
     - 136.2 (shift)

The same buses seen from the bank's ports, with the bank's own SDC, give
the slack below (the bank alone, as routed and extracted in r04).

.. list-table::
   :header-rows: 1

   * - Bank ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``issue_*`` in
     - 124.0
     - 32.3
     - 268.2
     - 11.6
   * - ``result_*`` out
     - 14.6
     - 124.4
     - 101.6
     - 66.7
   * - ``feed_in`` to ``feed_out``
     - 6.1
     - 66.6
     - 48.1
     - 40.5
   * - ``rst_n`` in
     - 488.4
     - 64.4
     - 575.9
     - 26.2
   * - ``scan_*`` (shift)
     - 6776.5
     - 58.2
     - 6874.0
     - 18.5

Flat trial 1 timed the top as placed in r02, with a clock tree built on it
by the stage script of r03 and parasitics estimated from placement, against
the four banks as routed and extracted in r04. Its tree clocks the 2 MiB
SRAM of lane 0 last, at 779 ps at SS, with 301 ps of skew, so its hold
figures at the ports and the 2 MiB arrays show only that the buses are
found and timed. The routed top replaces it.

Path selection
--------------

A bus's slack is that of the worst path that the queries below find, in
setup and in hold. The top is read flat with the banks as hierarchical
instances, so a bank's pins can be named in a query. The 2 MiB arrays are
flattened into the top's cells, so their buses are found by the names of
the arrays' cells, ``g_lane*.u_array2m.*``, at either end of the path.

.. list-table::
   :header-rows: 1

   * - Bus
     - Paths
   * - Core request
     - 162.5
   * - Core response
     - 127.7
   * - Issue
     - 439.8
   * - Result
     - 35.5
   * - 2 MiB array inputs
     - 138.2
       and the arrays' SRAM inputs (``*_in*``)
   * - 2 MiB array outputs
     - 68.6
       register
   * - Walker request
     - 2.3
       ``walker_req_ready``
   * - Walker packet
     - 50.5
       ``u_bank1/feed_in*``; to ``walker_pkt_ready``
   * - Reset
     - 428.1
   * - Scan, shift only
     - through ``u_bank*/scan_in*``; through ``u_bank*/scan_out*``

For the bank alone the buses are the paths from ``issue_*``, to
``result_*``, from ``feed_in*`` to ``feed_out*``, from ``rst_n``, and in
shift mode from ``scan_in*`` and to ``scan_out*``.

Flat timing
-----------

``make flat`` times the routed top with its four routed banks in one
``sta`` session for each mode (``func``, ``shift``) and corner (SS, FF), 4
threads each. A session reads the kit's LVT, RVT and SLVT Liberty of its
corner and the typical views of both SRAMs, the top's netlist and the
bank's netlist for the module ``l2tlb_bank``, and links ``l2tlb``. It reads
the top's SPEF, then the bank's SPEF once for each copy with
``read_spef -path u_bank<n>``, and then the top's SDC of the mode with
``::clock_tree_built`` set, so that clocks are propagated and port delays
count from the mean clock arrival. ``FLAT_DESIGN=l2tlb_bank`` times the
bank alone against its own SDC. On flat trial 1, about 140,000 cells, a
session took 93 to 111 s and the clock report 45 to 53 s. The bank alone
takes about 11 s.

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, which would leave every gated register untimed. The
session therefore moves the case value of ``scan_en`` from the port to the
SE pins of the flops, which leaves the gates open.

A session fails, and writes no summary, when an input file is missing or
empty, when linking leaves a black box (a module or cell that nothing
defines), when reading a SPEF gives an error or a warning, when a net that
drives a load has no parasitics (unused SRAM outputs, the tree's dummy
loads and constant nets are allowed), when a register gets no clock, and
when a bus query matches nothing or finds no path.

.. list-table::
   :header-rows: 1

   * - File in ``build/flat``
     - Contents
   * - ``<mode>_<corner>.summary``
     - one figure a line: worst slack, TNS and violating endpoints for setup
       and hold, each bus's worst setup and hold slack, the count of allowed
       drivers without parasitics, the run time in seconds
   * - ``<mode>_<corner>.paths``
     - the 10 worst setup and 10 worst hold paths, and the worst path of
       each bus
   * - ``<mode>_<corner>.unannotated``
     - every driver without parasitics
   * - ``clock_func_<corner>.summary``
     - the clock figures below and their PASS and FAIL lines
   * - ``logs/``
     - one log for each session

``make clock-report`` reads the design in the same way in ``func`` mode, at
SS and FF, and reports the clock at every flop and SRAM clock pin. Clock
gates are part of the tree and are not sinks. Insertion is the latest late
arrival and the earliest early arrival over the sinks. Skew is the spread
of the late arrivals or of the early arrivals, whichever is larger, so the
derates do not count in it. A bank's clock pin is timed at the cells that
it drives inside the bank. The report also gives the worst hold slack of
the paths that end at each SRAM's inputs. The lines are checked against the
specification's clock budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit, flat
     - Limit, bank alone
   * - Insertion
     - 600 ps
     - 250 ps
   * - Skew, any two sinks
     - 100 ps
     - 40 ps
   * - Latency at a bank clock pin
     - 280 ps
     - none
   * - Spread of the four bank clock pins
     - 20 ps
     - none
   * - Hold at an SRAM input
     - 0 ps
     - 0 ps

A FAIL line stops ``make clock-report`` only with ``STRICT=1``, so the
report can be read while timing is still open. A missing input or a figure
that cannot be measured stops it in every case.

``make flat-selftest`` runs both scripts on bad inputs written to
``build/flat/selftest`` and expects each to fail with its own message: a
SPEF path that does not exist, a bank SPEF cut short after 2,000 nets, and
a bank netlist whose module has another name. The bank alone with its good
inputs must pass.

The inputs default to ``build/l2tlb/8_final.v``, ``build/l2tlb/8_final.spef``,
``build/l2tlb_bank/8_final.v`` and ``build/l2tlb_bank/8_final.spef``, and
are set by ``TOP_NETLIST``, ``TOP_SPEF``, ``BANK_NETLIST`` and
``BANK_SPEF``. ``FLAT_MODES``, ``FLAT_CORNERS`` and ``FLAT_OUT`` narrow a
run or move its output.

Note that the top's SDC derates only ``fakeram7_64x256`` by 10%, so in
flat timing the banks' ``fakeram_256x128`` carry the 5% of the other cells.
