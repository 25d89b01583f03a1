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

![Routed layout of the base (run 37): banks in two columns, FIFO pair at the south-east, logic in the spine and the band north of the macros](runs/srp_routed.png)
![Routed layout of srp256 (run 33): the same organization on a die 0.35 mm wider and 0.46 mm taller, with a spine twice as wide](runs/srp256_routed.png)

**Status: release 1.3.1, both levels signed off (SIGNOFF PASS) from commit
f1317df.** The release mends two faults that let wrong data out unflagged:
a jump in `smp_time` now expires every cluster, job and event slot from
before it, and the core limits its own `MAX_AGE` copy after the capture
(doc/release-1.3.1.rst). Both levels were laid out again.

- The base: one uninterrupted `make signoff` in a clean clone of f1317df,
  with `build/` empty (run 37, 160 minutes beside run 38), gave SIGNOFF PASS
  with nothing pending and every project check passing.
- srp256: one uninterrupted `make LEVEL=srp256 signoff` in a clean clone of
  f1317df (run 38, 158 minutes beside run 37) gave SIGNOFF PASS with nothing
  pending and every project check passing. Its final database is
  byte-identical to that of run 33 (commit 0fe75b3), so run 33's figures
  stand for f1317df too.
- At both levels `signoff run signoff/LEVEL.toml --release` passes on these
  builds (30 groups), `make views` builds every view and checks each model
  against the block's own timing (largest difference 0.007 ns in the base,
  0.003 ns in srp256), and doc/integration.rst, doc/skew_schedule.rst,
  doc/hold_report.rpt and their srp256 copies were generated from runs 37
  and 38.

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
- The base's macro inputs hold at 0.156 ns after three ECO rounds (run 37),
  6 ps above the schedule's 0.15 ns, since routing takes back what each
  round's estimate gains.
- The base's `sram_early` group arrives 1.147 ns before the register mean
  against its plan of 1.25 ns (0.103 ns late, within the 0.15 ns
  tolerance). The lines are as fast as their buffers make them, and more
  offset would take the insertion delay past 3.0 ns, so the plan was
  lowered from 1.3 ns (specification, section Clock tree and skew
  schedule).
- The jump run's known weaknesses are listed in doc/verification.rst
  (Limits of the bench).

Closed since release 1.3: the two faults above, each with a test that fails
on release 1.3's RTL (the bench run `jump` at both levels and the proof
`formal/ring_max_age.sby`); the usable-latency rows of 5 x 5 windows with six
and seven samples, the ECO's clock-pin threshold and five statements at the
ports in the specification and interface; global route's capacity in the
base, where the lower bank channel meets the spine (runs 29, 31, 32); the
ECO's naming of trim buffers in later rounds (run 32); and the base's clock
schedule, whose insertion delay (3.126 ns in run 35) the late-branch step
brings to 2.945 ns, with `sram_early` planned at 1.25 ns (runs 35 to 37).

## Targets, `srp`

