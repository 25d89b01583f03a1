# srp: selective readout processor

The SRP is the digital core of a crystal-calorimeter concentrator chip. It keeps
the last 128 sample periods of one 8 x 8 crystal tile in eight two-port SRAM
banks and reads out only the crystals that trigger clusters ask for, as a
64-bit word stream. It is one flat hard block in IHP SG13G2, clocked at
117.5 MHz, with ten `RM_IHPSG13_2P_512x32_c2_bm_bist` macros (eight banks and a
two-macro output FIFO), built from SystemVerilog with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed layout: banks in two columns, FIFO pair at the south-east, logic in the spine and the band north of the macros](runs/srp_routed.png)

**Status: signed off (SIGNOFF PASS), run 16.** `make signoff` in a clean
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

Open, with cause:

- Nothing of sign-off is open: `signoff run signoff/srp.toml --release` on
  run 16's database also gives SIGNOFF PASS (30 groups, the record
  comparison with run 16's figures among them). `make views` builds every
  view and its model check passes at every corner (largest difference
  0.017 ns against 0.050 ns), now that each port's buffer stands at its pin.
- One surviving mutant (the packer's flag of sample 0) has neither a killing
  test nor a proof (doc/verification.rst). It is the project's own pending
  row, not a sign-off item: sign-off's mutant score passes (26 of 30, 19 of
  20 control).
- A net that reaches two facing pairs of macros gets one ECO buffer; in
  run 16 it took three ECO rounds to bring `A_ADDR[0]` of banks 4 to 7 under
  the macro's slew limit (0.511 ns of 0.595 at the end). A buffer for each
  pair is the better fix and has not been written.
- The insertion delay (2.973 ns against 3.0) and the skew (0.584 ns against
  0.6) meet their limits with 27 and 16 ps to spare; post-CTS now trades the
  SRAM schedule against the insertion delay on estimated wires, and a
  rebuild that places differently can land on either side.
- The clock-pin slew threshold of the ECO (0.18 ns at the slow corner) rests
  on the typical-to-slow ratio of wire-made edges (0.83, run 13). Run 16's
  worst clock pin read 135.4 ps at typical against 150.

## Targets

Figures from run 16 (flow stages at 901b134, ECO at 77bc061, sign-off and
own checks at 8c0cc5a) unless another run is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, cluster accepted to first word | 12 cycles | 10 cycles | run 16, bench workload run |
| 5 x 5 four-sample event, back to back | 27 cycles | 27 cycles | run 16, bench workload run |
| Placed instances (ties apart) | about 29,000 (ceiling 58,000) | 34,286 (6,588 ties) at `EVENTS_IN_FLIGHT` = 4, the floor | run 07 |
| Starting utilization | 52% | 51.96% | run 16, own utilization report |
| Die area | 4,053,000 um2 | 4,052,934 um2 (1766.40 x 2294.46 um) | run 16, sign-off |
| Setup slack, slow corner, extracted | 0 | +0.216 ns (func); shift +19.33 ns | run 16, sign-off |
| Hold slack, slow and fast corners | 0 | +0.136 ns (func, fast corner), +0.149 ns (shift, fast); +0.373 ns at the slow corner | run 16, sign-off |
| Macro input hold, both corners | 0.15 ns (schedule tolerance) | +0.153 ns fast (FIFO `A_DIN[1]`), +0.373 ns slow | run 16, own macro-hold check |
| clk_core insertion delay, late | 3.0 ns | 2.973 ns | run 16, own clock report on sign-off's SPEF |
| Skew within a domain | 0.6 ns | 0.584 ns func, 0.584 ns shift | run 16, own clock report |
| `sram_early` mean, plan -1.3 ns | within 0.15 ns | -1.230 ns (0.070 late) | run 16, own clock report |
| `clk_ring` under `clk_scan`, plan at the `clk_core` mean | within 0.15 ns | +0.019 ns | run 16, own clock report |
| Hold buffers | under 8% of cell area | 4.72% (2,629 cells) | run 16, own hold report |
| Static IR drop | 3% per rail | 0.065% (0.78 mV), fed at the chip grid's TopMetal2 crossings | run 16, sign-off |
| Power on the workload | \- | 85.7 mW (typical corner) | run 16, sign-off |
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
illegal macro, an unconnected supply or a port buffer away from its pin), the checks on their bad inputs, and
`signoff run --early` on the placed database.

`make signoff` rebuilds the block from a clean checkout through the ECO, runs
`signoff run signoff/srp.toml --record` and then the project's own checks
(`make own-checks`: X check, scan flush, clock report and skew schedule, hold
buffers, utilization, TopMetal2, macro input hold) on sign-off's extraction.
On this machine it took about 50 minutes for the flow stages, 43 for the ECO (three rounds) and 33 for the sign-off run and checks (run 16). Other targets: `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make views` (GDS, LEF, Liberty per corner, netlists, SPEF and
SDC of the ECO's result in `build/views/base/`, each model checked against
the block's own timing), `make formal` and `make own-checks-cases`. `build/`
is made by the build; results go to `build/flow/`, the ECO's as the variant
`base_eco`.
