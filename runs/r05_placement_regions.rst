Placement regions, scan order and the routed block
==================================================

Runs r05a and r05b placed the 8-way netlist with each way held in its channel during global
placement, stitched the scan chains by clock tap, and rebuilt the clock tree on that placement.
r04f, the last run of the clock tree and routing record, is the reference. Setup is read at SS
and hold at FF, after the route stage's repair, with extracted parasitics. The clock figures are
those of ``scripts/clock_report.tcl`` on the routed layout at SS in functional mode.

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
   * - r04f, before
     - route
     - -42.0 / -753
     - -2.7 / -9.9
     - 0
     - 0
     - 470.3 / 140.1
     - 439.2 / 57.8
     - 18,241
   * - r05a, every zone a region
     - global route
     - -281.3 / -146,130 (global route)
     - +6.2 / 0 (global route)
     -
     -
     - 341 latest tap (estimate)
     - 365 latest tap (estimate)
     -
   * - r05b, ways and control only
     - route
     - -0.9 / -0.9
     - +2.4 / 0
     - 0
     - 0
     - 350.2 / 56.2
     - 367.9 / 33.6
     - 16,375
   * - r05d, after three ECO rounds
     - ECO
     - +5.0 / 0
     - +9.5 / 0
     - 0
     - 0
     - 350.2 / 56.1
     - 367.8 / 33.6
     - 16,403

Cell area is the design area less the macros. The r05b layout fills 68% of the core, macros
included, against 62% at the start.

Placement regions
-----------------

In r04f the placer spread the registers of each way over the die, so a queue entry's gate drove
registers in several regions and the tree below it took four to six levels. The floorplan stage now
labels every cell with a zone: the registers by their instance path, and the synthesized logic by a
vote of the cells on its nets of up to 24 pins, where four fifths must agree. Each way's cells are
kept in a fence over its channel and the outer third of the central band on its side, and the
control block (AXI slave and control registers) in a fence in the east zone below the count macros.
The fences hold only for global placement and are then removed, so that repair, the clock tree and
the hold buffers move cells only a short way. The AXI pins moved to the south edge under the east
zone, beside the control block.

The channel width now follows from the cell area per way. The zones take what their logic needs at
a density of 0.4 over the core height, and the channels share the rest, which gave a west zone of
16.16 um, channels of 24.69 um and an east zone of 24.40 um (21.41, 21.41 and 32.12 um before). Each
way's 1,530 to 1,560 um2 of cells fills 63 to 65% of its fence.

r05a also fenced the west and east zones, which closed them to every cell without a zone. The placer
then had nowhere for logic shared by several ways, a tied vote sent it to way 0, and the placer's own
repair had no room for its buffers (GPL-0303). The paths between ways and the select logic were torn
across fences::

    u_lookup.u_select.look_worker_e4[2]/D                -281.25   (global route, after repair)
    u_lookup.g_way[0].u_way.g_bank[1].u_ram.u_macro/addr_in[3]   -277.22
    u_lookup.g_way[1].u_way.u_queue.u_front_gate.u_cell/ENA      -275.43

r05b keeps fences for the ways and the control block only. The west and east zones and the middle
third of the band are free, and a cell without a clear vote is placed there by its wires. The
placer's own repair is left out, because its buffers would belong to no fence, and a setup repair
after the fences are removed takes its place. Placed timing went from -220 / -18,482 ps (r04f) to
+32.4 / 0 ps.

Scan order
----------

Chains were cut into vertical strips and walked as snakes, so neighbours in a chain often sat under
different taps, and most of the 26,500 hold buffers of r04f were on scan inputs. The scan stage now
walks the flops in bins of one fence and one clock gate (or none), fences west to east and bins south
to north, and cuts the walk into seven core_clk chains of 3,625 or 3,626 flops and one cfg_clk chain
of 417. The clock stage added 3,275 hold buffers and the route stage 3,217, 6,492 in all. How many
of them serve the macro inputs was not counted.

Each scan_out is now the last flop's output ANDed with scan_mode, so the port is low in functional
mode whether or not that flop is reset. That was preferred to ending each chain on a reset register,
which would tie the chain order to which registers the RTL resets. The scan tracer of the shift
simulation and the floorplan check follow a chain through that gate.

Clock tree
----------

With each way's registers in its channel, only 74 gates were copied into a second region (342 to
360 in r04e and r04f), and the trees below the taps took one or two levels, with four in one case.
The latest core_clk tap was 336 ps in the clock stage's estimate (396 ps in r04f). On the routed
layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core_clk insertion / skew (ps)
     - cfg_clk insertion / skew (ps)
   * - functional, SS
     - 350.2 / 56.2
     - 367.9 / 33.6
   * - functional, TT
     - 264.9 / 51.1
     - 264.5 / 21.5
   * - functional, FF
     - 218.1 / 51.2
     - 205.9 / 14.9
   * - shift, SS
     - 351.1 / 57.1
     -
   * - shift, TT
     - 264.9 / 51.1
     -
   * - shift, FF
     - 218.1 / 51.2
     -

Every limit is met (380 ps and 450 ps of insertion, 60 ps of skew), with 3 to 9 ps of skew in hand.
The skew is set by the gated taps of way 0, the farthest from the root, against the ungated
registers of way 6 nearest it.

Routing
-------

The global route ended with no gcell edge short of tracks, and the router with no violation and no
antenna fault. Setup at SS missed by 0.9 ps on one end, ``u_lookup.row_data[1][111]/D``, and hold
was met at both corners (+2.4 ps at FF, +22.0 ps at SS). The flow from synthesis to the routed DEF
took about 5 minutes.

