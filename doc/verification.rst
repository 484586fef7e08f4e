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

Every run writes the map rows that it uses and then sets ``CONTROL.enable``, which
resets to 0, before its first header.

The testbench has twelve runs, each selected by its plusargs and run by the
sign-off command's bench check (``make bench``). All twelve pass, in about 7.1 s of
simulation together (run r23).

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
   * - ``random``, seed 1
     - heavy collisions of few keys in few sets and groups, with completions, full sets,
       orphans, and indirect table, count and map accesses during traffic
     - pass
   * - ``power_up``, seed 2, ``+macro_random``
     - both resets from the start with every macro's words random, headers offered from
       the first edge, completions during and after the initialization. ``hdr_ready``
       stays low, no header is accepted and no decision leaves, ``CONTROL`` reads 0,
       ``STALLS`` counts every stalled edge and ``DISCARDED`` every completion of the
       initialization. The map is then written, ``enable`` set and the random traffic of
       seed 2 checked decision by decision (C-1)
     - pass. On RTL whose ``enable`` resets to 1 it fails at edge 270, where
       ``hdr_ready`` is high and a header is accepted (runs r22 and r23)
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
       pending write response across a joint reset (DR-6, DR-7, R2-1, R2-2). For each
       ``cfg_rst_n`` alone, edge r from ``cfg_phase``, ``hdr_ready`` is still high up to
       edge r + 3 where it was high before and low from r + 4 until ``enable`` is set
       again, every header accepted before then is decided, and the statistics, counts, a
       table set and a map row are kept. ``enable`` is then set without writing the map
       again
     - pass
   * - ``transfer``
     - each reset asserted at each of 24 offsets in a pending map write, with a new
       command at once after a control reset (R2-4). ``CONTROL`` reads 0 after each cfg
       reset, and ``enable`` is set again
     - pass
   * - ``registers``
     - reset values, byte strobes, write address and data in either order, refused and
       unmapped accesses, ``CONTROL.enable``, ``TIME`` against ``AGE_TICK``, core
       resources during core reset and initialization, and two table reads of full sets
       with the second ``CMD`` written 0 to 15 edges after the first, each read leaving an
       entry of its own set in ``STAGE``. ``hdr_ready`` is low from the response of a
       write of 0 to ``CONTROL`` until that of a write of 1
     - pass
   * - ``aging``
     - first, a young entry in every set and the sweep under an ``AGE_LIMIT`` that none
       reaches, then the limit set to 0 by a write or by a cfg reset alone at 64 to 79
       edges into the sweep, sixteen rounds, with no invalidation and every last packet a
       hit (``aging_off_keeps_young``); then entries aged out under traffic while old
       entries are released and their ways allocated anew around the sweep, no entry left
       after the bound, a release queued at the sweep's read, and the trace of M-1 (R2-6,
       M-1)
     - pass
   * - ``vectors``
     - the cycle model's port vectors replayed edge by edge
     - pass

The sign-off command takes the activity for its power figures from the workload run
(146.5 mW at TT in run r21).

Release 1.2
~~~~~~~~~~~

Up to release 1.1 ``CONTROL.enable`` reset to 1. Release 1.2 changed the reset value to 0
as an ECO on the 1.1 layout (chapter Release 1.2 change), and its sign-off ran these runs
with a plusarg that gave the testbench the new reset value, the power-up run taking the
place of the second random seed. The RTL now holds the change, so the testbench and the
four-state run expect the reset value 0 alone and take no plusarg for it. The runs behave
as they did in the ECO's configuration. The workload run takes 16,925 cycles in both (runs
r22 and r23), and the mutant and coverage figures below are the same.

Release 1.4
~~~~~~~~~~~

Release 1.4 changes how offers made while ``CONTROL.enable`` is 0 are counted
(Interface chapter, Flow control, "Offers while disabled"). The rule is selected by the
plusarg ``+release=1.4``. Release 1.4's ECO gave it to every run of its own design
description, and from release 2.0, whose RTL holds the change, every run of
``design.json`` takes it. Without it the testbench and the cycle model keep release 1.3's
rule.

