Release 1.4, a metal-only change from spare cells
=================================================

Release 1.4 keeps offers refused while the block is disabled out of ``STALLS`` and shows
them in the new bit ``STATUS[2]`` (Interface chapter, section Flow control). The change is
made as a metal-only ECO on release 1.3's routed layout, from its spare cells (ECO chapter,
section Release 1.4 change).

Run r25 began on a clean checkout of commit 8d72326 with an empty ``build/``, where
``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.3 and signed it off. The checkout
was then brought to commit 8dd78f6, whose changes touch only the ECO's files, the checks
that learn used spares and the documents, so that no stage of release 1.3 was made again,
and ``make eco-signoff SIGNOFF_FLAGS=--record`` built release 1.4 on that database and signed
it off. Its own checks ran again on commit fd7104b, as set out below. The release run, ``make eco-handoff``, the comparison with release 1.3's set (run
r24's), the mask comparison, the picture, the abstract trial and the reading of the hand-off
SDC followed on the same build. The ECO's resynthesized netlist was built by ``make
eco-synth`` beside the stage, since commit 3d04ff5, on which the stage ran, lacked that
prerequisite of the ECO's sign-off; commit 8dd78f6 adds it.

Sign-off
--------

Release 1.3, rebuilt::

    SIGNOFF PASS lemur_rpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 passed, 0 failed
    make signoff exit 0
    7253711b91585e09aa41c4ec5e0e46b54f3a91cf8068c0ca644a9b593c5376c5  build/final/lemur_rpd.def

Release 1.4::

    eco: the start database's DEF is the release's, sha256 7253711b91585e09aa41c4ec5e0e46b54f3a91cf8068c0ca644a9b593c5376c5
    PASS  frozen       14 of 14 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  rtl          7 of 7 items passed, 1018 s
    SIGNOFF PASS lemur_rpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In the same call the own checks passed seven of eight and ``make eco-signoff`` exited 2: the
equivalence step proved the routed netlist straight against the changed RTL, and the checker
found no relation between the registers, undecided, with 338 registers without partner among
them 52 copies of clock gates that the clock tree had made and that the RTL lacks (the checker's
lines are in tools/README.rst).
A try that named the reset and took the clock gates as enables was stopped undecided after
seven minutes. Commit fd7104b proves the changed RTL against its own synthesis with the new
register named as its spare flop, and the routed netlist against that register by register (ECO chapter, section
Sign-off configuration); the checkout was brought to it, which changes no built file of either
layout, and the own checks ran again::

    == clock-report: passed in 363 s
    == manufacturability: passed in 35 s
    == floorplan: passed in 47 s
    == spares: passed in 7 s
    == vt-share: passed in 2 s
    == scan-sim: passed in 14 s
    == four-state: passed in 2 s
    == equivalence: passed in 35 s
    8 passed, 0 failed

The release run on the same build:

::

    SIGNOFF PASS lemur_rpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release exit 0

A first try gave ``--record`` and ``--release`` to one run, which the sign-off refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``), so the two ran apart.

``[frozen]`` figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 0, ``nets_rerouted`` 166. Release 1.4's routed DEF has SHA-256
``1c22c7cb02d9e05a8084d8a2a30a6c179e893b29b2d8fe9c21c33881375bb1c7``.

Slack in ps, against run r24 (release 1.3):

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
     - +20.4 (+20.6)
     - +119.4 (+117.8)
     - +161.2 (+161.1)
     - +21.2 (+18.4)
     - +12.8 (+12.8)
     - +7.4 (+7.8)
   * - shift
     - +431.9 (+431.9)
     - +516.5 (+516.5)
     - +563.6 (+563.6)
     - +19.2 (+20.2)
     - +12.8 (+12.8)
     - +2.9 (+3.1)

The worst setup path at SS is still ``u_ingress.init_active`` to a table macro's address. The
worst hold path at FF is the map macro's write data from ``u_registers.g_stage[1].word[17]`` in
the shift mode, as in r24, and ``hdr_data[66]`` to ``u_ingress.head_key_e0[66]`` in the
functional mode, where r24's was a table macro's address at +7.8 ps.

New paths
---------

