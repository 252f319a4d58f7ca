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
parasitics of both levels of run r09. The sessions read the SRAMs'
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
     - 101.2
     - 22.1
     - 323.1
     - 11.6
   * - Core response
     - port response FIFOs to ``core<p>_rsp_*`` pins; ready back
     - 4 x 66
     - 202 to 252
     - M5 and M7 pins on the north and south edges, M2 to M7 in the spine
     - 0
     - none
     - 141.7
     - 51.6
     - 345.9
     - 20.8
   * - Issue
     - issue registers to the bank input registers
     - 4 x 122
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 0
     - none
     - 350.0
     - 139.4
     - 642.8
     - 50.4
   * - Result
     - bank result registers to the port response FIFOs and miss FIFOs
     - 4 x 49
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 0
     - none
     - 25.5
     - 280.2
     - 426.0
     - 154.0
   * - 2 MiB array inputs
     - issue registers and the merge's key copy to the 2 MiB array
     - 4 x 103
     - 174 to 222
     - M2 to M7 in the spine, M4 at the SRAM pins
     - 0
     - none
     - 161.7
     - 35.1
     - 544.0
     - 12.8
   * - 2 MiB array outputs
     - 2 MiB result registers to the port response FIFOs and miss FIFOs
     - 4 x 40
     - 174 to 222
     - M2 to M7 in the spine, M4 at the SRAM pins
     - 0
     - none
     - 26.5
     - 70.0
     - 424.8
     - 17.3
   * - Walker request
     - walker interface to ``walker_req_*`` pins; ready back
     - 82
     - 207 to 212
     - M4 and M6 pins on the east edge, M2 to M7 in the channel between
       ``u_bank1`` and ``u_bank3``
     - 1
     - none
     - 31.5
     - 65.6
     - 207.3
     - 34.3
   * - Walker packet
     - ``walker_pkt_*`` pins through a port buffer in the east strip and
       the feedthrough of ``u_bank1`` to the walker interface; ready back
     - 130
     - 248 to 260, 147 of them inside ``u_bank1``
     - M4 pins on the east edge at the heights of the ``feed_in`` pins, M2
       to M6 in ``u_bank1``, M2 to M7 in the spine
     - 0
     - ``u_bank1``
     - 37.4
     - 63.2
     - 181.1
     - 25.0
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
     - 37.4
     - 63.2
     - 181.1
     - 25.0
   * - Reset
     - reset distribution register to each bank's local reset register
     - 4 x 1
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 0
     - none
     - 281.5
     - 328.4
     - 612.5
     - 156.4
   * - Scan (``shift``)
     - ``scan_in`` pins to each bank's four chains, and on from the bank's
       ``scan_out`` pins to top chain flops
     - 4 x 8
     - 125 to 191
     - M2 to M7 in the spine, M4 at the bank pins
     - 0
     - none
     - 6340.0
     - 67.4
     - 6593.4
     - 16.3
   * - Scan enable (``shift``)
     - ``scan_en`` pin to the test enable of every clock gate, 1,038 at the
       top and 278 in each bank
     - 1
     - the whole die
     - M4 or M6 pin on the west edge, M2 to M7 at the top, M4 at the bank
       pins
     - 0
     - none
     - 5454.9
     - 258.9
     - 6078.0
     - 164.5

The walker packet and the feedthrough rows share their worst paths, since
every packet path runs through the feedthrough. Each packet input passes
one ``BUFx2_ASAP7_75t_L`` of the top before the bank. The placement stage
fixes it in the east strip, in the row at the height of its ``feed_in``
pin, and puts the port on M4 at that height, so that port, buffer and bank
pin line up. Both nets are kept out of repair. The feedthrough's own
delay, from a ``feed_in`` pin's first cell in ``u_bank1`` to the
``feed_out`` pin's driver, is at most 107.8 ps at SS and 57.8 ps at FF,
against the specification's 150 ps.

