Integration
===========

Lemur-RPD is delivered as one hardened block, ``lemur_rpd``, placed once for each
ingress pipeline. Its outline was fixed at RTL freeze from the frozen netlist by the
rule of the Floorplan and clocking chapter, section Outline: die 315.252 x 198.720 um
with a core of 310.932 x 194.400 um (run r10). Signals use M1 to M7 inside the block,
and M8 and M9 carry its power. The figures below are those of the 1.45 GHz releases,
from run r21, ``make signoff`` on a clean checkout, unless another run is named. Section
Release 2.0 gives what changes for the 1.6 GHz grade.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the routed block, with the kit's cells and the macros merged
   * - LEF
     - abstract with signal pins on M4 and M5 and the ``core_clk`` pin on M7, M1 to M7
       obstructed over the whole outline except the reserved M7 tracks and a way into each
       signal pin, M8 obstructed, and the supply pins as the M9 straps
   * - Liberty
     - timing model of the block, one file each for SS, TT and FF
   * - netlist
     - routed Verilog netlist for timing, and one with the fill and tap cells and the supply
       connections for LVS at the chip
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints for the functional and the shift mode, with the port
       budgets' reference pins written out

``make handoff`` collects the set in ``build/handoff`` with a manifest of the files,
their sizes and the commit: the routed database and DEF, the GDS, the abstract, the
three timing models, a netlist for timing (without fill and taps) and one for LVS at
the chip (with them and their supply connections), the SPEF, both SDC files and the
list of spare cells, all from the routed database.

Abstract
~~~~~~~~

The router's abstract writer covers the signal pins with their own layer's obstruction
(291 of 308) and obstructs M1 to M6 only where the block has shapes, with gaps between
them. In a trial at the chip (run r18) a router took crossing nets through those gaps on
M2 to M6 and none over the reserved tracks. ``scripts/finish_abstract`` therefore
obstructs M1 to M7 over the whole outline and opens the reserved M7 tracks (section
Reserved M7 tracks) and, on each signal pin's own layer, a way in from the block's edge:
the pin grown by 0.072 um to either side and by 0.083 um beyond its inner end. Where
these openings merge, and beside each reserved track, every track that carries no pin is
obstructed again by a strip of the wire's width, so that no wire of the block lies open
beside a pin or a reserved track. The pins are as the writer gives them. The supply pins are the
M9 straps, and M8 is one obstruction that leaves 2.16 um open along the west and east
edges and 2.06 um along the south and north.

The figures come from the kit's technology LEF. It sets ``USEMINSPACING OBS OFF``, so a
router keeps from an obstruction the spacing that the layer's spacing table gives for
the obstruction's own width. That is 0.072 um on M4 to M7 for the wide obstructions of
the abstract, and the least spacing (0.024 um on M4 and M5, 0.032 um on M7) only beside
the strips. The other 0.011 um is the metal of the kit's vias on M4, M5 and M7 beyond
their cut, at the end of a via that lands on the pin. With the least spacing instead,
the trial left 62 spacing violations at the pins.

In run r18 every block pin was tied to a wrapper pin on its side and routed with no
router violation, and four north-south nets crossed the block on reserved tracks. Below
M8 no chip route can cross the block west to east, because M7 runs north to south and M8
and M9 are the block's grid. The four west-east nets of the trial went round the block
through the wrapper's 8.64 um margin on M4 and M6, so the chip must leave room for such
routes beside the block. ``make abstract-trial`` repeats the trial.

Timing models
~~~~~~~~~~~~~

On the layout of release 1.1 the models agree with the block's own timing at SS and FF
within 0.3 ps on input setup, 1.7 ps on the outputs and 2.3 ps on input hold, apart from
the holds of ``cpl_valid`` and ``s_axi_awvalid``, which the model gives 5.2 and 2.5 ps
tighter at SS (2.6 and 1.5 ps at FF). The late AXI output arcs are up to 1.7 ps under the
block's and the other AXI input holds up to 2.3 ps looser, so the chip should keep that much
margin there (run r21, release 1.0 in run r17 within 1.2 and 1.8 ps). The models
differ from the block's sign-off in the following ways, and the chip must allow for
each:

- Each corner's model is written in a session with that corner alone. With several
  corners loaded, the fast model took the slow corner's clock-to-output. The models are
  of the functional mode only, and the shift mode is timed from its SDC.
- The models are written from the functional SDC with its ``set_driving_cell`` lines
  removed, because the driving cell's delay would otherwise count into every input
  arc. The chip's own drivers and wires must be timed at the chip.
- Path exceptions with ``-through`` or ``-to`` are left out of the models. The one that
  matters at the boundary is the multicycle from the control reset registers
  (``u_cfg_reset.reset*``, on ``core_clk``) to the AXI outputs, where the reset gates the
  ready and valid outputs. Left out, it set the late arcs of those outputs from the reset
  path, 24 to 28 ps earlier at SS than the ``cfg_clk`` registers' paths (run r15), which
  is optimistic. The models are therefore written with the setup of the reset paths cut
  instead, so those arcs come from the ``cfg_clk`` registers, and the earliest arcs still
  come from the reset.
- The model's delay arcs carry no derate, so the chip's own derates must apply to the
  block's instance, and the chip must time it with propagated clocks: with ideal clocks
  the model's clock tree delay is taken off every arc (run r15).

Constraints
~~~~~~~~~~~

The hand-off SDC of each mode is the mode's constraint file with the port budgets
resolved, so it reads alone with the hand-off netlist, the SPEF and the Liberty of the
kit and the macros. The block's own files take each clock's reference pin from the
sign-off command's ``sdc.tcl`` while they are read. In the hand-off files every port
delay names that pin instead (``-clock core_clk -reference_pin [get_pins {...}]``),
and ``set_propagated_clock [all_clocks]`` stands in for the same setting in
``sdc.tcl``. All other lines are those of the mode's constraint file, and the file's
first line says that ``scripts/handoff_sdc.tcl`` generated it.

``make handoff`` measures the clock arrival at every register clock pin on the routed
netlist with the flow's SPEF, at SS, TT and FF in a session of its own each, because
with several corners loaded the divided ``cfg_clk`` takes a mix of their latencies. A
register's latency is taken midway between its early and late arrival, as the port
budgets take it, and the divider and the macros are left out. The reference pin is the
register whose worst distance from the corner's mean is least over the three corners.
The distances are given in the SDC and below (ps, pin less mean), from
``make handoff`` on the routed layout of run r21.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 13 13 14

   * - Mode
     - Clock
     - Reference pin
     - SS
     - TT
     - FF
   * - func
     - ``core_clk``
     - ``u_lookup.g_way[3].u_way.u_queue.g_entry[7].stored_word[75]$_DFF_P_/CLK``
     - -0.14 of 329.32
     - +0.02 of 241.66
     - +0.10 of 193.26
   * - func
     - ``cfg_clk``
     - ``u_registers.age_tick[4]$_DFFE_PP_/CLK``
     - +1.06 of 343.47
     - +0.23 of 248.99
     - -0.30 of 195.20
   * - shift
     - ``core_clk``
     - ``u_decision.dec_data[13]$_DFF_P_/CLK``
     - -0.26 of 329.28
     - +0.25 of 241.53
     - +0.31 of 193.06

