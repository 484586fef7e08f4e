The mended RTL laid out in both slots, and release 2.0's slot through the sign-off
===================================================================================

Three mends change the RTL and the shift-mode constraints of a block that was laid out and
released: the way's age compare marks nothing old while ``AGE_LIMIT`` is 0, the clock divider
has no clear of its own, so a joint reset stops ``cfg_clk`` low on a ``core_clk`` edge, and the
shift mode holds the scan select on the scan flops' SE pins instead of the ``scan_en`` port, so
that the registers behind the clock gates are clocked there (commits f617153, 9274684 and
d2c2c26). Synthesis gave 73,263 cells (73,184 before), and both slots were laid out again from
synthesis with ``make final`` and ``make final SLOT=narrow`` in the development tree, eight
threads each.

First layouts
-------------

Release 2.0's slot came out at +11.3 ps of setup at SS and +5.1 ps of hold at FF in the flow's
reading. Its whole sign-off with the 1.6 GHz configuration passed every check but one::

    FAIL  electrical   11 of 13 items passed, 759 s
            fail slew/func/SS: 2 pins over; worst hold47370/A 0.321 ns (at most 0.32), load_slew31082/Y 0.3201 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst hold47370/A 0.321 ns (at most 0.32), load_slew31082/Y 0.3201 ns (at most 0.32)
    PASS  slack        48 of 48 items passed, 764 s
    SIGNOFF FAIL lemur_rpd_1g6 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A hold round had turned the slew buffer ``load_slew31082`` on a long wire into a weak delay
cell (HB2xp67, 13.8 fF of load), and the last ECO round's slew repair had judged that wire on
its estimate, before the round routed it. The last round now extracts its own routed wires,
repairs slews to a margin of 5% with the LVT buffers and routes what that changes (commit
f9f47d3); on this layout it resized that one driver to a BUFx2, and the flow's slacks stayed
at +11.3 and +5.1 ps. The rounds also read the shift-mode constraints for their first hold
repair, so that file is now among the inputs whose content redoes them. The record rows of
the failed run were not kept.

The narrow slot came out at -27.0 ps of setup at SS (TNS -405.7 ps) on the completion inputs,
``cpl_data[*]`` and ``cpl_valid`` to ``u_load.arrival_data[*]``, with +7.9 ps of hold. Their
capture registers sit on the east column's ungated branch, 46 ps earlier at SS than the mean
arrival that the port delays count from and 41 ps later at FF, and their input paths carried
one to three of the hold repair's delay cells (HB1xp67, HB2xp67 and HB3xp67), which are about
three times slower at SS than at FF. The removal step left them at -26.7 ps of setup and +17.5
ps of hold, since taking a whole delay cell out would break hold. Release 2.0's slot has the
same branch (59 ps early at SS), but its completion paths had taken LVT buffers, and kept +14.4
ps of setup. That slot's record follows in ``runs/r52_narrow_slot.rst``.

Release 2.0's slot signed off (run r50)
---------------------------------------

With the slew repair, ``make signoff SIGNOFF_FLAGS=--record`` on the rebuilt layout gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       13 of 13 items passed, 1410 s
    PASS  mutants      2 of 2 items passed
    figures: bench_header_rate=1 bench_cycles=16925 synth_cells=73263 die_area_um2=62647 core_area_um2=60445 cell_area_um2=16178 wire_length_um=1.0052e+06 power_mw=161.87 period_ns=0.625 setup_slack_ns=0.012397 hold_slack_ns=0.003268 timed_endpoints=1.0957e+05 exceptions=10 excepted_endpoints=34 max_delays_ns=0.625 multicycles=3
    SIGNOFF PASS lemur_rpd_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    3b98fcc22e56f39028f707a6f857ce73e0c94a37f7304a622227ff2a0fe2fbd7  build/final/lemur_rpd.def

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r40)
     - Mended RTL (r50)
   * - setup at SS, functional mode
     - +2.1 ps
     - +12.4 ps, a table macro's read data to ``u_lookup.row_data[1][27]``
   * - hold at FF, functional and shift mode
     - +3.0 ps, +3.0 ps
     - +4.8 ps (``cpl_valid`` to ``u_load.arrival_valid``), +3.3 ps
   * - shift mode, registers clocked
     - 20,160 of 25,854 registers without a clock, behind the held clock gates
     - all 25,926 clock pins in both modes, no unconstrained endpoint (the old file left
       20,695 endpoints unconstrained in OpenSTA on this layout)
   * - shift setup at SS
     - +3.06 ns
     - +2.28 ns, ``scan_en`` to a clock gate's test enable
   * - port skew, functional / shift
     - 20.0 ps
     - 19.3 / 25.9 ps (limits 31.25 / 250)
   * - worst slew, capacitance at SS
     - within the limits
     - 0.259 ns (0.32), 11.2 fF (23.0)
   * - power at the workload (TT)
     - 161.6 mW
     - 161.9 mW, 128.5 mW in the macros
   * - static drop, VDD and VSS
     - 1.93%, 1.90%
     - 1.93%, 1.90%
   * - cells synthesized, cell area, wire
     - 73,184, 16,138 um2, 979,050 um
     - 73,263, 16,178 um2, 1,005,230 um
   * - mutants, coverage
     - 27 of 30, 19 of 20; 100%, 99.7%
     - 27 of 30, 19 of 20; 100%, 99.7%

The DRC deck ran on 128 of the die's 640 windows. The sign-off reads ``cfg_clk`` on 420 clock
pins and ``core_clk`` on the rest; the shift mode's worst hold is the completion path at FF,
as in the functional mode. The hand-off set was built from this layout (``make handoff``), and
``make handoff-sdc`` read its netlist, SPEF and both modes' SDC alone at SS and FF without a
warning: in the shift mode ``scan_in[0]`` and ``scan_out[0]`` are timed from the hand-off SDC
itself (hold +16.3 and +245.3 ps at FF), and the port slacks differ from the block's own
constraints' by 1.7 ps at most. The hand-off set was not compared with release 2.0's, whose
build was not made again.
