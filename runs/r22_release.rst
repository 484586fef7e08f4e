Release 1.2
===========

Run r22 is the release run of 1.2, the functional ECO of the chapter Release 1.2 change
(``CONTROL.enable`` resets to 0). On a clean checkout of commit 5dbafce with an empty ``build/``,
``make signoff SIGNOFF_FLAGS=--record`` built release 1.1's layout and signed it off again, and
``make eco-signoff SIGNOFF_FLAGS=--record`` then built the ECO's layout on that database and
signed it off. The ECO's release run, ``make handoff`` of both layouts, the abstract trial, the
reading of the hand-off SDC and the comparison of the two hand-off sets followed on the same build.

Release 1.1 rebuilt
-------------------

The routed DEF of the clean build is release 1.1's byte for byte: SHA-256
``1dca64026e835641dd5365aaa136c320bcddee8014a2eb271a277070a092cb47``, as in r21, which is the
checksum that the ECO stage requires of its start. The sign-off and all seven own checks
passed, and ``make signoff`` exited 0::

    SIGNOFF PASS lemur_rpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed
    make signoff exit 0

Every layout figure is r21's. Two bench figures moved, because every run now writes the map and
sets ``CONTROL.enable`` before its first header: ``bench_cycles`` from 16,911 to 16,907 and the
workload's power from 146.53 to 146.58 mW.

ECO stage
---------

The stage's own lines::

    eco: the start database's DEF is release 1.1's, sha256 1dca64026e835641dd5365aaa136c320bcddee8014a2eb271a277070a092cb47
    eco_patch: u_registers.enable$_DFFE_PP_: 16 leaves, 14 cells in the routed cone and 12 in the new one
    eco_patch: 1 cells added, 2 removed, 5 nets of the new cones reused
    eco: 1 cells added, 2 removed, 7 nets to route
    eco: eco_cell_1 at 264.384 34.83, 0.248 um from its mark, 5 fillers taken out
    eco: eco_cell_1 max slack 480.92 ps, margin 15 ps
    eco: eco_cell_1 min slack 6.75 ps, margin 5 ps
    eco: no timing repair needed