With the plusarg the scoreboard follows ``CONTROL.enable`` edge by edge from the ports.
It takes the address and data that the AXI slave accepts, and a ``CONTROL`` write changes
the register at the edge before ``s_axi_bvalid`` first shows its response. A cfg reset
alone clears it at edge r + 2 (Resets), and a write still held at edge r makes it
unknown up to then. After both resets, or a cfg reset in scan mode, it is unknown until
8 edges after ``cfg_rst_n`` rises. The control domain is taken as in reset from edge r of
a cfg reset alone, and in a joint reset or in scan mode from the third edge after
``cfg_rst_n`` falls until ``enable`` is known to be 0, since ``enable`` clears while that
reset is still asserted. A refused offer at edge n is counted in ``STALLS`` where the
block was enabled after edge n - 2, with ``enable`` at 1 and the control domain out of
reset, and is left out and sets ``STATUS[2]`` from edge n + 1 where it was disabled.
Where this is unknown the offer widens the range of ``STALLS`` and may set
``STATUS[2]``. The third to the sixth edge after ``core_rst_n`` rises stay a range, as in
release 1.3, except where the block is known to be disabled. ``STATUS[2]`` is cleared from the third edge after ``core_rst_n`` falls
to the fourth after it rises. ``hdr_ready`` high where ``enable`` was 0 after the edge
before is an error. In the simulation of the RTL the control registers load on the
divided clock, which rises there after the core registers have taken the same edge, so a
read shows the core's values after the edge at which the slave loads it. The bench compares ``STATUS[2]`` in every ``STATUS``
read wherever the scoreboard knows it, and every check of ``STALLS`` expects the release
1.4 count.

The power-up run offers headers from the reset on. The control domain is in reset at
its first edges, so on the patched RTL ``STALLS`` reads 0 after boot.

The sign-off's bench check takes at most twelve runs, so the two tests of the change run
after the tests of two runs that offer no header while ``enable`` is 0, each after both
resets (``scripts/eco_design --append-test``). Both use orphan packets, which write
nothing and take no count slot, so that only ``enable``, the initialization and the map
slot hold them back. Every case starts its offers at least 12 edges after a reset's
pin rises, so that the scoreboard knows ``enable`` at each of them and gives one count,
except the joint resets from ``enable`` at 1, in which the control domain's reset keeps
the block known to be disabled at every edge.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - Checks
     - Result
   * - ``map,disabled_stalls``
     - ``STALLS`` exactly over each case, against the case's own count and the
       scoreboard's: headers offered through the initialization after both resets with
       ``enable`` at 0 (0 of 257 refused offers counted), a map write and a map read
       with ``enable`` at 0 (0), ``enable`` set by a ``CONTROL`` write (0), a map read and
       a map write with ``enable`` at 1 (one edge each), the initialization after a core
       reset alone with ``enable`` at 1 (all 249 counted), ``enable`` cleared by a
       ``CONTROL`` write and by a cfg reset alone under a header at every edge (0, with
       ``hdr_ready`` last high at edge r + 3), both resets at their minimum length from
       ``enable`` at 1 under a header at every edge, released together and with
       ``core_rst_n`` 3 edges first (0 of 275 each, ``STATUS[2]`` set), a cfg reset alone
       inside the initialization of a core reset with ``enable`` at 1 (66 of 270, the
       refusals up to edge r + 1, none at r + 2 and r + 3), and the write queues at their
       high-water mark with ``enable`` at 1 (counted as before)
     - pass on the patched RTL. On release 1.3 it fails at the first case
       (``STALLS rose by 257 over 257 refused offers, expected 0``). With the control
       domain's reset left out of the ingress's ready register, the joint resets fail
       (``STALLS rose by 1 over 275 refused offers, expected 0``) and the cfg reset in
       the initialization gives 68
   * - ``vectors,disabled_status``
     - ``STATUS[2]`` clear after both resets, set during and after the initialization
       after both resets with ``enable`` at 0, and clear after a core reset alone whose
       initialization, map slot and full write queues refuse headers with ``enable`` at 1.
       It is set by one header refused at the second edge after a ``CONTROL`` write of 0
       changes the register, kept through a cfg reset alone, and cleared by a core reset.
       A read loaded at the second edge after ``core_rst_n`` falls shows ``0x807``, one
       loaded at the third ``0x801``. It is set by one header refused inside the
       initialization of a core reset with ``enable`` at 0, by the headers refused up to
       the edge at which a ``CONTROL`` write that sets ``enable`` acts, and by one header
       refused at edge r + 4 of a cfg reset alone
     - pass on the patched RTL. On release 1.3 it fails at the second case
       (``STATUS 0x00000800 during the initialization after both resets: STATUS[2] is
       0, expected 1``)

