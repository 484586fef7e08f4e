Release 3.0, the narrow slot
============================

Release 3.0 is release 2.0's 1.6 GHz grade in the next chip's slot (Integration chapter,
section Release 3.0). Run r45 began on a clean checkout of commit 4891813 with an empty
``build/``, where ``make signoff SLOT=narrow SIGNOFF_FLAGS=--record`` synthesized, laid out
and signed off the slot in ``build/narrow`` and ran the project's own checks. The release
run, ``make handoff``, the comparison with release 2.0's set as a derivative, the abstract
trial, the reading of the hand-off SDC and the timing classes on the sign-off's extraction
followed on the same build. The routed DEF is byte for byte the one of run r44, built on the
development tree, with SHA-256
``044247ec39ed208c28c7...``.

Sign-off
--------

::

    PASS  slack        48 of 48 items passed, 843 s
    PASS  ir           2 of 2 items passed, 1480 s
    PASS  clocks       13 of 13 items passed, 2097 s
    PASS  mutants      2 of 2 items passed, 2100 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=73184 die_area_um2=57174 core_area_um2=55091 cell_area_um2=16068 wire_length_um=9.6089e+05 power_mw=161.25 period_ns=0.625 setup_slack_ns=0.008048 hold_slack_ns=0.003296 ...
    SIGNOFF PASS lemur_rpd_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
OWN_CHECKS

The release run on the same build, in a run of its own::

RELEASE_LINES

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r40)
     - Release 3.0 (r45)
   * - die
     - 315.252 x 198.720 um, 62,646.9 um2
     - 287.712 x 198.720 um, 57,174.1 um2
   * - setup at SS, functional mode
     - +2.1 ps, ``scan_in[0]`` to a scan input
     - +8.0 ps, ``scan_in[7]`` to a scan input
   * - hold at FF, functional and shift mode
     - +3.0 ps, ``cpl_valid`` to ``u_load.arrival_data[15]``
     - +3.3 ps, the clock divider's ``run`` to ``u_cfg_reset.reset``
   * - headers in, setup / hold
     - +43.8 / +10.1 ps
     - +19.0 / +8.4 ps
   * - ``hdr_ready`` out, setup / hold
     - +84.3 / +97.8 ps
     - +120.9 / +91.8 ps
   * - completions in, setup / hold
     - +11.6 / +4.6 ps
     - +18.7 / +6.4 ps
   * - decisions out, setup / hold
     - +80.6 / +56.7 ps
     - +91.9 / +53.7 ps
   * - AXI4-Lite in, setup / hold
     - +144.6 / +24.5 ps
     - +305.9 / +21.2 ps
   * - AXI4-Lite out, setup / hold
     - +308.2 / +50.5 ps
     - +288.9 / +49.0 ps
   * - scan and ``cfg_phase``, setup / hold
     - +63.3 / +24.2 ps
     - +11.2 / +21.6 ps
   * - port skew
     - 20.0 ps
     - 23.8 ps
   * - ways' density, final
     - 67.5 to 69.6%
     - 71.8 to 73.8%
   * - global routing use, tightest area
     - 19.4%, 118%
     - 21.7%, 116%
   * - SLVT share
     - 8.5%
     - SLVT_SHARE
   * - power at the workload (TT), in the macros
     - 161.6 mW, 128.5 mW
     - 161.2 mW, 128.5 mW
   * - static drop, VDD and VSS
     - 1.93%, 1.90%
     - 2.15%, 1.63%
   * - wire length
     - 979,050 um
     - 960,886 um
   * - standard cells, area
     - 73,184 synthesized, 16,138 um2 final
     - 73,184 synthesized, 16,068 um2 final

The port slacks are read on the sign-off's SS and FF extraction with ``make timing-classes``
and ``make timing-classes-hold`` (run r40's on its own layout in the same way). The setup
figure of the AXI4-Lite inputs moved most; both lie far above their limit.

Hand-off
--------

``make handoff`` wrote the set into ``build/narrow/handoff``. ``make handoff-compare
SLOT=narrow COMPARE_MODE=derivative OLD_HANDOFF=<run r40's set>``::

    abstract size of lemur_rpd: 315.252 x 198.72 um old, 287.712 x 198.72 um new, the slot's 287.712 x 198.720 um
    abstract pins: 310 old, 310 new, 0 added, 0 removed, 172 changed, 308 in the pin table
    west        +0      +0   130  hdr_data[0] and 129 more
    east    -27.54      +0    33  dec_data[0] and 32 more
    south  -27.504      +0   119  cfg_phase and 118 more
    south       +0      +0     8  scan_in[0] and 7 more
    south   -13.76      +0     1  core_clk
    north  -27.504      +0    17  cpl_data[0] and 16 more
    timing slow: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 554 moved over 1 ps, ...
    derivative: 0 differences refused in the abstract's size, pins, places, edges and order and the timing models' pins and arcs

The abstract trial (``make abstract-trial SLOT=narrow``) tied every block pin to a wrapper
pin and routed 316 of 316 nets with 0 router violations, four north-south nets over the
block on reserved M7 tracks. ``make handoff-sdc SLOT=narrow`` read the hand-off netlist,
SPEF and SDC alone at SS and FF in both modes with 0 warnings or errors, and its port
slacks lay within 2.4 ps of the block's own constraints.

Not run
-------

No second DRC draw (the deck ran on 128 of the 640 windows), no ECO flow or ECO
configuration for release 3.0, and no flat timing at the chip. Release 2.0's own set was not
built again in this run; its DEF is shown unchanged by run r46.
