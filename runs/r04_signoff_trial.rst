First sign-off trial on a routed layout
=======================================

Run r04s ran the sign-off command on the routed layout of r04f (commit 259a2d7's flow, RTL
75161b0), leaving out the function checks, which had run apart, and the decks, since the GDS merge
had not run yet. It took 30 minutes with four jobs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - size, placement, crossings, grid, macros, power, parasitics, corners, routing, sdc, constrained, exceptions
     - pass
     -
   * - structure
     - fail
     - hdr_data[127:108] unread
   * - slack
     - open
     - setup -20.6 ps at SS (cpl_data[7] to its pin register), hold -14.0 ps at FF in shift
   * - electrical
     - fail
     - slew 0.439 ns at a buffer input (limit 0.32 ns)
   * - clocks
     - fail
     - port registers 115 ps from the mean at SS (u_ingress.head_group_e0[3])
   * - ir
     - fail
     - 6.63% on VDD, 3.68% on VSS at u_load.u_count_low (limit 3%)

The reserved header bits are unread by the specification's design; they are now listed under
``[[allow]]`` with that reason.

The header register loads through a clock gate enabled by the accept, and that gate's branch
arrives 115 ps after the mean, so the header's port budget no longer counts from the clock that
its register sees. The gate needs its own tap balanced with the pin registers.

The drop was judged with every M9 strap as a feed, so real bump points will make it worse. The
sign-off's power report gives 150.3 mW in all, of which 116.8 mW are the macros: 84.8 mW from
the kit's placeholder Liberty of the fakeram views (about 4.0 mW for each 256x128), and 32.0 mW
from the specification's macro powers, which the sign-off adds on top. The grid must be made
stronger where the small count macros sit at the east edge, since the M8 straps run only over the
macros and the count macros lie between them.