For release 1.4, ``make eco-bench`` ran the sign-off's bench check on the ECO's
configuration, and ``make eco-bench-sim`` the same runs in the simulator. ``make
eco-bench-fail`` ran the two runs of the change on release 1.3's RTL and passed only if
each ended with its fail line and its first error came after the line that starts the
change's test. It must also refuse ``tests/cases/eco_fail_early.runs``, whose run fails
before that line. From release 2.0 the two runs are among the twelve of ``design.json``,
so the bench check and ``make bench-sim`` run them in CI, and the three targets wait for
the next change.

Release 2.0
~~~~~~~~~~~

Release 2.0 runs the same testbench, locked with its vectors, on the RTL with release
1.4's change folded in. The RTL adds one register, the taking logic's own copy of the
ready register, and the assertion ``ready_copies_agree`` holds it equal to the port's copy
at every edge. On a copy of the RTL whose taking copy leaves out the map slot's term, the
``map,disabled_stalls`` run fails on that assertion. The mutant draw numbers the survivor
of the load unit's ``valid_e3`` 109 where the earlier draw gave 108, and the figures below
are the grade's.

Runs in the simulator
~~~~~~~~~~~~~~~~~~~~~

The sign-off runs the testbench in two states. ``make bench-sim``, a CI step, runs each
run of the bench again in the simulator in four states with the RTL's assertions on, three
at a time with 20 minutes each at most, and a run passes only if the simulator exits 0 and
its last line is the pass line. It must also refuse ``tests/cases/bench_unknown_test.runs``.

