# srp: selective readout processor

The SRP is the digital core of a crystal-calorimeter concentrator chip. It keeps
the last 128 sample periods of one 8 x 8 crystal tile in eight two-port SRAM
banks and reads out only the crystals that trigger clusters ask for, as a
64-bit word stream. It is one flat hard block in IHP SG13G2, clocked at
117.5 MHz, with ten `RM_IHPSG13_2P_512x32_c2_bm_bist` macros (eight banks and a
two-macro output FIFO), built from SystemVerilog with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Placed layout: banks in two columns, FIFO pair at the south-east, logic in the spine](runs/srp_place.png)

**Status: not signed off.** The full-size design is routed with no router
violation, and its GDS is written (run 08). The sign-off command passes DRC
(the kit's deck, no waiver), LVS, placement, macros, grid, routing, antenna,
power, IR drop, size, structure, equivalence, RTL match, crossings,
constraints, gate simulation, bench and coverage, each run by group. Open: setup slack on the one-cycle coverage check, small hold
misses, the clock-tree targets (the tree is the stock one, without the
`sram_early` branch or the balanced `clk_ring` tree), slew and capacitance
after routing, and 25 of 30 mutants caught against 26. Every open item stands
in `signoff/pending` with its figure. RTL freeze is not declared yet.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | bench workload run, commit a46cf4b |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | bench workload run, commit a46cf4b |
| Placed instances (ties apart) | about 29,000 (ceiling 58,000) | 34,286 (6,588 ties) at `EVENTS_IN_FLIGHT` = 4, the floor | run 07 |
| Starting utilization | 52% | 51.96% | run 08, own utilization report |
| Setup slack, slow corner, extracted | 0 | -1.356 ns on 9 endpoints | run 08, sign-off |
| Hold slack, slow and fast corners | 0 | -0.041 ns (func), -1.008 ns (shift, ring output) | run 08, sign-off |
| clk_core insertion delay | 3.0 ns | 3.95 ns (placement parasitics) | run 08, own clock report |
| Skew within a domain | 0.6 ns | 0.48 ns func, 2.14 ns shift | run 08, own clock report |
| `sram_early` mean, plan -1.3 ns | within 0.15 ns | +0.001 ns (not built) | run 08, own clock report |
| Hold buffers | under 8% of cell area | 2.17% | run 08, own hold report |
| Static IR drop | 3% per rail | 0.06%, fed at every TopMetal1 strap (a lower bound) | run 08, sign-off |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 19 of 20 | sign-off mutants |

The run figures come from commit a46cf4b's RTL and flow; the clock figures
rest on the stock tree and placement parasitics.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file (`design.json` lists them) |
| `tb/`, `model/` | self-checking testbench and the reference model |
| `constraints/` | SDC for modes `func` and `shift`, and the flow's own |
| `flow/` | ORFS configuration and hooks: floorplan, pins, grid, scan, clock tree, routing |
| `scripts/` | the project's own checks (floorplan, constraints, X, scan flush, clock, hold, utilization) |
| `signoff/` | sign-off configuration; `srp.limits.toml` holds the specification's limits |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF
PASS from `signoff run signoff/srp.toml` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/srp.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan and constraint checks
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the checks on their bad inputs, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make place_repair`,
`make own-checks`, and `make signoff`, which rebuilds the block from a clean
checkout and runs the whole sign-off and the project's own checks. `build/` is
made by the build; results go to `build/flow/`.
