Floorplan and clocking
======================

The floorplan follows the data flow. Headers enter on the west edge and are hashed
there, the set index runs east along a central band between two rows of table
macros, each way compares its words in a channel between its two banks, and the
select, the load unit, the map and the decision register sit in an east zone beside
the decision pins. The control block sits in the south of the east zone, and the
clock root on the south edge.
The scripts find macros, pins and cells by query and compute every position below
from the outline.

Outline
-------

The outline is a rectangle 1.6 times as wide as it is high, sized for 62% starting
utilization with the standard cells and the macros counted over the core. The halos
are not counted, and come out of the free area. The floorplan script computes the
outline from the netlist that it is given, rounded to whole rows and sites, and since
RTL freeze the Makefile fixes the outline that it computed from the frozen netlist
(``CORE_SIZE``, run r10).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Step
     - Figure
     - Run
   * - standard cells of the frozen netlist
     - 73,576 cells, 12,964.3 um2
     - r10, r21
   * - macros (table below)
     - 19 macros, 24,495.9 um2
     -
   * - core area at 62%
     - (12,964.3 + 24,495.9) / 0.62 = 60,419.7 um2
     -
   * - height at 1.6:1
     - sqrt(60,419.7 / 1.6) = 194.33 um, rounded to 720 rows of 0.27 um: 194.400 um
     -
   * - width
     - 1.6 x 194.33 = 310.92 um, rounded to 5,758 sites of 0.054 um: 310.932 um
     -
   * - core
     - 310.932 x 194.400 um = 60,445.2 um2, 62.0% utilization
     - r10 on
   * - die
     - the core and 2.16 um on each side for the pins: 315.252 x 198.720 um
     - r10 on

The cell area is that of the synthesized netlist, before the scan flops, the padding,
the clock tree, the hold cells and repair. The final layout of run r21 has 86,851
standard cells (without tap and fill cells) of 16,161 um2, so cells and macros fill
(16,161 + 24,496) / 60,445 = 67.3% of the core. The outline grew with the netlist
until the freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Run
     - Core (um)
     - Utilization
   * - r02, first placement
     - 306.18 x 191.43
     - 62.0%
   * - r04f, routed
     - 310.50 x 194.13
     - 62.0%
   * - r05, last routed run before the freeze
     - 310.66 x 194.13
     - 62.0%
   * - r10, frozen RTL, fixed from then on
     - 310.932 x 194.400
     - 62.0%

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 16
     - 22,471.7
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 2
     - 468.2
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1
     - 1,556.1
   * - total
     -
     - 19
     - 24,495.9

Macro rows and channels
-----------------------

The 16 table macros stand in two rows, flush with the north and south core edges.
The north row holds ways 0 to 3 and the south row ways 4 to 7, from west to east. A
way is a pair of banks facing one channel. Bank 0 is mirrored (MY, pins east) and
bank 1 is unrotated (R0, pins west), so both pin edges face the channel. The north
row is also mirrored about the x axis (bank 0 in R180, bank 1 in MX), which brings
the address, enable and clock pins of both rows to the ends of the channels nearest
the central band. Every macro has a halo of 1.08 um, in which rows are cut, and the
backs of neighbouring ways' macros are one halo apart.

The central band is what the two rows leave of the height, 194.40 - 2 x 84 =
26.40 um, of which 24.24 um carry rows between the halos. It carries the set-index
copies, the slice results and the clock trunk. The macros block M1 to M4 only, so the
buses also cross the rows on M5 to M7.

Across the width, the west zone, the eight table macros of a row, the halos between
ways, the four channels, the east zone and the column of the map and count macros
share the core. The zones take the width that their logic needs at a density of 0.4
over the core height, and at least 14 um of rows, because rows beside a macro shorter
than that receive no tap cells. The channels share the rest. The figures are those of
the floorplan stage on the frozen netlist (run r21).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Column
     - Width (um)
     - Derivation
   * - west zone
     - 16.16
     - 14 um of rows and two halos, since its 260 um2 of logic needs only 3.3 um
   * - table macros
     - 133.76
     - 8 x 16.72
   * - halos between ways
     - 3.24
     - 3 x 1.08
   * - channels
     - 101.10
     - 4 x 25.274, each with 23.114 um of rows inside the halos of its two banks
   * - east zone
     - 22.35
     - 1,570 um2 of east and control logic at 0.4 over 194.4 um (20.19 um) and two halos
   * - map and count macros
     - 34.33
     - the map's 33.25 um and a halo
   * - core width
     - 310.93
     -

A channel holds its way's write queue, bypass match and both slices. The largest way's
synthesized logic, 1,349 um2, fills 55% of its channel and the outer third of the
central band on its side (run r21), which leaves room for the scan flops, the padding
and the hold cells that come after the floorplan.

Zones
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Zone
     - Contents
   * - west
     - header pins and input register, hash, set-index fan-out
   * - central band
     - set-index copies for the ways, slice result buses, clock trunk
   * - channels
     - one way each: write queue, bypass match, two slices
   * - east
     - select, load unit with both count macros, map macro beside the decision pins,
       decision register, completion registers under the north-east pins, and below
       the count macros the AXI slave and the control registers

The east column holds the map macro (33.25 um wide) at the east edge, beside the
decision pins, and the two count macros above and below it, one halo apart. Together
they take 46.8 + 2 x 28 + 2 x 1.08 = 104.96 um of the 194.4 um height (y 46.896 to
151.840 um in run r21).

