# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.6 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

| Release 3.1, the next chip's slot | Release 2.1, the current chip's slot |
|---|---|
| ![floorplan of release 3.1: table macros by way and bank, count and map macros, placement regions dashed, cells by unit, clock trunk in red, spare-cell clusters in magenta](doc/layout_narrow.png) | ![floorplan of release 2.1, drawn the same way](doc/layout.png) |

**Release 2.1 is signed off at the 1.6 GHz grade and at the 1.45 GHz bin, and release 3.1 at
its slot.** Both are laid out again for three mends of the RTL and the shift-mode constraints
(RELEASE.rst): turning aging off by a write of 0 or a cfg reset no longer removes live
entries, a joint reset no longer cuts a high phase of `cfg_clk` short, and the shift mode now
clocks and times every register. Release 2.1 is the current chip's block: `make signoff` built
it and gave `SIGNOFF PASS lemur_rpd_1g6` (28 checks, the rest not applicable, run r50), the same
build gave `SIGNOFF PASS lemur_rpd` against the block's own 1.45 GHz limits (run r51), and the
project's own checks pass on a clean clone's build of it (run r53); its release run, in a run
of its own, gave `SIGNOFF PASS` with 29 checks (run r54). Release 3.1 is the same RTL
in the next chip's slot, 27.54 um narrower at the same height (die 287.712 x 198.720 um, 8.7%
less area a copy): `make signoff SLOT=narrow SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS
lemur_rpd_narrow` (28 checks) and all eight own checks pass (run r52), and its release run
gave `SIGNOFF PASS` with 29 checks (run r54); its `core_clk` skew at SS, 64.4 ps on release
3.0's layout, is 57.2 ps. CI on clean clones of commits 85ad766 and 245b414 built both slots
and passed 13 of 13 steps, with both routed DEFs byte for byte the development tree's (runs
r53 and r55); later commits change documents only.

