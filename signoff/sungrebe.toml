# Sign-off of the flat block, revision A0 or B0 (-D rev=b0)
include = ["signoff/sungrebe.limits.toml", "signoff/sungrebe_$rev.toml"]
name = "sungrebe-$rev"
design = "design.json"
patience = 4

[vars]
rev = "a0"
# The flow variant whose routed database is judged; 'base' is the flow's own
variant = "base"

[files]
synth = "build/flow/$rev/results/asap7/sungrebe/base/1_2_yosys.v"
odb = "build/flow/$rev/results/asap7/sungrebe/$variant/6_final.odb"
gds = "build/flow/$rev/results/asap7/sungrebe/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sungrebe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sungrebe_shift.sdc"]

# SRAM macros with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Crossings between core_clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.handshake.request", "ring_node.handshake.acknowledge"]
reason = "four-phase handshake of the ring node, two flops on the receiving side of each direction"

[[crossing]]
scheme = "qualified"
from = ["ring_node.node.access_write", "ring_node.node.access_write_data", "ring_node.node.access_address"]
reason = "ring access words, held in ring_clk from before the request rises until the acknowledge returns, and taken by core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring_node.handshake.held_read_data"]
reason = "read data, held in core_clk from before the acknowledge rises until the request falls, and taken by ring_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.first_stage", "core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops in core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.first_stage", "ring_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops in ring_clk"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other, open only in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en only reaches clock-gate test enables in the RTL"
