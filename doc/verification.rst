Verification
============

The top-level testbench (tb/kennet_dbe_tb.sv and tb/dbe_bench_pkg.sv) is self-checking and was written from the
specification and the interface document, not from the RTL. It drives every port of ``kennet_dbe`` at the nominal
clock periods with random phases, and compares what it sees at the pins with the reference model
(model/dbe_reference.sv).

Reference model
---------------

The model is fed one sample group at a time. It keeps the four tables, the gain, the delay-line words, the gain
accumulator and the counters, and applies the specification's arithmetic and adaptation timing: an update from
error group g is seen by lookups of groups g + 11 on, a gain update by the cancellation of groups g + 5 on. It
returns the valid halfband outputs with their group numbers. It was checked against a separate Python model written
from the specification text, bit for bit on five configurations (outputs, tables, gain and host reads).

Alignment
---------

The testbench cannot see the datapath reset. After every datapath reset it finds group 0 from the first change of
mod_dither, as the specification provides. Where the specification leaves a timing to the implementation (the
clk_mod edge at which a CTRL change takes effect, the start of a drain, the slot of a host table access, the edge of
a host gain write and, separately, the edge at which a gain read samples the gain), the testbench keeps one model for each value that the specification allows, prunes them by
what the pins and the read-back show, and fails when none is left or when more than 400 stay open. TAPS is found
the same way among the legal lengths, and the runs check that it is 47.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Figures
   * - +test=workload
     - sustained traffic with both adaptations on, every output against the model, final gain and table entries read
       back; the activity for power
     - samples_per_kcycle
   * - +test=update
     - one lane's phase difference held constant so that every update hits one entry, updates at u and u+2, host
       reads and writes of that entry against the updates; the model is run with the update seen 1 to 6 cycles
       after issue, and only the matching offset is kept
     - update_latency_cycles
   * - +test=standby
     - about 20 standby entries and restarts at random phases and lengths, some with clk_mod stopped, with table
       writes and gain reads across the entry; every first output after a restart against the model; every access
       outcome one that the interface allows
     - standby_ack_cycles, restart_latency_cycles
   * - +test=reset_alone
     - each reset alone in mid-traffic, each followed at once by an access; twice, a mod reset requested during a
       standby, with clk_mod stopped or running at random, after which the gain has returned to 16384
     -
   * - +test=reset_together
     - every reset at its minimum length, together, from a random state
     -
   * - +test=reset_transfer
     - resets in each cycle of a bridge access and of a FIFO transfer
     -
   * - +test=output
     - clk_out stopped four times in mid-traffic for 150 to 1,150 ns, so that the FIFO fills; the samples that leave
       afterwards keep the order of computation and none leaves twice, while samples written into the full FIFO
       may be lost
     -
   * - +test=monitor +aon=fast, +test=monitor +aon=slow
     - the clk_mod monitor with clk_aon 20% fast and 20% slow: no false stop, a real stop flagged; twice, a table
       write sent one clk_mod edge before clk_mod stops without a standby, then TABLE_ADDR moved to another table
       before the clock returns: the write is reported refused, the written entry reads back either value, and
       no other entry has changed; table reads and gain reads with clk_mod stopped without a standby 1 to 12 and
       1 to 8 edges after the request is taken, each after a read of another word: every one ends refused, with
       reg_rdata zero and TABLE_ADDR unchanged, or done with the value read
     -
   * - +test=latency
     - the dither applied by the modulator stand-in at latencies 0 and 7, against the model
     -
   * - +test=review
     - the remaining design-review cases: standby with SOFT_RESET.mod held, por_n in standby with clk_mod stopped,
       a write completed around the drain start reported done exactly when it took effect, short standbys with
       writes around the restart
     -

Every run also checks that STATUS.out_reset is clear after por_n and within two clk_out and four clk_reg cycles of
the end of each out reset, and that group 0 is captured at least seven clk_mod edges after the restart edge of every
standby. The controller sees stby_req low two edges after the restart edge, opens the gate at the next edge and
holds the datapath reset for four clocked cycles after that, so an earlier group 0 means a shorter reset.

The eleven runs take about 5 s together on Verilator. Results, from ``signoff run signoff/kennet_dbe.toml --only
lock,design,bench,mutants,coverage``, are in the README with the commit that gave them. A run that fails stays in
and stands in tb/pending with its reason. Every run also passes with ``+seed=1`` to ``+seed=8``.

Mutants and coverage pass their bars. With ``--only lock,design,bench,mutants,coverage`` the draw caught 29 of 30
mutants over all modules (96.7%, two proved equivalent, one set aside) and 18 of 20 in control logic (90%), with
97.6% of lines and 96.2% of branches covered. A bridge acknowledge raised before the answer is ready is caught only
by the reads across a clock stop in the monitor runs, because in normal operation the register side takes the
answer at least eight clk_mod cycles after the acknowledge, when it has settled. The three survivors change nothing
that the interface document lets a test see at the pins:

