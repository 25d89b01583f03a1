# srp: selective readout processor

The SRP is the digital core of a crystal-calorimeter concentrator chip. It keeps
the last 128 sample periods of one 8 x 8 crystal tile in eight two-port SRAM
banks and reads out only the crystals that trigger clusters ask for, as a
64-bit word stream. It is one flat hard block in IHP SG13G2, clocked at
117.5 MHz, with ten `RM_IHPSG13_2P_512x32_c2_bm_bist` macros (eight banks and a
two-macro output FIFO), built from SystemVerilog with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Placed layout](runs/srp_place.png)

**Status: not signed off.** The design is placed at full size; clock tree,
routing, GDS and the whole sign-off run are open (see below).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | bench workload run, `signoff --only bench` |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | bench workload run |
| Placed instances (ties apart) | about 29,000 (ceiling 58,000) | 34,085 (6,571 ties) at `EVENTS_IN_FLIGHT` = 4 | run 05 |
| Starting utilization | 52% | 51.98% | run 05 |
| Setup WNS after placement, slow corner | within 5% of 8.51 ns | see runs/table.rst | runs 03, 05 |
| clk_core insertion delay | 3.0 ns | not built | |
| Skew within a domain | 0.6 ns | not built | |
| `sram_early` arrival, plan -1.3 ns | within 0.15 ns | not built | |
| Hold buffers | under 8% of cell area | not built | |
| Static IR drop | 3% per rail | not routed | |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | `signoff --only coverage` |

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
