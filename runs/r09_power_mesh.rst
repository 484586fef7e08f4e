Power mesh over the whole core
==============================

Run r08 read 37.1% static drop on VDD and 26.2% on VSS. The grid had M9 straps over the cells and
M8 only over the macros, so an M9 strap without a bump reached the others only through the M2
rails. The pdngen tool stops with PDN-0179 ("Unable to repair all channels") as soon as M8 shares
a grid with the followpin rails, in one pass or in a second pass after the rails.

The new grid keeps pdngen for the rails, the M9 straps (now 2.3 um wide) and the macros, and then
draws an M8 strap of 0.2 um over every rail position across the whole core with odb, VDD over VDD
rails. Each strap takes in the rail stacks of its own net and so reaches M9 through their V8 cuts
without new vias. Over each macro, pdngen draws the same M8 pattern and M7 straps on the middle
tracks between reserved tracks, with stacks from the macro's M4 pins. The single V8 cuts of rail
stacks next to a macro's cut arrays broke cut spacing (3,107 markers of the router's check on the
bare grid) and are taken out. The router's check then finds no marker on the grid.

The bumps are modelled as 16 um pads from this run on, each feeding every M9 strap of its rail
under it at points 4 um apart; r06 and r08 fed one point a bump. Each grid was judged first with OpenROAD's own drop analysis on the routed database of r08 with
its wires taken off, the powers of r08's sign-off power run and the bump points of
``scripts/bump_points``, then by a full layout in a build of its own.

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimate VDD / VSS
     - Layout
   * - r08 grid, one point a bump
     - 37.3% / 30.7% (r06)
     - meets timing (r08)
   * - M8 over the rails, macro M8 apart from the rows' straps
     - 4.8% / 5.6%
     - not laid out
   * - M8 continuous over rows and macros, macro M7 on every second middle track
     - 1.35% / 2.33%
     - routed, -126.0 ps after the ECO rounds
   * - the same, macro M7 on every sixteenth middle track
     - 1.44% / 2.33%
     - stopped: 61 M6 shorts
   * - the same, stacks on the M5 and M6 tracks, 2 um from the macro edges
     - 1.66% / 2.33%
     - stopped: 65 markers, 49 of them M6 shorts
   * - the same, one M7 strap a net a macro
     - not run
     - stopped: 66 markers
   * - no M7 straps: M9 straps down to the macro pins as the plan has it, M8 as above but cut
       around the macro stacks
     - 6.83% / 8.49%
     - not laid out
   * - every sixteenth track, on the tracks, 2 um clear, M5 and M6 over the macros at 80% for
       the global router
     - 1.66% / 2.39% (routed)
     - routed with no marker, -13.7 ps after the ECO rounds (r10)

The estimate with M8 only over the rows showed drops of 15 to 21 mV in whole channels: a channel's
M8 straps ended at the macro edges, and the channel's M9 straps without a bump were fed only along
their length from the central band. With the straps continued over the macros the channels read
2 to 5 mV.

The dense macro stacks cost timing. Each stack from an M4 pin puts a landing on M5 and M6, and the
table-read nets from the south macros to the read mux in the south-west run over the south macro
row on M6::

    u_lookup.g_way[7].u_way.g_bank[1].u_ram.u_macro/rd_out[121]  78.63 fF  456.10 ps to _099220_/Y
    u_lookup.row_data[1][121]/D   slack -150.96 (after detailed routing)

The way 7 read net grew from 287 um (r08) to 351 um. With stacks on every sixteenth track the
global route met timing better (-28.9 ps against -61.3 ps for r08's layout before repair), but the
detailed router left shorts on M6 beside the macro pins and over the south macro row
(``an obstruction takes the tracks``). Putting the stacks' M5 and M6 cuts on the routing tracks
and keeping them 2 um from the macro edges did not clear them, nor did fewer straps. The global
router counted the tracks over the macros as free; with 20% of M5 and M6 over each macro taken off
its capacity (``set_global_routing_region_adjustment``), detailed routing ended with no marker.

The plan takes the macro pins straight up to the M9 straps. That was tried last: with one column
of cuts on the middle track under each M9 strap and 2 um kept clear of the macro edges, a count
macro (8.5 mW through 8.36 x 28 um) reaches only one or two M9 straps, and the estimate read
6.83% and 8.49% at ``u_load.u_count_high``. A wider via array under an M9 strap would cross the
reserved M7 tracks. So the macros keep their M7 straps, which stand only over the macros, where no
row lies below and the reserved tracks stay free, and the floorplan targets allow supply straps on
M7 there and nowhere else.

With that adjustment the global router's final report counts overflow against the reduced
capacity (1,443 tracks on M6 over the macros in this run) while no gcell edge is short of real
tracks (``0 edges short of tracks``), and detailed routing starts from there.
