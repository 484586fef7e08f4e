First placement at full size
============================

Runs r02a and r02b placed the 8-way netlist with scan flops swapped in and chains stitched, at
the slow corner with ideal clocks, derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - r02a, scan_en timed at the functional clock
     - 3dacf1d, earlier lookup
     - -266
     - -925,579
     - 67.5%
   * - r02a, scan_en setup not timed in the flow
     - same
     - -258
     - -75,878
     - 66.8%
   * - r02b, after the aging changes
     - 3dacf1d
     - -490
     - -109,405
     - 66.7%

Most of the first run's TNS was ``scan_en`` into the scan-enable pins of cfg_clk flops, which
sign-off times only in shift mode. The flow now leaves ``scan_en`` free of case analysis, so it
gets a buffer tree, and does not time its setup in functional mode.

The worst paths in r02b::

    u_lookup.u_aging.pending[4]/D      required 644.36  arrival 1134.65  slack -490.29
    u_lookup.u_aging.aging_go[7]/D     required 644.28  arrival 1109.86  slack -465.58
    s_axi_awready (output)             required 669.31  arrival  801.70  slack -132.39

The sweep's match against every way's queue came back combinationally from ways spread across
the die, so the path crossed the block twice. The engine's way decode fed the bank address
muxes and queue counters of every way in the same cycle (-258 ps in r02a). Both are mended in
the RTL by registering the match and the decode beside each way.

A trial global route on r02a had 2,167 routing-grid edges over the reduced capacity, all with
free tracks, so there was no hard overflow.