The floorplan script labels every cell with its zone: registers by their instance
path, and the synthesized logic by the cells on its nets of up to 24 pins, where
four fifths of them must agree, and the widths above follow from the labelled
logic. Global placement keeps each way's cells in a fence
over its channel and the outer third of the central band on its side, and the
control block in a fence below the count macros. Where a slot gives the west zone only its
halo (release 3.0), the header registers, ``offered`` and the header clock gate have a
fence 12 um wide at the west end of the band's middle third, beside the header pins, which
the west zone otherwise gives them. Each row's table-read register
(``row_data``), with the gates that join its row's four ways, has a fence 24 um wide
in the middle of the band's middle third, on its row's side, so that no way's word
crosses more than half the row. Placed freely, the register went to the east end of
its row while the gate that joined the ways stayed at the west end, and the setup
margin of that path followed the netlist's names (run r14). The west and east zones
and the rest of the band's middle third are open, so logic that serves several ways
is placed between them by its wires. The fences are removed after global placement, so that
repair and the clock tree move cells only locally.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - 130
     - M4, one group in bit order across the central band
   * - east
     - ``dec_valid``, ``dec_data``
     - 33
     - M4, within the height of the map macro, beside the decision register
   * - north
     - ``cpl_valid``, ``cpl_data``
     - 17
     - M5, over the east zone
   * - south
     - ``s_axi_*``
     - 106
     - M5, under the east zone, beside the control block
   * - south
     - ``core_clk``
     - 1
     - M7, on the midway track nearest the middle of the edge
   * - south
     - ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``
     - 3
     - M5, in the middle half of the edge
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - M5, in the middle half of the edge

The pin placer places every pin but ``core_clk`` within its edge's range by wire
length, except the header pins, which are one group in the order ``hdr_valid``,
``hdr_ready``, ``hdr_data[0]`` to ``hdr_data[127]`` across the central band. Left to
the pin placer, the flag, group, tag and reserved bits went to the west edge's
corners, 90 um from the accept register, in an order that followed the netlist's names
(run r14). The positions are listed in the Integration chapter, section Pins.

From release 1.3 the pins stay where release 1.2 has them, because the chip routes to
them. ``scripts/pin_places`` wrote each signal pin's layer, centre and size from release
1.2's routed DEF into ``flow/pin_places.txt``, and the pin stage places every pin from
that table and stops on a port that it lacks or a name that is no port. Placed by the
pin placer from the new netlist instead, 294 of the 310 pins moved along their edge,
the decision pins by up to 46.5 um (run r23). ``make PIN_PLACES=`` places them by the
rules above again, for a new outline.

``core_clk`` sits at the middle of the south edge, at the south end of the third
channel from the west, because the south row leaves no room for the root buffer at the
edge elsewhere. Its pin is on M7, so that the net from the pin to the root buffer
stays on M6 and M7, on the track midway between two reserved tracks nearest the
middle (x 157.584 um), the only M7 track that a trunk at double spacing can use. A
supply stack column shares that track, so the trunk drops to M6 below the core and
climbs on the next midway track (run r16).

Clock tree
----------

``core_clk`` enters at the south middle. A root buffer, the divider and the
divider's hold synchronizer are placed at the south end of the channel nearest the
middle. The trunk is placed by script: the root buffer beside the pin, one buffer on
the central band above it, and one buffer for each column on the band (the west
zone, the four channels and the east zone). Trunk nets run on M6 and M7. Each column
buffer drives the clock gates of its regions and one buffer for the ungated
registers of each region. Every gate and every such buffer is a tap, and a round of
delay cells ahead of the early taps balances them, because gated branches come out
late by the gate's own delay. Below the taps the clock stage builds the trees
itself, halving each tap's registers along the longer side into groups of at most
32 within 24 um, whose leaf nets are routed on M2 to M5.

Every register and macro clock pin of ``core_clk``, apart from the divider branch
described below, must lie within a 60 ps window, and its insertion delay from the
port must be at most 380 ps, at every corner and in both modes. The macros' clock
pins hang on the register tree and stay inside that window. The RTL has 156 clock
gates (see the Design chapter, section Resets and clocks). The clock stage copies a
gate into every region that holds 16 or more of its registers, which gave 342 to
360 copies while the placement spread the registers of one queue entry over several
regions (runs r04e and r04f), 74 once each way was kept in its channel (run r05)
and 66 in run r21. Registers on port paths are kept within 30 ps of the mean clock
arrival (20.4 ps at SS in run r21), and clock pin slew stays within 60 ps at the
typical corner (47.7 ps in run r21).

The macro inputs have 50 ps hold. They keep the flops' clock window and meet hold
with delay cells, about one on each data, address and enable input. There are
16 x 138 such pins on the table macros, 2 x 142 on the count macros and 264 on the
map, 2,756 in all. The count macros' write masks are tied to all ones, so 128 of
these need no delay cell and 2,628 do.

The divider register is clocked at the root, ahead of the trunk, and is left out of
the ``core_clk`` skew figure for that reason. Balanced into the core window, the
``cfg_clk`` insertion would be the core insertion plus the divider's clock-to-output
and the ``cfg_clk`` tree (about 153 ps, estimated before layout), which passes 450 ps
for any core insertion above about 297 ps. Its hold synchronizer is on the same
early branch, so the path between them is short and local. ``cfg_phase`` drives a
port, so its register is an ordinary sink of the ``core_clk`` tree, and the paths to
it from the early branch meet hold and removal with delay cells.

``cfg_clk`` is created on the buffer after the divider register and passes the test
clock mux beside it. Its tree runs on M6 to the control block in the south-east and
serves every ``cfg_clk`` register. Its insertion is measured from the ``core_clk``
port to every ``cfg_clk`` sink and is at most 450 ps, and its sinks lie within a
60 ps window.

