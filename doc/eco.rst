ECO changes
===========

A change to a released block can be made as an ECO on its routed layout instead of by a
new implementation. The frozen release's RTL and scripts stay as they are, so
``make signoff`` still rebuilds its database byte for byte. The change's RTL is a patch
in ``eco/``, applied to a copy of ``rtl/`` in ``build/eco/rtl``, and the ECO's own
sign-off configuration signs off the changed layout with the same limits, a ``[frozen]``
table and the change's own bench runs. Releases 1.2 and 1.4 were made so, and releases
1.3, 2.0 and 2.1 are new implementations that took the change before them into ``rtl/``.

Next change on release 2.1
--------------------------

Release 2.1, the 1.6 GHz speed grade in the current chip's slot, is a new implementation from
``rtl/`` with release 1.4's change and the three mends of release 2.1 folded in, so ``eco/``
holds no change. Every ECO target then stops at its first check, which for the bench and
layout targets prints ``eco: eco/ holds no patch, so there is no change to build``, and CI
runs no ECO step. The next change on release 2.1 runs as release 1.2's or release 1.4's did,
by the rules of ``eco.mk``:

- a functional change brings its RTL patch and the registers whose next state it alters
  (``ECO_REGISTERS``). ``scripts/eco_patch`` works out the new cells, and
  ``flow/eco_change.tcl`` places them and routes their nets
- a metal-only change brings its RTL patch and its gates of the spare types in
  ``eco/NAME_spares.tcl``, with each new register and the spare gate that holds it
  (``ECO_SPARE_REGISTERS``). ``flow/eco_spares.tcl`` wires the spares
- either kind gives its bench runs (``ECO_PLUSARGS``, ``ECO_DESIGN_OPTIONS``) and puts
  ``make eco-bench``, ``make eco-bench-sim`` and ``make eco-bench-fail`` back into CI.
  Release 1.4's rule is the bench's own from release 2.0, since the block's design
  description gives ``+release=1.4`` to every run

The ECO starts from release 2.1's final routed database. Its DEF must be the one that was
signed off, so the start checksum (``ECO_START_DEF_SHA256``) follows the grade's DEF,
SHA-256 ``3b98fcc22e56f39028f707a6f857ce73e0c94a37f7304a622227ff2a0fe2fbd7`` from run r50.
The layout rules stop on any other start.

The ECO's sign-off configuration is ``signoff/lemur_rpd_1g6_eco.toml``. It includes the
grade's locked limits (``signoff/lemur_rpd_1g6.limits.toml``), because the ECO is held
to the targets of the layout that it changes, core_clk at 625 ps among them. The
sign-off's lock check holds a configuration to the locked limits of its own file name,
so under the name of releases 1.2 and 1.4 (``lemur_rpd_eco.toml``) it would have to
include the 1.45 GHz ``lemur_rpd_eco.limits.toml``. The ``[frozen]`` table starts from
the grade's routed DEF and keeps ports, pins, pin order, outline, clock tree and
placement, and every wire, via and fill shape on M6 to M9 and V5 to V8. A functional
change lists the cells that its patch removes under ``except``, with the reason, and a
metal-only change adds ``base_layers``. The functional stage routes every net of the
change again on M2 to M5, so a changed net with wire on M6 or above loses it there and
``[frozen]`` refuses the layout. The metal-only stage keeps such a net's wires and adds
its new branches below M6.

Both stages write ``build/eco/flow/eco_netlist_changes.txt``, the netlist difference
that ``make handoff-compare ECO_CHANGES=build/eco/flow/eco_netlist_changes.txt`` must
find between the release's hand-off set and the ECO's. Beside the lines of the cells and
nets, it holds a connection line for every pin of a kept cell that the change moves, with
the pin's new net (``connection INSTANCE/PIN NET``). For release 1.2's patch (run r22)
that is one line, ``connection \u_registers.enable$_DFFE_PP_/D eco_net_1``. The
comparison pairs the pins of the cells that both netlists hold, so an added or removed
cell is one ``cell_added`` or ``cell_removed`` line, and its pins show in the lines of
the nets that they join. A metal-only change adds and removes no cell, so every pin that
it wires, of a spare or of another cell, has a connection line. Names are written as the
netlist writer gives them, escaped where they are not plain identifiers, and a port's net
by the port bit.

