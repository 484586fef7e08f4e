Release 3.0, the narrow slot: third sign-off
============================================

Release 3.0 is release 2.0's 1.6 GHz grade in the next chip's slot (Integration chapter,
section Release 3.0). Run r46 began on a clean checkout of commit 90937b9 with an empty
``build/``, where ``make signoff SLOT=narrow SIGNOFF_FLAGS=--record`` synthesized, laid out
and ran the sign-off of the slot in ``build/narrow`` and then the project's own checks. The
release run, ``make handoff``, the comparison with release 2.0's set as a derivative, the
abstract trial, the reading of the hand-off SDC and the timing classes on the sign-off's
extraction followed on the same build. The routed DEF has SHA-256
``b7317ec7a0722996e056bbc612df4f873f53815754e3e38fc88c7884a7f9bd1d``, the same as the
development tree's and as CI's on the same commit (run r47).

The sign-off command passes, and one own check misses: ``core_clk`` skew at SS is 64.4 ps
against the specification's 60 ps. Release 3.0 is therefore not signed off, and
``signoff/pending`` lists the miss.

Sign-off
--------

::

    PASS  slack        48 of 48 items passed, 944 s
    PASS  clocks       13 of 13 items passed, 2044 s
    PASS  mutants      2 of 2 items passed, 2241 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=73184 die_area_um2=57174 core_area_um2=55091 cell_area_um2=16071 wire_length_um=9.6098e+05 power_mw=161.25 period_ns=0.625 setup_slack_ns=0.010415 hold_slack_ns=0.002963 ...
    SIGNOFF PASS lemur_rpd_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_report: lemur_rpd_func slow    core_clk sinks 25488 insertion  371.1 ps (limit 380) skew  64.4 ps (limit 60) MISSED
        earliest u_lookup.g_way[2].u_way.u_queue.lookup_word_e2[51]$_DFF_P_/CLK, latest u_lookup.g_way[5].u_way.u_queue.g_entry[9].stored_word[119]$_DFF_P_/CLK
    == clock-report: FAILED in 612 s
    == manufacturability: passed in 44 s
    == floorplan: passed in 37 s
    == spares: passed in 19 s
    == vt-share: passed in 2 s
    == scan-sim: passed in 20 s
    == four-state: passed in 3 s
    == equivalence: passed in 42 s
    7 passed, 1 failed

The release run on the same build, in a run of its own::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lemur_rpd_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release exit 0

The same two sinks were the earliest and the latest in run r45, where the latest arrived at
358.4 ps. Run r46's first ECO round took out the west column's buffer, which drove no load,
and routed the band trunk again within the ECO round rather than with the clock stage's
trunk routing; the latest sink then arrived 12.7 ps later, while the earliest stayed. TT and
FF meet the limit (53.5 and 50.3 ps), as do the insertion delays, the sign-off's port skew
(at most 18.0 ps in the functional mode) and every setup and hold check. Rerouting the band
trunk with the clock stage's own routing, or leaving the buffer out before the tree is
balanced and then repairing the map macro's write data path that this moved (run r45's
record), are the next steps; neither was run, since a layout and its sign-off take about
an hour and a half.

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r40)
     - Release 3.0 (r46)
   * - die
     - 315.252 x 198.720 um, 62,646.9 um2
     - 287.712 x 198.720 um, 57,174.1 um2
   * - setup at SS, functional mode
     - +2.1 ps, ``scan_in[0]`` to a scan input
     - +10.4 ps, ``u_lookup.engine_ready`` to a table macro's address
   * - hold at FF, functional mode
     - +3.0 ps, ``cpl_valid`` to ``u_load.arrival_data[15]``
     - +6.8 ps, ``cpl_data[10]`` to ``u_load.arrival_data[10]``
   * - hold at FF, shift mode
     - +3.0 ps, the same completion path
     - +3.0 ps, the map macro's write data from ``u_registers.g_stage[4].word[24]``
   * - headers in, setup / hold
     - +43.8 / +10.1 ps
     - +16.4 / +8.0 ps
   * - ``hdr_ready`` out, setup / hold
     - +84.3 / +97.8 ps
     - +119.0 / +93.6 ps
   * - completions in, setup / hold
     - +11.6 / +4.6 ps
     - +13.7 / +6.0 ps
   * - decisions out, setup / hold
     - +80.6 / +56.7 ps
     - +91.2 / +55.0 ps
   * - AXI4-Lite in, setup / hold
     - +144.6 / +24.5 ps
     - +306.0 / +21.2 ps
   * - AXI4-Lite out, setup / hold
     - +308.2 / +50.5 ps
     - +271.8 / +76.5 ps
   * - scan and ``cfg_phase``, setup / hold
     - +63.3 / +24.2 ps
     - +12.4 / +19.0 ps
   * - ``core_clk`` insertion / skew at SS
     - 361.5 / 55.2 ps
     - 371.1 / 64.4 ps, over the limit of 60
   * - port skew, functional mode
     - 20.0 ps
     - 18.0 ps
   * - ways' density, final
     - 67.5 to 69.6%
     - 71.8 to 73.8%
   * - global routing use, tightest area
     - 19.4%, 118%
     - 21.7%, 116%
   * - SLVT share
     - 8.5%
     - 10.3%
   * - power at the workload (TT), in the macros
     - 161.6 mW, 128.5 mW
     - 161.3 mW, 128.5 mW
   * - static drop, VDD and VSS
     - 1.93%, 1.90%
     - 2.15%, 1.63%
   * - wire length
     - 979,050 um
     - 960,975 um
   * - standard cells, area
     - 73,184 synthesized, 16,138 um2 final
     - 73,184 synthesized, 16,071 um2 final

The port slacks are read on the sign-off's SS and FF extraction with ``make timing-classes``
and ``make timing-classes-hold``, release 2.0's on its own layout in the same way (run r40).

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
    timing slow: 320 pins old, 320 new, 556 arcs old, 556 new, 0 added, 0 removed, 556 moved over 1 ps, ...
    derivative: 0 differences refused in the abstract's size, pins, places, edges and order and the timing models' pins and arcs

The abstract trial (``make abstract-trial SLOT=narrow``) tied every block pin to a wrapper
pin and routed 316 of 316 nets with 0 router violations, four north-south nets over the
block on reserved M7 tracks. ``make handoff-sdc SLOT=narrow`` read the hand-off netlist,
SPEF and SDC alone at SS and FF in both modes with 0 warnings or errors, and its port
slacks lay within 1.2 ps of the block's own constraints.

Not run
-------

No fourth layout of the slot, no second DRC draw (the deck ran on 116 of the 580 windows),
no ECO flow or ECO configuration for release 3.0, and no flat timing at the chip.
