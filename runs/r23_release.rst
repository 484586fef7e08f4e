Release 1.3
===========

Run r24 (``runs/r24_release.rst``) replaced this build as release 1.3, because its pins had
moved from release 1.2's places, as the hand-off comparison below shows.

Run r23 is the release run of 1.3, a new base: the block implemented again from an RTL that
holds the change of release 1.2, with spare cells in the layout, assertions that hold in the
simulator, and hold delay taken out where the routed layout does not need it. On a clean
checkout of commit 3337e52 with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record``
built the layout to GDS and signed it off, the release run (``--release``) followed on the same
build, and then ``make handoff``, the comparison with release 1.2's hand-off set, the picture,
the abstract trial and the reading of the hand-off SDC.

Sign-off
--------

::

    SIGNOFF PASS lemur_rpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 passed, 0 failed
    make signoff exit 0

The release run on the same build::

    SIGNOFF PASS lemur_rpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s

The eight own checks are the clock report, the manufacturability report, the floorplan targets,
the spare cells, the SLVT share (5.3%), the scan shift through all eight chains, the four-state
runs and the two equivalence proofs. The routed DEF has SHA-256
``e93ed999af9ec5d8bbfa5bbe63d48244446d6db72957c9d6d965dc916e9e81be``, which the ECO rules of the
next change require of their start. A development build of the same commit gave the same DEF.

Slack in ps, against run r21 (release 1.1):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +20.4 (+13.1)
     - +100.8 (+103.0)
     - +142.3 (+145.7)
     - +22.7 (+22.3)
     - +13.7 (+13.5)
     - +6.3 (+7.6)
   * - shift
     - +430.5 (+3,024)
     - +515.5 (+3,159)
     - +562.6 (+3,230)
     - +22.7 (+22.3)
     - +13.7 (+13.5)
     - +3.5 (+7.6)

Worst paths
-----------

The worst setup path at SS is now a completion input, ``cpl_valid`` to
``u_load.arrival_data[3]``, at +20.4 ps, where r21's was the address of a table macro at
+13.1 ps (``u_lookup.engine_bank[0]`` to way 2 bank 0 ``addr_in[0]``). The families that bound
r21 stand as follows:

.. list-table::
   :header-rows: 1

   * - Path family (setup at SS)
     - r21
     - r23
   * - table macro address
     - +13.1
     - +26.6 (``u_lookup.g_way[4].u_way.u_queue.count[2]`` to way 4 bank 0 ``addr_in[3]``)
   * - completion inputs
     - +23.0
     - +20.4
   * - load rows
     -
     - +64.0 (``u_load.group_e2[3]`` to ``u_load.row_e3[14]``)
   * - headers
     - +114.0 (r19b)
     - +89.9 (``hdr_data[98]`` to ``u_ingress.head_group_e0[0]``)

The address paths gained 13.5 ps, because the removal step took the delay cells that hold
repair had put on them where their hold no longer needed them. The completion inputs lost
2.6 ps. Their port net keeps its three delay cells (73.8 ps at SS), and the step took the
delay cell behind the port buffer on the select of bit 2, which gives the buffer one more load
(Floorplan and clocking chapter, section Hold repair). The shift mode's setup is now bound by a
path of 430 ps slack instead of 3,024 ps, the divider's reset recovery path through the test
clock mux, whose hold cells were taken out; its functional recovery reads +397.6 ps.

Hold at FF lost 4.1 ps in the shift mode and 1.3 ps in the functional mode. The worst ends are
the map macro's write data from the register block in the shift mode (+3.5 ps, ``wd_in`` of
``u_decision.u_map.u_macro`` from ``u_registers.g_stage[0].word[9]``) and a table macro's data
from a write queue in the functional mode (+6.3 ps). The removal step keeps 10 ps of hold in
the flow's reading, and the sign-off reads macro inputs lower than the flow does, as its
extraction gives the macro clock branches a few ps more delay.

Power at the workload is 146.8 mW against 146.5 mW in r21, of which 116.7 mW in the macros
as before. The bench's workload run takes 16,925 cycles (16,911 in r21, when ``enable`` reset
to 1 and the bench did not write it first).

Hold delay
----------

The removal step's line from the last ECO round::

    delay cell removal: 7306 delay cells, 5357 considered, 3219 removed, 2138 kept (15 put back for setup or limits);  cpl_valid hold at FF 26.06 to 12.22 ps, setup at SS 18.53 to -6.07 ps; 8 batches, 49 s

Its own ``cpl_valid`` figures are those of the step's session, with both corners loaded and
the changed nets on the timer's estimate. Read one corner a session with the flow's extraction
before and after the step, ``cpl_valid`` has 29.6 and 20.0 ps of hold at FF and +12.5 and
+9.7 ps of setup at SS, and the sign-off reads 18.0 ps and +20.4 ps.

.. list-table::
   :header-rows: 1

   * - Hold cells
     - r21
     - r23
   * - after the clock stage
     - 3,191 (hold repair)
     - 643 (by its setup repair)
   * - after the route stage
     - 5,946
     - 6,575
   * - after ECO round 2
     - 6,350
     - 7,334
   * - removed by the step
     -
     - 3,219
   * - in the final layout
     - 6,350
     - 4,116

The r21 figures are counted in the DEFs of release 1.1 rebuilt from commit 906d3de, which are
r21's.

Spare cells
-----------

