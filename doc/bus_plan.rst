Bus plan
========

The top's own logic lies in the 110.16 um spine between the two columns of
banks. Its centre zone, in the middle of the spine (204.1, 202.0 um), holds
the port registers, the ingress with the issue registers, the merge, the
miss queue, the walker interface and the clock root. Every bus of the block runs between that zone and a bank, a 2 MiB
SRAM or a group of pins. The banks take their interface pins (``issue_*``,
``result_*``, ``clk``, ``rst_n``, ``scan_*``) between 65 and 130 um up the
edge that faces the spine, on M4. The 2 MiB SRAMs stand in the spine's
corners with their M4 pins toward the centre line.

Lengths are Manhattan distances from the middle of the spine to the pins
at the far end, taken from the floorplan of the specification and, for the
walker packet, from the port positions of run r09. The middle of the spine
lies 1.35 um west of the die's centre, since the east strip of the
410.94 um die is on one side only. The top routes signals on M2 to M7. A
bank uses M2 to M6, so a top wire can cross a bank only on M7.

Buses
-----

Slack is each bus's worst in ps, in ``func`` mode unless the row says
``shift``, from ``make bus-report`` on the final netlists and extracted
parasitics of both levels of run r17. The sessions read the SRAMs'
typical-only views at every corner, so every timing figure of this
chapter is an estimate. Paths that start or end at an SRAM, those of the
2 MiB array buses among them, depend on those views most, and every clock
arrival includes the SRAMs' clock pin loads. A station is a register rank
that a word can pass between the bus's two ends (see Stations and clock
insertion below).

.. list-table::
   :header-rows: 1

   * - Bus
     - From and to
     - Bits
     - Length (um)
     - Layers
     - Stations
     - Feedthrough
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Core request
     - ``core<p>_req_*`` pins to the port request registers; ready back
     - 4 x 82
     - 202 to 252
     - M5 and M7 pins on the north and south edges, M2 to M7 in the spine
     - 1
     - none
     - 197.0
     - 28.0
     - 381.2
     - 7.9
   * - Core response
     - port response FIFOs to ``core<p>_rsp_*`` pins; ready back
     - 4 x 66
     - 202 to 252
     - M5 and M7 pins on the north and south edges, M2 to M7 in the spine
     - 0
     - none
     - 110.0
     - 59.4
     - 329.7
     - 21.7
   * - Issue
     - issue registers to the bank input registers
     - 4 x 122
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 0
     - none
     - 397.6
     - 153.4
     - 682.0
     - 68.3
   * - Result
     - bank result registers to the port response FIFOs and miss FIFOs
     - 4 x 49
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 0
     - none
     - 29.3
     - 226.3
     - 457.4
     - 108.6
   * - 2 MiB array inputs
     - issue registers and the merge's key copy to the 2 MiB array
     - 4 x 103
     - 174 to 222
     - M2 to M7 in the spine, M4 at the SRAM pins
     - 0
     - none
     - 164.3
     - 43.5
     - 544.7
     - 9.9
   * - 2 MiB array outputs
     - 2 MiB result registers to the port response FIFOs and miss FIFOs
     - 4 x 40
     - 174 to 222
     - M2 to M7 in the spine, M4 at the SRAM pins
     - 0
     - none
     - 101.6
     - 55.8
     - 506.7
     - 21.9
   * - Walker request
     - walker interface to ``walker_req_*`` pins; ready back
     - 82
     - 207 to 212
     - M4 and M6 pins on the east edge, M2 to M7 in the channel between
       ``u_bank1`` and ``u_bank3``
     - 1
     - none
     - 30.2
     - 61.0
     - 201.5
     - 32.3
   * - Walker packet
     - ``walker_pkt_*`` pins through a port buffer in the east strip and
       the feedthrough of ``u_bank1`` to the walker interface; ready back
     - 130
     - 248 to 260, 147 of them inside ``u_bank1``
     - M4 pins on the east edge at the heights of the ``feed_in`` pins, M2
       to M6 in ``u_bank1``, M2 to M7 in the spine
     - 0
     - ``u_bank1``
     - 52.9
     - 65.0
     - 196.8
     - 34.2
   * - Feedthrough
     - ``u_bank1`` ``feed_in`` pins on its outer edge to its ``feed_out``
       pins on the interface edge, 8 to 48 um up
     - 129
     - 147
     - M4 at the bank pins, M2 to M6 inside the bank
     - 0
     - ``u_bank1``: ``feed_in[128]`` takes ``walker_pkt_valid`` and
       ``feed_in[127:0]`` take ``walker_pkt_data``, each from its port
       buffer, and ``feed_out`` goes to the walker interface. ``u_bank0``,
       ``u_bank2``, ``u_bank3``: every ``feed_in`` pin tied low by a
       ``TIELOx1_ASAP7_75t_L``, every ``feed_out`` pin open
     - 52.9
     - 65.0
     - 196.8
     - 34.2
   * - Reset
     - reset distribution register to each bank's local reset register
     - 4 x 1
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 0
     - none
     - 382.7
     - 247.4
     - 671.9
     - 123.3
   * - Scan (``shift``)
     - ``scan_in`` pins to each bank's four chains, and on from the bank's
       ``scan_out`` pins to top chain flops
     - 4 x 8
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 0
     - none
     - 6350.4
     - 66.2
     - 6629.4
     - 20.2
   * - Scan enable (``shift``)
     - ``scan_en`` pin to the test enable of every clock gate, 1,038 at the
       top and 278 in each bank
     - 1
     - the whole die
     - M4 or M6 pin on the west edge, M2 to M7 at the top, M4 at the bank
       pins
     - 0
     - none
     - 5398.8
     - 323.7
     - 6056.7
     - 194.6

