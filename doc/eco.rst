Release 1.2 change
==================

Release 1.2 is release 1.1's routed layout with one functional change, made as an ECO on
that layout rather than by a new implementation. ``CONTROL.enable`` resets to 0, so the
block takes no header until software has written the map and set the bit.

From release 1.3 the change is part of ``rtl/`` and the bench's only behaviour, and its
patch is gone. Releases 1.1 and 1.2 are built from commit 906d3de: there ``make signoff``
builds release 1.1 and signs it off, and ``make eco-signoff`` then builds release 1.2 on
that database and signs it off. The ECO stage (``flow/eco_change.tcl`` and
``scripts/eco_patch``) and its make rules (``eco.mk``) stay for the next change, which
brings its own patch in ``eco/``, the registers it alters, its bench runs and its sign-off
configuration, and starts from release 1.3's routed DEF. ``signoff/lemur_rpd_eco.limits.toml``
stays as it is. The sections below describe release 1.2 as built from commit 906d3de.

Request
-------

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
------------------------------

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
---------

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
------------

The ECO's sign-off configuration, ``signoff/lemur_rpd_eco.toml``, compares the final
layout with release 1.1's routed DEF under ``[frozen]``. It holds ports, pins, pin order,
outline, clock tree and placement, and every wire, via and fill shape on M6, M7, M8, M9
and the vias V5 to V8. The two removed cells are the only exceptions. Three items are left
out. ``netlist`` and ``logic`` cannot be held, because the function changes. ``base_layers``
(the same cells in the same places) cannot be held, because a cell is added, and M1 to M5
with their vias cannot be held, because the changed nets are routed on them.

Targets of the ECO
------------------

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
