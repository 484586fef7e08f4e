# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.6 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

| Release 3.0, the next chip's slot | Release 2.0, the current chip's slot |
|---|---|
| ![floorplan of release 3.0: table macros by way and bank, count and map macros, placement regions dashed, cells by unit, clock trunk in red, spare-cell clusters in magenta](doc/layout_narrow.png) | ![floorplan of release 2.0, drawn the same way](doc/layout.png) |

**Release 3.0 is not signed off.** It is release 2.0's 1.6 GHz grade in the next chip's slot,
27.54 um narrower at the same height (die 287.712 x 198.720 um, 8.7% less area a copy), with
the same RTL, function, port budgets and six-cycle decision slot. On a clean checkout of commit
90937b9 with `build/` empty (run r46), `make signoff SLOT=narrow SIGNOFF_FLAGS=--record` built
the slot's layout and gave `SIGNOFF PASS lemur_rpd_narrow` (28 checks, the rest not
applicable), and the release run on the same build, in a run of its own, gave `SIGNOFF PASS` with 29 checks.
Seven of the project's eight own checks pass; the clock report does not, because `core_clk`
skew at SS is 64.4 ps against the specification's 60 ps, and `signoff/pending` lists it. It
is the third sign-off of the slot: run r43 failed on the port skew of the header registers,
and run r45 passed the sign-off command, its release run and the skew (53.4 ps) but left a
clock buffer without a load on an unrouted net, which the trunk rule refuses; taking that
buffer out routed the band trunk again and made the skew (runs r43 to r46). Its hand-off set
is built from run r46's database and compares with release 2.0's as a derivative: every pin
keeps its name, layer, edge and order at the slot's places, and every timing-model arc is
kept (runs/r46_release.rst, RELEASE.rst).

**Release 2.0 stays the product of the current chip and is signed off at both bins.** The
1.6 GHz grade gave `SIGNOFF PASS lemur_rpd_1g6` in run r40, and the same build, from a clean
checkout of commit 916c7a1 (run r41), gave `SIGNOFF PASS lemur_rpd` against the block's own
1.45 GHz limits, with the own checks passing, since the grade's constraints at 625 ps are
stricter than the bin's. `make signoff` builds release 2.0 from this tree, and its routed DEF
keeps its SHA-256 `f548b27b...` (run r47, CI on a clean clone of commit 90937b9).

`make SLOT=narrow signoff` builds release 3.0 in `build/narrow`, and `make signoff` release
2.0 in `build/`. Releases 1.3 and 1.4 are built from commit 2abd77e, where `make signoff`
builds and signs off release 1.3 and `make eco-signoff` then builds release 1.4 on its
database (run r25 built them from commits 8d72326 and 8dd78f6; that commit's build was not run
again); releases 1.1 and 1.2 from commit 906d3de (runs r21 and r22). The pictures are drawn by
`make readme-picture` from each slot's final DEF.

## Targets and results

The limits are the specification's and stand in `signoff/lemur_rpd_narrow.limits.toml`
(release 3.0), `signoff/lemur_rpd_1g6.limits.toml` (release 2.0, 1.6 GHz) and
`signoff/lemur_rpd.limits.toml` (the 1.45 GHz bin). Release 3.0's figures are from run r46 on
commit 90937b9, release 2.0's from run r40 on commit 21e73e6, and the bin's from run r41 on
release 2.0's build; the sign-off figures are recorded in `runs/signoff.csv`. Where the bin's
figure is the grade's, the build and its constraints being the same, the column says so.

