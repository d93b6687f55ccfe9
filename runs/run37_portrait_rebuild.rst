Run 37: release 4.0 rebuilt
===========================

Run 37 was a clean clone of e63f10c, which holds release 4.0's flow unchanged since a2f9704 and later documents, with
an empty build folder, in which ``make portrait_final NUM_CORES=10`` ran alone. Release 4.0's clock tree, routed and
final databases came out byte for byte equal to run 35's (SHA-256, first 16 hex digits):

.. list-table::
   :header-rows: 1

   * - Database
     - Run 37
     - Run 35
   * - portrait/4_cts.odb
     - e69bbfc995934a7f
     - e69bbfc995934a7f
   * - portrait/5_route.odb
     - 75afbb84491fdfa3
     - 75afbb84491fdfa3
   * - portrait/6_final.odb
     - 3b718a7092ed9b3d
     - 3b718a7092ed9b3d

Sign-off was not run again on these databases.
