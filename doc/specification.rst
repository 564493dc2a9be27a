Sensillum-WGD specification
===========================

Sensillum-WGD is the compute workgroup dispatcher of one shader engine, built in
ASAP7 at 900 MHz as one flat hardened block named ``wgd`` and placed eight times
on the chip. What the ports and registers show is in the Sensillum-WGD
interface. This page describes how the block is built: its units, their
pipeline, memories, clocks, resets, test structures, floorplan and the budgets
behind them.

Units
-----

=====================  =================  ===========================================================
Unit                   Module             Job
=====================  =================  ===========================================================
front end              ``wgd_frontend``   packet input, framing, ring pointers, packet buffer, credits
walker                 ``wgd_walker``     active dispatches, arbitration, grid walk, parking
fit engine             ``wgd_fit``        transport stage, fit test, balance policy, debits, bounds
allocator (16)         ``wgd_alloc``      segment maps, first fit, record slots, record SRAM, reports
retirement             ``wgd_retire``     completion input, record reads, in-flight counts, credits
launch pipeline        ``wgd_launch``     merge, output buffer, launch port
register block         ``wgd_regs``       register port, handshake crossing, configuration, status
top                    ``wgd``            resets, scan ports, unit wiring
=====================  =================  ===========================================================

Memories, clock gates and synchronizers sit behind wrappers: ``wgd_sram_256x64``
(``fakeram_256x64``), ``wgd_sram_64x64`` (``fakeregfile_64x64``),
``wgd_sram_128x64`` (``fakeregfile_128x64``), ``wgd_clock_gate`` (the kit's
integrated clock gate), ``wgd_sync`` (two-stage synchronizer) and
``wgd_reset_sync``. Shared sizes and field positions are in the package
``wgd_pkg``.

Clocks, modes and resets
------------------------

=============  ============  ===========  =============  ============================
Clock          Port          ``func``     ``shift``      Uncertainty, setup and hold
=============  ============  ===========  =============  ============================
``core_clk``   ``core_clk``  1.111 ns     10 ns          30 ps and 8 ps
``reg_clk``    ``reg_clk``   4.0 ns       10 ns          120 ps and 8 ps
=============  ============  ===========  =============  ============================

In mode ``func``, ``scan_en`` and ``scan_mode`` are held at 0. In mode ``shift``
both are held at 1 and every port has 4.0 ns of the 10 ns period. The two clocks
are asynchronous. Every crossing and asynchronous input is bounded by one core
clock period, 1.111 ns.

Each domain's reset is asserted asynchronously by its pin and released through
a two-stage ``wgd_reset_sync`` in its own domain. In ``scan_mode`` the
synchronizer is bypassed and the pin drives the reset. Past the synchronizer,
each unit takes its own registered copy of the reset and uses it synchronously,
so no reset net is timing critical. Only control state is reset, and datapath
registers are not. ``pkt_ready``, ``pkt_credit``, ``launch_valid`` and
``cmp_credit`` are gated in the top by the synchronizer's output, which falls as
soon as ``core_rst_n`` does, because the synchronous resets act a few cycles
later. ``reg_ack`` is left to the register block's own registers, because a reset
pin gating it directly could never meet the 1.8 ns output budget within the
1.111 ns bound on asynchronous inputs.

The register handshake lives in the ``reg_clk`` domain. It sends a request
toggle to the core domain through ``wgd_sync``. The ``reg_clk`` domain first
registers ``reg_addr``, ``reg_write`` and ``reg_wdata``, because the 1.8 ns input
budget leaves nothing of the 1.111 ns crossing bound for a path from the pins.
The core domain takes these held registers once it sees the synchronized
toggle, performs the access and answers with an echo toggle and a held read
word. The ``reg_clk`` domain captures the read word once the synchronized
echo equals its request toggle, and then raises ``reg_ack``. It also receives
``core_rst_n`` through a ``wgd_reset_sync`` of its own (``u_north_reset_sync``),
which is asserted at once by the pin. While the core domain is in reset, the
``reg_clk`` domain forces its request toggle to 0, the echo's reset value, and
holds ``reg_ack`` low. Because the pin asserts that synchronizer directly,
``reg_ack`` cannot rise at any ``reg_clk`` edge after ``core_rst_n`` has fallen,
even for an echo that the core domain sent just before its reset and that
arrives after it. The reset then clears the configuration that the access
wrote, and the access is served again afterwards. When the core domain leaves reset with an access
pending, it toggles the request again, so the access is served anew rather than
acknowledged with a stale echo.

Pipeline
--------

One workgroup moves through the pipeline each cycle. The edges below count from
the edge that samples a packet's last beat at an empty queue.

====  ================================  ==========================================
Edge  Stage                             Unit
====  ================================  ==========================================
0     last beat in the input register   front end, beside the west pins
1     beat written, staged packet       front end
      decoded
2     descriptor in the walker's        walker
      queue slot
3     first workgroup registered        walker output register
4     transport register                fit engine input, with a skid buffer
5     pick and debit                    fit engine
6     broadcast register                each allocator
7     first-fit stage 1                 allocator
8     first-fit stage 2, record write   allocator
9     result merged                     launch pipeline
10    launch output register loaded     launch pipeline
11    launch sampled by the cores       outside
====  ================================  ==========================================

This leaves one spare cycle against the bound of 12. The pick at edge 5 reaches
the cores' sampling edge six cycles later, which is the pick-to-port depth.

A completion frees its resources in four edges.

====  ==========================================================================
Edge  Stage
====  ==========================================================================
0     completion in the east input register, slot checked
1     record SRAM of the core latches the read address, slot marked free
2     record registered in retirement and in the allocator
3     waves and barrier credited, freed runs held or fit bounds raised, or a
      drained core's bounds set to its totals
4     segment maps cleared, first pick that can use the freed resources
====  ==========================================================================

The record is registered beside its SRAM before it crosses to the fit engine,
because the SRAM's clock to output leaves too little of the cycle for that wire
and the credit arithmetic. This leaves one spare cycle against the bound of 5
where the workgroup is tested in the cycle of edge 4. A waiting workgroup of a
parked queue is tested only every other cycle while dispatches open and close
on other queues (``open_close``), and there the free latency reaches 5 of 5, so
the free path has no spare cycle. Nor has the packet path: 11 of 12, and 12
when a packet buffer read holds the packet's last beat for a cycle.

Front end
---------

