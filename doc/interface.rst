Sensillum-WGD interface
=======================

Sensillum-WGD is the workgroup dispatcher of one shader engine. It takes dispatch
packets from the command processor on its west edge, walks each grid in
workgroups, fits every workgroup onto one of 16 compute cores and launches it on
its east edge. When a core reports a workgroup complete, the block returns the
core's resources and, once every workgroup of a dispatch has completed, returns
the packet's queue credit. This page states everything that can be seen at the
ports and registers of release 1.1, and where release 1.0 differed. You can
verify the block from it alone.

Parameters
----------

================  =======  ==================================================
Name              Value    Meaning
================  =======  ==================================================
``QUEUES``        8        hardware queues
``RING``          16       packets held per queue, and credits per queue
``CORES``         16       compute cores, two completion lanes of 8
``RECORDS``       64       allocation record slots per core
``REG_SEGMENTS``  32       register-file segments tracked per core (32 to 128)
``SHM_SEGMENTS``  64       shared-memory segments per core
``CMP_CREDITS``   4        completion credits per lane
================  =======  ==================================================

Clocks and resets
-----------------

``core_clk`` (900 MHz) clocks everything but the register port's handshake,
which runs on ``reg_clk`` (250 MHz). The two clocks are asynchronous.

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each must be
held low for at least three ``reg_clk`` cycles. A reset of ``core_clk`` alone
clears all queues, dispatches, counts, segment maps, error flags and
configuration. A reset of ``reg_clk`` alone clears only the register port's
handshake, and configuration survives it.

While a domain is in reset, no port of that domain accepts or offers a transfer.
``pkt_ready``, ``pkt_credit``, ``launch_valid`` and ``cmp_credit`` are low from
the moment ``core_rst_n`` falls until the block has left reset. ``reg_ack`` falls
at the first ``reg_clk`` edge after either reset pin falls, and stays low while
either domain is in reset. It never rises at an edge after a reset pin has
fallen, so an access acknowledged before a core reset was carried out before
it. The block leaves reset within 6 ``core_clk``
cycles of ``core_rst_n`` rising, and then accepts a packet, a completion and a
register access in the first cycle that its ready or handshake allows.

``core_rst_n`` is also the dispatch reset of the command processor and of the
cores. After it, the command processor holds ``RING`` credits for every queue and
each core's dispatch interface holds ``CMP_CREDITS`` completion credits per lane.
The cores abandon their workgroups, so no completion of a workgroup launched
before a core reset arrives after it.

Ports
-----

All ports but the register port are synchronous to ``core_clk``. Every input is
sampled by a register beside its pin and every output leaves from a register,
except that ``launch_ready`` also acts on the launch output register directly.

=================  ===  =====  ================================================
Port               Dir  Width  Meaning
=================  ===  =====  ================================================
``core_clk``       in   1      core clock, south edge
``core_rst_n``     in   1      core domain reset, south edge
``pkt_valid``      in   1      packet beat valid
``pkt_ready``      out  1      packet beat accepted when high with ``pkt_valid``
``pkt_queue``      in   3      queue of the beat
``pkt_last``       in   1      last beat of a packet
``pkt_data``       in   128    beat data
``pkt_credit``     out  8      one cycle pulse on bit q returns one credit of queue q
``launch_valid``   out  1      launch valid
``launch_ready``   in   1      launch accepted when high with ``launch_valid``
``launch_data``    out  96     launch fields
``cmp0_valid``     in   1      completion on lane 0 (cores 0 to 7)
``cmp0_id``        in   9      completion ID on lane 0
``cmp1_valid``     in   1      completion on lane 1 (cores 8 to 15)
``cmp1_id``        in   9      completion ID on lane 1
``cmp_credit``     out  2      one cycle pulse on bit l returns one completion credit of lane l
``reg_clk``        in   1      register port clock, north edge
``reg_rst_n``      in   1      register port reset
``reg_req``        in   1      access request
``reg_write``      in   1      1 for a write
``reg_addr``       in   8      byte address, bits [1:0] ignored
``reg_wdata``      in   32     write data
``reg_ack``        out  1      access done
``reg_rdata``      out  32     read data, valid while ``reg_ack`` is high
``scan_en``        in   1      scan shift enable, 0 in functional use
``scan_mode``      in   1      scan test mode, 0 in functional use
``scan_in``        in   17     scan chain inputs, chain 16 in the ``reg_clk`` domain
``scan_out``       out  17     scan chain outputs
=================  ===  =====  ================================================

