# srp: selective readout processor

The SRP is the digital core of a crystal-calorimeter concentrator chip. It keeps
the last 128 sample periods of one 8 x 8 crystal tile in eight two-port SRAM
banks and reads out only the crystals that trigger clusters ask for, as a
64-bit word stream. It is one flat hard block in IHP SG13G2, clocked at
117.5 MHz, with ten `RM_IHPSG13_2P_512x32_c2_bm_bist` macros (eight banks and a
two-macro output FIFO), built from SystemVerilog with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed layout: banks in two columns, FIFO pair at the south-east, logic in the spine and the band north of the macros](runs/srp_routed.png)

**Status: release 1.1 signed off (SIGNOFF PASS), run 16; release 1.2 not
signed off (below).** `make signoff` in a clean
clone with `build/` empty rebuilt the block (synthesis, every flow stage and
the ECO) and ran the whole sign-off: SIGNOFF PASS, 29 groups pass, none
pending. Every project check passes on sign-off's extraction (X check, scan
flush, clock report and skew schedule, hold buffers, utilization, TopMetal2,
macro input hold). The flow stages ran at commit 901b134, the ECO at 77bc061
and the sign-off step at 8c0cc5a; the commits between change the ECO script
(three fixes after its first versions stopped or were rejected) and
`signoff/pending`, not any input of a flow stage (runs/16_clean_rebuild.rst).
The layout picture above is run 16's routed database (`scripts/layout_picture.py`).
Release 1.1 goes out from this database, as its release notes (SRP release
1.1, in doc/) describe.

Release 1.2, which was to cut the workload power by 10%, is **not signed
off**. Its scripts (commit 82ee66c) bring the workload power from 85.7 to
76.7 mW at the typical corner, under the 77.0 mW goal, and pass every project
check, but in run 19 the three clock pins' wires to the clock muxes, routed
at double width, came out open, and sign-off fails routing, LVS, DRC and
parasitics on them. Release 1.1 above remains the signed-off database.

Open, with cause:

- Release 1.2 (runs 17 to 19). The clock tree builder now gets a buffer
  list and no dummy loads, and its buffers are sized to their loads after
  it; the scan chains are restitched leaf by leaf on the built tree (hold
  cells 2,629 to 1,149); the resets reach their registers through buffer
  trees. Run 18 (commit a26aefd, one clean `make signoff`) measured 76.5 mW
  but missed the insertion delay (3.137 ns), the skew (0.607 ns), one
  clock-pin slew (150.69 ps), two macro-pin slews and one capacitance.
  Run 19 (flow stages at 0ffc3ae, ECO and sign-off at 82ee66c after its
  ECO stopped in the router) measured 76.7 mW, setup +0.334 ns, hold
  +0.081 ns, insertion 2.745 ns and skew 0.561 ns with every project check
  passing, and SIGNOFF FAIL on the open pin wires; its clock figures leave
  out those wires' delay, since they have no parasitics. The wires need
  their rule of double width taken off or made to route; a fresh
  uninterrupted `make signoff` at one commit, `make views` and `--release`
  on a passing database were not run (runs/19_clean_release.rst).
- The release's skew schedule and hold-cell report are not yet committed
  from a signed-off run: `make release-reports` copies them into doc/, with
  repository paths, once one passes.
- One surviving mutant (the packer's flag of sample 0) has neither a killing
  test nor a proof (doc/verification.rst). It is the project's own pending
  row, not a sign-off item: sign-off's mutant score passes (26 of 30, 19 of
  20 control).
- The coverage loop is the worst setup path (+0.216 ns in run 16). Timing-
  driven placement buffers it with `sg13g2_buf_1` cells that routed drive
  188 and 195 fF at 1.0 ns edges; no repair touches them, since they break
  no limit and the path keeps more slack than each repair's margin (0.81 ns
  after the tree and 0.42 ns at global route against 0.3; 0.217 ns at the
  ECO against its 0.15 ns). Raising the ECO's sizing margin is not done.
- The scan data pins take about 0.54 mW of the workload's power (estimated
  in run 17); chain order cannot change that, since each register's output
  drives one scan input whatever the order.
- The clock-pin slew threshold of the ECO (0.18 ns at the slow corner) rests
  on the typical-to-slow ratio of wire-made edges (0.83, run 13). Run 18's
  worst clock pin read 150.69 ps at typical against 150.