Release 1.4 change
------------------

Release 1.4 is release 1.3's routed layout (run r24) with a metal-only change built
from its spare cells. Every cell of release 1.3 stays where it is, with its master,
and only wires and vias below M6 change.

From release 2.0 the change is part of ``rtl/``, from which the 1.6 GHz grade is
implemented again (Integration chapter, section Release 2.0), and its patch and spare
script are gone. Releases 1.3 and 1.4 are built from commit 2abd77e: there ``make
signoff`` builds release 1.3 and signs it off, and ``make eco-signoff`` then builds
release 1.4 on that database and signs it off. The sections below describe release 1.4
as built from that commit.

Request
~~~~~~~

Since release 1.2 the block takes no header until software sets ``CONTROL.enable``. A
parser that offers headers in that window was counted in ``STALLS`` at every edge, so
after boot the counter held the length of the boot window, and the chip's flow-control
monitoring read it as back-pressure. From release 1.4 an offer refused while
``enable`` was 0 is not counted, and it sets the new read-only bit ``STATUS[2]``,
which stays set until a core reset, so that bring-up software can still see that the
parser offered headers before the block was enabled or after a cfg reset cleared
``enable``. The Interface chapter states both parts edge for edge (section Flow
control, offers while disabled, and sections Registers and Resets).

An offer refused while ``enable`` was 0 is left out whatever other cause also held,
initialization included. A disabled block is not back-pressure, and a refusal for both
``enable`` and the initialization after power-up is the very count that the request
removes. With ``enable`` at 1 every cause is counted as before, so the initialization
after a core reset alone is counted.

RTL change
~~~~~~~~~~

``eco/stalls_status.patch`` changes ``rpd_ingress``, ``rpd_registers`` and the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register or signal
     - In release 1.4
   * - ``ready``, the internal copy of the ready register
     - ``ready_next`` out of reset, or the block disabled (not ``enable``, or the
       control domain's reset), also in reset. ``refusing`` takes its complement as
       before, so it is 1 only for a refusal while the block is enabled
   * - ``ready_port``, the port copy
     - unchanged, ``hdr_ready`` as before
   * - ``taking``
     - takes ``ready_port`` in place of ``ready``, so a header is taken exactly as
       before
   * - ``disabled_offer``, new
     - set by ``offered``, not ``taking``, not ``refusing``, and ``init_active`` or
       ``core_open``, cleared by the core reset. The last term is 0 only on the edge
       after the reset releases, when ``taking`` and ``refusing`` still hold their
       reset value
   * - ``STATUS`` read data
     - bit 2 is ``disabled_offer``
   * - assertion
     - ``ready_copies_agree`` gives way to ``ready_covers_port`` (``ready_port`` implies
       ``ready``)

The change was planned for a metal-only build. ``enable`` joins the ready logic in one
five-input AND gate far east of the ready registers, whose nets run on M6 and M7, so a
copy of ``ready_next`` without ``enable`` would need that tree twice. The internal copy
therefore takes ``ready_next`` or the disable term, one gate at the register, and the
header handshake moves to the port copy, which already holds the full ready state. The
control domain's reset is part of the disable term because in a joint reset ``cfg_clk``
is held and ``enable`` keeps its old value until the clock runs again. Without it, a
joint reset from enabled traffic with ``hdr_valid`` high left ``STALLS`` at 1, since the
first edge after the core reset released was counted.

Bench
~~~~~

With ``+release=1.4`` the bench and the model expect the new rule everywhere, and two tests
check it edge by edge, ``disabled_stalls`` after the map run and ``disabled_status`` after the
vectors run (Verification chapter, section Release 1.4). Both fail on release 1.3's RTL, which
``make eco-bench-fail`` requires of them, with these first lines (CI on commit e912f35)::

    ERROR edge 5069: initialization after both resets with enable at 0: STALLS rose by 257 over 257 refused offers, expected 0
    ERROR edge 5225: map write and read with enable at 0: STALLS rose by 150 over 150 refused offers, expected 0
    ERROR edge 5253: enable set by a CONTROL write: STALLS rose by 8 over 8 refused offers, expected 0
    ERROR edge 12703: STATUS 0x00000800 during the initialization after both resets: STATUS[2] is 0, expected 1
    ERROR edge 12709: STATUS 0x00000800 while the core initializes, loaded at edge 12707: STATUS[2] is 0, set at 12637 by a refused offer

On the changed RTL every run passes, in the sign-off's bench and in the simulator, and the
block's runs without the plusarg are unchanged on release 1.3's RTL. Without the control
domain's reset in the disable term, the joint-reset cases fail too (``STALLS`` rose by 1 after
both resets from enabled traffic).

