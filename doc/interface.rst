Interface
=========

This chapter gives what is seen at the ports of ``l2tlb`` and of the bank
partition ``l2tlb_bank``. It is the reference for the testbench and the
reference model. Every port is synchronous to the rising edge of ``clk``
except ``rst_n``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Block clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset input, active low, synchronized inside
   * - ``core<p>_req_valid``
     - in
     - 1
     - Lookup request from core p (p = 0 to 3)
   * - ``core<p>_req_ready``
     - out
     - 1
     - Port p can accept a request; driven from a flop
   * - ``core<p>_req_data``
     - in
     - 80
     - Request, format below
   * - ``core<p>_rsp_valid``
     - out
     - 1
     - Response to core p available; driven from a flop
   * - ``core<p>_rsp_ready``
     - in
     - 1
     - Core p takes the response
   * - ``core<p>_rsp_data``
     - out
     - 64
     - Response, format below; driven from flops
   * - ``walker_req_valid``
     - out
     - 1
     - Message to the page walker; driven from a flop
   * - ``walker_req_ready``
     - in
     - 1
     - Walker takes the message
   * - ``walker_req_data``
     - out
     - 80
     - Walk request, invalidation done or reset notice
   * - ``walker_pkt_valid``
     - in
     - 1
     - Packet from the walker
   * - ``walker_pkt_ready``
     - out
     - 1
     - The block takes the packet; driven from a flop
   * - ``walker_pkt_data``
     - in
     - 128
     - Fill, invalidation, configuration or reset acknowledge
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs

A transfer takes place on a rising edge at which both valid and ready are
high. A source holds valid and its data until the transfer. Ready may
depend on nothing combinational from valid.

Request format
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:72
     - ``tag``
     - Returned unchanged in the response
   * - 71:70
     - ``access``
     - 0 load, 1 store, 2 fetch, 3 treated as load
   * - 69:68
     - ``space``
     - Translation regime
   * - 67:52
     - ``vmid``
     - Virtual machine identifier
   * - 51:36
     - ``asid``
     - Address space identifier
   * - 35:0
     - ``vpn``
     - Virtual page number, VA bits 47:12

Bits 69:0 form the key ``{space, vmid, asid, vpn}``.

Response format
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - reserved
     - Zero
   * - 59:52
     - ``tag``
     - The request's tag
   * - 51:50
     - ``fault``
     - 0 none, 1 translation fault, 2 permission fault
   * - 49:48
     - ``size``
     - Page size: 0 4 KiB, 1 2 MiB, 2 1 GiB
   * - 47:44
     - ``attr``
     - Memory attributes, as filled
   * - 43:40
     - ``perm``
     - Permissions, as filled: bit 0 read, bit 1 write, bit 2 execute, bit 3 user
   * - 39:0
     - ``ppn``
     - Physical frame number of the 4 KiB page that holds the address

For a 2 MiB page, ``ppn[39:9]`` comes from the entry and ``ppn[8:0]`` is
the request's ``vpn[8:0]``. For a 1 GiB page, ``ppn[39:18]`` comes from the
entry and ``ppn[17:0]`` is ``vpn[17:0]``. A load needs ``perm[0]``, a store
``perm[1]`` and a fetch ``perm[2]``. Where the needed bit is clear, the
response carries the entry's fields with ``fault`` 2. ``perm[3]`` is not
checked. A translation fault answers with ``fault`` 1, the fill's ``size``,
and ``ppn``, ``perm`` and ``attr`` zero. A translation fault takes
precedence over a permission check.

Responses of one port can return in any order, and the tag identifies
them. A core must not have two requests with one tag outstanding.

Walker request format
---------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:78
     - reserved
     - Zero
   * - 77:76
     - ``type``
     - 0 walk, 1 invalidation done, 2 reset notice
   * - 75:72
     - ``entry``
     - Miss-queue entry of a walk, else zero
   * - 71:70
     - ``access``
     - Access field of the walk's first request, 3 included, else zero
   * - 69:0
     - ``key``
     - The walk's key; for invalidation done, the invalidation's key; for a reset notice, zero

Walker packet format
--------------------

Bits 127:126 give the packet type: 0 fill, 1 invalidation, 2 configuration,
3 reset acknowledge.