The front end registers every packet input beside its pin. It assembles the two
beats of a packet in a staging register, checks framing, and writes every beat
into the packet buffer at address ``{queue, ring slot, beat}``. The buffer is two
``fakeram_256x64`` macros, ``u_packet_low`` for bits 63:0 and ``u_packet_high``
for bits 127:64, sharing one address. A beat is written in the cycle that it
reaches the input register unless a read has the buffer. A read for the walker takes the buffer for two
cycles, beat 0 in the cycle that the walker requests it and beat 1 in the next,
and starts only in a cycle with no beat to write. A beat that arrives in the
read's second cycle waits one cycle in a hold register, so every beat is
written at most one cycle after it reaches the input register, and a packet is
staged at most one cycle late. A requested read lowers ``pkt_ready`` for the
next cycle, whether it starts or not, and ``pkt_ready`` is lowered only from
high, so it is never low for two cycles in a row. The buffer is idle only in a
cycle with no beat to write and no read requested. A requested read starts
within four cycles, and while reads wait the buffer serves one read and two
beat writes every four cycles.

The walker requests one read at a time, round-robin from the queue that was
read last, and the turn passes only when a read starts. A queue that keeps
wanting a read is therefore read after at most one read of each other queue,
and within 32 cycles of wanting it or of the last rewind.

For each queue it keeps the ring's write slot, its oldest slot and the number of
packets held. A packet is placed in the ring only when it is well formed. A
malformed packet takes no slot, and its credit is counted in a per-queue
pending count that is returned on ``pkt_credit`` in a cycle when that queue
returns no ring credit. A packet that arrives while its queue holds ``RING``
packets and pending credits together is dropped and flags OVERFLOW.

When a well-formed packet's second beat is written, the front end presents it
for one cycle as the staged packet, with its queue and ring slot. The walker
loads it without a buffer read if it is the next packet that the queue needs.

Retirement reports each dispatch that has completed. The front end keeps a done
bit per ring entry and, for each queue, returns one credit per cycle from the
oldest slot while that slot is done.

Walker
------

The walker keeps, for each queue, a current dispatch with its descriptor, needs,
sizes, origin, walk indices and dispatch index ``{queue, ring slot}``, a load
pointer to the next ring slot to load, and flags for parked, starving, just
started and just released. It loads a queue's next packet from the staged
packet when that packet is the one the load pointer names, and otherwise reads
it from the packet buffer (two beats, both halves at once) once the queue's
current dispatch has emitted its last workgroup. A prefetch slot per queue
holds the next dispatch so that a queue moves from one dispatch to the next
without a gap. The walker loads one packet a cycle, and the staged packet goes
first. A read that meets it is held for a cycle and loaded in the next, which
brings neither a staged packet, since each packet's beats take two writes, nor
a read, since reads start at least two cycles apart.

When a dispatch is loaded at its start, the walker opens it in both lanes'
in-flight memories and checks its grid and needs against the totals of every
enabled core. A bad one is not walked. It is sent down the stream as an abort
token, which closes it with no launches, and the walker flags GRID or NEEDS.
Every dispatch is opened, bad ones too, so that a close never meets the counts
that an earlier dispatch left in the same ring entry.

Every cycle the walker arbitrates among queues that have a workgroup to emit, are
not parked, are not held by a starving queue, and fit the stream's flow control.
It emits one workgroup with its dispatch index, queue, parking epoch,
descriptor, coordinates, needs, and a last flag on the final workgroup of the
grid.

A rewind from the fit engine names the queue, the dispatch and the coordinates of
the parked workgroup. The walker toggles the queue's epoch, sets the queue
parked, counts a retry, and restores the named dispatch as current at those
coordinates. Dispatches after it in the ring are loaded again from the buffer
from their start, and reopened, which is harmless because none of their
workgroups can have been picked. A release pulse from the fit engine clears
every parked flag and marks those queues just released. A picked pulse for a
queue clears its retry count and its starving flag, and so does an abort token.
After an abort token, the queue's failed retries are not counted and its
resumes are ignored until its next rewind, so a queue whose dispatch has ended
is not left starving.

A queue whose workgroup waits in its retry slot in the fit engine stays parked
through releases, and every parked queue has one, so releases leave the parked
flags to the resumes. When the fit engine picks a waiting workgroup, it sends a
resume with the queue. The walker then steps the queue's walk one workgroup past
it, even if a check has failed the dispatch since, in a cycle in which it emits
nothing, and clears the parked flag. A step past a last workgroup marks the
dispatch to close, and the queue's next grant closes it with an abort token,
which raises no flag, before the walk moves to the next dispatch. A dispatch
therefore ends only with a grant, and sends exactly one last workgroup or abort
token, and its ring slot cannot be refilled while a rewind may still reload
it. The walker tells the fit engine which queues' current dispatch has failed
a check or waits to close, and the fit engine retries none of their waiting
workgroups. A failed retry sends its queue, and the
walker counts a retry for it. Starving queues are never held, not even by a
starving queue of higher or equal priority, so two starving queues cannot hold
each other once the cores drain. A parked dispatch that fails a check is let go at once, so that
its abort token reaches the fit engine, and a rewind to a current dispatch that
a check has failed does not park its queue.

After a write of ``CORE_ENABLE`` or ``CORE_TOTALS``, the walker checks each
queue's active dispatch again, one queue per cycle in every cycle but a
rewind's, on a checker of its own beside those of the staged and the read
packet. The active dispatch is the current one, or the prefetched one behind a
current dispatch that has failed a check or waits to close. The registers take
the write at the edge that raises the configuration write, so a dispatch that
is loaded or checked in that cycle is checked against the new values and is
not checked again. One that no enabled core
can hold is ended with an abort token, and the walker flags ABORTED. A failed
check is final. A re-check of a dispatch that ends in the same cycle is void,
and the dispatch that follows keeps its own check.

Fit engine
----------

The fit engine holds the transport register, a three-entry skid buffer and a
registered ready towards the walker. The walker loads its output register from
its own registered copy of ready, so a workgroup is sent in every cycle in which
``wg_valid`` is high, and up to two arrive after ready falls. Ready is therefore
high only while the fit engine holds at most one workgroup. For each core it holds free wave slots
(0 to 64), free barriers (0 to 16), a register fit bound, a shared-memory fit
bound, a held freed run of each map, and running sums of the register and
shared-memory segments picked for the core. It drops any workgroup whose epoch differs from its queue's current
epoch.

In one cycle it tests the head workgroup against all 16 cores, picks one by the
policy, debits waves, barrier and bounds, and sends the pick to the allocator
row and to the launch pipeline. The least-loaded ranking is a registered 16 by
16 comparison matrix of free wave slots, loaded every cycle from the counts as
they stand after the previous cycle's pick. A pick made at edge t therefore
ranks the cores on the counts of edge t-2, with the debits of the pick at edge
t-1 and the credits of that edge left out. A pick needs room in the launch
output buffer. The fit engine counts launches picked but not yet sent, and picks
only while that count is below 10.

