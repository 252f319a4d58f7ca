Units and internal interfaces
=============================

The top level ``l2tlb`` holds four ports, the ingress, four bank lanes
(each a bank partition, a 2 MiB array and a share of the merge), the 1 GiB
array, the miss queue and the walker interface. This chapter fixes the
signals between units. Field layouts of ports are in the interface
chapter.

Lane pipeline
-------------

An operation is issued into lane b by the ingress at edge I. Every lane has
the same timing, whatever the operation.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before the edge
   * - I-1
     - port request register (skid buffer head)
     - input transport
   * - I
     - issue register (ingress)
     - hashes, bank select, arbitration, credit and room checks
   * - I+1
     - bank input register; 2 MiB input register
     - issue bus to the bank
   * - I+2
     - SRAM address latch; valid and LRU bits of the set
     - SRAM inputs, valid and LRU read
   * - I+3
     - bank result register; 2 MiB result register
     - SRAM read, compare, way select, parity
   * - I+4
     - port response register (FIFO write); miss FIFO push
     - result bus, size merge, permission check, crossbar

A fill writes its SRAM word and its valid and LRU bits at edge I+4, from
the result register. The ingress therefore issues nothing into a lane in
the two cycles after a fill (edges I+1 and I+2), so no operation latches
its SRAM address at I+4 and the next fill probes after the write.
Invalidations, sweeps, flushes and parity errors clear valid bits at I+4.
Hits update the pseudo-LRU bits at I+4. The bank forwards its writes, so an
operation sees the valid and pseudo-LRU bits as left by every operation
issued before it. The 2 MiB array reads its valid and LRU bits at I+2 and
writes them at I+4 without forwarding, so an operation issued one or two
cycles behind another in the same set reads them as they were before that
operation. For example, a fill one or two cycles behind a hit in its set
picks its victim from the LRU bit as it was before that hit.

Lane operations
---------------

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Bank
     - 2 MiB array
     - Merge
   * - 0
     - none
     - idle
     - idle
     - idle
   * - 1
     - lookup (from a port head, or a replay from the miss queue)
     - probe
     - probe
     - response, or push to the lane's miss FIFO
   * - 2
     - fill (``size`` 0 to the bank, 1 to the 2 MiB array)
     - probe and write
     - probe and write
     - none
   * - 3
     - invalidate by address
     - probe, clear matches
     - probe, clear matches
     - none
   * - 4
     - sweep by ASID, set ``index``
     - clear non-global matches
     - clear non-global matches (index below 64)
     - none
   * - 5
     - sweep by VMID, set ``index``
     - clear matches
     - clear matches (index below 64)
     - none
   * - 6
     - flush (``size`` bit 0: 4 KiB, bit 1: 2 MiB)
     - clear every valid bit
     - clear every valid bit
     - none
   * - 7
     - completion
     - idle
     - idle
     - response from the operation's own fields

Hashes and entries
------------------