Up to release 1.2 the concurrent assertions fired on unknown values from time 0, so the
``registers`` run ended with its pass line and the simulator exited 1 (run r20). Each
assertion is now disabled while the reset of its domain is asserted or unknown
(``disable iff (reset !== 1'b0)``), the reset check of the top while both reset pins are
low or unknown, and the set copies that stay unknown until the first header is accepted
are compared with ``===``. All twelve runs pass, in 0.3 to 1.7 s each, and the four-state
run keeps its assertions on (run r23). Two faults put into a copy of the RTL were caught
after the reset: ready copies of the ingress that disagree at one edge fired
``ready_copies_agree`` at edge 270, and a write queue reserve of 1 fired ``no_overflow``
at edge 5743. The two tests of release 2.1's mends fail on the RTL before them: the
aging run's ``aging_off_keeps_young`` saw ``AGED`` rise in 8 of its 16 rounds, four writes
of 0 and four cfg resets, and the resets run tripped ``source_moves_on_core_edge`` in the
simulator and in Verilator, first at 2,667 ns, on a joint reset that drops both pins part
of the way through a cycle. A reset pin that is unknown at time 0 is not covered. The synchronizer
passes such a pin as released, so the domain reset reads 0 for an edge before the pins
are known and the assertions fire there. The testbench and the four-state run drive both
pins low from time 0.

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
   * - ``CONTROL`` reads 0 after the reset, and ``hdr_ready`` stays low from the reset until the
       response of the write that sets ``enable``
     - Interface, Registers and Flow control
     - testbench
   * - ``cfg_clk`` has no period shorter than two ``core_clk`` cycles, and ``cfg_phase`` matches its
       rising edges
     - DR-7
     - testbench
   * - the divider, the source of ``cfg_clk``, changes only at rising edges of ``core_clk``, so
       no reset cuts a high phase short (``source_moves_on_core_edge``)
     - Specification, Resets
     - RTL assertion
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
   * - DR-1, M-2
     - first packet of a new key at edge 0, a later packet at 1 and the last packet at 2,
       then another packet of the key
     - both hit with the first packet's worker, the last releases the entry, and the
       packet after it is an orphan
     - ``directed``
   * - DR-1, M-2
     - first packet of a new key at edge 0 and a later packet at 2, or at 3
     - the later packet hits with the first packet's worker
     - ``directed``
   * - pipeline model
     - first packet at edge 0, last packet at 1, then later packets of the key at 2 to 9,
       every lookup in one bank so that neither write drains
     - new, hit that releases, then orphans, because each lookup takes the release, the
       youngest queued write of its set
     - ``directed``
   * - DR-4
     - two free ways: first misses of K1 at edge 0 and K0 at 1, last packet of K0 at 2
       and a new first packet of K0 at 3, then later packets of both
     - K0 allocates again without taking the way of K1, whose later packet hits with its
       own worker
     - ``directed``
   * - DR-4
     - one free way: first packet of K1 at edge 0, its next packet at 1, a first miss of
       K0 at 2
     - K1 allocates and hits, K0 is unpinned
     - ``directed``
   * - R2-3
     - first, last and first packets of K1 at edges 0 to 2, the same for K0 at 3 to 5,
       later packets of both at 6 and 7, in one set with two free ways, 40 times in a row
     - ``hdr_ready`` falls before any queue overflows, no write is lost, and every
       decision and the set's entries are as predicted
     - ``directed``
   * - M-3
     - first packet of a two-packet request at edge 0, a single-packet request with the
       same key at 1, the last packet of the first request at 2
     - new, then a hit that releases and is not counted, then an orphan with worker
       ``{G, K[3:0]}``
     - ``directed``
   * - requests model
     - a full set in which K1 is pinned to one worker, a first miss of K0 (unpinned to
       another worker) and its last packet, then a completion naming the unpinned worker
     - the unpinned choice is counted and the orphan is not, so the worker's count read
       after the completion equals its count before the choice
     - ``directed``
   * - R2-6
     - ``AGE_TICK`` 1 and ``AGE_LIMIT`` 1: first packet at edge 0, last packet at 1,
       later packets at 2 and 3, then the sweep reads the set after the allocation has
       drained and while the release still waits in the queue, in rounds that step the
       held sweep over every set of the bank at both phases
     - no invalidation, as many releases as allocations, and ``AGED`` plus ``RELEASES``
       equal to ``ALLOCATIONS`` once the traffic has drained
     - ``aging``
   * - M-1
     - a set holding one old entry, on which lookups of its bank hold the sweep until an
       idle slot lets it read the set, then the entry's last packet 0 to 5 edges after the
       read, a first packet of the key and a later one
     - one order of the release and the invalidation, never both: at 0 the last packet
       releases and no entry is aged, at 1 to 5 it is an orphan and the entry is aged,
       and the new first packet allocates and the later packet hits it
     - ``aging``

The sweep's position cannot be forced from the ports, so the aging cases hold it with
lookups of one bank, and the M-1 case finds it from a marker entry that the sweep
removes, as the rest of the aging run does. Each case above was seen to fail on a copy
of the RTL with the fault that it is meant to find, as listed below. The copies are
built outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Fault in the copy
     - Result
   * - later packets at 1 and 2
     - no correction by the decision of the header one ahead
     - packet at 1 an orphan
   * - later packet at 2
     - no correction by the write of the header two ahead
     - packet at 2 an orphan
   * - later packet at 3
     - no correction by the write of the header three ahead
     - packet at 3 an orphan
   * - later packets behind a queued release
     - a queued write keeps the newest mark of its set, so the bypass takes the oldest
     - packets at 6 to 9 hit the allocation
   * - two free ways, one free way
     - corrections by the headers one to three ahead only where the key matches
     - K1 an orphan and missing from its set, K0 new instead of unpinned
   * - six writes in eight headers
     - 1 place kept for headers in flight instead of 7
     - overflow assertion
   * - key of two open requests
     - a hit on the allocation of the header one ahead counted
     - counts one too high
   * - completion of an unpinned worker
     - unpinned choice not counted
     - count one below its earlier value
   * - release queued at the sweep's read
     - queued writes left out of the drop rule
     - one invalidation, ``AGED`` plus ``RELEASES`` one above ``ALLOCATIONS``
   * - trace of M-1
     - the sweep's invalidation left out of the corrections at select
     - at 1 to 3 edges the last packet releases the entry that is also aged

Mutants and coverage
--------------------

The sign-off's mutant check of run r20 drew 30 mutants over all modules and 20 more
in control logic, and that of run r23 drew the same. In both the testbench caught 27 of
the 30 (bar 26) and 19 of the 20 (bar 14).
The command's prover showed that mutant 24 (one bit of the way priority stuck at 1)
changes no output, and drew another in its place. The design and the draw are never
changed to remove a survivor.

Mutant 107 of the control draw leaves ``engine_armed`` set when an engine command
starts, so the lookup starts the same table read again as soon as the first read is
done. A ``CMD`` write held under a busy table read is taken when that read ends, and
the repeated read of the old index then completes it, so ``STAGE`` holds an entry of
the first read's set. The ``registers`` run now writes two table reads of two full sets
back to back, with the second ``CMD`` written 0 to 15 edges after the first, and fails
on the mutant at spacings of 0 to 12 (``table entry 78 holds a key of set 77``).

Four mutants survive. Each changes a port only where the Interface chapter leaves the
port's value free, so no test against the specification can catch it:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - What the ports show
   * - 3
     - ``pushed_same`` of the aging sweep stuck at 0
     - The sweep still drops every invalidation that it must drop, because the queue
       match reaches the pick two edges after the write is pushed. When the only old
       entry of a set is released by a header decided at the edge of the sweep's read,
       the sweep leaves the set one edge later and stays one edge behind until it next
       waits for a bank. Only the edges of later invalidations can change (whether a
       lookup at that edge sees the entry, when ``AGED`` counts it, and the queue room
       behind ``hdr_ready``), which the Interface chapter leaves free.
   * - 16
     - the header register's load enable stuck at 1
     - The header register loads at every edge, so the fields carried with an empty slot
       change and reach ``dec_data`` while ``dec_valid`` is low.
   * - 23
     - the map macro's chip enable stuck at 1
     - The map is read at every edge, so the destination of an empty slot changes
       ``dec_data`` while ``dec_valid`` is low.
   * - 108
     - ``valid_e3`` of the load unit reset to 1
     - While the core is in reset the stuck slot forwards its own row of counts, where
       the design takes the macro's, and after the reset it walks down the load pipeline.
       Its ``cread_done`` reaches an idle engine, which takes no command before the
       initialization ends. The kept row changes the least-loaded choice of the empty
       slots behind it, and so ``dec_data`` while ``dec_valid`` is low.

Each of them was simulated beside the design, with the same inputs, in all twelve runs
and in two cases built outside the testbench (run r20). Mutants 16 and 23 differed from
the design only on ``dec_data`` while ``dec_valid`` was low. Mutant 108 did the same in
a case of 60 core resets during traffic of one group, the group of the last ``CMD``.
Mutant 3 changed no port, and a case that released a set's only old entry at the
sweep's read showed its sweep one edge behind the design's. The equivalence tool
decided neither 3 nor 108 from a reset of both pins within its budget, and from any
start state it found the difference of 108 on ``dec_data`` while ``dec_valid`` was low.

All runs together cover every line of the RTL (926 of 926) and 325 of its 326
branches in release 2.0 (run r40), as they covered 918 of 918 and 322 of 323 before
(runs r20 and r23). The mutant draw of run r40 catches 27 of 30 and 19 of 20, with the
same four survivors and one mutant proved equivalent. The branch that is never taken is the fall-through of the control register
block in ``rpd_registers``, after its test of a write to ``AGE_LIMIT``. That block is
clocked through a gate that opens only in reset or for an accepted write of
``CONTROL``, ``AGE_TICK`` or ``AGE_LIMIT``, so one of its branches is always taken.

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
     - pass on the routed netlist of run r21: seven chains of 3,629 core flops and one
       of 417 cfg flops, each inverting
   * - four-state run (``make four-state``)
     - a short run from an all-unknown start, in which ``cfg_clk`` must be known and no
       control output (``hdr_ready``, ``dec_valid``, ``cfg_phase``, the AXI ready and
       valid outputs and ``scan_out``) may be unknown after reset. ``CONTROL`` reads 0,
       a map read of an unwritten row returns unknown data, ``hdr_ready`` is known and
       low until the response of the write that sets ``enable``, and every decision
       after the map is written is known
     - pass on the RTL (run r23) and on the routed netlist of the 1.2 layout (run r22,
       ``scan_out`` is gated by ``scan_mode``). On RTL whose ``enable`` resets to 1 it
       fails on ``hdr_ready`` high before that write (run r23)
   * - equivalence (``make equiv``)
     - the placed netlist against the RTL (``scan_en`` held at 0, ``scan_out`` left
       out), then the routed netlist against the placed one, register by register,
       with the scan paths
     - both proved equal on the layout of run r21
   * - SLVT share (``make vt-share``)
     - SLVT cells as a share of all cells, without tap, fill and decap cells
     - 4.3% routed (run r21), against at most 25%

The four-state run first failed on the netlists, because ``scan_out`` was unknown in functional
mode on 7 of 8 chains, whose last flop has no reset; since ``scan_out`` is gated by ``scan_mode``
(layout r05d on), it passes.

A single proof of the routed netlist against the RTL ends undecided. The clock stage copies
clock gates into further regions (66 copies in run r21), and a proof from the RTL cannot pair the latches of the copies,
so it finds no relation between the registers. The proof therefore runs in two steps through the
placed netlist. The second step pairs registers by name and assumes that copies of a gate power
up alike, which holds because the gate's latch follows its enable while the clock is low. Two
mutated routed netlists (an output buffer turned into an inverter, and a copied gate fed from
another entry's enable) were refused by that step. The sign-off's own equiv check proves the
routed netlist equal to the synthesized one as well.

Sign-off runs
-------------

The whole sign-off (run r05s) first ran on the routed layout of r05d, and static IR drop failed
there. On the frozen RTL, ``make signoff`` ran end to end from a clean checkout (run r13), and left
the RTL comparison open, whose reader could not map the write-queue entries, and 0.86 um of
clock-trunk wire below M6 in the manufacturability report. With the entries declared per entry and
the trunks held while the other nets route, ``make signoff`` from a clean checkout (run r21) gives
SIGNOFF PASS: 28 checks pass, among them the testbench on the synthesized and routed netlists from
random starts (gatesim), the RTL comparison, timing in both modes at every corner, electrical,
grid, static IR drop, DRC and LVS, and six are not applicable. The RTL comparison left 161 of
its 80,358 compare points undecided, all of them registers of the hash at E1 (the set index,
its copies and the decoded bank), and these rest on 64 random runs of 20,000 cycles instead of a
proof. The DRC deck ran on 128 of the die's 640 windows. All seven of the project's own checks
pass in that run: the clock report, the manufacturability report, the floorplan targets, the SLVT
share, the scan shift, the four-state run and equivalence.