A head workgroup that fits no core, while the launch buffer has room, parks its
queue. The fit engine toggles the queue's epoch, drops the workgroup and sends a
rewind. A release pulse follows any completion credit or configuration write,
and any report visit that raises a bound, one cycle after the bound rises, so
every parked queue is retried once its workgroup could fit. Each pick sends a
picked pulse with its queue.

The workgroup that parks its queue is kept in that queue's retry slot, one slot
per queue. The slot is always free when its queue parks, because the walker
keeps the queue parked while the slot is full and the epoch drops the rest of
its stream. Every release marks each full slot for one retry. Each cycle the fit
engine copies one marked slot into a staging register, and in the next cycle it
tests that workgroup against all 16 cores alongside the head and makes its own
policy choice for it. The copy is chosen among the marked slots without waiting
for the cycle's fit results. A workgroup that fits a core credited in that
cycle, with the credit added, goes first, then the higher priority, then the
lower queue number. The workgroup under test is left out once the launch buffer
had room for it, since it is then either picked or done with its retry. A
workgroup that parks in a releasing cycle with no other slot marked is copied
straight from the head.

If the workgroup under test fits and the launch buffer has room, it is the
cycle's one pick, ahead of the head whatever the head's priority, and the head
waits for the next cycle. The fit engine then sends a resume, and no close even
for a last workgroup, because the walker closes that dispatch itself. If it does not fit, the fit engine sends a retry with its
queue and the head is picked as usual. The first waiting workgroup that a
completion's resources can hold is therefore picked at edge 4, and a second one
at edge 5. A slot is cleared by an abort token of its queue, and a slot whose
queue has an abort token at the head is not copied in that cycle.

For each queue the fit engine counts the launches of its current dispatch on
each lane (modulo 2^16). When it picks a workgroup with the last flag from the
head, or takes an abort token, it sends a close with both counts and clears
them.

Fit bound
~~~~~~~~~

The bounds and the held runs make the first-fit search unable to miss. Let
``B`` be a core's register bound, ``C`` the running sum of register segments
picked for the core and ``A`` the sum that the allocator has applied to its map.
For each core the fit engine also holds at most one freed run of each map, as a
base and a size ``H``. A need ``n`` fits the map when ``n <= B`` or ``n <= H``.
A pick with ``n <= B`` is placed by the first-fit search and debits ``B``.
Otherwise it is placed at the held base without a search. The held base then
moves up by ``n``, ``H`` falls by ``n`` and ``B`` stays. The allocator treats
the held range as used in its searches and in its report's snapshot.

A credit at edge 3 makes the freed run the core's held run when the core holds
no run of that map. Otherwise it raises the bound as

``B_next = max(B, F) - need_if_searched``

where ``F`` is the freed size. A core that has no workgroup in flight once the
credit is added, and takes no pick in that cycle, instead gets its whole totals
as its bounds and holds no run. Its last freed range leaves the maps at edge 4,
its held ranges leave the allocator's searches from the same edge, and no pick
is pending, so the totals are exact for the first pick that can follow. ``F`` is taken once per lane, for the core that
the lane credits. Each cycle the fit engine also visits one core of each lane in
turn, so each core once every eight cycles. For the visited core the bound
becomes

``B_next = max(B, R - (C - A_report), F) - need_if_searched``

where ``R`` is the longest free run that the allocator reported, ``A_report``
the applied sum at the moment of its snapshot, and ``F`` the freed size of a
credit to the core in the same cycle while it holds a run, or 0. The report
term ``R - (C - A_report)`` is computed in the cycle before the visit and
registered, and the visit subtracts the need of a pick made for the core in
that cycle, so the term is never stale.

A held run is released when its size reaches 0, when ``B >= H``, and in any
cycle without a pick for the core. A release in a cycle without a pick raises
the bound to ``max(B, H)``. A core without picks therefore holds no run, which
keeps its bound exact after 32 quiet cycles. The shared-memory bound works
alike.

Each term is a lower bound of the longest run outside the held range that will
remain free once every pending pick is placed.

- The report term holds because a first fit of ``n`` segments at the start of a
  run shortens the longest run by at most ``n``. That holds only for a pick
  whose search saw every free that the snapshot holds. A pick placed at the
  snapshot's edge was searched on the map of two edges before, so the snapshot
  leaves out the frees applied at that edge and at the one before it. The
  allocator copies the map one edge early and adds the range placed at the
  snapshot's edge. A held placement never shows as free in a snapshot, and its
  need in ``C - A_report`` only lowers the term.
- The free term holds because the allocator clears the freed range from its
  maps at edge 4, so only picks debited from the raised bound can be searched
  into it, and the range lies outside the held run.
- A held run is free from edge 4, the edge from which the allocator masks it, so
  no search takes its segments, and each held placement takes its lowest ``n``.
  A need ``n <= H`` therefore always finds ``n`` free segments at the held base,
  and a held placement leaves the searches' space and ``B`` as they were.
- A release adds the held range to the searches' space from the next edge. With
  ``B >= H`` the bound loses nothing. Without a pick the range is free and
  untouched by pending picks, so ``max(B, H)`` is a lower bound for the picks
  that follow.

A write of ``CORE_TOTALS`` sets the bounds and counts to the new totals, clears
the held runs and ignores the core's reports while the allocator reloads its
maps. The ignore count is loaded with 4 and falls in each cycle before one of
the core's visits, and a report term formed while it is not 0 is dropped. The
first report used is therefore that of the fifth visit after the write, 34 to
40 cycles after it, or of the sixth, 41 cycles after it, when the write comes
in the cycle just before a visit of the core.

Allocators
----------

Allocator ``c`` holds a register segment map of ``REG_SEGMENTS`` bits, a
shared-memory map of 64 bits, a record slot map, and its record SRAM
``u_records`` (``fakeregfile_64x64``). Bits above the core's totals are held used.

Every workgroup takes at least one register segment, and no two records share
one, so a core never holds more than ``REG_SEGMENTS`` records. The record slot
map therefore has the smaller of ``RECORDS`` and ``REG_SEGMENTS`` bits, 32 at the
present size, and a pick always finds a free slot in it. Slot fields stay six
bits in the launch and completion IDs and on the record SRAM, whose words from
32 up are never written. At 32 slots, release 1.1 uses the top bit of the field
for the slot's generation (Record slot generation below). At other sizes, and in release
1.0, a completion that names a slot beyond the map finds it free and is dropped
as a stray.

