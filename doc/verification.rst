Verification
============

The block is verified by a self-checking top-level testbench written from the
Specification and Interface chapters, by a cycle model in Python that came before
the RTL, by a queue model of the stall reserves, by two Murphi models of the table's
ordering rules, and by the project's own checks of the placed and routed netlists.
Each figure below names the run that gave it.

Testbench
---------

The testbench drives the header, completion and AXI ports and predicts every
decision from the rules of the Interface chapter. It checks the worker, the
destination, the tag and the status of each decision at the edge at which it
leaves, the counts and table entries through indirect reads, and every statistics
counter at the end of a run. The block runs with ``WAYS`` as set in the package,
and the checker takes the same value.

The testbench has twelve runs, each selected by its plusargs and run by the
sign-off command's bench check (``make bench``). All twelve pass in the bench run of
commit 75161b0, in about 7 s together.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Checks
     - Result
   * - ``workload``
     - ``hdr_valid`` held high with requests of 1 to 7 packets (four on average), keys
       spread by the hash, completions returned and no map access. Over a window of
       10,000 edges it prints ``header_rate`` and fails on any stall.
     - pass, ``header_rate`` 1.0000
   * - ``directed``
     - the directed cases below
     - pass
   * - ``random``, seed 1 and seed 2
     - heavy collisions of few keys in few sets and groups, with completions, full sets,
       orphans, and indirect table, count and map accesses during traffic
     - pass, both seeds
   * - ``mixed``
     - 1- and 5-packet requests mixed, then every entry read back as free and
       ``ALLOCATIONS`` equal to ``RELEASES`` (DR-3)
     - pass
   * - ``map``
     - map reads and writes during traffic, each within the bound of the Specification
       chapter, section Control, back-to-back commands and a ``STAGE`` write under a
       busy command (DR-5)
     - pass
   * - ``completions``
     - completions at most edges against first packets, then a completion at every edge
       through two core resets, the first count read after each reset returning zeros,
       every count and ``DISCARDED`` checked afterwards (DR-8)
     - pass
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length, asserted early and late in
       the cycle, both resets in each release order at spacings of 0 to 6 and 9 cycles,
       an access held through each reset and one in the first cycle after it, and a
       pending write response across a joint reset (DR-6, DR-7, R2-1, R2-2)
     - pass
   * - ``transfer``
     - each reset asserted at each of 24 offsets in a pending map write, with a new
       command at once after a control reset (R2-4)
     - pass
   * - ``registers``
     - reset values, byte strobes, write address and data in either order, refused and
       unmapped accesses, ``CONTROL.enable``, ``TIME`` against ``AGE_TICK``, core
       resources during core reset and initialization
     - pass
   * - ``aging``
     - entries aged out under traffic while old entries are released and their ways
       allocated anew around the sweep, no entry left after the bound (R2-6, M-1)
     - pass
   * - ``vectors``
     - the cycle model's port vectors replayed edge by edge
     - pass

The workload run does not yet write the activity for the power figures.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Check
     - Source
     - Where
   * - ``dec_valid`` is high exactly 7 edges after each acceptance and at no other edge
     - Interface, Decision
     - testbench
   * - at most one count write at each edge
     - DR-2
     - RTL assertion
   * - no write queue and no completion queue overflows
     - R2-3
     - RTL assertions
   * - ``hdr_ready`` and every AXI ready and valid output are low while the domain behind them is in
       reset, and ``hdr_ready`` is low through the initialization
     - DR-6, R2-2
     - testbench
   * - ``cfg_clk`` has no period shorter than two ``core_clk`` cycles, and ``cfg_phase`` matches its
       rising edges
     - DR-7
     - testbench
   * - the AXI outputs change only after rising edges of ``cfg_clk``
     - Interface, Resets
     - testbench
   * - the control reset and its port copy change only at an edge at which ``cfg_clk`` rises, or while
       ``cfg_clk`` is held (``cfg_reset_moves_on_cfg_edge``)
     - T-1
     - RTL assertion

Directed cases
--------------

Each case is a short sequence with a fixed expected outcome, run at every spacing
listed. The rows of the review are listed in the Design review chapter.

.. list-table::
   :header-rows: 1
   :widths: 10 50 25 15

   * - Row
     - Sequence
     - Expected
     - Run
   * - DR-1
     - first packet of a new key, its last packet 0 to 8 edges later, then a later
       packet
     - last packet hits, takes the first packet's worker and releases the entry, the
       later packet is an orphan
     - ``directed``
   * - DR-1, DR-4
     - first misses of two keys of one set 0 to 8 edges apart, one free way
     - the earlier allocates, the later is unpinned
     - ``directed``
   * - DR-1
     - last packet, then a first packet of the same key 0 to 8 edges later
     - the first packet misses and allocates anew
     - ``directed``
   * - DR-2
     - first misses of one group at spacings of 0 to 4, completions beside choices
     - every update applied once, in slot order
     - ``directed``
   * - DR-5
     - ``CMD`` written again while a command is pending, and a ``STAGE`` write under a
       pending command
     - responses withheld until done, no command lost
     - ``map``
   * - DR-6, DR-7
     - each reset alone and both together, released in each order
     - no transfer accepted in reset, control domain reset, ``cfg_clk`` periods of at
       least two cycles, ``cfg_phase`` correct
     - ``resets``
   * - DR-8
     - indirect count read issued during the initialization
     - refused with SLVERR until the core opens, and the first read taken returns all
       counts 0
     - ``completions``
   * - R2-3
     - releases aimed at one way back to back
     - no queue overflows
     - ``directed``
   * - R2-4
     - ``cfg_rst_n`` asserted in each cycle of a pending map write
     - the staged row is written, no command accepted before the answer
     - ``transfer``
   * - R2-5
     - a pinned key sent with the group fields of other groups
     - destination taken from the map row of the worker's group
     - ``directed``
   * - M-3
     - two first misses of one key 0 to 8 edges apart
     - the earlier allocates, the later hits it
     - ``directed``
   * - B-1
     - an AXI access held through each reset and one in the first cycle after it
     - no transfer taken while the port is masked
     - ``resets``, ``transfer``

