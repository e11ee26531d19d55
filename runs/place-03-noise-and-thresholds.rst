===========================================
Noise estimator rework and threshold mix
===========================================

place-02 left two problems: three failing endpoints in the noise estimator (-16.7 ps) and 37% SLVT
cells against the specification's 25%.

Noise estimator
  The failing paths ran from an operand flop driving 45 loads through a whole 16x16 multiplier in
  one cycle. The estimator now forms its sums from four squaring units per half beat, each with its
  own operand register, and registers each tree as sum and carry rows before the accumulate. S01 is
  recovered exactly at the end from the squares. In a synthesis estimate with ideal clocks the worst
  noise stage went from 761 ps to 606 ps of arrival, and the unit from 20,357 to 12,812 cells. The
  bench passes all eleven runs with Rn unchanged.

Threshold mix
  ABC mapped most of the logic to SLVT when the SLVT library was offered (28,417 of 77,512 placed
  cells). ``flow/synth.tcl`` adds the SLVT cells to the dont-use list for synthesis only, so that the
  resizer may still pick SLVT where repair needs it. A first trial with SLVT kept out of synthesis
  but the old noise estimator (variant ``vt``) placed at -155.6 ps, which showed that the
  noise stage and the lane reciprocal were the paths that had leaned on SLVT.

Result of place-03, both changes together (SS, ``func``, ideal clocks, placement parasitics)::

    wns max 0.00
    tns max 0.00
    worst slack max 58.37
    worst slack min -9.12
    setup violating endpoints: 0
    SL        0   0.0%
    L     43079  61.5%
    R     27007  38.5%
    die 228.07 x 144.16 um, core 223.72 x 139.59 um (31229 um2)
    standard cells 11849 um2, taps 138 um2, macros 6180 um2, utilization 58.2%

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - failing endpoints
     - SLVT share
     - cells
   * - place-02
     - -16.7
     - 3
     - 37%
     - 77,512
   * - place-03
     - +58.4
     - 0
     - 0%
     - 70,086

The worst path of place-03 is in the lane reciprocal: the mantissa register drives 21 and then 41
loads into the table lookup ahead of the multiplier operand register (774 ps arrival, 832.8 ps
required). Not checked in this run: hold after a clock tree, the shift mode and routing. The
placement power estimate (default activity, SS) is 114 mW, of which 31 mW is the macros' internal
power from the typical-only SRAM views.
