Perdido-L2TLB specification
===========================

Perdido-L2TLB is the unified second-level TLB of one four-core cluster.
Each core has its own request and response port, and one lookup per port
can start every cycle. A lookup probes a banked 4 KiB array, a 2 MiB array
and a 1 GiB array in parallel, and a lookup that misses in all three is
sent to the cluster's page walker. The chip carries 32 copies, one per
cluster. The block is built in ASAP7 at 1.0 GHz as a top level ``l2tlb``
that holds four copies of one hardened partition ``l2tlb_bank`` and four
SRAM macros, 36 macros in all.

The ports, formats and ordering rules are given in the interface chapter,
and the signals between units in the units chapter. This chapter gives the
organization, the pipeline, the floorplan, the clocking and the sizes and
margins derived from them.

Organization
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Contents
   * - ``l2tlb_port`` x4
     - top
     - Request skid buffer (2 entries, ready from a flop), response FIFO
       (12 entries), response credits
   * - ``l2tlb_ingress``
     - top
     - 4 KiB and 2 MiB index hashes, bank select, one round-robin
       arbiter per bank lane over the four port heads and the internal
       channel, issue registers
   * - ``l2tlb_array2m`` x4
     - top
     - One 64x256 SRAM (two ways per word), 128 valid flops, 64 LRU
       flops, two-way compare, read-modify-write fill path
   * - ``l2tlb_array1g``
     - top
     - Eight entries in flops, four compare ports
   * - ``l2tlb_merge``
     - top
     - Lane pipeline of operation fields, size pick, permission check,
       response crossbar, miss push
   * - ``l2tlb_missq``
     - top
     - Four miss FIFOs of 8 entries, 16 miss-queue entries with
       match-and-allocate, walk requests, completions and replays
   * - ``l2tlb_walker``
     - top
     - Walker packet decode, configuration registers, invalidation and
       configuration sequencing, reset notice
   * - ``l2tlb_bank`` x4
     - partition
     - Eight ways of 256x128 SRAM, 256 x 8 valid flops, 256 x 7
       pseudo-LRU flops, compare, way select, parity check, the
       invalidation sweep, and a 129-bit feedthrough
   * - wrappers
     - both
     - ``sram_256x128``, ``sram_64x256``, ``clock_gate`` (ICGx1),
       ``sync_cell`` (two-flop synchronizer)

The bank has ``WAYS`` ways, 8 by default and 6 to 8 accepted. At 8 ways a
bank holds 2,048 entries of 4 KiB, the block 8,192. The 2 MiB arrays hold
512 entries and the 1 GiB array 8.

Pipeline
--------

A hit takes 5 cycles from the port request register to the port response
register, against the 6 allowed. The sixth cycle is kept for one pipeline
station on the longest bus.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Work before the edge
   * - 0
     - port request register
     - top
     - input transport from the pin
   * - 1
     - issue register, one per lane
     - top
     - hashes, bank select, arbitration, credit and room checks
   * - 2
     - bank input register; 2 MiB input register
     - bank; top
     - issue bus to the bank
   * - 3
     - SRAM address latch; valid and LRU bits
     - bank; top
     - SRAM inputs, valid and LRU read
   * - 4
     - bank result register; 2 MiB result register
     - bank; top
     - SRAM read, compare, way select, parity; 1 GiB compare
   * - 5
     - port response register (FIFO write)
     - top
     - result bus, size pick, permission check, crossbar

Every lane has the same latency, whatever the operation. Internal
operations (fills, completions, replays, invalidations, sweeps and flushes)
win their lane's arbiter over the port heads. A fill writes at edge 5 from
the result register, so its lane issues nothing in the two cycles after it.