The bank is ``vpn[10:9]``. With ``x = {vpn[35:11], vpn[8]}`` (26 bits,
``x[0]`` is ``vpn[8]``) the 4 KiB set is
``vpn[7:0] ^ x[7:0] ^ x[15:8] ^ x[23:16] ^ {6'b0, x[25:24]} ^ seed_4k`` and
the stored tag is ``x``. With ``y = vpn[35:17]`` (19 bits) the 2 MiB set is
``vpn[16:11] ^ y[5:0] ^ y[11:6] ^ y[17:12] ^ {5'b0, y[18]} ^ seed_2m`` and
the stored tag is ``y``.

.. list-table:: 4 KiB entry, one 128-bit SRAM word per way
   :header-rows: 1

   * - Bits
     - Field
   * - 25:0
     - tag
   * - 41:26
     - vmid
   * - 57:42
     - asid
   * - 59:58
     - space
   * - 60
     - global
   * - 100:61
     - ppn
   * - 104:101
     - perm
   * - 108:105
     - attr
   * - 111:109
     - parity of bits 36:0, 73:37 and 108:74 (even)
   * - 127:112
     - zero

The 2 MiB word holds way 0 in bits 127:0 and way 1 in bits 255:128, each
with tag 19 bits, vmid, asid, space, global, ``ppn[39:9]``, perm, attr and
three parity bits, in that order from bit 0. A 2 MiB fill writes the whole
word, with the other way taken from its own probe.

Replacement
-----------

A fill of any size first looks for a valid entry of the same page in its
set: tag, ``space`` and ``vmid`` equal, and ``asid`` equal or either entry
global. Every such entry is cleared and the lowest-numbered one is written.
Otherwise the lowest-numbered invalid way is written, else the victim.

In a 4 KiB set the victim follows seven pseudo-LRU bits, nodes in heap
order (node n has children 2n+1 and 2n+2). Node 0 chooses between ways 0
to 3 and 4 to 7, nodes 1 and 2 between pairs, nodes 3 to 6 between single
ways. A set bit points at the upper half. A hit or a fill of way w sets
every node on w's path to point away from w. With fewer than 8 ways, a
node whose upper half holds no way points at its lower half.

A 2 MiB set has one LRU bit that points at its victim way. A hit or a fill
of way w points it at the other way. Every 4 KiB or 2 MiB array in which a
lookup hits updates its own LRU bits, whichever size answers. The 1 GiB
array takes a round-robin victim pointer that starts at entry 0 and moves
on by one each time the victim is used.

Reset clears every LRU bit and the pointer. A flush of the 4 KiB arrays
clears their LRU bits too; a flush of the 2 MiB or 1 GiB array keeps its
LRU bits or pointer.

Bank partition ``l2tlb_bank``
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Synchronized reset from the top, registered again at entry
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan; ``scan_out`` is tied low until stitching
   * - ``issue_valid``
     - in
     - 1
     - Operation present
   * - ``issue_op``
     - in
     - 3
     - Bank operation: 0 none, 1 lookup, 2 fill, 3 invalidate by address, 4 sweep by ASID, 5 sweep by VMID, 6 flush
   * - ``issue_index``
     - in
     - 8
     - Set
   * - ``issue_tag``
     - in
     - 26
     - Tag ``x``
   * - ``issue_space``, ``issue_vmid``, ``issue_asid``
     - in
     - 2, 16, 16
     - Context
   * - ``issue_global``, ``issue_ppn``, ``issue_perm``, ``issue_attr``
     - in
     - 1, 40, 4, 4
     - Fill data
   * - ``issue_inject``
     - in
     - 1
     - Write this fill with parity bit 0 inverted
   * - ``result_hit``
     - out
     - 1
     - The lookup issued at I hit, valid after edge I+3
   * - ``result_ppn``, ``result_perm``, ``result_attr``
     - out
     - 40, 4, 4
     - The hit entry's fields, zero on a miss
   * - ``feed_in``
     - in
     - 129
     - Feedthrough input, outer edge
   * - ``feed_out``
     - out
     - 129
     - Feedthrough output, buffered copy of ``feed_in``, interface edge

The ingress sends ``issue_op`` 0 for lanes operations that do not touch the
bank (2 MiB fills, completions, and flushes without bit 0).

Ports and ingress
-----------------

Each ``l2tlb_port`` gives the ingress its head (``head_valid``,
``head_data[79:0]``), and ``credit_ok`` while fewer than 12 of its requests
are issued and not yet taken by the core. The ingress pulses ``head_pop``
when it issues the head. The merge writes a response with ``rsp_push`` and
``rsp_push_data[63:0]``. The port exports ``rsp_count[3:0]`` (FIFO
occupancy) and ``rsp_pop`` (the core took a response) to the walker
interface.

The ingress runs one round-robin arbiter per lane over the port heads whose
bank is that lane. An internal operation offered to lane b
(``int_valid[b]``) wins over every port head. ``int_ready[b]`` is high
unless lane b is in the two bubble cycles after a fill. A port head is
issued only when its port has ``credit_ok``, ``hold_ports`` is low, the
lane has room (``lane_room[b]``), and no internal lookup or completion for
the same port is issued in any lane in that cycle, so that a port receives
at most one response a cycle. The miss queue and walker interface issue
at most one completion or replay for a port in a cycle, over all lanes.

``lane_room[b]`` is high while the occupancy of lane b's miss FIFO
(``miss_count[b]``) plus the lookups in flight in lane b is below 8, the
FIFO's depth. A replay that finds no room in its lane waits in a parked
register of the walker interface, which holds the lane with empty
operations (code 0 with ``int_valid`` high) so that port heads cannot take
the room when it opens. In the first cycle with room the replay is issued.
A completion in the same lane goes first.

Walker requests leave from an output register with a skid register
behind it. The miss queue's ``walk_ready`` and the selection of a reset
notice or an invalidation done depend only on whether the skid register is
empty, so ``walker_req_ready`` reaches no further than the two registers.
A request taken while the output waits goes into the skid register and
leaves next, in order. An invalidation done held in either register keeps
the next invalidation or configuration from taking effect.

Internal operations
-------------------

The miss queue and walker interface drive one internal channel per lane.
Each field below is a vector with lane b at ``[b*W +: W]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width per lane
     - Used by
   * - ``int_valid``, ``int_ready``
     - 1
     - every operation; transfer when both are high
   * - ``int_op``
     - 3
     - lane operation code
   * - ``int_size``
     - 2
     - fill, flush, completion
   * - ``int_index``
     - 8
     - sweeps
   * - ``int_key``
     - 70
     - lookup, fill, invalidate, sweeps, completion
   * - ``int_port``, ``int_tag``, ``int_access``
     - 2, 8, 2
     - replay lookup, completion
   * - ``int_fault``, ``int_global``, ``int_ppn``, ``int_perm``, ``int_attr``, ``int_inject``
     - 1, 1, 40, 4, 4, 1
     - fill, completion

Misses and fills
----------------

At edge I+4 a lookup that missed in all three arrays is pushed into its
lane's miss FIFO with ``miss_valid[b]``, ``miss_req`` (the 80-bit
request), ``miss_port`` and ``miss_seen``. The datapath pulses
``fill_written`` in the cycle that ends at the edge where any array takes a
fill (a 4 KiB or 2 MiB fill at I+4, or a 1 GiB write). At that edge every
lookup in a lane, from the issue register to the merge, is marked as having
seen a fill. Misses already in a miss FIFO, and in the miss queue's head
and candidate registers, are marked only by a fill that covers them, by the
same test as the fill's answer. A marked miss that matches no waiting entry
is replayed as a lookup instead of being walked, so a lookup that was in
flight when a fill was written sends no second walk. At most 8 entries wait
to replay; beyond that a marked miss is walked, which keeps the miss queue
from filling with replays that cannot enter their lanes.

The 1 GiB array is written by the walker interface: ``g1_fill`` with the
fill's key, global, ppn, perm and attr; ``g1_inval`` with ``g1_kind`` and
``g1_key``; ``g1_flush``. The datapath reports ``lanes_idle`` when no lane
stage, from the issue register to the merge, holds an operation. The walker
interface drives ``hold_ports`` and the configuration ``seed_4k``,
``seed_2m``, ``enable_2m`` and ``enable_1g``.
