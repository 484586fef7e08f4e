# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.45 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

![floorplan of release 1.4: table macros by way and bank, count and map macros, placement regions dashed, cells by unit, clock trunk in red, spare-cell clusters in magenta, the spares that release 1.4 used in green](doc/layout.png)

**Release 1.4 is signed off.** It is release 1.3's routed layout with a metal-only change built
from its spare cells: `STALLS` no longer counts a header refused while the block is disabled,
and the new bit `STATUS[2]` shows that such an offer was made (doc/interface.rst, section Flow
control). Every cell of release 1.3 stands where it was, 18 spares and three moved pins carry
the change, and only wires and vias below M6 changed. On a clean checkout with `build/` empty
(run r25), `make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.3 byte for byte and gave
`SIGNOFF PASS` (28 checks) with all eight own checks passing, and then `make eco-signoff
SIGNOFF_FLAGS=--record` built release 1.4 on that database and gave `SIGNOFF PASS` (29 checks,
the `[frozen]` table among them: 0 cells added, removed, moved or resized). Its own checks
passed seven of eight there, the equivalence proof of the routed netlist against the RTL being
undecided; with that proof made in two steps (commit fd7104b) `make eco-own-checks` passed all
eight on the same build, the spare check with the change's list among them. The release run, the
hand-off set, its comparison with release 1.3's, the mask comparison, the abstract trial and
the reading of the hand-off SDC ran on the same build (runs/r25_release.rst, RELEASE.rst). The
picture is drawn by `make readme-picture` from the 1.4 layout's final DEF.

Release 1.3 is built by `make signoff`, and release 1.4 by `make eco-signoff` on it. Releases 1.1
and 1.2 are built from commit 906d3de: there `make signoff` builds and signs off release 1.1,
and `make eco-signoff` then builds release 1.2 on its database and signs it off (runs r21 and
r22).

## Targets and results

Every figure is release 1.4's, from run r25 (the ECO's sign-off on commit 8dd78f6, on release
1.3 rebuilt from commit 8d72326), and the sign-off figures are recorded in `runs/signoff.csv`.
Figures in brackets are release 1.3's (run r24).

| Target | Limit | Measured | Check |
|---|---|---|---|
| core_clk setup at SS | WNS >= 0 at 689.655 ps | +20.4 ps (+20.6), `u_ingress.init_active` to a table macro's address; new paths: into the `ready` register +53.5 ps (+104.0), to `s_axi_rdata[2]` +64.0 ps | sign-off slack, eco-spare-paths |
| hold at FF (and SS, TT) | WNS >= 0 | +2.9 ps in the shift mode (+3.1), +7.4 ps functional (+7.8); new paths +37.1 ps or more | sign-off slack, eco-spare-paths |
| cfg_clk (725 MHz, divided) and shift mode (200 MHz) | met | met, shift setup +432 ps | sign-off slack |
| core_clk insertion / skew, both modes | 380 / 60 ps | 358.0 / 57.3 ps at SS, 215.6 / 39.1 at FF, as in release 1.3 | clock_report |
| cfg_clk insertion / skew | 450 / 60 ps | 359.6 / 29.9 ps at SS | clock_report |
| port budgets, port skew, slew, capacitance, fanout | specification's | met, port skew 19.6 ps | sign-off clocks, electrical, sdc |
| metal-only change | no cell added, removed, moved or resized; M6 to M9 and V5 to V8 unchanged | 0, 0, 0, 0; 166 nets routed again, all below M6 | sign-off frozen |
| masks | metal and via layers only | 8 changed, V1, M2 to M5 and V2 to V4; M1 and every layer below it identical | eco-masks |
| header rate, sustained workload | at least 1.0 | 1.0000 | bench |
| decision latency | at most 8 cycles | 6 cycles | bench |
| static IR drop | 3% per rail | 1.77% VDD, 1.72% VSS (estimate, typical-only SRAM views) | sign-off ir |
| router violations, DRC, LVS | 0, clean | 0, pass, pass | sign-off routing, drc, lvs |
| RTL comparison, equivalence | equal | pass against the changed RTL and its synthesis, own proof of the routed netlist passes | sign-off rtl, equiv; equivalence |
| clock trunks on M6 and M7 only | all trunk wire | 6,635 um on M6, 14,131 um on M7, none below, as in release 1.3 | check_manufacturability |
| pin-dense cells padded, every fourth M7 track empty | clean | 26,409 cells padded (210 of them spares), 1,232 tracks empty | check_manufacturability |
| spare cells | 70 clusters, every type within 30 um of every logic cell | 18 used, 822 left; largest distance 23.6 to 25.8 um by type, used ones counted; to the nearest unused buffer up to 53.7 um, every other type within 29.1 um | check_spares |
| SLVT share | at most 25% | 4.5% | vt-share |
| cells (synthesized) | about 80,000 | 73,177 (73,047) | sign-off size |
| outline, starting utilization | 62% at 1.6:1, die at most 62,647 um2 | 62.0%, core 310.932 x 194.400 um, die 62,646.9 um2 | floorplan, check_floorplan, sign-off goals |
| scan shift, four-state run | all chains, no unknown control output | chain 4 of 3,630 with the `STATUS[2]` flop, six of 3,629, one of 417, 69 spare flops on none, pass | scan-sim, four-state |
| bench runs in the simulator | all runs, assertions on | 12 of 12, and both change tests fail on release 1.3's RTL | eco-bench-sim, eco-bench-fail |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| line and branch coverage | 90% | 100%, 99.7% | sign-off coverage |
| power at the workload | | 146.7 mW (146.7), 116.7 mW in the macros | sign-off power |
| pins | release 1.2's places | unchanged | sign-off frozen, handoff-compare |

The design is flat, so flat timing across a hierarchy has nothing to join. The figures rest on the
typical-only views of the SRAM macros, and so are estimates where those views carry them. The
sign-off's DRC deck ran on 128 of the die's 640 windows, and no second draw was run on this
layout. Release 1.3's routed DEF has SHA-256
`7253711b91585e09aa41c4ec5e0e46b54f3a91cf8068c0ca644a9b593c5376c5`, which the ECO rules check of
their start, and release 1.4's `1c22c7cb02d9e05a8084d8a2a30a6c179e893b29b2d8fe9c21c33881375bb1c7`.

## Hand-off

`make handoff` builds `build/handoff/` from the final routed database: the database (ODB) and DEF,
the GDS, the abstract LEF with every signal pin open to the edge and every fourth M7 track open,
timing models at SS, TT and FF, a netlist for timing and one with fill, taps and supplies for LVS
at the chip, the SPEF, the SDC of both modes (with the port budgets' reference pins written out,
so that they read alone), the list of spare cells and a manifest with each file's size and the
commit. `make abstract-trial` routes the abstract in a wrapper die as a chip router would, and
`make handoff-sdc` reads the netlist, SPEF and SDC alone as the chip's timer would (runs r18, r21
and r24). The integration notes (doc/integration.rst) give the pins, the reserved tracks, the
grid's feed points, the clock insertion the chip must balance against, the resets and the boot
sequence, the scan chains, the spare cells and the timing models' caveats.

`make eco-handoff` builds release 1.4's set in `build/eco/handoff`, and `make handoff-compare`
against release 1.3's (run r25): the abstract is the same, every timing-model arc is kept, the
clock-to-output arcs of `hdr_ready` are up to 63.6 ps slower at SS and the others moved by 0.2 ps at most,
and the netlist differs by exactly the change's 97 listed items (54 pin connections, 18 nets
added, 25 changed). `make eco-masks` lists the eight changed layers, V1, M2 to M5 and V2 to V4,
with M1 and every layer below it identical, so the chip team takes new masks for those layers
only (doc/integration.rst, section Release 1.4); the boot step of release 1.2 stays.

## Closed and open

Closed, on both release 1.3 and release 1.4: function (bench, mutants, coverage, gate
simulation, every bench run in the simulator), the RTL comparison and the equivalence proofs,
crossings, setup and hold in both modes at SS, TT and FF, clock insertion and skew, port budgets,
electrical limits, placement, grid connectivity, static IR drop, routing, DRC, LVS, the scan
shift through all eight chains and the four-state run on the routed netlist, the floorplan
targets, the spare cells against their plan and the three manufacturability rules. On release
1.4 also the `[frozen]` table of a metal-only change, the spare check with the change's list of
used spares, the two change tests in the bench and in the simulator with both seen failing on
release 1.3's RTL, and the mask comparison (run r25). The nine findings of the review of the
change are in the Design review chapter, rows E-1 to E-9, with their fixes. `signoff/pending`
is empty.

Left as they are, and written down:

- hold at FF is 2.9 ps in the shift mode (3.1 in release 1.3), at the map macro's write data:
  the removal step of release 1.3 keeps 10 ps in the flow's reading, and the sign-off reads
  macro inputs lower (runs r24 and r25)
- the clock stage no longer calls hold repair, but its setup repair still pads 260 hold ends with
  737 cells of its own accord, which the removal step then treats like the others
  (tools/README.rst, run r24)
- spares: a path takes a spare gate only with setup slack to spare; the ready register's worst
  path fell from +104.0 to +53.5 ps at SS through a NOR2 and an inverter. After release 1.4 the
  nearest unused buffer is up to 53.7 um from a logic cell, against 30 um in the plan for the
  layout before any change, and every other type stays within 29.1 um; the `core_clk` registers beside the register block have their nearest `core_clk`
  spare flop up to 37 um away; the mix has no delay cell; the hand-off list gives no spare flop's
  clock (Design review chapter, rows S-1 to S-9)
- `STATUS[2]` is set by any offer before the boot's first `CONTROL` write that sets `enable`, so
  it cannot show offers after a later cfg reset until a core reset clears it (Design review
  chapter, row E-6)
- the taking register's branch on the net of `hdr_ready`'s driver makes the port's clock-to-output
  arc 63.6 ps slower at SS; the port keeps +143.7 ps of setup at the block (+185.1 ps in release
  1.3), and the chip takes the new timing model (row E-7)
- a reset pin that is unknown at time 0 passes the synchronizer as released, so the domain reset
  reads 0 for one edge before the pins are known and the assertions fire there; the testbench and
  the four-state run drive both pins low from time 0
- held trunks keep their double spacing but for 5.0 um of other wire on the next track, mostly
  at wire ends, a rule of the project's own (runs r16, r17)
- the timing models come within 1.7 ps of the block at the outputs and 2.3 ps at the input holds,
  on the optimistic side at the AXI port, and must be read with propagated clocks and the chip's
  derates (runs r15, r17 and r21)
- the hand-off SDC names fixed reference pins for the port budgets, chosen on the flow's SPEF, and
  its port slacks differ from those of the block's own constraints by up to 0.4 ps in the
  functional mode and 3.5 ps in the shift mode (run r24, doc/integration.rst, section
  Constraints)
- the second reader of the sign-off's RTL comparison still refuses the RTL (return statements,
  imports in module headers, named properties, unpacked ports and assignment patterns; a trial
  copy with those rewritten stopped on an internal error of the reader), while the first reader
  takes it and the check passes
- OpenROAD's own router, tried on the abstract beside the team's, counts no capacity on the
  reserved M7 tracks over the block and routes the crossing nets round it (run r18)
- four mutants survive, three of the first draw and one of the control draw; each changes a port
  only where the specification leaves its value free, as doc/verification.rst sets out (run r20),
  and a fifth was proved equivalent by the sign-off (run r24)
- the ECO stages have no timing repair of their own. The metal-only stage times the worst path
  through each used spare, one corner a session, against the flow's margins and the whole
  layout against 0, and stops where one falls short. Its second routing pass ends the global
  route one track short on one edge, which the detailed router routes with no violation (run
  r25). The stage that adds cells reads hold in a session of both corners (run r22) and writes
  no pin connections into its list for the hand-off comparison, which now requires them
- the comparison of hand-off sets reads the abstract, the timing models and the netlist for
  timing, not the DEF, SPEF, SDC or GDS; the mask comparison reads the two GDS files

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
| `make handoff-compare` | the differences between two hand-off sets (`OLD_HANDOFF`, `NEW_HANDOFF`) in abstract, timing models and netlist, held to the ECO's list of changes in `ECO_CHANGES` if it is given, or with `COMPARE_MODE=new-implementation` for a set built again from `rtl/`, with pins and arcs held and the netlist not compared |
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
