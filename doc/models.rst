Protocol models
===============

Two Murphi models check the miss handling and the walker channel against
the interface and units chapters. ``model/walker_channel.m`` follows the
messages between the block and the page walker one at a time, with the
miss queue, the arrays and a small page table. ``model/lookup_pipeline.m``
follows one or two bank lanes cycle by cycle, with the miss FIFOs, the
miss queue and the walker interface. Both are checked with rumur, which visits
every state that a model can reach at the small sizes given below. The
models are written from the specification, not from the RTL. Where the
specification did not decide a case when they were written, the models
made a choice, and the table at the end gives each choice and where it
differs from the specification as it stands.

Walker channel model
--------------------

The block side holds the miss queue, the 4 KiB and 2 MiB arrays, the
responses waiting for their cores and the reset handshake. A miss-queue
entry holds one request, as in the specification (Miss handling). An entry
is pending (its walk not sent yet), walking, waiting on a walk of its 2 MiB
region, or a zombie, whose request was answered by another walk's fill
while a walk of its own is still out. Each entry counts its walks out and
how many of their fills are to be dropped. A lookup, with its match and
allocate, is one step. The arrays hold one line for each page and ASID,
and a global line is held once. A response that is formed before an
invalidation takes effect is fenced, and invalidation done is sent when no
fenced response is left. After a reset the block sends a reset notice,
sends no walk and drops every packet until the reset acknowledge.

The walker takes messages from a request channel of one register and sends
packets on a channel two deep. It answers the walks of different entries
in any order and the walks of one entry in the order they were sent. A
walk reads the page table in a step of its own and the fill goes out
later, so a remap and its invalidation can fall between the two. The page
table has two ASIDs and one 2 MiB region of two 4 KiB pages. It starts as
one global 2 MiB page, or as a private 2 MiB page of ASID 0 beside a 4 KiB
page and an unmapped page of ASID 1. One remap gives a page a new 4 KiB
frame, which splits a 2 MiB page, and is followed by an invalidation by
address, or by ASID where the page is not global.

