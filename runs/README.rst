Runs
====

Each run that decided something has a record beside this table. Setup is read at SS and hold at FF,
with ideal clocks before the clock stage and extracted parasitics after routing. Cell area leaves
out the macros (24,496 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
   * - r01
     - trial synthesis
     - synthesis
     - estimate -176.9
     -
     -
     -
     - about 11,450
   * - r02a
     - first placement
     - placement
     - -258 / -75,878
     -
     - none (trial global route)
     -
     -
   * - r02b
     - first placement
     - placement
     - -490 / -109,405
     -
     -
     -
     -
   * - r03c
     - RTL timing
     - placement
     - -148 / -20,528
     -
     -
     -
     -
   * - r04f
     - clock tree and routing
     - route
     - -42.0 / -753
     - -2.7
     - 0
     - 0
     - 18,241
   * - r04s
     - sign-off trial
     - sign-off on r04f
     - -20.6 (sign-off)
     - -14.0 (sign-off)
     - 0
     - 0
     - 18,362
   * - r05a
     - placement regions
     - global route
     - -281.3 / -146,130
     - +6.2
     -
     -
     -
   * - r05b
     - placement regions
     - route
     - -0.9 / -0.9
     - +2.4
     - 0
     - 0
     - 16,375
   * - r05d
     - placement regions
     - ECO, three rounds
     - +5.0 / 0
     - +9.5
     - 0
     - 0
     - 16,403
   * - r05s
     - whole sign-off
     - sign-off on r05d
     - +5.1 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 16,150
   * - r06
     - power grid trial
     - route (own build)
     - -11.8 (before ECO)
     -
     - 0
     - 661 markers on supply shapes
     -
   * - r07
     - packed entries
     - ECO, three rounds
     - -24.6 / -149.4
     - +8.8
     - 0
     - 0
     -
   * - r08
     - clean rebuild and sign-off
     - sign-off on a clean rebuild
     - +1.7 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 16,150
   * - r09
     - power mesh
     - ECO, three rounds (own builds)
     - -126.0 (first mesh), -13.7 (last)
     - +9.8 (last)
     - none on the tracks (1,443 over the capacity cut over the macros, last mesh)
     - 0 (first and last), 43 to 66 markers in between
     -
   * - r10
     - age limit path
     - ECO, three rounds
     - +6.9 / 0
     - +9.2
     - none on the tracks (733 over the cut capacity)
     - 0
     -
   * - r11
     - sign-off of r10
     - sign-off
     - +7.8 (sign-off)
     - +7.8 (sign-off)
     - as r10
     - 0, 10 V7.M7.EN.1 markers of the deck
     - 16,214
   * - r12
     - trunks, shift skew
     - ECO, three rounds (r12a, r12b)
     - +12.1 (r12a), +6.6 / 0 (r12b)
     - +7.8 (r12a), +9.4 (r12b)
     - none on the tracks (707 over the cut capacity, r12b)
     - 0
     -
   * - r13
     - make signoff
     - make signoff from a clean checkout
     - +9.9 (sign-off)
     - +8.8 (sign-off)
     - none on the tracks (707 over the cut capacity)
     - 0
     - 16,255
   * - r14a
     - closure by placement
     - ECO rounds
     - -0.3 / -0.3
     - +7.9
     - none on the tracks (1,011 over the cut capacity)
     - 0
     - 16,486
   * - r14b
     - closure by placement
     - ECO rounds, sign-off timing
     - +6.2 (sign-off)
     - +9.4 (sign-off)
     - none on the tracks (330 over the cut capacity)
     - 0
     - 16,398
   * - r15
     - hand-off views
     - views of r13
     - as r13
     - as r13
     -
     -
     -
   * - r16a
     - trunk rule
     - ECO rounds
     - +5.1 / 0
     - +9.6
     - none on the tracks (767 over the cut capacity)
     - 0
     - 16,416
   * - r16b
     - trunk rule
     - ECO rounds
     - +5.2 / 0
     - +9.4
     - none on the tracks (268 over the cut capacity)
     - 0
     - 16,377
   * - r17
     - release
     - GDS, sign-off, release run, hand-off
     - +8.4 (sign-off)
     - +8.9 (sign-off)
     - none on the tracks (268 over the cut capacity)
     - 0
     - 16,124
   * - r18
     - abstract trial
     - release flow rebuilt, abstract routed in a chip-level wrapper
     - +5.2 / 0 (flow)
     - +9.4 (flow)
     - none in the trial (6 with the earlier abstract)
     - 0 in the trial (2 with the earlier abstract)
     -
   * - r19a
     - completion paths
     - ECO rounds, sign-off slack
     - +5.7 (sign-off)
     - +7.6 (sign-off)
     - none on the tracks (122 over the cut capacity)
     - 0
     - 16,414
   * - r19b
     - completion paths
     - ECO rounds, sign-off slack
     - +13.1 (sign-off)
     - +7.6 (sign-off)
     - none on the tracks (122 over the cut capacity)
     - 0
     - 16,414
   * - r20
     - surviving mutants
     - function checks (bench, coverage, mutants) on the release RTL
     -
     -
     -
     -
     -
   * - r21
     - release 1.1
     - GDS, sign-off, release run, hand-off, abstract trial, hand-off SDC reading
     - +13.1 (sign-off)
     - +7.6 (sign-off)
     - none on the tracks (122 over the cut capacity)
     - 0
     - 16,161
   * - r22
     - release 1.2
     - ECO on the routed 1.1 database, GDS, sign-off of both layouts, release run, hand-off,
       abstract trial, hand-off SDC reading, hand-off comparison
     - +13.1 (sign-off, both layouts)
     - +7.6 (sign-off, both layouts)
     - none (seven nets routed again)
     - 0
     - 16,161
   * - r23
     - release 1.3, pins moved
     - new base with spare cells and the removal of surplus hold cells, GDS, whole sign-off,
       release run, hand-off, comparison with release 1.2's set (294 pins moved), abstract
       trial, hand-off SDC reading
     - +20.4 / 0 (sign-off)
     - +3.5 (sign-off, shift mode)
     - none
     - 0
     - 16,084
   * - r24
     - release 1.3 with release 1.2's pins
     - the same with the pins from release 1.2's table, GDS, whole sign-off, release run,
       hand-off, comparison with release 1.2's set, abstract trial, hand-off SDC reading
     - +20.6 / 0 (sign-off)
     - +3.1 (sign-off, shift mode)
     - none
     - 0
     - 16,054
   * - r25
     - release 1.4, a metal-only change from spare cells
     - release 1.3 rebuilt and signed off, the metal-only ECO stage, its whole sign-off,
       release run, own checks, hand-off, comparison with release 1.3's set, mask comparison,
       abstract trial, hand-off SDC reading
     - +20.4 / 0 (sign-off)
     - +2.9 (sign-off, shift mode)
     - 1 track on one edge in the ECO's second pass, held nets
     - 0
     - 16,054
   * - r26
     - grade timing, release 1.4 at 625 ps
     - timing only (release 1.4's layout with the 1.6 GHz grade's constraints)
     - -44.2 / -993.2 (73 endpoints)
     - +7.8 (functional mode), +2.9 (shift mode)
     -
     -
     - as r25
   * - r27
     - grade closure: 625 ps, flow unchanged
     - slack and electrical sign-off
     - +10.0 / 0 (sign-off)
     - +2.2 (sign-off, shift mode, map macro)
     - 0
     - 0
     -
   * - r28
     - grade closure: shift hold margin 12 ps
     - routing
     - -17.6 (flow)
     - not run
     - 0
     - 0
     - 16,419
   * - r29
     - grade closure: hold uncertainty at the map macro
     - slack and electrical sign-off
     - +9.9 / 0 (sign-off)
     - +4.5 (sign-off)
     - 0
     - 0
     - 16,405
   * - r30
     - grade closure: stage margins
     - routing
     - -3.7 (flow)
     - not run
     - 0
     - 0
     - 16,456
   * - r31
     - grade closure: folded RTL
     - slack and electrical sign-off
     - -0.02 / -0.02 (sign-off)
     - +3.7 (sign-off)
     - 0
     - 0
     - 16,358
   * - r32
     - grade closure: spare flops on the chains
     - routing
     - -152.1 (flow)
     - not run
     - 0
     - 0
     - 16,355
   * - r33
     - grade closure: completion nets held in hold repair
     - slack and electrical sign-off
     - +5.1 / 0 (sign-off)
     - +5.2 (sign-off)
     - 0
     - 0
     - 16,358
   * - r34
     - first try at the grade's release, stopped
     - whole sign-off, stopped after equivalence failed on three spare flops
     -
     -
     - 0
     - 0
     -
   * - r35
     - grade closure: cfg_clk spare flops tied
     - equivalence, slack and electrical sign-off
     - +2.3 / 0 (sign-off), -2.2 (flow)
     - +3.3 (sign-off)
     - 0
     - 0
     - not kept
   * - r36
     - second try at the grade's release, stopped
     - routing, stopped on the flow's reading of r35
     -
     -
     - 0
     - 0
     -
   * - r37
     - grade closure: stall register clocked later in the clock stage
     - routing
     - -5.5 (flow)
     - not run
     - 0
     - 0
     -
   * - r38
     - grade closure: useful skew in the ECO rounds
     - equivalence, slack and electrical sign-off
     - +1.5 / 0 (sign-off)
     - -1.9 (sign-off)
     - 0
     - 0
     -
   * - r39
     - grade closure: useful skew for register paths only
     - equivalence, slack and electrical sign-off
     - +2.1 / 0 (sign-off), +5.4 (flow)
     - +3.0 (sign-off)
     - 0
     - 0
     - 16,392
   * - r40
     - release 2.0, the 1.6 GHz grade
     - whole sign-off with the record, release run, own checks, hand-off, comparison with
       release 1.4's set, abstract trial, hand-off SDC reading, timing classes
     - +2.1 / 0 (sign-off)
     - +3.0 (sign-off, both modes)
     - 0
     - 0
     - 16,138
   * - r41
     - the 1.45 GHz bin on release 2.0's build
     - whole sign-off of ``lemur_rpd`` with the record, own checks 8 of 8
     - +2.1 / 0 (sign-off, at 625 ps)
     - +3.0 (sign-off, both modes)
     - 0
     - 0
     - 16,138
   * - r42
     - the narrow slot's first layout
     - routing and ECO rounds, own checks
     - +6.6 / 0 (flow)
     - +8.3 (flow)
     - 0
     - 0
     - 16,076
   * - r43
     - the narrow slot's first sign-off: port skew of the header registers
     - whole sign-off with the record, own checks 8 of 8
     - +8.7 / 0 (sign-off)
     - +5.3 (sign-off); port skew 39.4 ps against 31.25, the only failure
     - 0
     - 0
     - 16,076
   * - r44
     - header registers fenced beside their pins
     - routing and ECO rounds, timing classes
     - +9.3 / 0 (flow)
     - +7.7 (flow)
     - 0
     - 0
     - 16,068
   * - r45
     - the narrow slot's second sign-off: a clock column with no loads
     - whole sign-off with the record, release run, own checks 7 of 8
     - +8.0 / 0 (sign-off)
     - +3.3 (sign-off, both modes); the trunk rule's only miss, an unrouted column buffer
     - 0
     - 0
     - 16,068
   * - r46
     - release 3.0, the narrow slot: third sign-off
     - whole sign-off with the record, release run, own checks 7 of 8, hand-off, comparison
       with release 2.0's set as a derivative, abstract trial, hand-off SDC reading, timing
       classes; ``core_clk`` skew at SS 64.4 ps against 60, listed as pending
     - +10.4 / 0 (sign-off)
     - +3.0 (sign-off, shift mode), +6.8 (functional mode)
     - 0
     - 0
     - 16,071
   * - r47
     - CI on a clean clone of commit 90937b9
     - both slots routed, 13 of 13 steps in 2,298 s; release 2.0's routed DEF byte for byte
       (``f548b27b...``) and release 3.0's as in run r46
     - as r40 and r46
     - as r40 and r46
     - 0
     - 0
     -
   * - r48
     - CI on a clean clone of commit 948965f
     - both slots routed, 13 of 13 steps in 2,011 s, both routed DEFs as in runs r40 and r46
     - as r40 and r46
     - as r40 and r46
     - 0
     - 0
     -
   * - r49
     - the mended RTL laid out in both slots
     - both slots routed; release 2.0's slot through the whole sign-off, which failed on two
       pins 1 ps over the slew limit; the narrow slot missed setup on the completion inputs
     - +12.4 / 0 (sign-off, release 2.0's slot); -27.0 / -405.7 (flow, narrow slot)
     - +3.6 (sign-off); +7.9 (flow)
     - 0
     - 0
     - 16,178
   * - r50
     - release 2.1 at the 1.6 GHz grade (in the record of run r49)
     - whole sign-off with the record, hand-off, hand-off SDC reading
     - +12.4 / 0 (sign-off)
     - +3.3 (sign-off, shift mode), +4.8 (functional mode)
     - 0
     - 0
     - 16,178
   * - r51
     - the 1.45 GHz bin on release 2.1's build
     - whole sign-off with the record
     - +12.4 / 0 at 625 ps (sign-off)
     - +3.3 (sign-off)
     - 0
     - 0
     - 16,178
   * - r52
     - release 3.1, the narrow slot with the mended RTL
     - four trials of the completion step, whole sign-off with the record, own checks 8 of 8
     - +6.8 / 0 (sign-off)
     - +3.3 (sign-off, shift mode), +3.8 (functional mode)
     - 0
     - 0
     - 16,104
   * - r53
     - CI on a clean clone of commit 85ad766, and the own checks of release 2.1 on its build
     - both slots routed, 13 of 13 steps in 1,970 s, both routed DEFs as in runs r50 and r52
       (``3b98fcc2...``, ``df049544...``); own checks 8 of 8 on release 2.1
     - as r50 and r52
     - as r50 and r52
     - 0
     - 0
     -
   * - r54
     - release runs of releases 2.1 and 3.1, and release 3.1's hand-off set
     - two release runs, 29 passed each; release 3.1's hand-off, its comparison with release
       2.1's set as a derivative, abstract trial (316 of 316 nets), hand-off SDC reading
     - as r50 and r52
     - as r50 and r52
     - 0
     - 0
     -
   * - r55
     - CI on a clean clone of commit 245b414
     - both slots routed, 13 of 13 steps in 1,932 s, both routed DEFs as in runs r50 and r52
     - as r50 and r52
     - as r50 and r52
     - 0
     - 0
     -
