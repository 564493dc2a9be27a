Integration guide
=================

Sensillum-WGD is placed once in each of the chip's eight shader engines, between
the command processor on its west edge and the engine's 16 compute cores on its
east edge. What its ports and registers do is in the Sensillum-WGD interface,
and how it was built in the Sensillum-WGD specification and the flow defaults
page.

The figures come from run r43, the layout of release 1.5, which laid out the
RTL of commit 9d6aad7: its layout, the views written from it, its sign-off and
the checks that followed.

What the chip provides and what it can rely on
----------------------------------------------

You must provide:

- ``core_clk`` at 900 MHz and ``reg_clk`` at 250 MHz, asynchronous to each other,
  running whenever a reset is held or released. ``reg_clk`` may stop while no
  register access is in flight and no reset is held or released. The core
  domain does not need it.
- ``core_rst_n`` and ``reg_rst_n``, each held low for at least three ``reg_clk``
  cycles, with ``core_rst_n`` also resetting this engine's command processor
  credit pools and the dispatch interfaces of its 16 cores.
- A command processor that sends a packet of a queue only while it holds one of
  that queue's 16 credits, as two beats of one queue that are never
  interleaved with another packet.
- Cores that send a completion only while they hold one of their lane's 4
  credits, and never complete a workgroup twice.
- ``scan_en`` and ``scan_mode`` held at 0 in functional use.
- Supply to the 25 ``VDD`` and 25 ``VSS`` straps on M9, with the chip's own drop
  to them budgeted together with the block's.

You can rely on these:

- Every input is sampled by a register beside its pin, and every output leaves
  from a register, except that ``launch_ready`` also drives the launch output
  register's enable directly.
- No port accepts or offers a transfer while the logic behind it is in reset.
- A packet's first workgroup is launched at most 12 cycles after its last beat
  arrives at an empty queue (11 measured, 12 when a packet buffer read holds
  the last beat for a cycle), and resources freed by a completion are used at
  most 5 cycles after it (4 measured, 5 beside dispatch opens and closes),
  with the measures of the Sensillum-WGD interface (run r43).
- One launch per cycle while a core fits and ``launch_ready`` is high (1.000
  measured in run r43), but for the packet buffer's bound under Known limits.
- Packet credits return in ring order, at most one per queue per cycle, and
  completion credits one per completion, strays included.

Outline and pins
----------------

The block is 270.00 by 170.37 um, long east to west, with its core 2.16 um in
from each edge. The margin holds only pins. Signal pins are 0.4 um deep on the
die edge, on M4 on the west and east edges and on M5 on the north and south
edges. Positions below are pin centres in um from the block's south-west corner
in orientation R0, read from the LEF view of run r43.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 26 8

   * - Pins
     - Edge
     - Layer
     - Span along the edge
     - Count
   * - ``pkt_data[63:0]``
     - west
     - M4
     - y 3.18 to 77.20
     - 64
   * - ``pkt_valid``, ``pkt_ready``, ``pkt_queue``, ``pkt_last``, ``pkt_credit``
     - west
     - M4
     - y 79.16 to 91.16
     - 14
   * - ``pkt_data[127:64]``
     - west
     - M4
     - y 93.18 to 167.20
     - 64
   * - completion lane 1 (``cmp1_*``, ``cmp_credit[1]``)
     - east
     - M4
     - y 39.76 to 42.92
     - 11
   * - ``launch_*``
     - east
     - M4
     - y 71.05 to 99.28
     - 98
   * - completion lane 0 (``cmp0_*``, ``cmp_credit[0]``)
     - east
     - M4
     - y 127.45 to 130.62
     - 11
   * - ``reg_*``, with ``reg_clk`` and ``reg_rst_n``
     - north
     - M5
     - x 112.81 to 157.16
     - 77
   * - ``core_clk``
     - south
     - M5
     - x 134.99
     - 1
   * - ``core_rst_n``, ``scan_mode``, ``scan_en``
     - south
     - M5
     - x 137.00 to 138.01
     - 3
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x 6.16 to 263.82
     - 34
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - whole height
     - 50

The packet data runs in bit order from south to north. ``scan_in[n]`` and
``scan_out[n]`` sit side by side, chain 0 at the west end. Every pin centre lies
0.012 um plus a multiple of 0.048 um from the south-west corner along its edge.

Clocks and port budgets
-----------------------

============  ======  ========  =======  ===================  ===================
Clock         Edge    func      shift    Uncertainty, setup   Mean insertion at
                                         and hold             SS and FF
