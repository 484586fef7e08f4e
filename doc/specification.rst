Specification
=============

Lemur-RPD is the RPC dispatcher of the switch ASIC. The switch has eight copies,
one for each 800 Gb/s ingress pipeline. A copy accepts one parser header per
``core_clk`` cycle, looks its 96-bit request key up in a 4,096-entry exact-match
table and returns a decision six cycles after the header is accepted. A packet
that hits goes to the worker stored in its entry. A first packet that misses goes
to the least-loaded worker of its group, and an entry is allocated for its
request. The last packet of a request releases the entry. Completions from the
workers lower their outstanding counts, and a sweep removes entries that have
grown old. A 32-bit AXI4-Lite slave at half the core clock holds the control
registers and an indirect access engine for the table, the counts and the map.

What is seen at the ports and in the registers is given in the Interface chapter.
This chapter gives the block's targets, organization, pipeline and budgets.

Targets
-------

The targets are those of release 2.0, the 1.6 GHz grade of the block for the chip's
faster bin. The grade takes the slot, the pins and the behaviour at every port of
releases 1.0 to 1.4, cycle for cycle, so that it can replace them without a change at
the chip other than its timing, its power, its views and the software settings that
count ``core_clk`` cycles (Integration chapter, section Release 2.0). Release 3.0 is the
same grade in the next chip's slot, 27.54 um narrower at the same height, with the targets
below but for the outline and the pin places, which the table gives for both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``core_clk``
     - 1.6 GHz (625 ps) at SS, 0.63 V, 100 C
   * - ``cfg_clk``
     - 800 MHz (1250 ps), divided by 2 from ``core_clk`` in the block and synchronous to it
   * - hold
     - met at FF as well as SS
   * - clock uncertainty
     - 20 ps for setup, 8 ps for hold
   * - insertion delay
     - at most 380 ps on ``core_clk`` and 450 ps on ``cfg_clk``, from the ``core_clk`` port
   * - skew
     - at most 60 ps
   * - input delay
     - headers 275 ps, completions 380 ps
   * - output delay
     - decisions 310 ps, ``hdr_ready`` 275 ps
   * - AXI4-Lite
     - 690 ps on ``cfg_clk``, inputs and outputs
   * - other ports
     - 345 ps in the functional mode, and every port 1.5 ns in the shift mode
   * - modes
     - functional, and scan shift at 200 MHz
   * - threshold voltage
     - SLVT at most 25% of cells, LVT unrestricted
   * - outline
     - the rectangle of releases 1.0 to 1.4, 1.6:1 wide and fixed at their RTL freeze for
       62% starting utilization: core 310.932 x 194.400 um and die 315.252 x 198.720 um,
       each side within 0.01 um. Release 3.0: core 283.392 x 194.400 um and die 287.712 x
       198.720 um, 68% of the same cells and macros, each side within 0.01 um
   * - pins
     - every pin at its place in release 1.2 (Integration chapter, section Pins): headers
       west, decisions east, completions north, AXI4-Lite, clocks and scan south. Release
       3.0: the same names, layers, edges and order at the places of the Integration
       chapter, section Release 3.0
   * - layers
     - signals on M1 to M7, power on M8 and M9
   * - static IR drop
     - 3% per rail, with 1.99 mW per 256x128 macro, 0.67 mW per 64x64 and 2.21 mW for the 64x256
   * - latency
     - exactly 6 cycles from acceptance to decision, within the 8 that the switch slot allows
   * - throughput
     - one header per cycle, sustained while requests average three or more packets
       (``header_rate`` at least 1.0)
   * - ways
     - 8 (section Sizing), with the capacity and macros below
   * - spare cells
     - the clusters of the Floorplan and clocking chapter, section Spare cells

The port delays are those of the earlier releases in ps, not in cycles, because the
routes outside the block are as long and as slow at the faster bin. The macro powers
are the earlier figures scaled by 1.6/1.45 and rounded up.