Spare cells used
~~~~~~~~~~~~~~~~

``eco/stalls_status_spares.tcl`` gives the change as gates of the spare types, with the
nets they join. ``flow/eco_spares.tcl`` takes for each gate the free spare of its type
with the least cost, the sum of the squared distances to the nearest pin of each existing
net that it joins and to the other ends of its new nets, until no choice changes. A pin
can weigh more. The ready gates weigh their tree and register pins 16 times, because the
ready tree leaves little setup slack, and the enable inverter its input, to stand beside
the enable register, whose output also starts the ready tree. The NOR on ``offered``, the
``core_open`` repeater and the NAND on ``init_active`` weigh their tapped input 25 times,
to keep each new branch short, below M6 on the nets that have wire there, and light on
the paths that start at those registers. The table gives
run r25's choice from ``build/eco/flow/eco_spares_record.txt``, with the distance
from each spare to the nearest other end of each net it joins.

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Gate
     - Spare
     - Place (um)
     - Joins (nearest other end, um)
   * - ``enable_inverter`` (INV)
     - ``spare_51_inv_0``
     - 265.0, 38.2
     - ``enable`` register QN (5.5), disable NAND (0.9)
   * - ``disabled`` (NAND2)
     - ``spare_51_nand_0``
     - 266.0, 38.2
     - inverter (0.9), not cfg reset ``_033436_`` (2.8), east repeater (54.1)
   * - ``disabled_repeater_east`` (BUF)
     - ``spare_38_buf``
     - 227.6, 53.9
     - disable NAND (54.1), west repeater (80.1)
   * - ``disabled_repeater_west`` (BUF)
     - ``spare_31_buf``
     - 168.3, 74.7
     - east repeater (80.1), ready NOR (67.4)
   * - ``ready_internal_nor`` (NOR2)
     - ``spare_44_nor_0``
     - 125.1, 99.0
     - ``ready_next`` (2.3), disable term (67.4), inverter (1.5)
   * - ``ready_internal_next`` (INV)
     - ``spare_44_inv_0``
     - 123.9, 99.2
     - NOR (1.5), ``ready`` register D (9.4)
   * - ``taking_or_refusing`` (NAND2)
     - ``spare_45_nand_1``
     - 148.9, 99.2
     - ``taking`` QN (4.1), ``refusing`` QN (4.9), NOR (0.8)
   * - ``offer_disabled`` (NOR2)
     - ``spare_45_nor_1``
     - 149.7, 99.2
     - ``offered`` QN (4.1), NAND (0.8), set NAND (23.2)
   * - ``core_open_repeater`` (BUF)
     - ``spare_47_buf``
     - 198.0, 99.2
     - ``core_open`` QN (1.9), running NAND (25.5)
   * - ``core_running`` (NAND2)
     - ``spare_46_nand_0``
     - 172.5, 99.2
     - buffered not ``init_active`` ``_030807_`` (2.9), repeater (25.5), set NAND (0.4)
   * - ``disabled_offer_set`` (NAND2)
     - ``spare_46_nand_1``
     - 172.9, 99.2
     - NOR (23.2), running NAND (0.4), next-state AOI (1.7)
   * - ``disabled_offer_next`` (AOI22)
     - ``spare_46_aoi``
     - 171.4, 99.5
     - flop QN (1.4), set NAND (1.7), core reset ``net28884`` (7.2), flop D (3.1)
   * - ``disabled_offer`` (flop)
     - ``spare_46_flop``
     - 174.4, 99.5
     - next-state AOI (3.1), its QN loads (3.1), ``core_clk``
   * - ``disabled_offer_driver`` (INV)
     - ``spare_47_inv_0``
     - 195.9, 99.2
     - flop QN (21.7), west repeater (26.2)
   * - ``disabled_offer_repeater_west`` (BUF)
     - ``spare_48_buf``
     - 222.1, 99.2
     - driver (26.2), east repeater (30.2)
   * - ``disabled_offer_repeater_east`` (BUF)
     - ``spare_39_buf``
     - 227.8, 74.7
     - west repeater (30.2), read AOI (48.5)
   * - ``read_data_2_n`` (AOI22)
     - ``spare_52_aoi``
     - 264.7, 63.0
     - repeater (48.5), ``STATUS`` decode (20.0), old read bit 2 (22.8), inverter (25.4)
   * - ``read_data_2`` (INV)
     - ``spare_51_inv_1``
     - 265.6, 38.5
     - AOI (25.4), read data register's input gate (8.5)