The walker packet and the feedthrough rows share their worst paths, since
every packet path runs through the feedthrough. Each packet input passes
one ``BUFx2_ASAP7_75t_L`` of the top before the bank. The placement stage
fixes it in the east strip, in the row at the height of its ``feed_in``
pin, and puts the port on M4 at that height, so that port, buffer and bank
pin line up. Both nets are kept out of repair. The feedthrough's own
delay, from a ``feed_in`` pin's first cell in ``u_bank1`` to the
``feed_out`` pin's driver, is at most 131.1 ps at SS and 85.3 ps at FF,
against the specification's 150 ps.

``func`` mode times the scan paths too, since it times the scan input of
every flop. There the scan bus has 43.7 ps of setup and 66.2 ps of hold at
SS, 325.4 ps of setup and 20.2 ps of hold at FF. Each chain is stitched in
the placement stage in the order of the RTL (port, bank chain, top flops,
``scan_out``), so the path from a ``scan_in`` pin to its bank is placed
and repaired like any other bus. The scan inputs of the banks still arrive
furthest beyond their budget of all bank pins (see Partition budgets).

Stations and clock insertion
----------------------------

A station is a register rank that a word can pass between a bus's two
ends. The block has two, both skid registers, which a word enters only
while the register ahead of it is full: the port request skid register
(``g_port*.u_port.skid_*``) between the ``core<p>_req_*`` pins and the
port's head register, and the walker request skid register
(``u_walker.skid_*``) between the miss queue's walk selection and the
walker output register. No bus has a pipeline station for distance, so
the sixth cycle that the specification keeps for one is unused.

The table gives the clock arrival at every register at either end of each
bus, stations included, from the same run: the earliest early arrival, the
latest late arrival and the mean of the registers' midpoints, in ps from
the edge at the ``clk`` port. The registers are those at which the bus's
paths start or end. For scan enable they are the clock gates, timed at
their clock pins.

