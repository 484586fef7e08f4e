Release 1.3 with release 1.2's pins
===================================

Run r23 signed release 1.3 off, but its hand-off comparison showed 294 of the 310 pins moved
from release 1.2's places, the decision pins by up to 46.5 um, because the pin stage placed each
group from the new netlist. The chip routes to those pins, so the pin stage now places every
signal pin from a table of release 1.2's places (``flow/pin_places.txt``, written by
``scripts/pin_places`` from its routed DEF), and stops on a port that the table lacks. Given a
copy of the table without ``cpl_valid`` it stopped as it should::

    Error: pins.tcl, 98 pins: /tmp/pin_places_missing.txt has no place for cpl_valid

Run r24 is release 1.3 built again with that stage. On a clean checkout of commit 6cc8063 with
an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record`` built the layout to GDS and signed it
off, the release run followed on the same build, and then ``make handoff``, the comparison with
release 1.2's set, the picture, the abstract trial and the reading of the hand-off SDC.

Sign-off
--------

::

    SIGNOFF PASS lemur_rpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 passed, 0 failed
    make signoff exit 0

The release run on the same build::

    SIGNOFF PASS lemur_rpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release exit 0

The routed DEF has SHA-256
``7253711b91585e09aa41c4ec5e0e46b54f3a91cf8068c0ca644a9b593c5376c5``, which the ECO rules of the
next change require of their start.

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
     - +20.6 (+13.1)
     - +117.8 (+103.0)
     - +161.1 (+145.7)
     - +18.4 (+22.3)
     - +12.8 (+13.5)
     - +7.8 (+7.6)
   * - shift
     - +431.9 (+3,024)
     - +516.5 (+3,159)
     - +563.6 (+3,230)
     - +20.2 (+22.3)
     - +12.8 (+13.5)
     - +3.1 (+7.6)

Worst paths
-----------

The worst setup path at SS is the address of a table macro, ``u_ingress.init_active`` to way 2
bank 1 ``addr_in[3]``, at +20.6 ps, where r21's was the same family at +13.1 ps. No family lost
setup against r21:

.. list-table::
   :header-rows: 1

   * - Path family (setup at SS)
     - r21
     - r24
   * - table macro address
     - +13.1
     - +20.6
   * - completion inputs
     - +23.0
     - +41.0 (``cpl_valid`` to ``u_load.arrival_data[2]``), ``cpl_data`` +38.6
   * - load rows
     -
     - +83.7 (``u_load.row_e5[1]`` to ``u_load.row_e3[35]``)
   * - headers
     - +114.0 (r19b)
     - +81.8 (``hdr_data[90]`` to ``u_ingress.head_key_e0[90]``)

The address paths gained 7.5 ps and the completion inputs 18.0 ps, where the removal step took
the delay cells that hold repair had put on them. The shift mode's setup is bound by the
divider's reset recovery through the test clock mux at +431.9 ps, whose delay cells were taken
out; r21's bound was +3,024 ps.

Hold at FF is +7.8 ps in the functional mode, a table macro's address from a write queue
(way 4 bank 1 ``addr_in[7]`` from ``u_queue.head_set[8]``), and +3.1 ps in the shift mode, the
map macro's write data from the register block (``wd_in[49]`` from
``u_registers.g_stage[1].word[17]``), against +7.6 ps in r21. The removal step keeps 10 ps of
hold in the flow's reading, and the sign-off reads macro inputs lower than the flow does.

Power at the workload is 146.7 mW against 146.5 mW in r21, 116.7 mW of it in the macros. The
bench's workload run takes 16,925 cycles (16,911 in r21, when ``enable`` reset to 1 and the
bench did not write it first).

Hold delay
----------

The removal step's line from the last ECO round::

    delay cell removal: 6535 delay cells, 4831 considered, 2962 removed, 1869 kept (1 put back for setup or limits);  cpl_valid hold at FF 18.99 to 13.47 ps, setup at SS 24.29 to 36.82 ps; 8 batches, 42 s

.. list-table::
   :header-rows: 1

   * - Hold cells
     - r21
     - r24
   * - after the clock stage
     - 3,191 (hold repair)
     - 737 (by its setup repair, at 260 ends)
   * - after the route stage
     - 5,946
     - 6,052
   * - after ECO round 2
     - 6,350
     - 6,551
   * - removed by the step
     -
     - 2,962
   * - in the final layout
     - 6,350
     - 3,589

The r21 figures are counted in the DEFs of release 1.1 rebuilt from commit 906d3de. The
``cpl_valid`` port net now carries one delay cell (``hold39950``, an HB1xp67, 32.3 ps at SS)
where r21's carried 75 ps. The step kept it, since ``cpl_valid`` has 16.3 ps of hold at FF before
it; it took the delay cells behind the port buffer on the worst setup paths instead. Read one
corner a session with the flow's extraction before and after the step, ``cpl_valid`` has 16.3 and
12.3 ps of hold at FF and +35.8 and +48.5 ps of setup at SS, and the sign-off reads 16.2 ps and
+41.0 ps.

Spare cells
-----------

