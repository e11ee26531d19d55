====================================
Hold margin for the chip (route-08)
====================================

Run route-08 is route-07's routed database (``5_2_drt.odb``, the same file as route-05's, -06's
and -07's) taken again through the ECO stage, fill and GDS with the flow of commit db3fd7f, then
the whole ``signoff run signoff/chest.toml --record`` (``-j 6``, 25 min) and the own checks. RTL
678e01f.

Why
===

On route-06 and route-07 hold at FF was +4.0 ps at worst over the 8 ps hold uncertainty, and 13
register-to-register endpoints lay within 6 ps and 301 within 10 ps (sign-off's ``func`` FF
report, every endpoint):

.. code-block:: text

    0.005086 reg u_front/g_pol[0].u_corr/g_part[0].u_delay7/g_long.g_bit[11].g_segment[1].line[30]$_DFF_P_/SI
    0.005152 reg u_front/g_pol[0].u_corr/g_part[0].u_delay7/g_long.g_bit[8].g_segment[0].line[13]$_DFF_P_/SI
    0.005297 reg u_lane[1].u_weight_lane/u_config/g_slice[0].slice_q[18]$_DFF_P_/D

Flat timing at a chip can read hold between a block's registers a few picoseconds worse than the
block alone, so a margin of a few picoseconds here may not survive integration. The ECO repaired hold only to 5 ps on its own extraction.

What changed
============

``flow/eco.tcl`` now takes every register and macro endpoint on to 10 ps of hold at FF on its own
extraction, after the existing setup, slew and hold repair. It uses only swaps to a slower flavour
on the path's data cells (the launching register among them) and on the capturing register, keeps
a swap only if setup at SS keeps its 10 ps margin, the design's worst hold stays at or above the
lesser of its value before the swap and 5 ps, and the pins that the cell drives stay under the slew
bound, and lists the endpoints that no swap helps.

The same edit found that the stage's endpoint counts passed ``-slack_max`` converted to seconds,
while ``find_timing_paths`` reads it in the SDC's unit: the line that said "4 endpoints within
5.0 ps of hold" counted the failing endpoints only. It now reads 8. A first version of the new
loop stopped with an assertion in the timer's graph, because it ran a second path search before
it had read the first search's path end; the path end is now read first.

The stage's lines:

.. code-block:: text

    [INFO FLW-0957] 2 endpoints within 10.0 ps of setup at the slow corner
    [INFO FLW-0957] 8 endpoints within 5.0 ps of hold at the fast corner
    [INFO FLW-0981] hold target 10.0 ps at the fast corner for register and macro endpoints
    [INFO FLW-0982] hold target: 294 swaps, 7 endpoints under 10.0 ps that no swap helps
    [INFO FLW-0983] hold target not reached: u_cfg/wdata_reg[1]$_DFF_P_/SI 6.9 ps
    [INFO FLW-0983] hold target not reached: u_thru/g_data[7].data_reg[15]$_DFF_P_/D 7.3 ps
    [INFO FLW-0983] hold target not reached: u_front/u_tap_ram_p0/u_macro/wen_in 7.4 ps
    [INFO FLW-0983] hold target not reached: u_thru/g_data[5].data_reg[19]$_DFF_P_/D 8.2 ps
    [INFO FLW-0983] hold target not reached: u_thru/g_data[6].data_reg[2]$_DFF_P_/D 8.4 ps
    [INFO FLW-0983] hold target not reached: u_thru/g_data[7].data_reg[17]$_DFF_P_/D 8.8 ps
    [INFO FLW-0983] hold target not reached: u_thru/g_data[3].data_reg[2]$_DFF_P_/D 9.8 ps
    [INFO FLW-0962] 320 threshold swaps
    [INFO FLW-0950] eco_after slow setup: worst 10.1 ps, total 0.0 ps, 0 endpoints failing
    [INFO FLW-0950] eco_after fast hold: worst 6.9 ps, total 0.0 ps, 0 endpoints failing

The 294 new swaps are 293 SDFHx1 flops and one BUFx2, all from L to R. Six of the seven endpoints
left start at a port (``scan_in[15]``, ``thru_in_data``), whose data cells are already R; the
seventh is the tap SRAM's write enable, whose launching flop is already R. The stage took 7 min 38 s.

Sign-off
========

``SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(``record`` wrote the figures to ``runs/signoff.csv`` and so compared nothing).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-06 / route-07
     - route-08
   * - setup at SS, ``func``
     - +10.1 ps
     - +10.1 ps
   * - hold at FF, ``func`` and ``shift``
     - +4.0 ps
     - +4.7 ps
   * - register-to-register hold at FF, worst
     - +5.1 ps (a delay-line scan input)
     - +7.4 ps (tap SRAM ``wen_in``)
   * - register-to-register endpoints within 6 / 8 / 10 ps at FF
     - 13 / not counted / 301
     - 0 / 1 / 2
   * - port-to-register endpoints within 6 / 10 ps at FF
     - 4 / 11
     - 3 / 12
   * - hold at SS, ``func``
     - +20.2 ps
     - +27.2 ps
   * - workload power at TT
     - 78.75 mW (leakage 1.147 mW)
     - 78.75 mW (leakage 1.146 mW)
   * - ``clk_bb`` skew, own check (SS / FF)
     - 76.3 / 47.9 ps
     - 76.3 / 47.9 ps
   * - IR drop, wire length, router violations
     - 1.38%, 464,671 um, 0
     - unchanged

Review rows R9 and R10, read the same way as on route-06 (an STA session on sign-off's layout,
parasitics and Liberty copies): hold at FF +7.4 ps at the SRAM inputs (was +6.7), +10.4 ps at the
delay-line D pins (was +7.0) and +10.0 ps at their scan inputs (was +5.1); the ``advance`` paths
+38.8 ps of setup at SS and +16.4 ps of hold at FF, unchanged.

The port-to-register paths did not gain: their data cells were already R, and sign-off counts
the port budgets from the clock arrival of the register nearest the mean arrival, which moved
from ``u_wstore/g_write[0].word_reg[4]`` to ``u_return/g_hold[0].hold_reg[19]`` (the mean itself
moved by 3 fs). That register's arrival is 1.2 ps earlier, so each input's budget moved 1.2 ps
earlier: ``thru_in_data[239]`` to ``u_thru/g_data[7].data_reg[15]`` went from +5.9 to +4.7 ps with
the same cells and delays, and it is now the worst hold endpoint. At the chip these paths are
timed from the real drivers.

Own checks on route-08's database: clock check PASS (skew above, gated 98.1%, SLVT 0.4%), scan
shift PASS (21,568 bits, no mismatch), four-state check PASS, views PASS.

Open
====

* Port-to-register hold stays at +4.7 ps; a delay cell there needs new wires, which the ECO does
  not make (run record route-04).
* ``make signoff`` on a clean checkout with this stage is run route-09 (``route-09-make-signoff.rst``):
  SIGNOFF PASS with these figures.
