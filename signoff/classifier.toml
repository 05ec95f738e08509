# ============================================================================
# classifier.toml -- top-level sign-off configuration
# ============================================================================
include = "signoff/classifier.limits.toml"
design  = "designs/classifier.json"
patience = 4

[files]
synth = "build/classifier/synth.v"
def   = "build/classifier/7_placed.def"
gds   = "build/classifier/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/classifier.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/classifier.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "bloom_bank"
lef  = "build/bloom_bank/views/bloom_bank.lef"
gds  = "build/bloom_bank/final.gds"
lib  = { slow = "build/bloom_bank/views/bloom_bank_SS.lib", typical = "build/bloom_bank/views/bloom_bank_TT.lib", fast = "build/bloom_bank/views/bloom_bank_FF.lib" }

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout; the RTL ties the top's own scan outputs low"