The current figures are those of run r21 in functional mode, measured on the routed
layout with extracted parasitics. Both clocks meet both limits at every corner, in
shift mode too, where ``core_clk`` reads the same as in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Insertion / limit (ps)
     - Skew / limit (ps)
     - Result
   * - ``core_clk``
     - SS
     - 355.5 / 380
     - 54.4 / 60
     - met
   * - ``core_clk``
     - TT
     - 260.6 / 380
     - 42.8 / 60
     - met
   * - ``core_clk``
     - FF
     - 211.8 / 380
     - 41.0 / 60
     - met
   * - ``cfg_clk``
     - SS
     - 351.9 / 450
     - 22.1 / 60
     - met
   * - ``cfg_clk``
     - TT
     - 255.7 / 450
     - 16.8 / 60
     - met
   * - ``cfg_clk``
     - FF
     - 201.0 / 450
     - 13.9 / 60
     - met

At SS and TT the latest sink is a table macro's clock pin (bank 0 of way 5) and the
earliest a way's key register, and at FF the latest is a write-queue head register and
the earliest a write-queue entry register. The macros' clock pins rest on the
typical-only macro views, so the SS and FF figures are estimates. The divider branch
is at 59.8 to 59.9 ps at SS. Because global placement keeps each way's registers in
its channel, the trees below the taps take one level for 215 taps, two for 23 and four
for one (run r21). The insertion delays that the chip balances against
are listed in the Integration chapter, section Clocking, and those of the 1.6 GHz grade
in its section Release 2.0.

Power grid
----------

The cell rails are M1 and M2 followpins. M9 straps run north to south over the whole
core, 2.3 um wide, with VDD and VSS in turn every 13 reserved-track pitches
(3.328 um). That leaves the 1.0 um that the kit asks beside metal over 1 um wide, and
centres every strap midway between two reserved M7 tracks, so that the via stack from
M9 down to each rail crosses M7 with one column of cuts on a free track.

M8 straps 0.2 um wide run east to west over every rail across the whole core, VDD
over the VDD rails and VSS over the VSS rails, 0.07 um apart. They join the M9 straps
through the V8 cuts of the rail stacks and carry current between M9 straps that have
no bump. The grid tool stops (PDN-0179) when M8 shares a grid with the rails, so the
flow draws these straps after the grid tool has run, and leaves out any stretch that
would come near a shape of the other net.

Over each macro the grid tool draws the same M8 pattern, continuing the straps over
the rows beside it, and joins it to the M9 straps with cut arrays. M7 straps of least
width on the middle tracks between reserved tracks take the macro's M4 pins up to M8,
with the cuts of M5 and M6 on their routing tracks. Over the table and map macros
they stand on every sixteenth middle track (8.2 um apart for each net), because each
via stack from a pin takes an M5 and an M6 track from the routes that cross the
macros. The count macros draw the most current for their size and get one on every
second middle track. No strap comes within 2 um of a macro's edge, which keeps the
signal pins on the channel side free. Where an M9 strap crosses a macro's edge, the
single V8 cuts of the rail stacks beside the macro's cut arrays are taken out,
because the kit's cut spacing does not allow both. One V7 cut joins an M7 strap to
each M8 strap that it crosses, since with three the strap ends kept too little M7
past the last cut (run r11). The stacks over the macros take tracks that the global
router would count as free, so it sees 20% less M5 and M6 over each macro. The runs
that set these choices are r09 to r11.

The plan took the macro pins straight up to the M9 straps. One column of cuts under
each M9 strap, which is all that the reserved M7 tracks leave, reaches too few pins of
a count macro (6.83% estimated drop in run r09), so the M7 straps over the macros are
a deviation from the plan. They stand only inside the macro outlines, where no row
lies below and the reserved tracks stay free, and the floorplan targets allow supply
straps on M7 there and nowhere else.

Sign-off feeds each rail at assumed bumps, one per rail every 50 um with VSS offset
by 25 um in both directions, as stated in the Integration chapter. Each bump's pad is
16 um square and lands on every M9 strap of its rail under it, so the sign-off
configuration lists a feed point every 4 um along each such strap
(``scripts/bump_points``, from the routed DEF).

The limit is 3% static drop per rail at TT (0.7 V), or 21 mV. The macro powers of the
1.45 GHz releases are 16 x 1.8 + 2 x 0.6 + 2.0 = 32.0 mW, and those of the specification
for the 1.6 GHz grade 16 x 1.99 + 2 x 0.67 + 2.21 = 35.39 mW. Sign-off adds them to the power
that the kit's Liberty views of the macros give, so it counts about 117 mW in the
macros and 30 mW in the cells at the sustained workload's activity (116.7 and
29.8 mW in run r21), and the grid is sized for that figure. A count macro then draws
8.5 mW through 8.36 x 28 um (run r21). The macro powers rest on the typical-only macro
views, so the drop is an estimate. Run r21 read 1.75% on VDD and 1.72% on VSS, both
at the north count macro. The 3% is the block's share of the chip's drop (Integration
chapter, section Power).

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - How it is applied
   * - clock trunks on M6 and M7
     - every clock net above the sink-driving buffers, found by walking each clock
       network from its source, routes on M6 and M7 only, with a non-default rule of
       least width and double spacing. The kit's width table for M6 and M7 has no
       double width (0.032 um, then 0.160 um). Each trunk net also gets a layer range
       of its own, because the router's clock layer range lets nets into clock gates
       leave M6 and M7. The router keeps a net with a non-default rule to its own
       layers only loosely, so the trunks are detailed-routed first and alone, with
       M6 and M7 as the only routing layers and every other net held, and the other
       nets then around them, in the route stage and in each ECO round. Leaf nets
       keep to M2 to M5.
   * - padding
     - scan flops, clock gates and AOI or OAI cells of four or more inputs are found by
       their Liberty pins and padded by one site (0.054 um) on each side before every
       legalization. A padded scan flop takes 1.458 um of row instead of 1.35 um.
   * - reserved tracks
     - every fourth M7 track from the first carries a routing obstruction across the
       block (1,232 of the 4,926 tracks in run r21), and supply shapes near them are
       taken out.