Packet port
-----------

A transfer happens on each rising edge of ``core_clk`` at which ``pkt_valid`` and
``pkt_ready`` are both high. A dispatch packet is two beats of one queue, the
first with ``pkt_last`` low and the second with ``pkt_last`` high. Beats of
different packets are never interleaved.

========  =======  ===============================================================
Beat      Bits     Field
========  =======  ===============================================================
0         15:0     kernel descriptor index
0         31:16    grid size in workgroups, x
0         47:32    grid size, y
0         63:48    grid size, z
0         79:64    grid origin, x
0         95:80    grid origin, y
0         111:96   grid origin, z
0         127:112  reserved, ignored
1         7:0      register segments per workgroup, 1 to ``REG_SEGMENTS``
1         15:8     shared-memory segments per workgroup, 0 to 64
1         20:16    waves per workgroup, 1 to 16
1         24       barrier: 1 if the workgroup needs one
1         others   reserved, ignored
========  =======  ===============================================================

The command processor sends a packet only while it holds a credit of its queue.
Each queue's ring holds ``RING`` packets. A packet's credit returns on
``pkt_credit`` when every workgroup of its dispatch has completed, or at once if
the packet was in error. Credits of one queue return in the order in which the
packets arrived, at most one per queue per cycle. ``pkt_ready`` may fall for a
cycle at any time, for example when the packet buffer is read. ``pkt_ready`` is
never low for two cycles in a row while a beat of a queue with a credit waits.

The following packets are dropped or end at once, and set a flag in ``STATUS``:

======================================  ==========  ============================================
Case                                    Flag        Credit
======================================  ==========  ============================================
first beat with ``pkt_last`` high       FRAMING     returned for the beat's queue
second beat with ``pkt_last`` low       FRAMING     one credit, for the first beat's queue,
                                                    whatever the dropped beats held. Beats
                                                    are dropped up to and including the next
                                                    one with ``pkt_last`` high
second beat of another queue            FRAMING     returned for the first beat's queue. With
                                                    ``pkt_last`` low, the beats up to the next
                                                    one with ``pkt_last`` high are dropped too
packet beyond its queue's credits       OVERFLOW    none
a grid size of zero                     GRID        returned in ring order, no launch. GRID
                                                    alone, whatever the needs
needs outside their ranges, or that     NEEDS       returned in ring order, no launch
no enabled core's totals can hold
======================================  ==========  ============================================

Grid walk
---------

Each queue has one active dispatch, the oldest of its ring whose walk has not
ended. The walker emits its workgroups in order, x fastest, then y, then z. The
workgroup at grid index (i, j, k) has coordinates (origin x + i, origin y + j,
origin z + k), each modulo 2^16.

Every cycle the walker picks, among queues whose next workgroup can go, the one
of highest priority (7 highest). Among equal priorities, a queue whose dispatch
has just started, or that has just been released from parking, goes first, and
otherwise the queues take turns round-robin. The order between two queues of
equal priority is otherwise free, so a queue's turn can wait behind every
dispatch that another queue of its priority starts or resumes, with no other
bound.

A workgroup that fits no enabled core parks its queue. The queue's workgroups
already walked are dropped and its walk resumes later from the parked workgroup,
so the queue's launches keep their walk order. A parked queue is released when a
completion returns resources, when the fit bound of a core rises, or when a
register write changes ``CORE_ENABLE`` or ``CORE_TOTALS``, and it is then
retried. The workgroup of every parked queue is held for its retry, and each is
tested once after each release, one per cycle from the cycle after the release.
A workgroup that fits the core whose completion caused the release goes first,
then the others by priority and queue number. A workgroup that fits is launched
ahead of the other queues' next workgroup, whatever their priority, and its
queue resumes after it. Other queues go on while a queue is parked. A queue that
has been parked ``RETRY_LIMIT`` times since its last launch is starving until it
launches or its dispatch is ended. While a queue is starving, queues of equal or lower priority that
are not starving themselves launch nothing. Starving queues never hold one
another, so two starving queues of equal priority are each retried until they
fit. ``RETRY_LIMIT`` of 0 turns this hold off.

