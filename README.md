# srp: selective readout processor

The SRP is the digital core of a crystal-calorimeter concentrator chip. It keeps
the recent sample periods of one 8 x 8 crystal tile in eight two-port SRAM
banks and reads out only the crystals that trigger clusters ask for, as a
64-bit word stream. It is one flat hard block in IHP SG13G2, clocked at
117.5 MHz, built from SystemVerilog with OpenROAD-flow-scripts and the
project's own Tcl hooks. It comes at two levels from the same RTL:

| Level | History | Banks | Output FIFO | Configuration |
|---|---|---|---|---|
| `srp` (the base) | 128 sample periods, 4.36 us | eight `RM_IHPSG13_2P_512x32_c2_bm_bist` | two `RM_IHPSG13_2P_512x32_c2_bm_bist` | `design.json`, `signoff/srp.toml` |
| `srp256` (the derivative) | 256 sample periods, 8.71 us | eight `RM_IHPSG13_2P_1024x32_c2_bm_bist` | two `RM_IHPSG13_2P_512x32_c2_bm_bist` | `designs/srp256.json`, `signoff/srp256.toml` |

The derivative serves detectors whose trigger latency is longer than the
base's storage. One define, `SRP_PERIODS` (128 by default, 256 in the
derivative's design file), sets the time fields, bank addresses, depth and
`MAX_AGE`, and picks the bank wrapper; the top module is `srp` at both levels.
The specification's section Derivative srp256 lists every difference.

![Routed layout of the base (run 21): banks in two columns, FIFO pair at the south-east, logic in the spine and the band north of the macros](runs/srp_routed.png)
![Routed layout of srp256 (run 28): the same organization on a die 0.35 mm wider and 0.46 mm taller, with a spine twice as wide](runs/srp256_routed.png)

