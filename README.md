# Nosean-CHEST

Nosean-CHEST is the per-bin 2x2 MMSE channel estimator and weight engine of a 60 GHz
dual-polarization single-carrier receiver. It captures the channel-estimation field of both receive
polarizations, correlates it with the Golay pair, sends the 128-tap responses to the baseband FFT,
estimates the noise covariance from the tail taps, smooths the returned 512 bins and computes
unbiased MMSE weights in two weight lanes. The equalizer reads one 104-bit weight word per bin. The
block is one flat ASAP7 partition, top module `chest`, built for 889 ps (1.125 GHz) at SS with eight
SRAM macros.

![Routed layout of route-04 (M2 to M7): capture SRAM pairs in the west corners, tap SRAMs at the north centre, weight SRAMs on the east edge, the through-bus in the middle column](runs/chest_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Status

Run route-04 (RTL 678e01f; route-03's routed block through the threshold-swap ECO of flow commit
052fdb5) went through one whole sign-off run in both modes at SS, TT and FF
(`signoff run signoff/chest.toml --record`). It gave SIGNOFF OPEN: 26 checks pass, among them
timing in `func` and `shift`, DRC, LVS, equivalence, the RTL match, gate-level simulation, crossings
and IR drop, and two stay open, both listed in [signoff/pending](signoff/pending):

* `electrical`: 11 scan outputs meet a flop with no port buffer between;
* `clocks`: 2 clock pins have 109.7 ps of slew at TT against the limit of 60 ps, at the end of a
  long leaf wire.

Both need new cells and wires, which the routed block could not take: the detailed router's
incremental pass failed (run record route-04). The flow now adds both upstream, a port buffer at
stitching and a clock buffer for far clock pins after the tree; that flow (run route-05) has been
run through global routing only, so the figures below do not include it. `make signoff` has not
been run end to end in one go: on route-04 its steps (the ECO, fill, GDS, the whole sign-off run,
the own checks and the views) were run one by one. The block is not signed off. The RTL is frozen
at commit 678e01f.

The figures below come from route-04 unless the row names another run.

| target | limit | measured | run | status |
|---|---|---|---|---|
| weight cycles, first returned bin to last weight write, stalls excluded | at most 4,300 | 4,190 | bench `workload`, RTL 678e01f | met |
| bench runs on RTL | every run passes, under 40 s | 11 of 11 pass | route-04 sign-off | met |
| bench runs on the synthesized and routed netlists | every run from three random starts and all ones | 22 of 22 pass | route-04 sign-off | met |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 (two survivors argued equivalent in the specification, Verification) | route-04 sign-off | met |
| line and branch coverage | 90% | 99.8% of lines, 99.3% of branches | route-04 sign-off, and in CI | met |
| setup and hold in `func` and `shift` at SS, TT and FF, with OCV | no violation | setup +10.4 ps at SS, hold +1.7 ps at FF (both modes); `shift` setup +564.5 ps | route-04 sign-off | met |
| `clk_bb` skew, every register and SRAM clock pin | at most 80 ps | 69.7 ps at SS, 41.8 ps at FF, extracted (`make flow-clock-check`) | route-04 | met |
| `clk_bb` flops behind clock gates | at least 85% | 98.1% (16,056 of 16,375 behind 628 gates) | route-04, `make flow-clock-check` | met |
| SLVT share of cells | at most 25% | 0.4% (348 of 87,065) | route-04, `make flow-clock-check` | met |
| clock-pin slew at TT | at most 60 ps | 109.7 ps, 2 of 16,462 pins over | route-04 sign-off | open |
| a buffer on every digital port | every port | 11 scan outputs without one | route-04 sign-off | open |
| static IR drop per rail | at most 2% | 1.38% VDD, 1.27% VSS | route-04 sign-off | met |
| workload power | recorded | 78.7 mW at TT | route-04 sign-off | recorded |
| scan shift through every chain | passes | 16 chains, 21,568 bits compared, no mismatch | `make scan-check` on route-04 | met |
| four-state simulation, no control output unknown after reset | passes | passes on the RTL | `make xprop-check`, in CI | met |
| DRC, LVS, routing | clean | clean (the deck ran on 69 of 345 windows, as the command draws them; 54,391 markers in 18 rules that stock blocks break, not judged) | route-04 sign-off | met |
| starting utilization, aspect | 54%, 1.6:1 | 54% at floorplan, 1.6:1 core (223.7 x 139.6 um) | route-02 | met |
| cells | about 50,000 planned, ceiling 100,000 | 70,903 synthesized (`LANES` = 2) | route-04 sign-off | recorded in the specification, Sizing |

Every miss stands in [signoff/pending](signoff/pending) with its figure. The run records are in
[runs/runs.rst](runs/runs.rst), and the main figures of the last whole run in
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
`make scan-check`, `make xprop-check`, `make views` (the hand-off views in `build/views`, not
committed) and `make signoff`. Each own check has a `-fault` target that plants a fault and
requires the check to fail.

`make signoff` builds the block from a clean checkout to GDS (about four hours on this machine),
runs `signoff run signoff/chest.toml`, the own checks and `make views`, and writes one line for
each to `build/signoff/outcome.txt`. It fails unless the command gives SIGNOFF PASS and every own
check passes.