After every write of ``CORE_ENABLE`` or ``CORE_TOTALS``, each active dispatch is
checked again. One whose needs no enabled core's totals can hold ends its walk
with flag ABORTED. Its launched workgroups still complete, and its credit returns
when they have.

Fit and balance
---------------

A workgroup fits a core when the core is enabled and has at least the
workgroup's waves free, a free barrier if it needs one, and a free run of
consecutive register segments and of shared-memory segments at least as long as
its needs. The block picks one fitting core per cycle by the policy in
``CONTROL``.

- Least loaded (``POLICY`` 0). The core with the most free wave slots, as they
  stood one cycle before the pick, with ties to the lower core number. Because
  the counts are one cycle old, two successive picks can go to the same core.
- Round-robin (``POLICY`` 1). The first fitting core after the core picked
  last, in increasing core number, wrapping from 15 to 0. After reset the search
  starts at core 0.

A picked workgroup takes the lowest-numbered free record slot of its core, and
the lowest-based run of free register segments and of shared-memory segments
that is long enough (first fit). A workgroup with no shared-memory need gets
base 0 and takes no segment. A run freed by a completion may be held apart
while the core takes picks. First fit then passes over it, and a workgroup that
fits only the held run takes its lowest segments.

The free-run test uses a lower bound of the longest free run, and the held run
beside it. The bound is exact when the core has had no pick and no completion
for the last 32 cycles, and when the core has no workgroup in flight, from the
completion of its last one. Otherwise, right after a completion the freed run
counts in full, but runs that it merges with count only once the core's report
includes them. In the testbench's ``bound_merge`` run (run r11), a workgroup
that needed the merged run launched up to 31 cycles after the completion on
the register map and up to 39 on the shared-memory map, against 10 to 13 for
one that fitted the freed run alone. Picks that first fit places
elsewhere do not lower the held run. A workgroup that both reject is parked as
above.

Launch port
-----------

A launch transfers on each rising edge at which ``launch_valid`` and
``launch_ready`` are both high. ``launch_data`` is stable while ``launch_valid`` is
high and ``launch_ready`` is low. Launches leave in pick order. With
``launch_ready`` high, a fitting workgroup is launched every cycle.

=======  ===============================================
Bits     Field
=======  ===============================================
3:0      core
9:4      record slot field (below)
12:10    queue
28:13    kernel descriptor index
44:29    workgroup x
60:45    workgroup y
76:61    workgroup z
83:77    register base segment
89:84    shared-memory base segment
94:90    waves
95       barrier
=======  ===============================================

A pick reaches the launch port six cycles after the edge at which it is made.
This is the pick-to-port depth.

Completion ports
----------------

A completion transfers on each rising edge at which ``cmpL_valid`` is high. The
cores send one only while they hold a credit of its lane. Lane 0 carries cores 0
to 7 and lane 1 cores 8 to 15. ``cmpL_id[2:0]`` is the core within the lane and
``cmpL_id[8:3]`` the record slot field from the launch, returned as the core
received it. Each completion returns one credit on ``cmp_credit[L]``, within 16
cycles when no other traffic uses the lane's in-flight memory.

A completion that matches the workgroup in its slot returns that workgroup's
waves, barrier and segments to its core and counts the workgroup off its
dispatch. Any other completion is a stray. A stray frees nothing, is counted off
no dispatch, sets flag STRAY and still returns its credit.

At ``REG_SEGMENTS`` 32 a core uses only record slots 0 to 31, and the slot field
carries the slot's generation on its top bit:

===================  ====================  ====================
Slot field           ``launch_data``       ``cmpL_id``
===================  ====================  ====================
generation           9                     8
slot                 8:4                   7:3
===================  ====================  ====================

Each slot's generation is 0 after a core reset and changes at every allocation
of the slot, and the launch carries the new value, so the first workgroup
placed in a slot after a core reset carries generation 1. A completion matches
when its slot holds a workgroup and its generation equals the slot's. At every
other setting the whole field is the slot, and a completion matches whenever
its slot holds a workgroup.

Release 1.0 had no generation at any setting. At ``REG_SEGMENTS`` 32 the top bit
of the field was always 0, and a completion that named a slot already reused by
a later workgroup freed that workgroup's resources while its core still ran it.