``func`` mode times the scan paths too, since it times the scan input of
every flop. There the scan bus has 47.2 ps of setup and 67.4 ps of hold at
SS, 300.1 ps of setup and 16.3 ps of hold at FF. Each chain is stitched in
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
     - 696
     - 329.4 to 482.2, mean 400.6
     - 209.4 to 316.0, mean 253.6
   * - station ``g_port*.u_port.skid_*``
     - 324
     - 358.2 to 453.9, mean 400.6
     - 225.9 to 291.2, mean 253.0
   * - Core response
     - 347
     - 324.4 to 443.6, mean 394.8
     - 205.1 to 288.5, mean 249.4
   * - Issue
     - 1104
     - 352.3 to 470.8, mean 407.4
     - 223.2 to 300.0, mean 259.5
   * - Result
     - 3133
     - 324.3 to 468.9, mean 394.2
     - 205.0 to 304.9, mean 248.3
   * - 2 MiB array inputs
     - 817
     - 348.6 to 469.5, mean 404.1
     - 218.7 to 306.6, mean 257.3
   * - 2 MiB array outputs
     - 2707
     - 351.2 to 485.1, mean 400.4
     - 221.2 to 318.4, mean 253.5
   * - Walker request
     - 160
     - 359.8 to 436.7, mean 400.5
     - 233.4 to 282.4, mean 259.3
   * - station ``u_walker.skid_*``
     - 80
     - 359.8 to 436.5, mean 400.6
     - 233.4 to 282.3, mean 259.4
   * - Walker packet
     - 130
     - 360.6 to 463.8, mean 415.2
     - 233.2 to 305.2, mean 271.4
   * - Feedthrough
     - 130
     - 360.6 to 463.8, mean 415.2
     - 233.2 to 305.2, mean 271.4
   * - Reset
     - 5
     - 381.1 to 443.4, mean 412.5
     - 242.8 to 283.6, mean 262.7
   * - Scan
     - 48
     - 351.7 to 464.1, mean 401.1
     - 223.5 to 293.8, mean 258.0
   * - Scan enable
     - 2150
     - 324.0 to 426.2, mean 367.6
     - 204.5 to 284.2, mean 237.9

The latest arrival is 485.1 ps at SS and 318.4 ps at FF, at registers of
the 2 MiB array output bus, against the specification's insertion cap of
600 ps, so the cap covers every station and every bus end with 114.9 ps to
spare. The stations themselves are clocked by 453.9 ps (port request skid
registers) and 436.5 ps (walker request skid registers) at SS.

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
     - Paths (r09)
   * - Core request
     - ``func``
     - ``-from`` ports ``core*_req_valid core*_req_data*``;
       ``-to`` ports ``core*_req_ready``
     - 700
   * - Core response
     - ``func``
     - ``-to`` ports ``core*_rsp_valid core*_rsp_data*``;
       ``-from`` ports ``core*_rsp_ready``
     - 351
   * - Issue
     - ``func``
     - ``-through`` pins ``u_bank*/issue_*``
     - 616
   * - Result
     - ``func``
     - ``-through`` pins ``u_bank*/result_*``
     - 2,937
   * - 2 MiB array inputs
     - ``func``
     - ``-from`` every register clock pin outside ``g_lane*.u_array2m.*``
       ``-to`` every register and SRAM data pin inside it
     - 844
   * - 2 MiB array outputs
     - ``func``
     - ``-from`` every register and SRAM clock pin inside
       ``g_lane*.u_array2m.*`` ``-to`` every data pin outside it
     - 2,550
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
     - 2,150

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
are from run r09, in ps.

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
     - arrives -16.6 to 574.3, needed by 696.5, slack 124.0
     - arrives 66.8 to 382.5, needed by 696.7, slack 350.0
     - arrives -9.1 to 563.2, needed by 830.5, slack 268.2
     - arrives 24.1 to 209.9, needed by 829.3, slack 642.8
   * - ``result_*``
     - ``func``
     - 196 of 196
     - leaves 0 to 250
     - leaves 114.2 to 222.1, needed by 232.8, slack 14.6
     - leaves 100.0 to 241.2, needed by 232.7, slack 25.5
     - leaves 64.4 to 127.2, needed by 225.2, slack 101.6
     - leaves 54.5 to 137.8, needed by 539.0, slack 426.0
   * - ``feed_in*``
     - ``func``
     - 129 of 516
     - arrives 0 to 550
     - arrives -10.2 to 586.4, needed by 587.5, slack 6.1
     - arrives -5.3 to 622.6, needed by 656.6, slack 37.4
     - arrives -5.5 to 569.5, needed by 615.2, slack 48.1
     - arrives -8.3 to 587.7, needed by 767.1, slack 181.1
   * - ``feed_out*``
     - ``func``
     - 129 of 516
     - leaves 0 to 730
     - leaves 41.4 to 691.3, needed by 652.9, slack 6.1
     - leaves 46.6 to 728.5, needed by 729.1, slack 37.4
     - leaves 23.8 to 625.2, needed by 650.3, slack 48.1
     - leaves 21.3 to 644.5, needed by 805.2, slack 181.1
   * - ``rst_n``
     - ``func``
     - 4 of 4
     - arrives 0 to 300
     - arrives -16.0 to 319.9, needed by 808.2, slack 488.4
     - arrives 241.3 to 527.2, needed by 804.9, slack 281.5
     - arrives -8.9 to 310.9, needed by 886.8, slack 575.9
     - arrives 118.1 to 277.6, needed by 885.5, slack 612.5
   * - ``scan_en``
     - ``shift``
     - 4 of 4
     - arrives 0 to 3000
     - arrives -4.8 to 3026.3, needed by 9415.0, slack 6388.7
     - arrives 229.9 to 3500.0, needed by 9396.5, slack 5896.5
     - arrives -4.8 to 3012.6, needed by 9669.1, slack 6656.6
     - arrives 142.7 to 3297.9, needed by 9658.0, slack 6362.0
   * - ``scan_in*``
     - ``shift``
     - 16 of 16
     - arrives 0 to 3000
     - arrives -5.1 to 3027.3, needed by 9803.6, slack 6776.5
     - arrives 241.9 to 3471.9, needed by 9786.9, slack 6340.0
     - arrives -4.9 to 3013.1, needed by 9887.1, slack 6874.0
     - arrives 125.3 to 3293.9, needed by 9875.7, slack 6593.4
   * - ``scan_in*``
     - ``func``
     - 16 of 16
     - arrives 0 to 300
     - arrives -16.4 to 320.7, needed by 803.6, slack 483.1
     - arrives 232.2 to 764.7, needed by 786.9, slack 47.2
     - arrives -9.1 to 311.3, needed by 887.1, slack 575.8
     - arrives 116.8 to 587.3, needed by 875.7, slack 300.1
   * - ``scan_out*``
     - ``shift``
     - 16 of 16
     - leaves 0 to 7000
     - leaves 81.2 to 176.6, needed by 6983.1, slack 6806.5
     - leaves 69.3 to 201.6, needed by 9707.1, slack 9556.1
     - leaves 36.0 to 86.9, needed by 6971.2, slack 6884.3
     - leaves 26.5 to 97.3, needed by 9813.8, slack 9742.1
   * - ``scan_out*``
     - ``func``
     - 16 of 16
     - leaves 0 to 700
     - leaves 81.2 to 176.6, needed by 676.5, slack 499.9
     - leaves 69.3 to 201.6, needed by 707.1, slack 556.1
     - leaves 36.0 to 86.9, needed by 669.5, slack 582.6
     - leaves 26.5 to 97.3, needed by 813.8, slack 742.1