`make signoff` builds release 2.1 in `build/`, and `make SLOT=narrow signoff` release 3.1 in
`build/narrow`. Releases 2.0 and 3.0, as first laid out, are built from commit 20f9114 (routed
DEFs `f548b27b...` and `b7317ec7...`, run r48 on commit 948965f, later commits documents
only). Releases 1.3 and 1.4 are built from commit 2abd77e, where `make signoff` builds and
signs off release 1.3 and `make eco-signoff` then builds release 1.4 on its database (run r25
built them from commits 8d72326 and 8dd78f6; that commit's build was not run again); releases
1.1 and 1.2 from commit 906d3de (runs r21 and r22). The pictures are drawn by `make
readme-picture` from each slot's final DEF.

## Targets and results

The limits are the specification's and stand in `signoff/lemur_rpd_narrow.limits.toml`
(release 3.1), `signoff/lemur_rpd_1g6.limits.toml` (release 2.1, 1.6 GHz) and
`signoff/lemur_rpd.limits.toml` (the 1.45 GHz bin). Release 3.1's figures are from run r52 on
commit 85ad766, release 2.1's from run r50 on commit f9f47d3 (the same routed DEF as commit
85ad766's, run r53), the bin's from run r51 on release 2.1's build, and the own checks' figures
of release 2.1 from run r53; the sign-off figures are recorded in `runs/signoff.csv`. Where the
bin's figure is the grade's, the build and its constraints being the same, the column says so.

| Target | Limit | Release 3.1 (r52) | Release 2.1 at 1.6 GHz (r50) | Release 2.1 at 1.45 GHz (r51) |
|---|---|---|---|---|
| core_clk setup at SS | WNS >= 0 at 625 ps (the bin: 689.655 ps) | +6.8 ps, `cpl_data[10]` to `u_load.arrival_data[10]` | +12.4 ps, a table macro's read data to `u_lookup.row_data[1][27]`; the completion inputs +15.7 ps | +12.4 ps at the grade's 625 ps |
| hold at FF (and SS, TT) | WNS >= 0 | +3.3 ps in the shift mode and +3.8 ps in the functional mode, `cpl_data[0]` to `u_load.arrival_data[0]` | +3.3 ps in the shift mode, +4.8 ps in the functional mode, `cpl_valid` to `u_load.arrival_valid` | the grade's |
| cfg_clk (divided) and shift mode (200 MHz) | met, every register clocked in both modes | met, shift setup +2.31 ns, 25,912 clock pins in both modes | met, shift setup +2.28 ns, 25,926 clock pins in both modes | the grade's |
| core_clk insertion / skew, both modes | 380 / 60 ps | 367.5 / 57.2 ps at SS (57.9 in the shift mode), 221.3 / 47.0 at FF | 358.7 / 52.2 ps at SS, 213.0 / 38.9 at FF | the grade's |
| cfg_clk insertion / skew | 450 / 60 ps | 365.8 / 15.9 ps at SS | 350.6 / 30.0 ps at SS | the grade's |
| port budgets, port skew, slew, capacitance, fanout | the specification's, in ps | met, port skew at most 13.5 ps in the functional mode (26.6 ps in the shift mode, against 250) | met, port skew 19.3 ps (25.9 ps in the shift mode) | met, port skew 19.3 ps |
| slot | the locked die and core, each side within 0.01 um | die 287.712 x 198.720 um, core 283.392 x 194.400 um | die 315.252 x 198.720 um, core 310.932 x 194.400 um | die and core area |
| pins | release 2.0's names, layers, edges and order at the slot's rule (release 3.1); release 1.2's places (release 2.1) | every pin at its place in the slot's table, on its track and in order | every pin at its place in release 2.0's table | the grade's |
| header rate, sustained workload | at least 1.0 | 1.0000 | 1.0000 | 1.0000 |
| decision latency | exactly 6 cycles | 6 cycles | 6 cycles | 6 cycles |
| static IR drop | 3% per rail, macros at 1.99, 0.67 and 2.21 mW (the bin: 1.8, 0.6, 2.0) | 2.14% VDD, 1.80% VSS | 1.93% VDD, 1.90% VSS | 1.92% VDD, 1.88% VSS |
| router violations, DRC, LVS | 0, clean | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| RTL comparison, equivalence | equal | pass, and the own proof of the routed netlist passes | pass, and the own proof passes | pass, and the own proof passes |
| clock trunks on M6 and M7 only | all trunk wire | 6,057 um on M6, 13,846 um on M7, none below | 6,798 um on M6, 14,051 um on M7, none below | the grade's |
| pin-dense cells padded, every fourth M7 track empty | clean | 26,326 cells padded (168 of them spares), 1,124 tracks empty | 26,354 cells padded (210 of them spares), 1,232 tracks empty | the grade's |
| spare cells | every type within 30 um of every logic cell | 56 clusters, none used, largest distance 23.95 to 25.14 um by type | 70 clusters, none used, 23.65 to 25.57 um | the grade's |
| SLVT share | at most 25% | 9.0% | 9.1% | the grade's |
| cells (synthesized) | about 80,000 | 73,263 | 73,263 | 73,263 |
| wire length | | 979,036 um | 1,005,230 um | the grade's |
| scan shift, four-state run | all chains, no unknown control output | chains 0 to 5 of 3,637, chain 6 of 3,636, chain 7 of 417, with 53 spare flops on them, pass | chains 0 to 5 of 3,639, chain 6 of 3,638, chain 7 of 417, with 67 spare flops on them, pass | the grade's |
| bench runs | the locked testbench, all runs | 12 of 12 in the sign-off and in the simulator, every run with `+release=1.4` | the same | the same |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| line and branch coverage | 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% |
| power at the workload | | 161.3 mW, 128.5 mW in the macros | 161.9 mW, 128.5 mW in the macros | 158.5 mW, 125.1 mW in the macros |

The design is flat, so flat timing across a hierarchy has nothing to join. The figures rest on
the typical-only views of the SRAM macros, and so are estimates where those views carry them.
The sign-off's DRC deck ran on a fifth of each die's windows (116 of 580 on release 3.1's, 128
of 640 on release 2.1's), and no second draw was run. Release 3.1's routed DEF has SHA-256
`df049544ce2e6c30e9dfaa6b7804b79020151ec4e79e1603a9a7ca21e197a784`, and release 2.1's
`3b98fcc22e56f39028f707a6f857ce73e0c94a37f7304a622227ff2a0fe2fbd7`, which the ECO rules check
of their start. The way densities, the congestion map and the classes of path in the
Floorplan and clocking chapter are release 2.0's and release 3.0's (runs r40 and r46), and were
not measured again on the new layouts.

## Hand-off

`make handoff` builds `build/handoff/` (release 2.1) or, with `SLOT=narrow`,
`build/narrow/handoff/` (release 3.1) from the final routed database: the database (ODB) and
DEF, the GDS, the abstract LEF with every signal pin open to the edge and every fourth M7
track open, timing models at SS, TT and FF (each written in a session of its own, from
constraints without the input driving cells), a netlist for timing and one with fill, taps and
supplies for LVS at the chip, the SPEF, the SDC of both modes (with the port budgets'
reference pins written out, so that they read alone), the list of spare cells and a manifest
with each file's size and the commit. `make abstract-trial` routes the abstract in a wrapper
die as a chip router would, and `make handoff-sdc` reads the netlist, SPEF and SDC alone as
the chip's timer would. The integration notes (doc/integration.rst) give the pins, the
reserved tracks, the grid's feed points, the clock insertion the chip must balance against,
the resets and the boot sequence, the scan chains, the spare cells and the timing models'
caveats, with a section for each release.

Both sets were built from the signed-off layouts, and `make handoff-sdc` read each alone at
SS and FF with no warning, every register clocked in the shift mode and `scan_in[0]` and
`scan_out[0]` timed from the hand-off SDC itself; the port slacks are within 1.7 ps (release
2.1, run r50) and 3.7 ps (release 3.1, run r54) of the block's own constraints. `make
handoff-compare SLOT=narrow COMPARE_MODE=derivative OLD_HANDOFF=<release 2.1's set>` compares
release 3.1's set with release 2.1's (run r54): the 310 abstract pins keep their names,
directions, layers, edges and order, each signal pin stands at its place in the slot's table,
and all 556 arcs of each timing model are kept, none added. Release 2.1's set was not compared
with release 2.0's, whose build was not made again. Every mask of both releases is new, and
the boot step of release 1.2 stays (doc/integration.rst, section Releases 2.1 and 3.1).

## Closed and open

Closed on release 2.1 at both bins (runs r50, r51 and r53) and on release 3.1 (run r52), each
release run passing (run r54):
function (bench, mutants, coverage, gate simulation, every bench run in the simulator, the
locked testbench unchanged), the RTL comparison and the equivalence proofs, crossings, setup
and hold in both modes at SS, TT and FF with every register clocked in the shift mode, clock
insertion and skew, port budgets and port skew, electrical limits, placement, grid
connectivity, static IR drop, routing, DRC, LVS, the goals on each slot's die and core, the
scan shift through all eight chains and the four-state run on the routed netlist, the
floorplan and pin targets, the spare cells against their plan and the three manufacturability
rules. Both routed DEFs are rebuilt byte for byte from a clean clone (run r53). The review
rows NS-1 to NS-5 and the slot's own rows N-1 to N-3 are in the Design review chapter.
`signoff/pending` is empty, and `tb/pending` holds no row.

The three mends of release 2.1, each with a test that fails before it and passes after it:

- aging: the way's age compare marks nothing old while `AGE_LIMIT` is 0; the bench's aging
  run turns aging off by a write and by a cfg reset under a young entry in every set, and on
  the RTL before the mend saw `AGED` rise in 8 of its 16 rounds
- the clock divider: the divider has no clear of its own, so a joint reset stops `cfg_clk`
  low on a `core_clk` edge after a full high phase; the RTL assertion
  `source_moves_on_core_edge` tripped in the resets run on the RTL before the mend, in the
  simulator and in Verilator
- the shift mode: the scan select is held on the scan flops' SE pins and `scan_en` is left
  free, so the clock gates pass the clock, and the sign-off's shift-mode timing clocks every
  register and leaves no endpoint unconstrained at SS and FF, in the block's constraints and
  in the hand-off SDC; the file before left 20,695 endpoints unconstrained in OpenSTA on
  release 2.1's layout

Left as they are, and written down:

- the margins are small in both releases, and the completion path binds: release 3.1 has
  +6.8 ps of setup at SS and +3.3 ps of hold at FF on it, and release 2.1 +3.3 ps of hold
  (setup +12.4 ps at a table macro, the completion inputs +15.7 ps), since the completion
  capture registers sit early at SS and late at FF against the mean arrival. Release 3.1's
  completion paths closed only once the removal step swapped the hold repair's delay cells
  there for LVT buffers (run r52), with a hold margin of 4 ps that rests on one layout's
  reading of the flow against the sign-off (1.9 ps, run r50). The RTL moves that the plan
  allows were not needed and not made
- release 3.1's `core_clk` skew at SS, 57.2 ps, meets the limit of 60 by 2.8 ps with the same
  flow that gave 64.4 ps on release 3.0's layout: the ECO round that takes out a clock buffer
  without a load still routes the band trunk again outside the clock stage's trunk routing
  (row N-3); release 2.1's is 52.2 ps
- the divider's run register falls at any time in a cycle, so a joint reset that asserts
  within the divider's setup window ahead of an edge at which `cfg_clk` would rise can leave
  that edge late, as at any synchronizer (Design chapter, section Resets and clocking)
- release 3.0's first sign-off (run r43) failed on port skew, because the header registers
  had been placed far from their pins in the slot, which has no west zone; the fence that
  fixed it applies only where a slot gives the west zone its halo alone (runs r43, r44). The
  second (run r45) passed the sign-off command but not the trunk rule, since the clock stage's
  west column then had no load; the ECO rounds take out such a buffer (run r46), and a clock
  stage that left the column out instead was dropped
- the hand-off set of release 2.1 was built and its SDC read alone (run r50), but it was not
  compared with release 2.0's, whose build was not made again; release 3.1's set compares with
  release 2.1's as a derivative (run r54). The way densities, the congestion map and the
  classes of path of the Floorplan and clocking chapter are release 2.0's and 3.0's (runs r40
  and r46) and were not measured again
- the ECO rounds clock registers later through buffers of their own where a register path
  still misses after their repair
- the three `cfg_clk` spare flip-flops stay off the scan chains in both releases, wholly tied,
  because on chain 7 the sign-off's equivalence check left their next state undecided (run
  r34), and the cause was not looked into again; a change that uses one stitches it into chain
  7 in metal. The metal-only ECO stage still stitches a used spare flop into a chain, as
  release 1.4 needed; on releases 2.1 and 3.1 a used `core_clk` spare is already on its
  chain, and that step must be left out
- the ECO flow (doc/eco.rst) starts from release 2.1's routed DEF only; no ECO configuration
  or start checksum exists for release 3.1. The cell-adding ECO stage routes a changed net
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
  which overstates the change of transition tables and of arcs whose indices moved
- CI routes both slots in turn: 13 of 13 steps passed in 33 and 32 minutes on clean clones of
  commits 85ad766 and 245b414 (runs r53 and r55), with both routed DEFs as in runs r50 and r52;
  that is over the 30 minutes it aims at

The power grid deviates from the plan in one point: narrow M7 straps over the macros take the
macro pins up to M8, because one column of cuts under each M9 strap reached too few pins of a count
macro (run r09). The floorplan targets allow supply straps on M7 inside the macro outlines only.

## Using it

The tests run with

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage checks, every bench
run in the simulator in four states with assertions on, the model's vector checks, and then for
release 2.1's slot and for the narrow slot in turn the flow at full size through detailed
routing, the routed result against `signoff/pending`, the early sign-off on the placed layout,
the floorplan, pin and spare targets, and equivalence of the routed netlist with the RTL, and
closes with a line `N passed, N failed`. Every target below takes `SLOT=narrow` for release
3.1, whose results go to `build/narrow`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make place`, `make route`, `make final` | layout to placement, detailed routing, GDS |
| `make views` | hand-off views: abstract, timing models at SS, TT and FF, SDC |
| `make handoff` | the hand-off set in `build/handoff`: routed database and DEF, GDS, abstract, timing models, netlists for timing and LVS, SPEF, SDC of both modes, the list of spare cells, and a manifest with sizes and the commit |
| `make abstract-trial` | the abstract routed in a chip-level wrapper, with nets across the block (outside CI) |
| `make handoff-sdc` | a trial reading of the hand-off netlist, SPEF and SDC alone at SS and FF, against the block's own constraints (outside CI) |
| `make handoff-compare` | the differences between two hand-off sets (`OLD_HANDOFF`, `NEW_HANDOFF`) in abstract, timing models and netlist, held to the ECO's list of changes in `ECO_CHANGES` if it is given, or with `COMPARE_MODE=new-implementation` for a set built again from `rtl/`, with pins and arcs held and the netlist not compared, or with `COMPARE_MODE=derivative SLOT=narrow` for release 3.1's set against release 2.1's, with pins at the slot's pin table and their edges, order and arcs held |
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make bench-sim` | the same twelve runs in the simulator, in four states with the RTL's assertions on |
| `make eco-rtl`, `make eco-layout`, `make eco-signoff`, `make eco-handoff` | the next change on release 2.1's routed database: its RTL patch in `eco/` on a copy of `rtl/`, the ECO stage (cells added, or spares wired in metal) to GDS, its sign-off with the own checks, and its hand-off set; with `eco/` empty they stop at their first check (doc/eco.rst) |
| `make eco-bench`, `make eco-bench-sim`, `make eco-bench-fail` | the change's bench runs through the sign-off command and in the simulator, and its tests on the release's RTL, where each must fail |
| `make eco-spare-paths`, `make eco-masks`, `make check-masks-case` | the worst paths through the used spares from the ECO's sign-off, the layer-by-layer comparison of the two GDS files, and a release GDS with a moved cell that the comparison must refuse |
| `make timing-classes`, `make timing-classes-hold` | the failing endpoints of the final layout by class of path, with the make-up of each class's worst path, on the SPEF that `CLASS_SPEF` names |
| `make signoff` | layout to GDS, the whole sign-off and the project's own checks (`SIGNOFF_CONFIG=signoff/lemur_rpd.toml` for the 1.45 GHz bin on release 2.1's build) |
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
| `signoff/` | sign-off configurations of release 3.1, of the 1.6 GHz grade and of its next ECO, and of the 1.45 GHz bin, the locked limits of each and of the 1.45 GHz block's ECO, the assumed bump points of each slot, open items |
| `doc/` | the specification as a reference manual, with the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs the project wrote for its tests |
| `RELEASE.rst` | release notes |