One bit covers one reuse. A duplicate completion is a stray while its slot is
free, as in 1.0, and after the slot's first reuse. After the second reuse its
generation equals the slot's again, and it frees the third occupant. The
generations also restart at a core reset, so a completion of a workgroup
launched before the reset can match a new occupant of its slot. The bit
narrows the hazard and does not remove it. The cores must still reset their
dispatch interfaces with ``core_rst_n``, and must never complete a workgroup
twice.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. You set ``reg_addr``,
``reg_write`` and ``reg_wdata`` and raise ``reg_req``, and hold them until
``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
You then lower ``reg_req``, and ``reg_ack`` falls. Start the next access only after
``reg_ack`` has fallen. An access takes about 3 ``reg_clk`` cycles plus 3
``core_clk`` cycles each way.

No register has a read side effect, and flags are cleared by writing ones, so an
access repeated after a reset does no harm. If ``core_rst_n`` falls during an
access, ``reg_ack`` stays low and the access is carried out again once the core
domain has left reset, on the reset configuration. If ``reg_rst_n`` falls during
an access, the access is abandoned and you start it again after the reset.
Reads of unlisted addresses return 0, and writes to them are ignored. A write
takes effect in the core domain before ``reg_ack`` rises. Workgroups picked
before it launch as picked.

=======  ===============  ======  =============================================================
Offset   Register         Access  Fields
=======  ===============  ======  =============================================================
0x00     ``CONTROL``      RW      [0] ``POLICY`` (reset 0), [11:8] ``RETRY_LIMIT`` (reset 4)
0x04     ``PRIORITY``     RW      [3q+2:3q] priority of queue q (reset 0)
0x08     ``CORE_ENABLE``  RW      [15:0] one bit per core (reset 0xFFFF)
0x0C     ``STATUS``       RW1C    error flags, below (reset 0)
0x10     ``CORE_IDLE``    RO      [15:0] core has no workgroup in flight
0x14     ``BLOCK_INFO``   RO      [7:0] ``REG_SEGMENTS``, [15:8] ``CORES``, [23:16] ``RING``
0x20+4q  ``QUEUE_STATE``  RO      [4:0] packets held, [11:8] oldest ring slot, [16] parked,
                                  [17] starving
0x40+4c  ``CORE_TOTALS``  RW      [7:0] register segments, [14:8] shared-memory segments,
                                  [22:16] wave slots, [28:24] barriers
0x80+4c  ``CORE_FREE``    RO      [6:0] free wave slots, [12:8] free barriers,
                                  [23:16] register fit bound, [30:24] shared-memory fit bound
=======  ===============  ======  =============================================================

``CORE_TOTALS`` resets to ``REG_SEGMENTS``, 64, 64 and 16. A write to it is taken
only while the core's ``CORE_ENABLE`` bit is 0 and the core is idle, and only with
register segments up to ``REG_SEGMENTS``, shared-memory segments up to 64, wave
slots up to 64 and barriers up to 16. Otherwise the write is refused, the totals
keep their value and flag REFUSED is set.

Bits outside the fields read 0 and are ignored by writes. The ``CORE_TOTALS``
range check looks at the fields alone.

======  ==========  ===============================================================
Bit     Flag        Set when
======  ==========  ===============================================================
0       FRAMING     a packet had a framing error
1       OVERFLOW    a packet arrived beyond its queue's credits
2       GRID        a packet had a grid size of zero
3       NEEDS       a packet's needs were out of range or fit no enabled core's totals
4       ABORTED     an active dispatch ended after a configuration write
5       STRAY       a completion was a stray (a free slot, or another generation)
6       ALLOC_MISS  an allocator found no run where the fit bound promised one
7       REFUSED     a ``CORE_TOTALS`` write was refused
======  ==========  ===============================================================

ALLOC_MISS is an internal error that the design excludes. If it were set, the
launch would still leave, with base 0.

Requests that meet
------------------

=====================================================  ===============================================
Case                                                   Outcome
=====================================================  ===============================================
two completions of one dispatch in one cycle           both counted, in either order
a completion and a pick of one core in one cycle       a completion sampled at edge c meets the pick
                                                       of edge c+3, whose launch is sampled at c+9.
                                                       That pick is tested on the counts from before
                                                       the completion, its first-fit search already
                                                       sees the freed segments that are not held
                                                       apart, and picks from edge c+4 are tested on
                                                       both
