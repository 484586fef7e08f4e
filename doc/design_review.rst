Design review
=============

The plan was reviewed before design work by working concrete cases through it, and
the revised architecture was reviewed again in the same way. Rows DR-1 to DR-11 come
from the first review and rows R2-1 to R2-6 from the second. Rows M-1 to M-3 come
from the Murphi models of the table pipeline and of the request messages, row T-1
from trial synthesis and row B-1 from the testbench. Row C-1 is the change request of
release 1.2, which changes a reset value and no part of the architecture. Rows S-1 to S-9
come from the review of the spare-cell plan of release 1.3 (Floorplan and clocking chapter,
section Spare cells), which worked metal-only changes through the placed and routed layout.
Rows E-1 to E-9 come from the review of release 1.4's change (ECO chapter), which worked the
reset and enable edges, the gates, the scan link and the timing of a first routed layout
through it. Rows SG-1 to SG-5 come from the review of the 1.6 GHz grade of release 2.0
(Specification chapter, section Targets), which recomputed its budgets, held them to
release 1.3's layout and worked the slot, the software settings and the pending list
through it. Every fix below is in the Specification, Design, Interface and Integration
chapters. Rows G-1 to G-4 come from the implementation of the grade (runs r27 to r33)
and from findings of release 1.3 and 1.4 that it fixes at their cause. Rows NS-1 to NS-5
come from the review of release 3.0, the grade in the next chip's narrower slot
(Floorplan and clocking chapter, section Narrow slot), which worked the column widths, the
pin rule, the targets, the record of the 1.45 GHz bin and the build of both products
through it. Rows N-1 to N-3 come from the slot's sign-offs (runs r43, r45 and r46).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A last packet one edge behind its first packet sampled the queue before the first
       packet chose its way, reported a miss and leaked the entry. The same gap let two
       first misses one edge apart take one free way, and a first packet hit an entry
       being released.
     - high
     - corrections at select include the E4 decision of the header one ahead
     - directed cases for the three sequences and for later packets at 1, 2 and 3 edges
       behind a first packet, pipeline model
   * - DR-2
     - Two first misses of one group at adjacent slots both wrote count 4 for the same
       worker instead of 5, a completion beside a choice lost its decrement, and writes
       at E5 and E6 could meet on the count write port.
     - high
     - every slot writes once at E6, from the macro word plus every update its read missed
     - directed cases with every count checked, assertion of one count write a cycle
   * - DR-3
     - A single-packet request that missed allocated an entry that nothing released, so a
       mix of 1- and 5-packet requests emptied the table in about 24,600 cycles.
     - high
     - such a header takes the least-loaded worker, is counted and writes nothing, and a hit releases
     - single-packet mix run of 30,000 cycles ending with an empty table
   * - DR-4
     - A correction compared by key, so a later first miss of another key in the same set
       kept a just-allocated way free and allocated it again.
     - medium
     - a matching set and way override the valid bit, and the key decides only the hit
     - directed cases with two free ways and with one, pipeline model
   * - DR-5
     - An indirect map read never found a free cycle at full header rate, a second command
       written while one was pending was lost, and a staging write could change a row
       under a pending write.
     - medium
     - each map access takes one header slot, a command is held until done, the write
       response is withheld while busy
     - map access under load, back-to-back commands
   * - DR-6
     - A reset of one domain cleared its registers at once, so registers of the other
       domain that sampled them could go metastable.
     - high
     - synchronizers assert inside, the logic and ready outputs use a registered copy,
       cross-domain status comes from synchronously reset registers
     - each reset alone at minimum length, crossings check, four-state run
   * - DR-7
     - With both resets asserted, the divider hold either waited for stopped ``cfg_clk``
       edges or released mid-cycle with a possible runt pulse and an unknown phase.
     - high
     - divider held by a two-stage ``core_clk`` synchronizer of both pins, ``cfg_phase`` output
     - joint reset runs in each order and spacing from a random start
   * - DR-8
     - After a core reset in mid-traffic, a completion that drained during the
       initialization wrote a stale count back, one that waited overflowed the queue, and
       an indirect count read returned old values.
     - medium
     - completions discarded during reset and initialization (those of the initialization
       counted), count reads wait for its end
     - completions across core reset
   * - DR-9
     - Unbalanced gated branches and macros clocked early for their input hold would each
       have spent the 60 ps skew window.
     - high
     - one tap per clock gate balanced with the ungated taps, macros inside the flops'
       window, delay cells for macro hold
     - skew and insertion script at every corner and mode, hold at FF
   * - DR-10
     - The divider balanced into the ``core_clk`` window gave ``cfg_clk`` more than 450 ps of
       insertion for any core insertion above about 297 ps.
     - medium
     - divider at the root with its hold synchronizer, left out of the ``core_clk`` skew figure
     - insertion script for ``cfg_clk`` from the ``core_clk`` port at every corner
   * - DR-11
     - The AXI inside budget was stated as 689 ps instead of 669.3 ps, and a path from an
       AXI input to an AXI output would have had -20.7 ps.
     - low
     - every AXI output from a register, no combinational path from input to output
     - port budgets and slack in func mode
   * - R2-1
     - The registered reset copy was a single flop fed by an asynchronous assertion, so it
       could go metastable and reach every register of its domain.
     - high
     - two plain flops after each synchronizer, every use taken from the second
     - each reset at every offset in a cycle, crossings check, four-state run
   * - R2-2
     - A joint reset stopped ``cfg_clk`` before the control domain's synchronizer on
       ``cfg_clk`` had been clocked, so that domain and its AXI outputs were never reset.
     - high
     - control reset synchronized on ``core_clk``, gating every AXI ready and valid output,
       and held four ``core_clk`` cycles past the restart of ``cfg_clk``
     - joint reset with AXI accesses throughout, four-state run
   * - R2-3
     - An 8-entry write queue that keeps seven places for headers in flight stalls at two
       entries, so it could not be both safe from overflow and free of stalls.
     - high
     - 16-entry queues with seven places kept for headers in flight
     - queue model, overflow assertion, single-way stall case, directed case of six writes
       in eight headers into two ways, sustained workload
   * - R2-4
     - ``cfg_rst_n`` alone during a pending map write cleared ``CMD`` and ``STAGE`` under
       the core, which could write a cleared or mixed row and break the handshake.
     - medium
     - ``CMD`` and ``STAGE`` kept while a command is pending and cleared after the answer,
       no new command before
     - directed case with the reset in each cycle of the command
   * - R2-5
     - On a hit the map was addressed with the header's group, which gives a wrong
       destination when the pinned worker belongs to another group.
     - high
     - map addressed with the pinned worker's group on a hit
     - directed case across groups
   * - R2-6
     - An entry released and allocated again after the sweep's read, with both writes
       drained before the invalidation was queued, was invalidated while in use.
     - medium
     - invalidation dropped if any write to the set and way was queued, in flight or written
       from the read until it is queued
     - aging run with releases around the sweep's read and the case of a release queued
       at the read, pipeline model
   * - M-1
     - An aging invalidation that entered the queue after a header's bypass sample was
       not applied at that header's select, so the header could hit an entry that the
       table in accept order had already invalidated, or miss a way that the invalidation
       had freed.
     - medium
     - invalidations applied at select like every write formed after the bypass sample,
       and one picked at the edge at which a header decides a write to that set and way
       cancelled
     - pipeline model with aging at two ways, the aging run's case of a last packet 0 to
       5 edges after the sweep's read of its old entry
   * - M-2
     - With the correction by the decision of the header one ahead taken out, a first
       packet of a new key and its next packet one edge behind gave a decision that
       differs from the table in accept order (pipeline model, 447 states), the case of
       DR-1.
     - high
     - the correction of DR-1, kept
     - the model variant that ``make model`` requires to fail, DR-1 directed cases with
       a later packet one edge behind a first packet
   * - M-3
     - A single-packet request with the key of an open request hit that request's entry
       and released it, so the open request's last packet missed and went out as an
       orphan (requests model with shared keys, 65 states).
     - low
     - none in the block, whose outcome is defined in the Interface chapter, section Where
       requests meet. The parser must not open a request with the key of an open request.
     - the model variant that ``make model`` requires to fail, directed cases of two first
       misses of one key and of a single-packet request with the key of an open request
   * - T-1
     - The control reset register, a ``core_clk`` register, could change one ``core_clk``
       cycle before a ``cfg_clk`` edge, which left its path through the ready gate to
       ``s_axi_awready`` 295 ps short in trial synthesis (run r01).
     - medium
     - the register loads only at edges at which ``cfg_clk`` rises or while ``cfg_clk`` is
       held, and the path is timed over two ``core_clk`` cycles
     - assertion ``cfg_reset_moves_on_cfg_edge`` in every bench run, port budgets in
       sign-off
   * - B-1
     - The AXI ready registers came out of reset already high, so the slave could take a
       transfer in a cycle in which its port was still masked.
     - high
     - ready registers cleared by the reset, rising only in the first cycle out of it
     - resets and transfer runs
   * - C-1
     - After power-up the map macro holds unknown contents, and a core reset keeps the map.
       With ``CONTROL.enable`` resetting to 1, ``hdr_ready`` rose as soon as the
       initialization ended, and decisions took their egress port and queue from map rows
       that nobody had written.
     - high
     - release 1.2: ``CONTROL.enable`` resets to 0, and a cfg reset alone stops header
       acceptance at a stated edge (chapter Release 1.2 change)
     - power-up run with the map's contents random (and unknown in the four-state run),
       which fails on release 1.1's RTL, and the resets run under the 1.2 rule (run r22)
   * - S-1
     - The plan derives its bound of 26.5 um as a Manhattan distance, but the check measured
       the straight line, so a logic cell 21 um across and 21 um up from its nearest spare,
       42 um of route, passed the limit of 30 um.
     - medium
     - ``scripts/check_spares`` measures the Manhattan distance, and the plan and the
       targets name it
     - ``make check-spares`` on the placed layout in CI and on the final one in the own
       checks (run r23)
   * - S-2
     - A spare NAND2 15 um from the load unit's least-loaded choice (41.8 ps of setup
       slack at SS) adds 38 to 50 ps with its wire, its driver's load and OCV, so that
       path fails. The count update takes one gate but not two.
     - medium
     - none in this base. The plan states the setup slack that a path needs to take a
       spare gate and names the paths that cannot, which need a new base
     - the next change's own sign-off
   * - S-3
     - The integration notes left an unused input of a used spare on the tie net, which
       holds a NAND2 used as an inverter at 1 and an AOI22 used as an AOI21 stuck. The
       cluster has no tie-high.
     - low
     - an input that a used gate does not need goes to one of its used inputs, and the
       spare check refuses a used gate with an input on a tie net (Integration chapter,
       section Spare cells)
     - the next change's equivalence, and ``make check-spares`` with the change's list of
       used spares
   * - S-4
     - Types held once in a cluster (buffer, AOI, OAI, XOR, XNOR, flip-flop) give a second
       spare of the type only in the next cluster, about 45 um away at worst.
     - low
     - none; the plan states it, and a change that needs two flip-flops in one place
       takes the second from the next cluster or a new base
     - the plan's figures
   * - S-5
     - The three clusters beside the register block hold ``cfg_clk`` flip-flops, so the
       ``core_clk`` registers there (the cfg reset synchronizer, ``cfg_phase``) have their
       nearest ``core_clk`` spare up to 37 um away, over the plan's figure, which the check
       does not see because it counts the flip-flops of both clocks together.
     - low
     - none; the Integration chapter names the ``cfg_clk`` clusters, and a ``core_clk``
       change there takes a flip-flop from the next cluster
     - the plan's figures
   * - S-6
     - The plan said a used spare flip-flop could join a chain by metal alone, while the
       integration notes kept it off the chains and both scan checks refuse a chain that
       reaches a spare.
     - low
     - a used spare flip-flop stays off the chains, and the sentence went
     - ``make scan-sim`` and ``make check-floorplan``
   * - S-7
     - After a first change that uses spares, the check names each used cell as a miss and
       the hand-off list has no column for used cells or for the clock of a flip-flop, so a
       second change could take a used spare.
     - low
     - the check reads the change's list of used spares, holds the listed ones off the
       tie nets and refuses a connected spare that the list does not name, and the hand-off
       list gives the net that each used spare drives. The list still has no column for the
       clock of a flip-flop (Integration chapter, section Spare cells)
     - ``make check-spares`` on ``tests/cases/spares_used_broken.def`` in CI, and the next
       change's check
   * - S-8
     - The mix has no delay cell, while a macro input needs about 50 ps of hold. A new
       flip-flop into a macro pin through a spare NAND2 and inverter comes 7 to 17 ps short
       at FF.
     - low
     - none; such a change pads hold with spare buffers, from a second cluster if needed
     - the next change's own sign-off
   * - S-9
     - The plan called the gates the smallest sizes that the flow allows (INVx1 and BUFx2
       are allowed) and a cluster two rows of 4.0 um at most (up to 4.8 um over four rows
       after legalization).
     - low
     - wording corrected
     - the plan
   * - E-1
     - The first routed layout of the change missed setup at SS by 15.0 ps at
       ``u_engine.state[0]`` (+16.6 before). A 50 um branch of ``core_open`` from the
       inverter ``_082095_`` raised its load from 1.7 to 15.0 fF and its delay from 30 to
       105 ps, and a tap of ``init_active`` cost a table macro address 13.5 ps. The stage
       timed only the paths through the used spares and passed.
     - high
     - ``core_open`` is tapped through a spare buffer beside a load of its register and
       ``init_active`` from a buffer of its tree; the timing step also holds the whole
       layout to 0 at each corner
     - the ECO stage's timing runs and the sign-off slack of run r25
   * - E-2
     - The timing step took the first path that ``find_timing_paths`` returned, one per
       clock group, so it read 109.1 ps through the new flop at FF where the worst path
       had 23.3 ps.
     - medium
     - paths sorted by slack
     - the ECO stage's timing runs
   * - E-3
     - In a joint reset ``cfg_clk`` is held, so ``enable`` keeps its old value until the
       core reset has released. From enabled traffic with ``hdr_valid`` high the first edge
       after the core reset was counted, and ``STALLS`` read 1 after the resets.
     - medium
     - the control domain's reset counts as disabled (Interface chapter, section Flow
       control); a cfg reset alone is then disabled from edge r
     - the bench's ``disabled_stalls`` test, with joint resets from enabled traffic
   * - E-4
     - The ``STALLS`` row excluded edges at which ``hdr_ready`` is low while ``enable`` is
       0, which is one edge off the rule of section Flow control at each change of
       ``enable``.
     - low
     - the row names the edge at which ``hdr_ready`` was decided
     - the bench's ``disabled_stalls`` test
   * - E-5
     - "1 from edge n + 1 on" for ``STATUS[2]`` is one edge early in the chapter's
       convention of a value sampled at an edge.
     - low
     - loaded at n + 1, 1 as sampled from n + 2
     - the bench's ``disabled_status`` test
   * - E-6
     - An offer before the first ``CONTROL`` write that sets ``enable`` sets ``STATUS[2]``
       at boot, so the bit cannot show offers after a later cfg reset.
     - low
     - none, since the change asks for a bit held until a core reset; the limit is
       stated in section Flow control
     - the chapter
   * - E-7
     - The branch of the ``ready_port`` copy to ``taking`` adds about 10 fF to the net that
       drives ``hdr_ready``, so its output slack falls and the timing model's arc changes.
     - low
     - none; the output keeps +143.7 ps at SS against +185.1 ps in release 1.3 (sign-off
       reading), and the hand-off comparison names the arc, 63.6 ps slower at SS
     - ``make handoff-compare`` of run r25
   * - E-8
     - The record named the changed nets only, while the stage lets about 1,000 nets
       beside the used spares make way.
     - low
     - the record lists them; the sign-off counts the nets routed again
     - ``eco_spares_record.txt`` and the sign-off's ``frozen`` figures
   * - E-9
     - The Integration chapter still said that a used flop stays off the scan chains,
       that changed nets route on M1 to M7, and quoted 50 ps of setup per spare gate.
     - low
     - corrected to what the change does
     - the chapter
   * - SG-1
     - The grade's port budgets were first scaled with the cycle, but completions come from
       across the die and their route outside is as long at 1.6 GHz. With 380 ps outside,
       225 ps is left inside at 625 ps, and release 1.3's worst ``cpl_valid`` path uses
       248.7 ps, 23.7 ps over. A budget scaled to 344 ps showed +12.3 ps at the block and
       moved the gap into the chip.
     - high
     - every port budget kept in ps (headers 275, completions 380, decisions 310, AXI4-Lite
       690, other ports 345), and the completion path closed to 225 ps without another stage
     - the sign-off's port budgets and slack at SS in func, with the completion path's slack
       in the grade's run record
   * - SG-2
     - The count loop was given one budget of 1,230 ps, but each of its two registers ends a
       path of one cycle, checked against 605 ps, so a split of 615 and 615 ps misses by
       10 ps on each. The loop closes at a first packet two slots later, not at the next
       one, and ``cfg_clk`` paths lose 129.3 ps, not 64.7 ps.
     - medium
     - the loop budgeted as two stages of one cycle each, and the ``cfg_clk`` paths given
       their own loss (Specification chapter, section Timing budgets)
     - the class table of the grade's timing run record r26, with both loop stages and the
       ``cfg_clk`` paths as classes of their own, and the sign-off's slack
   * - SG-3
     - ``AGE_TICK`` and the statistics counters count ``core_clk`` cycles. With
       ``AGE_TICK`` 1,450 and ``AGE_LIMIT`` 100 an entry ages after about 101 us at
       1.45 GHz and about 91.5 us at 1.6 GHz, so a request with packets 95 us apart loses
       its entry and its next packet leaves as an orphan. A 32-bit counter at one event a
       cycle wraps in 2.68 s instead of 2.96 s.
     - medium
     - the Integration chapter states that both count ``core_clk`` cycles, with 1,600
       cycles a microsecond, the boot value of ``AGE_TICK`` for the same age and the
       counters' poll interval, among what the chip changes
     - the Integration chapter's section Release 2.0, with the ``AGE_TICK`` value for a
       microsecond and the counters' wrap time at 1.6 GHz
   * - SG-4
     - The limits held the die area but not the slot. A die of 300.0 x 208.8 um
       (62,640 um2) passes the area bound, is not the slot, and cannot carry release 1.2's
       east pins at x = 315.210 um.
     - medium
     - goals on die and core width and height, each to the slot's figure within 0.01 um.
       The size check allows 1.5 times the cell count of the limits, which they now state,
       and that count stays at twice the estimate
     - the sign-off's goals on die and core width and height on the grade's layout, and the
       hand-off comparison's abstract pins against release 1.4's
   * - SG-5
     - The grade's pending list is locked open to any row, so a bench run could stand as
       pending. An RTL move that shifts the edge at which ``hdr_ready`` falls would fail a
       stall check, and a listed run would let the grade leave with port behaviour unlike
       release 1.4's.
     - medium
     - the list stays open, so that timing and layout misses can be listed while the grade
       closes, but no function check (design, bench, gatesim, coverage, mutants, rtl,
       equiv) is listed for the grade, and a change that fails one is reworked
     - the grade's pending list at release, which holds no function row, and the locked
       testbench passing on every run
   * - G-1
     - In release 1.4 the taking register loaded the net of ``hdr_ready``'s driver, so the
       port's clock-to-output arc was 63.6 ps slower at SS than in release 1.3.
     - medium
     - the taking logic has a ready register of its own, with the next state and reset of
       the port's copy, and the assertion ``ready_copies_agree`` holds the two equal; the
       port's register drives only ``hdr_ready`` and the header gate
     - the bench with the assertion on (seen to fail on a copy without the map slot's term),
       and the hand-off comparison of ``hdr_ready``'s arcs with release 1.4's
   * - G-2
     - Shift-mode hold at FF at the map macro's write data was +2.9 ps in release 1.4 and
       +2.2 ps in the grade's first layout (run r27), because the sign-off's extraction reads
       those pins about 3 ps lower than the flow's. A 12 ps margin on every shift path broke
       the completion inputs' setup by 18 ps (run r28).
     - medium
     - the shift-mode hold repair adds 7 ps of hold uncertainty at the map macro's clock pin
       only
     - sign-off hold at FF in the shift mode, and the map macro's worst shift hold read on
       the sign-off's FF parasitics (+19.7 ps in run r29)
   * - G-3
     - Each ps of delay that the completion path needs for hold at FF costs about 2.8 ps of
       setup at SS, which leaves that path about 20 ps between its two limits. A hold cell
       put on ``cpl_valid``'s net of 17 loads cost 152 ps of setup at SS (run r32).
     - high
     - hold repair leaves alone the completion inputs' nets of more than four loads, so each
       register's own input takes the delay
     - sign-off setup at SS and hold at FF on the completion inputs (run r33 and the
       release run), and the flow's line naming the nets it held
   * - G-4
     - Release 1.3's spare flip-flops were on no scan chain, so release 1.4 had to stitch
       its used flop into a chain in metal, and unused spares were never shifted.
     - low
     - the scan stage stitches every ``core_clk`` spare flop into the chain link nearest to
       it, D on its cluster's tie net, so that a metal-only change rewires only D; the three
       ``cfg_clk`` spare flops stay wholly tied, since on the chain the sign-off's
       equivalence check left their next state undecided (run r34)
     - ``make scan-sim`` through every chain, and the spare, chain and floorplan checks with
       their cases of a spare flop on no chain and one at a chain's end
   * - NS-1
     - Taking all 27.54 um from the four channels leaves each 16.2 um of rows, about
       1,350 um2 in its macro row, which a way's synthesized logic (1,352 um2) fills
       alone. With release 2.0's growth from synthesis to the final layout a way would need
       about 99% of its fence.
     - high
     - the zones give their width first, the west zone down to its halo, since the header
       pins enter the central band, and the east zone down to its least row of 14 um, so
       each channel loses 1.53 um only
     - each way's density at placement, routing and in the final layout (``make
       way-density``), 71.8 to 73.8% final in runs r42 and r44, the congestion map, and the
       timing classes against release 2.0's, all read before the sign-off runs r43, r45 and r46
   * - NS-2
     - Moving the north and south pins west by 27.54 um puts each of them 0.012 um off its
       M5 track (573.75 pitches; ``cpl_data[0]`` at 257.880 um), and ``scan_in`` at 51.29
       um, outside the middle half of the south edge.
     - medium
     - north and south pins move by 573 pitches (27.504 um); the scan pins that would leave
       the middle half keep their place, which lies in it; ``core_clk`` takes the
       unreserved M7 track nearest the middle of the south edge; the pin table is written
       by ``scripts/derive_pin_places`` from release 2.0's
     - ``scripts/check_pins`` on the slot's layout (edge, track, order, place, middle half),
       with cases off track, on the wrong edge and swapped, and the hand-off comparison as
       a derivative with its cases
   * - NS-3
     - Release 2.0's floorplan targets hold 1.6:1, 62% and 70 spare clusters, which CI
       checks; the slot is 1.458:1 at 68%, and its spare grid gives another count.
     - medium
     - the slot has targets of its own (``flow/narrow/targets.toml``: 1.458:1, 68%, 56
       clusters, every spare type within 30 um of every logic cell), its outline from its
       locked limits
     - the floorplan and spare checks on the slot's layout, each seen to refuse that
       layout against release 2.0's targets (and release 2.0's layout against the slot's)
   * - NS-4
     - The sign-off record's ``lemur_rpd`` rows were release 1.3's (0.689655 ns, 146.7 mW,
       +20.6 ps), and the tree had no ``lemur_rpd`` configuration, so the 1.45 GHz bin could
       not be signed off on release 2.0's layout.
     - medium
     - ``signoff/lemur_rpd.toml`` includes the block's own locked limits and runs on release
       2.0's build with ``--record``, the grade's constraints at 625 ps standing for the
       bin's, since the port budgets are the same in ps
     - ``SIGNOFF PASS lemur_rpd`` on release 2.0's build from a clean checkout (run r41), and
       its rows in the record
   * - NS-5
     - The slot changes the column widths, pins, targets and spare grid; carried in a
       shared flow file they would change release 2.0's routed DEF, which the ECO rules
       check by its SHA-256.
     - medium
     - the slot's values stand in ``flow/narrow/`` and are read through make variables whose
       defaults are release 2.0's; the shared scripts change only where the slot needs a
       case of its own (zone widths given, a zone with no room for spares)
     - a build of release 2.0 from the final tree whose routed DEF has SHA-256
       ``f548b27b...`` (run r47)
   * - N-1
     - With no west zone, global placement took eleven of the 108 header registers 160 to
       200 um east of their pins toward their loads, on the header gate's branch, whose far
       end then arrived 35.0 ps after the mean at TT and 39.4 ps at FF, over the port skew
       limit of 31.25 ps (run r43).
     - medium
     - where a slot gives the west zone only its halo, the header registers, ``offered``
       and the header clock gate have a fence 12 um wide at the west end of the band's
       middle third, beside the header pins; only these cells take it
     - the sign-off's port skew on the slot's layout (runs r45 and r46), within 12 ps of
       the mean at TT and FF with the flow's extraction (runs r44 and r46)
   * - N-2
     - With the header registers in their fence, no register or gate lay in the slot's west
       zone, so the clock stage's west column buffer drove a net with no load, which the router
       left without wire and the trunk rule refused (run r45).
     - low
     - the ECO rounds take out a clock buffer that drives no load, with its net, and route the
       trunk that fed it again; the clock stage itself is unchanged, since leaving the column
       out there gave another tree, whose ECO rounds ended 6 ps poorer in setup
     - ``make check-manufacturability`` on the slot's layout (run r46), and release 2.0's
       layout, which has no such buffer, rebuilt byte for byte (run r47)
   * - N-3
     - Taking the west column's buffer out in the first ECO round routed the band trunk again
       outside the clock stage's trunk routing, and the latest ``core_clk`` sink at SS came
       12.7 ps later, so the skew rose from 53.4 to 64.4 ps against the limit of 60 (run
       r46).
     - medium
     - none: the cause stands, since the ECO round still routes the band trunk again outside
       the clock stage's trunk routing. Release 3.1's layout of the same flow meets the skew
       (57.2 ps at SS, run r52), so the row left ``signoff/pending``; routing the band trunk
       with the clock stage's own trunk routing, or leaving the buffer out before the tree is
       balanced, remain the remedies
     - the project's clock report on the slot's layout, which missed at SS on release 3.0's
       (run r46) and meets on release 3.1's (run r52)
