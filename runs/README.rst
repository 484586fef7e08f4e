Runs
====

Each run that decided something has a record beside this table. Setup is read at SS and hold at FF,
with ideal clocks before the clock stage and extracted parasitics after routing. Cell area leaves
out the macros (24,496 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
   * - r01
     - trial synthesis
     - synthesis
     - estimate -176.9
     -
     -
     -
     - about 11,450
   * - r02a
     - first placement
     - placement
     - -258 / -75,878
     -
     - none (trial global route)
     -
     -
   * - r02b
     - first placement
     - placement
     - -490 / -109,405
     -
     -
     -
     -
   * - r03c
     - RTL timing
     - placement
     - -148 / -20,528
     -
     -
     -
     -
   * - r04f
     - clock tree and routing
     - route
     - -42.0 / -753
     - -2.7
     - 0
     - 0
     - 18,241
   * - r04s
     - sign-off trial
     - sign-off on r04f
     - -20.6 (sign-off)
     - -14.0 (sign-off)
     - 0
     - 0
     - 18,362
   * - r05a
     - placement regions
     - global route
     - -281.3 / -146,130
     - +6.2
     -
     -
     -
   * - r05b
     - placement regions
     - route
     - -0.9 / -0.9
     - +2.4
     - 0
     - 0
     - 16,375
   * - r05d
     - placement regions
     - ECO, three rounds
     - +5.0 / 0
     - +9.5
     - 0
     - 0
     - 16,403
   * - r05s
     - whole sign-off
     - sign-off on r05d
     - +5.1 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 16,150
   * - r06
     - power grid trial
     - route (own build)
     - -11.8 (before ECO)
     -
     - 0
     - 661 markers on supply shapes
     -
   * - r07
     - packed entries
     - ECO, three rounds
     - -24.6 / -149.4
     - +8.8
     - 0
     - 0
     -
   * - r08
     - clean rebuild and sign-off
     - sign-off on a clean rebuild
     - +1.7 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 16,150