.. list-table::
   :header-rows: 1

   * - Bus or station
     - Registers
     - Clock at SS
     - Clock at FF
   * - Core request
     - 706
     - 325.0 to 449.4, mean 399.0
     - 205.7 to 284.7, mean 251.7
   * - station ``g_port*.u_port.skid_*``
     - 324
     - 354.6 to 449.4, mean 401.3
     - 222.7 to 284.7, mean 252.7
   * - Core response
     - 346
     - 321.3 to 456.5, mean 396.6
     - 203.4 to 288.5, mean 250.1
   * - Issue
     - 1104
     - 342.8 to 452.0, mean 387.4
     - 215.6 to 286.5, mean 245.0
   * - Result
     - 3144
     - 318.3 to 459.5, mean 393.3
     - 199.5 to 290.6, mean 248.3
   * - 2 MiB array inputs
     - 812
     - 344.9 to 457.1, mean 397.2
     - 215.8 to 291.5, mean 250.3
   * - 2 MiB array outputs
     - 2705
     - 348.6 to 459.5, mean 397.8
     - 217.7 to 290.6, mean 250.6
   * - Walker request
     - 160
     - 362.0 to 432.7, mean 393.8
     - 225.9 to 271.9, mean 245.9
   * - station ``u_walker.skid_*``
     - 80
     - 363.5 to 432.7, mean 394.5
     - 227.2 to 271.9, mean 246.5
   * - Walker packet
     - 130
     - 358.8 to 435.4, mean 395.2
     - 224.7 to 272.4, mean 247.9
   * - Feedthrough
     - 130
     - 358.8 to 435.4, mean 395.2
     - 224.7 to 272.4, mean 247.9
   * - Reset
     - 5
     - 343.1 to 417.2, mean 379.3
     - 217.5 to 263.1, mean 239.9
   * - Scan
     - 48
     - 346.2 to 445.2, mean 391.1
     - 218.3 to 283.2, mean 248.4
   * - Scan enable
     - 2189
     - 313.7 to 423.0, mean 359.9
     - 199.2 to 274.4, mean 230.4

The latest arrival is 459.5 ps at SS, at registers of the result bus and
of the 2 MiB array outputs, and 291.5 ps at FF, at registers of the 2 MiB
array inputs. The specification's insertion cap of 600 ps therefore covers
every station and every bus end with 140.5 ps to spare. The stations
themselves are clocked by 449.4 ps (port request skid registers) and
432.7 ps (walker request skid registers) at SS.

Path selection
--------------

A bus's slack is that of the worst path that its queries find, in setup
and in hold, and its path count is the number of endpoints with a setup
path. The top is read flat with the banks as hierarchical instances, so a
bank's pins can be named in a query. The 2 MiB arrays are flattened into
the top's cells, so their buses are found by the names of the arrays'
cells, ``g_lane*.u_array2m.*``, at either end of the path. Each query
below is one ``find_timing_paths`` search, and a bus's figures are the
worst over its queries.

.. list-table::
   :header-rows: 1

   * - Bus
     - Modes
     - Queries
     - Paths (r17)
   * - Core request
     - ``func``
     - ``-from`` ports ``core*_req_valid core*_req_data*``;
       ``-to`` ports ``core*_req_ready``
     - 710
   * - Core response
     - ``func``
     - ``-to`` ports ``core*_rsp_valid core*_rsp_data*``;
       ``-from`` ports ``core*_rsp_ready``
     - 350
   * - Issue
     - ``func``
     - ``-through`` pins ``u_bank*/issue_*``
     - 616
   * - Result
     - ``func``
     - ``-through`` pins ``u_bank*/result_*``
     - 2,948
   * - 2 MiB array inputs
     - ``func``
     - ``-from`` every register clock pin outside ``g_lane*.u_array2m.*``
       ``-to`` every register and SRAM data pin inside it
     - 842
   * - 2 MiB array outputs
     - ``func``
     - ``-from`` every register and SRAM clock pin inside
       ``g_lane*.u_array2m.*`` ``-to`` every data pin outside it
     - 2,548
   * - Walker request
     - ``func``
     - ``-to`` ports ``walker_req_valid walker_req_data*``;
       ``-from`` port ``walker_req_ready``
     - 239
   * - Walker packet
     - ``func``
     - ``-from`` ports ``walker_pkt_valid walker_pkt_data*``
       ``-through`` pins ``u_bank1/feed_in*``; ``-to`` port
       ``walker_pkt_ready``
     - 131
   * - Feedthrough
     - ``func``
     - ``-through`` pins ``u_bank1/feed_in*`` ``-through`` pins
       ``u_bank1/feed_out*``
     - 130
   * - Reset
     - ``func``
     - ``-through`` pins ``u_bank*/rst_n``
     - 4
   * - Scan
     - ``shift``, ``func``
     - ``-through`` pins ``u_bank*/scan_in*``; ``-through`` pins
       ``u_bank*/scan_out*``
     - 32
   * - Scan enable
     - ``shift``
     - ``-from`` port ``scan_en``
     - 2,189