Three pins of release 1.3's cells move: the ``ready`` register's D to the new inverter,
input B of ``_091492_`` (the AND3 that feeds ``taking``) from the ``ready`` copy to the
port copy (``_032720_``), and input A1 of ``_122365_`` (the AO32 before
``s_axi_rdata[2]``) to the new read bit. The inverter ``_082096_``, which gave ``taking``
the ``ready`` copy, is left without a load and stays where it is. The five-input AND
``_092027_`` keeps ``enable`` and the ready tree as they were. No cell is added,
removed, moved or resized, taps, tie cells and fill included.

Scan chain
~~~~~~~~~~

``spare_46_flop`` becomes the functional register of ``STATUS[2]``, on ``core_clk``,
the domain in which the bit is set, so it sees every edge. Its clock net stays as it
was. The stage stitches it into the scan link that adds the least wire among the links
between two functional scan flops of its domain whose nets lie below M6: between
``u_ingress.init_address[5]`` and ``u_ingress.init_address[3]`` on chain 4 (1.6 um more
wire). Its ``SI`` takes ``init_address[5]``'s ``QN``, its ``SE`` the scan enable net of
``init_address[3]``, and ``init_address[3]``'s ``SI`` its ``QN``. The flop's output
inverts, so chain 4, now 3,630 flops, no longer inverts from ``scan_in[4]`` to
``scan_out[4]``. The Integration chapter, section Test, gives the chains.

Routing
~~~~~~~

