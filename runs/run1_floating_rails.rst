Run 1: floating rails between LS4 and LS5
=========================================

The first ``make ci-flow`` on the integrated RTL stopped at the power grid
check after global placement::

   REPORT FAIL power_grid VDD: PSM-0069

The Metal1 rails in the 20 um channel between LS4 and LS5 (x from 4127 to
4142 um) had no strap above them, because the TopMetal1 straps fall on either
side and the SRAM keep-outs cut the rows short. We now cut the rows inside
every SRAM keep-out and drop row pieces shorter than 80 um (``flow/tapcell.tcl``),
so no rail is left without a strap. Run 2 passed the grid check for VDD and VSS.

Not checked in this run: timing beyond the first worst path (-12.846 ns at
core_clk), scan chains.