| Target | Limit | Release 3.0 (r46) | Release 2.0 at 1.6 GHz (r40) | Release 2.0 at 1.45 GHz (r41) |
|---|---|---|---|---|
| core_clk setup at SS | WNS >= 0 at 625 ps (the bin: 689.655 ps) | +10.4 ps, `u_lookup.engine_ready` to a table macro's address; the completion inputs +13.7 ps, the header inputs +16.4 ps | +2.1 ps, `scan_in[0]` to a scan input in the functional mode; the completion inputs +11.6 ps | +2.1 ps at the grade's 625 ps |
| hold at FF (and SS, TT) | WNS >= 0 | +3.0 ps in the shift mode, the map macro's write data; +6.8 ps in the functional mode, `cpl_data[10]` to `u_load.arrival_data[10]` | +3.0 ps in both modes, `cpl_valid` to `u_load.arrival_data[15]` | the grade's |
| cfg_clk (divided) and shift mode (200 MHz) | met | met | met, shift setup +3.06 ns | the grade's |
| core_clk insertion / skew, both modes | 380 / 60 ps | 371.1 / 64.4 ps at SS, over the skew limit; 221.9 / 50.3 at FF | 361.5 / 55.2 ps at SS, 220.0 / 48.4 at FF | the grade's |
| cfg_clk insertion / skew | 450 / 60 ps | 371.5 / 35.6 ps at SS | 358.5 / 28.8 ps at SS | the grade's |
| port budgets, port skew, slew, capacitance, fanout | the specification's, in ps | met, port skew at most 18.0 ps in the functional mode (31.5 ps in the shift mode, against 250) | met, port skew 20.0 ps | met, port skew 20.0 ps |
| slot | the locked die and core, each side within 0.01 um | die 287.712 x 198.720 um, core 283.392 x 194.400 um | die 315.252 x 198.720 um, core 310.932 x 194.400 um | die and core area |
| pins | release 2.0's names, layers, edges and order at the slot's rule (release 3.0); release 1.2's places (release 2.0) | every pin at its place in the slot's table, on its track and in order | every abstract pin identical to release 1.4's | the grade's |
| way density, final | about 79% planned (release 3.0) | 71.8 to 73.8% | 67.5 to 69.6% | the grade's |
| header rate, sustained workload | at least 1.0 | 1.0000 | 1.0000 | 1.0000 |
| decision latency | exactly 6 cycles | 6 cycles | 6 cycles | 6 cycles |
| static IR drop | 3% per rail, macros at 1.99, 0.67 and 2.21 mW (the bin: 1.8, 0.6, 2.0) | 2.15% VDD, 1.63% VSS | 1.93% VDD, 1.90% VSS | 1.92% VDD, 1.88% VSS |
| router violations, DRC, LVS | 0, clean | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| RTL comparison, equivalence | equal | pass, and the own proof of the routed netlist passes | pass, and the own proof passes | pass, and the own proof passes |
| clock trunks on M6 and M7 only | all trunk wire | 6,008 um on M6, 13,584 um on M7, none below | 6,616 um on M6, 13,998 um on M7, none below | the grade's |
| pin-dense cells padded, every fourth M7 track empty | clean | 26,336 cells padded (168 of them spares), 1,124 tracks empty | 26,373 cells padded (210 of them spares), 1,232 tracks empty | the grade's |
| spare cells | every type within 30 um of every logic cell | 56 clusters, none used, largest distance 23.9 to 25.5 um by type | 70 clusters, none used, 23.7 to 25.8 um | the grade's |
| SLVT share | at most 25% | 10.3% | 8.5% | the grade's |
| cells (synthesized) | about 80,000 | 73,184 | 73,184 | 73,184 |
| wire length | | 960,975 um | 979,050 um | the grade's |
| scan shift, four-state run | all chains, no unknown control output | chains 0 to 5 of 3,637, chain 6 of 3,636, chain 7 of 417, with 53 spare flops on them, pass | chains 0 to 5 of 3,639, chain 6 of 3,638, chain 7 of 417, with 67 spare flops on them, pass | the grade's |
| bench runs | the locked testbench, all runs | 12 of 12 in the sign-off and in the simulator, every run with `+release=1.4` | the same | the same |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| line and branch coverage | 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% |
| power at the workload | | 161.3 mW, 128.5 mW in the macros | 161.6 mW, 128.5 mW in the macros | 158.2 mW, 125.1 mW in the macros |