In the shift mode the scan select constant stands on the SE pin of every scan flop, the
spares aside (whose SE is tied to 0), and not on ``scan_en``, which is also the test
enable of every clock gate: OpenSTA passes no rising edge through a gate whose test
enable is held at 1. ``scan_en`` is an input on ``core_clk`` there, the gates pass the
clock, and every register is clocked and timed in the shift mode, the ends of every
chain included.

``make handoff-sdc`` is a trial reading of the hand-off set outside CI. OpenSTA reads
the hand-off netlist, the SPEF and each mode's SDC with only the kit's and the macros'
Liberty, at SS and at FF, one corner a session, and fails on any warning or error
after the kit's Liberty (whose own timing groups give 30 warnings at each corner), on
a ``source`` command and on a listed port without a path. It then times the same ports
with the block's own constraints in the same kind of session, and checks that it
refuses ``tests/cases/handoff_unknown_port.sdc`` (a port that does not exist) and the
block's functional SDC (which sources ``sdc.tcl``). On the layout of run r21 it read
both files without a warning, and the port slacks differ from the block's by 0.4 ps at
most in the functional mode and 2.3 ps in the shift mode (1.4 and 2.8 ps on the layout
of commit 910485e). A port delay counts from the reference pin's late arrival for setup
and its early arrival for hold, and two pins with the same midpoint differ in the spread
between the two. The sign-off extracts its own parasitics, so its means can differ from
those above.