``make eco-spare-paths``, the worst path through each used spare from the sign-off's own
layout, Liberty and parasitics, one corner and mode a session (the ECO chapter's table sorts
them by path)::

    func SS spare_44_nor_0 nor max 53.5 ps to u_ingress.ready$_DFF_P_/D
    func SS spare_31_buf buf max 157.1 ps to u_ingress.ready$_DFF_P_/D
    func SS spare_46_aoi aoi max 360.9 ps to spare_46_flop/D
    func SS spare_46_flop flop max 255.7 ps to u_axi.s_axi_rdata[2]$_DFFE_PP_/D
    func SS spare_52_aoi aoi max 64.0 ps to u_axi.s_axi_rdata[2]$_DFFE_PP_/D
    func FF spare_44_nor_0 nor min 52.0 ps to u_ingress.ready$_DFF_P_/D
    func FF spare_46_aoi aoi min 46.5 ps to spare_46_flop/D
    func FF spare_46_flop flop min 37.1 ps to u_ingress.init_address[3]$_DFFE_PP_/SI
    func FF spare_52_aoi aoi min 96.6 ps to u_axi.s_axi_rdata[2]$_DFFE_PP_/D
    shift FF spare_46_flop flop min 37.1 ps to u_ingress.init_address[3]$_DFFE_PP_/SI
    shift FF spare_44_nor_0 nor min 52.0 ps to u_ingress.ready$_DFF_P_/D

The only new path with little slack is ``ready_next`` into the ``ready`` register, through the
NOR2 and the inverter of cluster 44 beside it, at +53.5 ps where that register's worst path had
+104.0 ps in r24.

The first routed layout
-----------------------

The review of the change (Design review chapter, rows E-1 to E-9) timed a first routed layout,
in which ``core_open`` reached the set logic from the inverter ``_082095_`` over a 50 um branch
and ``init_active`` from its register's output over 18 um. Setup at SS failed by 15.0 ps at
``u_engine.state[0]`` (+16.6 ps in r24), and a table macro address fell from +16.6 to +3.1 ps.
The stage had timed only the paths through the used spares and passed. Now ``core_open`` comes
through a spare buffer 1.9 um from a load of its register, ``init_active`` from a buffer of its
tree 2.9 um away, and the stage's timing holds the whole layout to 0: +16.4 ps at SS and +3.5 ps
at FF in its own reading, with the engine's state register back among the paths that meet.

Spares and scan
---------------

::

    inv: 140 of 140 INVx2_ASAP7_75t_L, 4 used, 136 left, largest distance 29.05 um from load_slew28800 (257.47, 41.45) to spare_52_inv_0, and 25.41 um from hold38045 (278.45, 98.95) to spare_53_inv_1 with the used ones
    buf: 70 of 70 BUFx4f_ASAP7_75t_L, 5 used, 65 left, largest distance 53.68 um from load_slew28819 (215.89, 75.73) to spare_49_buf, over 30 um, and 23.62 um from u_lookup.g_way[3].u_way.g_bank[0].u_slice.aging_time[13]$_DFFE_PP_ (210.36, 111.11) to spare_48_buf with the used ones
    nand: 140 of 140 NAND2x1_ASAP7_75t_L, 4 used, 136 left, largest distance 27.27 um from _116798_ (176.26, 105.98) to spare_47_nand_0, and 24.70 um from hold38598 (278.50, 99.23) to spare_54_nand_1 with the used ones
    nor: 140 of 140 NOR2x1_ASAP7_75t_L, 2 used, 138 left, largest distance 23.95 um from hold38045 (278.45, 98.95) to spare_53_nor_1, and the same with the used ones
    aoi: 70 of 70 AOI22x1_ASAP7_75t_L, 2 used, 68 left, largest distance 27.78 um from _079300_ (173.80, 105.70) to spare_24_aoi, and 25.76 um from hold40660 (278.53, 99.77) to spare_54_aoi with the used ones
    oai: 70 of 70 OAI22x1_ASAP7_75t_L, 0 used, 70 left, largest distance 25.11 um from hold40660 (278.53, 99.77) to spare_54_oai
    xor: 70 of 70 XOR2x1_ASAP7_75t_L, 0 used, 70 left, largest distance 24.60 um from hold38559 (278.50, 99.50) to spare_53_xor
    xnor: 70 of 70 XNOR2x1_ASAP7_75t_L, 0 used, 70 left, largest distance 24.14 um from _106916_ (209.30, 87.62) to spare_47_xnor
    flop: 70 of 70 SDFHx1_ASAP7_75t_L, 1 used, 69 left, largest distance 27.46 um from hold43179 (182.52, 88.16) to spare_31_flop, and 23.71 um from u_lookup.g_way[5].u_way.u_queue.g_entry[6].stored_word[104]$_DFF_P_ (90.31, 87.62) to spare_42_flop with the used ones
    held on a changed layout: the count and mix with the used spares in them, because a metal-only change removes no cell
    held on a changed layout: the bound of 30 um to the nearest spare of each type, used or not, because a metal-only change moves no cell
    held on a changed layout: every unused spare on its tie net with its output open, every used one off the tie nets and driving its listed net, which has a load
    not held: the mix of the spares left and their distance, which every used spare lowers and no metal-only change restores, so they are given above for the next change
    check_spares: build/eco/final/lemur_rpd.def meets the plan, 910 spare and tie cells in 70 clusters, 18 used
    check_spares refused tests/cases/spares_broken.def on every planted fault
    check_spares refused tests/cases/spares_used_broken.def on every planted fault and passed its used spares

