Run 34: release 3.0 rebuilt
===========================

Run 34 was a clean clone of ee27fca, which holds the portrait derivative's first make targets and patches and the
narrowed final-layout bands of every build, with an empty build folder, in which ``make lowpower_final
NUM_CORES=10`` ran beside the portrait's runs 32 and 33. Release 3.0's clock tree, routed and final databases came out
byte for byte equal to run 30's (SHA-256, first 16 hex digits):

.. list-table::
   :header-rows: 1

   * - Database
     - Run 34
     - Run 30
   * - lowpower/4_cts.odb
     - 9e573416cc874568
     - 9e573416cc874568
   * - lowpower/5_route.odb
     - 1b95c8632e87b7ca
     - 1b95c8632e87b7ca
   * - lowpower/6_final.odb
     - 24391b8af00345a6
     - 24391b8af00345a6

Sign-off was not run again on these databases. The commits after b75fc09 that release 3.0's flow could read change
only its checks (the final-layout band) and other builds' files.