Releases 1.0 to 1.4 were built for 1.45 GHz (689.655 ps) with ``cfg_clk`` at 725 MHz
(1379.31 ps), 1.8 mW per 256x128 macro, 0.6 mW per 64x64 and 2.0 mW for the 64x256,
and a latency of at most 8 cycles, which they met with 6. Their other targets were
those above, except that the outline and the pins were set by the first
implementations, the number of ways was chosen after trial synthesis, and spare cells
came with release 1.3.

The chip's manufacturability rules apply to the whole die and are met by script
at build time, as restrictions on the installed kit only:

- clock trunks (clock nets above the sink-driving buffers) are routed on M6 and M7 only,
- scan flops, clock gates and AOI or OAI cells of four or more inputs get one site of
  padding on each side,
- every fourth M7 track across the block stays empty for chip-level routes.

The method for each rule is given in the Floorplan and clocking chapter.

Level, clocks and modes
-----------------------

The block is one flat level, ``lemur_rpd``, which is also the top module. No
partition is hardened, because the 16 table macros meet in one select that any
partition edge would cut, and the block fits one sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Item
     - Name
     - Definition
   * - clock
     - ``core_clk``
     - input port, 625 ps in func, 5 ns in shift
   * - clock
     - ``cfg_clk``
     - ``core_clk`` divided by 2 (1250 ps), created on the buffer after the divider register
   * - reset
     - ``core_rst_n``
     - active low, asynchronous assertion, core domain
   * - reset
     - ``cfg_rst_n``
     - active low, asynchronous assertion, control domain
   * - mode
     - func
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - mode
     - shift
     - ``scan_mode`` = 1, ``scan_en`` = 1, ``core_clk`` at 200 MHz, and the test clock mux
       clocks the control registers from ``core_clk``
   * - corners
     - SS, TT, FF
     - setup and hold at SS, hold at FF, power and IR drop at TT

Because ``cfg_clk`` is divided from ``core_clk`` in the block, every signal between
the two domains is an ordinary timed path and needs no synchronizer. The tightest
such path has one ``core_clk`` period, from a ``core_clk`` edge at which
``cfg_clk`` does not rise to the next one at which it does.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 56

   * - Memory
     - Macro
     - Count
     - Organization
   * - table
     - ``fakeram_256x128``
     - 16
     - ``16/WAYS`` banks per way, one entry a word (key, worker, valid, allocation time)
   * - counts
     - ``fakeregfile_64x64`` (1R1W)
     - 2
     - row = group, eight 8-bit counts a row, macro A for workers 0 to 7 of the group
       and macro B for workers 8 to 15
   * - map
     - ``fakeram7_64x256``
     - 1
     - row = group, sixteen 16-bit destinations

The set index is the hash of the key (9 bits at 8 ways, 10 at 4). Its low
``log2(16/WAYS)`` bits select the bank and the rest is the macro address. A lookup
reads one bank in every way, so at 8 ways the other bank of each way is free for a
write, an aging read or an indirect read in that cycle.

Every macro reads and writes synchronously. Address, enables and data are captured
at a rising edge with 50 ps setup and 50 ps hold, and read data is valid 218 ps
after that edge. A read and a write of one address at the same edge return the old
word. Every macro stands behind a wrapper module, and the project keeps its own
simulation models with the kit's module and pin names, because the kit's models
for ``fakeregfile_64x64`` and ``fakeram7_64x256`` are missing or wrong. The kit
gives these macros a typical Liberty view only, so every figure that rests on it is
an estimate, and the macros carry a 10% derate.

Pipeline
--------

Edge E0 is the ``core_clk`` edge at which a header is accepted, and Ek is k edges
later. The logic of a stage runs between the edge before it and the edge named.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Stage
     - Work
   * - E0
     - accept
     - header registered at the west edge
   * - E1
     - hash
     - set index registered beside each way, count slot claimed and count read address captured
   * - E2
     - read
     - table macros capture the address, and each way registers the youngest queued write to the set (bypass)
   * - E3
     - compare
     - 16 slices, one beside each macro, replace the read word by the bypass word where it matches,
       compare the key in two halves and register both results, worker and valid
   * - E4
     - select
     - bank and way select, corrections by every write formed after the bypass sample (the E4
       decision of the header one ahead included), free ways, allocation way or release, count vector merged
   * - E5
     - load
     - least-loaded of 16 for a counted choice, final worker, table write formed, map row address captured
   * - E6
     - decision
     - destination selected from the map row by worker, decision registered and driven, count write of the slot