============  ======  ========  =======  ===================  ===================
``core_clk``  south   1.111 ns  10 ns    30 ps and 8 ps       287.6 and 169.2 ps
``reg_clk``   north   4.0 ns    10 ns    120 ps and 8 ps      107.3 and 63.7 ps
============  ======  ========  =======  ===================  ===================

The two clocks are asynchronous, and the block synchronizes everything that
crosses between them. The block was timed with the uncertainties above on every
path, its ports included. The insertion delays are the mean clock arrival at
the registers from the clock pin, after the timing ECO stage, in run r43. The
``core_clk`` tree reaches 21,115 registers, the 288 spare flip-flops among them,
with 34.2 ps of skew at SS, and its port registers lie within 15.9 ps of the
mean.

Every port budget counts from that mean arrival at the block's registers, not
from the clock pin. An input budget is the part of the cycle that the chip may
take, from the clock edge at the block's mean arrival to the data at the pin.
An output budget is the part that the chip needs, from the data at the pin to
the next edge. The minimum input and output delays are 0, so the chip must not
change an input before that edge, and the block holds an output only until it.
To use the
budgets as given, balance each chip register that talks to the block to the
block's mean arrival, that is, to the chip's arrival at the block's clock pin
plus the insertion above. The Liberty views carry the insertion in their arcs
and time the boundary against the clock pin, so a chip timed with them needs
no further allowance.

==================  ============  ==========  ===========  ======================
Ports               Clock         Input       Output       What the chip gets
                                  budget      budget
==================  ============  ==========  ===========  ======================
packet              core_clk      560 ps      560 ps       the command processor
                                                           across the die
launch, completion  core_clk      440 ps      440 ps       the cores
register            reg_clk       1.8 ns      1.8 ns       the register requester
scan, in func       own domain    444 ps      444 ps       nothing, unused
all, in shift       own domain    4.0 ns      4.0 ns       the test controller
==================  ============  ==========  ===========  ======================

``launch_ready`` is the one input with a path beyond its pin register. It drives
the launch output register's enable and the launch buffer's read pointer
directly, and has 641 ps of the cycle after its budget and the uncertainty.
``core_rst_n`` and ``reg_rst_n`` are asynchronous. Inside the block each is
bounded from its pin to its synchronizers by one core clock period, and
``scan_out`` carries no functional timing. Sign-off drove every input with a
``BUFx4_ASAP7_75t_R`` and loaded every output with 4 fF. The Liberty views take
your own drivers and loads.

The Liberty views give this boundary timing, against the edge at the block's
clock pin, for the smallest transitions and load, worst case of each interface
(views of run r43). A negative setup time lets the data arrive after that edge.

==========  ==================  ==================  ============  ===========
Interface   Clock to output,    Clock to output,    Setup at SS   Hold at FF
            late at SS          early at FF
==========  ==================  ==================  ============  ===========
packet      452.8 ps            213.1 ps            -39.1 ps      128.3 ps
launch      600.0 ps            212.8 ps            232.6 ps      112.7 ps
completion  576.0 ps            223.5 ps            -13.8 ps      122.8 ps
register    322.2 ps            129.4 ps            20.6 ps       43.9 ps
==========  ==================  ==================  ============  ===========

Resets
------

Each domain's reset is asserted asynchronously by its pin and released through
a two-stage synchronizer in its own domain. Past the synchronizer, state is reset
synchronously, so the clocks must run while a reset is held. In ``scan_mode``
the synchronizers are bypassed and the pins drive the resets.

Reset the block as follows:

1. With both clocks running, pull ``core_rst_n`` and ``reg_rst_n`` low, in either
   order. ``pkt_ready``, ``pkt_credit``, ``launch_valid`` and ``cmp_credit`` fall at
   once, and ``reg_ack`` falls at the next ``reg_clk`` edge.
2. Hold both low for at least three ``reg_clk`` cycles. ``core_rst_n`` must also
   reset the command processor's credit pools of this engine, to 16 credits per
   queue, and the dispatch interfaces of its 16 cores, which abandon their
   workgroups and return to 4 completion credits per lane.
3. Release both. The core domain leaves reset within 6 ``core_clk`` cycles of
   ``core_rst_n`` rising, and then takes a packet, a completion and a register
   access in the first cycle that its ready or handshake allows.