Stage 1 computes, for every start position, whether the workgroup's need fits
there in each map as the map stood at the previous edge, with the held range
marked used. Stage 2 removes the positions that overlap the range that the
previous stage 2 took, takes the lowest remaining position in each map and the
lowest free record slot, sets the map bits, and writes the record. A held
placement arrives in the broadcast with a flag and a base for each map, and
stage 2 places it at that base instead. The result (slot and both bases) goes
to the launch pipeline. If no position remains, the allocator flags ALLOC_MISS
and uses base 0. An assertion checks in simulation that a held placement takes
only free segments.

The allocator registers the held range of each map from the fit engine. The fit
engine moves the held base past a placement one edge before the placement
reaches stage 1, while its segments reach the range that the last stage 2 took
one edge after that. In the cycle in which a held placement is in the broadcast
register, the held range therefore starts at the placement's base. The search of
that cycle is the placement's own and is not used.

A record holds the register base [7:0], register size [15:8], shared-memory
base [23:16], shared-memory size [31:24], waves [36:32], barrier [40] and
dispatch index [54:48]. Retirement reads it by slot. The allocator registers
the record read for a freed slot at edge 2 and clears its segment ranges from
the maps at edge 4, one edge after the fit engine takes the credit. From edge 4
it also masks a freed run that the fit engine holds.

Each allocator reports the longest free run of each map by a serial scan. It
copies the map with the held range marked used and its applied sum as the fit
bound requires, and scans the
copy eight bits per cycle. The report and the applied sum of its snapshot then
stand until the next scan ends, ``REG_SEGMENTS / 8`` cycles later for the
register map and eight cycles later for the shared-memory map. On a miss, which
the bound excludes, the allocator uses base 0, takes no segments and writes a
record of size 0, so its later free clears nothing.

Retirement
----------

Each completion lane checks the slot, reads the record SRAM of its core, and
registers the record at edge 2 and hands waves, barrier, both segment sizes and
both bases to the fit engine, which credits them at edge 3. With the bases the
fit engine can hold the freed runs. The record's dispatch index goes into the
lane's in-flight queue, whose depth equals the lane's credits.

Each lane keeps an in-flight memory, ``u_inflight_0`` or ``u_inflight_1``
(``fakeregfile_128x64``), with one word per dispatch index: retired count
[15:0], launched count [31:16] and closed [32]. A read-modify-write pipeline does
one operation per cycle, with forwarding between back-to-back operations on one
dispatch. An open takes no memory cycle. Each lane keeps a cleared flag per
dispatch, set by an open, at reset and when the dispatch is reported done, and
cleared when the word is next written. An operation on a dispatch whose flag is
set reads the word as zero. Closes go ahead of completions from the in-flight
queue, so they never wait. A close sets the launched count and closed. A
completion adds one to the retired count. When a
word is closed and its counts are equal, the lane is done with that dispatch.
Counts modulo 2^16 suffice because a lane never has more than 512 workgroups
outstanding. Retirement keeps a done bit per dispatch and lane, and reports a
dispatch to the front end once both lanes are done. A completion's credit
returns when it leaves the in-flight queue, or at once for a stray.

Launch pipeline
---------------

The launch pipeline delays the pick's fields to meet the allocator's result, merges
them at edge 9 into a first-in first-out buffer, and loads the launch output
register from it. ``launch_ready`` is registered at its pin and also drives the
output register's load enable and the buffer's read pointer directly, because a
registered ready would either send a launch twice or halve the rate. That path
has about 0.64 ns after the 440 ps budget and the uncertainty. The buffer and
output register hold 10 launches, the fit engine's limit.

Register block
--------------

The register block holds the configuration and status of the Sensillum-WGD
interface. A write of ``CORE_ENABLE`` or ``CORE_TOTALS`` sends a configuration
pulse to the walker and fit engine. A ``CORE_TOTALS`` write is refused unless the
core is disabled and the fit engine reports it idle.

Test
----

The block has full scan with 16 chains in the ``core_clk`` domain and one in the
``reg_clk`` domain (chain 16). Chains are stitched by location after the first
global placement, and none ends on a synchronizer's first stage. ASAP7's scan
flip-flops have no asynchronous reset, which is one reason for synchronous reset.
Clock gates are ``wgd_clock_gate`` instances with the test enable on ``scan_en``,
and synthesis infers more on the same cell. The RTL ties ``scan_out`` low, and the
flow rewires it.

Spare cells
-----------

Once the base layers are cut, a functional fix can only rewire cells that are
already on the die. Release 1.3 therefore places spare cells over the whole
core, wired so that a fix reaches them by metal alone. A fix of this block is
expected to take some 50 gates and up to 8 flip-flops in one unit's region,
such as a corrected compare, a changed reset value, a mask or a sticky status
bit. Every row position where logic can be placed, outside the pin channels
and the SRAM halos, must lie within 30 um (Manhattan) of a spare tile, and the
tiles within 30 um of it must hold at least 50 gates and 8 flip-flops between
them.

A tile holds the kinds that the netlist's logic is made of, as the synthesis
cell usage of 1.2 counts them, all in RVT, the flavour of the registers and
the one of least leakage among those the netlist uses. The kit has no 2:1
multiplexer cell. One AOI22 with an inverter on the select builds an inverted
2:1 selection, and a second gate or the tile's inverter turns it round.

==========  ============  ========  ================  ==========================================
Kind        Cell          Per tile  In the netlist    Use
==========  ============  ========  ================  ==========================================
``and``     AND2x2        2         8,771             the most used two-input gate
``or``      OR2x2         2         5,196             the second most used
``nand``    NAND2x1       2         1,132             inverting two-input gates
``nor``     NOR2x1        1         1,348
``inv``     INVx2         2         472               inverter of moderate drive
``buf``     BUFx2         1         605               buffer of moderate drive, the most used
``aoi``     AOI22x1       2         47                and-or-invert, a 2:1 selection
``oa``      OA211x2       1         2,479             or-and, the most used with one OR pair
``xor``     XOR2x2        1         968               exclusive-or
``dff``     DFFHQNx1      2         20,716            20,716 of the 20,895 rising-edge registers
``icg``     ICGx1         1         2,577             every clock gate that synthesis infers
``tielo``   TIELOx1       1                           drives every input of the tile
``tiehi``   TIEHIx1       1                           output left open, for a fix that needs a 1
==========  ============  ========  ================  ==========================================

A tile is two rows high and 81 sites (4.37 um) wide, 2.30 um2, with 14
gates and 2 flip-flops. The inverters, the buffer, the ties, the flip-flops
and the clock gate stand in the lower row, with the flip-flops in its middle,
and the other gates in the upper row.

