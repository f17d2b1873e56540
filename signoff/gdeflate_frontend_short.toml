# ============================================================================
# gdeflate_frontend_short.toml : sign-off configuration of the short outline
# ============================================================================

include = ["signoff/gdeflate_frontend.limits.toml", "signoff/gdeflate_frontend_short.power.toml",
           "build/flow/short/frozen_except.toml"]
design  = "design.json"

# clk_cfg is clk_core divided by two at the source, with aligned rising edges
related_clocks = [["clk_core", "clk_cfg"]]

# The workload window that power is judged over: load (full load, the
# default) or idle (clocks running, no tile), for scripts/idle_power.py
[vars]
window = "load"

# Equivalence is proved against the base's synthesized netlist, the netlist
# that the frozen RTL gave
[files]
synth = "build/flow/base/1_synth.v"
odb   = "build/flow/short/6_final.odb"
gds   = "build/flow/short/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gdeflate_frontend.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gdeflate_frontend.shift.sdc"]

# ----------------------------------------------------------------------------
# Functional ports in mode shift
# ----------------------------------------------------------------------------

# The tester drives and strobes the functional ports while shifting with the
# same half-period budget that the specification gives the scan ports
[[timing.port]]
name       = ["s_axis_*", "m_sym_*", "s_axil_*", "irq", "idle"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The scan ports keep their half-period budget in mode func, where scan_en
# holds the chains off and the tester leaves them idle
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous reset pins, each synchronized by reset_sync in its own domain"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_rresp", "s_axil_bresp[0]"]
reason = "a read always answers OKAY, and a write OKAY (0) or SLVERR (2), so bit 0 of bresp is always 0"

[[allow]]
what   = "constant_output"
names  = ["m_sym_end[1]", "m_sym_end[2]", "m_sym_end[3]", "m_sym_end[4]", "m_sym_end[5]", "m_sym_end[6]", "m_sym_end[7]",
          "m_sym_error[1]", "m_sym_error[2]", "m_sym_error[3]", "m_sym_error[4]", "m_sym_error[5]", "m_sym_error[6]",
          "m_sym_error[7]"]
reason = "only slot 0 of the marker beat is valid and no symbol beat carries either mark, so the marks of slots 1 to 7 are always 0"

[[allow]]
what   = "constant_output"
names  = ["m_sym_lane[0]", "m_sym_lane[1]", "m_sym_lane[2]", "m_sym_lane[6]", "m_sym_lane[7]", "m_sym_lane[10]",
          "m_sym_lane[12]", "m_sym_lane[17]", "m_sym_lane[20]", "m_sym_lane[21]", "m_sym_lane[26]", "m_sym_lane[30]"]
reason = "slot s carries only lanes s, s + 8, s + 16 and s + 24, so the low three lane bits of a slot equal s when valid and 0 otherwise; these are the bits where s has a 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]",
          "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]",
          "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
          "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
          "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the writable bits are CONTROL[1:0], START[0] and IRQ_STATUS[1:0], all in byte 0, so only wdata[1:0] and wstrb[0] are read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "table_builder"
text   = ["default: begin"]
reason = "state is only ever assigned the seven named codes 0 to 6, so the default arm runs only from a power-up value before the first reset"

# ----------------------------------------------------------------------------
# Frozen base design
# ----------------------------------------------------------------------------

# The short outline places the base's final netlist again, and only buffers,
# sizes and the order within each scan chain may change. The base's final
# database is the start, since pin order is judged on a layout. The except
# list is generated (scripts/frozen_except.py, make's frozen_except.toml of
# the short outline) and included above: the scan flops whose scan input
# alone was reconnected.
[frozen]
start  = "build/flow/base/6_final.odb"
keep   = ["logic", "pin_order"]
reason = "the chains are ordered again for the short outline's placement, which reconnects the scan inputs of the flops listed; equiv proves the function with scan_en held at 0"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The base outline less a full-width strip of 7% of its height at the north
# edge: 260.28 x 120.96 um
[[goal]]
figure = "die_area_um2"
max    = 31484
