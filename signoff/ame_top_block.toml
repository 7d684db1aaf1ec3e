# ==============================================================================
# ame_top_block.toml          Ports, structure and crossings of ame_top
# ==============================================================================
# Every configuration of ame_top includes this file beside its grade's
# locked limits: both grades and the metal-only changes of each.

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
# Inputs are driven by a BUFx2 and outputs load one register pin and 20 um of
# wire, as the constraints derive.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.02

# Outside test the scan outputs take the result port's budget.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.445]

# Shift mode keeps the functional ports' budgets; the tightest is 350 ps.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and a metal-only change stitches a used spare flop by metal"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are decoded on bits 11:2, and no writable register field lies above bit 15"

[[allow]]
what   = "unread_input"
names  = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]",
          "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]",
          "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]",
          "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]",
          "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]",
          "desc_data[25]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "the CU position (bits 25:0) is carried for the scheduler only, and bits 127:125 are reserved"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]",
          "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field in these bits, and the ID value (0x414D45 and the revision byte) has 0 there"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.config_request", "u_apb.config_acknowledge", "u_apb.status_request", "u_apb.status_acknowledge",
          "u_apb.config_wanted", "u_apb.status_wanted"]
reason = "toggle request and acknowledge of the configuration and status transfers, and each side's level that asks for a transfer after its reset, each into a two-flop ame_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_iterations", "u_apb.hold_threshold", "u_apb.hold_cu_count", "u_apb.hold_error_count"]
reason = "holding registers, loaded as the request toggles and stable until it is acknowledged; the other side copies them on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through u_apb_reset"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's behavioural model ORs write data into the array; these replace it.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
