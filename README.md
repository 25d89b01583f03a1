# srp: selective readout processor

The SRP is the digital core of a crystal-calorimeter concentrator chip. It keeps
the last 128 sample periods of one 8 x 8 crystal tile in eight two-port SRAM
banks and reads out only the crystals that trigger clusters ask for, as a
64-bit word stream. It is one flat hard block in IHP SG13G2, clocked at
117.5 MHz, with ten `RM_IHPSG13_2P_512x32_c2_bm_bist` macros (eight banks and a
two-macro output FIFO), built from SystemVerilog with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed layout: banks in two columns, FIFO pair at the south-east, logic in the spine](runs/srp_routed.png)

**Status: not signed off.** A clean checkout was rebuilt to GDS with the
project's clock tree, routing with no overflow and no router violation, and
the whole sign-off run in both modes with its record, on the routed database
(`make finish`, then `make signoff SIGNOFF_FROM=finish`, run 11). The ECO
stage (`make eco`) is not in that result: on this database it met hold and
most electrical limits but left setup worse after rerouting, and it stopped
in its third round. What the run leaves open stands in `signoff/pending` with
its figure. The sign-off verdict of run 11 is SIGNOFF OPEN: 26 groups pass
(DRC and LVS among them) and slack, clocks and electrical are open. RTL freeze is declared at commit 8cfe1b7 (specification, section RTL freeze).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | run 11, bench workload run |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | run 11, bench workload run |
| Placed instances (ties apart) | about 29,000 (ceiling 58,000) | 34,286 (6,588 ties) at `EVENTS_IN_FLIGHT` = 4, the floor | run 07 |
| Starting utilization | 52% | 51.96% | run 11, own utilization report |
| Hold buffers | under 8% of cell area | 0.73% (390 cells) | run 11, own hold report |
| Static IR drop | 3% per rail | 0.058% VDD, 0.046% VSS, fed at every TopMetal1 pin shape (a lower bound) | run 11, sign-off |
| Power on the workload | \- | 85.5 mW | run 11, sign-off |
| Setup slack, slow corner, extracted | 0 | -0.293 ns on 3 of 15,171 endpoints | run 11, sign-off |
| Hold slack, slow and fast corners | 0 | -0.075 ns (shift mode, ring snapshot and `ring_in_valid`); func met | run 11, sign-off |
| clk_core insertion delay, late | 3.0 ns | 2.724 ns | run 11, own clock report on the routed SPEF |
| Skew within a domain | 0.6 ns | 0.450 ns func, 0.541 ns shift | run 11, own clock report |
| `sram_early` mean, plan -1.3 ns | within 0.15 ns | -1.101 ns (0.199 late) | run 11, own clock report |
| Registers driving macro pins | within 0.1 ns of the mean | 91 of 414 outside (worst -0.161 ns) | run 11, own clock report |
| RTL line and branch coverage | 90% | 100% lines (705), 99.3% branches (300 of 302) | run 11, sign-off coverage |
| Slew, capacitance, fanout | kit limits | 66 slew, 6 capacitance, 9 fanout misses at the slow corner | run 11, sign-off |
| Clock-pin slew, typical | 150 ps | 156 ps on 2 of 7,203 pins | run 11, sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | run 11, sign-off |

Run 11's flow stages come from commit b342233 and its sign-off from bb04c1e,
which differ only in documents, `signoff/pending` and the `signoff` target.

The RTL has not changed since 8cfe1b7. The clock figures of earlier runs and their causes are
in runs/10_clock_tree.rst.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file (`design.json` lists them) |
| `tb/`, `model/` | self-checking testbench and the reference model |
| `constraints/` | SDC for modes `func` and `shift`, and the flow's own |
| `flow/` | ORFS configuration and hooks: floorplan, pins, grid, scan, clock tree, routing, ECO, hand-off views |
| `scripts/` | the project's own checks (floorplan, constraints, X, scan flush, clock, hold, utilization) and the view writer |
| `signoff/` | sign-off configuration; `srp.limits.toml` holds the specification's limits |
| `doc/` | specification, interface, integration notes, design review, verification plan |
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
`make cts`, `make route`, `make finish`, `make eco`, `make own-checks`,
`make views` (GDS, LEF, Liberty per corner, netlists, SPEF and SDC of the ECO's
result in `build/views/base/`, or of the routed database with
`VIEWS_RESULTS=build/flow/results/ihp-sg13g2/srp/base`), and `make signoff`, which rebuilds the block
from a clean checkout through the ECO, runs `signoff run signoff/srp.toml
--record` and then the project's own checks. `build/` is made by the build;
results go to `build/flow/`, the ECO's as the variant `base_eco`.