The flow applies these rules by script at build time and never edits or loosens a
kit file. A report from the routed database shows that all clock-trunk wire is on
M6 and M7, that every pin-dense cell is padded and that the reserved tracks are
empty, and ``make signoff`` fails where one is not met. The report counts apart the
via-stack landings, trunk wire below M6 within 0.1 um of the outline of a cell on
the net, where the stack from M6 lands on that cell's pin. On routed run r05, 918 um
of trunk wire lay on M2 to M5 outside the landings, nearly all of it vertical M5 runs
along the channels. With the trunks routed first (runs r12b and r13), 0.86 um was
left on four nets: the ``core_clk`` port's own M5 pin and three pieces that the router
made when it redid the trunks' ways into their pins while it routed the other nets.
The trunks are now routed alone with M5 obstructed off the trunk cells, and then held,
with thin obstructions at least spacing beside their wires, while the rest is routed.
No trunk wire is left below M6 outside the landings, against 6,323 um on M6 and
13,595 um on M7, every pin-dense cell is padded and the reserved tracks are empty
(run r21). Held this way, the trunks keep their double spacing but for 5.0 um of
other wire on the next track, beside 62 of the 562 trunk nets and nearly all of it at
wire ends (run r17).

Spare cells
-----------

The layout holds spare cells, so that a later change of the metal layers alone can add
a few gates or flip-flops while the base layers stay frozen. They stand in clusters,
each with the cells below, and a change of a few gates and one or two flip-flops in
any unit is built from one or two clusters near it. Every spare is LVT, because a
metal-only change cannot change a cell's threshold. The gates are of x1 and x2 drive
and the buffer is a BUFx4f, so that a spare can drive the route to its loads, and the
``xp`` sizes are barred by the flow's don't-use list. The flip-flop is the design's scan
flop, and like every scan flop it has no reset. It is on a scan chain from the start, so
a change that uses it rewires only its ``D`` and its output (section Clocking and scan
below).

.. list-table::
   :header-rows: 1
   :widths: 12 32 14 42

   * - Type
     - Master
     - Per cluster
     - Instances (cluster i)
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 2
     - ``spare_<i>_inv_0``, ``spare_<i>_inv_1``
   * - buf
     - ``BUFx4f_ASAP7_75t_L``
     - 1
     - ``spare_<i>_buf``
   * - nand
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - ``spare_<i>_nand_0``, ``spare_<i>_nand_1``
   * - nor
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - ``spare_<i>_nor_0``, ``spare_<i>_nor_1``
   * - aoi
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - ``spare_<i>_aoi``
   * - oai
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - ``spare_<i>_oai``
   * - xor
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - ``spare_<i>_xor``
   * - xnor
     - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - ``spare_<i>_xnor``
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - ``spare_<i>_flop``
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ``spare_<i>_tie``, driving the net ``spare_<i>_low``

The spares are about 1% of the final layout's cells. The final layout of release 1.2
(run r22) has 86,850 standard cells without fill and tap cells, which are the
synthesized cells with their scan flops, about 6,350 hold cells, the clock tree and the
cells of repair. 1% of that is 869 cells, or 72 clusters of 12. The grid below gives
70 clusters, with 840 spare gates and flip-flops (0.97%) and 910 cells with the tie
cells (1.05%). The planned figures are kept in ``flow/targets.toml``.

Grid
~~~~

The spares cover every zone that holds rows, found from the table macros as the clock
stage finds them: the west zone, the eight channels, the central band and the east
zone. Each zone, inside the macro halos, is cut into the fewest equal cells that are at
most 25 um in either direction, and a cluster is placed in the middle of each. In the
east zone the map and count macros cover some of these points. Such a cluster goes to
the nearest point of its cell's rows with room for it, and a cell with less than a
quarter of its area in rows gets no cluster. Four cells under the map get none and the
two beside the count macros are moved west of them.

A cluster is placed as two rows of cells about 4 um long, centred on its point, and
legalization spreads some over up to four rows and 4.8 um. From any point of a zone
cell to its middle is at most half the cell's width plus half its height (Manhattan
distance), and a spare of each type lies within about 2.0 um across and 0.27 um up of
the middle. The table gives the zones' cells and the farthest row point of each from its
cluster.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 18 12 20

   * - Zone
     - Size (um)
     - Cells
     - Cell (um)
     - Clusters
     - Farthest row point (um)
   * - west
     - 15.08 x 194.40
     - 1 x 8
     - 15.08 x 24.30
     - 8
     - 19.8
   * - channel (8)
     - 23.04 x 82.92
     - 1 x 4
     - 23.04 x 20.73
     - 32
     - 21.9
   * - central band
     - 239.95 x 24.24
     - 10 x 1
     - 23.99 x 24.24
     - 10
     - 24.0
   * - east
     - 55.91 x 194.40
     - 3 x 8
     - 18.64 x 24.30
     - 20
     - 24.2, beside the map, whose cells have no cluster

The planned bound is 24.2 + 2.0 + 0.27 = 26.5 um of Manhattan distance from any logic
cell to the nearest spare of each type, and the plan allows 30 um, which leaves 3.5 um
for legalization. ``scripts/check_spares`` measures it between cell centres on the
placed layout in CI and on the final one in the own checks. On the final layout of run
r24 it gives:

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Type
     - Spares
     - Largest distance (um)
     - Logic cell farthest from a spare of the type
   * - inv
     - 140
     - 25.4
     - a hold cell west of the map (278.5, 99.0)
   * - buf
     - 70
     - 23.6
     - a slice register of way 3 (210.4, 111.1)
   * - nand
     - 140
     - 24.7
     - a hold cell west of the map
   * - nor
     - 140
     - 24.0
     - a hold cell west of the map
   * - aoi
     - 70
     - 25.8
     - a hold cell west of the map
   * - oai
     - 70
     - 25.1
     - a hold cell west of the map
   * - xor
     - 70
     - 24.6
     - a hold cell west of the map
   * - xnor
     - 70
     - 24.1
     - a cell of the central band (209.3, 87.6)
   * - flop
     - 70
     - 23.7
     - a write queue register of way 5 (90.3, 87.6)

