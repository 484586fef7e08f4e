Release 2.0, the 1.6 GHz grade
==============================

Release 2.0 is the block's 1.6 GHz speed grade, built again from ``rtl/`` for the same slot
of the chip (Integration chapter, section Release 2.0). Run r40 began on a clean checkout of
commit 21e73e6 with an empty ``build/``, where ``make signoff SIGNOFF_FLAGS=--record``
synthesized, laid out and signed off the grade and ran the project's own checks. The release
run, ``make handoff``, the comparison with release 1.4's set, the picture, the abstract trial,
the reading of the hand-off SDC and the timing classes followed on the same build. The routed
DEF is byte for byte the one of run r39, built from the same flow files on the development
tree.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 246 s
    PASS  slack        48 of 48 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1391 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... synth_cells=73184 ... power_mw=161.56 period_ns=0.625 setup_slack_ns=0.002083 hold_slack_ns=0.002985 ...
    SIGNOFF PASS lemur_rpd_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == clock-report: passed in 457 s
    == manufacturability: passed in 44 s
    == floorplan: passed in 26 s
    == spares: passed in 14 s
    == vt-share: passed in 2 s
    == scan-sim: passed in 22 s
    == four-state: passed in 3 s
    == equivalence: passed in 40 s
    8 passed, 0 failed
    make signoff exit 0
    f548b27bc55b7898e5b735d91e3ae34edd485f53aed47456fd0e5c11ed958682  build/final/lemur_rpd.def

The release run on the same build::

    SIGNOFF PASS lemur_rpd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release exit 0

Slack against release 1.4
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r25, 689.655 ps)
     - Release 2.0 (r40, 625 ps)
   * - setup at SS, functional mode
     - +20.4 ps
     - +2.1 ps, ``scan_in[0]`` to a scan input
   * - hold at FF, functional mode
     - +7.4 ps
     - +3.0 ps, ``cpl_valid`` to ``u_load.arrival_data[15]``
   * - hold at FF, shift mode
     - +2.9 ps, the map macro's write data
     - +3.0 ps, the same completion path; the map macro +19.1 ps
   * - headers in, setup / hold
     - not recorded
     - +43.8 / +10.1 ps
   * - ``hdr_ready`` out, setup / hold
     - +143.7 ps / not recorded
     - +84.3 / +97.8 ps
   * - completions in, setup / hold
     - not recorded
     - +11.6 / +4.6 ps
   * - decisions out, setup / hold
     - not recorded
     - +80.6 / +56.7 ps
   * - AXI4-Lite in, setup / hold
     - not recorded
     - +144.6 / +24.5 ps
   * - AXI4-Lite out, setup / hold
     - not recorded
     - +308.2 / +50.5 ps
   * - SLVT share
     - 4.5%
     - 8.5%
   * - power at the workload (TT)
     - 146.7 mW
     - 161.6 mW
   * - static drop VDD / VSS
     - 1.77% / 1.72%
     - 1.93% / 1.90%
   * - cells (synthesized)
     - 73,177
     - 73,184
   * - core_clk insertion / skew at SS
     - 358.0 / 57.3 ps
     - 361.5 / 55.2 ps

The port groups' slacks of release 2.0 were read on the routed netlist with the sign-off's
own extraction in a timing session a corner, not by the sign-off, whose port reference
register can differ (run r26); release 1.4's record gives only ``hdr_ready``'s.

The worst setup path at SS runs from ``scan_in[0]`` to a scan input in the functional mode,
and the worst hold at FF, in both modes, from ``cpl_valid`` to ``u_load.arrival_data[15]``.
The completion inputs keep +11.6 ps of setup, within the 225 ps that the grade leaves inside,
with no stage added. The map macro's inputs keep +19.1 ps of hold at FF in the shift mode
(+2.9 ps at its write data in release 1.4). ``make timing-classes`` on the sign-off's SS
extraction finds no failing endpoint in any class of run r26, the completion inputs the
closest at +11.6 ps and the table macros' addresses at +13.3 ps, and ``make
timing-classes-hold`` on its FF extraction none either (worst +4.6 ps in the functional mode
and +3.1 ps in the shift mode, by its own reference pins). The ECO rounds clocked one
register later through a buffer of its own.

Hand-off
--------

``make handoff`` built the set, and ``make handoff-compare
OLD_HANDOFF=/var/cache/lemur_rpd/r25/eco/handoff NEW_HANDOFF=build/handoff
COMPARE_MODE=new-implementation`` compared it with release 1.4's::

    abstract macros: 1 old, 1 new, 0 attributes changed
    abstract pins: 310 old, 310 new, 0 added, 0 removed, 0 changed
    abstract obstructions of lemur_rpd by layer, 6 of 15 layers changed:
    abstract pin ways-in: 308 signal pins, 0 changed
    timing slow: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 555 moved over 1 ps, ...
    new implementation: 0 differences refused in the abstract's macro and pins and the timing models' pins and arcs

The six changed obstruction layers are the threshold implants, which follow the new cells;
M1 to M9 keep their shapes. The arcs' changes are read at the old tables' index points with
extrapolation beyond their ends, so transition tables and arcs whose indices moved show
changes larger than the tables hold: ``hdr_ready``'s clock-to-output at the first table
point rises from 490.8 to 505.6 ps at SS. The abstract trial routed every net::

    trial: 0 router violations
    trial: 316 of 316 nets reach every pin

``make handoff-sdc`` read the hand-off netlist, SPEF and SDC of both modes alone at SS and
FF, at 625 ps::

    warnings and errors in reading the hand-off set: 0
    func   setup  cpl_valid           13.7      12.1       1.6
    func   hold   cpl_valid            6.5       5.0       1.5
    func   setup  hdr_ready           79.1      80.7      -1.6

The hand-off SDC's port slacks differ from those of the block's own constraints by up to
1.6 ps in the functional mode and 1.4 ps in the shift mode, since it names fixed reference
pins for the port budgets (Integration chapter, section Constraints).

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of commit 1c52b59 passed all its steps
(``8 passed, 0 failed``, exit 0, about 18 minutes), and its flow wrote the same routed DEF,
SHA-256 ``f548b27b...``.

Not run
-------

No second DRC draw was run (the deck ran on 128 of the die's 640 windows). The port groups'
slacks of release 1.4 other than ``hdr_ready``'s were not recorded in its run and are not
compared. The picture is drawn from this run's final DEF.
