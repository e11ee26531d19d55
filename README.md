# Nosean-CHEST

Nosean-CHEST is the per-bin 2x2 MMSE channel estimator and weight engine of a 60 GHz
dual-polarization single-carrier receiver. It captures the channel-estimation field of both receive
polarizations, correlates it with the Golay pair, sends the 128-tap responses to the baseband FFT,
estimates the noise covariance from the tail taps, smooths the returned 512 bins and computes
unbiased MMSE weights in two weight lanes. The equalizer reads one 104-bit weight word per bin. The
block is one flat ASAP7 partition, top module `chest`, built for 889 ps (1.125 GHz) at SS with eight
SRAM macros.

![Routed layout of route-06 (M2 to M7): capture SRAM pairs in the west corners, tap SRAMs at the north centre, weight SRAMs on the east edge, the through-bus in the middle column](runs/chest_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Status

Run route-08 (RTL 678e01f, flow db3fd7f) is the signed-off block: built from synthesis by the
committed flow (scan-port buffers at stitching, clock buffers for far clock pins after the tree,
detailed routing), then the threshold-swap ECO with its slew repair and its hold target of 10 ps
for every register and macro endpoint at FF, fill and GDS. Its routed database is route-07's
(the same file as route-05's and route-06's). Its whole sign-off run in both modes at SS, TT and FF
(`signoff run signoff/chest.toml --record`) gave **SIGNOFF PASS**: 28 checks pass (timing in
`func` and `shift`, clocks, electrical, DRC, LVS, equivalence, the RTL match, gate-level
simulation, crossings, IR drop and the rest), and frozen, antenna, rebuilt, levels, faults and
record have nothing to judge. The pending list is empty, and the own checks pass on it.

The earlier runs' misses and how they closed are in the run records: route-04 (setup and hold by
threshold swaps), route-05 (the scan-port buffers and clock slew upstream; its sign-off failed on
18 scan-enable pins 3.3 ps over the slew limit), route-06 (that slew in the ECO) and route-08 (hold
margin for flat timing at the chip: register-to-register hold at FF from +5.1 to +7.4 ps at worst).

Route-09 is `make signoff` run once from a clean checkout of commit 04ce0fd, which holds route-08's
flow: flow to GDS, the whole sign-off run, every own check with its planted fault, and the views,
in 3 h 14 min with exit status 0 and SIGNOFF PASS (29 checks pass, `record` among them against
route-08's figures); its final DEF and netlist are route-08's files. Route-07 had done the same
for commit a769c9c, before the ECO's hold target. The RTL is frozen at commit 678e01f.

Open and thin points, none of them a failed check:

- Hold at FF is +4.7 ps at worst, on top of the 8 ps hold uncertainty, on a path from the port
  `thru_in_data[239]`; port-to-register paths are timed against the port budgets, and at the chip
  from the real drivers. Between the block's own registers and macros the worst is +7.4 ps (tap
  SRAM `wen_in`), with 2 endpoints within 10 ps (route-08 sign-off reports).
- `clk_bb` skew is 76.3 ps at SS against the limit of 80 ps.
- The DRC deck ran on 69 of the die's 345 windows, as the command draws them.
- The SRAM Liberty is a typical view, derated by 10%; figures through the SRAMs are estimates.
- Liberty models: the model writer keeps only the latest path; the early models for hold are made
  from them by moving each output's clock-to-output down by its gap (see the integration notes).

The figures below come from route-08 unless the row names another run.