The pipeline and its model follow these rules.

- Writes. An allocation (a first packet that misses, is not last and finds a free
  way), a release (a last packet that hits) and an aging invalidation are queued in
  the write queue of their way, 16 entries deep. A queue drains to a bank only at an
  edge at which no lookup, sweep read or indirect read takes that bank. One header
  causes at most one write. A header with both flags that misses takes the
  least-loaded worker, is counted and writes nothing.
- Lookups see writes. A lookup takes the youngest queued write to its set at E2.
  Every write formed after that sample, up to and including the E4 decision of the
  header one ahead, is applied at select, aging invalidations included. A write
  whose set and way match overrides that way's valid bit whatever its key, and the
  key decides only the hit. A later packet that hits the allocation of the header
  one ahead takes that header's final worker at E5.
- Allocation way. Among the ways that are free after the corrections, the first at
  or after a rotating pointer is taken, and the pointer advances after every
  allocation.
- Destination. On a hit the map is addressed with the group of the pinned worker,
  which can differ from the header's group. Otherwise it is addressed with the
  header's group.
- Orphans. A later packet that misses takes worker ``{group, key[3:0]}``. It has no
  count slot and is not counted.
- Counts. One count slot a cycle serves either a first packet or the oldest waiting
  completion of the 16-entry completion queue, never both. The vector for the
  choice of slot s holds every update of slots s-2 and earlier, and the slot's
  single write at E6 adds every update that its read did not see, so no update is
  lost and the write port never takes two writes at one edge. Counts saturate at 255 and 0, and each saturating update is counted.
- Aging. A sweep reads sets at edges at which lookups leave their bank free, and
  queues an invalidation for a valid entry older than ``AGE_LIMIT``. The invalidation
  is dropped if any write to that set and way was queued, in flight or written from
  the sweep's read until the invalidation enters the queue, and also if a header
  decides a write to that set and way at the edge at which the invalidation is
  picked.
- Stalls. ``hdr_ready`` is registered. It is low during core reset and the
  256-cycle initialization, while ``CONTROL.enable`` is 0, for the one acceptance
  slot that each indirect map access takes, and whenever a write queue or the
  completion queue could overflow with the headers already in flight. Seven places
  of each write queue and two of the completion queue are kept for those headers.

The outcome of each case in which requests meet is given in the Interface chapter,
section Where requests meet. The units that carry these rules are described in the
Design chapter.

Control
-------

The AXI4-Lite slave, the control registers, the staging buffer and the command
register are in the ``cfg_clk`` domain. The core side of the indirect access
engine and the statistics counters are in the ``core_clk`` domain. A command is
passed by a four-phase handshake. The control domain raises a request and holds
the command and ``STAGE`` as levels, the core performs the operation and raises an
acknowledge with its result, the control domain copies the result into ``STAGE``,
sets done and drops the request, and the core then drops the acknowledge.

While a command is pending, the response to a write of ``CMD`` or of a ``STAGE``
register is withheld, so no command is lost and ``STAGE`` never changes under a
pending command. Table reads and count reads use cycles that lookups and count
slots leave free. A map read or write takes one header acceptance slot, so it never
waits for a pause in the header traffic, and it finishes within 16 ``cfg_clk``
cycles of the write to ``CMD``. A core reset ends a pending command with error,
and while the core is in reset or initializing every access to a core resource
returns SLVERR.

A ``cfg_rst_n`` assertion while a command is pending does not clear ``CMD`` or
``STAGE``. Both keep their contents until the core has answered, and are cleared
then. No new command is accepted before that, so a pending map write always writes
the row that was staged.

Resets
------

