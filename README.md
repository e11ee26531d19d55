# Nosean-CHEST

Nosean-CHEST is the per-bin 2x2 MMSE channel estimator and weight engine of a 60 GHz
dual-polarization single-carrier receiver. It captures the channel-estimation field of both receive
polarizations, correlates it with the Golay pair, sends the 128-tap responses to the baseband FFT,
estimates the noise covariance from the tail taps, smooths the returned 512 bins and computes
unbiased MMSE weights in two weight lanes. The equalizer reads one 104-bit weight word per bin. The
block is one flat ASAP7 partition, top module `chest`, built for 889 ps (1.125 GHz) at SS with eight
SRAM macros.

![Routed layout of route-16 (M2 to M7): capture SRAM pairs in the west corners, tap SRAMs at the north centre, weight SRAMs on the east edge, the through-bus in the middle column](runs/chest_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Status

**The signed-off block is route-16, at commit 3b4d319** (RTL frozen at commit 95b71bc). Its
sign-off, `make signoff-checks` on route-16's final database, gave **SIGNOFF PASS** (29 checks,
nothing open) and every own check and planted fault as required ([run record](runs/route-16-port-registers.rst)).
Route-16 is route-15's routed database (`make signoff` from a clean checkout of 95b71bc,
[run record](runs/route-15-repaired-rtl.rst)) taken through the ECO, fill and finish of commit
7498cfe, which adds the port-register step to the ECO; the flow up to detailed routing is the same
in both commits. The committed views in [views/](views/) are route-16's and equal the ones its
sign-off rebuilt, and [runs/signoff.csv](runs/signoff.csv) holds its figures. Route-17 ran the flow
from a clean checkout of 7498cfe and got the same routed database and final DEF byte for byte, then
`make signoff-checks SIGNOFF_FLAGS=--release` at 62a725d: SIGNOFF PASS with 30 checks under the
release bars, `record` and `rebuilt` among them, and every own check and planted fault as required
([run record](runs/route-17-clean-release.rst)).

The RTL of 95b71bc repairs three faults of release 1.0: the correlators use the Ga128 and Gb128 of
IEEE 802.11ad, the register port keeps a held copy of the configuration that a `clk_cfg` reset
does not clear, and the field state crosses to `clk_cfg` as a code in which each change flips one
bit. Each repair has a test that fails on release 1.0's RTL (`standard_pair` and
`cfg_reset_start` in the bench, `make unit-status-check`, and the model's `test_standard_pair`).

Release 1.0 is commit d5e083e (RTL 678e01f, release run route-14, [run record](runs/route-14-release.rst));
its RTL has the three faults. Release notes are in [doc/release-notes.rst](doc/release-notes.rst).
No ECO script or patch of release 1.0 falls out of use: the ECO is a stage of the flow and ran in
route-16 as in route-14, with one step more.

The block's flow: synthesis, floorplan, scan swap and stitching by placement, a clock tree with the
clock gates as branch points and the SRAM clocks hung on the register tree, clock buffers for far
clock pins after the tree, global and detailed routing, then a threshold-swap ECO that narrows the
clock skew, repairs slew and takes every register and macro endpoint to 10 ps of hold at FF, fill
and GDS; before the setup and hold swaps, the ECO also holds every `clk_bb` port register within
40 ps of the registers' mean clock arrival. The misses on the way and how they closed are in the run records: route-04 (setup and
hold by threshold swaps), route-05 and route-06 (scan-port buffers and clock slew), route-08 (hold
margin for flat timing at the chip), signoff-02 (the outline goal), `route-08-skew.rst` (the clock
check read routed skew without wires; route-05 to route-09 had 91.8 ps at SS against 80),
route-11 (the skew repaired in the ECO) and route-16 (the port-register skew, 46.8 ps at SS on
route-15).

Open and thin points, none of them a failed check:

- No run reads `STATUS` between the two arrivals of the status bits at a take, because the port
  holds a start write until the take has crossed back; `unit-status-check` covers field ends.
  `standard_pair` checks taps and protocol only (its weights do not depend on Rn), and the
  `cfg_reset_start` sweep is zero-delay, so a mix of bits cannot appear in it.
