Integration notes
=================

Sensillum-WGD is placed once in each of the chip's eight shader engines. This
page tells you what the block needs from the chip around it and what it hands
over. The ports, registers and their behaviour are in the Sensillum-WGD
interface.

Placement and pins
------------------

The block is a rectangle of aspect 1.6, long east to west. The packet port sits
on the west edge in bit order from south to north, facing the command
processor. The launch port is on the east edge in the middle, with completion
lane 0 at the north end and lane 1 at the south end, facing the cores. The
register port is on the north edge. ``core_clk``, ``core_rst_n`` and the scan
ports are on the south edge, with ``core_clk`` at its middle. Signal pins are on
M4 and M5, and the block routes signals on M1 to M7. M8 and M9 inside the block
carry its power grid only, and the supply pins are on M9.

Clocks and resets
-----------------

Drive ``core_clk`` at 900 MHz and ``reg_clk`` at 250 MHz. The two are
asynchronous, and the block synchronizes everything that crosses between them.
Port budgets count from the mean arrival of the clock at the block's
registers, so balance the chip's tree to that arrival. The hand-off Liberty
views carry the block's own insertion delay.

``core_rst_n`` must also reset the command processor's credit pools for this
engine, to 16 packets per queue, and the dispatch interfaces of this engine's 16
cores, which abandon their workgroups and reset their completion credits to 4
per lane. The block does not detect a completion of a workgroup launched before
a core reset, nor a core that completes one workgroup twice, because a
generation bit per record slot would cost about 1,024 flip-flops. Hold each reset
low for at least three ``reg_clk`` cycles.

Credits and flow control
------------------------

The command processor sends a packet of a queue only while it holds one of that
queue's 16 credits, and each core sends a completion only while it holds one of
its lane's 4 credits. A packet is two beats, so one port feeds at most one
dispatch every two cycles. Launches need ``launch_ready`` high to leave at one
per cycle.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The chip's grid joins the
block's M9 pins. The static IR-drop limit of 2.5% per rail is shared between
the block and the chip, since their drops add. The block's figure is reported
from its own sign-off run with the macro powers of the specification (1.2 mW per
64x64 register file, 3.5 mW per 256x64 SRAM and 2.0 mW per 128x64 register
file).

Hand-off views
--------------

``make views`` builds the GDS, the LEF abstract, Liberty for the SS, TT and FF
corners, the netlist, SPEF for each corner and the SDC of each mode. Timing on
paths through the macros rests on their typical-only Liberty, derated by 10%,
and is an estimate.
