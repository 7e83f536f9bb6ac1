# Sign-off configuration of releases 1.3 and 1.4: the compact kvu_engine laid out from its placed
# database with spare cells for metal-only fixes; the limits and extraction are release 1.1's
include = ["signoff/kvu_engine.limits.toml", "signoff/kvu_engine_compact.sources.toml", "signoff/kvu_engine_runs.toml"]
name = "kvu_engine-spares"
design = "compact/design.json"
patience = 3

# The layout flow reads this configuration's extraction of the routed database (layout set to its
# route.def) for its hold ECO; sign-off reads the final one.
[vars]
layout = "build/spares/flow/final.def"

[files]
synth = "build/compact/synth/kvu_engine.v"
def = "$layout"
gds = "build/spares/flow/final.gds"

# The die of the compact engine, at the same 3:2 outline, keep-out and 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 49000

# Every corner extracts with the updated rules (M2 to M4 capacitance times 1.12).
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# The ports, pin shapes, pin order and outline are those of the placed compact database of the
# same commit, from which the layout starts and whose outline is sized for its cells (the SRAM
# places are held by the own outline check).
[frozen]
start = "build/compact/flow/place.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the layout with spare cells starts from the placed compact database of the same commit and adds spares in free rows, a clock tree, routing and hold buffers of its own, keeping that database's ports, pins and outline"

# modes

[[mode]]
name = "func"
sdc = ["constraints/kvu_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvu_engine_shift.sdc"]

# macros: the kit's views, with our own behavioural models

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# scan is stitched in the layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# outputs fixed by the interface

[[allow]]
what = "constant_output"
names = ["cpl_tlast", "m_axi_awburst", "m_axi_arburst", "m_axi_arsize"]
reason = "the interface fixes them: every completion is one beat, every burst is INCR and every read beat is 32 bytes wide"

# The compact engine drives the address bits below each transfer's alignment, the length bits
# above each transfer's longest burst and the bits shared by both write IDs and both write sizes as
# constants, where release 1.0 held them in registers.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
    "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
    "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_awid[4]", "m_axi_awid[5]",
    "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]",
    "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
    "m_axi_awsize[0]"]
reason = "the interface fixes them: reads start on 32-byte units and fills on 64-byte buckets, a read is one or two beats, the write IDs are 62 and 63, writes start on 8-byte slot words or 32-byte units, a log write has at most four value beats, and the write sizes are 3 and 5"

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_config.refresh_want", "u_front.u_config.sticky_error", "u_front.u_config.xfer_ack", "u_ring.xfer_req"]
reason = "the configuration handshake: request, acknowledge, refresh request and error flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_new", "u_ring.xfer_data"]
to = ["u_front.u_config.shadow_new", "u_front.u_config.shadow"]
reason = "the ring holds the transfer still from before its request until the acknowledge returns, and the shadow takes it only when the synchronized request is seen"

# Scan ports in functional mode: the chains run through functional flops, so the
# ports keep half a core period on each side to leave no endpoint untimed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# coverage

[[coverage.exclude]]
module = "kvu_inflight_table"
text = ["end else if (d_to_finish) begin"]
reason = "slot select sets exactly one of the five stage-6 destinations with every result, so an update of an entry always takes one of the arms before this last else"

# hand-off views of the database with spare cells, written by make views VIEW_NAME=kvu_engine_spares

[[rebuilt]]
committed = "views/spares/kvu_engine.lef"
built = "build/views/kvu_engine_spares/kvu_engine.lef"

[[rebuilt]]
committed = "views/spares/kvu_engine_??.lib"
built = "build/views/kvu_engine_spares/kvu_engine_??.lib"

[[rebuilt]]
committed = "views/spares/kvu_engine_shift_*.lib"
built = "build/views/kvu_engine_spares/kvu_engine_shift_*.lib"

[[rebuilt]]
committed = "views/spares/kvu_engine_*.sdc"
built = "build/views/kvu_engine_spares/kvu_engine_*.sdc"