Either domain can also be reset alone:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset alone
     - Cleared
     - Register port
   * - ``core_rst_n``
     - queues, dispatches, counts, segment maps, error flags and configuration
     - ``reg_ack`` falls at the first ``reg_clk`` edge, because the register
       domain takes ``core_rst_n`` through a synchronizer of its own that the pin
       asserts at once. An access in flight is carried out again once the core
       domain has left reset, on the reset configuration, and then
       acknowledged.
   * - ``reg_rst_n``
     - the register port's handshake alone, and configuration survives
     - An access in flight is abandoned without an acknowledge. Start it again
       after the reset. The core domain may already have carried it out, which
       is harmless, since no register has a read side effect.

Note that a write of ones to ``STATUS`` that is repeated after a reset of the
register port also clears a flag that was set again in between.

Credits and flow control
------------------------

===================  =================  ========  ======================================
Pool                 Held by            Size      Returned
===================  =================  ========  ======================================
packet credits       command processor  16 per    on ``pkt_credit[q]`` once every
                                        queue     workgroup of the packet's dispatch has
                                                  completed, or at once for a packet in
                                                  error, in ring order, at most one per
                                                  queue per cycle
completion credits   cores              4 per     on ``cmp_credit[l]``, one per
                                        lane      completion, within 16 cycles when no
                                                  other traffic uses the lane's in-flight
                                                  memory
===================  =================  ========  ======================================

The pools match what the block can hold, the 16-packet ring of each queue and
the in-flight queue of each completion lane, so the block takes every transfer
that a credit covers. Only ``pkt_ready`` may fall for a cycle at any time, for
example when the packet buffer is read, and it is never low for two cycles in a
row while a beat of a queue with a credit waits. Neither latency bound depends on the
pools. The packet bound counts from a packet that arrives at an empty queue, and
the free bound from the cycle in which the completion arrives. A queue whose 16
credits are all out waits for its oldest dispatch to complete before it sends
again, and a core without a completion credit delays its completion, and with
it the free, by the wait.

A lane takes at most one completion per cycle, and only while its cores hold a
credit. With 4 credits and a round trip of T cycles from a completion to its
credit back at the core, a lane carries at most 4/T completions per cycle. At
one launch per cycle spread evenly over both lanes, each lane needs half a
completion per cycle, so keep the round trip, the block's part and the chip's
wires included, within 8 cycles.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Inside it, rails on M1 and M2,
straps on M5 to M7 and a mesh on M8 and M9 carry the supply, and M8 and M9 carry
nothing else. The supply pins are the 25 ``VDD`` and 25 ``VSS`` straps on M9,
1.2 um wide, from y 2.15 to 168.22 um in the LEF view of run r43. In
orientation R0 the ``VSS`` straps are centred 4.01 um and the ``VDD`` straps
6.21 um from the west edge, and both repeat every 10.8 um. Connect the chip's
grid to every strap.

The static drop limit of 2.5% per rail is the block's share. The block's
sign-off measures it with the supply fed at the M9 straps, and the chip's drop
to those straps adds to it. Run r43 (release 1.5) gave 1.52% on ``VDD`` and
1.18% on ``VSS``. The block drew 146.9 mW on the ``workload`` run at TT in
run r43's sign-off, 124.7 mW of it in the SRAMs, whose power is what their
Liberty views give plus the specification's added powers (1.2 mW for each
64x64 register file, 3.5 mW for each 256x64 SRAM and 2.0 mW for each 128x64
register file). The SRAMs' share, and with it the drop, is therefore an
estimate.

Placing the copies
------------------

Place each copy with its packet port facing the command processor and its
launch and completion ports facing its cores. Every edge carries pins, so
copies never abut. Leave a channel on each side for the wires to its pins. The
densest edge is the east one, with the 98 launch pins in 28.2 um. The abstract
obstructs M1 to M8 over the whole outline, so chip wires pass over a copy only
above M8, where M9 holds its supply straps.

===========  ========  ============  ========  ==============  ====================
Orientation  Packet    Launch and    Register  Clock, reset    Supply straps from
             port      completion    port      and scan        the copy's west edge
===========  ========  ============  ========  ==============  ====================
R0           west      east          north     south           VSS 4.01, VDD 6.21
MX           west      east          south     north           VSS 4.01, VDD 6.21
MY           east      west          north     south           VDD 4.59, VSS 6.79
R180         east      west          south     north           VDD 4.59, VSS 6.79
===========  ========  ============  ========  ==============  ====================

