# srp: selective readout processor

The SRP is the digital core of a crystal-calorimeter concentrator chip. It keeps
the last 128 sample periods of one 8 x 8 crystal tile in eight two-port SRAM
banks and reads out only the crystals that trigger clusters ask for, as a
64-bit word stream. It is one flat hard block in IHP SG13G2, clocked at
117.5 MHz, with ten `RM_IHPSG13_2P_512x32_c2_bm_bist` macros (eight banks and a
two-macro output FIFO), built from SystemVerilog with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed layout: banks in two columns, FIFO pair at the south-east, logic in the spine and the band north of the macros](runs/srp_routed.png)

**Status: not signed off.** The last complete sign-off is run 13's (SIGNOFF
OPEN: 28 groups pass, the clocks group open on the clock-pin slew at the
typical corner, 159.1 ps on 2 of 7,203 pins against 150 ps). Its figures are
in the table below. Runs 14 to 16 worked on what it left open:

- Clock-pin slew. The tree builder hangs some registers on nets of the tree's
  upper levels, beside clock buffers; the far ones get slow edges. Post-CTS
  now gives each such register a leaf buffer, and the ECO mends register pins
  over 0.18 ns at the slow corner. On run 13's database the ECO alone
  (variant `s5_eco`, run 14) passed `signoff --only clocks,timing`: clock slew
  119.0 ps, skew 0.580 ns, setup +0.298 ns, hold +0.131 ns.
- Timing models. Port buffers now stand at their pins, with dont_touch port
  nets (run 13 had `scan_in[4]`'s buffer 1.4 mm from its pin). On variant
  `s4p` (run 14) the model check of `make views` passed at every corner,
  largest difference 0.015 ns.
- Clock schedule. The schedule is measured midway between early and late, as
  the clock report judges it; the bare SRAM lines were late, so post-CTS
  delays the register root by a buffer when that brings the SRAM group to
  its plan (run 16, routed: 0.081 ns from plan, insertion delay 2.863 ns,
  flow SPEF).
- Run 16 is a clean rebuild (`make signoff`) with the flow stages at commit
  901b134; its ECO needed four versions (runs/16_clean_rebuild.rst). The
  fourth (commit 77bc061) kept three rounds: setup +0.216 ns, hold
  +0.135 ns, no slew or capacitance miss and skew 0.584 ns on its own
  extraction. Its sign-off run had not finished when this was written.

Open, with cause:

- Until run 16's sign-off is read, the open items are run 13's: the clock-pin
  slew above, the views model check (0.077 ns at the slow corner on
  `scan_in[4]` against 0.050 ns) and `signoff run --release` (FAIL).
- One surviving mutant (the packer's flag of sample 0) has neither a killing
  test nor a proof (doc/verification.rst).

## Targets

Figures from run 13 (flow stages at commit e5efba4, ECO at 56d9e3b, sign-off
at fb4b535; the commits after e5efba4 change the ECO script, the view
writer, `signoff/pending` and documents, and no input of a flow stage)
unless another run is named. The run record, "Clean rebuild, incremental ECO
and the whole sign-off run", is in runs/.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | run 13, bench workload run |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | run 13, bench workload run |
| Placed instances (ties apart) | about 29,000 (ceiling 58,000) | 34,286 (6,588 ties) at `EVENTS_IN_FLIGHT` = 4, the floor | run 07 |
| Starting utilization | 52% | 51.96% | run 13, own utilization report |
| Die area | 4,053,000 um2 | 4,052,934 um2 (1766.40 x 2294.46 um) | run 13, sign-off |
| Setup slack, slow corner, extracted | 0 | +0.308 ns (func); shift +18.46 ns | run 13, sign-off |
| Hold slack, slow and fast corners | 0 | +0.131 ns (func and shift, fast corner); +0.287 ns at the slow corner | run 13, sign-off |
| Macro input hold, both corners | 0.15 ns (schedule tolerance) | +0.152 ns fast (FIFO `A_DIN[2]`), +0.287 ns slow | run 13, own macro-hold check |
| clk_core insertion delay, late | 3.0 ns | 2.973 ns | run 13, own clock report on sign-off's SPEF |
| Skew within a domain | 0.6 ns | 0.578 ns func, 0.578 ns shift | run 13, own clock report |
| `sram_early` mean, plan -1.3 ns | within 0.15 ns | -1.172 ns (0.128 late) | run 13, own clock report |
| `clk_ring` under `clk_scan`, plan at the `clk_core` mean | within 0.15 ns | +0.037 ns | run 13, own clock report |
| Hold buffers | under 8% of cell area | 4.77% (2,653 cells) | run 13, own hold report |
| Static IR drop | 3% per rail | 0.058% (0.70 mV), fed at the chip grid's TopMetal2 crossings | run 13, sign-off |
| Power on the workload | \- | 85.7 mW (typical corner) | run 13, sign-off |
| Slew, capacitance, fanout | kit limits | no miss at any corner | run 13, sign-off |
| Clock-pin slew, typical | 150 ps | 159.1 ps on 2 of 7,203 pins | run 13, sign-off (open) |
| DRC, LVS | no violation | 0 DRC, LVS clean | run 13, sign-off |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | run 13, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20; four survivors proved equivalent (`make formal`), one open | run 13, sign-off; formal/ |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file (`design.json` lists them) |
| `tb/`, `model/` | self-checking testbench and the reference model |
| `formal/` | SBY proofs that the surviving mutants change nothing at the ports |
| `constraints/` | SDC for modes `func` and `shift`, and the flow's own |
| `flow/` | ORFS configuration and hooks: floorplan, pins, grid, scan, clock tree, routing, ECO, hand-off views |
| `scripts/` | the project's own checks (floorplan, constraints, X, scan flush, clock and skew schedule, hold, macro hold, utilization, TopMetal2) and the view writer |
| `signoff/` | sign-off configuration; `srp.limits.toml` holds the specification's limits |
| `doc/` | specification, interface, integration notes, design review, verification plan, release notes |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, SBY, Verilator,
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

`make signoff` rebuilds the block from a clean checkout through the ECO, runs
`signoff run signoff/srp.toml --record` and then the project's own checks
(`make own-checks`: X check, scan flush, clock report and skew schedule, hold
buffers, utilization, TopMetal2, macro input hold) on sign-off's extraction.
On this machine it took about 50 minutes for the flow stages, 38 for the ECO and 36 for the sign-off run and checks (run 13). Other targets: `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make views` (GDS, LEF, Liberty per corner, netlists, SPEF and
SDC of the ECO's result in `build/views/base/`, each model checked against
the block's own timing), `make formal` and `make own-checks-cases`. `build/`
is made by the build; results go to `build/flow/`, the ECO's as the variant
`base_eco`.
