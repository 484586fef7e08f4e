Interface
=========

Lemur-RPD assigns each accepted parser header to a worker and returns a decision
exactly six cycles later. This chapter gives what is seen at the ports and in the
registers, fully enough to verify the block from. Internal structure is in the
design chapter.

Conventions
-----------

Every port is synchronous to ``core_clk`` except the AXI4-Lite slave, which is
synchronous to ``cfg_clk``. An "edge" is a rising edge of ``core_clk``. A port
value "at edge n" is the value that a receiver samples at that edge. ``cfg_clk``
rises at every other edge, so every ``cfg_clk`` edge is also an edge.

A header is accepted at edge n when ``hdr_valid`` and ``hdr_ready`` are both high
at edge n. Once ``hdr_valid`` is high it stays high, with the same ``hdr_data``, until
the header is accepted. A completion is sampled at edge m when ``cpl_valid`` is high
at edge m.

These are the timings of the built block, in which a ``cfg_clk`` register takes a
``core_clk`` register's value from before an edge that the two clocks share. In a
zero-delay simulation of the RTL, ``cfg_clk`` rises after the ``core_clk`` registers
have taken the same edge, so the control domain sees such a change one ``cfg_clk``
cycle sooner; after a control reset, for example, the AXI readies rise at the releasing
edge there.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.6 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - control domain reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - core
     - header valid
   * - ``hdr_ready``
     - out
     - 1
     - core
     - header ready, from a register
   * - ``hdr_data``
     - in
     - 128
     - core
     - header, see below
   * - ``dec_valid``
     - out
     - 1
     - core
     - decision valid, no backpressure
   * - ``dec_data``
     - out
     - 32
     - core
     - decision, see below
   * - ``cpl_valid``
     - in
     - 1
     - core
     - completion valid, no backpressure
   * - ``cpl_data``
     - in
     - 16
     - core
     - completion, see below
   * - ``cfg_phase``
     - out
     - 1
     - core
     - high at edge n exactly when ``cfg_clk`` rises at edge n
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - cfg
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - cfg
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - cfg
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - cfg
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - cfg
     - read data channel
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - core
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core
     - scan chain outputs

Every AXI output comes straight from a register (the ready and valid outputs
through an AND with the inverted domain reset), and no combinational path joins an
AXI input to an AXI output.

Header
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [95:0]
     - key
     - request key
   * - [96]
     - first
     - first packet of its request
   * - [97]
     - last
     - last packet of its request
   * - [103:98]
     - group
     - worker group (workers ``16*group`` to ``16*group+15``)
   * - [107:104]
     - tag
     - pipeline tag, returned in the decision
   * - [127:108]
     -
     - reserved, ignored

Decision
--------

The decision for a header accepted at edge n is driven from the register loaded
at edge n+6, so ``dec_valid`` is high and ``dec_data`` holds it at edge n+7. No
other edge has ``dec_valid`` high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - worker
     - worker chosen
   * - [25:10]
     - destination
     - egress port and queue of that worker, from the map
   * - [29:26]
     - tag
     - the header's tag
   * - [31:30]
     - status
     - 0 hit, 1 new, 2 unpinned, 3 orphan

Completion
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - worker
     - worker whose requests completed
   * - [15:10]
     - number
     - number of completed requests (0 to 63)

Table
-----

The table holds 4,096 entries in ``WAYS`` ways (8 in this build) of
``4096/WAYS`` sets. Each entry holds a key, a worker, a valid bit and its
allocation time. The set of a key is the hash below. An entry index, as used by
the indirect access engine, is ``way * (4096/WAYS) + set``.

Hash
~~~~

Bit j of the hash is the parity of the key ANDed with mask j. The set index is
the low ``log2(4096/WAYS)`` bits (9 bits at 8 ways, 10 at 4).

.. list-table::
   :header-rows: 1

   * - j
     - mask
   * - 0
     - ``96'h9585321a748d78f4722edf05``
   * - 1
     - ``96'h5e1b2949936be3fbf332aafc``
   * - 2
     - ``96'hbc07653b8473f0a9ab821d08``
   * - 3
     - ``96'h9e1a0e6bcb975b32e0b8f904``
   * - 4
     - ``96'ha2f1f00e6f8b49f63d72e2e5``
   * - 5
     - ``96'h4f839995eb2c1e603489de5c``
   * - 6
     - ``96'h7a01e2d22c9cdae082055b55``
   * - 7
     - ``96'h567699f9427b24a37ef69a2a``
   * - 8
     - ``96'he889eeef4bd4bd9e9115b365``
   * - 9
     - ``96'h39ce3f8cebb1e14346b4b241``