``make check-spares`` on the final DEF::

    inv: 140 of 140 INVx2_ASAP7_75t_L, largest distance 24.97 um from hold37829 (278.50, 98.95) to spare_53_inv_1
    buf: 70 of 70 BUFx4f_ASAP7_75t_L, largest distance 23.98 um from _105076_ (186.25, 111.11) to spare_47_buf
    nand: 140 of 140 NAND2x1_ASAP7_75t_L, largest distance 24.35 um from hold40774 (278.53, 98.69) to spare_53_nand_1
    nor: 140 of 140 NOR2x1_ASAP7_75t_L, largest distance 23.68 um from hold37829 (278.50, 98.95) to spare_54_nor_1
    aoi: 70 of 70 AOI22x1_ASAP7_75t_L, largest distance 25.73 um from hold38522 (278.50, 99.23) to spare_53_aoi
    oai: 70 of 70 OAI22x1_ASAP7_75t_L, largest distance 25.30 um from hold38505 (278.50, 99.77) to spare_54_oai
    xor: 70 of 70 XOR2x1_ASAP7_75t_L, largest distance 24.65 um from hold38505 (278.50, 99.77) to spare_54_xor
    xnor: 70 of 70 XNOR2x1_ASAP7_75t_L, largest distance 23.92 um from _113248_ (137.70, 87.62) to spare_45_xnor
    flop: 70 of 70 SDFHx1_ASAP7_75t_L, largest distance 23.90 um from _109644_ (138.78, 87.62) to spare_45_flop
    check_spares: build/final/lemur_rpd.def meets the plan, 910 spare and tie cells in 70 clusters
    check_spares refused tests/cases/spares_broken.def on every planted fault

The distances are Manhattan, between cell centres, against 30 um in the plan. The 840 spares and
70 tie cells are 1.07% of the 85,306 placed cells (fill and taps aside). The scan stage's report
and the shift simulation give seven chains of 3,629 flops and one of 417, and 70 spare flops on
no chain.

Manufacturability and clocks
----------------------------

::

    clock trunks: 617 of 2003 clock nets, wire M6 7143.2 um, M7 14152.5 um
    clock trunks: via-stack landings within 0.1 um of the cells they join, on 617 nets: M2 23.6 um, M3 23.9 um, M4 25.5 um, M5 21.9 um
    padding: 26413 pin-dense cells
    padding: 210 of 210 pin-dense spare cells padded, of 910 spare cells
    reserved tracks: 1232 of 4926 M7 tracks
    check_manufacturability: build/final/lemur_rpd.def meets every rule

The route stage's trunk pass first left two trunk nets with 0.1 to 0.2 um of wire below M6,
where their via stacks landed over a neighbouring trunk cell, and routed them again alone::

    rules: 2 trunk nets with wire below M6 off their own cells: clock_gates_north_0_1, clock_delay34744
    rules: 0 trunk nets still with wire below M6 off their own cells after routing them again

``make clock-report``: ``core_clk`` 364.2 ps of insertion and 53.9 ps of skew at SS (215.2 and
39.9 ps at FF), ``cfg_clk`` 356.6 and 27.7 ps at SS, the same in the shift mode, against
355.5/54.4 and 351.9/22.1 ps in r21. The 70 spare flip-flops are sinks of the tree. Port skew is
19.4 ps (``core_clk``) and 12.7 ps (``cfg_clk``). The static drop is 1.76% on VDD and 1.72% on
VSS, at the north count macro.

Releases 1.1 and 1.2 from commit 906d3de
----------------------------------------

In a worktree and build folder of their own, ``make eco-handoff`` and ``make handoff`` on
commit 906d3de rebuilt both earlier releases. The routed DEF of release 1.1 is r21's byte for
byte (``1dca6402...``) and that of release 1.2 is r22's (``ff9ed042...``), so their sign-off
was not repeated.

Hand-off
--------

``make handoff`` gave the set with the spare list, its manifest naming local changes because
``--record`` had rewritten ``runs/signoff.csv`` in the checkout. ``make handoff-compare`` against
release 1.2's set::

    abstract pins: 310 old, 310 new, 0 added, 0 removed, 294 changed
    abstract obstructions: 31963 old, 35704 new rectangles, 31018 added, 27277 removed
    timing slow: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 538 moved over 1 ps, 18 others with other table indices (largest -201.31 ps, dec_data[26] from core_clk rising_edge sdf_cond 1'b1), 290 pin capacitances changed
    netlist instances: 86869 old, 85325 new, 7610 added, 9154 removed, 44887 with another master, 439408 connections changed
    compare exit 0

Every timing-model arc is kept, and the arcs that moved are given by port group in the
Integration chapter, section Release 1.3. The abstract's pins are not: the pin stage places
each group within its range from the netlist, and on the new netlist 294 of the 310 pins moved
along their edge, the decision pins by up to 46.5 um. The chip must route to the new places.

The abstract trial routed every pin with no router violation, 316 of 316 nets, the north-south
nets over the block on the reserved tracks 984, 1972, 2960 and 3940::

    trial: 0 router violations
    trial: 316 of 316 nets reach every pin

``make handoff-sdc`` read the hand-off netlist, SPEF and SDC alone at SS and FF in both modes
with no warning or error, and refused the unknown port and the block's own SDC. The port slacks
of the hand-off SDC differ from those of the block's constraints by at most 0.7 ps in the
functional mode and 3.2 ps in the shift mode::

    warnings and errors in reading the hand-off set: 0
    func   setup  cpl_valid           15.6      15.3       0.3
    shift  setup  hdr_valid         3233.4    3236.6      -3.2

Not run
-------

The sign-off of releases 1.1 and 1.2 was not repeated, since their DEFs are those signed off.
The DRC deck ran on the usual draw of 128 of 640 windows, and no second draw was run on this layout. The spare cells were not
used in any trial change, so the notes on a metal-only change rest on the plan and the review
(Design review chapter, rows S-1 to S-9).