The cells farthest from a spare are those beside the map, where the grid cells under
the macro have no cluster. Types held once in a cluster (buffer, AOI, OAI, XOR, XNOR and
the flip-flop) give a second spare of the type only in the next cluster, about 45 um
away at worst.

A spare gate adds its own delay, its route and the load on the driver that it takes, 38
to 50 ps at SS for a NAND2 15 um away, OCV included. A path takes a spare gate only with
about 50 ps of setup slack at SS for each gate. The least-loaded choice of the load
unit, the select and the macro reads into the load unit have less, so a change there
needs a new base (Design review chapter, row S-2).

Placement and ties
~~~~~~~~~~~~~~~~~~

The scan stage adds the spares at their grid points after its first global placement
(``flow/spare_clusters.tcl``), before it stitches the chains, and holds them there as
fixed cells through the place stage's global placement. The place stage
(``flow/spares.tcl``) then frees them, its detailed placement legalizes them with the
other cells, and they are fixed again, so that no later legalization moves them.
Legalization moved them by 0.17 um on average and by 1.24 um at most (run r24).

Each cluster's tie cell drives ``spare_<i>_low``, which ties every input of the cluster
low, the flip-flop's ``D`` included, 24 pins in all. The flip-flop's ``SI`` and ``SE``
are on its scan chain, and its ``QN`` drives the next scan input of the chain. Every
other output is left open. The gates, the tie cells and the tie nets are marked
dont_touch in the database, which keeps them through every later stage, so repair
neither removes, resizes nor buffers them. The flip-flops are marked only during the
place stage's repair, because the clock stage moves their clock pins onto the tree, and
a dont_touch cell refuses that. Each drives a scan link, and without the mark that repair
upsized the flip-flop of a long link to an SDFHx2 on a trial placement of the 1.6 GHz
grade, so the stage marks the flip-flops for its repair and clears the mark when it
fixes the spares.

Changed layouts
~~~~~~~~~~~~~~~

A metal-only change lists the spares that it connects, one a line, as ``used INSTANCE TYPE
NET``, where ``NET`` is the net that the spare's output now drives (``QN`` for the flop).
``scripts/check_spares`` reads that list (``make check-spares SPARES_USED=FILE``) and learns
from it, not from the connections, which spares are used. A layout as released has no list,
and a change that takes no spare gives an empty one.

An unused spare keeps every input on its tie net and its output open, as placed. A used
spare has no input on a tie net, and its output drives the listed net, which must have a
load and no other driver. A ``core_clk`` spare flip-flop, used or not, has ``SI`` and
``SE`` on its chain, so a used one differs from an unused one in its ``D``, which is off
the tie net, and in the loads of its ``QN``. The ``cfg_clk`` spare flip-flops that the
scan stage names as off the chains are tied like the gates. The check fails on a listed
instance that is not a spare of the listed type, on a spare that is connected as used but
not listed, on a spare flip-flop off its chain or at the end of one, and on a flip-flop
named as off the chains that is not tied.

The count and mix of the table above still hold with the used spares counted, because a
metal-only change removes no cell. The bound of 30 um to the nearest spare of each type
also holds, used spares included, because such a change moves no cell either. The distance
to the nearest unused spare of each type is reported with the number left, and is not held
to the bound. Every used spare can lengthen it and no metal-only change can restore it, so
a bound there would refuse a correct change. These figures are what the next change reads
to find its spares.

Release 1.4 used 18 spares of clusters 31, 38, 39, 44 to 48, 51 and 52 (ECO chapter). On its
layout the nearest unused buffer is up to 53.7 um from a logic cell, since five of the 70 are
used, and every other type stays within 29.1 um, inside the 30 um of the plan.

The AOI22, OAI22 and flip-flop of each cluster are pin-dense cells, 210 in all, and get
one site of padding on each side like every other pin-dense cell. The manufacturability
report counts the padded spares on a line of their own.

Clocking and scan
~~~~~~~~~~~~~~~~~

Before the clock stage, each spare flip-flop's clock pin is joined to the clock of the
registers around it. Where most registers of its grid cell are ``cfg_clk`` registers it
takes the ``cfg_clk`` net behind the test clock mux, and everywhere else the
``core_clk`` port net. Three clusters beside the control registers take ``cfg_clk``.
The clock stage then hangs each spare flip-flop below the tap of its region like every
other register, so a spare that is put to use changes no clock net. After routing, both
clocks meet the 60 ps skew limit at every corner and in both modes with the spares on the
tree (``core_clk`` 57.3 ps and ``cfg_clk`` 29.9 ps at SS, run r24).

Every ``core_clk`` spare flip-flop is on a scan chain, stitched with the functional scan
flops of its clock, so a change that makes one a register moves only its ``D`` off the
tie net and adds the loads of its ``QN``. The three ``cfg_clk`` spare flip-flops stay off
the chains, wholly tied, because on chain 7 the sign-off's equivalence check left their
next state undecided (run r34). The scan stage names them in its report, and the checks
hold the layout to that list. The scan stage walks each domain's flops as before and
puts each spare flip-flop into the link whose two flops are nearest to it, counted
together, before it cuts the walk into chains of equal length. The chains then keep
their order by location and stay balanced, and the stitching report counts the spare
flip-flops of each chain. A chain that the cut would end on a spare flip-flop ends on
the flop before it instead, because the last flop of a chain drives ``scan_out`` and a
change may make a spare flip-flop the first stage of a synchronizer.

