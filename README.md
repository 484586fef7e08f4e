# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.45 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

![routed layout](doc/layout.png)

**Status: not signed off.** The RTL is frozen and the outline fixed (core 310.932 x 194.400 um,
62.0% starting utilization at 1.6:1). `make signoff` ran end to end from a clean checkout (run
r13): the sign-off command passes 27 checks, timing in both modes at SS, TT and FF, static IR
drop, DRC and LVS among them, and leaves one open, the RTL comparison, whose reader cannot map the
write-queue entries (a limit of the check, with the equivalence run standing in). The verdict is
SIGNOFF OPEN. Of the project's own checks, all pass but the trunk rule, which leaves 0.86 um of
trunk wire below M6. The open items stand in `signoff/pending`.

## Targets and results

Figures are from run r13: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout (the flow
built from commit 1b2b328, the sign-off and the project's own checks from commit 2829e44, whose
flow files are the same). The figures are recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| core_clk setup at SS | WNS >= 0 at 689.655 ps | +9.9 ps | sign-off slack |
| hold at FF (and SS, TT) | WNS >= 0 | +8.8 ps | sign-off slack |
| cfg_clk (725 MHz, divided) | 1379.31 ps | met | sign-off slack |
| core_clk insertion / skew, both modes | 380 / 60 ps | 360.2 / 56.0 ps at SS, 219.6 / 44.5 at FF | clock_report |
| cfg_clk insertion / skew | 450 / 60 ps | 380.6 / 36.8 ps at SS | clock_report |
| port budgets, slew, capacitance, fanout | specification's | met | sign-off clocks, electrical, sdc |
| header rate, sustained workload | at least 1.0 | 1.0000 | bench |
| decision latency | at most 8 cycles | 6 cycles | bench |
| static IR drop | 3% per rail | 1.76% VDD, 1.72% VSS | sign-off ir |
| router violations, DRC, LVS | 0, clean | 0, pass, pass | sign-off routing, drc, lvs |
| clock trunks on M6 and M7 only | all trunk wire | 0.86 um below M6 on 4 nets, 21,561 um on M6 and M7 | check_manufacturability (fail) |
| pin-dense cells padded, every fourth M7 track empty | clean | clean | check_manufacturability |
| SLVT share | at most 25% | 6.4% | vt-share |
| cells (synthesized) | about 80,000 | 73,576 | sign-off size |
| starting utilization | 62% at 1.6:1 | 62.0%, core 310.932 x 194.400 um | floorplan, check_floorplan |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants |
| line and branch coverage | 90% | 100%, 99.7% | sign-off coverage |
| power at the workload | | 147.1 mW (117 mW in the macros) | sign-off power |

Every run is in `runs/README.rst`, with a record of each run that decided something. The design is
flat, so flat timing across a hierarchy has nothing to join. The figures rest on the typical-only
views of the SRAM macros, and so are estimates where those views carry them. The sign-off's DRC
deck runs on 128 of the die's 640 windows; a second draw (`--seed 2`) on the same layout
passed as well.

## Closed and open

Closed: function (bench, mutants, coverage, gate simulation), equivalence of the routed netlist with
the RTL (two proofs, through the placed netlist) and with the synthesized netlist, crossings, setup
and hold in both modes at SS, TT and FF, clock insertion and skew, port budgets, electrical limits,
placement, grid connectivity, static IR drop, routing, DRC, LVS, the scan shift through all eight
chains and the four-state run on the routed netlist, the floorplan targets, and the padding and
reserved-track rules.

Open, with figures and reasons in `signoff/pending`:

- the sign-off's RTL comparison, which cannot read the write-queue entries (a limit of the check;
  packed entries, which it reads, gave layouts that missed setup)
- clock-trunk wire below M6: 0.86 um on four nets, pin-access pieces of M5 beside three trunk cells
  and a piece inside the `core_clk` port's own M5 pin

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
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make signoff` | layout to GDS, the whole sign-off and the project's own checks |
| `make model`, `make vectors` | Murphi models (outside CI) and the model's vector files |
| `make clock-report`, `make check-manufacturability` | insertion and skew at every corner and mode, and the yield rules |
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