A session must find paths for every bus of its mode. In ``func`` mode
``scan_en`` is held at 0, so the scan enable has no path there, and in
``shift`` mode only the two scan buses are timed.

For the bank alone the buses are the paths from ``issue_*``, to
``result_*``, from ``feed_in*`` to ``feed_out*``, from ``rst_n``, and in
shift mode from ``scan_in*`` and to ``scan_out*``.

Partition budgets
-----------------

The bank is built and signed off alone against its own SDC
(``constraints/l2tlb_bank.func.sdc`` and ``.shift.sdc``). The SDC puts the
clock source at the bank's ``clk`` pin with no latency, and counts every
port delay from the mean clock arrival at the bank's own flops (the
sign-off procedure ``at_mean_arrival``). Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. The top must deliver
the clock to the four bank pins within the specification's 280 ps, the
four within 20 ps.

A port delay is given at the pin, but the driving cell's delay and the wire
into the bank come on top of it, so the budgets are compared where both
levels can time them: at the bank's own cells on each pin (for an input,
the cells that it drives inside the bank, and for an output, the cell that
drives it). ``make bus-report`` times the bank alone against its SDC there,
which is what the budget amounts to, and the flat top with its banks at the
same cells. Times count from the mean clock arrival at that bank's flops
in its own session. "Needed by" is the tightest required time there: for
an input, what the bank's paths need, and for an output, what the bank's
SDC needs (bank alone) or what the top's paths need (flat). A tied-off
feedthrough copy has no timing, so only ``u_bank1``'s 129 ``feed_in`` and
``feed_out`` pins are counted. The latest time and the tightest need of a
group can belong to different pins, so they do not give its slack. Figures
are from run r17, in ps. Its bank is run r16's, which was built from an
empty folder and whose figures equal r15's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Timed
     - Bank SDC
     - Bank alone, SS
     - Flat, SS
     - Bank alone, FF
     - Flat, FF
   * - ``issue_*``
     - ``func``
     - 488 of 488
     - arrives 0 to 550
     - arrives -15.7 to 579.7, needed by 693.8, slack 120.7
     - arrives 96.6 to 371.8, needed by 694.5, slack 397.6
     - arrives -8.5 to 565.7, needed by 829.9, slack 268.3
     - arrives 43.3 to 185.2, needed by 829.4, slack 682.0
   * - ``result_*``
     - ``func``
     - 196 of 196
     - leaves 0 to 250
     - leaves 121.8 to 216.8, needed by 236.1, slack 19.4
     - leaves 109.6 to 244.0, needed by 257.9, slack 29.3
     - leaves 61.7 to 119.7, needed by 228.4, slack 108.8
     - leaves 52.9 to 130.5, needed by 578.5, slack 457.4
   * - ``feed_in*``
     - ``func``
     - 129 of 516
     - arrives 0 to 550
     - arrives -11.2 to 613.9, needed by 579.9, slack 5.6
     - arrives -0.0 to 671.7, needed by 674.8, slack 52.9
     - arrives -6.1 to 586.9, needed by 622.3, slack 56.7
     - arrives -2.0 to 617.2, needed by 785.5, slack 196.8
   * - ``feed_out*``
     - ``func``
     - 129 of 516
     - leaves 0 to 730
     - leaves 72.5 to 710.4, needed by 715.7, slack 5.6
     - leaves 87.2 to 756.3, needed by 785.7, slack 52.9
     - leaves 43.2 to 651.8, needed by 708.0, slack 56.7
     - leaves 48.0 to 682.2, needed by 850.2, slack 196.8
   * - ``rst_n``
     - ``func``
     - 4 of 4
     - arrives 0 to 300
     - arrives -15.2 to 318.9, needed by 820.7, slack 501.8
     - arrives 175.2 to 440.3, needed by 818.2, slack 382.7
     - arrives -8.3 to 310.2, needed by 894.2, slack 584.0
     - arrives 89.8 to 227.2, needed by 893.4, slack 671.9
   * - ``scan_en``
     - ``shift``
     - 4 of 4
     - arrives 0 to 3000
     - arrives -18.4 to 3011.5, needed by 9462.3, slack 6450.8
     - arrives 244.5 to 3645.8, needed by 9445.8, slack 5803.6
     - arrives -11.0 to 3005.4, needed by 9670.4, slack 6665.1
     - arrives 158.6 to 3370.2, needed by 9659.5, slack 6291.8
   * - ``scan_in*``
     - ``shift``
     - 16 of 16
     - arrives 0 to 3000
     - arrives -19.3 to 3013.7, needed by 9809.6, slack 6799.3
     - arrives 241.0 to 3462.0, needed by 9791.8, slack 6350.4
     - arrives -11.5 to 3006.5, needed by 9891.7, slack 6887.0
     - arrives 126.4 to 3266.3, needed by 9880.3, slack 6629.4
   * - ``scan_in*``
     - ``func``
     - 16 of 16
     - arrives 0 to 300
     - arrives -15.3 to 322.3, needed by 809.6, slack 490.7
     - arrives 239.6 to 768.7, needed by 791.8, slack 43.7
     - arrives -8.3 to 311.9, needed by 891.7, slack 581.6
     - arrives 127.8 to 570.4, needed by 880.3, slack 325.4
   * - ``scan_out*``
     - ``shift``
     - 16 of 16
     - leaves 0 to 7000
     - leaves 121.3 to 225.5, needed by 6977.7, slack 6752.2
     - leaves 101.5 to 259.7, needed by 9687.3, slack 9488.8
     - leaves 59.3 to 115.9, needed by 6973.1, slack 6857.3
     - leaves 47.4 to 127.6, needed by 9787.8, slack 9692.5
   * - ``scan_out*``
     - ``func``
     - 16 of 16
     - leaves 0 to 700
     - leaves 121.3 to 225.5, needed by 686.2, slack 460.7
     - leaves 101.5 to 259.7, needed by 687.3, slack 488.8
     - leaves 59.3 to 115.9, needed by 678.6, slack 562.7
     - leaves 47.4 to 127.6, needed by 787.8, slack 692.5