Pitch and reach
~~~~~~~~~~~~~~~

Eight flip-flops within 30 um means four tiles, so a position must see four
tiles. Tiles stand on a checkerboard of 13.5 um: along every 13.5 um row of
the lattice they are 27 um apart, and alternate rows are offset by half that.
Turned by 45 degrees, the lattice is square with a pitch of 27 um in both
diagonal directions, and a 30 um Manhattan reach is a square of 60 um there,
so it holds at least two lattice points in each direction and four in all. A
pitch of 15 um would just hold four with the tiles exactly on their points.
At 13.5 um a tile may move by up to 3 um to a free place and every position
still sees four tiles, with 56 gates and 8 flip-flops.

The plan starts from the lattice and moves each tile to the nearest free place
of two rows, within 12 um, clear of taps, macros, their halos and the pin
channels. Near the core's edges, the SRAMs and the channel openings, and
where a tile moved more than 3 um, a position sees fewer tiles, and a tile is
added where it serves the most positions that are still short, until every
position sampled along the rows (every ten sites from the first, and each row
end) is served. Distances run to the nearest spare cell, and gates and
flip-flops count by their own centres. The flip-flops then bind everywhere.
Tiles may stand at the openings of the record and in-flight pin channels, not
in them. The packet SRAMs' west channel holds the packet port's registers and
buffers and has no blockage, so its positions count and tiles stand in it.

==================================  ==========================
Figure (plan and run r43)           Value
==================================  ==========================
Tiles                               144, 112 on the lattice
Cells                               2,736
Area                                331.7 um2, 0.75% of the
                                    core (budget 441 um2, 1%)
Farthest position from a spare      15.1 um
Least within 30 um of a position    56 gates, 8 flip-flops
==================================  ==========================

The budget of 1% leaves at least 600 um2 of the 1,059 um2 up to the 58% bound
for repair growth. Spares add leakage, and the clock pins of the 288 spare
flip-flops and 144 spare clock gates, some 427 fF, toggle with ``core_clk``.
Sign-off's power of the workload was 147.42 mW in run r32 against 146.28 mW in
1.2's run r23.

Every spare flip-flop is on ``core_clk``. The 79 ``reg_clk`` registers at the
north edge have none of their own, so a fix there moves a spare flip-flop onto
a ``reg_clk`` net, unbalanced, and times it against that clock's 10 ps skew
bound.

How the spares sit
~~~~~~~~~~~~~~~~~~

The plan takes the tiles' places on the power grid's rows. The placement stage
inserts the tiles once global placement and scan stitching are done, locked
like the taps, and detailed placement moves the cells that overlap them. In
run r30 that moved cells by 24,827 um in all against 24,189 um in the 1.2
layout of run r25, and no cell by more than 9.6 um, so the placement stays
that of 1.2, on which the layer crowding table and the route estimate's
factor were calibrated. With ``SPARES_AT=before_global_placement`` the tiles
are locked before global placement instead, and the placer fills around
them. That is the placement change against which the route estimate's factor
is tested (run r31). The layer RC check's fit on M6 follows how much wire the
router puts on M7, which came out near 33,000 um in two of the four layouts
with the tiles placed first (runs r26 and r28, where M6 failed the check at
-6.7% and -5.6%) and near 40,000 um in the other two (M6 at +0.3% and
-1.3%). The cause of the two levels was not found. The layouts that keep
1.2's placement gave 40,462 um (run r30, M6 at -0.1%) and 42,481 um (run r25,
release 1.2).

Every input of a spare gate, each flip-flop's data input and the clock gate's
enable are on the tile's own tie-low net, so that a fix
frees one input by cutting one wire. Outputs are left open. The gates and ties
are ``dont_touch``, so that no repair step sizes, removes or uses them. The
flip-flops and the clock gate are not, because the tree builder rewires every
clock sink and stops on a ``dont_touch`` one (ODB-0370). Their clock pins are
on ``core_clk``, and the tree takes them as sinks at the nearest leaf, so a
used spare flip-flop is already balanced. The tree builder took the clock
gate with its output open, so its clock pin stays on the tree. The clock
gate's test enable joins the nearest first-level ``scan_en`` buffer, so
flip-flops that a fix puts behind it still shift.

Scan replacement and stitching are done before the spares go in, and skip
them by name in the other order, so the spare flip-flops stay plain DFFHQN
cells on no chain. A used spare flip-flop is outside scan until the next full
layout. The project's scan checks count the spares apart by name and still
hold every functional flip-flop to a chain and every functional clock gate to
``scan_en``.

Names say what and where: ``spare_<site>_<row>_<kind><n>``, where ``<site>``
and ``<row>`` are the tile's first site and lower row counted from the core's
south-west corner, ``<kind>`` is the table's kind and ``<n>`` counts from 0
within the tile. The tie-low net is ``spare_<site>_<row>_low``.

``make layout`` ends by writing ``build/pnr/reports/spares.tsv`` from the
ECO stage's database: every spare with its kind, cell, place and pin nets. It
fails on a spare that a step removed, resized, moved or rewired, and on a row
position short of the reach, and draws the tiles in ``build/pnr/spares.png``.

Memories
--------

============================  ======================  =====  =================
Use                           Macro                   Count  Size (um)
============================  ======================  =====  =================
packet buffer, low and high   ``fakeram_256x64``       2      16.72 x 42.00
allocation records            ``fakeregfile_64x64``    16     8.36 x 28.00
in-flight counts              ``fakeregfile_128x64``   2      8.36 x 33.60
============================  ======================  =====  =================

The macros take 5,711 um2. Their Liberty is one typical view with 218 ps clock to
output and 50 ps setup and hold, derated by 10% in timing, so every figure on
their paths is an estimate. The kit's models of the two register files have the
wrong ports, and its model of ``fakeram_256x64`` merges a write with the old
word, so the project has its own models in ``rtl/macros``. A read of a register
file in the cycle of a write to the same word returns the old word. The write
masks are tied on.

Sizes
-----

