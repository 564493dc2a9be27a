Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each finding below comes with a concrete case
that failed on the first plan. The fix is in the specification, and the last
column names the testbench run (``+test=NAME``) or the run record that covers
it. Findings DR12 and DR13 came up while the specification was written, and DR14
and DR15 when the testbench first ran against the RTL. DR16 to DR21 came from a
second review of the plan, each run on the design as it then stood. They got
the same treatment. DR22 to DR26 came from a review of the repository and of
sign-off run r08, and the last column names the run that shows each fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - 128 in-flight tags capped the launch rate. One-wave workgroups that run
       2,000 cycles used every tag after 128 launches, and the rate fell to
       0.064 per cycle while every core still fitted. Four dispatch trackers per
       queue capped a stream of small dispatches near 0.27 per cycle.
     - high
     - In-flight state is kept per dispatch (the 128 ring entries), and each
       completion lane counts its own retirements. Wave-slot totals of at most
       64 keep record slots from running out first.
     - ``workload``, ``small_dispatches``
   * - DR2
     - The tag was taken at edge 10, after the record that stores it was
       written at edge 8, so the first completion counted off the wrong
       dispatch and its queue hung.
     - high
     - No tag. The record holds the dispatch index, known at the walker.
     - every run, through the scoreboard's dispatch and credit checks;
       ``policy``
   * - DR3
     - A workgroup that fitted no core stalled the walker, so a high-priority
       queue whose workgroups fitted waited behind a low-priority one.
     - high
     - The fit engine parks the queue, drops its workgroups in transit, and the
       walker rewinds it. A queue that keeps failing holds the queues of equal
       or lower priority until it fits.
     - ``priority``, ``starvation``
   * - DR4
     - ``launch_ready`` registered at its pin either sends a launch twice or halves
       the rate to 0.5.
     - high
     - ``launch_ready`` also drives the output register's load enable and the
       buffer's read pointer directly.
     - ``workload`` (rate), ``ready``
   * - DR5
     - Synchronous resets act a few cycles after ``core_rst_n`` falls, so a
       retirement in that window pulsed ``pkt_credit`` and the command processor
       ended with 17 credits for a 16-packet ring.
     - high
     - Port valid, ready and credit outputs are gated by the reset
       synchronizer's asynchronously asserted output.
     - ``core_reset``
   * - DR6
     - After a core reset alone, workgroups still running complete into slots
       that were reused.
     - high
     - The core reset also resets the cores' dispatch interfaces, which abandon
       their workgroups. A duplicate completion after reuse is not detected,
       because a generation bit would cost 512 flip-flops, one for each of the
       32 usable slots of the 16 cores (DR22). This is an
       integration requirement.
     - ``core_reset``; integration notes
   * - DR7
     - A short core reset after an acknowledge left the register port one
       access behind.
     - medium
     - The handshake lives in the ``reg_clk`` domain with a request toggle that
       the core domain echoes. The register domain clears its toggle during a
       core reset and requests again after it.
     - ``core_reset``, ``reg_reset``
   * - DR8
     - Lowering a core's totals under an active dispatch left it fitting no core
       forever, and framing errors never returned their credits.
     - medium
     - Active dispatches are checked again after every configuration write.
       A framing error returns the credit of the queue named on its first beat.
     - ``errors``
   * - DR9
     - A free was charged with a pending pick that the allocator placed
       elsewhere, so on a saturated core the freed run stayed hidden past the
       5-cycle bound.
     - medium
     - The freed run is held in the fit engine per core and map, masked from
       the allocators' searches and snapshots, and a pick that fits only the
       held run is placed at its base without a search. Picks searched
       elsewhere then never debit it.
     - ``latency`` (shared-core case)
   * - DR10
     - The free latency measured at the ports included the pick-to-port depth.
     - medium
     - The interface states the six-cycle depth, and the figure subtracts it.
     - ``latency``
   * - DR11
     - The allocators as planned need about 5,000 cells each, against 1,700.
     - high
     - The longest-run report is a serial scan, eight bits a cycle, with
       running sums in the fit engine covering its age. ``REG_SEGMENTS`` is 32.
       The allocators still came to about 4,700 cells each and the block to
       117,100 with the retry slots of DR20 (run r08), which the specification
       records as its corrected size.
     - first synthesis record in runs/
   * - DR12
     - One-workgroup dispatches cannot reach one launch per cycle, because a
       packet is two beats on one 128-bit port.
     - low
     - None in the design. The small-dispatch run uses two-workgroup
       dispatches, which the port can feed at one launch per cycle.
     - ``small_dispatches``
   * - DR13
     - The record SRAM's 218 ps clock to output, the 10% derate, the wire to
       the fit engine at the block's center and the credit arithmetic do not
       fit in one 1.111 ns cycle, as the free path's edge 2 required.
     - medium
     - The record is registered beside its SRAM at edge 2, and the credits act
       at edge 3. The free latency becomes 4 against the bound of 5.
     - ``latency``
   * - DR14
     - A parked workgroup went back through the walker after a release, so a
       workgroup waiting for a completion launched 7 cycles after it, less the
       pick-to-port depth, against the bound of 5.
     - medium
     - The workgroup that parks its queue waits in a one-entry retry slot of the
       fit engine and is tried in the cycle after each release, ahead of the
       stream, for one pick. The free latency becomes 4.
     - ``latency``
   * - DR15
     - A parked queue was released only by a completion or a configuration
       write. A bound that rose later through a report of merged runs released
       nothing, and a large workgroup starved with its core drained.
     - high
     - A raised bound releases parked queues too.
     - ``starvation``, ``latency``
   * - DR16
     - Only core 0 has room. A freed run merges with a free neighbour, a pick
       is placed at the freed run's base, and a report that holds the free but
       not the pick lets the reloaded bound admit a workgroup that no free run
       can hold, so its search misses.
     - high
     - None needed. A held run and a held placement stay masked in the
       allocator's report until the placement is in the map, and the report
       term subtracts every pick not yet applied, so the bound never counts the
       placed segments. The run passed on the design as it stood.
     - ``bound_merge``
   * - DR17
     - A queue parks on a bound that a later report raises, with nothing left
       in flight, so no completion or register write ever releases it.
     - high
     - Already fixed by DR15. A core with nothing left in flight now also gets
       its whole totals at the last completion, so the workgroup no longer
       waits for the report.
     - ``parked_wake``
   * - DR18
     - Two starving queues of equal priority hold each other after the cores
       drain, so neither is retried again.
     - high
     - None needed. A starving queue is never held, so both are retried and
       launch in turn. The run passed on the design as it stood.
     - ``starving_pair``
   * - DR19
     - A core reset falls just after the core domain served a write and sent its
       echo. The register domain saw the reset only through a synchronizer and
       raised ``reg_ack`` 5.8 ns into the reset, for a write that the reset
       cleared.
     - medium
     - The register domain takes ``core_rst_n`` through a reset synchronizer of
       its own that the pin asserts at once, so the handshake drops at the
       first ``reg_clk`` edge of a core reset and the write is served again.
     - ``handshake_reset``
   * - DR20
     - Two queues park, and a completion frees room for the one that parked
       second. The one-entry retry slot held the first, so the one that fitted
       went back through the walker and launched with a free latency of 7.
     - medium
     - Every queue has its own retry slot. After a release each is tried once,
       one per cycle, those that fit the credited core first. The free latency
       is 4.
     - ``parked_free``
   * - DR21
     - Dispatch opens and closes delay completions in the in-flight pipeline
       beyond the free bound. On the design as it stood they did not, but a
       workgroup that needed the whole core after several frees waited for the
       report of the merged runs, 20 cycles.
     - medium
     - Completions never wait for opens or closes, since the record read and
       the credits go ahead of the in-flight queue. A core with nothing left in
       flight gets its whole totals at the last completion, so the free
       latency is 4 or 5. A merge with a free neighbour on a busy core still
       counts from the next report, as the Sensillum-WGD interface states.
     - ``open_close``
   * - DR22
     - At ``REG_SEGMENTS`` 32 every workgroup holds at least one register
       segment, so at most 32 of a core's 64 record slots are ever busy. The
       upper half of each allocator's slot map and of its lowest-index encoder
       could never change, 512 flip-flops and 16 half encoders in all.
     - low
     - The slot map has the smaller of ``RECORDS`` and ``REG_SEGMENTS`` bits.
       Slot numbers stay six bits at the ports and on the record SRAM, and a
       completion that names a slot beyond the map is a stray, as before. At the
       same synthesis settings the block has 5,484 fewer cells.
     - every run, through the scoreboard's slot checks; ``first_fit``;
       ``errors`` (stray completions); run r09
   * - DR23
     - Sign-off run r08 failed its mutant item, because it ran the testbench
       from before the tests that were written for its survivors.
     - medium
     - The closure run takes the testbench of its own commit.
     - run r09 (mutant item)
   * - DR24
     - ``make ci`` ended by printing a fixed "6 passed, 0 failed", whatever
       its steps did, and took 26 minutes against the 20 it aims at, with the
       sign-off items and the flow one after the other.
     - medium
     - Each step writes its own result and the count is made from those. The
       sign-off items and the flow through placement run side by side.
     - the CI run of the closure commit (``ci:`` lines)
   * - DR25
     - The equivalence settings still took an unknown value of the reference
       as free (``golden_x``), for a read past the end of the launch buffer
       that had been fixed.
     - low
     - The setting is gone, and both proofs pass without it.
     - ``make equiv`` in CI
   * - DR26
     - The runs table gave cells but no area.
     - low
     - It gives the core and standard-cell area of each run where its record
       holds them.
     - runs table