.. list-table::
   :header-rows: 1

   * - Ports
     - Bank SDC
     - Flat drivers or load
     - Slew, SS, bank alone and flat
     - Slew, FF, bank alone and flat
   * - ``issue_*``
     - BUFx4_ASAP7_75t_R drive
     - 238 BUFx2_ASAP7_75t_R, 91 BUFx3_ASAP7_75t_R, 77 BUFx6f_ASAP7_75t_R, 56 BUFx5_ASAP7_75t_R, 24 BUFx2_ASAP7_75t_L, 2 INVx1_ASAP7_75t_L
     - 31.0 and 36.0
     - 15.7 and 20.2
   * - ``result_*``
     - 4 fF load
     - 13.7 fF
     - 38.6 and 117.4
     - 17.3 and 49.5
   * - ``feed_in*``
     - BUFx4_ASAP7_75t_R drive
     - 129 BUFx2_ASAP7_75t_L
     - 110.8 and 154.5
     - 74.0 and 95.6
   * - ``feed_out*``
     - 4 fF load
     - 19.8 fF
     - 29.3 and 79.7
     - 15.5 and 39.1
   * - ``rst_n``
     - BUFx4_ASAP7_75t_R drive
     - 2 BUFx3_ASAP7_75t_R, 2 BUFx2_ASAP7_75t_R
     - 15.7 and 29.5
     - 7.1 and 13.9
   * - ``scan_en``
     - BUFx4_ASAP7_75t_R drive
     - 3 BUFx3_ASAP7_75t_R, 1 BUFx5_ASAP7_75t_R
     - 16.8 and 24.3
     - 7.9 and 12.8
   * - ``scan_in*``
     - BUFx4_ASAP7_75t_R drive
     - 9 BUFx2_ASAP7_75t_R, 4 BUFx3_ASAP7_75t_R, 2 BUFx2_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_SL
     - 19.0 and 33.7
     - 9.3 and 15.9
   * - ``scan_out*``
     - 4 fF load
     - 18.2 fF
     - 39.4 and 155.0
     - 17.3 and 65.1