- The clock skew is repaired by threshold swaps after routing. Its cause, far-pin clock buffers
  placed after the tree, stays in the tree stage (run record `route-08-skew.rst`).
- Hold at FF is +6.6 ps at worst, on top of the 8 ps hold uncertainty, on the scan-in pin of
  `u_lane[1].u_weight_lane/u_config/g_slice[0].slice_q[19]`. From the ports the worst is +7.2 ps at
  FF (`scan_in[15]`) and +7.7 ps at SS (`thru_in_valid`), timed against the port budget's minimum
  of 0. The ECO left four register endpoints, all scan-in pins, between 6.6 and 8.6 ps of hold at
  FF against its 10 ps target for flat timing at the chip.
- The ECO's port-register step finds 746 port registers where sign-off counts 772. It reads the
  worst path of each endpoint at SS only, and sign-off each corner apart; the 26 were not traced.
  Sign-off's spread over its 772 is 36.1 ps at SS against 44.45.
- The bench after route-16's sign-off also times tap 127 from capture beat 1023 in fields with no
  stall and `fft_tx_ready` high (run `sram_stalls,front_timing`, seed 4). Its runs on the RTL pass
  (`signoff run --only lock,design,bench,coverage,mutants`, and in CI). On the synthesized netlist
  of a clean checkout of 905d91a (70,939 cells, as route-16's), `signoff run --only gatesim` passed
  all 48 runs (12 runs from three random starts and from all ones; `cfg_reset_start` times 37
  frames, `sram_stalls,front_timing` one) and stopped at the final netlist, which that checkout had
  not yet built. The runs on the routed netlist have not been made.
- No single `make signoff` has run from a clean checkout of the present commit: route-17 ran the
  flow at 7498cfe and its checks at 62a725d, which differ in views, documents and run records only;
  the commits after 62a725d change documents, run records, the bench and its run list in
  `design.json`, not the RTL or the flow.
- The window of review finding A7 does not occur with two lanes, so no run can show
  `eq_wt_valid` falling at an uncounted first write; the `backpressure` run reads across the first
  weight write.
- The DRC deck ran on 69 of the die's 345 windows, as the command draws them.
- The SRAM Liberty is a typical view, derated by 10%; figures through the SRAMs are estimates.
- Liberty models: the model writer keeps only the latest path; the early models for hold are made
  from them by moving each output's clock-to-output down by its gap (see the integration notes).

The figures below come from route-16's sign-off unless the row names another run. Release 1.0's
are in its [run record](runs/route-14-release.rst).

| target | limit | measured | run | status |
|---|---|---|---|---|
| weight cycles, first returned bin to last weight write, stalls excluded | at most 4,300 | 4,190 | route-16 sign-off, bench `workload` | met |
| die area (outline at 54% and 1.6:1) | at most 32,900 um2 | 32,893.4 um2 (228.119 x 144.194 um) | route-16 sign-off, `goals` | met |
| bench runs on RTL | every run passes, under 40 s | 12 of 12 pass | route-16 sign-off | met |
| bench runs on the synthesized and routed netlists | every run from three random starts and all ones | 24 of 24 pass | route-16 sign-off | met |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 (two survivors argued equivalent in the specification, Verification) | route-16 sign-off, and in CI | met |
| line and branch coverage | 90% | 99.8% of lines, 99.3% of branches | route-16 sign-off, and in CI | met |
| setup and hold in `func` and `shift` at SS, TT and FF, with OCV | no violation | setup +10.1 ps at SS, hold +6.6 ps at FF (both modes); `shift` setup +586.9 ps, recovery +502.4 ps | route-16 sign-off | met |
| `clk_bb` port registers within 5% of the period of the mean arrival | at most 44.45 ps | 36.1 ps at SS, 31.1 ps at TT, 29.1 ps at FF (772 registers) | route-16 sign-off, `clocks` | met |
| `clk_bb` skew, every register and SRAM clock pin | at most 80 ps | 75.9 ps at SS, 55.1 ps at FF, extracted (`make flow-clock-check`) | route-16 | met |
| `clk_bb` flops behind clock gates | at least 85% | 98.1% (16,056 of 16,375 behind 628 gates) | route-16, `make flow-clock-check` | met |
| SLVT share of cells | at most 25% | 0.4% (367 of 86,713) | route-16, `make flow-clock-check` | met |
| clock-pin slew at TT | at most 60 ps | 36.0 ps worst | route-16 sign-off | met |
| slew at SS | at most 320 ps | 302.3 ps worst | route-16 sign-off | met |
| a buffer on every digital port | every port | every port | route-16 sign-off | met |
| static IR drop per rail | at most 2% | 1.44% VDD, 1.84% VSS | route-16 sign-off | met |
| workload power | recorded | 78.7 mW at TT | route-16 sign-off | recorded |
| scan shift through every chain | passes | 16 chains, 21,568 bits compared, no mismatch | route-16, `make scan-check` | met |
| released views equal the rebuilt ones | equal, Liberty within 1% | LEF equal, no entry of the four models differs | route-16 sign-off, `rebuilt` | met |
| `make signoff` from a clean checkout | passes | the flow from a clean checkout of 7498cfe (2 h 54 min, the same database as route-16), then `make signoff-checks SIGNOFF_FLAGS=--release` at 62a725d: exit 0, SIGNOFF PASS (30 checks under the release bars), every own check and planted fault as required (56 min) | route-17 | met, flow and checks at two commits that differ in views and documents only |
| four-state simulation, no control output unknown after reset | passes | passes on the RTL | `make xprop-check`, in CI | met |
| DRC, LVS, routing | clean | clean (the deck ran on 69 of the die's 345 windows, as the command draws them; markers in rules that stock blocks break are not judged) | route-16 sign-off | met |
| starting utilization, aspect | 54%, 1.6:1 | 54% at floorplan (`CORE_UTILIZATION`), 1.6:1 core (223.776 x 139.86 um) | route-15 floorplan, core from route-16 sign-off | met |
| cells | about 50,000 planned, ceiling 100,000 | 70,939 synthesized (`LANES` = 2) | route-16 sign-off | recorded in the specification, Sizing |

The pending list [signoff/pending](signoff/pending) is empty. The run records are in
[runs/runs.rst](runs/runs.rst), and the main figures of route-16's sign-off in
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
| `views/` | the released abstract and timing models, generated by `make views` |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy.

## Commands

The test command, which CI runs from `.ci/run`:

    make -j2 ci

It runs the model's own tests with their two planted mistakes (segments 1 to 6, and the Golay pair
time-reversed, each of which must fail) and the vector check, the unit run of the status crossing
with unequal wire delays (`make unit-status-check`), `signoff run signoff/chest.toml --only
lock,design,bench,coverage,mutants`, the four-state check of the RTL and its planted fault, the flow through detailed placement with its checks (no unconstrained
endpoint, no SDC object that matches nothing, legal macros, every supply pin connected, the floorplan
and scan rules), `signoff run --early` on the placed database, and the floorplan check on a copy of
the placed database with planted faults, which must fail.

Other targets: `make model-check`, the flow stages `make flow-place`, `flow-cts`,
`flow-global-route`, `flow-detail-route` (the router, then the ECO of `flow-eco`, then fill) and
`flow-finish` (each on the database of the stage before, `FLOW_VARIANT` names the build), `make flow-clock-check FLOW_STAGE=6_final`,
`make scan-check`, `make xprop-check`, `make views` (the hand-off views in `build/views`: GDS, LEF, late and early Liberty models at SS and FF, netlists, SPEF and the SDC of both modes; the LEF and the models of the release are committed in `views/`) and `make signoff`. Each own check has a `-fault` target that plants a fault and
requires the check to fail.

`make signoff` builds the block from a clean checkout to GDS (3 h 14 min in route-09 on this machine),
builds the views with `make views`, runs `signoff run signoff/chest.toml` (which compares the
committed views with the rebuilt ones) and the own checks, and writes one line for each to
`build/signoff/outcome.txt`. It fails unless the command gives SIGNOFF PASS and every own check
passes. A release run is `make signoff SIGNOFF_FLAGS=--release`, which holds the sign-off run to
the release bars.