**Status: release 1.3 signed off at both levels (SIGNOFF PASS), commit
cf1b788.** One uninterrupted `make LEVEL=srp256 signoff` and one `make
signoff` from clean clones of that commit, with `build/` empty and no commit
during the runs, side by side on 8 threads each, gave SIGNOFF PASS with
nothing pending and every project check passing at both levels: run 28 for
srp256 (120 minutes) and run 27 for the base (129 minutes). `signoff run
signoff/srp256.toml --release` passes on run 28's database, `make LEVEL=srp256
views` builds and checks every view, and doc/integration-srp256.rst,
doc/skew_schedule-srp256.rst and doc/hold_report-srp256.rpt were generated
from run 28 (doc/release-1.3.rst). The base's final database is byte-identical
to run 23's, and its figures are within a few picoseconds of release 1.2's
(run 21); its hand-off documents in doc/ are still release 1.2's. The layout
pictures are run 21's (base) and run 28's (srp256).

Open, with cause:

- The clock pins' wires of double width are routed again from scratch in
  every ECO pass, since the router's incremental pass cut them without an
  error (runs 19 and 20). This works around the router, it does not mend
  it.
- The scan data pins take about 0.54 mW of the base's workload power
  (estimated in run 17). Chain order cannot change that.
- The clock-pin slew threshold of the ECO (0.18 ns at the slow corner) rests
  on the typical-to-slow ratio of wire-made edges (0.83, run 13).
- srp256 keeps the base's block identifier (`ID` reads 53525031 at both
  levels), so a ring master cannot tell the levels apart by it
  (doc/interface.rst).
- In srp256 the ECO's first two rounds lost 0.026 to 0.042 ns of the macro
  inputs' hold between estimate and route, so it takes all three rounds to
  reach the 0.15 ns (run 28: +0.174 ns). The ECO's hold margin of 0.17 ns
  also added 670 hold cells, most on scan paths (3.82% of cell area).
- The base's hand-off documents (integration notes, skew schedule, hold
  report) and views were not regenerated from run 27, whose database only
  its ECO changed.

Closed since release 1.2: the derivative srp256; the packer's sample-0 flag
mutant, caught by the edges run, which upsets stored bits through the
project's own SRAM models (doc/verification.rst), so its pending row is gone;
and a data transition limit of the block's own, 1.5 ns at every corner, in
the sign-off constraints of both levels, which the ECO mends against (the
specification, section Clocks and modes).

## Targets, `srp`

Figures from run 27 (`make signoff` at commit cf1b788, byte-identical in
its final database to run 23) unless another run is named. Release 1.2's
figures, from run 21, are in doc/release-1.2.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | run 27, bench workload run |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | run 27, bench workload run |
| Placed instances (ties apart) | about 29,000 (ceiling 58,000) | 38,509 (and 6,588 ties) | run 27, sign-off's instance count |
| Starting utilization | 52% | 51.96% | run 27, own utilization report |
| Die area | 4,053,000 um2 | 4,052,934 um2 (1766.40 x 2294.46 um) | run 27, sign-off |
| Coverage check, read issue and bitmap update | one cycle | one cycle, at +0.402 ns setup slack on its loop (func, slow corner) | run 27, sign-off timing |
| Setup slack, slow corner, extracted | 0 | +0.372 ns (func); shift +19.28 ns | run 27, sign-off |
| Hold slack, slow and fast corners | 0 | +0.087 ns (func, fast corner), +0.076 ns (shift, fast); +0.382 ns at the slow corner | run 27, sign-off |
| Macro input hold, both corners | 0.15 ns (schedule tolerance) | +0.176 ns fast (FIFO `A_DIN[1]`), +0.403 ns slow | run 27, own macro-hold check |
| clk_core insertion delay, late | 3.0 ns | 2.843 ns | run 27, own clock report on sign-off's SPEF |
| Skew within a domain | 0.6 ns | 0.562 ns func, 0.562 ns shift | run 27, own clock report |
| `sram_early` mean, plan -1.3 ns | within 0.15 ns, each pin within 1.5 ns | -1.236 ns (0.064 late), pins -1.304 to -1.025 ns | run 27, own clock report |
| `clk_ring` under `clk_scan`, plan at the `clk_core` mean | within 0.15 ns | +0.068 ns | run 27, own clock report |
| Hold buffers | under 8% of cell area | 2.33% (1,160 cells) | run 27, own hold report |
| Static IR drop | 3% per rail | 0.051% (0.61 mV), fed at the chip grid's TopMetal2 crossings | run 27, sign-off |
| Power on the workload, typical corner | 77.0 mW (release 1.2 goal) | 76.702 mW (release 1.1: 85.713) | run 27, sign-off's power step and `scripts/power_report.py` |
| Data transition, slow corner | 1.5 ns (the block's own) | worst 1.473 ns, no pin over | run 27, sign-off's parasitics |
| Slew, capacitance, fanout | kit and SDC limits | no miss at any corner | run 27, sign-off |
| Clock-pin slew, typical | 150 ps | 102.3 ps | run 27, sign-off |
| DRC, LVS | no violation | 0 DRC (1,858 s), LVS clean | run 27, sign-off |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | run 27, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | run 27, sign-off; formal/ |

## Targets, `srp256`

Figures from run 28 (`make LEVEL=srp256 signoff` at commit cf1b788) unless
another run is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | run 28, bench workload run |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | run 28, bench workload run |
| Reads at the derivative's depth | clusters up to `max_age` old read, older flagged | ages 1, 128, 200, `max_age` and `max_age` + 1 on steady sampling, header time checked | run 28, bench `window` and `ages` runs |
| Placed instances (ties apart) | ceiling 58,000 | 39,980 (and 6,624 ties) | run 28, sign-off's instance count |
| Starting utilization | 52% | 51.99% | run 28, own utilization report |
| Die area | 5,900,000 um2 | 5,830,378 um2 (2118.72 x 2751.84 um) | run 28, sign-off |
| Setup slack, slow corner, extracted | 0 | +0.295 ns (func); shift +19.21 ns | run 28, sign-off |
| Hold slack, slow and fast corners | 0 | +0.121 ns (fast corner, both modes); +0.387 ns at the slow corner | run 28, sign-off |
| Macro input hold, both corners | 0.15 ns (schedule tolerance) | +0.174 ns fast (bank 7 `B_ADDR[2]`), +0.387 ns slow | run 28, own macro-hold check |
| clk_core insertion delay, late | 3.0 ns | 2.731 ns | run 28, own clock report on sign-off's SPEF |
| Skew within a domain | 0.6 ns | 0.364 ns func, 0.369 ns shift | run 28, own clock report |
| `sram_early` mean, plan -1.15 ns | within 0.15 ns, each pin within 1.5 ns | -1.094 ns (0.056 late), pins -1.207 to -1.016 ns | run 28, own clock report |
| `clk_ring` under `clk_scan`, plan at the `clk_core` mean | within 0.15 ns | +0.059 ns | run 28, own clock report |
| Hold buffers | under 8% of cell area | 3.82% (1,951 cells) | run 28, own hold report |
| Static IR drop | 3% per rail | 0.049% (0.59 mV), fed at the chip grid's TopMetal2 crossings | run 28, sign-off |
| Power on the workload, typical corner | no goal; reported against the base | 92.067 mW (base 76.701 mW, release 1.2); macros 71.35 mW | run 28, `scripts/power_report.py` |
| Data transition, slow corner | 1.5 ns (the block's own) | worst 1.449 ns, no pin over | run 28, sign-off's parasitics |
| Slew, capacitance, fanout | kit and SDC limits | no miss at any corner | run 28, sign-off |
| Clock-pin slew, typical | 150 ps | 104.7 ps | run 28, sign-off |
| DRC, LVS | no violation | 0 DRC (2,165 s), LVS clean | run 28, sign-off |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | run 28, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | run 28, sign-off |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file (`design.json` lists them) |
| `designs/` | the derivative's design file, `srp256.json`, with its define and bench runs |
| `tb/`, `model/` | self-checking testbench, the reference model and the project's own SRAM simulation models (`tb/models/`) |
| `formal/` | SBY proofs that the surviving mutants change nothing at the ports |
| `constraints/` | SDC for modes `func` and `shift`, and the flow's own, shared by both levels |
| `flow/` | ORFS configuration and hooks: floorplan, pins, grid, scan, clock tree, routing, ECO, hand-off views; `flow/levels/` holds each level's design file, macros, outline and clock settings |
| `scripts/` | the project's own checks (floorplan, constraints, X, scan flush, clock and skew schedule, hold, macro hold, utilization, TopMetal2, power), the view writer and the integration notes' generator (`scripts/integration/`) |
| `signoff/` | sign-off configuration of each level; `srp.limits.toml` and `srp256.limits.toml` hold the specification's limits |
| `doc/` | specification, interface, integration notes and skew schedules of each level, design review, verification plan, release notes |
| `runs/` | run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, SBY, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF
PASS from `signoff run signoff/srp.toml` (the base) or
`signoff run signoff/srp256.toml` (the derivative) counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

For the base it runs `signoff run signoff/srp.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan and constraint checks
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply or a port buffer away from its pin), every
project check on its bad inputs (`make check-cases` and `make own-checks-cases`),
and `signoff run --early` on the placed database. For srp256 it runs the same
function checks, the flow through global placement with its checks, and the
early sign-off. `.ci/run` in a fresh clone of commit b17ac67 with an empty
HOME passed all eight steps in 27 minutes, run at the lowest priority beside
two 8-thread sign-off runs.