Each net that gains or loses a pin is routed again with every other net held as a
special net, which the routers pass over. The router makes a net with wire above its
top layer again, so the routing runs in two passes. The first taps the two changed nets
with wire on M6 and M7, the outputs of ``offered`` and ``core_open``, with M6 and M7 open
to the router but given no capacity. Their wires stay as they were, and their new
branches lie below M6. The second routes the other 40 nets of the change on M2 to M5,
nine of them keeping their wires and gaining a branch. The spares stand packed in their
clusters, where the held nets left too few tracks into their pins, so in the second pass
the 1,033 signal nets with wires near a used spare and none above M5 are free to make
way. The stage stops on any router marker, antenna fault, changed net without wires, new
wire on M6 or above, or changed wire count on M6 and above of a tapped net. In run r25 it
left no marker and no antenna fault, and the sign-off counts 166 nets routed again.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-spare-paths`` reads the worst path through each used spare from the ECO
sign-off's own layout, Liberty and parasitics, one corner and mode a session. Slack in
ps, run r25:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path, through
     - Setup SS func
     - Hold FF func
     - Hold FF shift
     - Setup SS shift
   * - ``ready_next`` to the ``ready`` register, NOR2 and inverter
     - +53.5
     - +52.0
     - +52.0
     - +4,363.8
   * - disable term to the ``ready`` register, inverter, NAND2, two buffers
     - +157.1
     - +134.0
     - +124.0
     - +4,467.5
   * - ``offered``, ``taking``, ``refusing``, ``init_active`` and ``core_open`` to the
       ``STATUS[2]`` register
     - +360.9
     - +46.5
     - +46.5
     - +4,671.2
   * - ``STATUS[2]`` register to the next scan flop's ``SI``
     - \-
     - +37.1
     - +37.1
     - \-
   * - ``STATUS[2]`` register to ``s_axi_rdata[2]``, inverter and two buffers
     - +255.7
     - +112.5
     - +125.5
     - +4,557.6
   * - ``STATUS`` decode and the old read bit to ``s_axi_rdata[2]``, AOI22 and inverter
     - +64.0
     - +96.6
     - +96.6
     - +4,284.6

The worst setup path into the ``ready`` register had +104.0 ps in release 1.3 (run r24,
the sign-off's reading) and has +53.5 ps. The layout's worst setup path at SS is
+20.4 ps, a table macro address as in release 1.3 (+20.6 ps), and its worst hold path at
FF +2.9 ps in the shift mode (+3.1 ps). The ECO stage's own timing, one corner a
session with its own extraction, read +29.4 ps into the ``ready`` register and a worst
of +16.4 ps at SS for the whole layout, and stops below its margins or below 0.

A first routed layout took ``core_open`` from the inverter ``_082095_`` over a 50 um
branch and missed setup at SS by 15.0 ps at the engine's state register (Design review
chapter, row E-1). The change now takes it through a spare buffer beside a load of its
register, and ``init_active`` from a buffer of its tree.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The project's own equivalence check (``make eco-equivalence``, run by ``make eco-own-checks``)
proves the changed RTL against its own synthesis, in which ``scripts/rename_registers`` names the
new register ``u_ingress.disabled_offer`` as the spare flop that holds it, ``spare_46_flop``,
and then the ECO's routed netlist against that netlist, register by register with ``scan_en``
held at 0. A direct proof of the routed netlist against the RTL was inconclusive in run r25,
since the clock tree's copies of 52 clock gates had no partner in the RTL.

``signoff/lemur_rpd_eco.toml`` includes the locked limits and compares the final layout
with release 1.3's routed DEF under ``[frozen]``. It keeps ports, pins, pin order,
outline, clock tree and base layers (the same cells in the same places, fill too), and
every wire, via and fill shape on M6 to M9 and V5 to V8. It has no ``except``, since a
metal-only change removes nothing. ``equiv`` compares the layout with the resynthesized
changed RTL in ``build/eco/synth``, and ``rtl`` with the changed RTL.

.. list-table:: ``[frozen]`` figures, run r25
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 166, the 42 nets of the change and those beside the used spares that made way
   * - spares used
     - 18 of 840, from clusters 31, 38, 39, 44 to 48, 51 and 52

Release 1.2 change
------------------

Release 1.2 is release 1.1's routed layout with one functional change, made as an ECO on
that layout rather than by a new implementation. ``CONTROL.enable`` resets to 0, so the
block takes no header until software has written the map and set the bit.