.. list-table::
   :header-rows: 1

   * - Ports
     - Bank SDC
     - Flat drivers or load
     - Slew, SS, bank alone and flat
     - Slew, FF, bank alone and flat
   * - ``issue_*``
     - BUFx4_ASAP7_75t_R drive
     - 276 BUFx2_ASAP7_75t_R, 85 BUFx3_ASAP7_75t_R, 84 BUFx5_ASAP7_75t_R, 37 BUFx6f_ASAP7_75t_R, 3 INVx1_ASAP7_75t_L, 3 BUFx2_ASAP7_75t_L
     - 20.9 and 35.8
     - 10.2 and 20.4
   * - ``result_*``
     - 4 fF load
     - 14.5 fF
     - 54.5 and 112.2
     - 24.2 and 49.2
   * - ``feed_in*``
     - BUFx4_ASAP7_75t_R drive
     - 129 BUFx2_ASAP7_75t_L
     - 42.1 and 58.8
     - 21.9 and 31.2
   * - ``feed_out*``
     - 4 fF load
     - 43.1 fF
     - 74.9 and 83.9
     - 30.4 and 29.5
   * - ``rst_n``
     - BUFx4_ASAP7_75t_R drive
     - 4 BUFx2_ASAP7_75t_R
     - 15.8 and 30.6
     - 7.1 and 14.3
   * - ``scan_en``
     - BUFx4_ASAP7_75t_R drive
     - 2 BUFx2_ASAP7_75t_R, 1 BUFx5_ASAP7_75t_R, 1 BUFx3_ASAP7_75t_R
     - 15.6 and 28.2
     - 7.0 and 13.2
   * - ``scan_in*``
     - BUFx4_ASAP7_75t_R drive
     - 12 BUFx2_ASAP7_75t_R, 4 BUFx2_ASAP7_75t_L
     - 16.6 and 31.0
     - 7.6 and 14.4
   * - ``scan_out*``
     - 4 fF load
     - 17.0 fF
     - 71.3 and 144.0
     - 31.3 and 60.0