Each bank serves one operation a cycle. With four saturated ports and banks
chosen uniformly, head-of-line blocking alone gives about 2.62 lookups a
cycle, against the 2.4 required, so the credit loops must not throttle a
port. The credit loop of a port is 6 cycles (issue, four lane stages, the
core's acceptance), so 12 credits leave a port unthrottled with a core
that is ready every cycle. The peak is four a cycle when the four heads go
to four banks.

Miss handling
-------------

A miss is pushed into its lane's miss FIFO and from there, one a cycle,
into the miss queue. The miss queue compares the key with all 16 entries
and allocates in the same cycle, so a repeat miss in the next cycle
merges. Only the first miss of a key, or of a 2 MiB region whose walk is
outstanding, sends a walk. A fill answers every waiting entry that it
covers, and each answered entry is sent back down its lane as a completion,
one a cycle. A completion carries the credit that its request took at
issue, so it never waits on a core.

A lookup that was in flight when a fill was written would miss although the
translation is now in the array. Every lookup in the lanes and every miss
FIFO entry is therefore marked when a fill is written, and a marked miss
that matches no waiting entry is looked up again (a replay) instead of
being walked.

A miss-queue entry that was answered by another walk's fill while its own
walk is still out is kept out of use until that walk's fill has returned
and been dropped. An invalidation marks every walk that it may cover and
that is outstanding when it takes effect, and the fill of a marked walk is
dropped and the walk sent again once that fill has returned.

Floorplan
---------

The top is built from four copies of one hardened bank and a central spine.
Two banks are stacked on each side of the spine with a plain channel
between them. ``u_bank0`` (north-west) and ``u_bank2`` (south-west) are
placed R0, and ``u_bank1`` (north-east) and ``u_bank3`` (south-east) are
mirrored about the vertical axis (MY), so every bank's interface edge faces
the spine. Block and SRAM origins lie on a 2.16 um grid, which keeps their
M4 pins on the routing tracks, so the spine and the channel are multiples
of 2.16 um.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - um
   * - Bank
     - core 142.56 x 190.08 plus 2.16 on every side
     - 146.88 x 194.40
   * - Spine
     - 51 x 2.16
     - 110.16
   * - Channel between stacked banks
     - 5 x 2.16 (at most 12)
     - 10.80
   * - East strip
     - 50 sites of 0.054
     - 2.70
   * - Core width
     - 2 x 146.88 + 110.16 + 2.70
     - 406.62
   * - Core height
     - 2 x 194.40 + 10.80
     - 399.60
   * - Margin, every side
     - one step of the 2.16 um grid
     - 2.16
   * - Die width
     - 2.16 + 406.62 + 2.16
     - 410.94
   * - Die height
     - 2.16 + 399.60 + 2.16
     - 403.92
   * - Die area
     - 410.94 x 403.92, goal at most 166,000 um2
     - 165,987 um2

The east strip is a column of placement rows between the east banks and
the core's east edge. It holds the walker packet's 129 port buffers
(``BUFx2_ASAP7_75t_L``), each fixed in the row at the height of the
``feed_in`` pin of ``u_bank1`` that it drives, and each ``walker_pkt_*``
port sits on M4 at that height (run r09). The ``feed_in`` pins are
0.096 um apart, so a row of the strip holds at most three buffers. The
strip is not a multiple of 2.16 um, which is allowed because no block or
SRAM origin lies east of it. Every position below is measured from the
west and south die edges.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_bank0``
     - 2.16, 207.36
     - R0
   * - ``u_bank1``
     - 259.20, 207.36
     - MY
   * - ``u_bank2``
     - 2.16, 2.16
     - R0
   * - ``u_bank3``
     - 259.20, 2.16
     - MY
   * - ``g_lane[0].u_array2m`` SRAM
     - 149.04, 354.24
     - MY
   * - ``g_lane[1].u_array2m`` SRAM
     - 225.936, 354.24
     - R0
   * - ``g_lane[2].u_array2m`` SRAM
     - 149.04, 2.16
     - MY
   * - ``g_lane[3].u_array2m`` SRAM
     - 225.936, 2.16
     - R0

The spine holds the 2 MiB SRAM (33.25 x 46.80 um) of each lane in the
corner beside its bank, pins toward the spine's centre line, which leaves
43.65 um between the SRAMs of a row. The east SRAMs are moved west onto
the placement site grid, and the north SRAMs down onto the 2.16 um grid,
which leaves 0.72 um above them. Between the SRAM rows lies the centre
zone with the port registers, ingress, merge, miss queue, 1 GiB array,
walker interface and clock root. The valid and LRU flops of each 2 MiB
array sit in the spine on the side of their SRAM toward the die's centre.
In run r09 they lie within 26 um of the SRAM's outline in the north lanes,
but 50 to 73 um from it in the south lanes.

Core 0 and core 1 pins are on the north edge and core 2 and core 3 pins on
the south edge, inside the spine's width. The walker request bus and
``walker_pkt_ready`` leave on the east edge through the channel between
``u_bank1`` and ``u_bank3``. Clock, reset and scan enter on the west edge
through the channel between ``u_bank0`` and ``u_bank2``.

The inbound walker packet (``walker_pkt_valid`` and ``walker_pkt_data``,
129 bits) would not fit through the 10.80 um east channel beside the
request bus, so it passes through a buffered feedthrough of the bank, 8 to
48 um up from the bank's south edge, from the outer edge to the interface
edge. The feedthrough is used in ``u_bank1``, whose outer edge faces the
die's east edge across the east strip. The copies in the other three banks have their inputs tied low
at the top and their outputs open.

Inside a bank the eight SRAMs (16.72 x 84 um, pins on one long edge) stand
in two rows of two facing pairs, with a 20 um compare channel inside each
pair. The band across the middle holds the way select. It is 21.84 um
high: the core height less two SRAM heights and the 0.24 um that the
0.27 um row grid leaves above the north row. The interface strip between
the SRAM columns and the interface edge, 35.66 um wide, carries the pins.
As placed in the bank that run r09 uses (routed in r04), the strip holds
the valid and LRU flops at the height of both SRAM rows and the input
registers beside the pins, and the result registers sit in the compare
channel of the pair nearer the interface edge, below the middle band. The core width gives 52% utilization,
counted as standard cells, taps and macros over the core area (51.8% after
routing in run r04).

A bank routes signals on M2 to M6 and carries its power grid up to M6. The
top routes signals on M2 to M7, so a top wire crosses a bank only on M7.
M7 also joins the banks' M6 power pins, and M8 and M9 carry power only.

Clocking and reset
------------------

One clock, ``clk``, enters on the west edge. Its trunk runs through the
west channel to a root in the middle of the spine, and an H from there
reaches the four bank clock pins and the top's own sinks. Each bank builds
its own tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Insertion to a bank clock pin
     - at most 280 ps, the four within 20 ps
   * - Insertion inside a bank
     - at most 250 ps
   * - Insertion, block clock port to any sink
     - at most 600 ps (about 70 ps kept)
   * - Skew inside a bank
     - 50 ps
   * - Skew between top and banks
     - 30 ps
   * - Skew, any two sinks
     - at most 100 ps (20 ps kept)

The split between the bank and the top follows the flat clock report. A
bank's skew comes from its clock gates, which are cloned by location and
drive their registers with no tree below them, and from its SRAMs' clock
wires. Run r04 recorded 48.6 ps for its routed bank, by a measure that its
record does not name; the project's clock report on the bank alone (``make
clock-report FLAT_DESIGN=l2tlb_bank``, every register and SRAM clock pin)
read 57.7 ps at SS on the bank of release 1.0 and 59.9 ps on run r11's,
which release 1.1 (run r13) uses. Run r14 found the SRAMs' wires loading
the tree's trunk (the registers behind it came up to 37 ps later) and each
gate's registers arriving its own delay after its clock pin. The tree
stage now feeds each SRAM through a tap buffer at its net's driver and
hangs each gate on the leaf that brings its registers nearest their
median; the bank of run r14 reads 36.5 ps at SS and 22.0 ps at FF, so the
bank's 50 ps is met. The flat skew, which the 100 ps bounds, passes:
69.7 ps at SS in run r17, within the 80 ps aimed at (82.9 ps in run r16,
61.0 ps in run r15, 80.3 ps in run r14). The top's part is the spread of
the four bank clock pins (13.8 ps in run r17, 3.1 ps in run r15) and the
distance between the banks' registers and the top's own, which the tree
stage holds to within half a delay buffer (about 13 ps), so 30 ps covers
it. The plan's first split of 40 and 40 ps gave the top more than it uses
and the bank less. The split gives the top's own registers no share of
their own: in runs r14 and r16 both ends of the flat spread were top
registers. The top's tree leaves are smaller since run r15 (10 registers
within 25 um, against the bank's 20 within 50 um), because a leaf net is
routed on M2 and M3 outside the clock layers and a large leaf loses its
edge in the wire (64.8 ps of clock slew at TT in run r14, 46.8 ps in run
r16). The top's tree stage leaves each clock gate on its builder's leaf,
so a gate's registers come its own delay, 25 to 46 ps, after its clock
pin; the top's ECO stage therefore delays a gate whose registers come
more than 30 ps before the registers' median and moves one more than
30 ps after it to an earlier leaf nearby. In run r17 the flat spread runs
from a bank's SRAM clock pin (390.1 ps) to a miss-queue entry (459.8 ps).

