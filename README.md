# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.45 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

![floorplan of release 1.2: table macros by way and bank, count and map macros, placement regions dashed, cells by unit, clock trunk in red](doc/layout.png)

**Release 1.2 is signed off.** It is release 1.1's routed layout with one functional change made
as an ECO: `CONTROL.enable` resets to 0, so the block takes no header until software has written
the map and set the bit (doc/eco.rst). On a clean checkout of commit 5dbafce (run r22),
`make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.1's layout byte for byte and gave
`SIGNOFF PASS` again, and `make eco-signoff SIGNOFF_FLAGS=--record` built the ECO's layout on that
database and gave `SIGNOFF PASS` with all 29 checks of the sign-off command, `frozen`, `equiv` and
`rtl` among them. All seven of the project's own checks pass on both layouts, the
manufacturability report clean, and both make targets exit 0. The ECO's release run
(`--release`), the hand-off sets of both layouts, the abstract trial, the reading of the hand-off
SDC and the comparison of the two sets ran on the same build (runs/r22_release.rst,
RELEASE.rst). Releases 1.0 and 1.1 (runs r17 and r21) stay as recorded. The picture shows the
floorplan of the release 1.2 layout, drawn by `make readme-picture` from its final DEF.

## Targets and results

Every figure is from run r22, on commit 5dbafce, for the release 1.2 layout, and the sign-off
figures of both layouts are recorded in `runs/signoff.csv`. The release 1.1 layout of the same run
gives the same figures but for the synthesized cells (73,576), shift setup (+3,023.9 ps at SS),
power (146.6 mW) and wire length (995,005 um).

| Target | Limit | Measured | Check |
|---|---|---|---|
| core_clk setup at SS | WNS >= 0 at 689.655 ps | +13.1 ps (`u_lookup.engine_bank[0]` to a table macro's `addr_in[0]`), completion inputs +23.0 ps (read in r21; the ECO left those paths as they were) | sign-off slack |
| hold at FF (and SS, TT) | WNS >= 0 | +7.6 ps | sign-off slack |
| cfg_clk (725 MHz, divided) and shift mode (200 MHz) | met | met, shift setup +3.0 ns | sign-off slack |
| core_clk insertion / skew, both modes | 380 / 60 ps | 355.5 / 54.4 ps at SS, 211.8 / 41.0 at FF | clock_report |
| cfg_clk insertion / skew | 450 / 60 ps | 351.9 / 22.1 ps at SS | clock_report |
| port budgets, port skew, slew, capacitance, fanout | specification's | met, port skew 22.6 ps | sign-off clocks, electrical, sdc |
| header rate, sustained workload | at least 1.0 | 1.0000 | bench |
| decision latency | at most 8 cycles | 6 cycles | bench |
| static IR drop | 3% per rail | 1.75% VDD, 1.72% VSS (estimate, typical-only SRAM views) | sign-off ir |
| router violations, DRC, LVS | 0, clean | 0, pass, pass | sign-off routing, drc, lvs |
| RTL comparison, equivalence | equal | pass (161 of 80,358 points on random cycles), two proofs pass | sign-off rtl, equiv; equivalence |
| clock trunks on M6 and M7 only | all trunk wire | 6,323 um on M6, 13,595 um on M7, none below | check_manufacturability |
| pin-dense cells padded, every fourth M7 track empty | clean | 26,226 cells padded, 1,232 tracks empty | check_manufacturability |
| SLVT share | at most 25% | 4.3% | vt-share |
| cells (synthesized) | about 80,000 | 73,047 (the 1.2 RTL; the layout keeps 1.1's cells, one added and two removed) | sign-off size |
| outline, starting utilization | 62% at 1.6:1, die at most 62,647 um2 | 62.0%, core 310.932 x 194.400 um, die 62,646.9 um2 | floorplan, check_floorplan, sign-off goals |
| scan shift, four-state run | all chains, no unknown control output | 7 chains of 3,629 and one of 417, pass | scan-sim, four-state |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| line and branch coverage | 90% | 100%, 99.7% | sign-off coverage |
| power at the workload | | 146.5 mW (116.7 mW in the macros) | sign-off power |
| ECO: cells added, removed, resized, moved; nets routed again | the patch alone | 1, 2, 0, 0; 9 | sign-off frozen |

The design is flat, so flat timing across a hierarchy has nothing to join. The figures rest on the
typical-only views of the SRAM macros, and so are estimates where those views carry them. The
sign-off's DRC deck ran on 128 of the die's 640 windows of each layout, the same draw for both,
and a second draw (`--seed 2`) passed on each layout (runs r21 and r22).

## Hand-off

`make handoff` builds `build/handoff/` from the final routed database: the database (ODB) and DEF,
the GDS, the abstract LEF with every signal pin open to the edge and every fourth M7 track open,
timing models at SS, TT and FF, a netlist for timing and one with fill, taps and supplies for LVS
at the chip, the SPEF, the SDC of both modes (with the port budgets' reference pins written out,
so that they read alone) and a manifest with each file's size and the commit.
`make abstract-trial` routes the abstract in a wrapper die as a chip router would (no violation,
crossing nets on the reserved tracks), and `make handoff-sdc` reads the netlist, SPEF and SDC alone
as the chip's timer would (runs r18 and r21). The integration notes (doc/integration.rst) give the
pins, the reserved tracks, the grid's feed points, the clock insertion the chip must balance
against, the resets, the scan chains and the timing models' caveats. The models were compared with
the block's own timing at SS and FF (runs r15, r17 and r21).

`make eco-handoff` builds the same set for release 1.2 in `build/eco/handoff/`, and
`make handoff-compare` compares it with release 1.1's (run r22): the abstract is unchanged, the
timing models keep every arc (one AXI setup arc is 1.3 ps later at SS, through coupling to the
nets routed again), and the netlist differs by exactly the ECO's cells and nets. The abstract
trial and the hand-off SDC reading ran on the 1.2 set with the results of 1.1. doc/integration.rst,
section Release 1.2, lists what the chip team replaces, and the boot sequence must now set
`CONTROL.enable` after writing the map.

## Closed and open

Closed: function (bench, mutants, coverage, gate simulation), the RTL comparison and the
equivalence proofs, crossings, setup and hold in both modes at SS, TT and FF, clock insertion and
skew, port budgets, electrical limits, placement, grid connectivity, static IR drop, routing, DRC,
LVS, the scan shift through all eight chains and the four-state run on the routed netlist, the
floorplan targets, and the three manufacturability rules, on both the release 1.1 and the
release 1.2 layouts, and the ECO's frozen items. `signoff/pending` is empty.

Left as they are, and written down:

- the completion inputs keep 75 ps of hold delay (at SS) on the `cpl_valid` port net that the
  final layout does not need (20.5 ps of hold slack at FF), since no step of the flow removes a
  delay cell that an earlier round added (run r19)
- held trunks keep their double spacing but for 5.0 um of other wire on the next track, mostly
  at wire ends, a rule of the project's own (runs r16, r17)
- the timing models come within 1.7 ps of the block at the outputs and 2.3 ps at the input holds,
  on the optimistic side at the AXI port, and must be read with propagated clocks and the chip's
  derates (runs r15, r17 and r21)
- the hand-off SDC names fixed reference pins for the port budgets, chosen on the flow's SPEF, and
  its port slacks differ from those of the block's own constraints by up to 0.4 ps in the
  functional mode and 2.3 ps in the shift mode (run r21, doc/integration.rst, section Constraints)
- the second reader of the sign-off's RTL comparison still refuses the RTL (return statements,
  imports in module headers, named properties, unpacked ports and assignment patterns; a trial
  copy with those rewritten stopped on an internal error of the reader), while the first reader
  takes it and the check passes
- in the simulator the `registers` run, the only run tried there in run r20, ends with its pass
  line, but the RTL's concurrent assertions fire on unknown values from the start and the
  simulator exits 1. The sign-off runs the testbench in Verilator, where every run passes
- OpenROAD's own router, tried on the abstract beside the team's, counts no capacity on the
  reserved M7 tracks over the block and routes the crossing nets round it (run r18)
- four mutants survive, three of the first draw and one of the control draw; each changes a port
  only where the specification leaves its value free, as doc/verification.rst sets out (run r20),
  and a fifth was proved equivalent by the sign-off. The ECO's configuration draws the same
  mutants from the 1.2 RTL with the same verdicts (run r22)
- the ECO stage has no timing repair of its own. It times the paths through its new cells against
  the flow's margins and stops if one falls within them, which none did. It reads the new hold path
  at +6.75 ps, 4 ps below the sign-off's reading of one corner a session (+10.5 ps), because it
  loads both corners at once (run r22)
- the new cell shortened the hold path into the `enable` register from +45.4 to +10.5 ps at FF,
  while the design's worst hold path stays +7.6 ps (run r22)
- the comparison of hand-off sets reads the abstract, the timing models and the netlist for
  timing, not the DEF, SPEF, SDC or GDS, so a net routed again with the same pins does not show
  there; the ECO stage's own list and the sign-off's frozen check give those
- the bench figures of the release 1.1 layout moved with the testbench, which now writes the map
  and sets `enable` in every run: 16,907 workload cycles for 16,911 and 146.6 mW for 146.5 (run r22)

The power grid deviates from the plan in one point: narrow M7 straps over the macros take the
macro pins up to M8, because one column of cuts under each M9 strap reached too few pins of a count
macro (run r09). The floorplan targets allow supply straps on M7 inside the macro outlines only.

## Using it

The tests run with

    make ci

which runs the sign-off command's lock, design, bench and mutant checks for the block's
configuration and for the ECO's, the flow at full size through detailed routing, the routed result
against `signoff/pending`, the ECO stage on the routed database, the early sign-off on the placed
layout, the floorplan targets and equivalence of the routed netlist with the RTL, and closes with a
line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make place`, `make route`, `make final` | layout to placement, detailed routing, GDS |
| `make views` | hand-off views: abstract, timing models at SS, TT and FF, SDC |
| `make handoff` | the hand-off set in `build/handoff`: routed database and DEF, GDS, abstract, timing models, netlists for timing and LVS, SPEF, SDC of both modes, the list of spare cells, and a manifest with sizes and the commit |
| `make abstract-trial` | the abstract routed in a chip-level wrapper, with nets across the block (outside CI) |
| `make handoff-sdc` | a trial reading of the hand-off netlist, SPEF and SDC alone at SS and FF, against the block's own constraints (outside CI) |
| `make handoff-compare` | the differences between two hand-off sets (`OLD_HANDOFF`, `NEW_HANDOFF`) in abstract, timing models and netlist, held to the ECO's list of changes in `ECO_CHANGES` if it is given |
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make eco-rtl`, `make eco-bench`, `make eco-function` | the release 1.2 RTL (the patch in `eco/` on a copy of `rtl/`), and the bench and function checks of the ECO's configuration |
| `make eco-layout`, `make eco-signoff` | the ECO stage on release 1.1's routed database, to GDS, and its whole sign-off with the project's own checks |
| `make eco-handoff`, `make eco-abstract-trial`, `make eco-handoff-sdc` | the hand-off set of release 1.2 and its trials (outside CI) |
| `make eco-bench-release` | the ECO's runs on release 1.1's RTL, which must fail the power-up run |
| `make signoff` | layout to GDS, the whole sign-off and the project's own checks |
| `make model`, `make vectors` | Murphi models (outside CI) and the model's vector files |
| `make clock-report`, `make check-manufacturability` | insertion and skew at every corner and mode, and the yield rules |
| `make check-spares` | the spare cells against their plan, on the placed DEF or on `SPARES_DEF` |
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
| `signoff/` | sign-off configuration of the block and of the ECO, the locked limits, open items |
| `eco/` | the release 1.2 RTL change as a patch |
| `doc/` | the specification as a reference manual, with the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs the project wrote for its tests |
| `RELEASE.rst` | release notes |
