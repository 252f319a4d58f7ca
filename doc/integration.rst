Integration notes
=================

These notes are for the chip team that places the 32 copies of ``l2tlb``
in the cluster floorplans, one copy a cluster. Every copy is the same
hardened block with the same views, and each has its own clock tap, reset,
scan chains and bump sites. Figures come from run r17 (release 1.3's
layouts with the top's clock gates balanced in its ECO), unless a section
names another run.

Views
-----

``make handoff`` collects the views in ``build/handoff`` and writes a
manifest with the size and SHA-256 digest of every file and the commit
that made it. ``make check-handoff`` checks the files against the manifest,
reads each view back with its own tool, and compares each level's Liberty
at SS and FF with flat timing of that level (the top with its banks, the
bank alone), within 10 ps an arc: setup and hold at every input, clock to
output and input to output at every output. An output's table is read at
the port's load plus the output pin's own capacitance, which stands for
the wire inside the block, as a timer reads it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``l2tlb.gds``
     - the top's layout, the four banks inside
     - the top's final stage
   * - ``l2tlb_bank.gds``
     - the bank's layout
     - the bank's final stage
   * - ``l2tlb.v``
     - one flat netlist, the top with the bank module, both SRAMs as
       black boxes
     - the top's and the bank's final netlists, merged and checked
   * - ``l2tlb_SS.spef``, ``l2tlb_FF.spef``
     - the top's parasitics
     - the top's final extraction
   * - ``l2tlb_bank_SS.spef``, ``l2tlb_bank_FF.spef``
     - the bank's parasitics, to be read once for each of ``u_bank0`` to
       ``u_bank3``
     - the bank's final extraction
   * - ``l2tlb_bank.lef``, ``l2tlb_bank_<corner>.lib``
     - the bank's abstract and its timing at SS, TT and FF
     - ``make bank-views``, one corner a session
   * - ``l2tlb.lef``, ``l2tlb_<corner>.lib``
     - the top's abstract and its timing at SS, TT and FF
     - the LEF from the routed database; the Liberty from flat timing,
       each bank as its netlist and parasitics, one ``sta`` session a
       corner
   * - ``l2tlb.func.sdc``, ``l2tlb.shift.sdc`` and the bank's two
     - the constraints that both levels were built and signed off with
     - copies of ``constraints/``

The kit has one set of RC rules, so one extraction serves every corner and
each level's SS and FF SPEF are copies of it. Both Liberty views are
written from the ``func`` SDC with ``scan_en`` free, so that the scan ports
are timed in both modes, and without the SDC's driving cells, which the
timing model would otherwise count into every arc. The top's view is also
written without the output loads, which the model would count twice, and
without derates. The bank's view is written without the SDC's output load
too: with it, its clock-to-output arcs had read up to 14.6 ps late at SS
(run r10, release 1.0.1). The top's Liberty is taken from flat timing because the
bank's views characterise each input at an ideal slew, which put the
top's setup at the walker packet inputs up to 30.6 ps early (release 1.0).
The bank's view limits the slew at every data input but ``feed_in`` to
40 ps. The SDC files
source the sign-off tool's clock arrival procedures (``at_mean_arrival``),
which a reader must provide.

Pins and neighbours
-------------------

The die is 410.94 x 403.92 um. Pin ranges are die coordinates in um. Pins
on the west and east edges are on M4 and M6, pins on the north and south
edges on M5 and M7, at least two tracks apart (``pin_plan`` in
``flow/l2tlb.tcl``). The walker packet inputs are the exception: each sits
on M4 at the height of the ``u_bank1`` pin that it feeds, 0.096 um apart.
The east edge lies 4.86 um east of ``u_bank1``, across a 2.70 um strip of
port buffers and the 2.16 um margin (see the specification's floorplan).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and range
     - Neighbour
   * - ``core0_*``, ``core1_*``
     - north, x 154 to 254
     - cores 0 and 1, abutting
   * - ``core2_*``, ``core3_*``
     - south, x 154 to 254
     - cores 2 and 3, abutting
   * - ``walker_req_*``, ``walker_pkt_ready``
     - east, y 197 to 207, in the channel between ``u_bank1`` and
       ``u_bank3``
     - the cluster's page walker
   * - ``walker_pkt_valid``, ``walker_pkt_data``
     - east, y 243.0 to 255.3, beside the south end of ``u_bank1``
     - the cluster's page walker
   * - ``clk``, ``rst_n``, ``scan_*``
     - west, y 197 to 207, in the channel between ``u_bank0`` and
       ``u_bank2``
     - cluster clock tree, reset and test controller

The block's SDC budgets the core ports at 350 ps of input and output delay,
the walker ports at 550 ps, and ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out`` at 300 ps, each against the mean clock arrival at the block's
registers, and every port at 3,000 ps in ``shift``. In flat timing of run
r17 that mean is 394.0 ps at SS and 249.8 ps at FF (``make bus-report``).
Inputs are driven by a ``BUFx4_ASAP7_75t_R``, and outputs carry 4 fF, the
walker outputs 10 fF.
The budgets assume that the neighbour registers its side of each port.
Every ready and valid output comes from a flop. Each walker packet pin
drives one ``BUFx2_ASAP7_75t_L`` of the top, fixed in the east strip in the
row at the pin's height, which drives ``u_bank1``'s feedthrough.

Clock
-----

The block has one clock, ``clk``. Its insertion, from the pin to any flop
or SRAM clock pin, is at most 600 ps. The cores and the fabric tap the same
cluster tree at the block's insertion, so that the registers on both sides
of a port see about the same edge. The port registers are clocked as
follows (``make bus-report``, run r17, ps from the edge at ``clk``).

.. list-table::
   :header-rows: 1

   * - Port registers
     - SS, earliest to latest
     - SS, mean
     - FF, earliest to latest
     - FF, mean
   * - core request
     - 325.0 to 449.4
     - 399.0
     - 205.7 to 284.7
     - 251.7
   * - core response
     - 321.3 to 456.5
     - 396.6
     - 203.4 to 288.5
     - 250.1
   * - walker request
     - 362.0 to 432.7
     - 393.8
     - 225.9 to 271.9
     - 245.9
   * - walker packet
     - 358.8 to 435.4
     - 395.2
     - 224.7 to 272.4
     - 247.9

Over the whole block the insertion is 459.8 ps at SS and 294.1 ps at FF,
with 69.7 ps and 45.6 ps of skew (``make clock-report``, run r17). A tap
near 395 ps at SS and 250 ps at FF therefore matches the port registers
within their spread. In scan shift the clock runs at 100 MHz with ``scan_en`` high,
which also enables every clock gate.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-flop
synchronizer, then the reset distribution register, and then a local reset
register in each unit and at the entry of each bank, after which every flop
is reset synchronously.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Length
     - ``rst_n`` held low for at least 8 cycles of a running ``clk``
   * - Outputs
     - every ``ready`` output low from the third rising edge after ``rst_n``
       is seen low and every ``valid`` output from the fourth, both until
       the fourth rising edge after it is seen high, and never changing
       between edges
   * - After release
     - lookups are accepted at once; the first walker request is a reset
       notice
   * - Walker
     - answers the notice with a reset acknowledge once it has retired
       every walk and closed every invalidation that it had from before the
       reset, then sends its configuration again
   * - Repeat
     - ``rst_n`` is not asserted again before the block has taken the
       acknowledge of the last reset

Until the acknowledge the block sends no walk and takes every other packet
without effect. A reset of one copy alone is allowed in traffic, and a
request accepted just before it can be lost, so its core must send it
again.

Scan
----

Each copy has 20 scan chains of SDFH flops, shifted at 100 MHz with
``scan_en`` high. Chain k below 16 enters bank k / 4 at its
``scan_in[k mod 4]`` straight from the ``scan_in[k]`` pin, runs through
that bank chain, then through a share of the top's flops to
``scan_out[k]``. Chains 16 to 19 hold top flops only. The placement stage
stitches the chains in this order and writes their lengths to
``scan_chains.txt`` at each level.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each (run r17)
   * - 0
     - 1,482 (1,082 in ``u_bank0``)
   * - 1 to 15
     - 1,483 (1,082 or 1,083 in the bank)
   * - 16 to 19
     - 1,483, all at the top

The 20 chains hold 29,659 flops, so one load takes 1,483 shift cycles,
14.83 us at 100 MHz. The 32 copies carry 640 chains in all.

Power
-----

Supplies are VDD and VSS. M8 and M9 carry the grid only and meet the
cluster's bumps on the block's own 50 um grid: 8 x 8 sites centred at
(25 + 50i, 25 + 50j) um, VDD where i + j is even and VSS where it is odd,
32 a rail. Each bump is fed as three points on an M9 strap of its net under
a 16 um pad, 96 points a rail, listed in ``signoff/l2tlb.power.toml``
(``make power-sources`` writes it from the top's power grid). A copy's
origin must therefore lie on the cluster's bump grid.

The static drop is budgeted at TT, with each SRAM at 1.5 mW, at 1% inside
a bank and 2% at the top, each rail. Sign-off gives 0.39% in the bank
and 1.43% at the top on both rails (10 mV on each, run r17), from the
block's own 96 points a rail. The block draws 84.4 mW at TT on the
workload run (r17), an estimate.

Figures on the SRAMs' typical-only views
----------------------------------------

The kit's SRAM models (``fakeram7_64x256`` at the top, ``fakeram_256x128``
in the banks) have a typical view only. Every figure below rests on it and
is an estimate:

- every timing arc through an SRAM, at every corner, in both Liberty views
  and in flat timing: the 2 MiB array buses, the banks' lookups, the SRAM
  hold margins, and the SDCs' doubled derate of 10% on the SRAMs;
- the clock insertion and skew, which include the SRAMs' clock pin loads;
- the power of 84.4 mW, with each SRAM counted at a fixed 1.5 mW;
- the static IR drop of both levels, which rests on that power.