``REG_SEGMENTS`` is 32, the low end of the architects' range and the value that
comes nearest the planned 50,000 cells. The block synthesizes to 110,447 cells
(run r11 in runs/), so the planned size is corrected here. The locked figure of
100,000 cells is the specification's planned size, and synthesis may give up to
1.5 times that. The allocators take two thirds of the block (about 4,370 cells
each). Each holds its two segment maps, a 32-bit record slot map, the
fits-at-position vectors of stage 1, three priority encoders, range decoders,
the held-run masks and two serial run scans, and 654 of its cells are
registers. The 32-bit slot map took 5,503 cells out of the block against the
64-bit map of run r09 at the same settings. Halving ``REG_SEGMENTS`` from 64
saved only 7,000 cells, because the shared-memory map does not depend on it
and the slot map then kept its 64 bits. The held freed runs that keep the free
latency within its bound on a shared core cost 11,300 cells, and the retry
slots of the eight queues about 3,400 in the fit engine (18,000 cells in all).
The synthesis records in runs/ give the count by unit.

Floorplan
---------

The outline was derived from the synthesized netlist of run r08. Its
standard-cell area, with each flip-flop counted at its scan twin, was
17,692 um2, and the macros take 5,712 um2. At 53% utilization the core needs
44,157 um2. At aspect 1.6, rounded to whole rows and sites, it is 265.68 by
166.05 um (615 rows of 4,920 sites, 53.0% utilization), and the die, 2.16 um
larger on each side for the pins, is 270.00 by 170.37 um (46,000 um2). The
outline is now fixed for chip integration. The floorplan script sets these
rows and sites directly, and a later netlist only changes the utilization. Data
flows west to east.

- The two packet SRAMs stand upright a 14 um pin channel in from the west
  edge, the low half in the south and the high half in the north, with their
  pins facing the packet pins.
- The 16 record SRAMs stand in two rows, cores 0 to 7 along the north edge and
  8 to 15 along the south edge. Each pair of cores faces across a shared
  14 um pin channel, and pairs stand back to back, two halos apart. The rows
  are centred between the packet and in-flight SRAMs, so the fit engine sits at
  the centre of the field.
- The two in-flight SRAMs stand at the east edge, lane 0 in the north and lane
  1 in the south, with their pins facing the launch pipeline and retirement.
- Pin channels are soft blockages, which keep the placer's logic out and leave
  room for the hold buffers of the macros' 50 ps hold.

Pins are on M4 and M5 by interface: the packet port on the west edge in bit
order from south to north, the launch port in the middle of the east edge with
completion lane 0 north of it and lane 1 south, the register port on the north
edge, and ``core_clk``, ``core_rst_n`` and the scan ports on the south edge with
``core_clk`` at its middle. The fit engine's cells are padded by two sites on each side, since
the east-west buses of the launch and register paths cross it at the centre.

Final utilization
~~~~~~~~~~~~~~~~~

Utilization is the area of the standard cells, taps and SRAMs over the
floorplan's core of 265.68 by 166.05 um (44,116 um2), as for the 53% at the
start. Fillers and decaps are not counted. The macro stage drops the rows above
the north SRAMs, but the core stays that of the floorplan. Because the outline
is fixed, every cell that the flow adds after the floorplan raises the
utilization. The table gives the growth in the layout of run r08, read from
each stage's DEF.

=============  =========  ===========  ==============================================
Stage          Added um2  Utilization  Added cells
=============  =========  ===========  ==============================================
floorplan      23,403     53.0%        netlist at the scan flip-flops' size, SRAMs
placement      +738       54.7%        taps 182 um2, port buffers and repair 557 um2
clock tree     +480       55.8%        1,018 tree buffers 159 um2, 2,860 hold buffers
                                       231 um2, setup repair 90 um2
global route   +147       56.1%        1,754 hold buffers 145 um2
ECO            0          56.1%        none
=============  =========  ===========  ==============================================

The final utilization must not exceed 58%. No layout of this outline above
56.1% has been routed, and the router cleared its last overflow here only once
the fit engine was padded and a fifth of M2 and M3 was held back (run r07), so
little room is left for more cells. The pin channels must also keep room for
the hold buffers of the SRAM inputs. The 1.9 points up to the bound are about
820 um2, twice the 376 um2 of hold buffers in the final layout of run r08. A
netlist that needs more takes a new outline, which chip integration must agree
to. ``make utilization`` holds the DEF that sign-off reads to this bound.

The 32-bit record slot map made the netlist smaller after the outline was
fixed. The netlist of the closure run r11 fills 51.5% of the core at the
floorplan and 54.4% after the ECO.

Release 1.3 adds the spare tiles, 331.7 um2, in the placement stage. Its
final layout (run r32) fills 56.4% of the core against 1.2's 55.6%. The final
layout of release 1.5 (run r43) fills 56.5%, which leaves 1.5 points, some
640 um2, up to the bound.

Timing budgets
--------------

The stage margins are shares of the 1.111 ns period at SS: 167 ps after
synthesis, 111 ps after placement, 67 ps after the clock tree and 33 ps after
global route. Synthesis aims at 85% of the period and meets the core clock with
167 ps added to its setup uncertainty, to leave the first of them, because its
aim alone leaves at most some 120 ps of the period unused (run r16).
Each port budget counts from the mean clock arrival at the registers. The
``launch_ready`` path from its pin to the output register's enable and the
buffer's read pointer has 1,111 less 440 and 30 ps, 641 ps in all. The reset
pin reaches the output gates of the west and east ports through a synchronizer
of their own beside each edge, within 1,111 ps less the 560 ps or 440 ps output
budget.

Clock trees
-----------

``core_clk`` enters at the middle of the south edge. Its tree is built from LVT
buffers of BUFx4 to BUFx12 with the wires estimated on M5. The SRAMs' clock
pins are taken off the net before the tree is built, since the tree builder
would otherwise put the 20 macros on a tree of their own. Each SRAM then gets a
BUFx8 of its own, hung from a leaf of the branch nearest to it and raised a
level or two until its clock arrives within about 25 ps of the registers' mean.
A later macro clock would only add to the 50 ps hold at its inputs, and an
earlier one would take time from the allocators' record writes. Registers on
port paths that land more than 20 ps from the mean are moved to a closer leaf of
the same branch, before and after the tree's timing repair, because the port
budgets count from the mean. ``reg_clk`` drives 79 registers at the north edge
on a tree of its own. Timing is then repaired at SS and FF with the SDC read
again and the clocks propagated.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The final layout's trees are held to the bounds below at every corner. The
insertion delay is the registers' mean clock arrival, the skew is the spread of
the registers' arrivals, and the port skew is the largest distance of a
register on a port path from the mean. Each sink counts midway between its
early and late arrival, on the final layout's routed wires as extracted after
the ECO. The bounds were set from the final layout of run r08, and the table
gives the figures of the closure run r11.

============  ======  =========  =========  ========  ========  =========  =========
Clock         Corner  Insertion  Insertion  Skew      Skew      Port skew  Port skew
                      r11 (ps)   bound      r11 (ps)  bound     r11 (ps)   bound
