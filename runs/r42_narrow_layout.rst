The narrow slot's first layout
==============================

Run r42 laid out release 2.0's RTL in the next chip's slot, core 283.392 x 194.400 um,
with the slot's files of ``flow/narrow/`` (``make SLOT=narrow``, development tree at
commit 6de1f95 and its parent). The west zone was given as the halo beside the first
banks (1.08 um) and the east zone as its least row between two halos (16.16 um), so each
channel came out 23.71 um wide, 1.53 um less than in release 2.0. The pins came from the
slot's pin table and the spare grid from the same script as release 2.0's, which found no
room in the west zone and placed 56 clusters::

    outline (given): core 283.392 x 194.400 um, cells 12959.2 um2, macros 24495.9 um2, utilization 68.0%
    logic: way 1352 um2 (58% of its channel and band), west 257, east and control 1581 um2
    zones: west 1.08, channel 23.71, east logic 16.16, central band 26.40 um
    spares: west, no room
    spares: 56 clusters, 672 cells and 56 tie cells, flops by clock net: core_clk 53, _028270_ 3

The placement was read first. Its ways were 69.0 to 71.1% full against release 2.0's
65.3 to 67.0%, the picture showed the channels full and the east zone half empty, and setup
with ideal clocks missed by 31.9 ps (TNS -575.1 ps, release 2.0 -0.4 ps). The worst paths
ran from ``u_lookup.engine_pending`` to the write queues' counters of ways 0, 1 and 4,
through a net that crosses the ways, and through the select's OA331 gates on 12 to 17 fF of
wire. Both classes are repaired after the tree in release 2.0 too, and global routing after
repair left -21.6 ps (TNS -96.0 ps, release 2.0 -26.2 and -460.8), so the run went on to
detailed routing, with no router violation and no gcell over a layer's capacity.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - placement, ideal clocks
     - -31.9 / -575.1
     -
   * - global route, before repair
     - -99.5 / -5,538.5
     - -128.0 / -36,040.4
   * - global route, after repair
     - -21.6 / -96.0
     - -5.3 / -65.1
   * - detailed route, extracted
     - -33.3 / -239.3
     - -12.9 / -73.4
   * - ECO round 2
     - +1.1 / 0
     - +6.1 / 0
   * - ECO round 3, final
     - +6.6 / 0
     - +8.3 / 0

The final layout met every class of path with the flow's extraction (Floorplan and
clocking chapter, section Narrow slot), and the project's own checks passed on it::

    == clock-report: passed in 608 s
    == manufacturability: passed in 48 s
    == floorplan: passed in 34 s
    == spares: passed in 20 s
    == vt-share: passed in 3 s
    == scan-sim: passed in 22 s
    == four-state: passed in 2 s
    == equivalence: passed in 47 s

Release 2.0 was built again on the same tree (the floorplan and spare scripts had changed
for the slot's given zone widths and empty zone) and its routed DEF kept its SHA-256
``f548b27b...``. No second attempt at the slot was needed, so its sign-off followed on a
clean checkout (run r43). The way densities, the congestion map and the timing classes are
in the Floorplan and clocking chapter, section Narrow slot.