Each reset pin enters a synchronizer whose two stages assert at once and release
on a ``core_clk`` edge. Two plain registers follow it, and the second has a copy of
its own. Every synchronous reset of the domain and every cross-domain status bit is
taken from the second plain register, and the ready and valid gates of the
domain's ports (``hdr_ready`` and the AXI masks) from its copy. Neither the
synchronizer nor the first plain register feeds any logic, because the first can go
metastable when the synchronizer asserts between edges.

Both synchronizers run on ``core_clk``, which never stops. The control domain's
reset is therefore a ``core_clk`` register. It is asserted, and holds every AXI
ready and valid output low, even while ``cfg_clk`` is held. It stays asserted for
at least four ``core_clk`` cycles after ``cfg_clk`` restarts, so every ``cfg_clk``
register takes its synchronous reset on the first edges of ``cfg_clk``. The register
and its copy load only at edges at which ``cfg_clk`` rises, or while ``cfg_clk`` is
held, because their paths to the AXI outputs would otherwise have one ``core_clk``
period against a ``cfg_clk`` budget. Those paths are timed over two ``core_clk``
cycles (see Floorplan and clocking, section Budgets), and the RTL assertion
``cfg_reset_moves_on_cfg_edge`` checks the rule in every simulation.

The AXI ready registers are cleared by the control reset and rise only in the first
cycle out of it, so the slave never takes a transfer in a cycle in which its port
is still masked.

The clock divider runs while either reset pin is released. While both are
asserted, a two-stage ``core_clk`` synchronizer fed by both pins holds the divider
and ``cfg_phase`` at 0. The divider stops on a ``core_clk`` edge: a high phase of
``cfg_clk`` under way when the second pin falls lasts its full ``core_clk`` cycle.
``cfg_clk`` is then low and known from power-up, including in a four-state
simulation from the first edge, and it restarts on a known ``core_clk`` edge with no
period shorter than two ``core_clk`` cycles. ``cfg_phase`` shows its phase to the
chip.

The effect of each reset and its minimum length are given in the Interface chapter,
section Resets. The length covers the two plain registers that an assertion passes through, at least
two ``cfg_clk`` edges of reset in the control domain whatever the phase of
``cfg_clk`` at assertion, and the divider's hold synchronizer in a joint reset.

Scan and clock gating
---------------------

Scan flops replace every functional register except the registers of the two reset
synchronizers and of the clock divider, which stay plain flops (15 in run r21). Most
of them are cleared asynchronously, and the kit's scan flops have no asynchronous
input. There are 8 chains, stitched by location after global placement. Chains 0
to 6 hold ``core_clk`` registers and chain 7 holds the ``cfg_clk`` registers, so no
chain crosses a clock. In shift mode the test clock mux clocks the ``cfg_clk``
registers from ``core_clk``.

From the 1.6 GHz grade (release 2.0) on, the ``core_clk`` spare flip-flops are on the
chains too. Each is stitched in its chains beside the flops nearest to it, with ``SI``
from the chain, ``SE`` on the ``scan_en`` tree and ``D`` on its cluster's tie net, and
no chain ends on a spare flip-flop. A metal-only change that makes a spare flip-flop a
register then rewires only its ``D`` and its output's new loads, and the scan tests
cover it as they cover every other register. In releases 1.3 and 1.4 the spare
flip-flops were on no chain, and release 1.4 stitched its used one into chain 4 in
metal.

The ``cfg_clk`` spare flip-flops, three in the clusters beside the register block, stay
off the chains with ``D``, ``SI`` and ``SE`` on their tie net, as in release 1.3. On
chain 7 the sign-off's equivalence check left their next state undecided, where it
decides it for the ``core_clk`` spares and for a wholly tied flop (run r34). A change that
uses one stitches it into chain 7 in metal, as release 1.4 did on chain 4.

Clock gates stand behind a wrapper of the kit's integrated clock gate, with its
scan enable driven by ``scan_en``. They gate each write-queue entry, each way's
head registers and bypass word, the header register, the engine's result register
and the control registers, 156 gates in all.

Timing budgets
--------------

