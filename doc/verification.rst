Verification
============

The block is verified by a self-checking top-level testbench written from the
Specification and Interface chapters, by a cycle model in Python that comes before
the RTL, and by two Murphi models of the table's ordering rules. The testbench,
the cycle model and the Murphi models are being written. No run named in this
chapter has been made yet, and the state of each item is given in its table.

Testbench
---------

The testbench drives the header, completion and AXI ports and predicts every
decision from the rules of the Interface chapter. It checks the worker, the
destination, the tag and the status of each decision at the edge at which it
leaves, the counts and table entries through indirect reads, and every statistics
counter at the end of a run. The block runs with ``WAYS`` as set in the package,
and the checker takes the same value.

The assertions below run in every bench run. Each is seen to fail once on a bad
input before it is trusted.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Assertion
     - Source
     - State
   * - ``dec_valid`` is high exactly 7 edges after each acceptance and at no other edge
     - Interface, Decision
     - planned
   * - at most one count write at each edge
     - DR-2
     - planned
   * - no write queue and no completion queue overflows
     - R2-3
     - planned
   * - ``hdr_ready`` and every AXI ready and valid output are low while the domain behind them is in reset
     - DR-6, R2-2
     - planned
   * - ``cfg_clk`` has no period shorter than two ``core_clk`` cycles, and ``cfg_phase`` matches its rising edges
     - DR-7
     - planned
   * - the control domain's reset register changes only at an edge at which ``cfg_clk`` rises, or while
       ``cfg_clk`` is held, which the two-cycle timing of its path to the AXI outputs rests on
     - Floorplan and clocking, Budgets
     - planned

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - Checks
     - State
   * - sustained workload
     - ``hdr_valid`` held high, requests of three or more packets on average, keys spread by the hash,
       no map access. Prints ``header_rate``, whose bound is 1.0, and writes the activity for power.
     - being written
   * - random traffic
     - mixed request lengths, groups and completions against the checker, with full sets,
       orphans and saturating counts
     - being written
   * - single-packet mix
     - 1- and 5-packet requests mixed (three on average) for at least 30,000 cycles, then every entry
       read back as free (DR-3)
     - planned
   * - each reset alone
     - ``core_rst_n`` and ``cfg_rst_n`` each at its minimum length of 8 ``core_clk`` cycles in mid-traffic,
       with an access on each port in the first cycle after the reset ends
     - planned
   * - joint reset
     - both resets at the minimum length, in each release order and spacing, from a random start state,
       checking the control domain's reset values, ``cfg_clk`` and ``cfg_phase`` (DR-7, R2-2)
     - planned
   * - resets across transfers
     - each reset asserted in each cycle of an AXI transfer and of the command handshake between the
       domains, from a random start state
     - planned
   * - completions across core reset
     - a completion at every edge through a core reset, then every count read as 0 and ``DISCARDED``
       checked (DR-8)
     - planned
   * - map access under load
     - map reads and writes during the sustained workload, each finished within the bound of the
       Specification chapter, section Control, and back-to-back commands (DR-5)
     - planned
   * - aging
     - entries aged out under traffic, with releases and new allocations of the same ways around the
       sweep (R2-6)
     - planned

Directed cases
--------------

Each case is a short sequence with a fixed expected outcome. The rows of the
review are listed in the Design review chapter.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Row
     - Sequence
     - Expected
   * - DR-1
     - first packet of a new key at edge 0, its last packet at edge 1
     - last packet hits, takes the first packet's worker and releases the entry
   * - DR-1
     - first misses of two keys of one set one edge apart, one free way
     - the earlier allocates, the later is unpinned
   * - DR-1
     - last packet, then a first packet of the same key one edge later
     - the first packet misses and allocates anew
   * - DR-2
     - first misses of one group at adjacent slots taking the same worker
     - both counted, count raised by 2
   * - DR-2
     - a completion in the slot just before a choice for the same worker
     - both applied in slot order
   * - DR-4
     - set with one free way, first misses of keys K1 and K2 two edges apart
     - K1 allocates, K2 is unpinned, K1's next packet hits
   * - DR-5
     - ``CMD`` written again while a command is pending, and a ``STAGE`` write under a pending map write
     - responses withheld until done, no command lost, the staged row written
   * - DR-6
     - each reset alone asserted in each cycle of a header acceptance and of an AXI transfer
     - no transfer accepted while the logic behind the port is in reset
   * - DR-7
     - both resets, released in each order and at spacings of 0 to 8 ``core_clk`` cycles
     - control domain reset, ``cfg_clk`` periods of at least two cycles, ``cfg_phase`` correct
   * - DR-8
     - indirect count read issued during the initialization
     - answered after the initialization with all counts 0
   * - R2-1
     - each reset pin falling at every offset within a ``core_clk`` cycle, from a random start
     - every reset use asserted together, on one edge
   * - R2-2
     - joint reset with ``cfg_clk`` held, AXI accesses attempted throughout
     - every AXI ready and valid output low, control registers at reset values at the first access
   * - R2-3
     - writes aimed at one way until it stalls
     - ``hdr_ready`` falls with seven places free, no queue overflows
   * - R2-4
     - ``cfg_rst_n`` asserted in each cycle of a pending map write
     - the staged row is written, ``CMD`` and ``STAGE`` cleared after the answer, no command accepted before
   * - R2-5
     - a packet of group G hitting an entry whose worker belongs to another group
     - destination taken from the map row of the worker's group
   * - R2-6
     - sweep reads an old entry, which is then released and re-allocated before the invalidation is queued
     - invalidation dropped, the new entry stays valid

Every counterexample of the Murphi models becomes a further directed case.

Mutants and coverage
--------------------

Mutation runs start from the first revision whose testbench passes. A mutant that
survives gets a better test. The design and the layout are never changed to remove
one. Coverage is collected from RTL freeze on. Both are planned.

Netlist runs
------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - Checks
     - State
   * - gate simulation
     - the testbench on the synthesized and the routed netlists, with the macros' own models
     - planned
   * - scan shift
     - in shift mode at 200 MHz on the stitched netlist, a pattern shifted through each of the 8 chains,
       checking its length and its data at ``scan_out``
     - planned
   * - four-state run
     - a short run from an all-unknown start, in which no control output (``hdr_ready``, ``dec_valid``,
       ``cfg_phase`` and the AXI ready and valid outputs) is unknown after reset, and ``cfg_clk`` is known
       from power-up
     - planned

Models
------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Model
     - Scope
     - State
   * - cycle model (Python)
     - the pipeline of the Specification chapter edge by edge, with table, queues, counts and map,
       predicting every decision and count
     - being written
   * - queue model (Python)
     - write-queue and completion-queue occupancy and stall cycles under the sustained workload, with
       16-entry queues and seven places kept for headers in flight. It reports the figures for that reserve.
     - being rerun
   * - message model (Murphi)
     - request messages at the smallest size at which requests collide, where a message that a state
       does not expect is an error, checking ownership, data, order and deadlock
     - being written
   * - pipeline model (Murphi)
     - the table pipeline cycle by cycle with its tables, queues, bypass and corrections and only the
       stalls that the Specification chapter states
     - being written

The Murphi models run with ``make model``, outside CI. A model that runs past five
minutes is cut down, and this chapter will then say what it leaves out. What the
models find, and what had to be decided to write them, goes into the Specification
chapter and into the Design review chapter as new rows.
