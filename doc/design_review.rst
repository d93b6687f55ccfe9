Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits, errors
and mode changes, and the budgets. A second review of the plan added three cases (S1 to S3), and the implementation
added its own (D1 to D5). Each row gives the failing case, its severity, the fix, and the testbench run or flow run
that covers it. Testbench runs are named by their plusargs (doc/verification.rst).

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - The clk_mod monitor sampled a toggle flop every 100 ns and read the same value at every sample, so it flagged
       a stopped clock while clk_mod ran and every host access to the gain and tables was refused.
     - Sample bit 4 of a free-running counter on clk_mod_free (a change every 200 ns) and declare a stop after five
       clk_aon cycles without a change.
     - test=monitor +aon=fast, test=monitor +aon=slow, and nominal clk_aon in every other run
   * - R2
     - Delay line 1 paired the dither driven at one edge with the regressor computed at the same edge, which belong
       to different samples, so no DL_DELAY aligned both with the error and the gain drifted.
     - Both delay lines are written at one stage per group, and the dither passes through a MOD_LATENCY delay first.
     - test=latency (modulator latencies 0 and 7 against the reference model)
   * - R3
     - A host access reaching the bridge after the drain began was neither performed nor refused, and a write
       completed in the drain could be reported refused.
     - The clk_mod side answers every request while clk_mod_free runs; the register side refuses on standby, reset or
       a stopped clock, and ends a sent request as refused after two clk_reg cycles without an acknowledge.
     - test=standby
   * - R4
     - update_latency_cycles measured how soon the input revisited an address, so a broken bypass went unseen.
     - A directed case holds one lane's phase difference constant, and the model comparison checks every lookup.
     - test=update
   * - R5
     - The register-domain soft reset fired after its write's handshake ended and erased the next access.
     - The arming write holds off new requests until the register domain is released, then serves them.
     - test=reset_alone
   * - R6
     - The regional reset flops ran on the gated clock, so the pipelines kept their state through standby and the
       first gated edge wrote a stale sample and stepped the LMS.
     - Each regional flop is set asynchronously and only its release is retimed; the FIFO write is qualified by the
       controller's run state.
     - test=standby (every first output after a restart against the model)
   * - R7
     - The standby controller was in the mod domain's reset, so a held SOFT_RESET.mod kept stby_ack low and por_n
       in standby dropped stby_ack.
     - The controller is reset by por_n alone and its reset state is standby.
     - test=review
   * - R8
     - The clk_mod root cells and the planned tree exceeded the 3.5 ns insertion limit after the 5% derate.
     - Test clock on the clk_mod pin (no mux), a budget of 3.33 ns before derate, clk_mod sinks within 2.5 mm of the
       pin.
     - scripts/clock_tree_check.tcl on every clock-tree database (runs/)
   * - R9
     - Each lane produced an increment every cycle, but port 0 serves one read-modify-write every second cycle.
     - Each lane updates from every second group; reads on odd and writes on even cycles; a host access displaces
       that slot's update.
     - test=update
   * - S1
     - A mod soft reset, timed by clk_reg, cleared the flops driving addr0, web0 and addr1 at an arbitrary time while
       the SRAM clocks ran, so a write could land on a half-cleared address and corrupt an unrelated entry.
     - The mod soft reset is taken by the standby controller: drain, close the root gate, and only then assert the
       reset. In standby entry the reset also asserts one edge after the gate closes.
     - test=reset_alone (tables read back against the model after a mod soft reset in traffic)
   * - S2
     - A write taken just before the drain completed, but the datapath reset cleared the bridge's request
       synchronizer, so its acknowledge fell before clk_reg saw it and the performed write was reported refused.
     - The bridge's clk_mod side is reset by por_n alone and holds its acknowledge and outcome until it sees the
       request low.
     - test=standby, test=review
   * - S3
     - After a short standby, a request still high at the release was performed while the register side had
       already refused it.
     - After each datapath reset the clk_mod side refuses a request that is already high and takes no other until
       it has seen the request low. A request that the clk_mod side sees within 8 cycles after the release is
       refused too, because the register side may see the standby status only after a short standby has ended.
     - test=standby, test=review

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - Id
     - Finding
     - Fix
   * - M1
     - A halfband of 25, 29 or 33 taps has zero end taps.
     - TAPS is one of 23, 27, 31, 35, 39, 43, 47; other values fail elaboration.
   * - M2
     - Two clk_aon cycles equal the acknowledge budget; a synchronizer needs three.
     - The clk_aon domain takes no part in standby entry.
   * - M3
     - Restart counted from the synchronized stby_req left out the synchronizer's cycles.
     - Counted from the first clk_mod edge at which stby_req is low at the pin.
   * - M4
     - Column 1's west-edge pins had no channel.
     - 60 um between column 1 and the west core edge.
   * - M5
     - A register-domain reset could clear the bridge's held data as the clk_mod side takes it.
     - Held data words carry no reset.
   * - M6
     - After a restart the LMS waited only DL_DELAY, so its first update paired a transient error with a cleared
       phase.
     - Adaptation starts at error group G0 = DL_DELAY + MOD_LATENCY + 3.
   * - M7
     - One bypass register cannot serve a lookup that reads in the same cycle as a write once the next sum is
       registered.
     - The last two sums and addresses are held.
   * - D1
     - The plan resets the bridge as a whole when either domain is reset. A mod soft reset after a completed write
       would then clear the held acknowledge, which is case S2 again.
     - The bridge's clk_mod side is reset by por_n alone. The register side's own reset drops the request, and the
       four-phase handshake clears the other side.
   * - D2
     - The plan does not say how LMS_STEP, DL_DELAY and MOD_LATENCY cross to clk_mod. A register-domain reset during
       adaptation would change them under a running update.
     - The clk_mod side copies them only while both adapt bits, which pass a synchronizer, are clear.
   * - D3
     - A host access taken just before a drain waits up to two cycles for its slot and four for its write, so the
       plan's drain of four cycles is too short.
     - The drain is a fixed six cycles. Standby is acknowledged at most 12 cycles after stby_req at the pin.
   * - D4
     - The testbench cannot see the datapath reset release, so it cannot align the reference model after a restart
       or a soft reset.
     - The dither generator restarts from its seed, and the first change of mod_dither marks group 0.
   * - D5
     - The standby counter ignored the entry toggle for three clk_aon cycles after an aon reset, so a standby entry
       right after the reset was not counted (test=reset_alone read STANDBY_COUNT = 0).
     - The toggle's synchronizer and edge detector carry no reset and follow the toggle through an aon reset.