The design is flat, so flat timing across a hierarchy has nothing to join. The figures rest on
the typical-only views of the SRAM macros, and so are estimates where those views carry them.
The sign-off's DRC deck ran on a fifth of each die's windows (116 of 580 on release 3.0's,
128 of 640 on release 2.0's), and no second draw was run.
Release 3.0's routed DEF has SHA-256
`b7317ec7a0722996e056bbc612df4f873f53815754e3e38fc88c7884a7f9bd1d`, and release 2.0's
`f548b27bc55b7898e5b735d91e3ae34edd485f53aed47456fd0e5c11ed958682`, which the ECO rules check
of their start. The classes of path of the Floorplan and clocking chapter all pass on both
layouts (`make timing-classes`; section Narrow slot gives them side by side).

## Hand-off

`make handoff` builds `build/handoff/` (release 2.0) or, with `SLOT=narrow`,
`build/narrow/handoff/` (release 3.0) from the final routed database: the database (ODB) and
DEF, the GDS, the abstract LEF with every signal pin open to the edge and every fourth M7
track open, timing models at SS, TT and FF, a netlist for timing and one with fill, taps and
supplies for LVS at the chip, the SPEF, the SDC of both modes (with the port budgets'
reference pins written out, so that they read alone), the list of spare cells and a manifest
with each file's size and the commit. `make abstract-trial` routes the abstract in a wrapper
die as a chip router would, and `make handoff-sdc` reads the netlist, SPEF and SDC alone as
the chip's timer would. The integration notes (doc/integration.rst) give the pins, the
reserved tracks, the grid's feed points, the clock insertion the chip must balance against,
the resets and the boot sequence, the scan chains, the spare cells and the timing models'
caveats, with a section for each release.

`make handoff-compare SLOT=narrow COMPARE_MODE=derivative OLD_HANDOFF=<release 2.0's set>`
compares release 3.0's set with release 2.0's (run r46): the 310 pins keep their names, directions,
layers, edges and order, each signal pin stands at its place in the slot's table, and all 556
arcs of each timing model are kept, none added; the abstract trial routed 316 of 316 nets with
no violation, and the hand-off SDC read alone at 625 ps with no warning. Release 2.0's set
compares with release 1.4's as a new implementation (run r40). Every mask of release 3.0 is
new, and the boot step of release 1.2 stays (doc/integration.rst, section Release 3.0).

## Closed and open

Closed on release 2.0 at both bins (runs r40 and r41), and on release 3.0 (run r46) but for
the clock skew below: function (bench, mutants, coverage, gate simulation, every bench run in
the simulator, the locked testbench unchanged), the RTL comparison and the equivalence proofs, crossings, setup
and hold in both modes at SS, TT and FF, clock insertion and skew, port budgets and port
skew, electrical limits, placement, grid connectivity, static IR drop, routing, DRC, LVS, the
goals on each slot's die and core, the scan shift through all eight chains and the four-state
run on the routed netlist, the floorplan and pin targets, the spare cells against their plan
and the three manufacturability rules. Release 3.0's hand-off set compares with release 2.0's
as a derivative, and release 2.0's routed DEF is rebuilt byte for byte from this tree (run
r47). The review rows NS-1 to NS-5 and the slot's own rows N-1 to N-3 are in the Design review
chapter. `signoff/pending` holds only the clock skew of release 3.0, and no function row.

Open, and listed in `signoff/pending`:

- release 3.0's `core_clk` skew at SS is 64.4 ps against the specification's 60 ps, in both
  modes, between a register of way 2's write queue and one of way 5's (run r46). The ECO
  round that took out the west column's clock buffer, which drove no load, routed the band
  trunk again, and the latest sink came 12.7 ps later than on run r45's layout, which met the
  skew with 53.4 ps but kept that buffer on a net without wire. Insertion delay, port skew,
  setup and hold meet their limits on both layouts. The next step is to route the band trunk
  again with the clock stage's own trunk routing, or to leave the column's buffer out before
  the tree is balanced and repair the one setup path that this moved (run r45's record)

Left as they are, and written down:

- release 3.0's first sign-off (run r43) failed on port skew, because the header registers
  had been placed far from their pins in the slot, which has no west zone; the fence that
  fixed it applies only where a slot gives the west zone its halo alone (runs r43, r44). The
  second (run r45) passed the sign-off command but not the trunk rule, since the clock stage's
  west column then had no load; the ECO rounds now take out such a buffer (run r46), and a
  clock stage that left the column out instead gave a different tree whose ECO rounds ended
  at +0.07 ps of setup in the flow's reading, and -0.98 ps with a fourth round, so it was
  dropped
- the margins are small in both releases: release 3.0 has +10.4 ps of setup at SS and +3.0
  ps of hold at FF in the sign-off's reading, the hold at the map macro's write data in the
  shift mode, and its completion and header inputs keep +13.7 and +16.4 ps of setup, since
  their capture registers sit early at SS against the mean arrival and their input paths
  carry hold delay; in release 2.0 the completion inputs bind, with +2.1 ps of setup and
  +3.0 ps of hold (Floorplan and clocking chapter, sections Timing at 625 ps and Narrow
  slot). The RTL moves that the plan allows were not needed and not made
- the ECO rounds clock registers later through buffers of their own where a register path
  still misses after their repair; `core_clk` skew at SS is 54 to 55 ps against the limit of 60
- the three `cfg_clk` spare flip-flops stay off the scan chains in both releases, wholly tied,
  because on chain 7 the sign-off's equivalence check left their next state undecided (run
  r34), and the cause was not looked into again; a change that uses one stitches it into chain
  7 in metal. The metal-only ECO stage still stitches a used spare flop into a chain, as
  release 1.4 needed; on releases 2.0 and 3.0 a used `core_clk` spare is already on its
  chain, and that step must be left out