On a trial placement of the 1.6 GHz grade a link into or out of a spare flip-flop spans
4.5 um at the median and 73 um at most, from flop to flop, against 2.1 and 273 um for the
links between functional flops. The Integration chapter, section Test, gives the
chains. ``scripts/scan_chains`` and the floorplan targets check fail on a scan flop on
no chain, ``core_clk`` spare flip-flops included, and on a ``cfg_clk`` spare on a chain,
and ``scripts/scan_chains`` and
``scripts/check_spares`` on a chain that ends on a spare flip-flop. In the functional
mode ``scan_en`` is 0 and nothing reads a spare flip-flop, so equivalence with the RTL
needs no setting for the spares.

Hold repair
-----------

Hold is repaired where the routes that it depends on exist: on global routes in the route
stage, and on the extracted layout in each ECO round, at SS and FF with a margin of 5 ps.
The ECO rounds keep their setup margin of 15 ps through it. The clock stage repairs setup
alone on placement estimates, and its setup repair still pads the hold ends that the tree
leaves short (tools/README.rst, section Log excerpts).

A repair round pads the layout that it sees, and no later round takes a delay cell out when
the layout around it has changed. Up to release 1.2 the completion inputs kept 75 ps (SS)
of hold delay on the ``cpl_valid`` port net so (run r19). The last ECO round therefore ends
with a removal step (``flow/remove_hold_cells.tcl``). Every delay cell of hold repair is a
candidate unless it is on the clock network, drives a port or is dont_touch. Hold is judged
on the extracted wires, with the cell and its two wires set to zero delay, in both modes at
both corners. A cell goes if every hold path through it keeps 10 ps, the repair's 5 ps and
5 ps for the difference between this reading and the sign-off's, since a trial at 5 ps read
-0.3 ps at the sign-off in the shift mode at FF. Cells are taken largest surplus first, in
batches that reach no endpoint in common, each batch timed with every cell taken so far. The
cells are then removed, and one is put back where its driver's setup slack at SS falls below
15 ps (or drops where it was already below) or a slew, capacitance or fanout limit breaks.
Where a completion path still misses setup at SS after that, each delay cell on it is
swapped for an LVT BUFx2, followed where hold needs it by up to as many more LVT buffers as
the cell's size less one (the last as fast as hold allows), and a swap stands only where
every hold path through the cell keeps 4 ps in the functional and the shift mode, each
mode timed with its own constraints as the swap is tried. The 4 ps rest on release 2.1's
layout, where the sign-off read the completion hold 1.9 ps below the flow (run r50). The
round then repairs slews once more, legalizes and routes the changed nets. Since a round's
own routing can make a wire slower than the estimate on which that repair judged it (run
r49, a delay cell 1 ps over its slew limit at the sign-off), the last round extracts its
routed wires, repairs slews once more to a margin of 5%, and routes what that changes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (run r24)
     - Hold cells added
     - Removed
     - In the layout after
   * - clock, by its setup repair
     - 737
     -
     - 737
   * - route, on global routes
     - 5,315
     -
     - 6,052
   * - ECO round 1
     - 495
     -
     - 6,547
   * - ECO round 2
     - 4
     -
     - 6,551
   * - ECO round 3, then the removal step
     - 0
     - 2,962
     - 3,589

Of 6,535 candidates 4,831 had a surplus, 2,962 were removed and 1 put back, in 42 s. The
layout of run r21 had 6,350 hold cells.

The ``cpl_valid`` port net carries one delay cell, an HB1xp67 of 32.3 ps at SS, where the
layout of release 1.1 carried 75 ps. It was the only one there before the step, and the
step kept it, since ``cpl_valid`` has 16.3 ps of hold at FF. The step took the delay cells
behind the port buffer on the worst setup paths instead. The figures are read one corner a
session with the flow's extraction, before and after the step, and by the sign-off of run
r24, against +23.0 ps of setup and 20.5 ps of hold in run r21. In run r23, whose pins the
pin placer had moved, the port net kept three cells (73.8 ps at SS), since the step's own
reading of both corners left ``cpl_valid`` too little hold for any of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``cpl_valid`` paths (ps)
     - Before the step
     - After the step
     - Sign-off
   * - hold at FF
     - 16.3
     - 12.3
     - 16.2
   * - setup at SS
     - +35.8
     - +48.5
     - +41.0

From release 2.0 three rules bind hold repair more tightly, each from a run of the grade
(Design review chapter, rows G-2 and G-3). The completion inputs' nets that fan out to more
than four loads are held while hold is repaired, in the route stage and in each ECO round, so
that every register's own input takes the delay: a cell on ``cpl_valid``'s net of 17 loads
had cost 152 ps of setup at SS (run r32). The shift-mode repair adds 7 ps of hold
uncertainty at the map macro's clock pin, where the sign-off read the write data 3 ps lower
than the flow (runs r27 and r29). After each round's setup repair, a register whose data
input still misses setup on a path from a register or macro, with 40 ps left on its own
paths, is clocked about 15 ps later through a BUFx2 of its own, as the clock tree captures
such paths 55 to 75 ps before their launch at SS. Input ports are left out of that step,
since a later capture there costs hold at FF against the port's minimum delay (run r38).
In release 2.0 one register was clocked later, and the removal step took out 3,186 of 7,476
delay cells (run r40).

Budgets
-------

The port budgets and the macro read budget are derived in the Specification chapter,
section Timing budgets.

Every AXI output comes from a register. The reset gate on the ready and valid
outputs is the port copy of the control reset, a ``core_clk`` register, and a path
launched by it at an edge at which ``cfg_clk`` does not rise has one ``core_clk``
period to the next ``cfg_clk`` edge, 625 - 690 - 20 = -85 ps (-20.3 ps at 1.45 GHz).
The control reset and its copy therefore change only at edges at which ``cfg_clk`` rises, or
while ``cfg_clk`` is held. Their paths to the outputs are timed over two
``core_clk`` cycles, and the RTL assertion ``cfg_reset_moves_on_cfg_edge`` checks the
rule in every simulation.

