Clock tree and routing
======================

Runs r04a to r04f built the clock stage on the placed 8-way netlist and routed it. Each started from
the placed database of the RTL current at the time, so the netlists differ between runs. The clock
figures of r04a and r04b are the clock stage's own estimates at SS with the late derate; the others
are read on the routed layout with extracted parasitics. The divider branch is left out of every
core_clk figure, since it is clocked at the root by design.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow
     - DRC
     - core_clk insertion / skew (ps)
     - cfg_clk insertion / skew (ps)
     - Cell area (um2)
   * - r04a, tree builder below tap buffers
     - clock
     - not reached
     - not reached
     -
     -
     - 496 (estimate)
     - 808 (estimate)
     -
   * - r04b, trunk rule in the estimates
     - clock
     - -198 / -147,474
     - -43 / -554
     -
     -
     - 417 (estimate)
     - 756 (estimate)
     - 17,025
   * - r04c, no tap level, divider path at the root
     - route
     - -16.3 / -108
     - -10.3 / -714
     - 0
     - 0
     - 400.4 / 80.7
     - 411.4 / 21.7
     - 16,950
   * - r04d, own trees below the taps
     - route
     - -24.3 / -99
     - -6.2 / -61
     - 0
     - 0
     - 533 late at SS, skew not measured
     - 539 late at SS
     - 18,828
   * - r04f, gates copied, own layer range for trunks
     - route
     - -42.0 / -753
     - -2.7 / -9.9
     - 0
     - 0
     - 470.3 / 140.1
     - 439.2 / 57.8
     - 18,241

Setup and hold are the worst of SS and FF, after the route stage's repair. Overflow is that of
the global route after its last round of rerouting, and DRC the router's count at the end. Cell area
is the design area less the macros. The r04d clock figures are the route stage's latest late
arrival, derate included, since the clock report was not run on that layout.

Clock tree
----------

The trunk is placed by script: a root buffer beside the core_clk pin, one buffer on the central
band above it, and one buffer per column on the band (the west zone, the four channels and the east
zone). Each column buffer drives the clock gates of its regions and one buffer for each region's
ungated registers. Every gate and every such buffer is a tap, and a round of delay cells ahead of the
early taps balances them, because gated branches come out late by the gate's own delay.

In r04a the tree builder below the taps stacked five levels of buffers under each gate of a write
queue entry (137 registers), 135 to 150 ps from the gate to its registers, and a band buffer drove
110 um of M6 with a 128 ps slew at the far column. Giving the trunk nets their rule before the first
estimate (r04b) took 30 ps off the trunk, and leaves of 32 registers at a 60 ps slew took 40 ps off
each gate's tree.

cfg_clk was 300 ps later than core_clk in r04b. The divider's output drove its own logic at the old
place of the divider, 100 um away, with a 259 ps slew, and the inverter between the divider and the
cfg_clk source buffer stayed there too. r04c moved the whole source path to the root, in LVT, and
hung the divider's logic behind a buffer; cfg_clk then met 450 ps with 39 ps in hand::

    clock_report: lemur_rpd_func slow core_clk sinks 24563 insertion 400.4 ps (limit 380) skew 80.7 ps (limit 60) MISSED
    clock_report: lemur_rpd_func slow cfg_clk  sinks   417 insertion 411.4 ps (limit 450) skew 21.7 ps (limit 60) met

core_clk missed both limits in r04c. The tree builder's five levels under each gate cost 150 ps on
the routed layout against 100 ps in its estimate, and the balance, made on placement estimates,
drifted by 60 ps once the trunk was routed and extracted.

From r04d the stage builds the trees below the taps itself, by halving each tap's registers along
the longer side into groups of at most 32 within 24 um. With the RTL of that run the placement had
spread the registers of a queue entry over several regions: entry 10 of way 0 had 105 registers in
its channel and 32 in the east zone, 230 um away. Such a tree needs four or five levels, and the
latest taps reached 500 ps. r04e copies each gate into every region that holds 16 or more of its
registers, 342 to 360 copies, which brought the estimate back to 396 to 449 ps, still over the
limit, because the registers below 16 in a region stay on the first gate's tree. On the routed
layout of r04f (SS, functional mode)::

    clock_report: lemur_rpd_func slow    core_clk sinks 25411 insertion  470.3 ps (limit 380) skew 140.1 ps (limit 60) MISSED
        earliest u_lookup.g_way[4].u_way.u_queue.entry_word[0][5]$_DFF_P_/CLK, latest u_ingress.head_group_e0[3]$_DFF_P_/CLK
    clock_report: lemur_rpd_func slow    cfg_clk  sinks   417 insertion  439.2 ps (limit 450) skew  57.8 ps (limit 60) met

At TT the core_clk figures were 380.7 and 132.9 ps, at FF 331.1 and 139.8 ps, and cfg_clk met both
limits at every corner. The shift figures of that run covered only the ungated registers, since the
timer passes no edge through a gate whose test enable is held at 1; the report now lets scan_en free
for the measurement.

Hold
----

The clock stage's hold repair at SS and FF added 17,700 to 19,500 buffers and stopped at its buffer
limit, and the route stage added 4,400 to 6,800 more. Most of the ends are scan inputs: neighbours in
a chain sit under different taps, and the unbalanced taps of these runs left tens of ps of skew
between them. The macro inputs, the planned 2,628 delay cells, are a small part of the count.

Manufacturability
-----------------

``scripts/check_manufacturability`` on the routed DEF of r04d found every one of the 26,221 pin-dense
cells padded and the 1,240 reserved M7 tracks (of 4,957) empty, and so it did on r04f (26,482 cells,
1,230 of 4,919 tracks). The clock-trunk rule failed: all
1,648 trunk nets had some wire on M2 to M5, 14,846 um in all against 66,871 um on M6 and M7, and 519
of them more than 10 um. The router's clock layer range leaves out nets that reach a clock gate, and
those reach one through every trunk buffer, so from r04e each trunk net also gets its own layer
range. In r04f that left 1,704 um on M2 to M5 against 69,574 um on M6 and M7: 352 nets had more
than 1 um below M6 and 14 more than 10 um, mostly the ways from M6 down to the cells' M1 pins.

The double width of the trunk rule cannot be drawn on this kit. The width table of M6 and M7 allows
0.032 um and then 0.160 um, and the router wrote 39,522 um of 676 trunk nets back at the least width,
without the rule's spacing (DRT-9919, DRT-9973). The rule now keeps the width and doubles the
spacing.

Not run
-------

The GDS merge, the picture of the routed layout, the ECO stage and sign-off's slack, electrical and
clocks checks were not run on these layouts, because the clock tree still misses its limits.
