# Nosean-CHEST

Nosean-CHEST is the per-bin 2x2 MMSE channel estimator and weight engine of a 60 GHz
dual-polarization single-carrier receiver. It captures the channel-estimation field of both receive
polarizations, correlates it with the Golay pair, sends the 128-tap responses to the baseband FFT,
estimates the noise covariance from the tail taps, smooths the returned 512 bins and computes
unbiased MMSE weights in two weight lanes. The equalizer reads one 104-bit weight word per bin. The
block is one flat ASAP7 partition, top module `chest`, built for 889 ps (1.125 GHz) at SS with eight
SRAM macros.

![Placed layout: front end green, weight lanes orange, smoothing purple, return red, weight store blue, through-bus bank teal at mid-height](runs/chest_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Status

This is the trial netlist: the whole design at full size, placed on its designed floorplan, with
setup met at placement and after the clock tree. It is not signed off. Detailed routing, GDS and the
whole sign-off run are the next milestone. The figures below come from commit 678e01f (RTL) and
c05def1 (flow) unless the row says otherwise.

| target | limit | measured | run | status |
|---|---|---|---|---|
| weight cycles, first returned bin to last weight write, stalls excluded | at most 4,300 | 4,190 | bench `workload`, `signoff --only bench`, commit 678e01f | met |
| bench runs on RTL | every run passes, under 40 s | 11 of 11 pass, about 8 s of simulation | `signoff --only bench`, commit 678e01f | met |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 (two survivors argued equivalent in the specification, Verification) | `signoff --only mutants`, commit 678e01f | met |
| line and branch coverage | 90% | 99.8% of lines, 99.3% of branches | `signoff --only coverage`, commit 678e01f | met, in CI |
| placed setup WNS at SS, `func` (trial milestone) | -45 ps or better | +58.4 ps, no failing endpoint | place-03 in [runs/runs.rst](runs/runs.rst) | met for the trial |
| setup and hold in every mode at SS and FF, with OCV | no violation | after the tree in `func`: SS setup +6.8 ps, SS hold +20.6 ps, FF hold +9.6 ps (placement parasitics); not routed, shift not timed | cts-02 | open |
| SLVT share of cells | at most 25% | 0.4% after the tree (340 of 85,653 cells) | cts-02 | met |
| `clk_bb` skew | at most 80 ps | 63.0 ps at SS, 41.5 ps at FF after the tree (`scripts/check_clock.tcl`), placement parasitics | cts-02 (RTL 678e01f, flow a20c22f) | met after the tree; routed figure open |
| `clk_bb` flops behind clock gates | at least 85% | 98.1% (16,056 of 16,375 behind 628 gates) | cts-02, `scripts/check_clock.tcl` | met |
| static IR drop per rail | at most 2% | not run | none | open |
| starting utilization, aspect | 54%, 1.6:1 | 54% at floorplan, 1.6:1 core (223.7 x 139.6 um); 58.2% after scan swap and placement | place-03 | met |
| cells | about 50,000 planned, ceiling 100,000 | 70,086 placed (`LANES` = 2) | place-03 | recorded in the specification, Sizing |

Every miss stands in [signoff/pending](signoff/pending) with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench `chest_tb` and the macro models in `tb/models/` |
| `model/` | the bit-exact Python reference model, its tests and the case generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the Tcl of the floorplan, power grid, scan and placement stages |
| `scripts/` | the floorplan and scan rule check and its planted-fault script |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator,
KLayout, GNU make and Python 3 with NumPy.

## Commands

The test command, which CI runs from `.ci/run`:

    make -j2 ci

It runs the model's own tests and the vector check, `signoff run signoff/chest.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks (no unconstrained
endpoint, no SDC object that matches nothing, legal macros, every supply pin connected, the floorplan
and scan rules), `signoff run --early` on the placed database, and the floorplan check on a copy of
the placed database with planted faults, which must fail.

Other targets: `make model-check`, `make flow-place`, `make flow-check`, `make flow-report`,
`make flow-image`, `make flow-cts`, `make flow-global-route`, `make flow-clock-check FLOW_STAGE=4_cts`
and `make signoff` (the whole sign-off run, which needs a routed database that no committed run has
built yet).
