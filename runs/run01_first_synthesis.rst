Run 1: first synthesis and the halfband length
==============================================

The whole RTL was synthesized for the first time with the flow's settings (flow/config.mk, slang front end, ABC
mapping for delay at 12.5 ns, ss Liberty), with the halfband at its planned 31 taps. The RTL was the working tree
that became commit 031f12b, less the halfband length and an unused busy output.

::

    Number of cells: 25115
    Chip area for module '\kennet_dbe': 1342342.762400
      of which used for sequential elements: 95487.830400 (7.11%)

The specification plans about 35,000 cells. Unit synthesis of the halfband alone gave these counts in sky130
cells, about 1,000 cells for each four taps:

.. list-table::
   :header-rows: 1

   * - TAPS
     - Halfband cells
     - Alias rejection from 24 MHz (dB)
     - Ripple to 16 MHz (dB)
   * - 23
     - 5,524
     - 22.6
     - 0.672
   * - 31
     - 7,836
     - 34.5
     - 0.165
   * - 39
     - 9,636
     - 60.2
     - 0.0085
   * - 47
     - 10,723
     - 65.0
     - 0.0049

The longest legal length, 47 taps, comes nearest the planned size, so TAPS is set to 47 in the top. The whole
design then synthesized to 27,751 cells (run 2's first pass) and 27,625 in run 2 itself. The restart latency grows
by 16 clk_mod cycles against 31 taps, which the specification's budget allows (81 of 96 cycles expected).

Not checked here: the cell counts per length come from unit synthesis, not from whole-design runs at each length.
