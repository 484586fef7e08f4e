Abstract at the chip
====================

Run r18 routed the block's abstract in a chip-level wrapper, as the chip team will, once with the
abstract as the hand-off gave it and once with the abstract that ``scripts/finish_abstract`` now
makes. The layout is commit 910485e rebuilt, whose flow is that of the release run r17 (after the
third ECO round setup +5.17 ps, hold +9.42 ps and no router violation). No layout stage ran for
this record.

``make abstract-trial`` writes a wrapper netlist from the abstract's pins
(``scripts/wrapper_netlist``) and runs ``flow/abstract_trial.tcl``. The wrapper die is
332.532 x 216.000 um, with the block placed FIXED in R0 8.64 um in from each edge, a common multiple
of every layer's track pitch, so that the block's tracks fall on the wrapper's. Each of the 308
signal pins is tied to a wrapper pin of the same layer and size on the same side, and the supply
pins are left unconnected. Four nets cross the block each way: north to south with both pins on
the M7 track midway between two reserved tracks, so that the router has to pick the track over the
block, and west to east on M6. Global and detailed routing ran on M2 to M7 with three threads, on
316 nets.

The earlier abstract
--------------------

The hand-off abstract was the writer's with every reserved M7 track opened 0.048 um to either side.
The writer covers 291 of the 308 signal pins with their own layer's obstruction (all but
``hdr_data[127:111]``, which connect to nothing inside), and on M1 to M6 obstructs only where the
block has shapes, with gaps between them and along the band between the core and the die edge. The router still reached every pin. For 293 pins, ``core_clk`` among them, a wire on the pin's
own layer ends 0.012 to 0.036 um inside the pin, within the obstruction that covers it, and 15
header pins took a via dropped onto the pin just inside the edge, from M5 (14) or M3 (1), where the
writer's obstruction of that layer has a gap. This router does not count an obstruction that covers
a pin against a wire that lands on that pin. A router that counts it finds no legal way into these
pins. Two violations were left, at the inner end of the ``scan_en`` pin::

    violation type: Lef58EolKeepOut
        srcs: net:scan_en inst:block
        bbox = (227.2320, 8.7240) - (227.2320, 8.7240) on Layer M5
    [WARNING DRT-9910] 2 violations are left after 10 rounds; this layout does not close.

No crossing net used a reserved track. The north-south nets ran over the block on M5 through the
gaps of the M5 obstruction, and the west-east nets through the block on M2 to M6, two of them on
M6 in the band above the core::

    trial: north_in[1] longest wire 101.8 um on M5, from (28.464, 0.068) to (28.488, 101.852) um in the wrapper
    trial: north_in[1] over the block on M6, M5, M4
    trial: west_in[3] longest wire 277.1 um on M6, from (12.140, 205.632) to (289.228, 205.664) um in the wrapper
    trial: west_in[3] over the block on M6, M5, M4

The reserved tracks were closed to the router by spacing. The kit's technology LEF sets
``USEMINSPACING OBS OFF``, so the router keeps from an obstruction the spacing that the layer's
spacing table gives for the obstruction's own width: 0.072 um on M4 to M7 for anything wider than
the least width. The M7 pieces between the reserved tracks are 0.160 um wide, and a 0.032 um wire
on a track opened by 0.048 um has 0.032 um beside it. The global router counted 235,161 M7
resources in the die against 665,643 once the tracks were opened wider.

The finished abstract
---------------------

``scripts/finish_abstract`` replaces ``scripts/open_reserved_tracks`` in the views' make rule. It
obstructs M1 to M7 over the whole outline, opens every reserved track by half the wire width and
the obstruction spacing (0.016 + 0.072 = 0.088 um to either side), and opens each signal pin on its
own layer from the block's edge: the pin grown by 0.072 um to either side and by 0.083 um beyond its
inner end, that is the obstruction spacing and the 0.011 um by which the metal of the kit's vias on
M4, M5 and M7 reaches beyond their cut. It reads every figure from the technology LEF at build time,
keeps the writer's pins and the obstructions of M8, M9 and the implant layers as they are, and
refuses a supply pin with a shape off M8 and M9.