- the ECO flow (doc/eco.rst) starts from release 2.0's routed DEF only; no ECO configuration
  or start checksum exists for release 3.0. The cell-adding ECO stage routes a changed net
  again on M2 to M5 only, so a changed net with wire on M6 or above loses it and the
  `[frozen]` check refuses the layout; a metal-only change with no new register stops in
  `scripts/rename_registers`
- the ECO's sign-off configuration is `signoff/lemur_rpd_1g6_eco.toml`, which includes the
  grade's locked limits; the locked ECO limits of the 1.45 GHz block are release 1.4's
- the reference model defaults to release 1.3's rule for `STALLS`; every bench run gives
  `+release=1.4`, and the model's vector check checks both rules
- the clock stage's setup repair still pads hold ends with delay cells of its own accord,
  which the removal step then treats like the others (tools/README.rst, run r24)
- spares: the mix has no delay cell, and the hand-off list gives no spare flop's clock
  (Design review chapter, rows S-1 to S-9); `STATUS[2]` is set by any offer before the boot's
  first `CONTROL` write that sets `enable`, so it cannot show offers after a later cfg reset
  until a core reset clears it (row E-6)
- a reset pin that is unknown at time 0 passes the synchronizer as released, so the domain reset
  reads 0 for one edge before the pins are known and the assertions fire there; the testbench and
  the four-state run drive both pins low from time 0
- the timing models must be read with propagated clocks and the chip's derates, and the
  hand-off SDC names fixed reference pins for the port budgets, chosen on the flow's SPEF
  (doc/integration.rst, section Constraints; runs r15 to r24)
- the sign-off's RTL comparison rests 161 of its 80,427 compare points (the hash's set
  copies) on 20,000 random cycles rather than a proof, as in releases 1.3 and 1.4; the second
  reader of that comparison still refuses the RTL, while the first reader takes it and the
  check passes; OpenROAD's own router, tried on the abstract beside the
  team's, counts no capacity on the reserved M7 tracks (run r18)
- four mutants survive, each changing a port only where the specification leaves its value
  free (doc/verification.rst, run r20), and a fifth was proved equivalent by the sign-off