Entry format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - key
   * - [105:96]
     - worker
   * - [106]
     - valid
   * - [127:107]
     - allocation time (``TIME`` when the allocating header's write is formed, five
       edges after the header is accepted, however long the write then waits in its
       queue)

Decisions
---------

Headers take effect in the order in which they are accepted. Each header sees the
table as left by every header accepted before it, whatever their distance, and by
every aging invalidation that has taken effect. For a header with key K, group G
and set S:

.. list-table::
   :header-rows: 1

   * - Case
     - Status
     - Worker
     - Count
     - Table
   * - valid entry with key K in set S (hit), not last
     - hit
     - the entry's
     - none
     - none
   * - hit, last (with or without first)
     - hit
     - the entry's
     - none
     - entry released
   * - miss, first, not last, a way of S is free
     - new
     - least-loaded of G
     - +1
     - entry allocated in a free way
   * - miss, first and last
     - new
     - least-loaded of G
     - +1
     - none
   * - miss, first, not last, every way of S valid
     - unpinned
     - least-loaded of G
     - +1
     - none
   * - miss, not first
     - orphan
     - ``{G, K[3:0]}``
     - none
     - none

The destination is field ``worker[3:0]`` of map row ``worker[9:4]``. On a hit
this is the group of the pinned worker, which can differ from the header's group.

A least-loaded choice takes the worker of G with the lowest count in the count
vector defined below, the lowest worker number among equal counts. Among the free
ways of a set, an allocation takes the first at or after a rotating pointer that
advances by one after every allocation. One pointer serves the whole table, and a core
reset sets it to way 0. Which way is taken is seen only through indirect reads.

Counts
------

Every worker has an 8-bit outstanding count. Counts change only in count slots,
one slot at each edge:

- A header accepted at edge s-1 with first set takes slot s, whether it then hits
  or not. A least-loaded choice for it adds 1 to the chosen worker.
- Otherwise slot s serves the oldest waiting completion sampled at edge s-2 or
  earlier, which subtracts its number from its worker.
- Otherwise the slot is free and may serve an indirect count read.

A slot's update is made at edge s+4. The count vector that the choice of slot s
uses holds the result of every update of slots s-2 and earlier, applied in slot
order, so the update of slot s-1 is not seen. Counts saturate at each update: an
increment of 255 stays 255 and a subtraction below 0 gives 0. Each saturating
update adds 1 to ``SATURATIONS``. Every update is applied exactly once, in slot
order, whatever the group of its neighbours.

Completions are kept in a 16-entry queue. Completions sampled while the core is in
reset or initializing are discarded. Those sampled during the initialization are
counted in ``DISCARDED``, since the statistics themselves are held in reset before
it. The core opens when the initialization ends, at the first edge at which
``hdr_ready`` could be high after a core reset with ``CONTROL.enable`` set and the
queues empty, and a completion sampled at that edge or later is accepted. When
``core_rst_n`` rises between edges q and q + 1, the core opens at edge q + 262. With
``enable`` at 0 the core opens at the same edge, and ``STATUS[1]`` shows it.

Aging
-----

``TIME`` is a 21-bit counter that advances by one every ``AGE_TICK`` cycles
(never while ``AGE_TICK`` is 0). While ``AGE_LIMIT`` is not 0, a sweep visits every
set in turn, using cycles in which lookups leave the set's bank free, and
invalidates each valid entry whose age ``(TIME - time) mod 2**21`` is greater than
``AGE_LIMIT``. An invalidation is dropped when any write to the same set and way
was queued, in flight or written between the sweep's read and the invalidation
entering the queue, so an entry allocated after the read is never removed by it.
A lookup sees an entry either before or after its invalidation, never in between,
and an invalidated entry stays invalid. Each invalidation adds 1 to ``AGED``. Aging
never changes a count. With no lookups and no table read waiting, the sweep takes four
cycles a set, and n + 2 more for a set in which it invalidates n entries, so a pass over
the 512 sets takes 2,048 cycles when nothing is old.

Flow control
------------

``hdr_ready`` is low:

- while the core is in reset and during the initialization that follows (256
  cycles, in which every valid bit and every count is cleared),
