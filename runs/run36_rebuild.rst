Run 36: releases 1.0 to 2.0 rebuilt
===================================

Run 36 was a clean clone of 8a35fca, which holds the portrait derivative's flow and checks as release 4.0 uses them
but for its last clock-tree fix, with an empty build folder, in which ``make eco2_final NUM_CORES=10`` and then
``make grade90_final NUM_CORES=10`` ran at a lower priority beside release 4.0's runs. Every final database came
out byte for byte equal to the signed-off runs' (SHA-256, first 16 hex digits), as in run 31:

.. list-table::
   :header-rows: 1

   * - Database
     - Run 36
     - Signed-off run
   * - release 1.0, base/4_cts.odb, 5_route.odb, 6_final.odb
     - fdcabe3dae3d7e4d, 3bd319dcb8a24ab2, 4d3b13e03b22db4c
     - equal to run 14's
   * - release 1.1, eco1/5_1_eco.odb, 6_final.odb
     - e34464de7a2d1416, 922a8bf03ea12af2
     - equal to run 14's
   * - release 1.2, eco2/6_final.odb
     - 737f76bf540a0641
     - equal to run 14's
   * - release 2.0, grade90/4_cts.odb, 5_route.odb, 6_final.odb
     - bd9565f2e638261b, e36a007bc93bb9a3, 54534835bae42c3d
     - equal to run 21's

Sign-off was not run again on these databases. The commits after 8a35fca change only the portrait derivative's
files and documents, none of which these releases' flows read; release 3.0 was rebuilt in run 34.
