# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.6 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

![floorplan of release 2.0: table macros by way and bank, count and map macros, placement regions dashed, cells by unit, clock trunk in red, spare-cell clusters in magenta](doc/layout.png)

**Release 2.0 is signed off.** It is the block's 1.6 GHz speed grade, a drop-in for release 1.4
in the same slot of the chip: the same outline and pins, the same six-cycle decision slot and the
same behaviour at every port, implemented again from `rtl/`, which now holds release 1.4's
change. On a clean checkout of commit 21e73e6 with `build/` empty (run r40), `make signoff
SIGNOFF_FLAGS=--record` built the layout and gave `SIGNOFF PASS lemur_rpd_1g6` (28 checks, the
rest not applicable), with all eight of the project's own checks passing, and the release run on
the same build, in a run of its own, gave `SIGNOFF PASS` with 29 checks. The hand-off set
compares with release 1.4's as a drop-in: every abstract pin is identical and every timing-model
arc is kept (runs/r40_release.rst, RELEASE.rst). The picture is drawn by `make readme-picture`
from the final DEF. CI (`.ci/run`, empty `HOME`) passed on a clean clone of commit 1c52b59, and
its flow wrote the same routed DEF; later commits change documents only.

`make signoff` builds release 2.0. Releases 1.3 and 1.4 are built from commit 2abd77e, where
`make signoff` builds and signs off release 1.3 and `make eco-signoff` then builds release 1.4 on
its database (run r25 built them from commits 8d72326 and 8dd78f6; commit 2abd77e is release
1.4's last commit with the grade's locked limits added, which the lock check asks for, and its
build was not run again); releases 1.1 and 1.2 from commit 906d3de (runs r21 and r22).

## Targets and results

Every figure is release 2.0's, from run r40 on commit 21e73e6, and the sign-off figures are
recorded in `runs/signoff.csv`. Figures in brackets are release 1.4's (run r25), at 1.45 GHz.

| Target | Limit | Measured | Check |
|---|---|---|---|
| core_clk setup at SS | WNS >= 0 at 625 ps | +2.1 ps (+20.4 at 689.655 ps), `scan_in[0]` to a scan input in the functional mode; the completion inputs +11.6 ps | sign-off slack |
| hold at FF (and SS, TT) | WNS >= 0 | +3.0 ps in both modes (+7.4, +2.9), `cpl_valid` to `u_load.arrival_data[15]`; the map macro's inputs +19.1 ps in the shift mode (+2.9 at its write data) | sign-off slack |
| cfg_clk (800 MHz, divided) and shift mode (200 MHz) | met | met, shift setup +3.06 ns | sign-off slack |
| core_clk insertion / skew, both modes | 380 / 60 ps | 361.5 / 55.2 ps at SS, 220.0 / 48.4 at FF (358.0 / 57.3, 215.6 / 39.1) | clock_report |
| cfg_clk insertion / skew | 450 / 60 ps | 358.5 / 28.8 ps at SS (359.6 / 29.9) | clock_report |
| port budgets, port skew, slew, capacitance, fanout | specification's, in ps as before | met, port skew 20.0 ps; `hdr_ready` +84.3 ps of setup | sign-off clocks, electrical, sdc |
| slot | die 315.252 x 198.720 um, core 310.932 x 194.400 um, each within 0.01 um | the same | sign-off goals |
| pins | release 1.2's places | every abstract pin identical to release 1.4's | handoff-compare |
| header rate, sustained workload | at least 1.0 | 1.0000 | bench |
| decision latency | exactly 6 cycles | 6 cycles | bench |
| static IR drop | 3% per rail, macros at 1.99, 0.67 and 2.21 mW | 1.93% VDD, 1.90% VSS (1.77%, 1.72%; estimate, typical-only SRAM views) | sign-off ir |
| router violations, DRC, LVS | 0, clean | 0, pass, pass | sign-off routing, drc, lvs |
| RTL comparison, equivalence | equal | pass, and the own proof of the routed netlist passes | sign-off rtl, equiv; equivalence |
| clock trunks on M6 and M7 only | all trunk wire | 6,616 um on M6, 13,998 um on M7, none below | check_manufacturability |
| pin-dense cells padded, every fourth M7 track empty | clean | 26,373 cells padded (210 of them spares), 1,232 tracks empty | check_manufacturability |
| spare cells | 70 clusters, every type within 30 um of every logic cell | 70 clusters, none used, largest distance 23.7 to 25.8 um by type | check_spares |
| SLVT share | at most 25% | 8.5% (4.5%) | vt-share |
| cells (synthesized) | about 80,000 | 73,184 (73,177) | sign-off size |
| scan shift, four-state run | all chains, no unknown control output | chains 0 to 5 of 3,639, chain 6 of 3,638, chain 7 of 417, with 67 spare flops on them, pass | scan-sim, four-state |
| bench runs | the locked testbench, all runs | 12 of 12 in the sign-off and in the simulator, every run with `+release=1.4` | bench, bench-sim |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| line and branch coverage | 90% | 100%, 99.7% | sign-off coverage |
| power at the workload | | 161.6 mW (146.7), 128.5 mW in the macros (116.7) | sign-off power |