## Targets

Figures from run 16 (flow stages at 901b134, ECO at 77bc061, sign-off and
own checks at 8c0cc5a) unless another run is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | run 16, bench workload run |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | run 16, bench workload run |
| Placed instances (ties apart) | about 29,000 (ceiling 58,000) | 40,517 (and 6,588 ties), every cell but fill and antenna diodes, at `EVENTS_IN_FLIGHT` = 4, the floor | run 16, routed database |
| Starting utilization | 52% | 51.96% | run 16, own utilization report |
| Die area | 4,053,000 um2 | 4,052,934 um2 (1766.40 x 2294.46 um) | run 16, sign-off |
| Coverage check, read issue and bitmap update | one cycle | one cycle, at +0.216 ns setup slack on its loop (func, slow corner); in the bench's capacity run, copies of one event's cluster back to back read their crystals once (18 data words for two rounds) | run 16, sign-off timing and bench |
| Setup slack, slow corner, extracted | 0 | +0.216 ns (func); shift +19.33 ns | run 16, sign-off |
| Hold slack, slow and fast corners | 0 | +0.136 ns (func, fast corner), +0.149 ns (shift, fast); +0.373 ns at the slow corner | run 16, sign-off |
| Macro input hold, both corners | 0.15 ns (schedule tolerance) | +0.153 ns fast (FIFO `A_DIN[1]`), +0.373 ns slow | run 16, own macro-hold check |
| clk_core insertion delay, late | 3.0 ns | 2.973 ns | run 16, own clock report on sign-off's SPEF |
| Skew within a domain | 0.6 ns | 0.584 ns func, 0.584 ns shift | run 16, own clock report |
| `sram_early` mean, plan -1.3 ns | within 0.15 ns | -1.230 ns (0.070 late) | run 16, own clock report |
| `clk_ring` under `clk_scan`, plan at the `clk_core` mean | within 0.15 ns | +0.019 ns | run 16, own clock report |
| Hold buffers | under 8% of cell area | 4.72% (2,629 cells) | run 16, own hold report |
| Static IR drop | 3% per rail | 0.065% (0.78 mV), fed at the chip grid's TopMetal2 crossings | run 16, sign-off |
| Power on the workload, typical corner | 77.0 mW (release 1.2 goal) | 85.7 mW; 76.5 and 76.7 mW in runs 18 and 19, not signed off | run 16, sign-off; runs 18 and 19, sign-off's power step and `scripts/power_report.py` |
| Slew, capacitance, fanout | kit limits | no miss at any corner | run 16, sign-off |
| Clock-pin slew, typical | 150 ps | 135.4 ps | run 16, sign-off |
| DRC, LVS | no violation | 0 DRC (1,413 s), LVS clean | run 16, sign-off |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | run 16, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20; four survivors proved equivalent (`make formal`), one open | run 16, sign-off; formal/ |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file (`design.json` lists them) |
| `tb/`, `model/` | self-checking testbench and the reference model |
| `formal/` | SBY proofs that the surviving mutants change nothing at the ports |
| `constraints/` | SDC for modes `func` and `shift`, and the flow's own |
| `flow/` | ORFS configuration and hooks: floorplan, pins, grid, scan, clock tree, routing, ECO, hand-off views |
| `scripts/` | the project's own checks (floorplan, constraints, X, scan flush, clock and skew schedule, hold, macro hold, utilization, TopMetal2, power) and the view writer |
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
illegal macro, an unconnected supply or a port buffer away from its pin), the checks on their bad inputs, and
`signoff run --early` on the placed database.

`make signoff` rebuilds the block from a clean checkout through the ECO, runs
`signoff run signoff/srp.toml --record` and then the project's own checks
(`make own-checks`: X check, scan flush, clock report and skew schedule, hold
buffers, utilization, TopMetal2, macro input hold, and power by class and
unit against the 77.0 mW goal) on sign-off's extraction.
On this machine it took about 50 minutes for the flow stages, 43 for the ECO (three rounds) and 33 for the sign-off run and checks (run 16). Other targets: `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make views` (GDS, LEF, Liberty per corner, netlists, SPEF and
SDC of the ECO's result in `build/views/base/`, each model checked against
the block's own timing), `make formal` and `make own-checks-cases`. `build/`
is made by the build; results go to `build/flow/`, the ECO's as the variant
`base_eco`.