Every target takes the level: `LEVEL=srp256` selects the derivative, with its
results under `build/srp256/`; without it the base is built under `build/`.
`make signoff` rebuilds the level from a clean checkout through the ECO, runs
`signoff run signoff/LEVEL.toml --record` and then the project's own checks
(`make own-checks`: X check, scan flush, clock report and skew schedule, hold
buffers, utilization, TopMetal2, macro input hold, and power by class and
unit, against the 77.0 mW goal for the base and against release 1.2's base
for srp256) on sign-off's extraction. On this machine it took 129 minutes for the base (run 27) and 120 for srp256 (run 28), the two side by side on 8 threads each. Other targets:
`make synth`, `make floorplan`, `make outline` (the outline that gives 52%
at 1.3 from the level's synthesis), `make place`, `make cts`, `make route`,
`make finish`, `make eco`, `make views` (GDS, LEF, Liberty per corner,
netlists, SPEF and SDC of the ECO's result in `build/views/base/` or
`build/srp256/views/base/`, named after the level, with the cell `srp` inside,
each model checked against the block's own timing), `make formal` and
`make own-checks-cases`. For a release, `make release-reports` copies the
skew schedule and hold-cell report of the build's own checks into doc/
(`doc/skew_schedule.rst`, `doc/hold_report.rpt`, and for srp256
`doc/skew_schedule-srp256.rst`, `doc/hold_report-srp256.rpt`), and
`make integration-notes INTEGRATION_RUN="run N" RELEASE=X.Y` writes
`doc/integration.rst` (or `doc/integration-srp256.rst`) from the build with
scripts/integration/, failing without touching it when a figure does not
support the notes.