- ``host_select`` stuck at 1 in lane 0's port 0 enable. Port 0 then also reads in the slots that carry neither an
  update nor a host access. Those read data reach only a sum that is neither written back nor offered to the
  bypass, and a host read is answered from its own slot, so no output uses them. They cost power only.
- ``u_crc.u_standby_sync.stage1`` never reset. After por_n with stby_req low, the first stage already holds the low
  level, so the controller sees it one edge sooner. stby_ack falls at the 10th clk_mod edge after por_n rises
  instead of the 11th, and group 0 is captured at the 11th instead of the 12th. Restarts after a standby do not
  change (group 0 nine edges after the restart edge in both). The stated depths (two edges for the controller's
  reset, two flops for stby_req, the gate opening at the next edge and four clocked reset cycles) allow group 0 from
  the 10th edge on, and the depth of the regional release, which would separate the two, is not specified. When
  stby_req rises in the first edge after the release, the mutant opens the root gate for one edge with the datapath
  reset held, and stby_ack stays high.
- bit 2 of the clk_mod monitor's counter increment inverted. The counter then runs through a reordered sequence in
  which bit 4 still changes every 16 cycles, first 12 cycles after the release instead of 16. That is the waveform
  of a correct counter started at 4, and the specification states the 200 ns between changes but not the counter's
  start value. A clock stop 14 to 17 edges after por_n sets STATUS.mod_clock_stopped up to 360 ns later than the
  RTL does (about 1,020 ns after the last edge, with clk_aon 20% slow), within the bound that the monitor runs
  check. Any later stop only falls at another phase of the counter.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - four-state simulation: no control output unknown after por_n
     - ``make xstate_sim``
     - a copy of the RTL with reg_ack's reset removed (313 of 1,491 samples unknown)
   * - scan shift through every chain of the placed netlist
     - ``make scan_sim``
     - a copy of the netlist with one SCD tied low (chain 3 fails), and a chain length one short
   * - floorplan and scan targets of the placed design and the flow's settings
     - ``make check_floorplan``
     - a copy of the placed database with u_table0 in R0, and the settings with met5 as the top routing layer
   * - the same targets on the final layout, with the final utilization band of 47 to 58%
     - ``make check_final``
     - a copy of the final database with the out_valid net rerouted on met5
   * - 200-event stop and restart simulation: tables, delay lines and gain kept, no output unknown, every restart
       within 96 cycles, stby_ack held from its rise until stby_req falls. About one event in four (``+early``,
       default 25) raises stby_req again before the previous restart's first output, from 4 clk_mod cycles after
       the fall and once stby_ack is low. A restart cut short that way has no latency figure and is counted apart.
     - ``make restart_sim``
     - ``+flip=100`` (one table bit flipped in standby), ``+bound=60``, the RTL before commit 228843b (delay
       line 0 entry 0 changed at the group 0 edge), and ``+before_ack=1``, which lets an early request rise while
       the previous stby_ack is still high
   * - hand-off views present and consistent with the netlist and the die
     - ``make views``
     - copies with one LEF pin deleted, the LEF height changed, one Liberty pin renamed, an empty SPEF, a missing
       GDS, and a ``source`` line in an SDC

Known weaknesses
----------------

- In a two-state simulator the gated flops have had no clock edge before the first release, so their asynchronous
  reset has no edge to act on. mod_dither is therefore judged only from the first release on.
- out_valid and out_data are checked for unknown values only in the four-state simulation, not in the testbench,
  which runs two-state.
- The scan shift simulation uses unit delays and ideal clocks, so it cannot show whether a lockup latch is needed
  or correctly timed. That is left to the shift mode's timing on a built clock tree.
- A clock stop without a standby request while a bridge request is in flight is covered only with adaptation off:
  for a table write to an entry that no lookup uses with the request in the first synchronizer stage, and for
  table and gain reads at each clk_mod edge from the request to its answer.
- The interface document does not say what the output does when clk_out stops. +test=output holds it to the order
  rule of the Output interface section and accepts any loss while the FIFO is full.
- The stop and restart simulation compares tables, delay lines and gain with their values at the stop, and the
  outputs only for unknown values. It does not compare the first output after a restart with the reference
  model, which does not compile in Icarus. The testbench's standby runs make that comparison for their restarts.
- With ``+before_ack=1`` the stop and restart simulation fails on seeds 1 to 4 (first failure on seed 1: stby_ack
  fell 0.24 clk_mod cycles after stby_req rose, with stby_req still high). A request that rises while the previous
  stby_ack is high is outside the handshake that the interface document states, so this run is kept as a listed
  miss and is not part of ``make restart_sim``.
- The restart check bounds group 0 only from below. The datapath reset's length after por_n and after a mod soft
  reset is not measured.