.. list-table:: Fill (type 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 125:122
     - ``entry``
     - Entry of the walk that this fill answers
   * - 121:120
     - ``size``
     - 0 4 KiB, 1 2 MiB, 2 1 GiB (3 is taken as 4 KiB)
   * - 119
     - ``fault``
     - Translation fault
   * - 118
     - ``global``
     - The page belongs to every ASID
   * - 117:114
     - ``perm``
     - Permissions
   * - 113:110
     - ``attr``
     - Attributes
   * - 109:70
     - ``ppn``
     - Frame number of the page's base; bits below the page size are ignored
   * - 69:0
     - ``key``
     - Echo of the walk's key ``{space, vmid, asid, vpn}``

.. list-table:: Invalidation (type 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 125:124
     - ``kind``
     - 0 by address, 1 by ASID, 2 by VMID, 3 all
   * - 123:70
     - reserved
     - Ignored
   * - 69:0
     - ``key``
     - ``{space, vmid, asid, vpn}``; fields that the kind does not use are ignored

.. list-table:: Configuration (type 2)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 125:17
     - reserved
     - Ignored
   * - 16
     - ``inject``
     - The next 4 KiB or 2 MiB fill that is installed is written with its parity bit 0 inverted.
       A configuration with ``inject`` 0 cancels an inject not yet used.
   * - 15
     - ``enable_1g``
     - The 1 GiB array is used
   * - 14
     - ``enable_2m``
     - The 2 MiB array is used
   * - 13:8
     - ``seed_2m``
     - Seed of the 2 MiB index hash
   * - 7:0
     - ``seed_4k``
     - Seed of the 4 KiB index hash

A reset acknowledge (type 3) has no fields. After reset both enables are 1,
both seeds 0 and ``inject`` 0.

Lookup
------

Every lookup probes the 4 KiB, 2 MiB and 1 GiB arrays of its bank
``vpn[10:9]``. An entry matches when it is valid, its page covers ``vpn``,
its ``space`` and ``vmid`` are the request's, and it is global or its
``asid`` is the request's. Where several sizes match, 4 KiB is taken
before 2 MiB and 2 MiB before 1 GiB. A 4 KiB or 2 MiB entry whose parity
check fails does not match. A lookup invalidates every such entry of its
sets, whether or not it would match.

An uncontended hit shows ``rsp_valid`` exactly 5 cycles after the edge at
which the request was accepted. A lookup that misses in all three arrays
waits for a walk. Only the first miss of a key sends a walk. A miss whose
key equals that of a waiting request waits with that request. A miss whose
``space``, ``vmid``, ``asid`` and ``vpn[35:9]`` equal those of a waiting
request with a walk of its own, sent or still to be sent, sends no walk
of its own and waits on that walk. Where there are several such walks, it
waits on one of them (which one is free), and it is walked on its own only
if that walk's fill does not cover it.

Each port has 12 response credits, one per entry of its response FIFO. A
request takes a credit when it is issued and returns it when the core
takes its response, so the FIFO never overflows and a completion after a
miss never waits on a core. Port p receives at most one response a cycle.

Page table contract
-------------------

The walker answers a walk with the translation of the walk's key at the
time of the walk. A fill of size s covers every request whose ``space``
and ``vmid`` equal the fill's, whose ``vpn`` equals the fill's above the
page offset (``vpn[35:9]`` for 2 MiB, ``vpn[35:18]`` for 1 GiB, all 36
bits for 4 KiB), and whose ``asid`` equals the fill's unless the fill is
global. A fill answers every waiting request that it covers, and, unless it
has a fault, is installed in the array of its size when that size is
enabled. The 4 KiB array is always enabled. A set never holds two valid
entries for one page: a fill overwrites a valid entry of the same page,
else an invalid way, else the pseudo-LRU victim.

The walker answers the walks of one entry in the order in which they were
sent, so the answer to a walk that was sent again comes after the answer to
the first walk. A fill is dropped without effect where its entry has no
walk outstanding, where every request of its entry was already answered by
another walk's fill, where its walk was matched by an invalidation (the
walk is then sent again), where its echoed key differs from the entry's
key, or before the reset acknowledge that follows a reset.

A waiting request that a fill does not cover is walked on its own, once
for its key, and several keys can be walked at once. A lookup that was in
flight when a fill with a fault was answered is walked again, since nothing
was installed.

While the miss queue has a free entry, the walker answers every walk
within W cycles of taking it and the cores take every response in the
cycle in which it shows, a miss is answered within W + 100 cycles of its
acceptance. The bound grows by W when the miss waits on a walk of its
2 MiB region whose fill does not cover it, and by W for each invalidation
that matches its walk. It grows further by each cycle between the
acceptance and the answer in which a packet holds the packet channel
(``walker_pkt_ready`` low), whichever packet it is and whenever it was
taken, and by each cycle in that time in which ``walker_req_valid`` is
high and ``walker_req_ready`` low. A packet holds the channel for the time
given below.

.. list-table::
   :header-rows: 1

   * - Packet
     - Channel held for
   * - Invalidation by ASID or by VMID (a sweep of 256 sets)
     - 269 cycles
   * - Invalidation by address or of all
     - 13 cycles
   * - Configuration that clears 4 KiB or 2 MiB entries
     - 13 cycles
   * - Other configuration
     - 8 cycles
   * - Fill
     - Until every request that it answers has been sent down a bank lane
       and it has been written (10 cycles for a fill that answers one
       request)

An invalidation or configuration taken while invalidation done is held
also holds the channel until the walker has taken that done.

Ordering rules
--------------

The cases below are those in which requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same page from two ports in one cycle
     - Both are looked up; the order of their responses is free. If both
       miss, one walk is sent and both are answered by its fill.
   * - A miss and its repeat in the next cycle
     - The repeat merges with the first miss; one walk is sent.
   * - A fill and a lookup in flight for a page that the fill covers
     - The lookup is answered with the fill's translation and sends no
       walk. It is either answered by the fill or looked up again after the
       fill is written. Where the fill installs nothing (a fault, or a size
       that is not enabled), the lookup is walked again.
   * - Two fills to one set
     - They are written in channel order, and the second probes the set
       after the first has been written, so no page is held twice.
   * - An invalidation and an outstanding walk
     - By address, a walk is matched on ``space``, ``vmid`` and
       ``vpn[35:18]``, whatever its ASID. By ASID on ``space``, ``vmid`` and
       ``asid``. By VMID on ``space`` and ``vmid``. All matches every walk.
       A walk is outstanding from when it enters the walker request
       registers, which can be before ``walker_req_valid`` shows it, until
       its fill is taken. An invalidation matches the walks outstanding when
       it takes effect, which is after it is taken. A matched walk's fill is
       dropped and the walk is sent again once that fill has returned, so
       its requests are answered from the page table as it stands after the
       invalidation.
   * - An invalidation and the arrays
     - By address, every entry of any ASID whose page covers ``vpn`` in
       ``space`` and ``vmid`` is removed. By ASID, every non-global entry
       of ``space``, ``vmid`` and ``asid``. By VMID, every entry of
       ``space`` and ``vmid``. All, every entry.
   * - An invalidation and responses already formed
     - Invalidation done is sent only after every response formed before
       the invalidation took effect has been taken by its core.
   * - A configuration change with traffic in flight
     - Lookups already issued finish with the old settings; then the new
       settings apply, and the valid bits of every size whose seed or
       enable changed are cleared. No lookup sees a mix.
   * - Walker packets
     - Take effect in channel order. ``walker_pkt_ready`` stays low from
       an invalidation or configuration packet until it has taken effect
       in every array, and from a fill until every request that it answers
       has been sent down a bank lane and the fill has been written. Until
       then a miss that the fill covers is answered by it. A second
       invalidation or a configuration can be taken while invalidation done
       of the first is held, and takes effect only after the walker has
       taken that done.
   * - A full miss queue
     - Ports whose heads miss stop behind the full per-bank miss FIFO;
       hits in other banks, fills and completions go on.
   * - A full response FIFO
     - The port has no credit and its head is not issued; other ports go
       on. Completions for that port still take their FIFO entries.
   * - A fill with a translation fault
     - Answers its covered requests with ``fault`` 1 and installs nothing.

Reset
-----

``rst_n`` passes a two-flop synchronizer and the reset distribution
register, and is registered once more in each unit and at the entry of each
bank. Every flop is then reset synchronously. The block reacts to ``rst_n``
falling within 4 cycles. Every ``ready`` output is low from the third
rising edge after ``rst_n`` is seen low, and every ``valid`` output from
the fourth. Both stay low until the fourth rising edge after ``rst_n`` is
seen high. These outputs are driven from flops, so a reset never makes them
change between clock edges. The minimum reset length is 8 cycles of
``clk``, which covers the synchronizer, the unit reset registers and the
one cycle that clears every pipeline, FIFO and handshake.

A reset clears every valid bit, both FIFOs of every port, the miss queue
and the configuration registers. The SRAM contents are kept but unused. A
request accepted just before the reset can be lost, and its core must send
it again.

After reset the block accepts lookups at once. Its first walker message is
a reset notice. Until the walker answers with a reset acknowledge, the
block sends no walk and takes every other packet without effect. On a reset notice the walker retires every walk that it has, and when it
sends the acknowledge it closes every invalidation that it sent before it,
so no fill of those reaches the block afterwards and no done of those is
awaited. The walker sends its configuration again after the acknowledge,
since reset restores the defaults. ``rst_n`` must not be asserted again
before the block has taken the reset acknowledge of the last reset.

Bank partition ports
--------------------

The bank ``l2tlb_bank`` is tested where it stands, by the top's testbench.
Its ports are given in the specification's unit chapter.
