Whole sign-off of the routed layout
===================================

Run r05s ran the sign-off command whole on the layout of r05d (RTL 75161b0, flow 54fdfe5), with
the assumed bump points of ``signoff/power_sources.toml``. It took 32 minutes with eight jobs and
ended ``SIGNOFF FAIL``: 26 checks passed, three failed, five had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or line
   * - lock, design, bench, coverage, mutants, size, structure, equiv, crossings, gatesim
     - pass
     - header_rate 1, mutants 26 of 30 and 18 of 20, coverage 100% and 99.7%
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 0 router violations
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
     - setup +5.1 ps, hold +9.6 ps
   * - power, goals
     - pass
     - 146.3 mW
   * - ir
     - fail
     - 37.0% on VDD, 26.2% on VSS
   * - rtl
     - error
     - the reader stopped at a memory it cannot map
   * - record
     - error
     - runs/signoff.csv has no row yet

The drop lines::

    fail drop/VDD: 37.039 % (at most 3), 259 mV at u_lookup.g_way[5].u_way.g_bank[1].u_ram.u_macro (127.307, 44.064)
    fail drop/VSS: 26.184 % (at most 3), 183 mV at u_lookup.g_way[4].u_way.g_bank[0].u_ram.u_macro (26.68, 44.064)

With every M9 strap as a feed (r04s) the same grid read 6.6%. With bumps every 50 um most straps
reach a bump only through the M8 over the macros and the M2 rails, which carry the table macros'
current poorly. The grid trial r06 shows the fix and what it still costs.

The RTL comparison read the write-queue entries, unpacked arrays written on sixteen gated clocks,
as one memory with sixteen write clocks, which its reader cannot map, and then tried a second
reader that does not take the package's unpacked parameter array::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/rpd_pkg.sv:76: ERROR: syntax error

The entries are packed arrays since commit 9a46193, which synthesizes to the same cells with
renamed entry registers; the check has not been rerun on a layout of that commit.