- while ``CONTROL.enable`` is 0, which it is from reset until software sets it
  (changed in release 1.2, see Resets),
- when a write queue or the completion queue could overflow with the headers
  already in flight,
- while the completion queue holds 14 or more of its 16 entries, whatever the
  headers, so completions at every edge hold every header back for as long as they
  last, and none is lost,
- for one acceptance slot for each indirect map read or write, which uses that
  slot.

With keys spread by the hash, requests of three or more packets and no indirect
map access, ``hdr_ready`` stays high.

``hdr_ready`` is a register. Its value at an edge is decided at the edge before,
from these causes as they stand there. The ``enable`` that counts is the register's
value before that edge, so a ``CONTROL`` write or a cfg reset that changes it acts
on ``hdr_ready`` one edge later.

Offers while disabled. The block is disabled at an edge while ``enable`` is 0 or the
control domain is in reset, since in a joint reset ``enable`` keeps its old value
until ``cfg_clk`` runs again. Take an edge n, out of core reset, at which
``hdr_valid`` is high and ``hdr_ready`` low. If the block was disabled when
``hdr_ready`` was decided at edge n - 1, the edge is not counted in ``STALLS`` and
it sets ``STATUS[2]``, whatever other cause also held then. Otherwise the edge is
counted in ``STALLS`` for whichever other cause held (initialization, a queue at its
high-water mark, the map slot), and leaves ``STATUS[2]`` as it is. Every refused
offer out of core reset is therefore either counted or seen in ``STATUS[2]``, never
both. A disabled block is not back-pressure, so offers during the initialization
after power-up, when ``enable`` is still 0, are not counted either, and ``STALLS``
reads 0 after boot. A core reset alone keeps ``enable``, so the initialization after
it is counted.

- When ``enable`` is set, the edges up to the last one at which ``hdr_ready`` is
  still low for the old value are not counted. ``hdr_ready`` may be high from the
  edge given in Resets.
- When ``enable`` is cleared by a ``CONTROL`` write, the first edge not counted is
  the first one at which ``hdr_ready`` is low for it, the second edge after the
  register changes.
- After a cfg reset alone the block is disabled from edge r, in the terms of Resets,
  so no refusal is counted from edge r + 2 on. ``hdr_ready`` still follows the old
  ``enable`` up to edge r + 3, so the first offer refused for ``enable`` itself is at
  edge r + 4.
- An edge inside a core reset, up to the edge at which the core domain's reset
  releases, is neither counted nor sets ``STATUS[2]``. The edge after it follows the
  rule above, with the block disabled or not as at the releasing edge.

``STATUS[2]`` is a ``core_clk`` register. For the first edge n that sets it, the
register loads at edge n + 1, so it is 1 as sampled from edge n + 2 on, and it stays
1 until a core reset, which clears it at the first edge after the core domain's
reset asserts, as it clears every core register. A read of ``STATUS`` in that edge
can therefore show bits 0 and 2 both set. A cfg reset does not clear it. An offer
before the first ``CONTROL`` write that sets ``enable`` already sets it at boot, so
software that must see offers made after a later cfg reset has to clear it first by
a core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - back-to-back packets of one request, first one a new miss
     - the second hits the entry being allocated and takes the first packet's worker
   * - last packet, then a first packet of the same key one or more cycles later
     - the first packet misses and allocates a new entry
   * - first packet one cycle behind a last packet of the same key
     - misses, as above
   * - two first misses of different keys in one set, one free way
     - the earlier allocates, the later is unpinned
   * - two first misses of the same key
     - the earlier allocates, the later hits it
   * - two open requests with one key
     - the later request's packets hit the earlier request's entry and are not counted, and
       the first last packet of either releases the entry, so the other request's later
       packets are orphans. The parser must not open a request with the key of a request
       that is still open.
   * - two first misses of one group at adjacent slots
     - the later does not see the earlier's choice and may take the same worker; both
       are counted
   * - two first misses of one group two or more slots apart
     - the later sees the earlier's choice
   * - single-packet requests
     - a miss takes the least-loaded worker and is counted, and writes nothing; a hit
       releases the entry
   * - a completion and a choice for one worker
     - each is applied in its own slot, in slot order
   * - count at 255 or at 0
     - saturates and is counted in ``SATURATIONS``
   * - a full set
     - a first miss that is not last is unpinned; its later packets are orphans
   * - indirect map write during traffic
     - headers accepted before the slot it takes read the old row, those after it the
       new row
   * - indirect table or count read during traffic
     - the order against headers of the same set or group is free
   * - aging invalidation against an allocation or release of the same entry
     - the invalidation is dropped; the allocation or release stands
   * - AXI access to a core resource during core reset or initialization
     - SLVERR, no effect; control registers keep working

