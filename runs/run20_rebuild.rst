Run 20: releases 1.0, 1.1 and 1.2 rebuilt beside the 90 MHz grade
==================================================================

Run 20 was a clean clone of 4d8c4f2 next to the locked limits, with a new, empty build folder under /var/cache, in
which ``make eco2_final NUM_CORES=10`` built release 1.0 from synthesis, release 1.1's ECO on it and release 1.2's
metal-only change on that. It ran beside runs 17 to 19, and was held stopped for about 40 minutes while they
needed the cores; it took 95 minutes of wall time. The commit holds the 90 MHz grade's make targets, the period
parameter of the overrun unit bench and the Makefile's ``CHECK_HOME``, none of which the three releases' builds
read differently.

Every final database equals run 14's by checksum:

.. list-table::
   :header-rows: 1

   * - Release
     - Database
     - MD5, run 20 and run 14
   * - 1.0
     - base/4_cts.odb, 5_route.odb, 6_final.odb
     - 5a7933d6..., 424b267a..., 621ab94c...
   * - 1.1
     - eco1/5_1_eco.odb, 6_final.odb
     - 949109eb..., 11d4ebd7...
   * - 1.2
     - eco2/6_final.odb
     - 1c9e0b3f...

The three GDS files differ in their bytes from run 14's and are equal in content: KLayout's layout comparison
(``LayoutDiff``) found no difference in any of them. Sign-off and the own checks of the three releases were not
run again on this build; runs 9, 12 and 14 signed off the same databases.
