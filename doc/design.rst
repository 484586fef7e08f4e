Design
======

The RTL is split into the units below, one module per file. The top module
``lemur_rpd`` holds the ports and the instances only. Shared constants (widths,
hash masks, status codes, register offsets and ``WAYS``) are in the package
``rpd_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Job
   * - ``rpd_ingress``
     - header register at E0 behind a clock gate, ``hdr_ready`` register and stall logic, map slot,
       initialization sequencer
   * - ``rpd_lookup``
     - hash, ways, select, write formation and aging, with the modules below
   * - ``rpd_hash``
     - key to set index, registered copies beside each way
   * - ``rpd_way``
     - one way: its write queue, bypass match, banks and slices
   * - ``rpd_write_queue``
     - 16-entry write queue, its head registers and its drain to the banks
   * - ``rpd_slice``
     - compare slice beside one bank: bypass mux, key compare, E3 registers
   * - ``rpd_select``
     - bank and way select, corrections, free ways, allocation way, release
   * - ``rpd_aging``
     - ``TIME`` counter, sweep pointer, age compare, invalidation requests
   * - ``rpd_load``
     - count slots, completion queue, forwarding, least-loaded choice, count write, count initialization
   * - ``rpd_least_loaded``
     - minimum of 16 counts, lowest index on a tie
   * - ``rpd_completion_queue``
     - 16-entry completion queue
   * - ``rpd_decision``
     - final worker, map access, destination select, decision register
   * - ``rpd_statistics``
     - eleven 32-bit counters from event pulses
   * - ``rpd_engine``
     - core side of the indirect access engine
   * - ``rpd_axi_slave``
     - AXI4-Lite slave in the control domain
   * - ``rpd_registers``
     - control registers, ``STAGE``, ``CMD`` and the read mux
   * - ``rpd_reset_sync``
     - reset synchronizer with its two plain registers and a port copy of the second
   * - ``rpd_clock_divider``
     - divider, joint-reset hold, ``cfg_phase`` and the ``cfg_clk`` source buffer
   * - ``rpd_clock_mux``
     - test clock mux, ``core_clk`` when ``scan_mode`` is 1
   * - ``rpd_clock_gate``
     - wrapper of the kit's integrated clock gate
   * - ``rpd_table_ram``, ``rpd_count_ram``, ``rpd_map_ram``
     - macro wrappers

A register named ``x_ek`` is loaded at edge Ek of the header it belongs to, and is
valid during the cycle after that edge. The internal reset ``reset`` is synchronous
and active high, and comes from ``rpd_reset_sync``. ``SETS`` is ``4096/WAYS`` and
``BANKS`` is ``16/WAYS``. The bank of a set is its low ``log2(BANKS)`` bits, and the
macro address is the rest.

Ingress
-------

``rpd_ingress`` registers the accepted header at E0 and passes its key, flags,
group and tag on as ``head_*_e0``. The header register is clocked through a clock
gate whose enable is the accept, so ``hdr_valid``, which arrives late from the
west pins, drives one gate enable instead of the select of every header bit.
``hdr_valid`` is also registered on its own beside the pins, and ``head_valid_e0``
is formed after that register from it and the registered ready state. A slot in
which no header is accepted carries ``head_valid_e0`` = 0. When the engine requests
a map access, ingress holds ``hdr_ready`` low for one slot and marks that slot with
``bubble_map_e0``, so that the map access travels down the pipeline in place of a
header.

After a core reset the initialization sequencer runs for 256 cycles. It gives the
address to clear in every bank (all 256 words) and in the count macros (the first
64 rows). ``core_open`` rises at the first edge at which ``hdr_ready`` may be high,
and completions are accepted from that edge on.

``hdr_ready`` is a register with a copy of its own for the port and the header
gate, which sit at the west edge while the stall inputs come from across the die.
The port copy is ANDed with the inverse of the core reset's port copy (see Resets
and clocks). Both copies are loaded low for the next edge when any of the
following holds:

- the core is in reset or ``init_active`` is high,
- ``CONTROL.enable`` is 0,
- ``queue_high`` from the lookup, which is high when a way's write queue has fewer
  than seven free places,
- ``cpl_high`` from the load unit, which is high when the completion queue holds 14
  or more of its 16 entries,
- the engine's map request is granted in this slot.