Registers
---------

The slave has a 12-bit byte address, 32-bit data and honours ``s_axi_wstrb``. It
takes one read and one write at a time, and the write address and data may come
in either order. A write to an unmapped or read-only address, or an access to a
core resource while the core is in reset or initializing, returns SLVERR (2) and
has no effect. A read of an unmapped address returns SLVERR and 0. An address that
is not a multiple of 4 is unmapped. Bits outside the listed fields read 0, and writes
to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CONTROL
     - RW
     - 0x0
     - [0] enable; the reset value is 0 from release 1.2, and was 1 before
   * - 0x004
     - STATUS
     - RO
     -
     - [0] core in reset, [1] initialization done, [2] header offered while
       disabled (see Flow control), [11:8] WAYS
   * - 0x008
     - AGE_TICK
     - RW
     - 0
     - [15:0] cycles per ``TIME`` step
   * - 0x00C
     - AGE_LIMIT
     - RW
     - 0
     - [20:0] age limit, 0 turns aging off
   * - 0x010
     - TIME
     - RO, core
     - 0
     - [20:0] time
   * - 0x020
     - CMD
     - RW, core
     - 0
     - [1:0] operation, [27:16] index; a write starts the command, whatever its byte
       strobes
   * - 0x024
     - CMD_STATUS
     - RO
     - 0
     - [0] busy, [1] done, [2] error
   * - 0x040 to 0x068
     - statistics
     - RO, core
     - 0
     - see below
   * - 0x080 to 0x09C
     - STAGE0 to STAGE7
     - RW
     - 0
     - staging buffer, STAGEi holds bits [32i+31:32i]

Statistics are 32-bit counters that wrap. A core reset clears them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x040
     - HEADERS
     - accepted headers
   * - 0x044
     - HITS
     - decisions with status hit
   * - 0x048
     - ALLOCATIONS
     - entries allocated
   * - 0x04C
     - RELEASES
     - entries released
   * - 0x050
     - UNPINNED
     - decisions with status unpinned
   * - 0x054
     - ORPHANS
     - decisions with status orphan
   * - 0x058
     - AGED
     - aging invalidations
   * - 0x05C
     - COMPLETIONS
     - completions accepted
   * - 0x060
     - DISCARDED
     - completions discarded during initialization
   * - 0x064
     - SATURATIONS
     - saturating count updates
   * - 0x068
     - STALLS
     - edges at which ``hdr_valid`` is high and ``hdr_ready`` low, out of reset, except
       those whose ``hdr_ready`` was decided while the block was disabled (see Flow
       control)

Indirect access
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Index
     - Effect
   * - 0 table read
     - entry index
     - STAGE[127:0] gets the entry, STAGE[255:128] gets 0
   * - 1 count read
     - [5:0] group
     - STAGE[8i+7:8i] gets the count of worker ``16*group+i``, STAGE[255:128] gets 0
   * - 2 map read
     - [5:0] row
     - STAGE gets the row; bits [16i+15:16i] are the destination of worker ``16*row+i``
   * - 3 map write
     - [5:0] row
     - the row gets STAGE

A write to CMD sets CMD_STATUS to busy and clears done and error. When the core
has finished, busy falls and done rises, and for a read the result is in STAGE.
While busy, the response to a write of CMD or of a STAGE register is withheld until
busy falls, so a command is never lost and STAGE never changes under a pending
command. A core reset ends a pending command with error set. A write of CMD whose
response has not been offered when the control domain's reset asserts either starts
its command, which then writes the staged row, or is dropped. A table read reflects
every write from headers accepted before the command reached the core, a count
read waits for the end of initialization, and a map access takes one header slot.
A table read waits until its way's write queue is empty and the lookup leaves its bank
free, and a count read waits for a free count slot, so traffic that keeps writing to
that way, or that takes every count slot, holds the read back for as long as it lasts,
with no time bound. A write of CMD or STAGE made meanwhile is held, and so is every AXI
write behind it.

Resets
------