The strap positions are in um and repeat every 10.8 um. A mirrored copy
reverses the order of its pins along the mirrored axis, so in MX the packet
data runs from north to south and completion lane 0 lies at the south end.
Choose each copy's origin so that its pins land on the chip's M4 and M5 tracks
and its straps on the chip's grid in the orientation you use.

Test
----

The block has full scan with 17 chains. ``scan_en`` selects shift and
``scan_mode`` bypasses the reset synchronizers, and the integrated clock gates
take their test enable from ``scan_en``. In mode ``shift`` both clocks run at
10 ns, ``scan_en``, ``scan_mode``, ``core_rst_n`` and ``reg_rst_n`` are held at 1, and
every port has 4.0 ns of the period. The scan flip-flops have only an inverted
output, so a chain inverts its data when its flip-flops and inverters together
are odd in number.

====================================  ==========  ==========  ========
Chains                                Clock       Flip-flops  Output
====================================  ==========  ==========  ========
0 to 2, 4, 5, 7, 8, 10, 11, 13, 14    core_clk    1,301 each  inverted
3, 6, 9, 12, 15                       core_clk    1,302 each  true
16                                    reg_clk     75          inverted
====================================  ==========  ==========  ========

Every chain shifts a pattern through in as many cycles as it has flip-flops, in
a simulation of the netlist view of run r43 (``make scan-shift``), and no chain
ends on a synchronizer's first stage.

Spare cells
-----------

The block carries 144 spare tiles over its core, so that a
functional fix after the base layers are cut needs new metal only. Each tile
holds two DFFHQNx1 flip-flops, one ICGx1 clock gate, a tie-low and a tie-high
cell, and 14 gates: two AND2x2, two OR2x2, two NAND2x1, one NOR2x1, two INVx2,
one BUFx2, two AOI22x1, one OA211x2 and one XOR2x2, all RVT. Every row
position where logic can be placed has a spare within 15.1 um and at least 56
gates and 8 flip-flops within 30 um. ``build/pnr/reports/spares.tsv`` lists
every spare with its kind, cell, place and pin nets, and ``runs/spares.png``
shows where the tiles stand.

A spare is named ``spare_<site>_<row>_<kind><n>`` after its tile's first site
and lower row, so the cells of one tile share a prefix. Every input of a gate,
each flip-flop's data input and the clock gate's enable are on the tile's
tie-low net ``spare_<site>_<row>_low``. Outputs are open. The flip-flops' clock
pins are on a leaf of the ``core_clk`` tree, and the clock gate's clock pin is
too, with its test enable on the ``scan_en`` buffer of its place.

To use spares in a fix:

1. Take the cells from the tiles nearest to the logic that the fix changes.
2. Cut each input that the fix uses from the tile's tie-low net, and wire it
   to its new driver. An input that must be 1 goes to the tile's tie-high cell.
   Route the tie-low net again after the cuts, because the router may have
   reached one pin through another.
3. Wire the spare outputs to their loads, cutting the old drivers' wires.
4. For a new register, use a spare flip-flop as it stands. Its clock is
   already balanced with the registers around it.
5. For a gated group, move the spare clock gate's enable to the new enable,
   and the flip-flops' clock pins from the leaf to its output. Its test enable
   stays on ``scan_en``, so flip-flops that scan already holds still shift.
   The gate delays its output by some 36 to 61 ps at SS, so the flip-flops
   behind it arrive late against their leaf. Time them at SS and FF, and
   where skew or hold misses, take free-running spare flip-flops with an
   enable built from the tile's gates instead.
6. Route the changed nets, extract, and sign the block off again at every
   corner, with setup at SS and hold at FF in both modes. A hold miss into a
   spare flip-flop takes the buffers and inverters of the tiles in reach.

Every spare flip-flop is on ``core_clk``. A fix in the ``reg_clk`` domain at
the north edge moves a spare flip-flop's clock pin onto a ``reg_clk`` net, and
must hold that clock's 10 ps skew bound by hand.

A used spare flip-flop is a plain flip-flop on no chain, so it stays outside
scan until the next full layout, and the fix's record must say so. In the
layout database the spare gates and ties are ``dont_touch``, and the flip-flops
and the clock gate are not, because the clock tree builder must take them as
sinks. The tie-high cells carry no load, and a clean-up step must keep them.

Known limits
------------

