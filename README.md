# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.45 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

![routed layout](doc/layout.png)

**Status: not signed off.** The RTL, testbench, models and flow are complete at full size. On the
routed layout that `make routed` rebuilds from a clean checkout (run r08), the sign-off command
passes 26 checks, timing, DRC and LVS among them, and leaves two open: static IR drop (the power
grid is too weak for the assumed bump points) and the RTL comparison (its reader cannot map the
write-queue entries, a limit of the check, with the equivalence runs standing in). With those
listed the verdict is SIGNOFF OPEN. The open items stand in `signoff/pending`.

## Targets and results

Figures are from run r08, the whole sign-off of the layout rebuilt from a clean checkout of commit
b47ff2a (recorded in `runs/signoff.csv`), unless the row names another run. Run r05d is the
hand-closed layout before it, with its sign-off r05s.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | WNS >= 0 at 689.655 ps | +1.7 ps | r08 |
| hold at FF (and SS, TT) | WNS >= 0 | +9.6 ps | r08 |
| cfg_clk (725 MHz, divided) | 1379.31 ps | met | r08 |
| core_clk insertion / skew | 380 / 60 ps | 350.2 / 56.1 ps at SS, 218.1 / 51.2 at FF | r05d, clock_report |
| cfg_clk insertion / skew | 450 / 60 ps | 367.8 / 33.6 ps at SS | r05d, clock_report |
| port budgets, slew, capacitance, fanout | specification's | met | r08 (clocks, electrical, sdc) |
| header rate, sustained workload | at least 1.0 | 1.0000 | bench |
| decision latency | at most 8 cycles | 6 cycles | bench |
| SLVT share | at most 25% | 7.4% | vt-share, r04f |
| router violations, DRC, LVS | 0, clean | 0, pass, pass | r08 |
| static IR drop | 3% per rail | 37.1% VDD, 26.2% VSS | r08 (open) |
| clock trunks on M6 and M7 only | all trunk wire | 918 um below M6 on 585 nets | r05d, check_manufacturability (fail) |
| pin-dense cells padded, every fourth M7 track empty | clean | clean | r05d, check_manufacturability |
| cells (synthesized) | about 80,000 | 72,921 | r05s |
| starting utilization | 62% at 1.6:1 | 62.0%, core 310.66 x 194.13 um | r05d |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | r05s |
| line and branch coverage | 90% | 100%, 99.7% | r05s |

Every run is in `runs/README.rst`, with a record of each run that decided something. The design is
flat, so flat timing across a hierarchy has nothing to join. The figures rest on the typical-only
views of the SRAM macros, and so are estimates where those views carry them.

## Closed and open

Closed: function (bench, mutants, coverage, gate simulation), equivalence of the routed netlist with
the synthesized one, crossings, setup and hold in both modes at SS, TT and FF, clock insertion and
skew, port budgets, electrical limits, placement, grid connectivity, routing, DRC, LVS, and the
padding and reserved-track rules. A clean rebuild of the flow meets timing again (`check_flow`).

Open, with figures and reasons in `signoff/pending`:

- static IR drop, 37.0% and 26.2% against 3%: the grid needs the M8 mesh over the cells
- clock-trunk wire below M6, 918 um on 585 nets
- the sign-off's RTL comparison, which cannot read the write-queue entries
- the equivalence run on the routed netlist, which ends undecided

The outline is computed by script from the netlist (core 310.66 x 194.13 um at 62.0%). RTL freeze
is not declared yet, because the RTL comparison and the equivalence run may still call for RTL
changes.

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
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make signoff` | layout to GDS, the whole sign-off and the project's own checks |
| `make model`, `make vectors` | Murphi models (outside CI) and the model's vector files |
| `make clock-report`, `make check-manufacturability` | insertion and skew at every corner and mode, and the yield rules |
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
