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
The plan for the generation bit of release 1.1 was reviewed in the same way.
DR27 to DR30 came from a first review of it, and DR31 to DR36 from a second
one by a reviewer who had only the requirements and the plan.
The plan of release 1.2, which takes the fit engine's next-state logic off its
one-cycle loops, was reviewed by a reader who had the requirements, the plan,
and the specification, interface, fit engine RTL and run records of 1.1
(DR37 to DR41). The detailed design of the restructured fit engine was then
reviewed by a reader who had only the requirements, the specification and its
RTL, and who checked it against a one-step model of the specification's rules
in random simulation (DR42 to DR44). The restructure was not taken into the
release, for the reasons in run r16's record.
The plan of release 1.3, which adds spare cells, was reviewed before any work
and corrected for DR45 to DR48. The detailed spare design was then reviewed by
a reader who had the requirements, the specification and the design, with the
layout of run r27 to measure (DR49 to DR61).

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
       their workgroups, and a core never completes a workgroup twice. Both
       stay integration requirements. Release 1.0 did not detect a duplicate
       completion after reuse, because a generation bit costs 512 flip-flops,
       one for each of the 32 usable slots of the 16 cores (DR22). Release 1.1
       narrows the finding with that bit at ``REG_SEGMENTS`` 32, made as an
       ECO. The protection is bounded to one reuse. A duplicate after its
       slot's first reuse and before its second is a stray (DR27, DR28).
     - ``core_reset``; bench run for a duplicate after one reuse; integration
       notes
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
   * - DR27
     - One generation bit repeats after two reuses. With one core enabled and
       workgroups that fill it, W1, W2 and W3 take slot 0 in turn, and a
       duplicate completion of W1 matches W3 and frees its resources without
       STRAY.
     - high
     - The protection is stated as bounded, from the slot's first reuse to its
       second. DR6 stays open as narrowed, and the rule that a core never
       completes a workgroup twice stays.
     - bench run for a duplicate after two reuses, checked against the
       interface's stated outcome
   * - DR28
     - The bits reset with the core domain, so after a reset of that domain
       alone the completions of the old workgroups carry generation 1 and
       match the new occupants of the lowest slots.
     - high
     - The reset value 0 is stated, and the reset case stays with the
       integration requirement that the cores' dispatch interfaces reset with
       ``core_rst_n``.
     - bench runs for a completion in the first cycle after each reset;
       ``core_reset``
   * - DR29
     - A check in retirement alone fails, because each allocator frees a slot
       on ``read_enable`` and its own ``slot_busy`` and decodes all six slot
       bits. A stale completion then clears a busy slot and its segments, and
       a genuine completion of generation 1 names slot 32 and frees nothing.
     - high
     - The generation match is part of each allocator's ``slot_busy``, the slot
       is decoded on bits 4 to 0, and the record SRAM is addressed alike on
       write and read. The ECO script compares macro inputs as well as
       registers.
     - bench run for a genuine completion of generation 1 and bench run for a
       stale completion; equivalence of the ECO'd netlist
   * - DR30
     - From ``REG_SEGMENTS`` 33 to 63, bit 5 of the slot field already numbers
       slots, so a generation bit would alias slot 32 onto slot 0.
     - medium
     - The check is built only at 32, and the specification lists the settings
       without protection, 64 among them.
     - lint and elaboration at ``REG_SEGMENTS`` 32, 48, 64 and 128; the
       specification's table of protection by setting
   * - DR31
     - The plan proves the resynthesized netlist, which is never placed. Sign-off
       of that netlist says nothing about the patched layout, and LVS of the
       layout against it cannot match.
     - high
     - No change to the flow. Sign-off reads the netlist of the ECO'd layout
       from its DEF. Its equivalence check compares that netlist with the
       resynthesized one, its RTL check with the patched RTL, and LVS compares
       the ECO'd GDS with the ECO'd database. The specification words it so.
     - ``wgd_eco1`` sign-off: equiv, rtl and lvs
   * - DR32
     - A primary output is neither a register nor a macro input. If
       ``launch_data[9]`` were tied low in 1.0, a patch of registers alone
       would leave it tied, and every first completion would be a stray.
     - high
     - The cone script compares output ports and clock gate enables as
       endpoints too, and stops on a changed output port. ``launch_data[9]``
       comes from a register of the launch buffer in both netlists, and its
       next state is unchanged.
     - the cone script's endpoint list; gate-level bench runs of ``wgd_eco1``
   * - DR33
     - The patch places cones from an unplaced netlist, with nothing to size
       or buffer them. The new loads on the completion slot registers and the
       slot decode have no repair.
     - medium
     - The patch script buffers and sizes the patch before routing, with every
       cell and net of 1.0 held, and the flow's timing ECO stage then repairs
       slew, capacitance and fanout, setup at SS and hold at FF on extracted
       wires, and routes again. Their buffers count among the added cells.
     - ``wgd_eco1`` sign-off: slack and electrical
   * - DR34
     - ``make signoff`` rebuilds 1.0 and starts the ECO from that rebuild.
       Nothing compares the rebuild with the database that run r11 signed off.
     - medium
     - The start database is held to a digest of run r11's placement, and
       ``make signoff`` reports a rebuild that differs.
     - start digest check of ``make signoff``
   * - DR35
     - At ``REG_SEGMENTS`` 48, 64 and 128 the patched RTL must equal 1.0, but
       lint and elaboration would pass a decode placed outside the generate
       branch for 32.
     - medium
     - The patched RTL is proved equal to the 1.0 RTL at 64 and 128, and a
       decode placed outside the generate branch fails the proof at 64. At 48
       the proof ends without an answer, which stands in ``signoff/pending``.
     - ``make eco1-settings``
   * - DR36
     - The ECO adds 512 scan flip-flops to the chains, and only the scan shift
       simulation looks at the chains afterwards.
     - low
     - The patch stitches each new flip-flop into a core chain with room, so
       that each of the 16 core chains takes 32 and they stay balanced. The
       floorplan and scan check runs on the ECO'd layout, and the run's record
       gives the chain lengths before and after.
     - ``make eco1-checks``; release 1.1 run record
   * - DR37
     - The lookahead listed no fit bits for the workgroup that most often
       becomes head. In a sustained stream each head is loaded from the
       walker's output on ``take_wire``, so bits taken from a stale
       ``skid[0]`` that needed 1 wave would pick a 16-wave workgroup for a
       core with 4 free waves.
     - high
     - The candidates of the restructure were those that the RTL loads, and
       no fit-bit lookahead was built. The restructure was not taken (run
       r16), so the pick is that of 1.1.
     - ``workload`` rate; run r16's candidate assertions in all 12 runs
   * - DR38
     - A credit entering the fit a cycle late gives 6 cycles of free latency
       in ``open_close``, and in ``parked_wake`` a single credit tested
       before it applies clears the retry with nothing left to release it.
     - high
     - Credits and drained totals enter the cycle in which they arrive. The
       free latency is stated as 5 of 5 in ``open_close``.
     - ``latency,open_close`` and ``parked_wake``; ``make trace-compare``
   * - DR39
     - Taking the compares and pick off the loop leaves the raise chain and
       the running-sum adders after the pick whole.
     - high
     - The restructure of run r16 formed sums, debits and counts for each
       candidate and the raise per lane before the pick, in that order. Its
       path list by class is in the run's record.
     - run r16
   * - DR40
     - A full fit-bit lookahead needs some 800 to 1,100 um2 against 1,059 um2
       of headroom to the 58% bound.
     - medium
     - Lookahead only for listed compares, and a stop at 700 um2 of added
       cells at the first synthesis. None was built.
     - area by unit, run r16
   * - DR41
     - An in-order trace comparison cannot tell a lookahead error from an
       allowed late entry, and the self-checking bench passes both.
     - medium
     - No source lags, so the launch and completion traces are compared with
       1.1 cycle for cycle, and run r16's restructure had an assertion for
       every candidate against the 1.1 expression.
     - ``make trace-compare``; run r16
   * - DR42
     - A ``CORE_TOTALS`` write in the cycle just before one of the core's
       visits makes it ignore five reports, not four, and the first report
       is used 41 cycles after the write, where the specification said 32 to
       39. The ignore count falls in the cycle before a visit, and a term
       formed while it is 1 is dropped. Release 1.1 behaves the same.
     - medium
     - The specification states the behaviour (four or five visits, 34 to 41
       cycles). The RTL keeps it, because release 1.2 keeps every next value
       of 1.1. Ignoring is conservative and books no core twice.
     - ``make trace-compare``; run r16's assertions on ``ignore_count``
   * - DR43
     - The duplicated arithmetic of the candidates was built with no stated
       area.
     - medium
     - Run r16 measured it, 490 um2 in the fit engine and 624 um2 for the
       block with the walker's change, and the restructure was not taken.
     - area by unit, run r16
   * - DR44
     - The specification said that the fit engine takes no clock gates,
       against the requirement of clock gating throughout, and nothing in the
       flow kept synthesis from gating it.
     - low
     - The statement is removed, and the fit engine is gated like every
       unit. A synthesis without its gates estimated worse (run r16).
     - run r16 record
   * - DR45
     - Spare scan flip-flops off the chains, with scan enable and the spare
       clock gate's test enable tied low, fail the project's scan checks,
       which counted every scan cell and need ``scan_en`` on every clock
       gate. Spares present at the scan step would be swapped and stitched,
       and a later fix that puts chain flip-flops behind the spare gate would
       stop their shift clock.
     - high
     - Spare flip-flops are plain DFFHQN cells, skipped by scan replacement
       by name, on no chain. The spare clock gate's test enable is on
       ``scan_en``. The scan checks count the spares apart by name and hold
       every functional flip-flop to a chain and every functional clock gate
       to ``scan_en``.
     - ``make check-floorplan`` and ``make scan-shift`` on run r32, with the
       spare counts; their bad inputs
   * - DR46
     - A ``dont_touch`` clock gate or flip-flop stops the clock tree builder
       (ODB-0370).
     - medium
     - Only the combinational spares and ties are ``dont_touch``. The spare
       table counts every kind on the final layout against the plan.
     - clock tree stage and spare table of run r32
   * - DR47
     - The 30 um rule cannot hold beside the pin channels: the north-west row
       position (0, 163.6) is 31 um from the nearest site east of the packet
       SRAM and 41 um from one south of it, and a record pin channel leaves
       room for one tile at its opening.
     - medium
     - The rule holds where logic can be placed. Tiles stand beside the
       channels and at their openings, and more are added where the lattice
       leaves a position short. The spare table gives the farthest position
       and the positions served worst.
     - spare table of run r32
   * - DR48
     - Spares placed after global placement leave r19's placement nearly
       whole, so the slack correlation of such a layout would be claimed as
       independent while repeating r23's, and a recalibration on an earlier
       layout whose placement differs cannot be made, since only the route
       stage reads the factor.
     - medium
     - The release layout inserts the tiles after global placement, so that
       the placement and routes stay 1.2's (run r28 with the tiles fixed
       before global placement failed the layer RC check on M6). One more
       layout of the 1.3 sources with the tiles fixed before global
       placement, the named change, is routed and judged with the factor as
       committed, and its slack correlation is the factor's first
       independent test.
     - slack correlation of run r31
   * - DR49
     - The reach was counted by each tile's centre, while the flip-flops
       stood at the tile's west end. Counted by the cells, 13 sampled
       positions of run r27 had 6 or 7 spare flip-flops within 30 um, such
       as (75.57, 165.91), where the two flip-flops of ``spare_873_586`` lie
       at 31.1 and 30.1 um.
     - medium
     - The flip-flops stand in the middle of the lower row, and the plan and
       the spare table count every cell by its own centre. The table fails
       on r27.
     - spare table of run r32
   * - DR50
     - Flip-flops that a fix puts behind the spare clock gate lag its leaf
       by the gate's delay, some 36 to 61 ps at SS, so eight of them on a
       late leaf would break the 55 ps skew bound, and hold into them at FF
       loses 25 to 30 ps.
     - medium
     - Not changed. The integration guide tells a fix that gates flip-flops
       to time them at SS and FF with the gate's delay, and to rebalance the
       branch with the tile's buffers or take a free-running spare instead.
     - integration guide, spare cells
   * - DR51
     - A used spare flip-flop has no scan input, so the block loses full
       scan of that bit until the next full layout.
     - medium
     - Taken as the plan states: spare flip-flops are plain, and a fix's
       record names each used one as outside scan. Scan spares would cost
       some 21 um2 more.
     - integration guide, spare cells
   * - DR52
     - The specification said that spares add leakage only, but 432 spare
       clock pins (some 427 fF) toggle at 900 MHz.
     - low
     - The specification gives the clock power of the spares.
     - power of run r32 against r23
   * - DR53
     - The spare table held the spare clock pins and test enables only to
       some net, and neither status, orientation nor the tie-low net's other
       members.
     - low
     - The table holds each clock pin to a core_clk leaf net, each test
       enable to ``scan_en`` or its buffer nets, each spare to its planned
       status and orientation, and each tie-low net to its own tile.
     - spare table of run r32
   * - DR54
     - Sites 0 to 4 of every row piece were never sampled, and the five
       worst-served positions printed were neighbours of one spot.
     - low
     - Every row is sampled from its first site, and the worst-served
       positions listed stand at least 10 um apart.
     - spare table of run r32
   * - DR55
     - The specification said that a tile moves by up to 3 um, while the
       plan moves it up to 12 um, and 8 lattice tiles of r27 moved by 6.5 to
       8.9 um.
     - low
     - The specification states the 12 um and that added tiles cover what a
       longer move leaves short.
     - specification, spare cells
   * - DR56
     - The specification's table called OA211 the most used or-and gate of
       three inputs or more (OA331 and OA332 are used more) and DFFHQNx1 the
       kind of every rising-edge register (179 are x2 or x3).
     - low
     - The table is corrected.
     - specification, spare cells
   * - DR57
     - Eleven tiles stand in the packet SRAMs' west channel, which the
       specification calls a pin channel.
     - low
     - The west channel holds the packet port's registers and buffers and
       has no blockage, so its positions count and tiles may stand there.
       The specification says so.
     - specification, spare cells
   * - DR58
     - Every spare flip-flop is on ``core_clk``, so a fix on the ``reg_clk``
       side at the north edge must move one onto ``reg_clk``, unbalanced.
     - low
     - Not changed, and stated in the specification and the integration
       guide. ``reg_clk`` has 79 registers and 10 ps skew bounds.
     - specification, spare cells
   * - DR59
     - One tie-low cell drives the 34 inputs of its tile, and repair warns
       about it at every stage. Where the router passed through one pin to
       reach another, cutting that input frees more than one.
     - low
     - Not changed. The integration guide tells a fix to route the tile's
       tie-low net again after its cuts.
     - integration guide, spare cells
   * - DR60
     - The final utilization section still gave 820 um2 of room and had no
       row for the spares, and nothing said how a fix is timed.
     - low
     - The section gives the spares and the room left after them, and the
       integration guide says how a fix is signed off.
     - specification, final utilization
   * - DR61
     - The scan checks pass every DFFASRHQN flip-flop by its cell, and take a
       spare by its name alone.
     - low
     - Not changed. The checks print the DFFASRHQN count and the
       synchronizers that hold them, and the spare table holds every spare
       to the plan.
     - run r32 record, weaknesses