``make check-spares`` on the final DEF::

    inv: 140 of 140 INVx2_ASAP7_75t_L, largest distance 25.41 um from hold38045 (278.45, 98.95) to spare_53_inv_1
    buf: 70 of 70 BUFx4f_ASAP7_75t_L, largest distance 23.62 um from u_lookup.g_way[3].u_way.g_bank[0].u_slice.aging_time[13]$_DFFE_PP_ (210.36, 111.11) to spare_48_buf
    nand: 140 of 140 NAND2x1_ASAP7_75t_L, largest distance 24.70 um from hold38598 (278.50, 99.23) to spare_54_nand_1
    nor: 140 of 140 NOR2x1_ASAP7_75t_L, largest distance 23.95 um from hold38045 (278.45, 98.95) to spare_53_nor_1
    aoi: 70 of 70 AOI22x1_ASAP7_75t_L, largest distance 25.76 um from hold40660 (278.53, 99.77) to spare_54_aoi
    oai: 70 of 70 OAI22x1_ASAP7_75t_L, largest distance 25.11 um from hold40660 (278.53, 99.77) to spare_54_oai
    xor: 70 of 70 XOR2x1_ASAP7_75t_L, largest distance 24.60 um from hold38559 (278.50, 99.50) to spare_53_xor
    xnor: 70 of 70 XNOR2x1_ASAP7_75t_L, largest distance 24.14 um from _106916_ (209.30, 87.62) to spare_47_xnor
    flop: 70 of 70 SDFHx1_ASAP7_75t_L, largest distance 23.71 um from u_lookup.g_way[5].u_way.u_queue.g_entry[6].stored_word[104]$_DFF_P_ (90.31, 87.62) to spare_42_flop
    check_spares: build/final/lemur_rpd.def meets the plan, 910 spare and tie cells in 70 clusters
    check_spares refused tests/cases/spares_broken.def on every planted fault

The distances are Manhattan, between cell centres, against 30 um in the plan. The 840 spares and
70 tie cells are 1.08% of the 84,360 placed cells (fill and taps aside), and legalization moved
them by 0.17 um on average and 1.24 um at most. The scan stage and the shift simulation give
seven chains of 3,629 flops and one of 417, and 70 spare flops on no chain.

Manufacturability and clocks
----------------------------

::

    clock trunks: 603 of 2001 clock nets, wire M6 6635.2 um, M7 14130.7 um
    clock trunks: via-stack landings within 0.1 um of the cells they join, on 603 nets: M2 22.7 um, M3 23.2 um, M4 25.3 um, M5 20.4 um
    padding: 26409 pin-dense cells
    padding: 210 of 210 pin-dense spare cells padded, of 910 spare cells
    reserved tracks: 1232 of 4926 M7 tracks
    check_manufacturability: build/final/lemur_rpd.def meets every rule

``make clock-report``: ``core_clk`` 358.0 ps of insertion and 57.3 ps of skew at SS (215.6 and
38.0 ps at FF, 39.1 in the shift mode), ``cfg_clk`` 359.6 and 29.9 ps at SS, against 355.5/54.4
and 351.9/22.1 ps in r21. Port skew is 19.5 ps (``core_clk``) and 14.2 ps (``cfg_clk``). The
static drop is 1.77% on VDD and 1.72% on VSS, at the north count macro. The SLVT share is 4.5%.
The route stage's trunk pass left no trunk net with wire below M6 off its own cells, so no net
was routed again.

Hand-off
--------

``make handoff`` gave the set with the spare list, its manifest naming local changes because
``--record`` had rewritten ``runs/signoff.csv`` in the checkout. ``make handoff-compare`` against
release 1.2's set, built from commit 906d3de::

    abstract pins: 310 old, 310 new, 0 added, 0 removed, 0 changed
    abstract obstructions: 31963 old, 32394 new rectangles, 27560 added, 27129 removed
    timing slow: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 538 moved over 1 ps, 18 others with other table indices (largest -234.30 ps, dec_data[7] from core_clk rising_edge sdf_cond 1'b1), 292 pin capacitances changed
    netlist instances: 86869 old, 84379 new, 6524 added, 9014 removed, 44925 with another master, 436417 connections changed
    compare exit 0

The pins are release 1.2's, and every obstruction that changed lies on a threshold-implant layer
(LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP), which follows the cells below it; the obstructions of
M1 to M9 are the same. Every timing-model arc is kept, and the arcs that moved are given by port
group in the Integration chapter, section Release 1.3.

The abstract trial routed every pin with no router violation and 316 of 316 nets, the north-south
nets over the block on the reserved tracks::

    trial: 0 router violations
    trial: 316 of 316 nets reach every pin
    trial: north_in[0] M7 over the block at x 62.992 um in the block (track 984, reserved)
    trial: north_in[3] M7 over the block at x 252.176 um in the block (track 3940, reserved)

``make handoff-sdc`` read the hand-off netlist, SPEF and SDC alone at SS and FF in both modes
with no warning or error, and refused the unknown port and the block's own SDC. The port slacks
of the hand-off SDC differ from those of the block's constraints by at most 0.4 ps in the
functional mode and 3.5 ps in the shift mode::

    warnings and errors in reading the hand-off set: 0
    func   setup  cpl_valid           37.1      37.3      -0.2
    shift  setup  scan_out[0]       2977.5    2974.0       3.5


Not run
-------

The sign-off of releases 1.1 and 1.2 was not repeated, since their routed DEFs, rebuilt from
commit 906d3de in run r23, are those signed off. The DRC deck ran on the usual draw of 128 of
640 windows, and no second draw was run on this layout. The spare cells were not used in any
trial change, so the notes on a metal-only change rest on the plan and the review (Design review
chapter, rows S-1 to S-9).
