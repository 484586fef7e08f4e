Power grid trial against the IR-drop limit
==========================================

Run r04s fed the rails over every M9 strap and read 6.63% on VDD. With the assumed bump points
(one per rail every 50 um) the grid of commit 54fdfe5 is far weaker: an estimate with OpenROAD's
grid analysis gave 37.3% on VDD at way 5 and 30.7% on VSS at way 0, because straps without a bump
were joined to the rest only through the M8 over the macros and the M2 rails.

Run r06 tried a mesh in a build of its own. It was not taken into the flow.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - committed grid, bumps, estimate
     - 37.25%
     - 30.72%
     - way 5 bank 1, way 0 bank 0
   * - r06 mesh, routed, estimate
     - 2.68%
     - 2.79%
     - way 3 bank 0, a west-zone cell
   * - r06 mesh, routed, sign-off
     - 3.74%
     - 2.87%
     - u_load.u_count_high, 26.2 mV

The mesh had M9 straps of 2.3 um, VDD and VSS alternating every 13 reserved-track pitches,
M8 straps of 0.2 um over every cell rail added in a second pass and drawn whole, and a grid of its
own over the count macros (M7 straps on the free tracks beside each reserved track and dense M8),
which raised the stacks into each count macro from 18 to 576 per net.

It was left out for three reasons. The router's check left 661 markers on the new supply shapes
(496 M8 minimum-step markers where a 2.3 um strap overlaps a channel's row start, 162 V8 cut
spacing markers where stacks of two connects overlap, 3 M8 spacing markers). VDD still missed at
the count macros. And the layout that met timing had been built on the committed grid.

The sign-off adds the specification's macro powers to the kit's placeholder Liberty power of
the fakeram views, so each count macro draws 8.5 mW (7.9 from Liberty, 0.6 from the statement of
work) through an 8.36 x 28 um footprint, and the macros draw 116.8 mW of the 150.3 mW in all. With
the specification's macro powers alone an intermediate mesh estimated about 1.1% and 1.6%.

The next grid should extend the count macros' M8 beyond their footprint, trim the partial stacks
at the channel row starts, and be judged in OpenROAD from the DEF, as the sign-off reads it.