Figures from run 37 (`make signoff` at commit f1317df, RTL of release
1.3.1) unless another run is named. Release 1.3's figures, from run 27, are
in doc/release-1.3.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | run 37, bench workload run |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | run 37, bench workload run |
| Placed instances (ties apart) | about 29,000 (ceiling 58,000) | 39,712 (and 6,595 ties) | run 37, final database |
| Starting utilization | 52% | 52.20% | run 37, own utilization report |
| Die area | 4,053,000 um2 | 4,052,934 um2 (1766.40 x 2294.46 um) | run 37, sign-off |
| Coverage check, read issue and bitmap update | one cycle | one cycle, setup met at the slow corner | run 37, sign-off timing |
| Setup slack, slow corner, extracted | 0 | +0.457 ns (func); shift +19.05 ns | run 37, sign-off |
| Hold slack, slow and fast corners | 0 | +0.149 ns (func, fast corner), +0.150 ns (shift, fast); +0.312 ns at the slow corner | run 37, sign-off |
| Macro input hold, both corners | 0.15 ns (schedule tolerance) | +0.156 ns fast (FIFO `A_DIN[4]`), +0.354 ns slow | run 37, own macro-hold check |
| clk_core insertion delay, late | 3.0 ns | 2.945 ns | run 37, own clock report on sign-off's SPEF |
| Skew within a domain | 0.6 ns | 0.548 ns func, 0.548 ns shift | run 37, own clock report |
| `sram_early` mean, plan -1.25 ns | within 0.15 ns, each pin within 1.5 ns | -1.147 ns (0.103 late), pins -1.271 to -0.819 ns | run 37, own clock report |
| `clk_ring` under `clk_scan`, plan at the `clk_core` mean | within 0.15 ns | -0.046 ns | run 37, own clock report |
| Hold buffers | under 8% of cell area | 2.13% (1,072 cells) | run 37, own hold report |
| Static IR drop | 3% per rail | 0.045% (0.54 mV), fed at the chip grid's TopMetal2 crossings | run 37, sign-off |
| Power on the workload, typical corner | 77.0 mW (release 1.2 goal) | 76.432 mW | run 37, sign-off's power step and `scripts/power_report.py` (runs/37_power_report.txt) |
| Data transition, slow corner | 1.5 ns (the block's own) | worst 1.452 ns, no pin over | run 37, sign-off's parasitics |
| Slew, capacitance, fanout | kit and SDC limits | no miss at any corner | run 37, sign-off |
| Clock-pin slew, typical | 150 ps | 106.5 ps | run 37, sign-off |
| DRC, LVS | no violation | 0 DRC (2,170 s), LVS clean | run 37, sign-off |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | run 37, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | run 37, sign-off; formal/ |

## Targets, `srp256`

Figures from run 38 (`make LEVEL=srp256 signoff` at commit f1317df), whose
final database and recorded figures are those of run 33 (commit 0fe75b3),
unless another run is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | run 38, bench workload run |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | run 38, bench workload run |
| Reads at the derivative's depth | clusters up to `max_age` old read, older flagged | ages 1, 128, 200, `max_age` and `max_age` + 1 on steady sampling, header time checked | run 38, bench `window` and `ages` runs |
| Placed instances (ties apart) | ceiling 58,000 | 41,107 (and 6,632 ties) | run 38, final database |
| Starting utilization | 52% | 52.14% | run 38, own utilization report |
| Die area | 5,900,000 um2 | 5,830,378 um2 (2118.72 x 2751.84 um) | run 38, sign-off |
| Coverage check, read issue and bitmap update | one cycle | one cycle, setup met at the slow corner | run 38, sign-off timing |
| Setup slack, slow corner, extracted | 0 | +0.329 ns (func); shift +18.88 ns | run 38, sign-off |
| Hold slack, slow and fast corners | 0 | +0.169 ns (func, fast corner), +0.160 ns (shift, fast); +0.410 ns at the slow corner | run 38, sign-off |
| Macro input hold, both corners | 0.15 ns (schedule tolerance) | +0.174 ns fast (bank 4 `A_DIN[17]`), +0.410 ns slow | run 38, own macro-hold check |
| clk_core insertion delay, late | 3.0 ns | 2.666 ns | run 38, own clock report on sign-off's SPEF |
| Skew within a domain | 0.6 ns | 0.412 ns func, 0.412 ns shift | run 38, own clock report |
| `sram_early` mean, plan -1.15 ns | within 0.15 ns, each pin within 1.5 ns | -1.057 ns (0.093 late), pins -1.222 to -0.941 ns | run 38, own clock report |
| `clk_ring` under `clk_scan`, plan at the `clk_core` mean | within 0.15 ns | +0.038 ns | run 38, own clock report |
| Hold buffers | under 8% of cell area | 3.80% (1,963 cells) | run 38, own hold report |
| Static IR drop | 3% per rail | 0.045% (0.54 mV), fed at the chip grid's TopMetal2 crossings | run 38, sign-off |
| Power on the workload, typical corner | no goal; reported against the base | 92.337 mW (base 76.701 mW, release 1.2); macros 71.35 mW | run 38, `scripts/power_report.py` |
| Data transition, slow corner | 1.5 ns (the block's own) | worst 1.448 ns, no pin over | run 38, sign-off's parasitics |
| Slew, capacitance, fanout | kit and SDC limits | no miss at any corner | run 38, sign-off |
| Clock-pin slew, typical | 150 ps | 115.9 ps | run 38, sign-off |
| DRC, LVS | no violation | 0 DRC (2,591 s), LVS clean | run 38, sign-off |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | run 38, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | run 38, sign-off |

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
early sign-off. `.ci/run` in a fresh clone of commit f1317df with an empty
HOME passed all eight steps in 26 minutes, run at the lowest priority beside
the release checks and views of runs 37 and 38.

Every target takes the level: `LEVEL=srp256` selects the derivative, with its
results under `build/srp256/`; without it the base is built under `build/`.
`make signoff` rebuilds the level from a clean checkout through the ECO, runs
`signoff run signoff/LEVEL.toml --record` and then the project's own checks
(`make own-checks`: X check, scan flush, clock report and skew schedule, hold
buffers, utilization, TopMetal2, macro input hold, and power by class and
unit, against the 77.0 mW goal for the base and against release 1.2's base
for srp256) on sign-off's extraction. On this machine it took 160 minutes for the base
(run 37) and 158 for srp256 (run 38), the two side by side on 8 threads
each. Other targets:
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