From release 1.3 the change is part of ``rtl/`` and the bench's only behaviour, and its
patch is gone. Releases 1.1 and 1.2 are built from commit 906d3de: there ``make signoff``
builds release 1.1 and signs it off, and ``make eco-signoff`` then builds release 1.2 on
that database and signs it off. The stage that adds cells (``flow/eco_change.tcl`` and
``scripts/eco_patch``) stays in ``eco.mk`` for a change that cannot be made of spares. The
sections below describe release 1.2 as built from commit 906d3de.

Request
~~~~~~~

The map macro holds unknown contents after power-up, and a core reset keeps the map. With
``CONTROL.enable`` resetting to 1, the block raised ``hdr_ready`` as soon as its
initialization ended and sent decisions whose egress port and queue came from map rows
that nobody had written. From release 1.2 the bit resets to 0.

The Interface chapter gives the change in its sections Registers (the reset value of
``CONTROL``), Flow control and Resets, each marked as changed in release 1.2. A
``cfg_rst_n`` alone now clears ``enable`` as well, and so stops header acceptance. The
section Resets states the edge after which ``hdr_ready`` is low, and that every header
accepted before it is decided as usual, that completions are sampled and counted
throughout, and that the map, table, counts and statistics are kept.

Software must write the map rows it uses and then set ``CONTROL.enable`` after power-up,
and set ``enable`` again after a cfg reset alone. The map need not be written again after
a cfg reset.

What changes and what does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In release 1.2
   * - RTL
     - one line of ``rpd_registers``, the reset value of ``enable``, in
       ``eco/control_enable_reset.patch``. ``make eco-rtl`` applies it to a copy of
       ``rtl/`` in ``build/eco/rtl``, so ``rtl/`` stays release 1.1's and ``make signoff``
       still builds and signs off the 1.1 layout
   * - function
     - the reset value of ``CONTROL.enable`` and what follows from it at ``hdr_ready``.
       Nothing else
   * - netlist
     - the next-state logic of the ``enable`` register: one cell added, two removed
   * - layout
     - the new cell on free sites beside the register, the nets whose pins changed routed
       again on M2 to M5. Every other cell, wire and via is as in release 1.1
   * - ports, pins, outline, clock tree, power grid
     - unchanged
   * - constraints, timing budgets, floorplan targets, manufacturability rules
     - unchanged
   * - testbench and models
     - every run writes the map and then sets ``enable``. With ``+enable_reset=0`` the
       bench expects the 1.2 reset value, a power-up run replaces the second random seed,
       and the resets run checks the cfg reset rule (chapter Verification)

ECO stage
~~~~~~~~~

``make eco-layout`` builds the 1.2 layout in ``build/eco`` from release 1.1's final routed
database. The stage first checks that the start DEF is release 1.1's, byte for byte: its
SHA-256 must be the one recorded for run r21
(``1dca64026e835641dd5365aaa136c320bcddee8014a2eb271a277070a092cb47``), or the stage stops.

#. The patched RTL is synthesized with the flow's synthesis script and settings into
   ``build/eco/synth/lemur_rpd.v``, which is ``files.synth`` of the ECO's sign-off.
#. ``scripts/eco_patch`` takes the changed register's fan-in cone from the new netlist and
   from the routed database's netlist, back to registers, macros and ports. No tool
   computes a functional patch, and the new netlist differs from release 1.1's in
   structure well beyond the change (73,066 cells against 73,595), so the cones are
   compared by function. With 16 leaves the truth table of every net in both cones is
   computed over all 65,536 input values. A net of the new cone whose table a net of the
   routed cone already has is taken from the routed layout, and only the others get new
   cells. The cells of the old cone that are left without a load are removed.
#. ``flow/eco_change.tcl`` applies the patch to the routed database. Each new cell is put on
   the nearest run of free or filler sites to the mean position of the cells it connects
   to, keeping one site of padding beside a pin-dense neighbour, and the fillers under it
   are removed. No other cell is moved, and the legalizer is not run, since with its
   neighbours locked it can leave a new cell against a padded one. The gaps left by removed
   cells are filled again.