.. list-table:: Walker channel checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An invariant keeps the walks out for each entry, at the walker, in
       the request register and as fills in the channel, equal to the
       entry's count. A fill for an entry without a walk, with another key,
       or of a walk from before a reset is an error.
   * - Data
     - Every copy of a translation (array line, walk result, fill,
       response) carries its age against the remap: current, replaced
       while the invalidation is open, or expired once the walker has taken
       its invalidation done. A core that takes an expired translation, or
       a response formed from a non-global line of another ASID, is an
       error. A replaced translation may still reach a core before the
       done, as the arrays may hold it until then.
   * - Order
     - The block takes packets from the head of the channel, one at a
       time, and each takes effect in that step. Invalidation done must
       name the oldest open invalidation.
   * - Unexpected messages
     - A fill without a walk, a reset acknowledge while none is awaited,
       invalidation done without an open invalidation and a reset notice
       while the walker is still acknowledging are errors.
   * - Deadlock
     - A rule stops the cores. From then on every path must end with every
       request answered and no invalidation open; the walker's work is
       bounded, so a request left waiting shows as a state without a
       successor (rumur's ``stuck`` check).

The model leaves out a second VMID or space, so invalidations by VMID and
of all entries are not sent. In one region an address invalidation already
matches every walk. It also leaves out 1 GiB pages, a second region,
eviction, permissions and attributes. A configuration packet is a flush of
both arrays, and the lane pipeline is not modelled. Each run has one remap.
The run with a reset and a configuration has no second invalidation, and
the run with three entries has no reset, configuration or second
invalidation.

Lookup pipeline model
---------------------

Each clock edge is one rule. A lane holds the operations of edges I to
I+3, and the merge at I+4 writes a response, pushes a miss or writes a
fill.

.. list-table:: Lane stages in the model
   :header-rows: 1

   * - Edge
     - Register
     - Work in the model
   * - I
     - issue register
     - operation chosen by the ingress
   * - I+1
     - bank input register
     - none
   * - I+2
     - SRAM address latch
     - a lookup reads the set as written up to this edge; a fill picks
       its way
   * - I+3
     - result register
     - none
   * - I+4
     - response register, miss FIFO
     - response, miss push, or fill write with ``fill_written``

Each lane has one 4 KiB set and one 2 MiB set of two ways, a miss FIFO two
deep (the specification's is 8) with the lane room rule, and a round-robin
arbiter over the port heads of its bank. Internal operations win over the
port heads. Among a fill, a completion and a replay the model lets any one
win, except that a completion goes before a replay in its lane. The two
cycles after a fill issue nothing into its lane. The miss queue takes one
miss FIFO head a cycle, from any lane, and matches and allocates in that
cycle. A marked miss with no match is replayed, and a replay that is not
issued in that cycle waits in the parked register, which keeps the port
heads out of its lane. The walker interface takes a fill, answers every
entry that it covers, sends their completions one a cycle and issues the
fill into its lane. An entry answered by another walk's fill while its
own walk is out stays as a zombie until that fill returns, and the fill is
dropped. The walker answers after any delay with a 4 KiB page, a 2 MiB
page or a fault. With one lane both pages lie in one 2 MiB region;
with two lanes each lane has one page.

.. list-table:: Lookup pipeline checks
   :header-rows: 1

   * - Property
     - Check
   * - No second walk
     - Each request carries two ghost flags. One is set when a covering
       fill is written while the request is a lookup in a lane, a miss in
       a FIFO or a parked replay; the other when a covering fill that
       installs is taken by the walker interface meanwhile. A walk for a
       request with either flag is an error.
   * - One response per port a cycle
     - At each edge at most one response is written for each port.
   * - One entry for one page
     - An invariant: no two valid ways of a set hold one page.
   * - Each request answered once
     - A second response for a request is an error, and a request never
       answered shows as a deadlock. A miss FIFO overflow and an SRAM read
       at the edge of a fill write are errors too.
   * - Deadlock
     - A rule stops the cores while the clock goes on. A state whose every
       successor is itself while a request is outstanding is a deadlock
       (rumur's ``stuttering`` check).

The model leaves out invalidations, sweeps, flushes, configuration, parity
errors, the 1 GiB array, reset, ASIDs and the response data. A port has no
more tags than credits, so the credit check never stalls, and a core takes
its responses at any time. With two pages and two ways a set always has a
way of the same page or an invalid way, so the pseudo-LRU victim is never
used. The replay limit of 8 entries is not reached with at most three
entries, and the miss queue matches the head of a FIFO without the head
and candidate registers.

Runs
----

``make model`` builds and runs the eight verifiers below under
``build/model``, one after another with 4 threads each. It fails when a
verifier finds an error or ends without a verdict, and the log of each run
is ``build/model/<run>.log``. Each run takes a model with the constants
shown changed. The states and times are those printed by ``make model``;
the whole target took 5 minutes 4 seconds, compiling included.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and constants
     - States
     - Time
   * - ``walker_reset``
     - walker channel, 2 entries, 2 requests, one reset, one configuration
     - 6,923,728
     - 50 s
   * - ``walker_invalidations``
     - walker channel, 2 entries, 2 requests, one extra invalidation
     - 9,473,130
     - 58 s
   * - ``walker_entries``
     - walker channel, 3 entries, 2 requests
     - 1,871,320
     - 18 s
   * - ``lookup_ports``
     - lookup pipeline, one lane, 2 ports of one tag, 2 entries
     - 24,744
     - 0 s
   * - ``lookup_full``
     - lookup pipeline, one lane, one port of 4 tags, one entry
     - 6,520,200
     - 30 s
   * - ``lookup_entries``
     - lookup pipeline, one lane, one port of 3 tags, 3 entries
     - 11,396,244
     - 84 s
   * - ``lookup_lanes``
     - lookup pipeline, two lanes, one port of 2 tags, 2 entries
     - 48,023
     - 0 s
   * - ``lookup_lane_ports``
     - lookup pipeline, two lanes, 2 ports of one tag, 2 entries
     - 119,356
     - 2 s

Every run ends with no error found, given the rules that the findings
below add where the specification is silent or wrong. The models carry a
comment at each of them.

Findings
--------

Reset during the reset handshake (walker channel). ``rst_n`` is asserted
again after the walker has taken the first reset notice, and the walker
takes a second notice while it is still acknowledging the first. Where the
walker accepts that, the block takes the acknowledge of the first notice
as the answer to the second. It then takes an invalidation that the walker
sent after that acknowledge and sends its done, while the walker,
acknowledging the second notice, has already closed the invalidation. The
done reaches the walker with no invalidation open; with a later
invalidation of the same key open, that one would be closed early and its
old translation could reach a core. The acknowledge carries nothing that
ties it to a notice. The model asserts ``rst_n`` again only after the
block has taken the acknowledge.

Invalidation between the notice and the acknowledge (walker channel). The
walker takes a reset notice and, before its acknowledge, sends the
invalidation of a remap. The block drops it, as it comes before the
acknowledge. A walker that closes only the invalidations it had before the
notice then waits for this done forever. In the model the walker closes,
when it sends the acknowledge, every invalidation that it sent before it.

Fill answered before it is written (lookup pipeline). Port 1 and port 0
look up one page two cycles apart. Port 1's miss sends a walk, and its
4 KiB fill is taken at the edge where port 0's miss enters the miss FIFO.
In the next cycle the fill is issued into the lane, to be written four
cycles later, and the miss queue takes port 0's miss. The miss is not
marked, since nothing has been written, and the only entry of that page is
already answered, so it sends a second walk. Had the answered entry still
matched, port 0 would have waited on a walk that was over. In the model
the walker interface keeps a fill, with ``walker_pkt_ready`` low, until it
has been written, and answers every miss that the fill covers in that
time.

Two responses for one port in one cycle (lookup pipeline, two lanes). One
port has a miss waiting in lane 0 and a marked miss in lane 1. In one
cycle the completion of the first is issued in lane 0 and the replay of
the second in lane 1, the replay hits, and both responses reach the port
at one edge. The units chapter (Ports and ingress) keeps only the port's
head out in such a cycle. The model issues at most one completion or
replay for one port a cycle over all lanes.

Replay without lane room (lookup pipeline). An earlier text of the units
chapter offered a replay only while its lane had room. Two lookups of one
page, marked by a fill of the other page, filled the two-deep miss FIFO;
the head could leave only as a replay, and the full FIFO left the lane no
room, so nothing moved. The parked replay register of the present text
takes the replay out of the FIFO, and the model, which parks replays, has
no deadlock.

Fill with a fault (lookup pipeline). A fault installs nothing, so a lookup
of that page that was in flight misses after the fill and walks again. The
interface chapter states this under the page table contract, but its
ordering rule for a fill and a lookup in flight has no such exception. The
model checks the no-walk rule only for fills that install.

Each check was also seen to fail on a copy of its model with one rule
taken out. These copies are not kept.

.. list-table::
   :header-rows: 1

   * - Rule taken out
     - Reported
   * - Invalidations mark no walk
     - translation older than a completed invalidation
   * - A matched entry drops one fill, not all that are out (two
       invalidations)
     - fill taken while older walks of its entry are out
   * - The walker answers the newest walk of an entry first
     - translation older than a completed invalidation
   * - An entry answered by another fill is freed at once
     - invariant ``walks out match the entry``
   * - Responses are not fenced
     - translation older than a completed invalidation
   * - An address invalidation keeps the 2 MiB lines
     - translation older than a completed invalidation
   * - An address invalidation matches walks of its own ASID only
     - translation older than a completed invalidation
   * - A fill covers requests of any ASID
     - translation of another address space
   * - A waiting entry is not walked when its walk ends
     - deadlock
   * - A second invalidation does not wait for the first one's done
     - invalidation done out of order
   * - Answered entries stop matching when the fill is taken
     - lookup in flight when its fill arrived sends a walk
   * - No marking
     - lookup in flight when a fill was written sends a second walk
   * - No parked register
     - deadlock
   * - One completion or replay per port, over all lanes
     - two responses for one port in one cycle
   * - A port head is kept out by internal operations of its port
     - two responses for one port in one cycle
   * - No bubbles after a fill
     - SRAM read and write at one edge
   * - Port heads issued without lane room
     - miss FIFO overflow
   * - A fill picks an invalid way before a way of its page, and answered
       entries no longer match, so one page is filled twice
     - invariant ``one valid entry for one page``, or set full where the
       set holds both pages

Choices made in the models
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Choice in the models
     - Against the specification
   * - What a miss waits on
     - Any pending or walking entry of its 2 MiB region; a zombie is out
       of every match.
     - Differs: a miss whose key equals that of a waiting request waits
       with that request, so the key is walked once.
   * - When a walk is outstanding
     - From the cycle its request is placed in the walker request
       register, so an invalidation taken then marks it.
     - Same.
   * - A walk matched by an invalidation
     - Every fill then out for the entry is dropped and the walk is sent
       again at once, which relies on the walker's order for one entry.
     - Differs: the walk is sent again once its dropped fill has
       returned.
   * - A waiting entry whose walk ends without covering it
     - It is walked on its own at once; several such entries can walk at
       once, and one then turns zombie when another's fill answers it.
     - Differs for a repeated key, which the specification walks once.
   * - Fence of invalidation done
     - Responses formed before the step in which the block takes the
       invalidation. Fills go on meanwhile; a second invalidation and a
       configuration wait.
     - Same in effect; the specification can take the second packet
       earlier and holds its effect until the done is taken.
   * - Probe and write
     - A lookup reads the set as written up to its edge I+2, and a fill
       picks its way at I+2 and writes it at I+4.
     - Differs: the bank forwards its writes; only the 2 MiB array reads
       its valid and LRU bits without forwarding.
   * - Marking at a fill write
     - Lookups in the lane registers and in the merge are marked by any
       fill, misses in a FIFO and the parked replay only by a covering
       one. An operation issued at the write edge is not marked.
     - Same.
   * - Miss queue timing
     - One FIFO head a cycle, from any lane, not in the cycle the miss is
       pushed. A fill taken in the cycle of an allocation covers the new
       entry.
     - Same; the specification does not say whether a miss can leave its
       FIFO in the cycle in which it is pushed.
   * - Parked replay
     - A replay that is not issued in the cycle its miss is taken is
       parked. While one is parked, other marked misses wait in their
       FIFOs.
     - Same for a replay whose lane has no room; the specification does
       not say where a replay not issued for another reason waits.
   * - Internal operations in one lane
     - Any of a fill, a completion and a replay may win, except that a
       completion goes before a replay.
     - Same; the specification does not order a fill and a completion.
