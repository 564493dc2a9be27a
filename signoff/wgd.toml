# Sensillum-WGD sign-off configuration
include = "signoff/wgd.limits.toml"
design = "design.json"

# Time-outs at five times each tool's default
# The timing audit of mode func at SS timed out at its default 60 minutes on a
# machine of this kind that ran the routing check in 7,776 s, 1.8 times the
# 4,215 s of run r23. Five times makes every time-out at least twice the slowest
# run seen of its tool there, the audit's 300 minutes included.
patience = 5

[files]
synth = "build/syn/wgd.v"
def = "build/pnr/eco.def"
gds = "build/pnr/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/wgd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgd_shift.sdc"]

# Macros, each with its one typical view from the kit and the project's own model
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after the floorplan, and the RTL ties scan_out low"

# Scan ports in functional mode
# The specification uses the scan ports only in shift, where the locked budgets give them
# 4.0 ns of the 10 ns period. In func they carry nothing that the chip reads, and they take
# the same 40% of the core clock period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_west_reset_sync.stage1", "u_west_reset_sync.stage2",
      "u_east_reset_sync.stage1", "u_east_reset_sync.stage2", "u_north_reset_sync.stage1", "u_north_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through two-stage synchronizers, three in the core domain and one in the reg_clk domain for the register handshake"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes = ["func"]
reason = "the register port reset pin is asserted asynchronously and released through a two-stage synchronizer in the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.echo_toggle"]
reason = "the register handshake's request and echo toggles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_word", "u_regs.request_data", "u_regs.read_word"]
reason = "access and read words held stable while the handshake is outstanding, taken only after the synchronized toggle changes"

# Inputs that the register map does not read
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned, so the byte address bits are ignored, and no register has bits 31 to 29"