.. list-table::
   :header-rows: 1

   * - Bank
     - Clock pin, SS
     - Flop mean, SS
     - Clock pin, FF
     - Flop mean, FF
   * - u_bank0
     - 216.2 to 252.0
     - 396.0
     - 142.1 to 167.0
     - 253.4
   * - u_bank1
     - 210.8 to 246.1
     - 390.0
     - 137.4 to 161.9
     - 248.3
   * - u_bank2
     - 209.4 to 244.6
     - 388.6
     - 136.8 to 161.2
     - 247.7
   * - u_bank3
     - 203.6 to 238.3
     - 382.6
     - 132.7 to 156.7
     - 243.5

The clock pins meet their budget: at most 252.0 ps at SS against 280 ps,
and the four late arrivals within 13.8 ps of each other against 20 ps
(``make clock-report``, which works from unrounded arrivals). A bank's
mean flop clock comes about 162 ps after the midpoint of its pin's early
and late arrivals at SS.

The bank-alone slack in the table comes from the bank's routed database
alone against its SDC. The bank's own sign-off of that database reads
+5.6 ps of setup (the feedthrough) and +9.4 ps of hold overall in runs
r15 to r17.
Against the budgets the flat top compares as follows:

- ``issue_*`` arrive by 371.8 ps at SS, 207.9 ps earlier than the budget
  allows at the bank's cells (579.7 ps).
- ``result_*`` leave by 244.0 ps against 216.8 ps alone, since the loads
  are up to 13.7 fF against 4 fF. The top needs them by 257.9 ps, 21.8 ps
  after the SDC does (236.1 ps), so the group has 29.3 ps of slack against
  19.4 ps alone.
- The walker packet reaches ``u_bank1``'s feedthrough 57.8 ps later than
  the budget (671.7 against 613.9 ps). On its way from the port it passes
  a strip buffer (``BUFx2_ASAP7_75t_L``), where the budget has a
  ``BUFx4_ASAP7_75t_R`` at the pin; the report gives the feedthrough's
  inputs 154.5 ps of slew at SS against 110.8 ps alone (its slew column,
  not read further here). The top's packet registers need it 94.9 ps
  later than the bank's SDC does (674.8 against 579.9 ps), so the
  feedthrough's slack grows from 5.6 to 52.9 ps. ``feed_out`` carries up
  to 19.8 fF, and each of its outputs drives one gate of the walker
  interface.
- ``rst_n`` arrives 121.4 ps later than the budget (440.3 against
  318.9 ps), with 382.7 ps of slack.

The scan inputs leave their budget. ``scan_in`` arrives up to 446.4 ps
later than the budget in ``func`` (768.7 against 322.3 ps) and 448.3 ps
later in ``shift``, and ``scan_en`` 634.3 ps later in ``shift``. Their
slew at the bank's cells is at most 33.7 ps at SS, and ``scan_in`` keeps
43.7 ps of setup slack in ``func``. The 10 ns shift period leaves more
than 5.8 ns of slack in ``shift``.

On ``issue_*`` and ``rst_n`` the flat slew at the bank's cells is 36.0 and
29.5 ps, against 31.0 and 15.7 ps with the budget's driver. At the outputs
the top's loads raise the slew of ``result_*`` (117.4 against 38.6 ps) and
``scan_out*`` (155.0 against 39.4 ps). The bank's timing views limit the
slew at every data input to 40 ps, but they time the pin with its own
capacitance only, so the top's sign-off, which times the banks through
those views, does not see the slews of the flat figures.

The report gives setup slack for the bank alone but no hold slack by port
group; the group figures of hold that this chapter gave up to release
1.0.1 came from run r04's bank, which the bank of run r11 replaced.

Bus report
----------