Setup is checked at SS and hold at SS and FF, with 20 ps setup and 8 ps hold
uncertainty, 5% derates on cells and nets and 10% on the macros. LVT is the base
library. SLVT is used on critical paths up to 25% of cells, and RVT serves the
hold buffers.

Three internal paths set the stage boundaries, and none of them can move to another
cycle:

- the macro read to the slice register at E3, which also carries the bypass mux,
- the select at E4, which joins 16 slice results and the corrections,
- the count loop from the least-loaded choice at E5 to the vector of the first packet
  two slots later.

Port budgets count from the mean clock arrival at the registers. The inside figure is
what is left at SS for the path inside the block, before the setup or the
clock-to-output delay of its register, at 625 ps and with 20 ps of uncertainty. The
last column gives the same figure at 1.45 GHz.

.. list-table::
   :header-rows: 1
   :widths: 26 14 44 16

   * - Path
     - Outside
     - Inside (SS)
     - At 1.45 GHz
   * - ``hdr_data``, ``hdr_valid`` to the accept register
     - 275 ps
     - 625 - 275 - 20 = 330 ps, less setup
     - 394.7 ps
   * - ``hdr_ready`` from its register
     - 275 ps
     - 330 ps, less clock-to-output
     - 394.7 ps
   * - ``cpl_*`` to the first completion register
     - 380 ps
     - 625 - 380 - 20 = 225 ps, less setup
     - 289.7 ps
   * - ``dec_*`` from the decision register
     - 310 ps
     - 625 - 310 - 20 = 295 ps, less clock-to-output
     - 359.7 ps
   * - ``s_axi_*`` inputs and outputs
     - 690 ps on ``cfg_clk``
     - 1250 - 690 - 20 = 540 ps, less setup or clock-to-output
     - 669.3 ps
   * - ``s_axi_*`` input to output
     - 690 + 690 ps
     - 1250 - 1380 - 20 = -150 ps, so no such path exists
     - -20.7 ps
   * - other ports (``cfg_phase``, ``scan_*``) in func
     - 345 ps
     - 625 - 345 - 20 = 260 ps
     - 324.7 ps
   * - macro read to slice register
     -
     - 625 - 218 x 1.1 - 20 = 365.2 ps for the bypass mux, key compare, local wire,
       setup and skew
     - 429.9 ps
   * - count loop, each of its two stages
     -
     - 625 - 20 = 605 ps, less clock-to-output and setup
     - 669.7 ps

The count loop holds two registers on its way from the least-loaded choice at E5 to the
vector of the first packet of the same group two slots later. Each stage is a path of
one cycle and is checked against its own 605 ps, so a budget for the loop as a whole
does not apply. The completion path keeps its single register, because another stage
there would change the counts that a choice sees. Release 1.3's worst ``cpl_valid`` path had +41.0 ps at SS (run r24, Floorplan and
clocking chapter, section Hold repair), so it used 248.7 ps and is 23.7 ps over the
grade's 225 ps on that layout.

Against 1.45 GHz every ``core_clk`` register-to-register path, and every path between
the two clocks, loses 689.655 - 625 = 64.7 ps. A ``cfg_clk`` path loses
1379.31 - 1250 = 129.3 ps. The reset gate of the AXI outputs is derived in the
Floorplan and clocking chapter, section Budgets.

Sizing
------

Trial synthesis at 8 ways counts the cells. The estimate made before synthesis is
about 50,000 cells at 8 ways, against the block's planned size of about 80,000.
``WAYS`` is set to whichever of 4 and 8 gives a count nearer 80,000, and if the
count is still off, the measured count becomes the planned size. Four ways keep the capacity and the
macros, with four banks per way and half as many write queues, and take about a
third off the cells. One sign-off run of the level fits up to about 110,000 cells
on this kit, and only a count above that would take ``WAYS`` below 4. No logic is
added or removed to reach a size. ``WAYS`` is set in ``rpd_pkg`` with the other
shared constants.

Trial synthesis gave 65,041 cells at 8 ways and about 44,000 at 4 (run r01), so
``WAYS`` is 8. The frozen netlist has 73,576 cells (run r10, and the same in run r21,
whose write-queue entries are declared per entry).
