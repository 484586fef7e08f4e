make signoff from a clean checkout
==================================

Run r13 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout: synthesis, the flow to
GDS with the three ECO rounds, the sign-off command whole in both modes at SS, TT and FF, and the
project's own checks. The flow was built from commit 1b2b328; a first pass of the sign-off stopped
because its output folder held files of another run (``SIGNOFF ERROR: build/signoff/whole holds
files that signoff did not write``), and the sign-off and own checks were then run from a checkout
of commit 2829e44 on the same build, whose flow files are the same. The routed DEF equals that of
r12c byte for byte, and a build with 6 threads gave the same DEF as one with 8 (r10).

::

    SIGNOFF OPEN lemur_rpd (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.009934 hold_slack_ns=0.008762 ... power_mw=147.05 ...
    PASS  ir   drop/VDD 1.7629 % (at most 3), 12.3 mV at u_load.u_count_high.u_macro
               drop/VSS 1.7226 % (at most 3), 12.1 mV at u_load.u_count_high.u_macro
    == clock-report: passed    == floorplan: passed    == vt-share: passed (SLVT 6.4%)
    == scan-sim: passed        == four-state: passed   == equivalence: passed
    check_manufacturability: 4 misses        6 passed, 1 failed

``make signoff`` exits 2 because the manufacturability report has four misses, 0.86 um of trunk
wire below M6, which stand in ``signoff/pending``. The sign-off's DRC deck ran on 128 of the die's
640 windows; a second draw on the same layout (``--only drc --seed 2``) passed as well. The
figures were written to ``runs/signoff.csv`` by this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r13
   * - setup / hold WNS at sign-off
     - +1.7 / +9.6 ps
     - +9.9 / +8.8 ps
   * - static drop VDD / VSS
     - 37.1% / 26.2%
     - 1.76% / 1.72%
   * - core_clk skew at SS, func / shift
     - 56.1 / 56.3 ps (r05d)
     - 56.0 / 56.0 ps
   * - trunk wire below M6
     - 918 um (r05d)
     - 0.86 um
   * - cell area
     - 16,150 um2
     - 16,255 um2
   * - open sign-off items
     - ir, rtl
     - rtl