============  ======  =========  =========  ========  ========  =========  =========
``core_clk``  SS      281.3      330        45.3      55        12.5       25
``core_clk``  TT      206.1      245        33.0      41        9.1        18
``core_clk``  FF      164.3      195        26.5      33        8.3        15
``reg_clk``   SS      84.6       125        3.2       10        1.9        10
``reg_clk``   TT      60.9       90         3.0       10        1.8        10
``reg_clk``   FF      48.3       70         3.2       10        2.1        10
============  ======  =========  =========  ========  ========  =========  =========

The insertion delay is bounded because the port budgets count from the mean
arrival. On the chip, the tree must bring the registers of the command
processor and the cores that face each of the eight instances to that same
arrival, so every picosecond here is delay that the chip's tree adds on those
branches. Hold and on-chip variation also grow with it. Sign-off derates cells
and nets by 5% early and late, so a path whose launch and capture branches part
at the root loses up to a tenth of the insertion delay, to setup at SS and to
hold at FF. The bound of 330 ps at SS keeps that loss within 33 ps, the 3%
stage margin after global route. The bounds lay about 13% above the figures
of run r08 and 29 ps above the 300.9 ps that its clock tree stage reached at SS
before routing. The TT and FF bounds keep the measured ratio of each corner to
SS.

The skew bound covers every register, so it also bounds what any one path can
lose to the tree. At SS it is 5% of the period, 55 ps. At TT and FF it scales
with the insertion delay, as the spread of one tree does, to 41 and 33 ps. At
FF the spread adds to what hold repair must cover on the shortest paths beyond
the 8 ps uncertainty, and the final layout of run r08 already holds 4,614 hold
buffers, so a wider spread shows first as more of them.

The port skew is bounded because a port register away from the mean takes its
distance out of its port's budget. The tree aims at 20 ps at SS, as described
above. Sign-off's clocks item holds the same registers within 5% of the period
or 30 ps of the mean at every corner, on its own extraction and with its
derates. The bounds here are tighter than either figure and are read from the
flow's own arrivals, so a tree that drifts toward sign-off's limit fails here
first. They do not replace sign-off's item. The TT and FF bounds scale with
the insertion delay.

``reg_clk`` reaches 79 registers at the north edge, 74 of them on port paths,
and its figures are small. Its insertion bounds lay about 20% above the
figures of run r08, because the register port's 1.8 ns budgets count from its mean in the
same way. Its skew and port skew bounds of 10 ps catch a register that has
left the north edge or a branch that repair has rebuilt.

The bounds stand in ``scripts/clock_targets.txt``. ``make clock-tree`` holds
the ECO stage's arrivals to them, and fails on a clock or corner that is
missing from either.

Power grid
----------

One supply pair, ``VDD`` and ``VSS``. Rails on M1 and M2 follow the rows. Straps
on M5 (0.12 um at 5.4 um pitch) and M6 (0.288 um at 5.4 um pitch) run over the
cells. Over each SRAM, M5 straps at 2.7 um pitch meet its M4 supply pins and
join the core grid's M6. A mesh on M8 and M9 (1.2 um at 10.8 um pitch) carries
the supply across the block, and the block's supply pins are the M9 straps.
Vias between M6 and M7 and between M8 and M9 keep the deck's cut pitch. The
static drop limit of 2.5% per rail is the block's share. Placement estimates
the drop at about 1% per rail with the specification's macro powers.

Layer RC
--------

The flow prices a wire before routing by the unit resistance and capacitance of
its layer, which the technology set-up derives at build time from the kit's
extraction rules. The resistance of M2 to M7 is the rules' value for a wire of
minimum width. The capacitance is read from the rules' pattern for a wire of
minimum width that lies over the routing layer below and under the one above
(over the layer below alone on M7), with a neighbour on each side at a spacing
set for each layer. These spacings form the layer crowding table, which is
generated from the extraction of a routed block by taking, for each layer, the
smallest spacing at which the pattern gives the unit capacitance fitted to that
extraction. Where no spacing of that pattern gives the fitted value, the layer
takes the pattern under the next signal layer above that does, and the table
names that layer as its upper plane. In the table calibrated on runs r38 and
r40 this holds for M5 (under M7), whose fitted capacitance lay below every
spacing of the pattern under the next layer up. The release layout of 1.5
(run r43) agrees with that table within 0.1% in R and within 5% in C on every
layer from M2 to M7, worst M7 at +4.4% and M3 at +3.5%, although a layer's fit
moves by up to 8% between layouts as the router shifts wire between M5, M6 and
M7. The table is the default for the next blocks on this kit. The clock's wire
figures are the mean of M4 to M7, the layers that the clock routes on.

The route stage prices the global routes with the table's wire capacitance
times one factor, generated from an earlier routed block, because the nets of
the worst paths run with fewer close neighbours than the block's wires on the
mean, and their global routes run longer than their detailed routes. On the
nets of the 200 worst paths of run r19 the estimate read 18.8% over the
extraction that sign-off's timing matches, and the global route slack of those
paths read 36.6 ps low on the mean. The factor of 0.841 calibrated there
brought the gap to 38.4 ps at most on run r22 and 37.5 ps on the release
layout of 1.5 (run r43), inside the 4% of the period that the slack
correlation allows. The stage's unit C therefore lies 12.2% to 17.5% under
extraction (run r43), outside the 5% of the layer RC target. The layer RC check
reports that stage apart and fails on it, and the miss stands in
``signoff/pending``. Every other stage uses the table itself.

Status
------

The RTL holds the retry slots, the drained core's totals and the register
handshake's core reset that the second review of the plan asked for (DR16 to
DR21), and the record slot map of 32 bits (DR22). The closure run r11 of
commit 1be5416 was made from a clean checkout and ended in ``SIGNOFF PASS`` in
both modes and at every corner. The project's own checks on the same layout
met every target but the setup margin after synthesis, 5.3% against 15%, which
stands in ``signoff/pending`` with its figure and cause. The release run r12
on the same build ended in ``SIGNOFF PASS`` too, and the block is released as
1.0.

