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
     - header register at E0, ``hdr_ready`` register and stall logic, map slot, initialization sequencer
   * - ``rpd_lookup``
     - hash, ways, select, write formation and aging, with the modules below
   * - ``rpd_hash``
     - key to set index, one registered copy for each way
   * - ``rpd_way``
     - one way: its write queue, bypass match, banks and slices
   * - ``rpd_write_queue``
     - 16-entry write queue and its drain to the banks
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
     - 8-entry completion queue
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
     - reset synchronizer with its two plain registers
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
group and tag on as ``head_*_e0``. A slot in which no header is accepted carries
``head_valid_e0`` = 0. When the engine requests a map access, ingress holds
``hdr_ready`` low for one slot and marks that slot with ``bubble_map_e0``, so that
the map access travels down the pipeline in place of a header.

After a core reset the initialization sequencer runs for 256 cycles. It gives the
address to clear in every bank (all 256 words) and in the count macros (the first
64 rows). ``core_open`` rises at the first edge at which ``hdr_ready`` may be high,
and completions are accepted from that edge on.

``hdr_ready`` is a register. It is loaded low for the next edge when any of the
following holds:

- the core is in reset or ``init_active`` is high,
- ``CONTROL.enable`` is 0,
- ``queue_high`` from the lookup, which is high when a way's write queue has fewer
  than seven free places,
- ``cpl_high`` from the load unit, which is high when the completion queue could
  overflow with the headers already in flight,
- the engine's map request is granted in this slot.

The seven places are the most writes that headers already accepted, or accepted
before the registered ``hdr_ready`` takes effect, can still add to one queue. The
queue model reports the occupancy and stall figures for this reserve under the
sustained workload.

Lookup
------

Hash
~~~~

``rpd_hash`` forms each hash bit as the parity of the key ANDed with its mask, and
keeps the low ``SET_BITS`` bits. The set index is registered at E1 in one copy
beside each way, so that the fan-out to 16 macros is cut before the address
reaches them.

Ways, queues and bypass
~~~~~~~~~~~~~~~~~~~~~~~

Each ``rpd_way`` holds ``BANKS`` table macros, its write queue and one slice per
bank. At E2 the lookup's bank captures the macro address. In the same stage the way
matches the set against every entry of its queue and registers the youngest
matching word. A queue entry holds the set, the 128-bit word to write and an
occupied flag. A release or an invalidation writes a word whose valid bit is 0.

``rpd_write_queue`` drains an entry to its bank only at an edge at which no lookup
reads that bank. Writes to one set reach the bank in the order in which they were
formed. Drains come before aging reads and indirect table reads on a free bank, so
that neither aging nor the engine can cause a stall. Every queue entry has its own
clock gate, opened only when the entry is written.

Slices
~~~~~~

``rpd_slice`` sits beside its macro in the channel. At E3 it replaces the read
word by the bypass word when the bypass matched its bank and set, compares the key
and registers hit, worker and valid. This is the longest path that starts at a
macro, and its budget is given in the Floorplan and clocking chapter, section
Budgets.

Select and corrections
~~~~~~~~~~~~~~~~~~~~~~

``rpd_select`` picks the lookup's bank in every way and forms the hit and the free
ways at E4. Before it does, it applies every write formed after the header's bypass
sample at E2 and not yet seen by it, up to and including the decision made at E4 by
the header one ahead. A write whose set and way match the header's overrides that
way's valid bit whatever its key. A matching key decides only whether the header
hits in that way.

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
lookups leave its bank free in every way and no drain takes it. For every valid
entry whose age is greater than ``AGE_LIMIT`` the unit requests an invalidation in
that way's queue.

From the sweep's read until the invalidation enters the queue, the unit watches its
set and way. If a write to them was queued at the read, or is formed, drained or
queued in that window, the invalidation is dropped. This covers a release and a new
allocation of the same way that both reach the bank before the invalidation is
queued. An invalidation never takes one of the seven places kept for headers in
flight. Once queued, it is seen by lookups like every other write.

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
write at each edge, and a testbench assertion checks that.

Completions and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Completions are registered beside the north pins and enter the 8-entry
``rpd_completion_queue``. ``cpl_high`` stalls headers early enough that the queue
never overflows, because completions have no backpressure. Completions sampled
while the core is in reset or initializing are discarded, and those sampled during
the initialization raise ``event_discarded``. During the initialization the unit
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
control domain's reset. ``rpd_registers`` holds ``CONTROL``, ``AGE_TICK``,
``AGE_LIMIT``, ``CMD``, ``CMD_STATUS`` and ``STAGE``, and the read mux over them, the
statistics and ``TIME``.

``rpd_engine`` takes the command as levels (``cmd_request``, operation, index and
``STAGE``) and answers with ``cmd_ack``, ``cmd_error`` and a 256-bit result. It holds
``cmd_ack`` until ``cmd_request`` falls. A table read waits for a cycle in which the
entry's bank is free of lookups and drains. A count read waits for a free count
slot after the initialization. A map access asks ingress for a slot. A core reset
drops ``cmd_ack``, and a request seen during core reset or initialization is
answered with acknowledge and error.

While a command is pending, a control reset leaves ``CMD`` and ``STAGE`` as they
are. Both are cleared once ``cmd_ack`` has been seen, and the slave accepts no new
command before that.

``rpd_statistics`` counts event pulses from the other units in eleven 32-bit
registers that wrap and are cleared by the core reset.

Resets and clocks
-----------------

``rpd_reset_sync`` holds a two-stage synchronizer that asserts asynchronously and
releases on its clock, followed by two plain registers. The output ``reset`` is the
second plain register. No logic, ready gate or status bit reads the synchronizer or
the first plain register.

``core_rst_n`` and ``cfg_rst_n`` each enter an ``rpd_reset_sync`` on ``core_clk``.
The control reset is further held by the divider's hold history, so that it stays
asserted for at least four ``core_clk`` cycles after ``cfg_clk`` restarts, and
changes only at edges at which ``cfg_clk`` rises or while ``cfg_clk`` is held, as the
Specification chapter, section Resets, requires. It is the synchronous reset of
every ``cfg_clk`` register.

``rpd_clock_divider`` feeds ``core_rst_n`` OR ``cfg_rst_n`` into a two-stage
``core_clk`` synchronizer. While that is asserted, the divider register and
``cfg_phase`` are cleared asynchronously, so ``cfg_clk`` is low. After release the
divider toggles at every ``core_clk`` edge. ``cfg_phase`` is high in each
``core_clk`` cycle that ends with a rising edge of ``cfg_clk``, and the first rising
edge after a joint reset must be announced in the same way as every other.
``cfg_clk`` is created on a kit buffer instance after the divider register, and
``rpd_clock_mux`` replaces it by ``core_clk`` when ``scan_mode`` is 1.

``rpd_clock_gate`` wraps the kit's integrated clock gate. Its scan enable is
``scan_en``, so every gated register shifts in shift mode.

Memories
--------

The wrappers give the macros plain names (``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``, or separate read and write ports for the count macros) and tie the count
macros' write masks to all ones. A wrapper holds the macro and nothing else.