Timing at 625 ps
----------------

Release 1.4's routed layout, timed at 625 ps with the grade's constraints and nothing
changed, misses on 73 of its 54,576 setup endpoints at SS, by up to 44.2 ps and 993.2 ps
in all (run r26). Hold at FF meets in both modes. The table gives each class of path with
its cause, the fix that the plan takes and the gain expected from it.

.. list-table::
   :header-rows: 1
   :widths: 18 10 34 26 12

   * - Class
     - Worst (ps)
     - Cause
     - Fix
     - Gain (ps)
   * - control to table macro addresses (33 endpoints)
     - -44.2
     - the bank address mux, 13 to 15 levels behind ``init_active`` and the engine's
       registers, with a hold cell of 87 ps after it for the short paths
     - repair at 625 ps from synthesis on (sizing, buffering, SLVT); hold delay on the
       short branches only
     - 60 to 80
   * - completion inputs (16)
     - -23.9
     - 225 ps inside, with hold cells on the port nets and on the net of ``cpl_valid``
       that fans out to 16 registers, and capture 38 ps before the reference register
     - hold delay at each register's own input, never on a net of several loads; no
       added stage
     - 20 to 40
   * - scan inputs in the functional mode (2)
     - -38.2
     - delay cells for hold on ``SI`` paths with 27 to 51 ps of hold to spare
     - hold repair in the layout of the grade
     - 30 to 80
   * - age compare (6)
     - -31.6
     - ``age_limit_core`` fans out to every way's compare
     - sizing and buffering at 625 ps
     - 30 to 60
   * - engine word from the table macros (1)
     - -16.9
     - 90 ps of wire from the macro's read data
     - SLVT on the path's LVT cells, buffering
     - 50 to 80
   * - select (2)
     - -17.4
     - one long wire into an OA211
     - buffering and sizing of that net
     - 40 to 60
   * - hash to macro address (5), write queues (5)
     - -7.9, -8.5
     - the hash's fan-out to 17 set copies, a hold cell on ``init_active``'s tree
     - buffering, hold delay off the shared nets
     - 30 to 60
   * - count loop, stage 1 and stage 2
     - -1.4, +19.1
     - ``row_e4`` drives 26 loads, so its clock-to-output is 121 ps
     - sizing and SLVT on each stage alone, both stages within one cycle each
     - about 30
   * - between the clocks (1)
     - -0.7
     - four weak inverters across the die
     - repeater sizing
     - about 100

The fixes that rest on the repair were judged first, since the flow had repaired at 689.655
ps only. Given 625 ps from synthesis on, the repair closed every class (run r27) with the
floorplan, the regions, the macro places and the clock tree of release 1.4, and the SLVT
share rose from 4.5% to 9.8% of cells. Two limits remained, both met at their cause
(runs r29 and r33): the map macro's write data in the shift mode, whose hold repair now
adds 7 ps of uncertainty at that macro alone (Hold repair), and the completion inputs,
whose nets of more than four loads are left alone by hold repair.

The completion path is the narrowest of the block. Its capture registers sit on an
ungated branch of the tree, which at SS is earlier than the mean arrival that the port
budgets count from and at FF later, so setup at SS and hold at FF bind the same path.
Each ps of delay that hold needs at FF costs about 2.8 ps at SS there, and the path has
about 20 ps between its two limits. The hold repair's delay cells cost the most (an
HB2xp67 about 3.4 ps at SS for each ps at FF, an LVT BUFx2 about 2.3), so the removal step
swaps those left on a completion path that misses setup for LVT buffers, where hold keeps 4
ps in both modes (Hold repair). On the narrow slot's layout of release 3.1 that took the
completion inputs from -27.0 to +2.0 ps of setup in the flow's reading (runs r49 and r52);
release 2.1's paths hold LVT buffers already. The RTL moves that the plan allows (loading
``arrival_data`` at every edge, a register copy of ``init_active`` per way, a per-way copy
of ``age_limit_core``) were not needed for 625 ps and are not made.

Narrow slot (release 3.0)
-------------------------

The next chip gives each copy of the block 27.54 um less width at the same height, and
release 3.0 fits release 2.0's design into that slot. The height stays, because the two
rows of table macros take 168 of the core's 194.4 um, so the width comes out of the
columns. Every script above serves both slots, since each position is computed from the
outline, the macros and the pins. The slot's own values stand in ``flow/narrow/``
(``slot.mk`` with the outline and the zone widths, the pin table and the targets), and
``make SLOT=narrow`` builds it in ``build/narrow``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Step
     - Figure
     - Run
   * - core area at 68%
     - (12,964.3 + 24,495.9) / 0.68 = 55,088.5 um2
     -
   * - width at release 2.0's height
     - 55,088.5 / 194.4 = 283.38 um, rounded up to 5,248 sites: 283.392 um
     -
   * - core
     - 283.392 x 194.400 um = 55,091.4 um2, aspect 1.458, 68.0% at the floorplan
     - r42
   * - die
     - 287.712 x 198.720 um = 57,174.1 um2, 8.7% less than release 2.0's 62,646.9 um2
     - r42

