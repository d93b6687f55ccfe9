Integration notes
=================

Kennet-DBE is delivered as one hard block, ``kennet_dbe``, for sky130hd, with six
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. The views are built by the Makefile from this repository and
the installed tools, and none of them is committed.

Views
-----

``make views`` writes the hand-off views into ``$(WORK_HOME)/views`` from the final database and stream
(``6_final.odb`` and ``6_final.gds``) that ``make final`` leaves in the results folder. It does not run the flow. Each
step is a separate OpenROAD session of flow/views.tcl: one for the layout views, one for each mode's constraints and
one for each corner's timing model, because a session with several corners loaded gives the fast model the slow
corner's clock-to-output. scripts/check_views.py then checks the result, and the target fails with it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - kennet_dbe.gds
     - a copy of the flow's stream, with the SRAM GDS merged
   * - LEF abstract
     - kennet_dbe.lef
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - kennet_dbe.v
     - ``write_verilog`` of the routed, scan-stitched netlist, without fill, tap and decap cells
   * - power-aware netlist
     - kennet_dbe.pwr.v
     - ``write_verilog -include_pwr_gnd``, every instance with its supply connections
   * - SPEF
     - kennet_dbe_ss.spef, kennet_dbe_tt.spef, kennet_dbe_ff.spef
     - ``extract_parasitics`` with the PDK's OpenRCX rules for the corner
   * - Liberty timing model
     - kennet_dbe_func_ss.lib, kennet_dbe_func_tt.lib, kennet_dbe_func_ff.lib
     - ``write_timing_model`` in functional mode, from the corner's SPEF
   * - SDC
     - kennet_dbe.func.sdc, kennet_dbe.shift.sdc
     - ``write_sdc`` after reading the committed constraints of the mode at the slow corner

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
     - Extraction rules
   * - ss
     - ss, 100 C, 1.60 V
     - typical, 25 C, 1.80 V
     - max
   * - tt
     - tt, 25 C, 1.80 V
     - typical, 25 C, 1.80 V
     - nom
   * - ff
     - ff, -40 C, 1.95 V
     - typical, 25 C, 1.80 V
     - min

The abstract has the signal pins on met2 and met3 at the die edge, and VDD and VSS as met5 pins over the full length
of each strap. Every layer up to met5 is obstructed from the south edge to the top of the block's shapes
(1,496.24 um in the current layout), so the chip's grid joins the straps at their west and east ends. The strip
above, to the die's north edge, holds no shape. The netlist keeps the antenna diodes, so that every net of the SPEF files is found in it.

The committed constraints set the port budgets against the mean clock arrival, through a helper that only the
project's sign-off provides. The written SDC files hold the result as plain commands instead, with the reference
registers chosen at the slow corner, and they need nothing else. The functional file holds test_mode and scan_en at
0 by case analysis, and the shift file holds both at 1. The SRAM derate names the library
``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib``, so the chip must load that SRAM Liberty for it to apply.

The timing models are written from the functional SDC without its ``set_driving_cell`` lines, because the model
would otherwise count the driving cell into every arc. Their VDD and VSS pins are rewritten as pg_pins on the
corner's voltage. The SRAM has a typical view only, so the arcs through it at ss and ff are estimates.

The check fails when a view is missing or empty, when the LEF's or a timing model's pins or their directions differ
from the netlist's ports, when a signal pin lies outside met1 to met4 or a supply pin outside met5, when the LEF size
or the GDS extent differs from the die area in flow/config.mk, when a SPEF's ports differ from the netlist's, when two
corners' files are identical, when OpenSTA reads the models with a warning, and when an SDC still uses the helper,
lacks a clock or the mode's case analysis, or names a port or instance that the netlist lacks. It does not judge the
timing that the views give.

The views are written from the same final database and stream that ``make signoff`` judges.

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

The block has one supply pair, VDD and VSS, on met5 straps that run the full width of the block. The chip's grid
joins them at their west and east ends. The IR-drop limit of 3% per rail is the block's own share, and the chip's
grid adds its drop on top. The analysis assumes 3 mW for each SRAM macro, so figures that rest on it are estimates.

Start-up
--------

After por_n the block is in standby with stby_ack high, the tables hold no defined contents, and the gain is 1.0. The
host drops stby_req (or the modulator does), loads the 1,024 table entries through TABLE_ADDR and TABLE_DATA, sets
the adaptation bits in CTRL and leaves the block running. The interface document gives the register map and the
handshakes.
