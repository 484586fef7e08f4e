Integration
===========

Lemur-RPD is delivered as one hardened block, ``lemur_rpd``, placed once for each
ingress pipeline. Its outline is fixed at RTL freeze from the frozen netlist by the
rule of the Floorplan and clocking chapter, a core of 310.932 x 194.400 um (die
315.252 x 198.720 um) from run r10. Signals use M1 to M7 inside the block, and M8 and M9 carry its power.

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
     - abstract with pins, obstructions on M1 to M7 except the reserved M7 tracks, and the M8 and M9 straps
   * - Liberty
     - timing model of the block at SS, TT and FF
   * - netlist
     - routed Verilog netlist
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints for func and shift

``make final`` builds the GDS, the netlist and the SPEF, and ``make views`` the
abstract, the three timing models (one corner a session, from the functional SDC
without its input driving cells, which would else count into every arc) and copies of
the two SDC files, all from the routed database. The abstract writer obstructs the
whole of M7, so ``scripts/open_reserved_tracks`` then opens every fourth track for the
chip's routes. The timing models leave out the path exceptions with ``-through`` or
``-to``, and so may be too tight there. Figures in the Liberty views that rest on the
macros' typical-only timing are estimates.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Notes
   * - west
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - from the parser, on ``core_clk``, ``hdr_ready`` from a register
   * - east
     - ``dec_valid``, ``dec_data``
     - to the traffic manager, on ``core_clk``, from the decision register, no backpressure
   * - north
     - ``cpl_valid``, ``cpl_data``
     - completions from across the die, on ``core_clk``, no backpressure, registered beside the pins
   * - south
     - ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``
     - clock, resets and phase
   * - south
     - ``s_axi_*``
     - AXI4-Lite slave on ``cfg_clk``
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - test

The parser must not open a request with the key of a request that is still open,
because the block cannot tell the two apart (see the Interface chapter, section
Where requests meet). The outside delays that the chip must meet are the targets of
the Specification chapter. The pin layers and places are given in the Floorplan and
clocking chapter, section Pins. Every fourth M7 track across the block is left
empty, and chip-level routes may cross the block north to south on those tracks
only.

Clocking
--------

``core_clk`` is the only clock input. Its insertion delay inside the block is at
most 380 ps, to balance with the parser and the traffic manager, and the block's
registers lie within a 60 ps window of each other. ``cfg_clk`` is divided from
``core_clk`` inside the block and reaches its registers at most 450 ps after the
``core_clk`` port.

``cfg_phase`` is a ``core_clk`` output. It is high at edge n exactly when
``cfg_clk`` rises at edge n, so the edges at which a receiver samples ``cfg_phase``
high are the rising edges of ``cfg_clk``. During a joint reset it is held low and
``cfg_clk`` does not run.

The AXI master must be aligned to ``cfg_clk``. It can run on ``core_clk`` and change
and sample its AXI signals only at edges at which it samples ``cfg_phase`` high, or
run on a divided clock whose rising edges are those edges. Either way every AXI
input of the block must be stable within 690 ps after such an edge, and every AXI
output is valid 690 ps before the next one. After a joint reset ``cfg_phase`` is
first high at the first rising edge of ``cfg_clk``, and the block's AXI ready and
valid outputs stay low until the control domain's reset ends.

Resets
------

Both reset pins are active low and asynchronous. They may be asserted at any time
and in either order, and each may be asserted alone. ``core_clk`` must run while
either is asserted, since both are synchronized on it. Each reset must be held low
for at least 8 ``core_clk`` cycles, alone or together with the other. The effect of
each is given in the Interface chapter, section Resets.

After ``core_rst_n`` is released, the core initializes its table and counts for 256
cycles before ``hdr_ready`` can rise. Completions sent before then are discarded.
After a joint reset, ``cfg_clk`` restarts when either pin is released, and the
control domain stays in reset for at least four ``core_clk`` cycles after that. The
parser, the traffic manager and the AXI master need no reset order of their own
against the block, because no port accepts a transfer while the logic behind it is
in reset.

Power
-----

Sign-off of the block feeds each rail at assumed bumps, one per rail every 50 um,
with the VSS bumps offset from the VDD bumps by 25 um in both directions (28 VDD and
24 VSS bumps over the block). Each bump's pad is taken as 16 um square, landing on
every M9 strap of its rail that it covers. The chip's bumps, or its grid above the
block, must reach the block's straps at those places or closer. The
block's static drop is held to 3% per rail at TT from those points, with the
specification's macro powers (1.8 mW per table macro, 0.6 mW per count macro,
2.0 mW for the map) and the cells' power at the sustained workload's activity.

The IR-drop limit is shared between the levels, because the chip's drop from the
bumps to the block's straps adds to the block's own. The chip's budget for its
grid above the block is therefore its limit less the block's 3%.

Test
----

``scan_mode`` is static and is 0 in functional operation. In shift mode
``core_clk`` runs at 200 MHz and clocks every register of the block, the control
registers included. The 8 chains are stitched by location. Chains 0 to 6 hold the
``core_clk`` registers and chain 7 the ``cfg_clk`` registers. The reset
synchronizers and the divider are not on a chain.
