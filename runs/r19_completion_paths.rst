Completion paths
================

The worst setup path of release 1.0 was a completion input, ``cpl_valid`` into the arrival register
``u_load.arrival_data[2]``, at +8.4 ps at SS. No region, pin plan or buffering plan governed it. The
arrival registers load ``cpl_data`` under an enable mux (an AO32 per bit) whose select is
``cpl_valid``, the input with the least budget of the block: 380 ps of input delay in a 689.7 ps
period. Run r19 read the path on the r17 layout, found that most of it was hold delay that did not
belong there, and changed the flow at that cause.

The path before
---------------

The r17 layout rebuilt from main, read at SS with the sign-off's constraints and the flow's
parasitics (+5.4 ps here, +8.4 ps in the sign-off's own extraction)::

    737.5  input external delay (380 ps after the mean clock arrival, 357.5 ps late)
    742.6  cpl_valid (in)                       pin at (281.1, 198.6) um, north edge
    763.6  hold34678/Y   BUFx6f_ASAP7_75t_L     hold delay on the port net, added by the clock stage
    784.4  hold38853/Y   BUFx2_ASAP7_75t_L      hold delay on the port net, ECO round 1
    810.4  input19/Y     BUFx3_ASAP7_75t_SL     port buffer, fanout 7
    842.9  load_slew25023/Y BUFx6f_ASAP7_75t_SL fanout 10
    878.7  _105298_/Y    AO32x1_ASAP7_75t_SL    enable mux of bit 2
    909.9  hold38850/Y   HB1xp67_ASAP7_75t_R    hold delay behind the mux, ECO round 1
    942.1  hold39261/Y   HB1xp67_ASAP7_75t_R    hold delay behind the mux, ECO round 1
    942.2  u_load.arrival_data[2]/D             at (274.6, 150.9) um, 48 um south of the pin
           slack 5.4 (required 947.6, capture clock 294.9 ps early, setup 17.0)

Of the 206 ps from the port to the register, 105 ps were hold cells: two on the port net, shared by
all sixteen bits, and two behind the mux of bit 2 alone (one or two behind each other bit). Hold
repair walks a failing hold path from its start and puts a delay cell on the first net whose setup
slack can pay for it, with no setup margin of its own. The short hold paths into the arrival
registers are those of ``cpl_data[i]``, through the same mux, so the net behind the mux served
them, and every cell put there also sat on the enable's setup path. The clock stage and the routing
stage padded the port net, the first ECO round's setup repair then sized one of those cells up, and
its hold repair padded the ports and the nets behind the muxes again. Nothing removes a delay cell
that a later layout no longer needs. At FF the same registers kept 19.2 to 47.7 ps of hold slack
against a repair margin of 5 ps.

The data ports' own port buffers had become HB2xp67 and HB3xp67 delay cells, so each
``cpl_data`` path already carried its own hold delay ahead of the mux. Placement put the registers
48 um from the pins, by the load unit's other logic.

The fix
-------

- The nets from the enable muxes to the arrival registers' ``D`` pins are set don't-touch after the
  port buffers are inserted (``flow/place.tcl``). Hold repair passes over a don't-touch net, so the
  delay for each data bit goes on that bit's own input, and the delay for ``cpl_valid`` on its
  port net, once for all bits.
- The arrival registers (with ``arrival_valid`` and ``event_discarded``) have a placement region
  under the completion pins, 12 x 5.4 um at the north edge, found from the pins' positions
  (``flow/regions.tcl``). It holds 58 cells of 10 um2 and guides global placement, as the other
  regions do.

The floorplan stage sizes its zones from the same labels, and the completion registers now count
in no zone there. The east zone came out 0.15 um narrower (22.35 um) and each channel 0.04 um wider,
so the table macros moved by up to 0.16 um. The grid stage then took 7,488 supply shapes off the
reserved M7 tracks against 3,744 before, and the static drop stayed at 1.75% and 1.72% (run r21).

With these two alone (r19a) the completion paths rose to +24.0 ps at sign-off, but the worst path
became the address input of a table macro, ``u_lookup.g_way[2].u_way.g_bank[0]`` ``addr_in[0]``,
at +5.7 ps. The flow's extraction had read that path at +14.7 ps, 9 ps better than the sign-off's.
The address paths end in a hold cell at the macro pin, driven over a long wire. The ECO rounds
repaired setup to a margin of 5 ps, set when the sign-off had read a completion input 3.5 ps later
than the flow, and their hold repair could then spend setup slack down to zero. The ECO rounds now
repair setup to a margin of 15 ps, and their hold repair keeps that margin (r19b,
``flow/eco.tcl``). The clock and routing stages are unchanged.

The path after
--------------

r19b, in the same reading as above::

    737.0  input external delay
    738.4  cpl_valid (in)
    760.8  hold39543/Y   BUFx2_ASAP7_75t_L      hold delay on the port net
    813.2  hold39544/Y   HB2xp67_ASAP7_75t_R    hold delay on the port net
    846.2  input19/Y     BUFx3_ASAP7_75t_SL     port buffer at (282.7, 195.5) um, fanout 20
    879.9  _082682_/Y    INVx1_ASAP7_75t_SL     fanout 9
    914.3  _098800_/Y    AO32x1_ASAP7_75t_L     enable mux of bit 5
    914.3  u_load.arrival_data[5]/D             registers at x 279.4 to 282.6, y 191.2 to 195.5 um
           slack 20.6 (required 934.9, capture clock 291.3 ps early, setup 26.0)

No delay cell lies behind a mux. The 75 ps of delay on the port net is still more than the final
layout needs (hold slack 20.5 ps at FF on these registers), since the first ECO round added it
against the routed layout before the later rounds changed it. The arrival registers are clocked
23 ps before the mean arrival at SS, which costs their setup as much again.

Figures
-------

Setup, hold and the completion and address paths are the sign-off command's
(``--only slack,electrical,clocks``, every item passed in each run). The rows and the headers are
not among the paths that its report lists, so they are read from the sign-off's SS parasitics in a
timing session of the routed database with the functional constraints. The design area is the
flow's, with the macros.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow change
     - Setup WNS at SS
     - Completion
     - Table address
     - Table-read rows
     - Headers
     - Hold WNS at FF
     - Design area (um2)
   * - r17
     - none
     - +8.4
     - +8.4
     - +13.8
     - +47.0
     - +117.0
     - +8.9
     - 40,873
   * - r19a
     - don't-touch mux nets, completion region
     - +5.7
     - +24.0
     - +5.7
     -
     -
     - +7.6
     - 40,910
   * - r19b
     - and ECO margin of 15 ps
     - +13.1
     - +23.0
     - +13.1
     - +37.8
     - +114.0
     - +7.6
     - 40,910

In the flow's own reading after the third ECO round, r19b has setup +19.8 ps and hold +7.8 ps, no
router violation and no antenna violation, and 6,351 hold cells against 6,818 in r17. The rows and
the headers lost 9 ps and 3 ps with the new placement, and keep margins far above the block's worst
path.

Not checked here
----------------

The ECO margin was tried at one value only. The surplus hold delay on the ``cpl_valid`` port net
is left in place, since no step of the flow removes delay cells. The whole sign-off of this flow is
that of release 1.1.
