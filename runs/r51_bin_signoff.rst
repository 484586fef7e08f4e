The 1.45 GHz bin on release 2.1's build
=======================================

Release 2.1's layout (run r50, routed DEF ``3b98fcc2...``) was signed off a second time against
the block's own locked limits, with ``signoff run signoff/lemur_rpd.toml --record`` on a copy of
that build's netlist, DEF and GDS, as run r41 did for release 2.0. The build's constraints stay
the grade's, at 625 ps, which are stricter than the bin's 689.655 ps.

::

    PASS  ir           2 of 2 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1331 s
    PASS  mutants      2 of 2 items passed, 1444 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_header_rate=1 bench_cycles=16925 synth_cells=73263 die_area_um2=62647 core_area_um2=60445 cell_area_um2=16178 wire_length_um=1.0052e+06 power_mw=158.48 period_ns=0.625 setup_slack_ns=0.012397 hold_slack_ns=0.003268 timed_endpoints=1.0957e+05 exceptions=10 excepted_endpoints=34 max_delays_ns=0.625 multicycles=3
    SIGNOFF PASS lemur_rpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, ``lemur_rpd_1g6`` (r50)
     - Bin, ``lemur_rpd`` (r51)
   * - setup at SS, hold at FF
     - +12.4, +3.3 ps
     - +12.4, +3.3 ps
   * - power at the workload (TT)
     - 161.9 mW, 128.5 mW in the macros
     - 158.5 mW, 125.1 mW in the macros
   * - static drop, VDD and VSS
     - 1.93%, 1.90%
     - 1.92%, 1.88%, at the east count macro

The power and the drop differ only by the macro powers that each set of limits adds, and the
slack is the grade's, since the build and its constraints are the same. The first start of this
run read the build while the DEF was being written again by a make call that had taken up a
changed flow script, and failed its DRC check on a GDS that no longer matched; it was stopped
and run again on a copy of the files, whose DEF has the same SHA-256. The project's own checks
are the grade's (run r53).