Comparing two hand-off sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` compares the hand-off set in ``OLD_HANDOFF`` (by default
``build/handoff``) with the one in ``NEW_HANDOFF`` (by default ``build/eco/handoff``)
with ``scripts/compare_handoff``, and prints a short report. It reads the abstract, the
three timing models and the netlist for timing, and stops with exit status 2 on a missing
file or on a statement that it does not read, such as a ``VIA`` in a pin's port. The DEF,
SPEF, SDC and GDS are not compared, so a net that is routed again with the same
connections does not appear in the report.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Compared
   * - Abstract
     - the macro's size, origin and class, every pin's direction, use and shapes by
       layer, and the obstruction rectangles by layer, with coordinates compared as numbers
   * - Timing models
     - pins and pin capacitances, and every timing arc by pin, related pin, timing type,
       sense and condition. An arc is listed when a value of any of its tables moved by
       more than ``--arc-tolerance-ps`` (1 ps by default), after each file's values are
       converted from its own time unit to ps, or when its tables or their indices
       changed
   * - Netlist
     - instances added, removed or with another master, every instance pin whose
       connection changed, and the nets added, removed or with other connections.
       Names are compared as they are written, escaped names with their backslash
       (``\u_axi.b_valid$_DFF_P_``)

``ECO_CHANGES`` names a file that lists the netlist difference that an ECO intends, one
change a line as ``KIND NAME``, where the kind is ``cell_added``, ``cell_removed``,
``cell_changed``, ``net_added``, ``net_removed`` or ``net_changed``. Text after ``#``
is a comment. A net is changed when any instance pin joins or leaves it, so every net
on a pin of an added or removed cell is listed too. The comparison exits with status 1
and names each change that the list lacks or that the difference lacks. The netlist
lines of the report begin with the kind and the name, so they can be checked against
the list line by line.

``COMPARE_MODE=new-implementation`` compares a set that is built again from ``rtl/``
for the same slot, such as a speed grade, with the release that it replaces, and fails
unless the macro, every pin's direction, use and shapes, and every timing arc at each
corner are kept, with no arc added. The obstructions by layer (area, openings from edge
to edge such as the reserved M7 tracks, and the open region around each pin) and each
arc's change, read from the new table at the old table's indices and given by port
group and arc kind, are reported without failing, and the netlist is not compared.

``COMPARE_MODE=derivative`` compares the set of a derivative in another slot
(``SLOT=narrow``, release 3.0) with release 2.0's set, which ``OLD_HANDOFF`` must name.
It fails unless every pin keeps its name, direction, use and layers, every signal pin
keeps its edge and its place in the order along that edge, each signal pin's shape is
exactly the one that the slot's pin table (``PIN_PLACES``) gives, the macro has the
slot's die as its size, and every timing arc at each corner is kept with no arc added.
Edges and order are taken from the two abstracts alone, so a pin table that breaks the
order is refused too. The report gives both sizes and a table of the signal pins'
moves by edge, which shows the pin rule of release 3.0 (the north and south pins
27.504 um west, the scan pins in place and core_clk on its own track). The power pins,
the obstructions and each arc's change are reported as for a new implementation,
and the netlist is not compared.

The target then compares the hand-written sets in ``tests/cases/handoff_compare``
and fails unless the report gives exactly the differences in their
``differences.txt``, the complete list of changes passes, the lists that miss one
change or hold one too many are refused, and the abstract with a ``VIA`` is refused as
unreadable. In the mode for a new implementation the case's ``implementation`` set must
give exactly its ``implementation_differences.txt``, and the same set with a moved pin,
without an arc or with an extra arc must be refused. As a derivative of the case's
``wide`` set, its ``narrow`` set must give exactly its ``narrow_differences.txt``, and
the same set with a pin off its place, with two pins swapped in the abstract and in its
pin table, or without an arc must be refused. The release 1.1 set compared with
itself reports no difference and takes about 14 s, most of it in reading the two
netlists.

Release 1.2
-----------

Release 1.2 is release 1.1's routed block with the functional ECO of the chapter
Release 1.2 change. ``make eco-handoff`` collects its hand-off set in
``build/eco/handoff`` by the same rules as ``make handoff``, and
``make handoff-compare`` compares it with release 1.1's set (run r22).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View
     - Difference from release 1.1
     - At the chip
   * - abstract (LEF)
     - none: size, 310 pins and 31,963 obstruction rectangles equal
     - keep
   * - timing models
     - the same 556 arcs at every corner. One arc moved by more than 1 ps,
       ``s_axi_awvalid`` setup at SS by +1.3 ps, and 28 AXI input arcs by less than
       0.4 ps with other table indices. 23 AXI input pin capacitances changed by at most
       0.014 fF, through coupling to the nets routed again
     - replace, and time the AXI port again
   * - netlists for timing and LVS
     - ``eco_cell_1`` added, ``_112403_`` and ``_112404_`` removed, one net added, two
       removed and six with other pins, exactly the ECO stage's own list
     - replace
   * - GDS, DEF, database, SPEF
     - the new cell and seven nets on M1 to M5; M6 to M9 equal
     - replace
   * - SDC
     - the reference pins as chosen on the new layout
     - replace
   * - software and chip tests
     - ``CONTROL.enable`` resets to 0 (section Resets)
     - boot sequence sets it after the map

The abstract trial and the trial reading of the hand-off SDC ran on the 1.2 set with
the results of release 1.1 (run r22).

Release 1.3
-----------

Release 1.3 is the block implemented again, with the function of release 1.2 and spare
cells, so every cell, net and wire may have moved, and the chip team replaces the whole
hand-off set. The pins are release 1.2's. The boot step of release 1.2 stays: software
writes the map rows that it uses and then sets ``CONTROL.enable`` (section Resets). The set
gains the list of spare cells (section Spare cells). ``make handoff-compare`` compared it
with release 1.2's set, built from commit 906d3de in a folder of its own (run r24).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View
     - Difference from release 1.2
     - At the chip
   * - abstract (LEF)
     - the same size, 310 pins with the same shapes, and the same obstructions on M1 to
       M9. The obstructions of the threshold-implant layers (LVTN to SLVTP) follow the
       cells below them and changed (32,394 rectangles against 31,963)
     - replace; the routes to the pins stand
   * - timing models
     - the same 556 arcs and 320 pins at every corner, none added or removed. 538 arcs at
       SS, 528 at TT and 524 at FF moved by more than the comparison's 1 ps, every one of
       them with other table indices, and 292 pin capacitances changed
     - replace, and time every port again
   * - netlists for timing and LVS
     - 6,524 instances added, 9,014 removed and 44,925 with another master, the spares
       among the added
     - replace
   * - GDS, DEF, database, SPEF
     - a new layout
     - replace
   * - SDC
     - the reference pins as chosen on the new layout
     - replace
   * - spare cell list
     - new
     - keep for metal-only changes

The arcs that moved by more than 1 ps, by port group, with the range of the change at SS
(a positive change is later, or a larger requirement). Every group's tables have other
indices, so a change is read at indices of different loads or slews and overstates the
difference:

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Ports
     - Arc
     - Arcs
     - Change at SS (ps)
   * - ``hdr_data``, ``hdr_valid``
     - setup, hold
     - 218
     - setup -67.2 to +66.9, hold -53.2 to +75.7
   * - ``hdr_ready``
     - clock to output
     - 2
     - -100.0 and -87.0
   * - ``cpl_data``, ``cpl_valid``
     - setup, hold
     - 34
     - setup -97.1 to +38.0, hold -34.1 to +85.7
   * - ``dec_data``, ``dec_valid``
     - clock to output
     - 66
     - -234.3 to +71.7
   * - ``s_axi_*`` inputs
     - setup, hold
     - 130
     - setup -166.1 to +69.4, hold -63.1 to +64.5
   * - ``s_axi_*`` outputs
     - clock to output
     - 82
     - -64.8 to +103.7
   * - ``scan_in``
     - setup, hold
     - 16
     - setup -56.4 to +41.3, hold -45.2 to +47.7
   * - ``cfg_phase``
     - clock to output
     - 2
     - +5.7
   * - ``core_rst_n``, ``cfg_rst_n``
     - setup
     - 2
     - -28.0 and +5.7
   * - ``core_clk``
     - clock tree path, pulse width, period
     - 4
     - -0.0 to +8.3

In run r23, whose pin stage still placed the pins from the netlist, 294 pins had moved, the
decision pins by up to 46.5 um.

Release 1.4
-----------

Release 1.4 is release 1.3's routed block with a metal-only change, stated in the
Interface chapter (section Flow control, offers while disabled, and section Registers,
``STATUS[2]`` and ``STALLS``). The change is built from release 1.3's spare cells
(section Spare cells), so every cell stands where it was and only wires and vias change.
The boot step of release 1.2 stays: software writes the map rows that it uses and then sets
``CONTROL.enable`` (section Resets). ``make handoff-compare`` compared the set with release
1.3's (run r24's), holding the netlist to the change's list pin by pin (run r25).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View
     - Difference from release 1.3
     - At the chip
   * - GDS
     - V1, M2 to M5 and V2 to V4 changed; M1, V5 to M9 and every base layer identical
       (``make eco-masks``)
     - new masks for the eight changed layers, release 1.3's for every other
   * - abstract (LEF)
     - the same: 310 pins and 32,394 obstruction rectangles, none changed
     - keep
   * - timing models
     - the same 556 arcs and 320 pins at every corner. The clock-to-output arcs of
       ``hdr_ready`` are up to 63.6 ps slower at SS (36.8 at TT, 26.2 at FF), since the
       register that takes headers now reads the port copy of the ready state. At the
       block the port keeps +143.7 ps of setup at SS (+185.1 ps in release 1.3); the other
       arcs moved by 0.2 ps at most, and six pin capacitances by under 0.01 fF
     - replace, and time ``hdr_ready`` again
   * - netlists for timing and LVS
     - no instance added, removed or resized; 54 pin connections and 25 nets changed and 18
       nets added, exactly the change's list
     - replace
   * - spare list
     - the column ``drives`` names the net of each of the 18 used spares
     - replace

``make eco-masks`` compares the two GDS files layer by layer and lists the changed layers
in ``build/eco/mask_layers.txt``. It fails unless each of them is a metal or via layer of
the kit and every layer below the lowest of them is identical. In run r25 the lowest
changed layer is V1, the cuts from M1 to M2: the new wires reach the cells' M1 pins through
new cuts and leave M1 itself as it was.

Release 2.0
-----------

Release 2.0 is the 1.6 GHz grade of the block, for the chip's faster bin. It takes the
slot of releases 1.0 to 1.4 (die 315.252 x 198.720 um, core 310.932 x 194.400 um), every
pin at its place in release 1.2 (section Pins), the six-cycle decision latency and the
behaviour of release 1.4 at every port, cycle for cycle. For the chip the timing, the
power, the views and the software settings that count ``core_clk`` cycles change, and
nothing else. The grade is implemented again from the RTL, which holds release 1.4's
change (Interface chapter, section Flow control) as release 1.3 holds release 1.2's, and
one more copy of the ready register, so that the register that drives ``hdr_ready`` has
no load inside the block. Neither is seen at the ports. The boot step of release 1.2
stays: software writes the map rows that it uses and then sets ``CONTROL.enable``
(section Resets). The grade's figures below are from its release run (run r40).

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Releases 1.0 to 1.4
     - Release 2.0
   * - ``core_clk`` at SS, 0.63 V, 100 C
     - 1.45 GHz, 689.655 ps
     - 1.6 GHz, 625 ps
   * - ``cfg_clk``, ``core_clk`` divided by 2
     - 725 MHz, 1379.31 ps
     - 800 MHz, 1250 ps
   * - shift mode
     - ``core_clk`` at 200 MHz, 1.5 ns at every port
     - the same
   * - delays outside the block
     - headers and ``hdr_ready`` 275 ps, completions 380 ps, decisions 310 ps, AXI4-Lite
       690 ps on ``cfg_clk``, other ports 345 ps
     - the same in ps
   * - insertion delay and skew
     - at most 380 ps on ``core_clk`` and 450 ps on ``cfg_clk``, skew at most 60 ps
     - the same limits, new figures (below)
   * - cycle counts at the ports and registers
     - as in the Interface chapter
     - the same in cycles

The outside delays stay the same in ps because the chip's routes to the block are as
long and as slow at the faster bin, so the chip's drivers and receivers meet the same
figures as before and the block's inside budgets shrink instead, by 64.7 ps on
``core_clk`` and 129.3 ps on ``cfg_clk`` (Specification chapter, section Timing
budgets). The AXI master is aligned to ``cfg_clk`` by ``cfg_phase`` as in section
``cfg_phase`` and the AXI port, and a master on ``core_clk`` has its AXI paths timed over
two ``core_clk`` cycles, now 1250 ps.

The worst slack of each port group in the functional mode, read on the grade's routed
netlist with the sign-off's own extraction (run r40's layout), in a timing session a corner:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``hdr_data``, ``hdr_valid``
     - 275 ps
     - +43.8
     - +10.1
   * - ``hdr_ready``
     - 275 ps
     - +84.3
     - +97.8
   * - ``cpl_data``, ``cpl_valid``
     - 380 ps
     - +11.6
     - +4.6
   * - ``dec_data``, ``dec_valid``
     - 310 ps
     - +80.6
     - +56.7
   * - ``s_axi_*`` inputs
     - 690 ps on ``cfg_clk``
     - +144.6
     - +24.5
   * - ``s_axi_*`` outputs
     - 690 ps on ``cfg_clk``
     - +308.2
     - +50.5
   * - ``cfg_phase``, ``scan_*``
     - 345 ps
     - +63.3
     - +24.2

The chip must balance the grade's instance against the grade's own insertion delays,
not those of section Clocking. They are measured in the same way, from the
``core_clk`` port on the routed layout with extracted parasitics in the functional mode,
and the limits are the same.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 306.3
     - 328.2
     - 361.5
     - 55.2
   * - ``core_clk``
     - TT
     - 219.7
     - 240.8
     - 270.1
     - 50.4
   * - ``core_clk``
     - FF
     - 171.6
     - 192.5
     - 220.0
     - 48.4
   * - ``cfg_clk``
     - SS
     - 329.7
     - 344.0
     - 358.5
     - 28.8
   * - ``cfg_clk``
     - TT
     - 239.7
     - 250.1
     - 258.6
     - 18.9
   * - ``cfg_clk``
     - FF
     - 188.2
     - 196.5
     - 202.0
     - 13.8

The earliest, latest and skew are those of the project's clock report, which leaves out
the clock divider's four registers, early by design; the mean is that of every register,
which the hand-off SDC takes as the port budgets' reference (``make handoff``).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The macros' powers scale with the clock. The grade's sign-off takes 1.99 mW per table
macro, 0.67 mW per count macro and 2.21 mW for the map, 35.39 mW in all against 32.0 mW
at 1.45 GHz (16 x 1.99 + 2 x 0.67 + 2.21), added to those of the macros' Liberty views,
with the cells' power at the sustained workload's activity. The bumps are assumed at the
places of section Power, so the chip's grid must reach the block's M9 straps there, as
before. The limit is the same 3% per rail. The figures rest on the macros' typical-only
views and are estimates (section Estimates).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at TT
     - Release 1.4 (run r25)
     - Release 2.0
   * - power at the workload
     - 146.7 mW
     - 161.6 mW
   * - of which in the macros
     - 116.7 mW
     - 128.5 mW
   * - static drop on VDD
     - 1.77%
     - 1.93%
   * - static drop on VSS
     - 1.72%
     - 1.90%
   * - worst point of the drop
     - the north count macro
     - the east count macro (``u_load.u_count_high``)

Software settings
~~~~~~~~~~~~~~~~~

``AGE_TICK`` and the statistics counters count ``core_clk`` cycles (Interface chapter,
sections Aging and Registers), so their meaning in time changes with the grade. A
microsecond is 1,600 cycles at 1.6 GHz, against 1,450 at 1.45 GHz.

An entry is invalidated once its age in ``TIME`` steps exceeds ``AGE_LIMIT``. Since
its allocation falls within a step, that age is reached between ``AGE_LIMIT`` and
``AGE_LIMIT`` + 1 steps after the allocation, and the sweep removes the entry when it
next reaches its set. With ``AGE_TICK`` at 1,450 and ``AGE_LIMIT`` at 100 an entry ages
after about 101 x 1,450 = 146,450 cycles, which is 101.0 us at 1.45 GHz but 91.5 us at
1.6 GHz. A request whose packets come 95 us apart would then lose its entry, and its
next packet would leave as an orphan. The chip's boot value of ``AGE_TICK`` therefore
becomes 1,600 for the same age, 101 x 1,600 = 161,600 cycles or 101.0 us. In general
``AGE_TICK`` is 1,600 for each microsecond of a ``TIME`` step. Its 16 bits hold at most
65,535 cycles, a step of 41.0 us at 1.6 GHz against 45.2 us at 1.45 GHz, so steps of
whole microseconds go up to 40 us.

The statistics counters are 32 bits wide and wrap. Software takes a counter's increase
as the difference of two reads modulo 2**32, which is right only while fewer than
2**32 events fall between the reads. A counter that advances at every edge
(``HEADERS`` at the full header rate, or ``STALLS`` while the parser is held) wraps after
2**32 = 4,294,967,296 cycles, 2.96 s at 1.45 GHz and 2.68 s at 1.6 GHz. The
counters must therefore be read at intervals shorter than 2.68 s.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Setting or figure
     - At 1.45 GHz
     - At 1.6 GHz
   * - ``AGE_TICK`` for a ``TIME`` step of 1 us
     - 1,450
     - 1,600
   * - age with ``AGE_TICK`` 1,450 and ``AGE_LIMIT`` 100
     - about 101.0 us
     - about 91.5 us
   * - age with ``AGE_TICK`` 1,600 and ``AGE_LIMIT`` 100
     - about 111.4 us
     - about 101.0 us
   * - wrap of a counter at one event an edge
     - 2.96 s
     - 2.68 s
   * - longest poll interval of the statistics counters
     - under 2.96 s
     - under 2.68 s

Every other count of the Interface chapter is in cycles and unchanged, so it is shorter
in time. The 256-cycle initialization takes 160 ns instead of 176.6 ns, a reset of
8 ``core_clk`` cycles 5.0 ns instead of 5.5 ns, and a map access ends within 16
``cfg_clk`` cycles, 20 ns instead of 22.1 ns. A wait or a reset pulse that software or
the chip sized in time for 1.45 GHz is long enough at 1.6 GHz.

Spare cells and masks
~~~~~~~~~~~~~~~~~~~~~

The grade is a new implementation, not a metal change of release 1.4, so every mask is
new, the base layers included, and the mask comparison of section Release 1.4 does not
apply. Its spare cells follow the plan of the Floorplan and clocking chapter, section
Spare cells, and stand where the grade's layout put them. Release 1.4's list, and the 18
spares that its change used, do not apply to the grade, whose own list is written from
its final routed DEF by the rules of section Spare cells, with no spare used.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Spare list
     - Release 1.4 (runs r24, r25)
     - Release 2.0
   * - clusters
     - 70
     - 70
   * - spare gates and flip-flops
     - 840, 18 of them used
     - 840, none used
   * - spare flip-flops on the scan chains
     - none, but the one that release 1.4 used
     - 67, all of ``core_clk``
   * - largest distance from a logic cell to the nearest spare of each type
     - 23.6 to 25.8 um by type
     - 23.7 to 25.8 um by type (run r40)

Hand-off views
~~~~~~~~~~~~~~

``make handoff-compare``, with release 1.4's set in ``OLD_HANDOFF`` and
``COMPARE_MODE=new-implementation``, compares the two sets. Every view but the abstract's
pins is new, and the chip team replaces the whole set. In run r40 the abstract's macro and
its 310 pins were identical, of the 15 obstruction layers only the six threshold-implant
layers changed, which follow the new cells, while M1 to M9 kept their shapes and areas,
every pin's way in stood as before, and every one of the 556 arcs
of each timing model was kept, none added. The comparison reads each new table at the old
table's index points and extrapolates beyond its ends, which overstates the change of
transition tables and of arcs whose load indices moved. Read at the first point of the
table, ``hdr_ready``'s clock-to-output rises from 490.8 to 505.6 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View
     - Difference from release 1.4
     - At the chip
   * - GDS, DEF, database
     - a new layout, every layer
     - new masks for every layer, base layers included
   * - abstract (LEF)
     - the same size and the same 310 pins with the same shapes, which the comparison
       must show. The obstructions of the threshold-implant layers follow the new cells
     - replace; the routes to the pins stand
   * - timing models
     - the same ports, with every arc's values from the new layout
     - replace, and time every port at 625 ps and 1250 ps
   * - netlists for timing and LVS
     - new
     - replace
   * - SPEF
     - new
     - replace
   * - SDC
     - ``core_clk`` at 625 ps and ``cfg_clk`` at 1250 ps, the port delays in ps as before,
       and the reference pins as chosen on the new layout (section Constraints)
     - replace
   * - spare cell list
     - new, with no spare used
     - replace, and take later changes' spares from it alone
   * - software and chip tests
     - ``AGE_TICK`` and the counters' poll interval (section Software settings above)
     - boot value of ``AGE_TICK`` 1,600 for each microsecond, counters read within 2.68 s

Release 3.0
-----------

Release 3.0 is release 2.0's 1.6 GHz grade in the next chip's slot, which gives each copy
of the block 27.54 um less width at the same height. The RTL, the function, the port
budgets in ps, the six-cycle decision latency, the clock limits, the software settings of
section Release 2.0 and the boot step of release 1.2 are release 2.0's. The slot, the pin
places and every mask are new. The figures below are from the release run of the slot
(run r46), which is not signed off, since its ``core_clk`` skew at SS is 64.4 ps against
60 ps. Release 3.1 replaces it, and release 2.1 replaces release 2.0 (section Releases 2.1
and 3.1).

Slot and area
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.0
     - Release 3.0
   * - die
     - 315.252 x 198.720 um, 62,646.9 um2
     - 287.712 x 198.720 um, 57,174.1 um2
   * - core
     - 310.932 x 194.400 um
     - 283.392 x 194.400 um (5,248 sites by 720 rows)
   * - area recovered
     -
     - 5,472.8 um2 a copy (8.7%), 43,782.4 um2 on a chip of eight copies
   * - layers
     - signals on M1 to M7, supply on M8 and M9
     - the same

Pins
~~~~

Every pin keeps its name, direction, layer, edge and order. West and east pins keep their
y, and the east pins lie on the new east edge at x = 287.670 um. North and south pins move
west by 573 M5 track pitches (27.504 um), so they stay on their tracks and keep their
distance from the east edge to within 0.036 um. The eight ``scan_in`` pins would leave
the middle half of the south edge that the floorplan asks of the scan pins (71.93 to
215.78 um), so they keep release 2.0's places (78.828 to 79.500 um). ``core_clk`` takes the
unreserved M7 track nearest the middle of the south edge, at x = 143.824 um, next to the
reserved track at 143.888 um. The table is ``flow/narrow/pin_places.txt``, which
``scripts/derive_pin_places`` writes from release 2.0's (``make derive-pins``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Pins
     - Edge
     - Release 2.0 (um)
     - Release 3.0 (um)
   * - ``hdr_*`` (130)
     - west
     - x 0.042, y 88.8 to 101.2
     - the same
   * - ``dec_*`` (33)
     - east
     - x 315.210
     - x 287.670, the same y
   * - ``cpl_*`` (17)
     - north
     - x 283.884 to 285.996
     - x 256.380 to 258.492
   * - ``s_axi_*``, resets, ``cfg_phase``, ``scan_en``, ``scan_mode``, ``scan_out``
     - south
     - as in section Pins
     - 27.504 um west of release 2.0's
   * - ``scan_in`` (8)
     - south
     - x 78.828 to 79.500
     - the same
   * - ``core_clk``
     - south, M7
     - x 157.584
     - x 143.824

Clocks, budgets and power
~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks and the outside delays are release 2.0's (section Release 2.0). The chip must
balance release 3.0's instances against its own insertion delays, measured as in section
Release 2.0 on the slot's routed layout. The skew of ``core_clk`` at SS, 64.4 ps, is over
the specification's 60 ps (README, section Closed and open); the insertion delays are
within their limits.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 306.7
     - 335.6
     - 371.1
     - 64.4
   * - ``core_clk``
     - TT
     - 219.9
     - 247.8
     - 273.4
     - 53.5
   * - ``core_clk``
     - FF
     - 171.6
     - 199.0
     - 221.9
     - 50.3
   * - ``cfg_clk``
     - SS
     - 335.9
     - 350.7
     - 371.5
     - 35.6
   * - ``cfg_clk``
     - TT
     - 244.3
     - 253.9
     - 266.9
     - 22.6
   * - ``cfg_clk``
     - FF
     - 192.1
     - 198.8
     - 207.5
     - 15.4

The macros' powers, the workload and the assumed bumps are those of release 2.0 (section
Release 2.0), with the bumps at the same pitch over the narrower die
(``signoff/power_sources_narrow.toml``). The same power in 8.7% less area raises the
static drop on VDD, at the east count macro, and the limit of 3% per rail still holds. The
figures rest on the macros' typical-only views and are estimates (section Estimates).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at TT
     - Release 2.0 (run r40)
     - Release 3.0 (run r46)
   * - power at the workload
     - 161.6 mW
     - 161.3 mW
   * - of which in the macros
     - 128.5 mW
     - 128.5 mW
   * - static drop on VDD
     - 1.93%
     - 2.15%, at the east count macro (``u_load.u_count_high``)
   * - static drop on VSS
     - 1.90%
     - 1.63%, at a clock buffer beside it

The worst port slacks of the functional mode, read on release 3.0's routed netlist with the
sign-off's own extraction, in a timing session a corner (``make timing-classes`` and
``make timing-classes-hold``, run r46):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``hdr_data``, ``hdr_valid``
     - 275 ps
     - +16.4
     - +8.0
   * - ``hdr_ready``
     - 275 ps
     - +119.0
     - +93.6
   * - ``cpl_data``, ``cpl_valid``
     - 380 ps
     - +13.7
     - +6.0
   * - ``dec_data``, ``dec_valid``
     - 310 ps
     - +91.2
     - +55.0
   * - ``s_axi_*`` inputs
     - 690 ps on ``cfg_clk``
     - +306.0
     - +21.2
   * - ``s_axi_*`` outputs
     - 690 ps on ``cfg_clk``
     - +271.8
     - +76.5
   * - ``cfg_phase``, ``scan_*``
     - 345 ps
     - +12.4
     - +19.0

Spare cells and masks
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is a new layout, so every mask is new, the base layers included, and no
change made for release 2.0 can be carried over as a metal change. Its spare cells
follow the plan of the Floorplan and clocking chapter on the slot's own grid, and its
list is written from the slot's final routed DEF with no spare used.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Spare list
     - Release 2.0 (run r40)
     - Release 3.0 (run r46)
   * - clusters
     - 70
     - 56, none in the west zone, which is a halo only
   * - spare gates and flip-flops
     - 840, none used
     - 672, none used
   * - spare flip-flops on the scan chains
     - 67, all of ``core_clk``
     - 53, all of ``core_clk``; the three of ``cfg_clk`` stay off, wholly tied
   * - largest distance from a logic cell to the nearest spare of each type
     - 23.7 to 25.8 um by type
     - 23.9 to 25.5 um by type

Hand-off views
~~~~~~~~~~~~~~

``make handoff-compare SLOT=narrow COMPARE_MODE=derivative`` with release 2.0's set in
``OLD_HANDOFF`` compares the two sets (section Comparing two hand-off sets). In run r46 the
310 pins kept their names, directions, layers, edges and order, every signal pin stood at
its place in the slot's pin table, and all 556 arcs of each timing model were kept, none
added. Every obstruction layer changed with the outline. Read at the first point of each
table, ``hdr_ready``'s clock-to-output at SS falls from 505.6 to 478.8 ps and
``dec_data[26]``'s from 479.5 to 416.8 ps. The comparison's own table reads each new table
at the old table's index points and extrapolates beyond its ends, which overstates the
change of arcs whose indices moved (up to +1,549.7 ps on ``dec_data[26]`` at SS).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View
     - Difference from release 2.0
     - At the chip
   * - GDS, DEF, database
     - a new layout in the narrower slot
     - new masks for every layer
   * - abstract (LEF)
     - 27.54 um narrower, the pins at the places above, new obstructions
     - replace, and route to the new places
   * - timing models
     - the same ports and arcs, with every value from the new layout
     - replace
   * - netlists, SPEF, SDC
     - new, the SDC with reference pins chosen on the slot's layout
     - replace
   * - spare cell list
     - new, 56 clusters, with no spare used
     - replace

Releases 2.1 and 3.1
--------------------

Release 2.1 replaces release 2.0 in the current chip's slot, and release 3.1 replaces release
3.0 in the next chip's. Each is its predecessor's outline, pins and places, port budgets,
clock limits, software settings and boot sequence, with three mends, laid out again (README;
runs r50 to r52), so the chip takes the whole hand-off set and every mask anew.

- Aging: a write of 0 to ``AGE_LIMIT``, or a cfg reset alone, invalidates nothing, also in
  the set that the sweep had just read.
- Resets: when the second reset pin falls, a high phase of ``cfg_clk`` under way lasts its
  full ``core_clk`` cycle, and ``cfg_clk`` stops low on the next edge, so a master that
  samples the AXI outputs on a divided clock of its own sees no pulse cut short.
- Test: in the shift mode the hand-off SDC holds the scan flops' SE pins at 1 and leaves
  ``scan_en`` free as an input on ``core_clk``, so the block's clock gates pass the clock and
  every register is timed. A chip constraint that holds the block's ``scan_en`` pin at 1 by
  case analysis leaves the registers behind the gates without a clock in OpenSTA (20,160 of
  25,854 on release 2.0's layout), and must be replaced by the hand-off SDC's form.

The chip balances each instance against the mean arrivals below, measured as in section
Constraints on each layout, one corner a session; the reference pins are in each hand-off
SDC.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Release
     - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 2.1 (run r50)
     - ``core_clk``
     - func
     - 335.68
     - 245.40
     - 195.45
   * - 2.1 (run r50)
     - ``cfg_clk``
     - func
     - 335.15
     - 244.30
     - 192.29
   * - 3.1 (run r54)
     - ``core_clk``
     - func
     - 336.03
     - 247.27
     - 198.08
   * - 3.1 (run r54)
     - ``cfg_clk``
     - func
     - 361.29
     - 260.47
     - 203.15

Power at the workload is 161.9 mW for release 2.1 and 161.3 mW for release 3.1 at 1.6 GHz
(158.5 mW for release 2.1 at the 1.45 GHz bin), and the static drop 1.93% and 2.14% of VDD.
The spare clusters keep their plans (70 and 56), with no spare used.

Pins
----

Positions are pin centres in um from the die's south-west corner, read from run r21's
routed DEF. West and east pins are M4 shapes 0.084 um deep and 0.024 um wide at
x = 0.042 and x = 315.210, and north and south pins are M5 shapes of the same size at
y = 198.678 and y = 0.042. The ``core_clk`` pin is an M7 shape 0.070 um deep and
0.032 um wide at y = 0.035. The header pins are in bit order at a pitch of 0.096 um.
The bits of the other ranges are not, and the abstract gives each pin's own shape. The
pin rules are in the Floorplan and clocking chapter, section Pins.

.. list-table::
   :header-rows: 1
   :widths: 42 10 8 40

   * - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``hdr_valid``, ``hdr_ready``
     - west
     - M4
     - y 88.812, 88.908
   * - ``hdr_data[95:0]`` (key)
     - west
     - M4
     - y 89.004 to 98.124, in bit order
   * - ``hdr_data[127:96]``
     - west
     - M4
     - y 98.220 to 101.196, in bit order
   * - ``dec_data[25:0]``
     - east
     - M4
     - y 78.540 to 87.084
   * - ``dec_valid``, ``dec_data[31:26]``
     - east
     - M4
     - y 120.684 to 122.700 (``dec_valid`` 122.316)
   * - ``cpl_valid``, ``cpl_data[15:0]``
     - north
     - M5
     - x 283.884 to 285.996 (``cpl_valid`` 283.884)
   * - ``s_axi_aw*`` (14 pins)
     - south
     - M5
     - x 264.684 to 267.564
   * - ``s_axi_w*`` (38 pins)
     - south
     - M5
     - x 265.260 to 272.844
   * - ``s_axi_b*`` (4 pins)
     - south
     - M5
     - x 264.492 to 265.164
   * - ``s_axi_ar*`` (14 pins)
     - south
     - M5
     - x 268.716 to 271.308
   * - ``s_axi_r*`` (36 pins)
     - south
     - M5
     - x 268.620 to 276.108
   * - ``scan_in[7:0]``
     - south
     - M5
     - x 78.828 to 79.500, in bit order
   * - ``core_clk``
     - south
     - M7
     - x 157.584
   * - ``scan_out[7:0]``
     - south
     - M5
     - x 201.420 to 202.092
   * - ``scan_en``
     - south
     - M5
     - x 205.932
   * - ``core_rst_n``, ``cfg_rst_n``, ``scan_mode``, ``cfg_phase``
     - south
     - M5
     - x 236.076, 236.172, 236.268, 236.364
   * - ``VDD``
     - all
     - M9
     - 46 straps 2.3 um wide at x = 7.824 + 6.656 k, y 2.151 to 196.569
   * - ``VSS``
     - all
     - M9
     - 47 straps 2.3 um wide at x = 4.496 + 6.656 k, y 2.151 to 196.569 (28 of them
       y 2.120 to 196.600)

``core_clk`` is on M7, a clock trunk layer, on the unreserved track midway between the
two reserved tracks nearest the middle of the south edge.

``hdr_data[127:108]`` are reserved and connect to nothing inside the block. The parser
must not open a request with the key of a request that is still open, because the
block cannot tell the two apart (see the Interface chapter, section Where requests
meet). The outside delays that the chip must meet are the targets of the Specification
chapter.

Reserved M7 tracks
------------------

M7 runs north to south. Its tracks in the block are at x = 0.016 + 0.064 i um
(i = 0 to 4,925). Every fourth track from the first is reserved for the chip, at
x = 0.016 + 0.256 k um (k = 0 to 1,231), which is 1,232 tracks at a pitch of 0.256 um.
The chip must place the block so that these positions fall on its own M7 tracks.

The block keeps them empty by a routing obstruction of M7's width (0.032 um) along
each reserved track from the south to the north edge of the die, which is drawn before
the power grid and held through routing and every ECO round. Supply shapes that would
come within spacing of a reserved track are taken out (7,488 in run r21), and the M7
supply straps over the macros stand only on the middle tracks between reserved tracks.
The manufacturability report finds every reserved track empty on the routed layout.
In the abstract each reserved track is opened 0.088 um to either side of its centre,
half the wire width and the 0.072 um that a router keeps from the wide M7 obstruction
left between the tracks, and the two tracks beside it are obstructed by strips of the
wire's width, 0.032 um from it. Chip-level routes of least width can then cross the
block north to south on those tracks and on no others. With the opening of 0.048 um
used before run r18, the router kept its north-south nets off the reserved tracks.

Clocking
--------

``core_clk`` is the only clock input. ``cfg_clk`` is made inside the block by a divider
register at the root of the ``core_clk`` tree, and reaches its own 417 registers through
a tree of its own. The chip must balance its clocks against the insertion delays below,
measured from the ``core_clk`` port on the routed layout with extracted parasitics in
the functional mode. Earliest and latest are the first and last sink of each clock
(registers, and for ``core_clk`` the macros' clock pins) from the clock reports, and the
mean is the sign-off's mean arrival at the registers, from which the port budgets
count.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 301.1
     - 332.5
     - 355.5
     - 54.4
   * - ``core_clk``
     - TT
     - 217.8
     - 244.8
     - 260.6
     - 42.8
   * - ``core_clk``
     - FF
     - 170.8
     - 196.3
     - 211.8
     - 41.0
   * - ``cfg_clk``
     - SS
     - 329.8
     - 341.6
     - 351.9
     - 22.1
   * - ``cfg_clk``
     - TT
     - 238.9
     - 248.3
     - 255.7
     - 16.8
   * - ``cfg_clk``
     - FF
     - 187.1
     - 195.1
     - 201.0
     - 13.9

The limits are 380 ps insertion on ``core_clk``, 450 ps on ``cfg_clk`` and 60 ps of skew
on each. In the shift mode the ``cfg_clk`` registers take ``core_clk`` through the test
clock mux and join its tree, and ``core_clk`` reads the same earliest and latest figures
as above at every corner. The four registers of the divider and its hold synchronizer
are clocked ahead of the trunk (59.8 to 59.9 ps at SS) and drive no port. The registers
on port paths lie within 20.4 ps of the ``core_clk`` mean and 12.4 ps of the ``cfg_clk``
mean at SS.

``cfg_phase`` and the AXI port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is not a port. The block gives its phase on ``cfg_phase``, an output of an
ordinary ``core_clk`` register of the tree, timed like the other ``core_clk`` outputs
with 345 ps left outside. ``cfg_phase`` is high at edge n exactly when ``cfg_clk`` rises
at edge n (Interface chapter, section Ports), so the edges at which a receiver
samples it high are the rising edges of ``cfg_clk``.

The AXI master must be aligned to ``cfg_clk`` in one of two ways:

- on ``core_clk``, changing and sampling its AXI signals only at edges at which it
  samples ``cfg_phase`` high, or
- on a divided clock of its own whose rising edges are those edges.

Either way every AXI input of the block must be stable within 690 ps after such an
edge, and every AXI output is valid 690 ps before the next one, counted from the mean
``cfg_clk`` arrival in the table above. A master on ``core_clk`` has its AXI paths timed
at the chip over two ``core_clk`` cycles for setup, with hold at the launching edge.
Note that the ``cfg_clk`` mean is not the ``core_clk`` mean. It arrives 9.1 ps later
at SS, 3.5 ps later at TT and 1.2 ps earlier at FF.

During a joint reset ``cfg_phase`` is held low and ``cfg_clk`` does not run. After it,
``cfg_phase`` is first high at the first rising edge of ``cfg_clk``, and the AXI ready
and valid outputs stay low until the control domain's reset ends. In test mode
(``scan_mode`` at 1) the AXI slave runs on ``core_clk`` at every edge while ``cfg_phase``
keeps following the divider (Interface chapter, section Test mode).

Resets
------

Both reset pins are active low and asynchronous, and both are synchronized on
``core_clk``, which must run while either is asserted. Their minimum lengths and
effects are given once, in the Interface chapter, section Resets. They may be asserted
and released at any time and in either order, alone or together. The parser, the
traffic manager and the AXI master need no reset order of their own against the block,
because no port accepts a transfer while the logic behind it is in reset, and
``hdr_ready`` stays low through the core's initialization after ``core_rst_n`` is
released (Interface chapter, section Flow control). Inside the block the wire from each
reset pin to its synchronizer is bounded to one ``core_clk`` period, and the chip's
reset tree needs no timing to ``core_clk``.

From release 1.2 ``CONTROL.enable`` resets to 0. Software must write the map rows in
use through the indirect map write and then set ``CONTROL.enable`` after power-up, and
set it again after a ``cfg_rst_n`` alone, which clears it. Until then ``hdr_ready``
stays low and the parser holds its headers. The chip's boot sequence and its own tests
must do the same, since a block of release 1.2 takes no header without it.

Power
-----

The block's grid is fed at assumed bumps, one for each rail every 50 um, with the VSS
bumps offset from the VDD bumps by 25 um in both directions. Each bump's pad is taken as
16 um square, landing on every M9 strap of its rail that it covers, at points 4 um apart
along the strap (since run r09). ``scripts/bump_points`` writes these points from the routed
DEF into ``signoff/power_sources.toml`` (``make power-sources``), and the sign-off's drop
analysis takes them as ideal supplies.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - Rail
     - Assumed bumps (um from the die's south-west corner)
     - Feed points
     - Static drop at TT (r21)
   * - VDD
     - 28 at (12.5 + 50 i, 12.5 + 50 j), i = 0 to 6, j = 0 to 3
     - 208
     - 1.75%, 12.3 mV
   * - VSS
     - 24 at (37.5 + 50 i, 37.5 + 50 j), i = 0 to 5, j = 0 to 3
     - 240
     - 1.72%, 12.0 mV

The IR-drop limit of 3% per rail (21 mV at 0.7 V) is the block's share of the drop
from the chip's bumps to the cells, because the drop of the chip's grid above the block
and the block's own drop add. The block meets its share from the points above. The
chip's grid must therefore reach the block's M9 straps at those places, or closer, with
no more drop than the chip's limit for the whole path less the block's 3%. Bumps that
differ in pitch, pad or place change the block's figure, which must then be measured
again from the new points. The worst drop on both rails is at the north count macro
(``u_load.u_count_high``, at 308.9, 137.8 um). The figures use the macro powers of
the 1.45 GHz releases (1.8 mW per table macro, 0.6 mW per count macro and 2.0 mW for
the map) added to those of the macros' Liberty views, and the cells' power at the
sustained workload's activity, 146.5 mW in all, of which 116.7 mW are in the macros.

Test
----

``scan_mode`` is static and is 0 in functional operation. In the shift mode
``scan_mode`` and ``scan_en`` are 1 and ``core_clk`` runs at 200 MHz, clocking every
scan flop, the control registers included. Each chain runs from ``scan_in[i]`` to
``scan_out[i]``, and ``scan_out`` is gated by ``scan_mode``, so it is 0 in functional
operation.

.. list-table::
   :header-rows: 1
   :widths: 14 42 24 20

   * - Chains
     - Registers
     - Flops each, spare flops among them
     - Shift clock
   * - 0 to 5
     - ``core_clk`` registers, stitched by location
     - 3,639, of which 4 to 16 are spare flops
     - ``core_clk``
   * - 6
     - ``core_clk`` registers
     - 3,638, 10 spare flops
     - ``core_clk``
   * - 7
     - ``cfg_clk`` registers
     - 417, no spare flop
     - ``core_clk`` through the test clock mux

The lengths are those of release 2.0 (run r40). The scan shift simulation of its routed
netlist saw every chain deliver its input at ``scan_out`` after as many shifts as it has
flops, with chains 0 to 5 and 7 inverting and chain 6 not. Every ``core_clk`` spare flop is on a
chain, with ``SI`` from the chain, ``SE`` on the ``scan_en`` tree and ``D`` on its
cluster's tie net, and no chain ends on one. The three ``cfg_clk`` spare flops stay off
the chains, wholly tied, and a change that uses one stitches it into chain 7 in metal
(Floorplan and clocking chapter, section Spare cells). The registers of the two reset synchronizers and of the clock divider (15) stay plain flops
and are on no chain.

Releases 1.3 and 1.4 kept the 70 spare flops off the chains. Their chains 0 to 6 hold
3,629 ``core_clk`` flops each and chain 7 holds 417 (run r21). Release 1.4 stitches the
register of ``STATUS[2]``, the spare flop ``spare_46_flop``, into chain 4 between
``u_ingress.init_address[5]`` and ``u_ingress.init_address[3]``, in metal, so its chain 4
holds 3,630 flops and no longer inverts, and 69 spare flops are on no chain.

``scan_en`` drives the scan enable of every scan flop and the test enable of every clock
gate, so every gated register shifts. In the shift mode every port is timed with 1,500
ps outside at 200 MHz. Only the functional mode and the shift are constrained, so a
capture cycle (``scan_mode`` at 1 and ``scan_en`` at 0) has not been timed.
``scan_mode`` may change only as the Interface chapter, section Test mode, states.

Spare cells
-----------

The block contains clusters of spare cells for metal-only changes, placed over the
standard-cell rows by the plan of the Floorplan and clocking chapter, section Spare
cells, which gives the types, their masters, the number of each per cluster and the
largest distance from a logic cell to the nearest spare of each type. Every spare is
named ``spare_<index>_<type>``, with a suffix ``_0``, ``_1`` where the cluster holds
more than one of a type (``spare_12_nand_1``). The cluster's tie cell
``spare_<index>_tie`` (``TIELOx1_ASAP7_75t_L``) drives its tie net
``spare_<index>_low``, which holds every input of the cluster low, and every output is
open. The spare flip-flop is a scan flop whose ``CLK`` is on the clock tree, on
``core_clk``, or on ``cfg_clk`` in the clusters beside the register block. Its ``D`` is
on the tie net, so it captures 0 at every functional edge, and its ``SI``, ``SE`` and
``QN`` are on a scan chain (section Test). In releases 1.3 and 1.4 its ``SI`` and ``SE``
were on the tie net too, and it was on no chain.

``lemur_rpd_spares.txt`` in the hand-off set lists every spare and tie cell, one a
row, sorted by cluster. Its first line names the DEF that ``scripts/check_spares``
wrote it from, which is the final routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``cluster``
     - index of the cluster
   * - ``instance``
     - instance name, as in the netlist and the DEF
   * - ``type``
     - type of the plan (``inv``, ``nand``, ``flop`` and so on), or ``tie``
   * - ``master``
     - cell of the kit
   * - ``x``, ``y``
     - placement origin in um from the die's south-west corner, which is the cell's
       lower left corner
   * - ``orient``
     - orientation as the DEF gives it
   * - ``tie_net``
     - the cluster's tie net, or ``-`` for a used gate, which has no input on it
   * - ``drives``
     - in a list of a changed layout only, the net that a used spare drives, or ``-``

The same script holds a layout to the plan (``make check-spares``). It checks the count
of each type, every cluster's mix and tie cell, that every input but the flop's clock
and scan pins is on its cluster's tie net and every output but the flop's is open, that
the flop's ``SI`` comes from a scan flop or ``scan_in`` and its ``SE`` from ``scan_en``
through buffers, and that its ``QN`` reaches only the next scan input, so that no chain
ends on it, and it measures the Manhattan
distance from the centre of every logic cell to the centre of the nearest spare of each
type. On the final layout of run r24 the largest of these distances is 23.6 to 25.8 um by
type, against 30 um in the plan. The three clusters beside the register block hold
``cfg_clk`` flip-flops, so the nearest ``core_clk`` spare flip-flop of the ``core_clk``
registers there (the cfg reset synchronizer and ``cfg_phase``) is up to 37.1 um away.

A change that uses a spare is made on the routed database with every cell where it
stands and the base layers unchanged:

#. For each gate that the change needs, take the nearest spare of its type in the
   list, from the cells that the change connects to.
#. Disconnect every input from the tie net and connect it to the new signals. An input
   that the new function does not need goes to a used input of the same gate, so that
   both inputs of a NAND2 or NOR2 on one signal make an inverter and both inputs of one
   AOI22 or OAI22 pair on one signal make an AOI21 or OAI21. A used gate keeps no input
   on the tie net, so that the check can tell it from a spare that a change left half
   connected. A used flop is already on its scan chain, so only its ``D`` moves, and
   its ``SI`` and ``SE`` stay as they are.
#. Connect the output. A spare flop gives its output inverted, on ``QN``, whose net
   keeps the next flop's scan input and gains the new loads.
#. Name the spare in the change's list of used spares, as ``used INSTANCE TYPE NET``
   with the net that its output drives, and give the list to the check and to the
   hand-off list (``SPARES_USED``).
#. Route the changed nets below M6 with every other wire held, and check the result
   against the manufacturability rules. A net that gains a pin keeps its wires, M6 and
   M7 included, and gets a new branch, and a net that loses one is routed again, which
   a metal-only change can do only where it has no wire on M6 or above.

A spare flop needs no clock wiring, since its clock pin is already on the tree. Its
setup and hold are timed again like those of any register that a change adds. The mix
has no delay cell, so a new path into a macro pin, which needs about 50 ps of hold,
takes spare buffers for it. A ``core_clk`` spare flop is on a scan chain from the start,
so the scan tests cover a used one as any other register. The plan gives a spare gate about 50 ps of
setup slack at SS (Floorplan and clocking chapter, section Spare cells). In release 1.4
the ready register took a NOR2 and an inverter of the cluster beside it, and its worst
setup path at SS fell from +104.0 to +53.5 ps in the sign-off's reading. A branch on an
existing net also slows every path through that net, so a net driven by a weak cell is
tapped through a spare buffer placed beside one of its pins.

A change of this kind leaves the hand-off views as follows. ``make handoff-compare``
with the change's list (section Comparing two hand-off sets) shows the difference.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - After the change
   * - GDS, DEF, database
     - the changed nets on the metal and via layers, every cell where it was
   * - netlists for timing and LVS
     - the new connections of the spares and the nets that they join
   * - SPEF
     - extracted again, and the nets beside the changed wires can change with it
   * - timing models
     - written again, and their arcs move where the change lies on a path to or from a
       port or loads a net of one
   * - abstract (LEF)
     - written again, and the same unless a pin moves

On a changed layout the check and the list read the change's list of used spares
(Floorplan and clocking chapter, section Spare cells). The hand-off list then has the
column ``drives``, so that the next change takes only the spares that are left.

Estimates
---------

The kit gives the SRAM macros a typical Liberty view only, which every corner uses with
a 10% derate on the macros' own delays. The figures that rest on it are estimates:

- setup and hold on the paths into and out of the macros, at SS and FF (the macro read
  to the slice registers and the delay cells on the macro inputs),
- the load of the macros' clock pins at SS and FF, and so the latest ``core_clk`` sink at
  SS (a table macro's clock pin in run r21),
- the macros' power (116.7 mW of 146.5 mW) and the static drop, whose worst point is a
  count macro.

Every data port is registered inside the block, so no arc of the timing models passes
through a macro, and the models do not rest on these views.