``make bus-report`` runs ``scripts/bus_report.tcl`` in one ``sta`` session
for each of ``func`` and ``shift`` at SS and FF on the flat top, then in
the same four for the bank alone, 4 threads each, and writes the tables of
this chapter to ``build/bus_report/buses.rst``. ``python3
scripts/bus_plan_update.py build/bus_report/buses.rst doc/bus_plan.rst
RUN`` then writes them into this chapter: the tables of clock arrivals,
bank port times, port drivers and bank clock pins row for row, each bus's
four slack figures and each bus's path count. It stops without writing
when a table or a row is missing or the report is another run's; the
prose figures are written by hand from the same report. ``make
bus-plan-selftest`` checks that this chapter holds run r17's report
(``tests/cases/bus_plan/buses_r17.rst``, written by ``make bus-report``),
and that the updater stops on that report with a row removed and when
named for another run. It failed on this chapter as it stood with an
earlier run's figures each time it was pointed at a new report, last with
run r16's figures once it named r17's report. A session loads the design
exactly as flat timing does (below), by sourcing
``scripts/flat_timing.tcl`` up to its loading step, so the same inputs and
the same checks on them apply. ``TOP_NETLIST``, ``TOP_SPEF``,
``BANK_NETLIST`` and ``BANK_SPEF`` point it at another run's files,
``BUS_RUN`` names the run in the tables, and ``BUS_OUT`` moves the output.
The buses, their queries and stations are kept in ``scripts/buses.tcl``,
which flat timing reads too. The two differ in one place: flat timing's
2 MiB array queries also end at the SRAM pins, while the report's end at
registers only, because ``all_registers`` does not return the SRAMs. On
r09 both gave the same worst slack for these buses.
For r17 a flat session took about 105 to 180 s and a bank session 18 to
20 s, beside a sign-off run and the netlist bench.

A flat session finds the objects of every query of its mode before it
times any, then searches each query for setup and for hold, collects the
registers at both ends of the paths, and measures the clock arrival at
their clock pins and at the stations' registers. Every session reads the
budget of each bank port group of its mode from the bank's SDC and measures
the group at the bank's cells. A flat session also measures each bank's
clock pin, the drivers and loads of the bank pins, and what each
feedthrough copy is connected to. The figures go to
``[bank_]<mode>_<corner>.bus``, one record a line.

A session fails, and the target stops, when:

- a query's pattern matches nothing, or a query finds no setup or no hold
  path;
- a bus's paths meet no register, or a station's pattern matches none of
  the bus's registers;
- a register or bank clock pin has no clock arrival;
- the bank's SDC has a clock, port delay, drive or load statement that the
  script cannot read, a port of a group has no complete budget, or two
  ports of a group have different budgets;
- no pin of a port group is timed, or no path through a group has a
  required time;
- the clock at a bus's registers or at a station comes later than the
  specification's 600 ps (a FAIL line, after the session file is
  written).

The table step fails on a missing session file, a line it cannot read, a
bus, group, clock pin or feedthrough copy without its figures, or sessions
from different runs or inputs.

``make bus-report-selftest`` runs the script on three bad inputs, each of
which must fail with its own message: the walker packet's query with the
feedthrough pins misspelt (``tests/cases/bus_report/no_match.tcl``, "matches
nothing"), the feedthrough's query moved to the tied-off copy in
``u_bank0`` (``no_path.tcl``, "no setup path"), and the table step on an
empty folder ("missing session file"). The cases are read through
``BUS_CASE``, which may change the bus and group tables before a session
uses them. On the r09 files each fails as expected.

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
bank alone against its own SDC. In run r09 a session took 89 to 111 s and
the clock report 52 to 53 s. The bank alone takes about 11 s.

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
SPEF path that does not exist, a bank SPEF cut short after 2,000 nets, a
bank netlist whose module has another name, and a bus query that matches
nothing (``tests/cases/bus_report/bank_no_match.tcl``, read through
``BUS_CASE``). The bank alone with its good inputs must pass.

The inputs default to ``build/l2tlb/8_final.v``, ``build/l2tlb/8_final.spef``,
``build/l2tlb_bank/8_final.v`` and ``build/l2tlb_bank/8_final.spef``, and
are set by ``TOP_NETLIST``, ``TOP_SPEF``, ``BANK_NETLIST`` and
``BANK_SPEF``. ``FLAT_MODES``, ``FLAT_CORNERS`` and ``FLAT_OUT`` narrow a
run or move its output.

Note that the top's SDC derates only ``fakeram7_64x256`` by 10%, so in
flat timing the banks' ``fakeram_256x128`` carry the 5% of the other cells.
