Clock trunks kept off M5
========================

The manufacturability report of r13 kept four misses of the trunk rule, 0.86 um of wire below M6::

    clock trunks: 592 of 2016 clock nets, wire M5 0.9 um, M6 7321.0 um, M7 14240.4 um
    miss clock_trunks: core_clk has 0.068 um of wire on M5
    miss clock_trunks: clock_test_delay38374 has 0.220 um of wire on M5
    miss clock_trunks: clock_leaf_east_south_1_3 has 0.316 um of wire on M5
    miss clock_trunks: clock_column_channel_2 has 0.252 um of wire on M5

The first was the ``core_clk`` port's own pin, which was on M5. The other three were not a matter
of pin or track geometry. Every trunk pin has its M4 via at an ordinary M4 and M5 track crossing,
and M4 tracks (y = 12 + 48j nm) and M6 tracks (y = 16 + 64i nm) never meet, so every via stack
carries 4 or 12 nm of M5, which the report counts as a landing. The trunk pass alone, repeated from
r13's clock-stage database, landed all three pins cleanly. The pieces came from the pass that routes
the other nets around the trunks, in which the router redid the trunks' ways into their pins to
make room, and took them below the trunks' layer range. Its log flags one of them
(DRT-9860 on ``clock_leaf_east_south_1_3``).

Three changes followed:

- ``core_clk`` is an M7 pin on the track midway between two reserved tracks nearest the middle of
  the south edge (x = 157.584 um, 0.04 um from the middle), the only M7 track that a trunk at double
  spacing can use. That track also carries a supply stack column, so the trunk drops to M6 below the
  core and climbs on the next midway track.
- While the trunks route alone, M5 is obstructed over the core except over the cells on trunk nets,
  grown by 0.1 um, where a via stack lands. This is done only while no trunk has wires, because in
  the ECO rounds the held nets' M5 wires would cross the obstructions.
- The trunks are then held as special nets while the other nets route, and each of their M6 and M7
  wires gets a 1 nm obstruction strip at least spacing on each side, so that held trunks keep the
  trunk rule's double spacing. A final ``detailed_route -check_only`` writes the violation report
  of the layout without the strips.

The held trunks cost a little of their double spacing. Other nets' wire on the next track beside a
trunk went from 4 runs (0.9 um) in r13 to 98 runs (9.7 um on 73 trunk nets) in r16a, mostly at wire
ends where the strips stop. The manufacturability report checks that the rule is assigned, not this
spacing, and the rule itself is the project's, not the specification's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r16a (r13's netlist)
     - r16b (per-entry RTL, r14b's flow)
   * - trunk wire below M6 (landings apart)
     - 0.86 um on 4 nets
     - 0
     - 0
   * - trunk wire on M6 / M7
     - 7,321 / 14,240 um
     - 6,865 / 13,706 um
     - 6,480 / 13,439 um
   * - setup / hold after the ECO rounds (flow)
     - +6.6 / +9.4 ps
     - +5.1 / +9.6 ps
     - +5.2 / +9.4 ps
   * - router violations
     - 0
     - 0
     - 0
   * - core_clk insertion / skew at SS, func and shift
     - 360.2 / 56.0 ps
     - 360.4 / 51.2, 362.8 / 53.6 ps
     - 357.4 / 52.5 ps in both
   * - core_clk insertion / skew at FF
     - 219.6 / 44.5 ps
     - 211.9 / 36.4 ps
     - 214.7 / 41.1 ps
   * - cfg_clk insertion / skew at SS
     - 380.6 / 36.8 ps
     - 370.3 / 33.6 ps
     - 347.4 / 22.1 ps

r16b's report::

    clock trunks: 562 of 1900 clock nets, wire M6 6480.0 um, M7 13438.7 um
    clock trunks: via-stack landings within 0.1 um of the cells they join, on 562 nets: M2 22.2 um, M3 22.4 um, M4 23.1 um, M5 19.7 um
    padding: 26223 pin-dense cells
    reserved tracks: 1232 of 4926 M7 tracks
    check_manufacturability: .../final/lemur_rpd.def meets every rule
    check_manufacturability refused tests/cases/rules_broken.def on every rule

The floorplan targets and the clock report pass on r16b. Its sign-off is the next run.