.. list-table::
   :header-rows: 1

   * - Bank
     - Clock pin, SS
     - Flop mean, SS
     - Clock pin, FF
     - Flop mean, FF
   * - u_bank0
     - 220.7 to 260.6
     - 409.4
     - 145.3 to 174.4
     - 265.3
   * - u_bank1
     - 221.0 to 261.0
     - 409.4
     - 146.0 to 175.3
     - 265.9
   * - u_bank2
     - 217.8 to 257.8
     - 406.3
     - 144.2 to 173.4
     - 264.0
   * - u_bank3
     - 215.5 to 255.4
     - 404.1
     - 142.9 to 172.1
     - 262.9

The clock pins meet their budget: at most 261.0 ps at SS against 280 ps,
and the four late arrivals within 5.5 ps of each other against 20 ps
(``make clock-report``, which works from unrounded arrivals). A bank's
mean flop clock comes about 169 ps after the midpoint of its pin's early
and late arrivals at SS.

The bank-alone slack in the table is the bank's own sign-off figure (the
r04 figures below), which checks the measure. Against the budgets the flat
top compares as follows:

- ``issue_*`` arrive by 382.5 ps at SS, 191.8 ps earlier than the budget
  allows at the bank's cells (574.3 ps).
- ``result_*`` leave by 241.2 ps against 222.1 ps alone, since the loads
  are up to 14.5 fF against 4 fF. The top needs them by 232.7 ps, as the
  SDC does (232.8 ps), and the group keeps 25.5 ps of slack against
  14.6 ps alone.
- The walker packet reaches ``u_bank1``'s feedthrough 36.2 ps later than
  the budget (622.6 against 586.4 ps). On its way from the port it passes
  a strip buffer (``BUFx2_ASAP7_75t_L``), where the budget has a
  ``BUFx4_ASAP7_75t_R`` at the pin, and it reaches the bank's cells with
  58.8 ps of slew against 42.1 ps. The top's packet registers need it
  69.1 ps later than the bank's SDC does (656.6 against 587.5 ps), so the
  feedthrough's slack grows from 6.1 to 37.4 ps. ``feed_out`` carries up
  to 43.1 fF.
- ``rst_n`` arrives 207.3 ps later than the budget (527.2 against
  319.9 ps), with 281.5 ps of slack.

The scan inputs leave their budget. ``scan_in`` arrives up to 444.0 ps
later than the budget in ``func`` (764.7 against 320.7 ps) and 444.6 ps
later in ``shift``, and ``scan_en`` 473.7 ps later in ``shift``. Their
slew at the bank's cells is at most 31.0 ps at SS, and ``scan_in`` keeps
47.2 ps of setup slack in ``func``. The 10 ns shift period leaves more
than 5.8 ns of slack in ``shift``.

On ``issue_*`` and ``rst_n`` the flat slew at the bank's cells is 35.8 and
30.6 ps, against 20.9 and 15.8 ps with the budget's driver. At the outputs the top's loads double the
slew of ``result_*`` (112.2 against 54.5 ps) and ``scan_out*`` (144.0
against 71.3 ps). The bank's timing views limit the slew at every data
input to 40 ps, but they time the pin with its own capacitance only, so
the top's sign-off, which times the banks through those views, does not
see the slews of the flat figures.

The bank alone against the same SDC, as routed and extracted in r04 and
signed off again unchanged for r08 and r09, gives the slack below.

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

Bus report
----------

``make bus-report`` runs ``scripts/bus_report.tcl`` in one ``sta`` session
for each of ``func`` and ``shift`` at SS and FF on the flat top, then in
the same four for the bank alone, 4 threads each, and writes the tables of
this chapter to ``build/bus_report/buses.rst``. A session loads the design
exactly as flat timing does (below), by sourcing
``scripts/flat_timing.tcl`` up to its loading step, so the same inputs and
the same checks on them apply. ``TOP_NETLIST``, ``TOP_SPEF``,
``BANK_NETLIST`` and ``BANK_SPEF`` point it at another run's files,
``BUS_RUN`` names the run in the tables, and ``BUS_OUT`` moves the output.
The buses, their queries and stations are kept in ``scripts/buses.tcl``,
which flat timing reads too. The two differ in one place: flat timing's
2 MiB array queries also end at the SRAM pins, while the report's end at
registers only, because ``all_registers`` does not return the SRAMs. On
r09 both give the same worst slack for these buses.
For r09 a flat session took 65 to 93 s and a bank session 11 s.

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
