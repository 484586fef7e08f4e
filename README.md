# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.45 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

![floorplan of release 1.1: table macros by way and bank, count and map macros, placement regions dashed, cells by unit, clock trunk in red](doc/layout.png)

**Release 1.1 is signed off.** `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
a822723 (run r21) gave `SIGNOFF PASS`: all 28 checks of the sign-off command pass, timing in both
modes at SS, TT and FF, static IR drop, DRC, LVS and the RTL comparison among them, and all seven of
the project's own checks pass, the manufacturability report clean. `make signoff` exits 0. The
release run of the sign-off command (`--release`), `make handoff`, the abstract trial and the
reading of the hand-off SDC ran on the same build (runs/r21_release.rst, RELEASE.rst). Release
1.0 (run r17) stays as recorded. The picture shows the floorplan of the release 1.1 layout, drawn
by `make readme-picture`.

## Targets and results

Every figure is from run r21, on commit a822723, and the sign-off figures are recorded in
`runs/signoff.csv`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| core_clk setup at SS | WNS >= 0 at 689.655 ps | +13.1 ps (`u_lookup.engine_bank[0]` to a table macro's `addr_in[0]`), completion inputs +23.0 ps | sign-off slack |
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
| cells (synthesized) | about 80,000 | 73,576 | sign-off size |
| outline, starting utilization | 62% at 1.6:1, die at most 62,647 um2 | 62.0%, core 310.932 x 194.400 um, die 62,646.9 um2 | floorplan, check_floorplan, sign-off goals |
| scan shift, four-state run | all chains, no unknown control output | 7 chains of 3,629 and one of 417, pass | scan-sim, four-state |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| line and branch coverage | 90% | 100%, 99.7% | sign-off coverage |
| power at the workload | | 146.5 mW (116.7 mW in the macros) | sign-off power |

The design is flat, so flat timing across a hierarchy has nothing to join. The figures rest on the
typical-only views of the SRAM macros, and so are estimates where those views carry them. The
sign-off's DRC deck ran on 128 of the die's 640 windows, and a second draw (`--seed 2`) on the
same layout passed as well.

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

## Closed and open

Closed: function (bench, mutants, coverage, gate simulation), the RTL comparison and the
equivalence proofs, crossings, setup and hold in both modes at SS, TT and FF, clock insertion and
skew, port budgets, electrical limits, placement, grid connectivity, static IR drop, routing, DRC,
LVS, the scan shift through all eight chains and the four-state run on the routed netlist, the
floorplan targets, and the three manufacturability rules. `signoff/pending` is empty.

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
  and a fifth was proved equivalent by the sign-off

The power grid deviates from the plan in one point: narrow M7 straps over the macros take the
macro pins up to M8, because one column of cuts under each M9 strap reached too few pins of a count
macro (run r09). The floorplan targets allow supply straps on M7 inside the macro outlines only.

## Using it

The tests run with

    make ci

which runs the sign-off command's lock, design, bench and mutant checks, the flow at full size
through detailed routing, the routed result against `signoff/pending`, the early sign-off on the
placed layout, the floorplan targets and equivalence of the routed netlist with the RTL, and
closes with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make place`, `make route`, `make final` | layout to placement, detailed routing, GDS |
| `make views` | hand-off views: abstract, timing models at SS, TT and FF, SDC |
| `make handoff` | the hand-off set in `build/handoff`: routed database and DEF, GDS, abstract, timing models, netlists for timing and LVS, SPEF, SDC of both modes, and a manifest with sizes and the commit |
| `make abstract-trial` | the abstract routed in a chip-level wrapper, with nets across the block (outside CI) |
| `make handoff-sdc` | a trial reading of the hand-off netlist, SPEF and SDC alone at SS and FF, against the block's own constraints (outside CI) |
| `make handoff-compare` | the differences between two hand-off sets (`OLD_HANDOFF`, `NEW_HANDOFF`) in abstract, timing models and netlist, held to the ECO's list of changes in `ECO_CHANGES` if it is given |
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make signoff` | layout to GDS, the whole sign-off and the project's own checks |
| `make model`, `make vectors` | Murphi models (outside CI) and the model's vector files |
| `make clock-report`, `make check-manufacturability` | insertion and skew at every corner and mode, and the yield rules |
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
| `signoff/` | sign-off configuration, the locked limits, open items |
| `doc/` | the specification as a reference manual, with the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs the project wrote for its tests |
| `RELEASE.rst` | release notes |