ECO rounds
----------

``make eco`` ran one round of repair on the routed database, timed with its own extraction. It had
failed on the padding check: every placed cell was locked around legalization, so new cells were
left against padded neighbours (84 padding misses, DPL-0033). The round now legalizes the new cells
among the rest with a displacement of at most 10 um, which moved no cell more than 1.5 um. It added
365 hold buffers and mended the one setup end, and the router finished with no violation and no
antenna fault. The clock figures of that layout equal those of the routed run within 0.1 ps.

Sign-off's slack, electrical and clocks checks on that layout (r05b after one ECO round) gave::

    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 2 pins over; worst u_cfg_clock_mux.u_select/A2 0.3918 ns (at most 0.32)
          fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
    OPEN  slack        47 of 48 items passed
          fail hold/shift/FF: -0.000954 ns, u_registers.g_stage[5].word[9]/QN to
               u_decision.u_map.u_macro/wd_in[169]; 2 of 54465 endpoints miss

Setup passed at every corner and mode. The two electrical misses come from the new gates at
scan_out: they hang on the scan_mode net, which case analysis holds at 0, so no repair buffered it
and its slew at the test clock mux reached 392 ps; and ``buffer_ports`` had passed over the scan_out
ports behind a gate held at 0. The hold miss is a shift-mode path into the map macro, which the
flow's functional constraints do not time.

The ECO script now first repairs hold under the shift constraints, then reads the functional ones
again, puts a buffer on each scan_out port that has none, and repairs the scan_mode net with its case
analysis lifted, before the functional setup and hold repair. A second round with that script on
the first round's database (r05c) added 123 hold buffers and 12 buffers and resized 4 cells.
Sign-off then passed the electrical checks (13 of 13) and hold in every mode, and left one setup
end::

    OPEN  slack        47 of 48 items passed
          fail setup/func/SS: -0.002367 ns, cpl_data[15] to u_load.arrival_data[15]/D; 1 of 54465 endpoints miss

The flow's own extraction had that path at +1.1 ps, so sign-off reads a completion input about
3.5 ps later. The setup repair of the ECO round now keeps a margin of 5 ps, and a third round (r05d)
on r05c's database brought the flow's worst setup to +5.0 ps with 4 more hold buffers.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - DRC
     - Cell area (um2)
   * - r05b, routed
     - -0.9 / -0.9
     - +22.0 / +2.4
     - 0
     - 16,375
   * - r05b, one ECO round
     - +5.1 / 0
     - +27.5 / +8.9
     - 0
     - 16,396
   * - r05c, second ECO round
     - +1.1 / 0
     - +30.8 / +9.5
     - 0
     - 16,403
   * - r05d, third ECO round
     - +5.0 / 0
     - +31.8 / +9.5
     - 0
     - 16,403

The figures are the flow's, at the end of each round. The clock figures stay within 0.7 ps of
those of the routed run through all three rounds. Sign-off's slack and electrical checks on r05d::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        48 of 49 items passed
          fail pending/*: nothing fails under the pending row lemur_rpd:slack: remove the row
    figures: period_ns=0.68966 setup_slack_ns=0.005102 hold_slack_ns=0.009578

Setup and hold are met in both modes at every corner; the one failure is the stale pending row.

Clock trunks
------------

``scripts/check_manufacturability`` now tells the via-stack landings apart: a trunk wire below M6
that lies within 0.1 um of the outline of a cell on its net is where the stack from M6 lands on that
cell's pin, and it is counted apart and is no miss. Every other wire below M6 is still a miss, and
the hand-written broken layout in tests/cases still fails on it. On the layout of r05b after one ECO
round::

    clock trunks: 585 of 1935 clock nets, wire M2 3.2 um, M3 50.1 um, M4 19.0 um, M5 853.2 um, M6 6303.8 um, M7 12661.7 um
    clock trunks: via-stack landings within 0.1 um of the cells they join, on 584 nets: M2 38.0 um, M3 47.8 um, M4 33.7 um, M5 50.5 um

Routed trunk wire below M6 fell from 1,704 um on 1,648 trunk nets (r04f) to 926 um on 585, with
170 um of landings apart, so the rule is still missed. 100 nets have more than 1 um below M6 and 43
more than 5 um, and nearly all of it is M5: vertical runs of the column nets and of the nets from
the clock gates to their leaf buffers along the channels, up to 47 um long. The router reports
those nets itself (DRT-9860: 142 nets miss the layers of set_net_routing). Why it leaves M7 there
was not found; the double spacing of the trunk rule beside the reserved tracks, and the supply stacks
that cross M7, are the likely limits. Trunk buffers placed under free M7 tracks were not tried.

Grid change
-----------

One rebuild ran the same flow with the power grid then in the checkout (0.72 um M9 straps at half
the pitch, M8 straps over the cell rails, and M7 straps over the count macros). It routed with
setup -11.2 / -39.9 ps at SS and hold -7.8 / -21.0 ps at FF before any ECO round, and core_clk at
382.8 ps of insertion and 76.7 ps of skew at SS, the latest sinks in way 6. That layout was set
aside, and the figures above are all with the grid of the last commit. The denser grid is likely to
take the clock tree back over its limits, and its cost should be judged at global route before it
is adopted.

Not run
-------

The layout handed on is r05b's routed database after three ECO rounds; the current ECO script in a
single round on a fresh route was not run. Sign-off's clocks check ran on the first round's layout
only (13 of 13 passed), and the clock report on every round. Equivalence, the grid,
IR drop, DRC, LVS and the rest of sign-off were not run on these layouts. The scan shift and
four-state simulations passed on the netlist of r05d.
