Integration notes
=================

Kennet-DBE is delivered as one hard block, ``kennet_dbe``, for sky130hd, with six
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. The views are built by the Makefile from this repository and
the installed tools, and none but the SDC is committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - GDS
     - ``make final``, the flow's stream with the SRAM GDS merged
     - the target exists; no routed database has passed sign-off yet
   * - LEF abstract
     - not built yet
     - open
   * - Liberty timing model, one per corner
     - not built yet
     - open
   * - netlist
     - ``make final``, the routed and scan-stitched netlist
     - as the GDS
   * - SPEF
     - the sign-off run, for each corner
     - as the GDS
   * - SDC
     - committed: constraints/kennet_dbe.func.sdc and constraints/kennet_dbe.shift.sdc
     - early sign-off passes on the placed database

Clocks and modes
----------------

The block expects four asynchronous clocks: clk_mod (80 MHz, west), clk_out (50 MHz, east), clk_reg (20 MHz, south)
and clk_aon (10 MHz, south). In shift mode (test_mode = 1, scan_en = 1) the tester's clock (25 MHz) enters on the
clk_mod pin and reaches every register. The modulator's inputs are timed against the clk_mod pin, with data valid 4.5
ns after the edge, and mod_dither must be captured within 5.5 ns of it. The chip must deliver clk_mod to the west pin
with its own insertion delay known, because the block's clk_mod insertion (up to 3.5 ns) shifts the internal capture
edge against the pin.

Power
-----

The block has one supply pair, VPWR and VGND, on met5 straps that run the full width of the block. The chip's grid
joins them at their west and east ends. The IR-drop limit of 3% per rail is the block's own share, and the chip's
grid adds its drop on top. The analysis assumes 3 mW for each SRAM macro, so figures that rest on it are estimates.

Start-up
--------

After por_n the block is in standby with stby_ack high, the tables hold no defined contents, and the gain is 1.0. The
host drops stby_req (or the modulator does), loads the 1,024 table entries through TABLE_ADDR and TABLE_DATA, sets
the adaptation bits in CTRL and leaves the block running. The interface document gives the register map and the
handshakes.
