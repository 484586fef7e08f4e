The 1.45 GHz bin on release 2.0's build
=======================================

The chip sells its 1.45 GHz bin from the same silicon as the 1.6 GHz grade, so release
2.0's layout is signed off a second time against the block's own locked limits
(``signoff/lemur_rpd.toml``, which includes ``signoff/lemur_rpd.limits.toml``: 689.655 ps,
the macro powers of the specification at 1.45 GHz). The build's constraints stay the
grade's, at 625 ps. They are stricter than the bin's, since the limits bound the period
from above and the port budgets are the same in ps in both.

Run r41 began on a clean checkout of commit 916c7a1 with an empty ``build/``, where ``make
signoff SIGNOFF_CONFIG=signoff/lemur_rpd.toml SIGNOFF_FLAGS=--record`` synthesized and laid
out release 2.0, ran the sign-off command with that configuration and then the project's own
checks. The routed DEF came out byte for byte release 2.0's.

::

    PASS  slack        48 of 48 items passed, 1393 s
    PASS  power        3 of 3 items passed, 1476 s
    PASS  ir           2 of 2 items passed, 1784 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=73184 ... cell_area_um2=16138 wire_length_um=9.7905e+05 power_mw=158.17 period_ns=0.625 setup_slack_ns=0.002083 hold_slack_ns=0.002985 ...
    SIGNOFF PASS lemur_rpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    f548b27bc55b7898e5b735d91e3ae34edd485f53aed47456fd0e5c11ed958682  build/final/lemur_rpd.def

The record's ``lemur_rpd`` rows were release 1.3's (0.689655 ns, 146.7 mW, +20.6 ps of
setup), more than the record check's 2% from release 2.0's figures, so the run wrote the
bin's rows in their place (``--record``) and they are committed. The next run of this
configuration is compared with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, ``lemur_rpd_1g6`` (r40)
     - Bin, ``lemur_rpd`` (r41)
   * - period of the constraints
     - 625 ps
     - 625 ps, against the limit of 689.655 ps
   * - setup at SS, hold at FF
     - +2.1, +3.0 ps
     - +2.1, +3.0 ps
   * - power at the workload (TT)
     - 161.6 mW, 128.5 mW in the macros
     - 158.2 mW, 125.1 mW in the macros
   * - static drop, VDD and VSS
     - 1.93%, 1.90%
     - 1.92%, 1.88%, at the east count macro
   * - goals
     - die and core area, width and height
     - die and core area (the block's limits hold no width or height)

The power and the drop differ only by the macro powers that each set of limits adds to the
macros' Liberty views (32.0 mW at 1.45 GHz against 35.39 mW), since the activity comes from
the same workload. The slack is the grade's, since the build is the same and the sign-off
times the constraints that it is given. The project's own checks followed on the same build and passed::

    == clock-report: passed in 564 s
    == manufacturability: passed in 47 s
    == floorplan: passed in 31 s
    == spares: passed in 12 s
    == vt-share: passed in 3 s
    == scan-sim: passed in 26 s
    == four-state: passed in 2 s
    == equivalence: passed in 50 s
    8 passed, 0 failed