Each reset pin enters a synchronizer that asserts at once and releases on a clock
edge, followed by two plain registers. The domain's logic is reset synchronously by
the last of them, so every register and output changes only on an edge. ``hdr_ready``
and the AXI masks are gated by a copy of that last register. ``dec_valid`` comes from
the decision register, which the core reset clears rather than gates: the decision
loaded at the edge at which the core domain's reset asserts (the second edge after
``core_rst_n`` falls) still leaves at the next edge, and no decision follows it.
The control domain's reset is a ``core_clk`` register that changes only at edges at
which ``cfg_clk`` rises or while ``cfg_clk`` is held, so every AXI output, the
gated ones included, changes only after a rising edge of ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - clears the pipeline, write queues, completion queue, statistics and ``TIME``,
       then clears every valid bit and count in a 256-cycle initialization, and
       clears ``STATUS[2]``. The map keeps its contents. A pending indirect command
       ends with error. The AXI slave stays up and answers accesses to core resources
       with SLVERR.
   * - ``cfg_rst_n`` alone
     - 8 ``core_clk`` cycles
     - returns every control register to its reset value and idles the AXI slave.
       This clears ``CONTROL.enable`` and so stops header acceptance, as set out
       below. Nothing in the core domain is aborted, and ``STATUS[2]`` is kept. A pending indirect command and
       its STAGE contents are kept until the core has finished with it, and then
       cleared; no new command is accepted before that. ``CMD_STATUS`` reads busy
       until the core has answered that command, and 0 after it.
   * - both
     - 8 ``core_clk`` cycles
     - both of the above. ``cfg_clk`` is held low while both are asserted: a high
       phase under way when the second pin falls lasts its full ``core_clk`` cycle, and
       ``cfg_clk`` stops low on the next edge. It restarts on a known edge, with no
       period shorter than two ``core_clk`` cycles.

While a domain is in reset, ``hdr_ready`` and every AXI ready and valid output are
low, so no port accepts a transfer while the logic behind it is in reset. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` stay low for one more ``cfg_clk`` cycle after
the control domain leaves reset, because their registers are cleared by the reset
and rise only in the first cycle out of it. No transfer is therefore taken in a
cycle in which the port was still masked.
After a cfg reset, ``s_axi_bresp`` is 0 until the first write response, and
``s_axi_rresp`` and ``s_axi_rdata`` are 0 until the first read response.

``CONTROL.enable`` resets to 0 (changed in release 1.2). The map macro holds
unknown contents after power-up and a core reset keeps the map, so the block takes
no header until software has written the map and set the bit. After both resets
``hdr_ready`` stays low through the initialization and after it, until the edge at
which the write response to the ``CONTROL`` write that sets ``enable`` is first
offered on ``s_axi_bvalid``. From that edge on it may be high.

A ``cfg_rst_n`` alone during traffic (changed in release 1.2) stops header
acceptance at a known edge. In functional mode, let edge r be the first edge at
which ``cfg_clk`` rises, counting from the second edge after ``cfg_rst_n`` falls;
the control domain's reset asserts there. ``CONTROL.enable`` clears at edge
r + 2, the next ``cfg_clk`` edge, and ``hdr_ready`` falls after edge r + 3. A
header can still be accepted at edge r + 3 and none is accepted after it. Edge
r + 3 is therefore the fifth or the sixth edge after ``cfg_rst_n`` falls, within
the reset's minimum length. Every header accepted up to edge r + 3 is decided as usual, with its
decision six edges after it, and the table, the counts, the map and the
statistics are kept. Completions are sampled and counted at every edge, during the
reset as before and after it. ``hdr_ready`` stays low until software sets
``CONTROL.enable`` again; the map need not be written again, since a cfg reset
does not touch it.

Test mode
---------

``scan_mode`` and ``scan_en`` are 0 in functional operation. While ``scan_mode`` is
1, a test clock mux clocks the AXI4-Lite slave and the control registers from
``core_clk`` instead of ``cfg_clk``, so the slave samples and drives its ports at
every edge. With ``scan_en`` at 0 the block otherwise works as in functional
operation: each step of a register access takes one ``core_clk`` cycle instead of
one ``cfg_clk`` cycle, indirect commands and headers work as usual, and
``cfg_phase`` keeps following the divided clock, which still runs. With ``scan_en``
at 1 the scan chains shift.

``scan_mode`` changes only while ``core_clk`` is low before an edge at which
``cfg_clk`` rises, with the AXI4-Lite slave idle, so that the control clock has no
short pulse.