The counterexample of row M-1 is covered by the pipeline model and by the aging
run, but not yet by a directed case that repeats its trace.

Mutants and coverage
--------------------

The sign-off function run drew 30 mutants over all modules, and the testbench
caught 23 of them against a bar of 26, so that check fails and stands as an open
item. The draw in control logic passed its bar. The survivors get sharper directed
tests. The design and the draw are never changed to remove one. Coverage is
collected from RTL freeze on and has not been run.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Model
     - Scope
     - Result
   * - cycle model (Python)
     - the pipeline of the Specification chapter edge by edge, with table, queues, counts
       and map, for a header stream that never stalls. It writes the port vectors that the
       ``vectors`` run replays, and its checker rejects a changed worker, a late decision,
       a bad digit and a changed map.
     - 7,209 edges of vectors, replayed without a miss in the bench run of commit 75161b0
   * - queue model (Python)
     - write-queue and completion-queue occupancy and stall cycles with ``hdr_valid`` held
       high for 200,000 cycles, 16-entry write queues with 7 places reserved and a
       16-entry completion queue with 2 reserved
     - see the table below
   * - requests model (Murphi)
     - two requests of one group of two workers against one set of one way, where a
       message that a state does not expect is an error
     - 509 states, no error
   * - pipeline model (Murphi)
     - the table pipeline of one set, cycle by cycle, with its queues, bypass, corrections
       and an aging sweep, at two ways and at one
     - 1,128,038 states in 104 s and 112,884 states in 8 s, no error

The queue model's run with seed 1 gave the figures below. No queue overflowed.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Ways
     - Traffic
     - Stalled cycles
     - Write queue peak
     - Completion queue peak
   * - 8
     - 3 packets a request
     - 0
     - 4
     - 8
   * - 8
     - 1 or 5 packets a request
     - 0
     - 3
     - 9
   * - 8
     - 3 packets, every key in one bank
     - 7.7%, all by write queues
     - 12
     - 7
   * - 8
     - 3 packets, a completion at every edge
     - 99.99%, none by write queues
     - 1
     - 15
   * - 4
     - 3 packets a request
     - 0
     - 5
     - 8
   * - 4
     - 1 or 5 packets a request
     - 0
     - 3
     - 9
   * - 4
     - 3 packets, every key in one bank
     - 14.4%, all by write queues
     - 12
     - 6
   * - 4
     - 3 packets, a completion at every edge
     - 99.99%, none by write queues
     - 2
     - 15

The Murphi figures come from ``make model``, which runs outside CI, on commit
2d3770b. Each model also has a variant with a known fault that ``make model`` requires to
fail: the requests model with a key shared by two open requests (65 states) and the
pipeline model without the correction by the header one ahead (447 states). The
models leave out indirect accesses, the map and resets, and hold one set and at
most two ways. What they found is in the Design review chapter, rows M-1 to M-3.

Netlist checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Check
     - Run
     - Result
   * - scan shift (``make scan-sim``)
     - a pattern shifted at 200 MHz through each of the 8 chains of the placed and the
       routed netlist, checking its length and its data at ``scan_out``
     - pass on both: six chains of 3,505 flops, one of 3,503 and one of 417, each
       inverting
   * - four-state run (``make four-state``)
     - a short run from an all-unknown start, in which ``cfg_clk`` must be known and no
       control output (``hdr_ready``, ``dec_valid``, ``cfg_phase``, the AXI ready and
       valid outputs and ``scan_out``) may be unknown after reset
     - pass on the RTL, fail on the placed and routed netlists, because ``scan_out`` is
       unknown in functional mode on 7 of 8 chains, whose last flop has no reset
   * - equivalence (``make equiv``)
     - the placed and the routed netlist against the RTL, ``scan_en`` held at 0 and
       ``scan_out`` left out
     - proved equivalent for both
   * - SLVT share (``make vt-share``)
     - SLVT cells as a share of all cells, without tap, fill and decap cells
     - 6.4% placed, 7.4% routed, against at most 25%

These runs were made on netlists of the RTL as it stood before commit 4b86dc7, with
the placement and routing of that time, and have not yet been repeated on the
current RTL or on the layout of run r04f. The four-state failure stands as an open
item.

Not run
-------

The testbench has not yet run on the synthesized or the routed netlist, and
coverage has not been collected. The sign-off command's timing, electrical, power
grid, static IR drop, DRC and LVS checks have not run on a routed layout, because
the clock tree of run r04f still misses its limits.