SRAM clock pins are balanced with the flops. The SRAMs need 50 ps of hold
at the fast corner, which is met with delay cells, so room for about five
buffers an input is kept beside the SRAM pins.

Full scan uses SDFH flops swapped in by the flow. The top has 20 chains:
16 pass through one bank chain each and take a share of the top's flops,
and 4 hold top flops only. Chain k (k below 16) enters bank k / 4 at its
``scan_in[k mod 4]`` straight from the ``scan_in[k]`` pin, as the RTL
connects them, and goes on through its top flops to ``scan_out[k]``. Chains are balanced within 10% and at most 1,500
flops long. ``scan_en`` drives the test enable of every clock gate. Clock
gates cover the valid and LRU arrays by set group, the miss-queue and FIFO
entries, the 1 GiB entries and the configuration registers.

The reset is described in the interface chapter.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Clock
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - Corners
     - setup and hold at SS (0.63 V, 100 C) with 5% OCV; hold also at FF
   * - Uncertainty
     - setup 30 ps, hold 8 ps
   * - Core ports
     - input and output delay 350 ps
   * - Walker ports
     - input and output delay 550 ps
   * - Bank inputs
     - arrive by 550 ps; input register within 20 um of the pin
   * - Bank outputs
     - leave by 250 ps, from the result register
   * - Feedthrough
     - input to output at most 150 ps
   * - SLVT share
     - at most 28% of cells at each level
   * - Static IR drop
     - 1.0% in a bank plus 2.0% at the top, each rail, at TT, with each
       SRAM at 1.5 mW
