include = ["signoff/catbird_vpc.limits.toml", "signoff/catbird_vpc.power.toml"]
design = "design.json"

[vars]
stage = "6_final"
variant = "eco3"
tile_stage = "6_final"

# The layout is the last repair round's (variant eco3) on the routed base run.
[files]
synth = "build/catbird_vpc/results/asap7/catbird_vpc/base/1_2_yosys.v"
odb = "build/catbird_vpc/results/asap7/catbird_vpc/$variant/$stage.odb"
gds = "build/catbird_vpc/results/asap7/catbird_vpc/$variant/6_final.gds"

# macros
[[macro]]
name = "vpc_tile"
lef = "build/vpc_tile/views/vpc_tile.lef"
gds = "build/vpc_tile/results/asap7/vpc_tile/base/$tile_stage.gds"
lib = { slow = "build/vpc_tile/views/vpc_tile_slow.lib", typical = "build/vpc_tile/views/vpc_tile_typical.lib", fast = "build/vpc_tile/views/vpc_tile_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# The first blocks after a reset of the clk domain, where y[0] of tile 0 reads
# the wrap register's reset value. The locked bench does not reach it: its
# first block after a reset has no k = 1 coefficient.
[[extra_bench]]
top = "catbird_first_blocks_tb"
files = ["tests/first_blocks_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# modes
# One SDC serves both modes; it reads SIGNOFF_MODE for the periods and the
# case analysis of scan_en and scan_mode.
[[mode]]
name = "func"
sdc = ["constraints/catbird_vpc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/catbird_vpc.sdc"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two flops of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode drives the domain resets from the pins, past the synchronizers, for the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.req", "u_regs.ack"]
reason = "request and acknowledge levels of the four-phase APB handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.stages[1]", "u_reset_tree.store_rst_n"]
reason = "each domain's released reset is copied into the other domain through a two-flop synchronizer, so that neither side of the handshake leaves reset alone"

[[crossing]]
scheme = "qualified"
from = ["u_apb_port.req_addr", "u_apb_port.req_write", "u_apb_port.req_wdata", "u_apb_port.req_strb"]
reason = "the command loads at the pclk edge that raises the request and holds until the acknowledge returns; clk copies it on the edge after the two-flop synchronized request rises, at least two clk periods (1,807 ps) after both were launched, and the constraints bound every path between the clocks to 900 ps"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_data", "u_regs.resp_err"]
reason = "the response loads at the clk edge that raises the acknowledge and holds until the request falls; pclk loads prdata and pslverr only after the two-flop synchronized acknowledge, at least two pclk periods (20 ns) after both were launched, and the constraints bound every path between the clocks to 900 ps"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held low in func mode, so the tiles' scan inputs select no data and their chain ends are left untimed"

[[crossing]]
scheme = "other"
from = ["in_samples", "in_valid"]
modes = ["shift"]
reason = "the tester holds the sample port still while it shifts, so its functional budget is not timed in shift mode"

# structure
[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB port takes a transfer in its setup phase and raises pready only in a later cycle, so penable carries no information it needs; the testbench checks that pready never rises outside an access phase"

# scan chains are stitched into the netlist after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after synthesis and the func mode holds scan_en and scan_mode at 0"
