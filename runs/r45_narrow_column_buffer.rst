The narrow slot's second sign-off: a clock column with no loads
===============================================================

Run r45 began on a clean checkout of commit 4891813 with an empty ``build/``, where ``make
signoff SLOT=narrow SIGNOFF_FLAGS=--record`` built run r44's layout again (the routed DEF
byte for byte the same) and ran the sign-off command and the project's own checks. The
sign-off passed, port skew among its checks (23.8 ps), the release run on the same build
passed too (29 checks), and one own check failed::

    PASS  clocks       13 of 13 items passed, 2097 s
    SIGNOFF PASS lemur_rpd_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    miss clock_trunks: clock_column_west is not routed
    check_manufacturability: 1 misses in build/narrow/final/lemur_rpd.def
    7 passed, 1 failed

The clock stage puts a buffer on the band for each column of regions (the west zone, each
channel, the east zone) and hangs the column's taps on it. With the header registers in
their fence east of the first banks, no gate and no register of the slot lay in the west
zone, which is only a halo, so the west column's buffer drove a net with no load, which the
router left without wire and the trunk rule refuses. In run r42 a few cells had stood
within that halo's width of the core edge, and the buffer had a load.

Two fixes were tried on the development tree.

.. list-table::
   :header-rows: 1

   * - Fix
     - Setup / hold after the ECO rounds (flow)
     - Kept
   * - the clock stage leaves out a column whose regions hold no load
     - +0.07 / +8.6 ps, the map macro's write data from the control registers through a hold
       cell that drives 13 fF
     - no
   * - the same with a fourth ECO round for the slot
     - -0.98 / +8.6 ps on the same path, which the setup repair leaves, its cells being hold
       cells that the repair may not resize
     - no
   * - the ECO rounds take out a clock buffer that drives no load with its net, and route
       the trunk that fed it again; the clock stage as before
     - +6.6 / +8.7 ps
     - yes

Leaving the column out changed the band's load and so the whole tree, and the ECO rounds
then ended on a different layout. Taking the buffer out in the first ECO round keeps the
tree that the sign-off had passed and changes only the band trunk's route. Release 2.0's
layout has no clock buffer without a load, so it is unchanged (run r47). The slot's
layout with this fix ran through the sign-off in run r46, whose own clock report then missed the skew at SS (row N-3 of the Design review chapter).
