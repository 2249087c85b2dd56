include = "signoff/grado_dpd.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/eco/6_final.odb"
gds = "$build/eco/6_final.gds"

# the routed database before the swap. The wiring of the netlist, the tree, the places and every wire and via
# stay as they were. The netlist and base-layer items are left out because they compare masters, and a Vt
# swap changes the master and its implant layers by design.
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "leakage-recovery eco: logic cells with slack move from lvt and slvt to rvt, whose cells share footprints and pin shapes"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and answers IDLE and BUSY alike, so only ahb_htrans[1] is read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

# compute reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, taken by the two-flop synchroniser u_reset.u_rst_sync"

# fabric reset into the clk half of the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.hresetn_held"]
reason = "hresetn registered in hclk, synchronised into clk by u_reset.u_bridge_sync for the clk half of the bridge"

# bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
reason = "four-phase request, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack"]
reason = "four-phase acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "request payload, stable while req is high and taken after u_control.u_req_sync has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_control.ack_rdata", "u_control.ack_error"]
reason = "acknowledge payload, stable while ack is high and taken after u_ahb.u_ack_sync has seen it"

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_control.irq_level"]
reason = "level interrupt, synchronised into hclk by u_ahb.u_irq_sync"
