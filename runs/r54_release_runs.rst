Release runs of releases 2.1 and 3.1, and release 3.1's hand-off set
=====================================================================

Each signed-off layout went through the sign-off command's release bars in a run of its own
(``signoff run ... --release``), which also compares the run's figures with the rows that runs
r50 and r52 wrote to ``runs/signoff.csv``. Release 2.1's ran on a copy of run r50's netlist,
DEF and GDS, release 3.1's on run r52's build.

Release 2.1 at the 1.6 GHz grade::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lemur_rpd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 3.1::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lemur_rpd_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 3.1's hand-off set
--------------------------

``make handoff SLOT=narrow`` built the set from run r52's database, each timing model in a
session of its own from the constraints without the input driving cells. ``make handoff-sdc
SLOT=narrow`` read the hand-off netlist, SPEF and both modes' SDC alone at SS and FF with no
warning, and refused the two SDC cases; every register is clocked in the shift mode there, and
the port slacks differ from the block's own constraints' by 3.7 ps at most (``s_axi_*`` setup
in the functional mode), 0.6 ps in the shift mode. ``make handoff-compare SLOT=narrow
COMPARE_MODE=derivative OLD_HANDOFF=build/handoff`` against release 2.1's set (run r50)::

    abstract size of lemur_rpd: 315.252 x 198.72 um old, 287.712 x 198.72 um new, the slot's 287.712 x 198.720 um
    abstract pins: 310 old, 310 new, 0 added, 0 removed, 172 changed, 308 in the pin table
    timing slow: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 555 moved over 1 ps, ...
    derivative: 0 differences refused in the abstract's size, pins, places, edges and order and the timing models' pins and arcs

The arc that moved most at SS is ``cfg_phase`` from ``core_clk``, read +174.8 ps later. The
comparison reads each new table at the old table's index points and extrapolates beyond its
ends; the two tables' own first points are 420.8 ps (release 2.1) and 435.4 ps (release 3.1),
and their last 602.9 and 685.3 ps, at load indices that differ between the two models. ``make abstract-trial SLOT=narrow`` routed the
abstract in its wrapper: 316 of 316 nets reach every pin, with 0 router violations.
