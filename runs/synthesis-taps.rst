Synthesis cell count and the choice of TAPS
===========================================

The first full synthesis (``flow/synth.tcl``, hierarchical, ASAP7 LVT at the slow corner, before scan flop replacement) gave 79,896 cells with TAPS = 8, against the plan's 52,000.
The resampler came in small (7,238 against 16,000, because each tap product is a constant selection on the chip value and phase), while each predistorter lane (about 9,700 against 5,000) and the LMS (17,940 against 9,000 for the whole adapter) came in large.
The LMS was then re-pipelined and trimmed (radix-8 Booth terms reduced in carry-save form, exact widths), and the transmit path was retimed.

With that RTL (commit 6148366), the same script gives these totals for each TAPS value, with the RTL's default changed in a scratch copy for 8 and 10:

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - cell area (um2)
     - resampler cells
   * - 6
     - 54,749
     - 7,870
     - 5,129
   * - 8
     - 56,222
     - 8,030
     - 6,208
   * - 10
     - 57,086
     - 8,180
     - 7,352

TAPS = 6 comes nearest the planned 50,000 cells and is the value the block is built with.
The remaining excess over the plan is in the lanes (about 7,600 cells each) and the LMS (9,298), whose multipliers the plan's estimate undercounted.
Throughput does not depend on TAPS.

Cells by unit at TAPS = 6 (from ``build/flow/synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``enc_fifo``
     - 1,990
     - 2,500
   * - ``framer``
     - 1,251
     - 2,500
   * - ``resampler``
     - 5,129
     - 16,000
   * - ``dpd_lane`` x4
     - 30,581
     - 20,000
   * - adapter (``lms_update``, ``aligner``, ``regs``, captures, control, copy)
     - 14,983
     - 9,000
   * - ``cfg_port``, clocks, resets and top-level glue
     - 815
     - 2,000
   * - total
     - 54,749
     - 52,000