- the comparison of hand-off sets reads the abstract, the timing models and, for an ECO, the
  netlist for timing, not the DEF, SPEF, SDC or GDS. For a new implementation or a derivative
  it reads each new table at the old table's index points and extrapolates beyond its ends,
  which overstates the change of transition tables and of arcs whose indices moved (up to
  +1,549.7 ps on a decision output's arc at SS, whose first table point moved by -62.7 ps)
- CI routes both slots in turn: 13 of 13 steps passed in 38 minutes on a clean clone of
  commit 90937b9 beside a sign-off run (run r47), and in 34 minutes alone on a clean clone of
  commit 948965f (run r48), with both routed DEFs as in runs r40 and r46; that is over the 30
  minutes it aims at. Later commits change documents only

The power grid deviates from the plan in one point: narrow M7 straps over the macros take the
macro pins up to M8, because one column of cuts under each M9 strap reached too few pins of a count
macro (run r09). The floorplan targets allow supply straps on M7 inside the macro outlines only.

## Using it

The tests run with

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage checks, every bench
run in the simulator in four states with assertions on, the model's vector checks, and then for
release 2.0's slot and for the narrow slot in turn the flow at full size through detailed
routing, the routed result against `signoff/pending`, the early sign-off on the placed layout,
the floorplan, pin and spare targets, and equivalence of the routed netlist with the RTL, and
closes with a line `N passed, N failed`. Every target below takes `SLOT=narrow` for release
3.0, whose results go to `build/narrow`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make place`, `make route`, `make final` | layout to placement, detailed routing, GDS |
| `make views` | hand-off views: abstract, timing models at SS, TT and FF, SDC |
| `make handoff` | the hand-off set in `build/handoff`: routed database and DEF, GDS, abstract, timing models, netlists for timing and LVS, SPEF, SDC of both modes, the list of spare cells, and a manifest with sizes and the commit |
| `make abstract-trial` | the abstract routed in a chip-level wrapper, with nets across the block (outside CI) |
| `make handoff-sdc` | a trial reading of the hand-off netlist, SPEF and SDC alone at SS and FF, against the block's own constraints (outside CI) |
| `make handoff-compare` | the differences between two hand-off sets (`OLD_HANDOFF`, `NEW_HANDOFF`) in abstract, timing models and netlist, held to the ECO's list of changes in `ECO_CHANGES` if it is given, or with `COMPARE_MODE=new-implementation` for a set built again from `rtl/`, with pins and arcs held and the netlist not compared, or with `COMPARE_MODE=derivative SLOT=narrow` for release 3.0's set against release 2.0's, with pins at the slot's pin table and their edges, order and arcs held |
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make bench-sim` | the same twelve runs in the simulator, in four states with the RTL's assertions on |
| `make eco-rtl`, `make eco-layout`, `make eco-signoff`, `make eco-handoff` | the next change on release 2.0's routed database: its RTL patch in `eco/` on a copy of `rtl/`, the ECO stage (cells added, or spares wired in metal) to GDS, its sign-off with the own checks, and its hand-off set; with `eco/` empty they stop at their first check (doc/eco.rst) |
| `make eco-bench`, `make eco-bench-sim`, `make eco-bench-fail` | the change's bench runs through the sign-off command and in the simulator, and its tests on the release's RTL, where each must fail |
| `make eco-spare-paths`, `make eco-masks`, `make check-masks-case` | the worst paths through the used spares from the ECO's sign-off, the layer-by-layer comparison of the two GDS files, and a release GDS with a moved cell that the comparison must refuse |
| `make timing-classes`, `make timing-classes-hold` | the failing endpoints of the final layout by class of path, with the make-up of each class's worst path, on the SPEF that `CLASS_SPEF` names |
| `make signoff` | layout to GDS, the whole sign-off and the project's own checks (`SIGNOFF_CONFIG=signoff/lemur_rpd.toml` for the 1.45 GHz bin on release 2.0's build) |
| `make check-floorplan`, `make check-pins` | the floorplan and scan targets on the placed layout, and the pins against release 2.0's table by the slot's rule, each with the cases that it must refuse |
| `make way-density`, `make congestion-picture`, `make doc-congestion` | each placement region's cell density, the global routing heat map, and its copy for the Floorplan chapter |
| `make derive-pins` | the narrow slot's pin table from release 2.0's |
| `make model`, `make vectors` | Murphi models (outside CI) and the model's vector files |
| `make clock-report`, `make check-manufacturability` | insertion and skew at every corner and mode, and the yield rules |
| `make check-spares` | the spare cells against their plan, on the placed DEF or on `SPARES_DEF`, with a change's list of used spares in `SPARES_USED` |
| `make readme-picture` | the floorplan picture of this README, drawn from the final DEF |
| `make ir-estimate` | the grid tool's own drop estimate, with the powers of the last whole sign-off |
| `make scan-sim`, `make four-state`, `make equiv`, `make vt-share` | scan shift, four-state run, equivalence, SLVT share |

The project needs the installed tools named in `tools/README.rst` and the machine's `signoff`
command, which is the sign-off. Only `SIGNOFF PASS` counts as signed off. `build/` holds every
result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lemur_rpd` |
| `sim/` | the project's macro models and the scan and four-state testbenches |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, vector generator, queue model, Murphi models |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout stages (floorplan, pins, power grid, rules, scan, placement, clock, route, ECO), release 2.0's pin table and targets, and in `flow/narrow/` the narrow slot's outline, zone widths, pin table and targets |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of release 3.0, of the 1.6 GHz grade and of its next ECO, and of the 1.45 GHz bin, the locked limits of each and of the 1.45 GHz block's ECO, the assumed bump points of each slot, open items |
| `doc/` | the specification as a reference manual, with the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs the project wrote for its tests |
| `RELEASE.rst` | release notes |