The design is flat, so flat timing across a hierarchy has nothing to join. The figures rest on the
typical-only views of the SRAM macros, and so are estimates where those views carry them. The
sign-off's DRC deck ran on 128 of the die's 640 windows, and no second draw was run on this
layout. Release 2.0's routed DEF has SHA-256
`f548b27bc55b7898e5b735d91e3ae34edd485f53aed47456fd0e5c11ed958682`, which the ECO rules check of
their start. The classes of path of the Floorplan and clocking chapter, section Timing at 625 ps,
all pass on this layout: the completion inputs by 11.6 ps, the table macros' addresses by 13.3
ps and every other class by more (`make timing-classes` on the sign-off's extraction).

## Hand-off

`make handoff` builds `build/handoff/` from the final routed database: the database (ODB) and DEF,
the GDS, the abstract LEF with every signal pin open to the edge and every fourth M7 track open,
timing models at SS, TT and FF, a netlist for timing and one with fill, taps and supplies for LVS
at the chip, the SPEF, the SDC of both modes (with the port budgets' reference pins written out,
so that they read alone), the list of spare cells and a manifest with each file's size and the
commit. `make abstract-trial` routes the abstract in a wrapper die as a chip router would, and
`make handoff-sdc` reads the netlist, SPEF and SDC alone as the chip's timer would (runs r18, r21,
r24 and r40). The integration notes (doc/integration.rst) give the pins, the reserved tracks, the
grid's feed points, the clock insertion the chip must balance against, the resets and the boot
sequence, the scan chains, the spare cells and the timing models' caveats.

`make handoff-compare OLD_HANDOFF=<release 1.4's set> NEW_HANDOFF=build/handoff
COMPARE_MODE=new-implementation` compares the grade's set with release 1.4's (run r40): the
abstract's macro and its 310 pins are identical, only the six threshold-implant layers of its
obstructions changed, and all 556 arcs of each timing model are kept, none added, with their
new values (`hdr_ready`'s clock-to-output 505.6 ps at SS at the first table point, against
490.8). The netlist is not compared, since every cell is new. Every mask is new, since the grade
is a new implementation, and the boot step of release 1.2 stays (doc/integration.rst, section
Release 2.0).

## Closed and open

Closed on release 2.0 (run r40): function (bench, mutants, coverage, gate simulation, every
bench run in the simulator, the locked testbench unchanged), the RTL comparison and the
equivalence proofs, crossings, setup and hold in both modes at SS, TT and FF, clock insertion
and skew, port budgets, electrical limits, placement, grid connectivity, static IR drop,
routing, DRC, LVS, the goals on the slot's die and core width and height, the scan shift
through all eight chains and the four-state run on the routed netlist, the floorplan targets,
the spare cells against their plan and the three manufacturability rules. The hand-off set
compares with release 1.4's as a drop-in. The review rows SG-1 to SG-5 and the grade's own
rows G-1 to G-4 are in the Design review chapter. `signoff/pending` is empty, so it holds no
function row.

Left as they are, and written down:

- the margins are small: +2.1 ps of setup at SS and +3.0 ps of hold at FF in the
  sign-off's reading. The completion inputs bind both, since their capture registers sit on
  an ungated branch of the tree that is early at SS and late at FF against the mean arrival
  that the port budgets count from, and each ps of hold delay at FF costs about 2.8 ps at SS
  there (Floorplan and clocking chapter, section Timing at 625 ps). The RTL moves that the
  plan allows were not needed and not made
- the ECO rounds clock registers later through buffers of their own where a register path
  still misses after their repair (one register in run r40); core_clk skew at SS is 55.2
  ps against the limit of 60
- the three `cfg_clk` spare flip-flops stay off the scan chains, wholly tied as in release
  1.3, because on chain 7 the sign-off's equivalence check left their next state undecided
  (run r34); a change that uses one stitches it into chain 7 in metal. The metal-only ECO
  stage still stitches a used spare flop into a chain, as release 1.4 needed; on release 2.0
  a used `core_clk` spare is already on its chain, and that step must be left out
- the cell-adding ECO stage now writes the pin connections of the cells it reconnects, but
  it routes a changed net again on M2 to M5 only, so a changed net with wire on M6 or above
  loses it and the `[frozen]` check refuses the layout; a metal-only change with no new
  register stops in `scripts/rename_registers`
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
  netlist for timing, not the DEF, SPEF, SDC or GDS. For a new implementation it reads each
  new table at the old table's index points and extrapolates beyond its ends, which
  overstates the change of transition tables and of arcs whose indices moved

The power grid deviates from the plan in one point: narrow M7 straps over the macros take the
macro pins up to M8, because one column of cuts under each M9 strap reached too few pins of a count
macro (run r09). The floorplan targets allow supply straps on M7 inside the macro outlines only.

## Using it

The tests run with

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage checks, every bench
run in the simulator in four states with assertions on, the model's vector checks, the flow at
full size through detailed routing, the
routed result against `signoff/pending`, the early sign-off on the placed layout, the floorplan
targets and the spare cells on the placed layout, and equivalence of the routed netlist with the
RTL, and closes with a line `N passed, N failed`.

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
| `make signoff` | layout to GDS, the whole sign-off and the project's own checks |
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
| `flow/` | layout stages (floorplan, pins, power grid, rules, scan, placement, clock, route, ECO) |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the 1.6 GHz grade and of its next ECO, the locked limits (the grade's, and those of the 1.45 GHz block and its ECO, which releases 1.3 and 1.4 took), open items |
| `doc/` | the specification as a reference manual, with the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs the project wrote for its tests |
| `RELEASE.rst` | release notes |