a packet buffer read and a beat write in one cycle     the beat goes first and the read waits; a
                                                       beat that arrives in a read's second cycle
                                                       is written one cycle late; ``pkt_ready`` is
                                                       low for one cycle after each cycle with a
                                                       read request, never two in a row
two dispatches of one queue completing together        credits one per cycle in ring order
a duplicate completion before its slot is reused       stray, as in 1.0, because the slot is free
a duplicate completion after one reuse of its slot     stray, and the new occupant keeps its
                                                       resources (1.0 freed them)
a duplicate completion after two reuses of its slot    matches the third occupant, frees it and
                                                       counts it off its dispatch, as after any even
                                                       number of reuses, so the protection is bounded
a completion and its slot's reuse in adjacent cycles   the reuse takes the slot in the cycle after
                                                       the free at the earliest, with the other
                                                       generation, and a duplicate of the completion
                                                       is a stray in every cycle around the reuse
completions on both lanes in one cycle                 each is checked against its own core's slot
                                                       and generation, and each returns its own
                                                       lane's credit
a completion in the first cycle after a core reset     stray, because every slot is free. The
                                                       generations restart at 0, so a later completion
                                                       of generation 1 from a workgroup launched
                                                       before the reset matches its slot's first new
                                                       occupant and frees it (design review DR28)
a completion in the first cycle after ``reg_rst_n``    taken as in any other cycle, since a register
                                                       reset alone leaves slots and generations as
                                                       they were
``CORE_TOTALS`` write to an enabled or busy core         refused, flag REFUSED
``CORE_ENABLE`` cleared while picks are in flight      picks already made are launched
a core reset during a register access                  access repeated after the reset, and ``reg_ack``
                                                       not raised after the pin falls
a completion that frees room for several parked        the one that fits the credited core first, then
workgroups                                             by priority and queue number, one per cycle
a register write and a flag being set in one cycle     the flag stays set
a write that ends a dispatch whose workgroup waits     the waiting workgroup is not retried, and
for its retry, and a later write that lets a core      nothing more of the dispatch launches
hold it
=====================================================  ===============================================

The rows on a reused slot hold at ``REG_SEGMENTS`` 32. At other settings, and in
release 1.0, a duplicate completion after any reuse frees the slot's current
occupant.

Measured figures
----------------

The testbench prints each figure as ``FIGURE name value`` and the worst case of
the run.

- ``packet_latency_cycles`` counts the ``core_clk`` edges from the one that
  samples a packet's last beat at an empty queue to the one that samples its
  first launch, with a fitting core, no work of higher priority and
  ``launch_ready`` high, also while the checks after a write of
  ``CORE_ENABLE`` or ``CORE_TOTALS`` run. The bound is 12. The design gives
  11, and 12 when a packet buffer read holds the packet's last beat for a
  cycle, which the testbench's ``read_clash`` test measures.
- ``free_latency_cycles`` counts the edges from the one that samples a
  completion to the one that samples the launch of a workgroup that waited for
  its resources, less the pick-to-port depth of 6. The resources are those that
  the completion frees, or the whole core when it was the core's last workgroup
  in flight, and the workgroup is the first waiting one that they can hold. The
  bound is 5. The testbench measures 4 in its ``latency`` and ``parked_free``
  runs and up to 5 in ``open_close``.
- ``launch_rate`` is launches per cycle over the sustained run's measuring
  window, which must be 1.0.
- ``backlog_launch_rate_2``, ``_3`` and ``_4`` are launches per cycle over the
  1,500 cycles from 200 cycles after ``launch_ready`` rises, after 400 cycles
  low that fill the rings, on dispatches of two, three and four single-wave
  workgroups sent to the eight queues as fast as credits allow, with packets
  still arriving; ``_4_shallow`` is the same for dispatches of four with at
  most 15 packets in each ring. The packet buffer serves one read every four
  cycles while reads wait, which bounds the first two to 0.5 and 0.75. The
  design gives 0.500, 0.750, 1.000 and 1.000 on the worst of three inputs
  (two for ``_4_shallow``), and the testbench requires 0.498, 0.748, 1.000 and
  1.000, the bound less one read at the window's edges.