A first version stopped there, and left some of the block's wires open in the abstract. Compared
with the routed DEF's wiring, 12 wire pieces of 7 other nets lay in the openings of neighbouring
pins on M4 and M5, which merge at the header and AXI pitch of 0.096 um (for example an M5 wire of
``s_axi_wdata[8]`` that starts 0.048 um from the south edge between the pins of
``s_axi_awaddr[5]`` and ``s_axi_wdata[25]``), and the 0.088 um reserved openings took in the tracks
beside each reserved track, which carry 15,527 M7 wires of 4,275 nets. A chip wire that keeps the
obstruction spacing can reach the first of these but not the second. Each track in an opening that
carries no pin, and each track beside a reserved track, is now obstructed again by a strip of the
wire's width. A strip is a narrow obstruction, from which the router keeps only the least spacing
(0.024 um on M4 and M5, 0.032 um on M7), and a wire on the neighbouring track has that. Near the
edges the same comparison then found no shape of another net open, only the 239 pieces by which
the pins' own wires continue inward on their own tracks. The trial gave the same routes and no
violation with and without the strips. The script's output on the rebuilt layout::

    finish_abstract: 182 tracks without a pin obstructed again by strips on M4
    finish_abstract: 155 tracks without a pin obstructed again by strips on M5
    finish_abstract: 2465 tracks without a pin obstructed again by strips on M7
    finish_abstract: 1232 reserved M7 tracks of 4926 opened, 0.088 um to either side
    finish_abstract: 130 west pins on M4 opened to the edge, 0.072 um clear around the pin and its via landing
    finish_abstract: 1 south pin on M7 opened to the edge, 0.072 um clear around the pin and its via landing
    finish_abstract: supply pin VDD has 46 shapes, 46 on M9
    finish_abstract: supply pin VSS has 47 shapes, 47 on M9

All 316 nets routed with no violation, each block pin reached by a wire on its own layer from
outside. Every north-south net crossed on a reserved track, two tracks (0.128 um) from its pins
(track n is at x = 0.016 + 0.064 n um in the block, and n a multiple of 4 is reserved):

===============  =========================  ======================  =====  ========
Net              Pins, x in the block (um)  M7 over the block (um)  Track  Reserved
===============  =========================  ======================  =====  ========
``north_in[0]``  63.120                     62.992                  984    yes
``north_in[1]``  126.352                    126.224                 1972   yes
``north_in[2]``  189.328                    189.456                 2960   yes
``north_in[3]``  252.304                    252.176                 3940   yes
===============  =========================  ======================  =====  ========

Below M8 nothing can cross the block west to east: M7 runs north to south, and M8 and M9 are the
block's grid. The router did not refuse these nets. It took each round the block through the
wrapper's margin, with vertical runs on M5 and M7 in the margins and the long run along the south or
north margin:

==============  =====  ====================================  ==========
Net             Side   Long run                              Layers
==============  =====  ====================================  ==========
``west_in[0]``  south  M4, 256.8 um at y = -0.18 um          M2 to M7
``west_in[1]``  south  M6, 324.0 um at y = -0.50 um          M5, M6, M7
``west_in[2]``  north  M6, 197.5 um at y = 198.72 + 0.40 um  M3 to M7
``west_in[3]``  north  M4, 261.0 um at y = 198.72 + 0.25 um  M4 to M7
==============  =====  ====================================  ==========

The y figures are the wires' centres, in the block's coordinates.