The router's check left no marker and found no antenna fault. Synthesis of the patched RTL gave
73,066 cells against 73,595 for release 1.1, a netlist that differs in structure far beyond the
change, so the patch was worked out by function, as the change record describes. Only the
``enable`` register's next state differs: equivalence of the ECO's layout with the new netlist
(``equiv``) and with the patched RTL (``rtl``, and the project's own two-step proof) passes.

ECO sign-off
------------

::

    SIGNOFF PASS lemur_rpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       15 of 15 items passed, 362 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  rtl          7 of 7 items passed, 1196 s
    7 passed, 0 failed
    make eco-signoff exit 0

The frozen check's figures, and what it held:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Cells or nets
   * - cells_added
     - 1
     - ``eco_cell_1`` (AO33x2)
   * - cells_removed
     - 2
     - ``_112403_``, ``_112404_`` (AO21x1), the two ``frozen.except`` entries
   * - cells_resized, cells_moved
     - 0, 0
     -
   * - nets_rerouted
     - 9
     - ``eco_net_1``, ``_025663_``, ``_035247_``, ``_037635_``, ``_037636_``, ``_051816_``,
       ``net32326``, and ``_064801_`` and ``_064802_``, removed with their cells
   * - held unchanged
     - 0 changes each
     - ports, pins, pin order, outline, clock tree, placement, and M6, M7, M8, M9 and V5 to
       V8 with their wires, vias and fill

The ECO's release run on the same build, after the record was written::

    signoff run signoff/lemur_rpd_eco.toml -D build=build --release -j 8 --out build/signoff/eco_release_run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lemur_rpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Slack by mode and corner (ps), from the sign-off's reports of both layouts. Only the shift
mode's setup moved, by under 1 ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - 1.1
     - func
     - +13.1
     - +103.0
     - +145.7
     - +22.3
     - +13.5
     - +7.6
   * - 1.2
     - func
     - +13.1
     - +103.0
     - +145.7
     - +22.3
     - +13.5
     - +7.6
   * - 1.1
     - shift
     - +3,023.9
     - +3,159.2
     - +3,230.0
     - +22.3
     - +13.5
     - +7.6
   * - 1.2
     - shift
     - +3,023.1
     - +3,158.6
     - +3,229.6
     - +22.3
     - +13.5
     - +7.6

The ``enable`` register's own input, read one corner a session with the sign-off's parasitics,
went from +45.4 to +10.5 ps of hold at FF and from +423.8 to +475.2 ps of setup at SS, since the
new cell takes the cfg reset register's output in one level where the old logic had three.

The manufacturability report of the ECO's layout::

    scripts/check_manufacturability --sdc constraints/lemur_rpd_func.sdc --def build/eco/final/lemur_rpd.def
    clock trunks: 605 of 1946 clock nets, wire M6 6322.9 um, M7 13594.7 um
    clock trunks: via-stack landings within 0.1 um of the cells they join, on 605 nets: M2 22.2 um, M3 23.5 um, M4 24.7 um, M5 20.6 um
    padding: 26226 pin-dense cells
    reserved tracks: 1232 of 4926 M7 tracks
    check_manufacturability: build/eco/final/lemur_rpd.def meets every rule

The new cell is an AO33, which the padding rule does not name, so the count of padded cells
stays 26,226.

Figures against r21
-------------------

Every figure of the README's targets table is met on the 1.2 layout. Those that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (1.1)
     - r22, 1.2 layout
     - Cause
   * - cells of the synthesized netlist (sign-off size)
     - 73,576
     - 73,047
     - the sign-off's netlist is the new synthesis of the patched RTL; the layout keeps release
       1.1's cells but one added and two removed
   * - shift setup at SS, TT, FF
     - +3,023.9, +3,159.2, +3,230.0 ps
     - +3,023.1, +3,158.6, +3,229.6 ps
     - the nets routed again
   * - static drop, VSS
     - 1.7207%
     - 1.7209%
     - the cell powers of the new workload run
   * - cfg_clk port skew at SS
     - 12.383 ps
     - 12.388 ps
     - the nets routed again
   * - wire length
     - 995,005 um
     - 995,023 um
     - the nets routed again
   * - power at the workload (TT)
     - 146.53 mW
     - 146.49 mW
     - the workload run writes the map and sets ``enable`` first
   * - bench cycles of the workload
     - 16,911
     - 16,925
     - the same

Clock insertion and skew are equal to r21's to 0.1 ps at every corner and mode (core_clk 355.5 /
54.4 ps and cfg_clk 351.9 / 22.1 ps at SS, 211.8 / 41.0 and 201.0 / 13.9 ps at FF). Setup and
hold in the functional mode, the VDD drop (1.752%), cell area (16,160.8 um2, the AO33x2 has the
area of the two AO21x1), SLVT share (4.3%), the scan chains, coverage (100% and 99.7%) and the
mutant figures (27 of 30 and 19 of 20, the same four survivors) are unchanged.

Function
--------

The ECO's configuration runs the twelve runs with ``+enable_reset=0``, the power-up run in place
of the second random seed. ``make eco-bench-release`` runs them on release 1.1's RTL, where the
power-up run must fail, and it did::

    fail run/test=power_up,seed=2,macro_random,enable_reset=0: BENCH FAIL, after: ERROR edge 270: hdr_ready high and a header accepted with CONTROL.enable at 0, before the write that sets it has completed

Equivalence of the ECO's layout (``make eco-own-checks``, step equivalence) proved the patched
RTL against release 1.1's placed netlist with the same patch, and the ECO's routed netlist
against that. Run against release 1.1's RTL, the first job found the difference at
``s_axi_rdata[0]``, the read of ``CONTROL.enable`` (``NOT-EQUIVALENT (exit 1)``).

Hand-off
--------