The seven places are the most writes that headers already accepted, or accepted
before the registered ``hdr_ready`` takes effect, can still add to one queue. The
two places of the completion queue cover the completions that arrive while the
first packets accepted before ``hdr_ready`` falls take their count slots. The
queue model's occupancy and stall figures for both reserves are given in the
Verification chapter, section Models.

Lookup
------

Hash
~~~~

``rpd_hash`` forms each hash bit as the parity of the key ANDed with its mask, and
keeps the low ``SET_BITS`` bits. The set index is registered at E1 in two copies
beside each way, one for the bank address and one for the match against the write
queue, together with the decoded bank that the lookup takes. The fan-out to 16
macros is thereby cut before the address reaches them, and each way's bank
arbitration starts from a register.

Ways, queues and bypass
~~~~~~~~~~~~~~~~~~~~~~~

Each ``rpd_way`` holds ``BANKS`` table macros, its write queue and one slice per
bank. At E2 the lookup's bank captures the macro address. In the same stage the way
matches the set against every entry of its queue and registers the youngest
matching word (the bypass word) with a hit flag. A queue entry holds the set, the
128-bit word to write, an occupied flag and a flag that marks the youngest entry of
its set. A release or an invalidation writes an all-zero word.

The bypass word register is clocked through a gate that opens for every lookup
while the queue holds a write, because the match settles too late to be the gate
enable. The way keeps its own copy of the key and compares the key of the bypass
word once, in two halves, for both slices. The bypass word stays a register at E2
as planned. Three placed alternatives (a registered selection muxed after E2, four
set copies with four compares, and a set copy of the queue's own) stayed 85 to
226 ps short in run r03.

``rpd_write_queue`` drains its head entry to its bank at an edge at which no
lookup, sweep read or engine read takes that bank. Writes to one set reach the bank
in the order in which they were formed. The head entry's set and word are kept in
registers of their own, clocked through one gate per way that opens when a push
reaches an empty queue or a drain moves the head. The drain decision, the bank
address and the write data therefore start from registers. The word after the head
is selected through four copies of the head pointer, each for a quarter of the
word, so that no pointer bit drives the whole width. Every queue entry has its own
clock gate, opened only when the entry is written.

An engine read of a way waits until that way's queue is empty, so it never holds a
drain back. A sweep read takes its bank in every way for one edge per set, and a
drain to that bank waits for the next edge.

Slices
~~~~~~

``rpd_slice`` sits beside its macro in the channel. At E3 it compares the two halves
of the read word's key with the header's key and registers each result. Where the
bypass matched, it registers the way's compare of the bypass word instead, with the
bypass word's valid bit and worker. The two halves meet after the register, where
they form ``hit_e3``. The macro read to these registers is the longest path that
starts at a macro, and its budget is given in the Specification chapter, section
Timing budgets.

Select and corrections
~~~~~~~~~~~~~~~~~~~~~~

``rpd_select`` picks the lookup's bank in every way and forms the hit and the free
ways at E4. Before it does, it applies every write formed after the header's bypass
sample at E2 and not yet seen by it, up to and including the decision made at E4 by
the header one ahead. A write whose set and way match the header's overrides that
way's valid bit whatever its key. A matching key decides only whether the header
hits in that way.

The aging invalidations are among these writes. One that enters its queue at any
edge from the header's bypass sample at E2 to its E4 makes that way invalid for the
header, as a release does. An invalidation picked at the edge at which a header
decides a write to the same set and way is cancelled, because that header did not
see it, and the header's write stands.

The outcome is registered at E4 as ``look_status_e4`` (hit, new, unpinned or orphan),
``look_worker_e4``, ``look_count_e4`` for a counted choice (new or unpinned) and
``look_inflight_e4``. The last flag is set when the header hits the allocation made
by the header one ahead, whose worker is known only at E5. The decision unit then
takes that header's final worker.

A first packet that misses, is not last and finds a free way allocates the first
free way at or after the rotating pointer, and the pointer advances by one. A last
packet that hits releases its entry. The table write is formed at E5, and an
allocation carries ``load_worker_e5`` as its worker and ``TIME`` as its allocation
time. A header forms at most one write.

Aging
~~~~~

``rpd_aging`` advances ``TIME`` every ``AGE_TICK`` cycles. While ``AGE_LIMIT`` is
not 0, the sweep pointer steps through the sets. A set is read at an edge at which
the lookup leaves its bank free and no engine read is waiting. Each way registers
the allocation time of its entry with ``TIME`` as it was at the read, compares the
age with ``AGE_LIMIT`` itself and sends one bit to the sweep. For every valid entry
whose age is greater than ``AGE_LIMIT`` the unit then picks an invalidation for
that way's queue, one a cycle, and it enters the queue at the next edge. The compare
marks nothing old while the limit is 0, so a set that the sweep read before the limit
went to 0, by a write or by a cfg reset, is finished with nothing invalidated.

The sweep and the ways read ``AGE_LIMIT`` through a copy in ``core_clk`` registers,
so a new limit takes effect one core cycle after the register write. The register
itself is on ``cfg_clk``, whose registers are clocked later than the ``core_clk``
registers (about 90 ps on the failing path of run r09), and read directly, its path
through the sweep's enable into the queues missed setup by 13.7 ps in run r09. The
copy came in run r10.

From the sweep's read until the invalidation enters the queue, the unit watches its
set and way. If a write to them was queued at the read, or is formed, drained or
queued in that window, the invalidation is dropped. This covers a release and a new
allocation of the same way that both reach the bank before the invalidation is
queued. Each way compares its queue with the swept set and registers the match
beside the queue, so the match arrives one cycle late, and the unit covers that
cycle with the writes that it saw pushed. An invalidation is picked only for a
queue that holds at most seven writes, so it never takes one of the seven places
kept for headers in flight. Once queued, it is applied at select like every other
write (see Select and corrections).

Load
----

Count slots
~~~~~~~~~~~

``rpd_load`` runs one count slot at each edge. A header accepted at edge s-1 with
first set claims slot s, which is its E1, whether it later hits or not. Otherwise
slot s serves the oldest completion waiting in the queue that was sampled at edge
s-2 or earlier. Otherwise the slot is free and may serve an indirect count read. A
slot reads one row from both count macros at its own edge, the header's group
for a first packet and the worker's group for a completion.

A first packet's update is an increment of ``load_worker_e5`` if
``look_count_e4`` is set for it, and nothing otherwise. A completion's update
subtracts its number from its worker. Each update saturates at 255 and 0 in slot
order, and each saturating update raises ``event_saturation``.

Forwarding
~~~~~~~~~~

The read of slot s sees only the writes that the macro captured before it. The count
vector for the choice of slot s is the row read in slot s with every update of
slots s-2 and earlier that the read did not see applied to it in slot order. The
update of slot s-1 is never in that vector, because it is made one edge before the
choice of slot s, and taking it in would close the loop from one choice to the next
within a single cycle.
``rpd_least_loaded`` then takes the lowest count of the 16, the lowest index on a
tie, and the result is registered as ``load_worker_e5``.

The slot's write is formed at E6 from the row read in slot s, every update of
earlier slots that the read did not see (slot s-1 included) and the slot's own
update. Each slot makes exactly one write, so the write port takes at most one
write at each edge, and an RTL assertion checks that.

Completions and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Completions are registered beside the north pins and enter the 16-entry
``rpd_completion_queue``. ``cpl_high`` stalls headers from a level of 14, early
enough that the queue never overflows, because completions have no backpressure.
Completions sampled while the core is in reset or initializing are discarded, and
those sampled during the initialization raise ``event_discarded``. During the initialization the unit
writes zero to every row of both count macros. An indirect count read waits until
``init_active`` has fallen.

Decision
--------

``rpd_decision`` registers the map row address at E5 and the decision at E6. The
final worker is chosen as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Status
     - Final worker
     - Map row
   * - hit
     - ``look_worker_e4``
     - ``look_worker_e4[9:4]``
   * - hit on the allocation one ahead
     - that header's final worker
     - that header's group
   * - new, unpinned
     - ``load_worker_e5``
     - the header's group
   * - orphan
     - ``{group, key[3:0]}``
     - the header's group

The destination is field ``worker[3:0]`` of the row. The decision register drives
``dec_valid`` and ``dec_data`` directly. A slot taken by a map access reads or
writes the map in place of a header, raises no ``dec_valid`` and returns the row to
the engine.

Control
-------

``rpd_axi_slave`` takes one read and one write at a time, and every AXI output is
a register. The ready and valid outputs pass through an AND with the inverse of the
control reset's port copy. The ready registers are cleared by the reset and rise
only in the first cycle out of it, so no transfer is taken in a cycle in which the
port is still masked. ``rpd_registers`` holds ``CONTROL``, ``AGE_TICK``,
``AGE_LIMIT``, ``CMD``, ``CMD_STATUS`` and ``STAGE``, and the read mux over them, the
statistics and ``TIME``.

``rpd_engine`` takes the command as levels (``cmd_request``, operation, index and
``STAGE``) and answers with ``cmd_ack``, ``cmd_error`` and a 256-bit result. It holds
``cmd_ack`` until ``cmd_request`` falls. For a table read the lookup unit registers
the target way and bank beside each way at the start of the command. The read waits
seven cycles, so that every header accepted before the command has queued its
write, and is then made by the way itself as soon as its queue is empty and the
lookup leaves the bank free. The word read is held in one register for each row of
macros (the first half of the ways in the north row, the rest in the south), and
the two are combined after the registers, so that the word does not cross the die
in the cycle of the access. A count read waits for a free count slot after the
initialization. A map access asks ingress for a slot. A core reset drops
``cmd_ack``, and a request seen during core reset or initialization is answered
with acknowledge and error.

While a command is pending, a control reset leaves ``CMD`` and ``STAGE`` as they
are. Both are cleared once ``cmd_ack`` has been seen, and the slave accepts no new
command before that.

``rpd_statistics`` counts event pulses from the other units in eleven 32-bit
registers that wrap and are cleared by the core reset. Their increments, and that of
``TIME``, take their carries from prefix trees, because ripple chains missed the
clock once placed.

Resets and clocks
-----------------

``rpd_reset_sync`` holds a two-stage synchronizer that asserts asynchronously and
releases on its clock, followed by two plain registers. The output ``reset`` is the
second plain register, and ``reset_port`` is a second copy of it, loaded alike.
``reset_port`` gates the ready and valid outputs of the domain's ports
(``hdr_ready`` in the core domain, the AXI masks in the control domain), so that
these few gates at the ports are not at the end of the domain-wide reset tree. No
logic, ready gate or status bit reads the synchronizer or the first plain register.

``core_rst_n`` and ``cfg_rst_n`` each enter an ``rpd_reset_sync`` on ``core_clk``.
The control reset's synchronizer sees ``cfg_rst_n`` held asserted until the divider
runs, so the control reset stays asserted for at least four ``core_clk`` cycles
after ``cfg_clk`` restarts. Its two output registers load only at edges at which
``cfg_clk`` rises or while ``cfg_clk`` is held (``cfg_reset_load``, which is
``cfg_phase`` or the divider not running). Their paths to the AXI outputs are
therefore timed over two ``core_clk`` cycles, and the RTL assertion
``cfg_reset_moves_on_cfg_edge`` checks in every simulation that neither register
changes at another edge. The control reset is the synchronous reset of every
``cfg_clk`` register.

``rpd_clock_divider`` feeds ``core_rst_n`` OR ``cfg_rst_n`` into a two-stage
``core_clk`` synchronizer. While that is asserted, its run register and ``cfg_phase``
are cleared asynchronously. The divider register has no clear: with run low it is
loaded with 0, so a high phase of ``cfg_clk`` under way lasts its full ``core_clk``
cycle and ``cfg_clk`` stops low on the next edge. Run is cleared from power-up, so the
divider is known from the first edge. The RTL assertion ``source_moves_on_core_edge``
checks in every simulation that the divider changes only at rising edges of
``core_clk``. Run falls at any time in a cycle, so a joint reset that asserts within
the divider's setup window ahead of an edge at which ``cfg_clk`` would rise can leave
that edge late, as at any synchronizer. After release the divider toggles at every
``core_clk`` edge. ``cfg_phase`` is high in each
``core_clk`` cycle that ends with a rising edge of ``cfg_clk``, and the first rising
edge after a joint reset must be announced in the same way as every other.
``cfg_clk`` is created on a kit buffer instance after the divider register, and
``rpd_clock_mux`` replaces it by ``core_clk`` when ``scan_mode`` is 1.

``rpd_clock_gate`` wraps the kit's integrated clock gate. Its scan enable is
``scan_en``, so every gated register shifts in shift mode. The block has 156 gates:
one for each write-queue entry (128), one for each way's head registers and one for
its bypass word (16), one for the header register, one for the engine's result
register, and ten in the control domain (``CMD``, the eight ``STAGE`` words, and
``CONTROL`` with ``AGE_TICK`` and ``AGE_LIMIT``).

Memories
--------

The wrappers give the macros plain names (``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``, or separate read and write ports for the count macros) and tie the count
macros' write masks to all ones. A wrapper holds the macro and nothing else.