- A completion that names a record slot already reused by a later workgroup is
  caught only in part (DR6). In release 1.1, at ``REG_SEGMENTS`` 32, each slot
  carries a generation bit in the top bit of the slot field, and a completion
  of another generation is dropped as a stray. The bit catches a duplicate
  after its slot's first reuse and before its second. After two reuses the
  duplicate frees the third occupant's resources (DR27), and after a core reset
  a completion of a workgroup launched before it can free a new occupant
  (DR28). Other settings have no check, and release 1.0 had none, so there the
  later workgroup's resources are freed. A core reset alone is therefore safe
  only because ``core_rst_n`` also resets the cores' dispatch interfaces, so no
  completion of a workgroup launched before the reset arrives after it, and a
  core must never complete a workgroup twice. The cores return the slot field
  as they received it and need no change for 1.1.
- A packet is two beats, so one can arrive every two cycles, and a stream of
  dispatches of one workgroup each reaches at most half a launch per cycle
  (DR12). Dispatches of two or more workgroups reach one launch per cycle while
  the walker can take each packet from the staging register.
- While packets wait in the rings, each is read from the packet buffer, whose
  one port then serves one read and two beat writes every four cycles.
  Dispatches of two and three workgroups then reach half and three quarters of
  a launch per cycle, and the testbench's ``backlog_rate`` test measures 0.500
  and 0.750 over 1,500 cycles from 200 cycles after ``launch_ready`` rises on
  full rings. Dispatches of four or more workgroups keep one launch per cycle
  (1.000), also with at most 15 packets in each ring.
- On a busy core, a freed run counts in full at once, but a free run that it
  merges with counts only once the core's longest-run report includes it. A
  workgroup that needs the merged run waits for that report (DR21), and in the
  testbench's ``bound_merge`` test on the RTL of release 1.4 it launched up to
  30 cycles after the completion on the register map and 38 on the
  shared-memory map, against 10 to 13 for one that fitted the freed run
  alone. A core with nothing left in
  flight gets its whole totals at once.

Hand-off views
--------------

``make views`` writes the views to ``build/pnr/views`` from the final layout
after the timing ECO stage, each corner and each mode in a session of its own,
and fails naming any view that is missing or empty. The views below are those
of run r43's layout, release 1.5. ``build/pnr/reports/view_figures.txt``
gives their boundary figures, as the table above quotes them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Files
     - Contents
   * - ``wgd.gds``
     - the layout as streamed for sign-off, top cell ``wgd``, with the 20 SRAMs
       as the kit's empty cells
   * - ``wgd.lef``
     - the abstract: outline, the signal pins on their edges and layers, the
       supply pins on M9, and an obstruction over the whole outline on M1 to M8
   * - ``wgd_ss.lib``, ``wgd_tt.lib``, ``wgd_ff.lib``
     - timing models of mode ``func`` at SS, TT and FF: setup and hold of every
       input, clock to output of every output and the clock tree paths, against
       the clock pins, from the extracted wires, each written with that corner
       alone and without the ports' driving cells
   * - ``wgd_ss.spef``, ``wgd_tt.spef``, ``wgd_ff.spef``
     - the extracted wires of the routed block. The kit has one set of
       extraction rules, so the three hold the same wires.
   * - ``wgd.v``
     - the flat netlist of the final layout, with the 20 SRAM instances and the
       tap cells, without fill
   * - ``wgd_func.sdc``, ``wgd_shift.sdc``
     - the constraints of modes ``func`` and ``shift`` as sign-off reads them, in
       ps, each port budget tied to a register near the layout's mean clock
       arrival at SS and FF

The FF view carries the fast corner's own clock to output: ``launch_valid``
rises 237.5 to 326.8 ps after ``core_clk`` at FF against 432.6 to 586.8 ps at
SS, over its two arcs at the smallest transition and load (run r43).

The kit gives the SRAMs one typical timing view (0.7 V, 25 C), which serves
every corner with a 10% derate, and no layout. These rest on those models:

- The block's own setup and hold on paths into and out of the SRAMs, such as
  the allocators' record writes and the record reads of the free path, are
  estimates. The block's sign-off covers them (+87.7 ps of setup at SS and
  +7.19 ps of hold at FF over all paths in run r43).
- The SRAMs' share of the IR drop is an estimate, taken from the
  specification's powers.
- The GDS holds the SRAMs as empty cells, so DRC and LVS of the chip see them
  as black boxes, as the block's own sign-off did.

The boundary arcs of the Liberty views start and end at registers beside the
pins, so none of them passes through an SRAM, and the LEF and SPEF do not
depend on the SRAMs' timing.
