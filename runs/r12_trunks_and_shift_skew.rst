Trunks routed first, shift skew, RTL freeze
===========================================

Run r12 rebuilt the frozen RTL with the fixes that r11 called for: one V7 cut a crossing over the
macros, the clock trunks routed first and alone on M6 and M7, and the floorplan targets that allow
M7 straps over the macros. The first build (r12a) met setup and hold and the trunk rule, and
missed the skew limit in shift mode by 0.4 ps::

    clock_report: lemur_rpd_func  slow core_clk ... skew 54.8 ps (limit 60) met
    clock_report: lemur_rpd_shift slow core_clk ... skew 60.4 ps (limit 60) MISSED
        earliest u_axi.write_address[8]$_DFFE_PP_/CLK, latest u_lookup.g_way[1].u_way.g_bank[1].u_ram.u_macro/clk

In shift mode the cfg registers take ``core_clk`` through the test clock mux, and the clock stage
delayed the mux's test input until their mean met the mean of the ``core_clk`` sinks. The macros'
clock pins lie late in the ``core_clk`` window, so the cfg registers stood early of it. The clock
stage now aims the middle of the cfg registers' window at the middle of the ``core_clk`` window
(r12b).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (sign-off r11)
     - r12a
     - r12b
   * - setup / hold WNS after the ECO rounds
     - +6.9 / +9.2 ps
     - +12.1 / +7.8 ps
     - +6.6 / +9.4 ps
   * - router markers
     - 0
     - 0
     - 0
   * - trunk wire below M6
     - 1,020 um on 363 pieces
     - 0.36 um on 4 nets
     - 0.86 um on 4 nets
   * - core_clk skew at SS, func / shift
     - 66.1 / 66.1 ps
     - 54.8 / 60.4 ps
     - 56.0 / 56.0 ps
   * - core_clk insertion at SS
     - 365.2 ps
     - 362.3 ps
     - 360.2 ps
   * - cfg_clk insertion / skew at SS
     - 361.2 / 23.7 ps
     - 375.7 / 36.3 ps
     - 380.6 / 36.8 ps

The trunk wire left below M6 is four pieces of M5 under 0.32 um each: pin access beside
``clock_test_delay38374``, ``clock_leaf_east_south_1_3`` and ``clock_column_channel_2``, and
0.068 um inside the ``core_clk`` port's own M5 pin. They stay listed in ``signoff/pending``.

A whole sign-off of r12b passed everything but the electrical check, where one hold cell's output
was 3 ps over its Liberty slew limit::

    fail slew/func/SS: 1 pins over; worst hold46083/Y 0.3232 ns (at most 0.32)

Each ECO round now repairs slews within 10% of a limit after the hold repair, and hold once more.
That rebuild (r12c) kept setup at +6.6 ps and hold at +9.4 ps after the rounds, and its electrical
check passed.

The RTL is frozen at this run. The floorplan stage computed the outline from the frozen netlist,
core 310.932 x 194.400 um for 62.0% starting utilization at 1.6:1, and the Makefile now fixes it.