With the least spacing of each layer instead of the obstruction spacing (0.024 um on M4 and M5,
0.032 um on M7, reserved tracks opened by 0.048 um), made with a copy of the script outside the
project, the same trial left 62 violations (Metal Spacing: 38 on M4, 22 on M5 and 2 on M2) between
the wires into the pins and the block, and the router took all four north-south nets round the
block instead of over the reserved tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - earlier abstract
     - finished, least spacing
     - finished
   * - router violations
     - 2
     - 62
     - 0
   * - nets that reach every pin
     - 316 of 316
     - 316 of 316
     - 316 of 316
   * - global route overflow
     - 6
     - 0
     - 0
   * - north-south nets over the block
     - on M5, M6 and M4
     - none, round the block
     - on reserved M7 tracks
   * - west-east nets
     - through the block on M2 to M6
     - round the block
     - round the block
   * - detailed routing
     - 9.1 s
     - 1.7 s
     - 0.14 s

``scripts/finish_abstract`` stopped with an error on each of four broken inputs: an obstruction
with a ``POLYGON`` line, ``core_clk`` moved 1 um in from the edge, a ``VDD`` shape on M7 and a DEF
without M7 tracks. Its closing check of the result, which holds each reserved track and each pin to
the obstruction spacing, stopped two copies of the script in which the reserved opening or the
pins' opening across M4 was 1 nm short::

    finish_abstract: bad_polygon.lef:39615: cannot read 'POLYGON 0 0 1 0 1 1 ;'
    finish_abstract: pin core_clk on M7 does not reach the edge of the block
    finish_abstract: supply pin VDD has shapes on ['M7'], only M8/M9 expected
    finish_abstract: no units or no M7 tracks in bad_tracks.def
    finish_abstract: the reserved track at 0.016 um is too close to the obstruction at 0.103 0.000 0.185 198.720
    finish_abstract: pin dec_data[0] on M4 is too close to the obstruction at 0.000 79.199 315.252 79.321

OpenROAD's own router
---------------------

The same trial script under OpenROAD 26Q2 itself, on the finished abstract, also ended with no
violation and every pin reached, but took all eight crossing nets round the block. Its global
router gave M7 243,601 resources, against 665,643 in the trial above, which is no capacity on the
reserved tracks over the block. Without the strips beside the reserved tracks the figure and the
routes were the same. Why that router counts no capacity there was not traced. A chip team on it
would need routing guides or capacity adjustments of its own to use the reserved tracks.

Commands
--------

``<main>`` is the rebuilt layout's build folder and ``<build>`` the absolute path of ``build``, so
that make takes the finished abstract as it is. ``build/final/views/abstract.lef``,
``build/final/views/lemur_rpd_slow.lib`` and ``build/final/lemur_rpd.def`` were links to the rebuilt
layout's files, and the finished abstract was made by the views' rule with the slow model taken as
built::

    make -o build/final/views/lemur_rpd_slow.lib build/final/views/lemur_rpd.lef
    make abstract-trial TRIAL_LEF=<main>/final/views/lemur_rpd.lef TRIAL_BLOCK_DEF=<main>/final/lemur_rpd.def \
      TRIAL_DIR=build/trial_before
    make abstract-trial TRIAL_LEF=<build>/final/views/lemur_rpd.lef TRIAL_BLOCK_DEF=<main>/final/lemur_rpd.def \
      TRIAL_DIR=build/trial_after

The least-spacing abstract was the script's output with ``USEMINSPACING OBS`` read as ``ON``, and
its trial the same command with ``TRIAL_DIR=build/variant_min_spacing``. The OpenROAD run took
``flow/abstract_trial.tcl`` with the same variables in ``openroad -threads 3``.

Not checked
-----------

Only this router tried the abstract. The trial's check that a net reaches every pin looks for the
net's metal on each pin's layer over the pin, not for a connected path. The router counts an open
net as a violation, and its count was 0. The supply pins were not joined to a chip grid. No DRC or
LVS ran on a merged chip layout, and the chip wires on the reserved tracks were not timed against
the block's nets beside them. The wrapper's margin of 8.64 um is generous: a chip that places other
blocks closer must still leave the west-east routes a way round. The comparison of the abstract with
the routed DEF was a one-off script, not part of the project. It read the wires of the DEF's nets on
M4, M5 and M7 within 0.167 um of the edges and the M7 wires on the tracks beside the reserved
tracks, not their vias.