The manifest of ``make eco-handoff``. It names local changes because ``--record`` had rewritten
``runs/signoff.csv`` in the checkout, and no other file differed::

    lemur_rpd hand-off, built from commit 5dbafceae5cbecbadd0c6caffc4b07a6b9e74129 with local changes

    lemur_rpd.odb               340949416 bytes
    lemur_rpd.def               190404298 bytes
    lemur_rpd.gds               196219982 bytes
    lemur_rpd.spef              159383152 bytes
    lemur_rpd.lef                 1426544 bytes
    lemur_rpd_slow.lib             767993 bytes
    lemur_rpd_typical.lib          775215 bytes
    lemur_rpd_fast.lib             768503 bytes
    lemur_rpd.v                  12939955 bytes
    lemur_rpd_lvs.v              53523232 bytes
    lemur_rpd_func.sdc               5851 bytes
    lemur_rpd_shift.sdc              2977 bytes

``make handoff-compare ECO_CHANGES=build/eco/flow/eco_netlist_changes.txt`` against release
1.1's set of the same build (``make handoff``)::

    abstract macros: 1 old, 1 new, 0 attributes changed
    abstract pins: 310 old, 310 new, 0 added, 0 removed, 0 changed
    abstract obstructions: 31963 old, 31963 new rectangles, 0 added, 0 removed
    timing slow: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 1 moved over 1 ps, 28 others with other table indices (largest +1.34 ps, s_axi_awvalid from core_clk setup_rising), 23 pin capacitances changed
    timing typical: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 0 moved over 1 ps, 22 others with other table indices (largest +0.89 ps, s_axi_awvalid from core_clk setup_rising), 23 pin capacitances changed
    timing fast: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 0 moved over 1 ps, 28 others with other table indices (largest +0.67 ps, s_axi_awvalid from core_clk setup_rising), 23 pin capacitances changed
    netlist instances: 86870 old, 86869 new, 1 added, 2 removed, 0 with another master, 1 connections changed
    netlist nets: 89763 old, 89762 new, 1 added, 2 removed, 6 changed
      cell_added eco_cell_1 (AO33x2_ASAP7_75t_L)
      cell_removed _112403_ (AO21x1_ASAP7_75t_L)
      cell_removed _112404_ (AO21x1_ASAP7_75t_L)
      connection \u_registers.enable$_DFFE_PP_/D: _064802_ -> eco_net_1
      net_added eco_net_1
      net_removed _064801_
      net_removed _064802_
      net_changed _025663_: +eco_cell_1/A1 +eco_cell_1/B1
      net_changed _035247_: -_112404_/A1 +eco_cell_1/A3
      net_changed _037635_: -_112403_/A1 +eco_cell_1/B2
      net_changed _037636_: -_112404_/A2 +eco_cell_1/A2
      net_changed _051816_: -_112403_/A2 +eco_cell_1/B3
      net_changed net32326: -_112403_/B
    expected changes: 12 listed, 0 unexpected, 0 missing

The abstract is unchanged. The timing models keep every arc. The arcs that changed are all AXI
inputs, whose nets run beside the nets routed again near the control registers: their pin
capacitances moved by at most 0.014 fF, which changes the tables' indices, and one setup arc
moved by more than 1 ps. The netlist difference is exactly the ECO stage's own list.

``make eco-abstract-trial`` on the 1.2 abstract gave the result of r21: no router violation, all
316 nets reaching every pin, the four north-south nets on reserved tracks 984, 1972, 2960 and
3940, and the west-east nets round the block. ``make eco-handoff-sdc`` read the 1.2 hand-off set
with no warning or error, with port slacks within 0.4 ps (functional mode) and 1.9 ps (shift
mode) of the block's own constraints, against 0.4 and 2.3 ps in r21, and it refused both bad
inputs::

    trial: 0 router violations
    trial: 316 of 316 nets reach every pin
    warnings and errors in reading the hand-off set: 0
    the trial reading refused tests/cases/handoff_unknown_port.sdc and constraints/lemur_rpd_func.sdc

Not run
-------

The release run of release 1.1's own configuration was not repeated, since its layout and
figures are r21's. The abstract trial and the hand-off SDC reading ran on the 1.2 set only; 1.1's
ran in r21. The DRC deck read 128 of the 640 windows in the whole runs, the same draw as in
r21, and a second draw on the 1.2 layout passed as well::

    signoff run signoff/lemur_rpd_eco.toml -D build=build --only drc --seed 2 -j 6 --out build/signoff/eco_drc2
    PASS  drc          3 of 3 items passed, 908 s