| target | limit | measured | run | status |
|---|---|---|---|---|
| weight cycles, first returned bin to last weight write, stalls excluded | at most 4,300 | 4,190 | bench `workload`, RTL 678e01f | met |
| bench runs on RTL | every run passes, under 40 s | 11 of 11 pass | route-08 sign-off | met |
| bench runs on the synthesized and routed netlists | every run from three random starts and all ones | 22 of 22 pass | route-08 sign-off | met |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 (two survivors argued equivalent in the specification, Verification) | route-08 sign-off | met |
| line and branch coverage | 90% | 99.8% of lines, 99.3% of branches | route-08 sign-off, and in CI | met |
| setup and hold in `func` and `shift` at SS, TT and FF, with OCV | no violation | setup +10.1 ps at SS, hold +4.7 ps at FF (both modes; +7.4 ps register to register); `shift` setup +575.1 ps | route-08 sign-off | met |
| `clk_bb` skew, every register and SRAM clock pin | at most 80 ps | 76.3 ps at SS, 47.9 ps at FF, extracted (`make flow-clock-check`) | route-08 | met |
| `clk_bb` flops behind clock gates | at least 85% | 98.1% (16,056 of 16,375 behind 628 gates) | route-08, `make flow-clock-check` | met |
| SLVT share of cells | at most 25% | 0.4% (360 of 86,435) | route-08, `make flow-clock-check` | met |
| clock-pin slew at TT | at most 60 ps | 26.1 ps worst | route-08 sign-off | met |
| slew at SS | at most 320 ps | 309.7 ps worst | route-08 sign-off | met |
| a buffer on every digital port | every port | every port | route-08 sign-off | met |
| static IR drop per rail | at most 2% | 1.38% VDD, 1.16% VSS | route-08 sign-off | met |
| workload power | recorded | 78.7 mW at TT | route-08 sign-off | recorded |
| scan shift through every chain | passes | 16 chains, 21,568 bits compared, no mismatch | `make scan-check` on route-08, and in route-09 | met |
| `make signoff` from a clean checkout | passes | exit 0, SIGNOFF PASS, every own check and planted fault as required, 3 h 14 min | route-09 (04ce0fd) | met |
| four-state simulation, no control output unknown after reset | passes | passes on the RTL | `make xprop-check`, in CI | met |
| DRC, LVS, routing | clean | clean (the deck ran on 69 of the die's 345 windows, as the command draws them; 54,113 markers in 19 rules that stock blocks break, not judged) | route-08 sign-off | met |
| starting utilization, aspect | 54%, 1.6:1 | 54% at floorplan, 1.6:1 core (223.7 x 139.6 um) | route-02 | met |
| cells | about 50,000 planned, ceiling 100,000 | 70,903 synthesized (`LANES` = 2) | route-08 sign-off | recorded in the specification, Sizing |

The pending list [signoff/pending](signoff/pending) is empty. The run records are in
[runs/runs.rst](runs/runs.rst), and the main figures of the last whole run (route-08) in
[runs/signoff.csv](runs/signoff.csv) (written by `signoff run --record`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench `chest_tb`, the macro models in `tb/models/`, the scan shift check in `tb/scan/` and the four-state check in `tb/xprop/` |
| `model/` | the bit-exact Python reference model, its tests and the case generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, the Tcl of the floorplan, power grid, scan, placement, clock-tree and routing stages, and the hand-off views in `flow/views/` |
| `scripts/` | the floorplan and clock checks and their planted-fault scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Commands

The test command, which CI runs from `.ci/run`:

    make -j2 ci

It runs the model's own tests and the vector check, `signoff run signoff/chest.toml --only
lock,design,bench,coverage,mutants`, the four-state check of the RTL and its planted fault, the flow through detailed placement with its checks (no unconstrained
endpoint, no SDC object that matches nothing, legal macros, every supply pin connected, the floorplan
and scan rules), `signoff run --early` on the placed database, and the floorplan check on a copy of
the placed database with planted faults, which must fail.

Other targets: `make model-check`, the flow stages `make flow-place`, `flow-cts`,
`flow-global-route`, `flow-detail-route` (the router, then the ECO of `flow-eco`, then fill) and
`flow-finish` (each on the database of the stage before, `FLOW_VARIANT` names the build), `make flow-clock-check FLOW_STAGE=6_final`,
`make scan-check`, `make xprop-check`, `make views` (the hand-off views in `build/views`, with late and early Liberty models at SS and FF; not
committed) and `make signoff`. Each own check has a `-fault` target that plants a fault and
requires the check to fail.

`make signoff` builds the block from a clean checkout to GDS (3 h 47 min in route-07 and 3 h 14 min in route-09 on this machine),
runs `signoff run signoff/chest.toml`, the own checks and `make views`, and writes one line for
each to `build/signoff/outcome.txt`. It fails unless the command gives SIGNOFF PASS and every own
check passes.