Taking the whole 27.54 um from the four channels would leave each 16.2 um of rows, which a
way's synthesized logic fills alone before scan flops, padding, the tree and repair. The
zones therefore give their width first. The west zone shrinks to the halo beside the
first bank, because the header pins (y 88.8 to 101.2 um) enter the central band, whose west
end takes the input register and the hash (257 um2). The east zone shrinks to the least
row of 14 um between two halos. The channels take the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Column
     - Release 2.0 (um)
     - Release 3.0 (um)
   * - west zone
     - 16.16
     - 1.08, the halo only
   * - table macros, 8 x 16.72
     - 133.76
     - 133.76
   * - halos between ways, 3 x 1.08
     - 3.24
     - 3.24
   * - channels, 4 of
     - 25.24 (23.08 of rows)
     - 23.71 (21.55 of rows)
   * - east zone
     - 22.50
     - 16.16 (14.00 of rows)
   * - map and count macros with their halo
     - 34.33
     - 34.33

A way's fence is its channel and the outer third of the central band beside its two banks,
2,273.9 um2 of rows against release 2.0's 2,414.5 to 2,419.1. The table gives each way's
density, the area of the standard cells whose centre lies in its fence over the area of
its rows, with the scan flops in from placement on and the tree, hold cells and repair
added later (``make way-density``, runs r40, r44 and r46).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Zone
     - Placed
     - Routed
     - Final
   * - ways, release 3.0
     - 69.2 to 71.3%
     - 72.1 to 74.5%
     - 71.8 to 73.8%
   * - ways, release 2.0
     - 65.3 to 67.0%
     - 68.1 to 70.0%
     - 67.5 to 69.6%
   * - table-read fences, release 3.0
     - 74.1 to 74.5%
     - 76.7 to 76.9%
     - 75.9 to 76.7%
   * - free band, west and east of the read fences, release 3.0
     - 48.3%, 37.2%
     - 53.8%, 40.3%
     - 52.0%, 39.8%
   * - east zone outside its fences, release 3.0
     - 25.7%
     - 27.2%
     - 27.0%

The ways grow from placement to the final layout by about 2.5 points in both slots, so
no way approaches the 79% that the plan allowed. The spare grid of the slot has 56
clusters, since the west zone holds none and the channels are narrower, and every spare
type stays within 30 um of every logic cell.

Global routing of release 3.0 (run r44) uses 21.7% of the slot's capacity, against
19.4% in release 2.0, and leaves no gcell over the capacity of a layer. The tightest area
lies in the central band west of the table-read fences, at 116% of what the detailed
router can fill there, and 2.5% of the die is above 100% (2.2% in release 2.0). The
detailed route had no violation. The picture gives the use of each gcell in its fuller
direction from the database's own global routes (``make congestion-picture``), macros
dimmed, fences outlined.

.. image:: congestion_narrow.png
   :alt: routing use per gcell of release 3.0's routed layout, hottest along the central band and beside the map macro
   :width: 100%

Timing was judged at each stage against release 2.0's run of the same flow. The first
layout of the slot (run r42) met every class after the ECO rounds, but its sign-off (run
r43) failed on the port skew of eleven header registers, which placement had taken 160 to
200 um east of their pins on the header gate's branch. Where the slot leaves no west zone,
the header registers and their gate now have a fence 12 um wide at the west end of the
band's middle third, beside the header pins (section Zones), and the figures below are of
that layout (run r44), whose ECO rounds also take out the west column's clock buffer, left
without a load (run r46). The east-west paths from the hash to the ways' addresses and from
way 0's words to the select shortened by up to 27.5 um, while the completion path kept its
length.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 3.0, WNS / TNS (ps)
     - Release 2.0, WNS / TNS (ps)
   * - placement, ideal clocks
     - +25.8 / 0
     - -0.4 / -0.7
   * - global route, before repair
     - -28.5 / -131.9
     - -57.5 / -962.8
   * - global route, after repair
     - -7.9 / -19.6
     - -26.2 / -460.8
   * - detailed route, extracted
     - -16.9 / -342.7
     - -29.7 / -544.6
   * - after the ECO rounds
     - +6.6 / 0, hold +8.7
     - +5.4 / 0, hold +3.7

The band trunk, routed again in the first ECO round once the west column's buffer was
taken out, brought the latest ``core_clk`` sink 12.7 ps later at SS, so the final layout's
skew there is 64.4 ps against the limit of 60 (run r46), while run r44's layout, which kept
that buffer, had 53.4 ps. Release 3.1's layout of the mended RTL, with the same flow, has
57.2 ps (run r52). The figures of this section are release 3.0's unless a run of release 3.1
is named.

The classes of path (Timing at 625 ps) all pass on the slot's final layout with the
flow's extraction (``make timing-classes``). The table gives the worst slack in ps of each
class in both slots.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Release 3.0
     - Release 2.0
   * - headers in
     - 10.3
     - 44.4
   * - ``hdr_ready`` out
     - 124.0
     - 80.7
   * - completions in
     - 9.1
     - 10.6
   * - decisions out
     - 93.2
     - 80.3
   * - scan, reset and ``cfg_phase`` ports
     - 11.8
     - 3.9
   * - between the clocks
     - 66.0
     - 47.8
   * - macro read to slice register
     - 54.2
     - 48.4
   * - macro read to engine word
     - 5.7
     - 22.9
   * - count loop, stage 1 and stage 2
     - 40.7, 39.8
     - 13.1, 44.8
   * - select
     - 23.6
     - 37.4
   * - hash to macro address
     - 31.6
     - 28.6
   * - write queues
     - 12.8
     - 16.9
   * - control to table macro inputs
     - 14.6
     - 11.0
   * - load and least-loaded
     - 43.3
     - 78.4

The header inputs keep little margin in both slots. Their capture registers sit on the
gated header branch, 55 ps earlier at SS than the mean arrival that the port budgets count
from, so their input paths carry hold delay (245 ps of cells on ``hdr_data[18]``, against
201 ps on release 2.0's worst). The table words' path to the engine is the slot's closest
class, 17 ps below release 2.0's, its worst from way 0's first bank to the table-read
register, launched 67.5 ps after that register's clock.
