# ============================================================================
# bloom_bank_compact.toml -- release 2.0 partition sign-off
# ============================================================================
include = "signoff/bloom_bank.limits.toml"
design  = "designs/bloom_bank.json"

[files]
synth = "build/compact/bloom_bank/synth.v"
def   = "build/compact/bloom_bank/final.def"
gds   = "build/compact/bloom_bank/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bloom_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bloom_bank.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The shift mode keeps the functional early bound of inputs, 5% of 0.941 ns.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0.04705, 6.0]
output_ns  = [0.0, 6.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# Every pin meets a bank_link register in the spine, so the top takes 60% of
# the period on both sides and the partition keeps 40%.
[[timing.port]]
name       = "*"
input_pct  = [5.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# The scan chain hops from bank to bank across the die, so in func the top
# takes 80% of the period at scan inputs and 72% at scan outputs.
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [5.0, 80.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0.0, 72.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["probe_data[0]", "probe_data[1]", "probe_data[2]", "probe_data[3]"]
reason = "the pair index (probe_data[3:0]) rides on the fixed 75-bit probe of the bank interface and is used only outside the bank"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout; the RTL ties scan_out low"
