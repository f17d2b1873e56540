# ============================================================================
# gdeflate_frontend.toml : sign-off configuration of the base outline
# ============================================================================

include = ["signoff/gdeflate_frontend.limits.toml", "signoff/gdeflate_frontend.power.toml"]
design  = "design.json"

# clk_cfg is clk_core divided by two at the source, with aligned rising edges
related_clocks = [["clk_core", "clk_cfg"]]

# The workload window that power is judged over: load (full load, the
# default) or idle (clocks running, no tile), for scripts/idle_power.py
[vars]
window = "load"

[files]
synth = "build/flow/base/1_synth.v"
odb   = "build/flow/base/6_final.odb"
gds   = "build/flow/base/6_final.gds"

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
# Faults for the project's own checks
# ----------------------------------------------------------------------------

# The idle power check must fail on idle standard-cell power of 17% of full
# load (hand-written reports; the layout checks' bad inputs are run by
# make check-bad-inputs, since they need the routed build)
[[fault]]
name    = "idle_power_over"
build   = "cp tests/cases/checks/power_idle_over.json tests/cases/checks/power_idle_under.json"
command = "python3 scripts/idle_power.py tests/cases/checks/power_full.json tests/cases/checks/power_idle_under.json"
says    = "over 15%"