#. Every net whose pins changed loses its wires. All other nets are held as special nets,
   which the global and detailed routers pass over, and the changed nets are routed on M2
   to M5. The router therefore moves no other net, and M6 and M7, with the clock trunks and
   the reserved tracks, stay as they were.
#. The stage extracts the layout again and times the paths through each new cell against
   the margins of the flow's own repair rounds (setup 15 ps, hold 5 ps). The stage has no
   repair of its own and stops if one is needed.

``build/eco/flow/eco_change.txt`` lists the cells added and removed, the fillers taken out
and the nets routed again, and ``eco_netlist_changes.txt`` the netlist difference that the
comparison of the hand-off sets must find.

.. list-table:: Patch of release 1.2 (run r22)
   :header-rows: 1

   * - Change
     - Cells or nets
   * - added
     - ``eco_cell_1`` (AO33x2), the new next state of ``u_registers.enable``: reset low
       forces 0, else a CONTROL write or the held value
   * - removed
     - ``_112403_`` and ``_112404_`` (AO21x1), the old next state with the reset forcing 1
   * - reused from the routed layout
     - five nets of the new cone: the cfg reset register's output, the CONTROL write
       decode and its complement, the held value and the written value
   * - fillers
     - five taken out under ``eco_cell_1``, six placed in the sites of the removed cells
   * - routed again
     - ``eco_net_1`` and the six nets that gained or lost a pin, on M2 to M5
   * - timing repair
     - none needed. Through ``eco_cell_1`` the stage read hold +6.75 ps (FF) and setup
       +480.9 ps (SS) with its own extraction

The new cell takes the cfg reset register's output straight into the ``enable`` register,
where the removed cells had two levels between them, so this path's hold is shorter than
before. Read one corner a session with the sign-off's parasitics, the hold of the
``enable`` register's input fell from +45.4 ps to +10.5 ps at FF and its setup rose from
+423.8 ps to +475.2 ps at SS. The stage reads the hold 4 ps lower because it loads both
corners in one session, where the divided clock takes the slow corner's latency up to
its divider. The sign-off's worst hold path is still the one of release 1.1 (+7.6 ps at
FF).

Frozen items
~~~~~~~~~~~~

The ECO's sign-off configuration, ``signoff/lemur_rpd_eco.toml``, compares the final
layout with release 1.1's routed DEF under ``[frozen]``. It holds ports, pins, pin order,
outline, clock tree and placement, and every wire, via and fill shape on M6, M7, M8, M9
and the vias V5 to V8. The two removed cells are the only exceptions. Three items are left
out. ``netlist`` and ``logic`` cannot be held, because the function changes. ``base_layers``
(the same cells in the same places) cannot be held, because a cell is added, and M1 to M5
with their vias cannot be held, because the changed nets are routed on them.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Bound
     - Run r22
   * - cells added, removed, resized, moved (``frozen``)
     - the patch alone
     - 1, 2, 0, 0
   * - nets routed again (``frozen``)
     - the patch's nets alone
     - 9, the seven above and the two removed with their cells
   * - every figure of the README's targets table
     - met again
     - met
   * - timing in both modes at SS, TT and FF
     - no negative slack
     - functional mode as r21 (+13.1 ps setup, +7.6 ps hold), shift setup under 1 ps lower
   * - clock insertion and skew
     - within 1 ps of r21
     - equal to r21 to 0.1 ps at every corner and mode
   * - static IR drop, DRC, LVS
     - 3% per rail, clean
     - 1.752% VDD and 1.721% VSS, DRC and LVS pass
   * - manufacturability report
     - clean
     - clean: trunk wire on M6 and M7 only, 26,226 cells padded, 1,232 tracks empty

Run r22 (``runs/r22_release.rst``) gives every figure and names each one that moved from
r21.
