# Lemur-RPD

Lemur-RPD is the multi-packet RPC dispatcher of a 6.4 Tb/s switch ASIC, one copy per 800 Gb/s
ingress pipeline. It accepts one parser header per cycle, looks its 96-bit request key up in a
4,096-entry exact-match table (8 ways, sixteen 256x128 SRAMs), pins a packet that hits to its
worker, sends a first packet that misses to the least-loaded worker of its group, and returns the
decision exactly six cycles later. The block is flat on ASAP7 at 1.45 GHz, with 19 SRAM macros and
an AXI4-Lite control port at half the core clock.

![routed layout](doc/layout.png)

**Status: not signed off.** The RTL, testbench, models and flow are complete at full size and the
block routes with no router violation, but setup, hold and the core_clk tree miss their targets.
The open items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS | 689.655 ps, WNS >= 0 | -42.0 ps | r04f |
| hold at FF | WNS >= 0 | -2.7 ps | r04f |
| cfg_clk | 1379.31 ps | met in r04f | r04f |
| core_clk insertion / skew | 380 / 60 ps | 470 / 140 ps at SS | r04f, clock_report |
| cfg_clk insertion / skew | 450 / 60 ps | 439 / 58 ps at SS | r04f, clock_report |
| header rate, sustained workload | 1.0 | 1.0000 | bench, 75161b0 |
| decision latency | at most 8 cycles | 6 cycles | bench, every run |
| SLVT share | at most 25% | 7.4% | r04f, vt-share |
| router violations | 0 | 0 | r04f |
| cells (synthesized) | about 80,000 | 72,940 | r03c |
| starting utilization | 62% | 62.0% (core 306.18 x 191.43 um) | r02 |
| static IR drop | 3% per rail | not yet run | |
| mutants caught | 26 of 30 | 23 of 30 | sign-off function run |

Figures come from the run records in `runs/`, each naming its commit.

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