Release 1.1 is the functional ECO of run r13 on r11's routed database, at
commit 3ea16e7. Its release run r14 ended in ``SIGNOFF PASS wgd_eco1`` with 30
checks passed, and the release run r15 of level ``wgd`` on the same build in
``SIGNOFF PASS wgd`` with 29. The block is released as 1.1. Release 1.0 is
commit 402557c. The sources now hold the generation bit of 1.1 (Record slot
generation below), built by the full flow. Release 1.2 holds the synthesis
margin in hand in synthesis, recalibrated the layer crowding table and prices
the global routes with a calibrated capacitance factor (Layer RC above). Its
whole run r23 of commit 32d4292 ended in ``SIGNOFF PASS wgd`` with 28 checks
passed, and met every project target but the synthesis margin, 7.6% against
15% after three attempts (a restructure of the fit engine, the margin held in
hand, and synthesis given the floorplan), which stands in ``signoff/pending``
with its cause. No target that 1.1 met is missed. The release run r24 on the
same build ended in ``SIGNOFF PASS wgd`` with 29 checks passed, its figures
equal to r23's record, and the block is released as 1.2 at commit 593662a.

Release 1.3 adds the spare cells (Spare cells above) to 1.2's netlist, with
the layout flow changed only by the tiles and their checks. Its whole run r32
of commit 4455259 ended in ``SIGNOFF PASS wgd`` with 28 checks passed, and met
every project target of 1.2 but the synthesis margin, which stays at 7.6%.
The release run r33 on the same build ended in ``SIGNOFF PASS wgd`` with 29
checks passed, its figures equal to r32's record, and the block is released
as 1.3 at commit c96065a.

Release 1.4 mends the walker's handling of a queue's updates that meet in one
cycle, the front end's sharing of the packet buffer (Walker and Front end
above) and the cell list, and the layer RC check reads the global route
stage's values too. Its whole run r35 of commit f17e29b ended in ``SIGNOFF
PASS wgd`` with 28 checks passed. Of the project's targets it misses the
synthesis margin, 14.0% against 15%, the layer RC of the crowding table on M5,
-5.7% against 5%, and the layer RC of the global route stage, 12.9% to 20.7%
under extraction; these stand in ``signoff/pending`` with their causes. The
last two were not checked before 1.4: 1.3's layout met the table's bound and
read 13.1% to 18.2% under on the route stage. On release 1.5's tests its RTL
also misses the launch rate of dispatches of two and three workgroups while
packets wait (0.467 and 0.708 per cycle) and the packet latency (up to 15
cycles when a buffer read meets a packet's beats, 18 after a configuration
write). The release run r37 on a rebuild of the same layout ended in
``SIGNOFF PASS wgd`` with 29 checks passed, its figures equal to r35's record,
and the block is released as 1.4 at commit 2cf93f9, not signed off.

Release 1.5 mends the front end's use of the packet buffer and the walker's
re-checks after a configuration write (Front end and Walker above), holds back
15% of M2 in global routing, and recalibrates the crowding table. Its whole run
r43, at commit 520c72f, ended in ``SIGNOFF PASS wgd`` with 28 checks passed.
It meets the launch rate of the packet buffer's bound, the packet latency and
the crowding table's layer RC, and misses the synthesis margin, 12.1% against
15%, and the layer RC of the global route stage, 12.2% to 17.5% under
extraction, which stand in ``signoff/pending``. Release 1.5 is therefore not
signed off.

Record slot generation
----------------------

Release 1.1 narrows DR6. In release 1.0 a completion freed whatever workgroup
held the slot that it named, so a duplicate completion that arrived after the
slot had been reused freed the later workgroup's resources. The fit engine then
counted them free while the core still ran that workgroup, and the core was
booked twice. Release 1.1 gives every usable record slot a generation bit at
``REG_SEGMENTS`` 32, which turns such a completion into a stray. Ports, pins and
widths, the register map, the lowest-free slot rule, both latency bounds, one
launch per cycle, the pick-to-port depth and what each reset does are as in
1.0. The cores need no change, because they return the slot field as they
received it.

Generation bit
~~~~~~~~~~~~~~

At ``REG_SEGMENTS`` 32 each allocator holds ``slot_generation``, one bit for each
of its 32 slots, 512 flip-flops in the block. A slot's bit is cleared by the
core domain reset and toggles at every record write to the slot, at the same
edge as the slot map's bit is set. Stage 2 sends the slot with its new
generation on bit 5 as the result slot, so the first workgroup placed in a slot
after reset carries generation 1. On a completion the allocator decodes the slot
on bits 4 to 0, and reports ``slot_busy`` only when the slot holds a workgroup
and its generation equals bit 5 of the field. The record SRAM is read at bits
4 to 0 with bit 5 at 0, the address at which the record was written.
Retirement is unchanged. It already treats a completion whose slot is not busy
as a stray, which frees nothing, is counted off no dispatch, sets STRAY and
returns its credit.

The match is part of each allocator's ``slot_busy`` rather than a check in
retirement, because each allocator frees a slot on ``read_enable`` and its own
``slot_busy``. A check in retirement alone would let a stale completion clear a
busy slot, and a genuine completion of generation 1 would name slot 32 and free
nothing (DR29). The new path runs from the completion input register through the
generation compare to each allocator's ``slot_busy``, beside the slot decode
that 1.0 already had.

One bit covers one reuse (DR27). Before the slot's first reuse a duplicate
completion finds the slot free and is a stray, as in 1.0. After the first reuse
its generation differs, and it is a stray. After the second reuse, and after
any even number, the generations agree again and the duplicate frees the
occupant. The bits restart at 0 with the core domain reset (DR28), so a
completion of a workgroup launched before the reset can match a new occupant.
The integration requirements therefore stay. ``core_rst_n`` must also reset the
cores' dispatch interfaces, and a core must never complete a workgroup twice.
DR6 is narrowed, not closed.

Protection by setting
~~~~~~~~~~~~~~~~~~~~~

Only ``REG_SEGMENTS`` 32 leaves bit 5 of the slot field spare. From 33 up it
numbers slots 32 and above, and a generation bit there would alias slot 32 onto
slot 0 (DR30). The check is therefore built only at 32, and at every other
setting the allocators decode the whole field as in 1.0.

======================  ============  ================  ===========================================
``REG_SEGMENTS``        Usable slots  Slot field bit 5  Protection after a slot's reuse
======================  ============  ================  ===========================================
below 32                below 32      always 0          none, the check is not built
32, this block          32            generation        one bit, from the first reuse to the second
33 to 63                33 to 63      slot number       none
64, the planned value   64            slot number       none
65 to 128               64            slot number       none
======================  ============  ================  ===========================================

Build history
~~~~~~~~~~~~~

Release 1.1 was built as a functional ECO on the routed database of release
1.0, with the RTL and testbench change as a patch applied to a copy, its own
sign-off configuration with a frozen table, and its own targets for cells
added, removed and moved and nets rerouted. That flow, its targets and its
record stand at commit 3ea16e7 (run r13's record). From release 1.2 the change
is part of the sources, and the full flow builds the generation bit like any
other register.
