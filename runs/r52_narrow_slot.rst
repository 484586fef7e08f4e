Release 3.1, the narrow slot with the mended RTL
================================================

Release 3.1 is release 2.1's RTL and constraints in the next chip's slot, laid out with the
flow of release 3.0 and the two ECO changes that the mended RTL's layouts needed (run r49): the
last round's slew repair on its own routed wires, and the swap of delay cells on completion
paths that miss setup (commits f9f47d3 and 85ad766).

The completion paths
--------------------

On the first layout (run r49) the removal step left the completion inputs at -26.7 ps of
setup at SS and +17.5 ps of hold at FF. Whole cells could not come out, and a first trial that
stepped each delay cell down one size (HB2xp67 to HB1xp67) gave 25 ps at SS for 10 ps at FF,
which left ``cpl_valid`` at -1.7 / +5.8 ps. LVT BUFx2 in their place give more at SS for each
ps at FF, and on the paths where one leaves too little hold, two or three in a row still give
less delay at SS than the delay cell. Three trials followed before the step stood:

.. list-table::
   :header-rows: 1

   * - Trial
     - Completion setup at SS after the step (flow)
     - Why it stopped there
   * - one BUFx2 per cell, shift mode checked once at the end
     - -23.7 ps
     - one swap broke hold in the shift mode (4.96 ps against 5) and was put back
   * - up to the cell's size in BUFx2, margin 4 ps, shift mode checked at the end
     - -22.7 ps
     - the same, on another input (3.47 ps in the shift mode)
   * - each swap timed in both modes as it is tried
     - +2.6 ps
     - every completion path met; final reading +1.4 ps after routing
   * - the same, the last added buffer as fast as hold allows (commit 85ad766)
     - +2.9 ps
     - final reading +2.0 ps of setup at SS, +5.7 ps of hold at FF

The step swapped 21 delay cells. Setup at SS in the flow's reading went from -27.0 ps (TNS
-405.7 ps) to +2.0 ps, with no failing endpoint. The routed DEF has SHA-256
``df049544ce2e6c30e9dfaa6b7804b79020151ec4e79e1603a9a7ca21e197a784``.

Sign-off
--------

``make signoff SLOT=narrow SIGNOFF_FLAGS=--record`` on that build::

    PASS  slack        48 of 48 items passed, 725 s
    PASS  electrical   13 of 13 items passed, 722 s
    PASS  mutants      2 of 2 items passed
    figures: bench_header_rate=1 bench_cycles=16925 synth_cells=73263 die_area_um2=57174 core_area_um2=55091 cell_area_um2=16104 wire_length_um=9.7904e+05 power_mw=161.29 period_ns=0.625 setup_slack_ns=0.006825 hold_slack_ns=0.003295 timed_endpoints=1.0954e+05 ...
    SIGNOFF PASS lemur_rpd_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_report: lemur_rpd_func slow    core_clk sinks 25488 insertion  367.5 ps (limit 380) skew  57.2 ps (limit 60) met
    clock_report: lemur_rpd_shift slow    core_clk sinks 25908 insertion  367.5 ps (limit 380) skew  57.9 ps (limit 60) met

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (r46)
     - Release 3.1 (r52)
   * - setup at SS, functional mode
     - +10.4 ps
     - +6.8 ps, ``cpl_data[10]`` to ``u_load.arrival_data[10]``
   * - hold at FF, functional and shift mode
     - +6.8, +3.0 ps
     - +3.8, +3.3 ps, ``cpl_data[0]`` to ``u_load.arrival_data[0]``
   * - shift setup at SS
     -
     - +2.31 ns, ``scan_en`` to a clock gate's test enable; all 25,912 clock pins clocked
   * - ``core_clk`` insertion / skew at SS
     - 371.1 / 64.4 ps, over the limit
     - 367.5 / 57.2 ps (57.9 in the shift mode)
   * - port skew, functional / shift
     - 18.0 / 31.5 ps
     - 13.5 / 26.6 ps
   * - worst slew at SS
     -
     - 0.271 ns (0.32), at the test clock mux's select input
   * - power at the workload (TT)
     - 161.3 mW
     - 161.3 mW, 128.5 mW in the macros
   * - static drop, VDD and VSS
     - 2.15%, 1.63%
     - 2.14%, 1.80%
   * - cell area, wire
     - 16,071 um2, 960,975 um
     - 16,104 um2, 979,036 um

The DRC deck ran on 116 of the die's 580 windows. The skew is met on this layout, so the row
that listed release 3.0's skew leaves ``signoff/pending``. The completion path binds both setup
and hold, with 6.8 and 3.3 ps at the sign-off, which read setup 4.8 ps better and hold 2.4 ps
worse than the flow.