``spare_46_flop`` holds ``STATUS[2]`` and joined chain 4 between ``u_ingress.init_address[5]``
and ``u_ingress.init_address[3]``; the scan shift simulation of the ECO's routed netlist::

    chain 0: length 3629, arrival after 3629 shifts, inverting, 3830 of 3830 bits as expected
    chain 1: length 3629, arrival after 3629 shifts, inverting, 3830 of 3830 bits as expected
    chain 2: length 3629, arrival after 3629 shifts, inverting, 3830 of 3830 bits as expected
    chain 3: length 3629, arrival after 3629 shifts, inverting, 3830 of 3830 bits as expected
    chain 4: length 3630, arrival after 3630 shifts, not inverting, 3831 of 3831 bits as expected
    chain 5: length 3629, arrival after 3629 shifts, inverting, 3830 of 3830 bits as expected
    chain 6: length 3629, arrival after 3629 shifts, inverting, 3830 of 3830 bits as expected
    chain 7: length 417, arrival after 417 shifts, inverting, 618 of 618 bits as expected
    SCAN SHIFT PASS

Manufacturability and clocks
----------------------------

::

    clock trunks: 603 of 2001 clock nets, wire M6 6635.2 um, M7 14130.7 um
    padding: 26409 pin-dense cells
    padding: 210 of 210 pin-dense spare cells padded, of 910 spare cells
    reserved tracks: 1232 of 4926 M7 tracks
    check_manufacturability: build/eco/final/lemur_rpd.def meets every rule

``make clock-report`` on the ECO's layout gives release 1.3's figures to 0.1 ps: ``core_clk``
358.0 ps of insertion and 57.3 ps of skew at SS, ``cfg_clk`` 359.6 and 29.9 ps. The static drop
is 1.77% on VDD and 1.72% on VSS, power 146.7 mW, as in r24.

Hand-off and masks
------------------

``make handoff-compare`` against release 1.3's set (run r24's), with the change's list::

    abstract pins: 310 old, 310 new, 0 added, 0 removed, 0 changed
    abstract obstructions: 32394 old, 32394 new rectangles, 0 added, 0 removed
    timing slow: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 2 moved over 1 ps, 12 others with other table indices (largest +63.59 ps, hdr_ready from core_clk rising_edge), 6 pin capacitances changed
    netlist instances: 84379 old, 84379 new, 0 added, 0 removed, 0 with another master, 54 pin connections changed
    netlist nets: 86433 old, 86451 new, 18 added, 0 removed, 25 changed
    expected changes: 97 listed, 0 unexpected, 0 missing
    compare exit 0

The only arcs that moved by more than 0.2 ps are the clock-to-output arcs of ``hdr_ready``,
+63.6 ps at SS, where the register that takes headers now loads the net of the port's driver;
the port keeps +143.7 ps of setup at SS, against +185.1 ps in r24. ``make eco-masks`` wrote
``build/eco/mask_layers.txt``::

    21/0 V1 drawing via
    20/0 M2 drawing metal
    25/0 V2 drawing via
    30/0 M3 drawing metal
    35/0 V3 drawing via
    40/0 M4 drawing metal
    45/0 V4 drawing via
    50/0 M5 drawing metal

and ended::

    identical below V1: Active, BOUNDARY, DIEAREA, GCut, Gate, LIG, LISD, LVT, M1, Nselect, P_SUB, Pselect, SDT, SLVT, V0, fin, well
    mask comparison passed: 8 metal and via layers changed, the lowest V1 (125 s)
    masks exit 0

``make check-masks-case`` moves ``spare_12_nand_1`` by 0.054 um in a copy of release 1.3's GDS,
which the comparison must refuse::

    base layers changed: 1/0 well drawing, 1/251 well pin, 2/0 fin drawing, 3/251 P_SUB pin, 7/0 Gate drawing, 10/0 GCut drawing, 11/0 Active drawing, 12/0 Nselect drawing, 13/0 Pselect drawing, 16/0 LIG 
    the mask comparison refused the moved spare of tests/cases/masks_shifted_cell.txt and stopped on an unknown layer, an unreadable and a missing GDS
    masks case exit 0

The abstract trial routed 316 of 316 nets with 0 router violations, and the hand-off SDC was
read alone (``make eco-handoff-sdc``).

What was not run
----------------

No second DRC draw was run on the 1.4 layout; the sign-off's deck ran on 128 of 640 windows. The
ECO's mutants and coverage ran within its sign-off; the change's bench tests were seen failing on
release 1.3's RTL by ``make eco-bench-fail``, in the simulator only.
