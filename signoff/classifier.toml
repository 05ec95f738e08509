# ============================================================================
# classifier.toml -- top-level sign-off configuration
# ============================================================================
include = "signoff/classifier.limits.toml"
design  = "designs/classifier.json"
patience = 4

[files]
synth = "build/classifier/synth.v"
def   = "build/classifier/final.def"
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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.apb_req", "u_control.core_ack"]
reason = "APB request and acknowledge cross as levels through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.catch_n", "u_apb.u_core_reset_catch.catch_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously into the core reset synchronizer and the APB port's catcher"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.catch_n"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously into its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.apb_req_addr", "u_apb.apb_req_wdata", "u_apb.apb_req_write"]
reason = "held while the request is up; the control engine reads them only behind its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.core_ack_rdata", "u_control.core_ack_error"]
reason = "held while the acknowledge is up; the APB port takes them only behind its acknowledge synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "synthesis maps each synchronizer's scan bypass into an AO222 with the consensus term rst_in_n & last_n; with scan_mode at 0 the output equals last_n, which equivalence proves, so the raw reset reaches the other registers only through a term that cannot change them"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bump checkerboard of the floorplan note, each bump feeding the M9
# straps of its supply under its 16 um pad. Written by
# flow/classifier/power_sources.py from the final DEF and the bump files of
# the IR estimate (make classifier_power_sources).
[power]
sources.VDD = [
    ["M9", 23.680, 12.051], ["M9", 23.680, 18.051], ["M9", 23.680, 24.051], ["M9", 17.200, 12.051],
    ["M9", 17.200, 18.051], ["M9", 17.200, 24.051], ["M9", 10.720, 12.051], ["M9", 10.720, 18.051],
    ["M9", 10.720, 24.051], ["M9", 23.680, 84.257], ["M9", 23.680, 90.257], ["M9", 23.680, 96.257],
    ["M9", 17.200, 84.257], ["M9", 17.200, 90.257], ["M9", 17.200, 96.257], ["M9", 10.720, 84.257],
    ["M9", 10.720, 90.257], ["M9", 10.720, 96.257], ["M9", 23.680, 156.463], ["M9", 23.680, 162.463],
    ["M9", 23.680, 168.463], ["M9", 17.200, 156.463], ["M9", 17.200, 162.463], ["M9", 17.200, 168.463],
    ["M9", 10.720, 156.463], ["M9", 10.720, 162.463], ["M9", 10.720, 168.463], ["M9", 23.680, 228.669],
    ["M9", 23.680, 234.669], ["M9", 23.680, 240.669], ["M9", 17.200, 228.669], ["M9", 17.200, 234.669],
    ["M9", 17.200, 240.669], ["M9", 10.720, 228.669], ["M9", 10.720, 234.669], ["M9", 10.720, 240.669],
    ["M9", 62.560, 48.154], ["M9", 62.560, 54.154], ["M9", 62.560, 60.154], ["M9", 56.080, 48.154],
    ["M9", 56.080, 54.154], ["M9", 56.080, 60.154], ["M9", 49.600, 48.154], ["M9", 49.600, 54.154],
    ["M9", 49.600, 60.154], ["M9", 62.560, 120.360], ["M9", 62.560, 126.360], ["M9", 62.560, 132.360],
    ["M9", 56.080, 120.360], ["M9", 56.080, 126.360], ["M9", 56.080, 132.360], ["M9", 49.600, 120.360],
    ["M9", 49.600, 126.360], ["M9", 49.600, 132.360], ["M9", 62.560, 192.566], ["M9", 62.560, 198.566],
    ["M9", 62.560, 204.566], ["M9", 56.080, 192.566], ["M9", 56.080, 198.566], ["M9", 56.080, 204.566],
    ["M9", 49.600, 192.566], ["M9", 49.600, 198.566], ["M9", 49.600, 204.566], ["M9", 101.440, 12.051],
    ["M9", 101.440, 18.051], ["M9", 101.440, 24.051], ["M9", 94.960, 12.051], ["M9", 94.960, 18.051],
    ["M9", 94.960, 24.051], ["M9", 88.480, 12.051], ["M9", 88.480, 18.051], ["M9", 88.480, 24.051],
    ["M9", 101.440, 84.257], ["M9", 101.440, 90.257], ["M9", 101.440, 96.257], ["M9", 94.960, 84.257],
    ["M9", 94.960, 90.257], ["M9", 94.960, 96.257], ["M9", 88.480, 84.257], ["M9", 88.480, 90.257],
    ["M9", 88.480, 96.257], ["M9", 101.440, 156.463], ["M9", 101.440, 162.463], ["M9", 101.440, 168.463],
    ["M9", 94.960, 156.463], ["M9", 94.960, 162.463], ["M9", 94.960, 168.463], ["M9", 88.480, 156.463],
    ["M9", 88.480, 162.463], ["M9", 88.480, 168.463], ["M9", 101.440, 228.669], ["M9", 101.440, 234.669],
    ["M9", 101.440, 240.669], ["M9", 94.960, 228.669], ["M9", 94.960, 234.669], ["M9", 94.960, 240.669],
    ["M9", 88.480, 228.669], ["M9", 88.480, 234.669], ["M9", 88.480, 240.669], ["M9", 133.840, 48.154],
    ["M9", 133.840, 54.154], ["M9", 133.840, 60.154], ["M9", 127.360, 48.154], ["M9", 127.360, 54.154],
    ["M9", 127.360, 60.154], ["M9", 133.840, 120.360], ["M9", 133.840, 126.360], ["M9", 133.840, 132.360],
    ["M9", 127.360, 120.360], ["M9", 127.360, 126.360], ["M9", 127.360, 132.360], ["M9", 133.840, 192.566],
    ["M9", 133.840, 198.566], ["M9", 133.840, 204.566], ["M9", 127.360, 192.566], ["M9", 127.360, 198.566],
    ["M9", 127.360, 204.566], ["M9", 172.720, 12.051], ["M9", 172.720, 18.051], ["M9", 172.720, 24.051],
    ["M9", 166.240, 12.051], ["M9", 166.240, 18.051], ["M9", 166.240, 24.051], ["M9", 159.760, 12.051],
    ["M9", 159.760, 18.051], ["M9", 159.760, 24.051], ["M9", 172.720, 84.257], ["M9", 172.720, 90.257],
    ["M9", 172.720, 96.257], ["M9", 166.240, 84.257], ["M9", 166.240, 90.257], ["M9", 166.240, 96.257],
    ["M9", 159.760, 84.257], ["M9", 159.760, 90.257], ["M9", 159.760, 96.257], ["M9", 172.720, 156.463],
    ["M9", 172.720, 162.463], ["M9", 172.720, 168.463], ["M9", 166.240, 156.463], ["M9", 166.240, 162.463],
    ["M9", 166.240, 168.463], ["M9", 159.760, 156.463], ["M9", 159.760, 162.463], ["M9", 159.760, 168.463],
    ["M9", 172.720, 228.669], ["M9", 172.720, 234.669], ["M9", 172.720, 240.669], ["M9", 166.240, 228.669],
    ["M9", 166.240, 234.669], ["M9", 166.240, 240.669], ["M9", 159.760, 228.669], ["M9", 159.760, 234.669],
    ["M9", 159.760, 240.669], ["M9", 211.600, 48.154], ["M9", 211.600, 54.154], ["M9", 211.600, 60.154],
    ["M9", 205.120, 48.154], ["M9", 205.120, 54.154], ["M9", 205.120, 60.154], ["M9", 198.640, 48.154],
    ["M9", 198.640, 54.154], ["M9", 198.640, 60.154], ["M9", 211.600, 120.360], ["M9", 211.600, 126.360],
    ["M9", 211.600, 132.360], ["M9", 205.120, 120.360], ["M9", 205.120, 126.360], ["M9", 205.120, 132.360],
    ["M9", 198.640, 120.360], ["M9", 198.640, 126.360], ["M9", 198.640, 132.360], ["M9", 211.600, 192.566],
    ["M9", 211.600, 198.566], ["M9", 211.600, 204.566], ["M9", 205.120, 192.566], ["M9", 205.120, 198.566],
    ["M9", 205.120, 204.566], ["M9", 198.640, 192.566], ["M9", 198.640, 198.566], ["M9", 198.640, 204.566],
    ["M9", 250.480, 12.051], ["M9", 250.480, 18.051], ["M9", 250.480, 24.051], ["M9", 244.000, 12.051],
    ["M9", 244.000, 18.051], ["M9", 244.000, 24.051], ["M9", 237.520, 12.051], ["M9", 237.520, 18.051],
    ["M9", 237.520, 24.051], ["M9", 250.480, 84.257], ["M9", 250.480, 90.257], ["M9", 250.480, 96.257],
    ["M9", 244.000, 84.257], ["M9", 244.000, 90.257], ["M9", 244.000, 96.257], ["M9", 237.520, 84.257],
    ["M9", 237.520, 90.257], ["M9", 237.520, 96.257], ["M9", 250.480, 156.463], ["M9", 250.480, 162.463],
    ["M9", 250.480, 168.463], ["M9", 244.000, 156.463], ["M9", 244.000, 162.463], ["M9", 244.000, 168.463],
    ["M9", 237.520, 156.463], ["M9", 237.520, 162.463], ["M9", 237.520, 168.463], ["M9", 250.480, 228.669],
    ["M9", 250.480, 234.669], ["M9", 250.480, 240.669], ["M9", 244.000, 228.669], ["M9", 244.000, 234.669],
    ["M9", 244.000, 240.669], ["M9", 237.520, 228.669], ["M9", 237.520, 234.669], ["M9", 237.520, 240.669],
    ["M9", 289.360, 48.154], ["M9", 289.360, 54.154], ["M9", 289.360, 60.154], ["M9", 282.880, 48.154],
    ["M9", 282.880, 54.154], ["M9", 282.880, 60.154], ["M9", 276.400, 48.154], ["M9", 276.400, 54.154],
    ["M9", 276.400, 60.154], ["M9", 289.360, 120.360], ["M9", 289.360, 126.360], ["M9", 289.360, 132.360],
    ["M9", 282.880, 120.360], ["M9", 282.880, 126.360], ["M9", 282.880, 132.360], ["M9", 276.400, 120.360],
    ["M9", 276.400, 126.360], ["M9", 276.400, 132.360], ["M9", 289.360, 192.566], ["M9", 289.360, 198.566],
    ["M9", 289.360, 204.566], ["M9", 282.880, 192.566], ["M9", 282.880, 198.566], ["M9", 282.880, 204.566],
    ["M9", 276.400, 192.566], ["M9", 276.400, 198.566], ["M9", 276.400, 204.566], ["M9", 321.760, 12.051],
    ["M9", 321.760, 18.051], ["M9", 321.760, 24.051], ["M9", 315.280, 12.051], ["M9", 315.280, 18.051],
    ["M9", 315.280, 24.051], ["M9", 321.760, 84.257], ["M9", 321.760, 90.257], ["M9", 321.760, 96.257],
    ["M9", 315.280, 84.257], ["M9", 315.280, 90.257], ["M9", 315.280, 96.257], ["M9", 321.760, 156.463],
    ["M9", 321.760, 162.463], ["M9", 321.760, 168.463], ["M9", 315.280, 156.463], ["M9", 315.280, 162.463],
    ["M9", 315.280, 168.463], ["M9", 321.760, 228.669], ["M9", 321.760, 234.669], ["M9", 321.760, 240.669],
    ["M9", 315.280, 228.669], ["M9", 315.280, 234.669], ["M9", 315.280, 240.669], ["M9", 360.640, 48.154],
    ["M9", 360.640, 54.154], ["M9", 360.640, 60.154], ["M9", 354.160, 48.154], ["M9", 354.160, 54.154],
    ["M9", 354.160, 60.154], ["M9", 347.680, 48.154], ["M9", 347.680, 54.154], ["M9", 347.680, 60.154],
    ["M9", 360.640, 120.360], ["M9", 360.640, 126.360], ["M9", 360.640, 132.360], ["M9", 354.160, 120.360],
    ["M9", 354.160, 126.360], ["M9", 354.160, 132.360], ["M9", 347.680, 120.360], ["M9", 347.680, 126.360],
    ["M9", 347.680, 132.360], ["M9", 360.640, 192.566], ["M9", 360.640, 198.566], ["M9", 360.640, 204.566],
    ["M9", 354.160, 192.566], ["M9", 354.160, 198.566], ["M9", 354.160, 204.566], ["M9", 347.680, 192.566],
    ["M9", 347.680, 198.566], ["M9", 347.680, 204.566], ["M9", 399.520, 12.051], ["M9", 399.520, 18.051],
    ["M9", 399.520, 24.051], ["M9", 393.040, 12.051], ["M9", 393.040, 18.051], ["M9", 393.040, 24.051],
    ["M9", 386.560, 12.051], ["M9", 386.560, 18.051], ["M9", 386.560, 24.051], ["M9", 399.520, 84.257],
    ["M9", 399.520, 90.257], ["M9", 399.520, 96.257], ["M9", 393.040, 84.257], ["M9", 393.040, 90.257],
    ["M9", 393.040, 96.257], ["M9", 386.560, 84.257], ["M9", 386.560, 90.257], ["M9", 386.560, 96.257],
    ["M9", 399.520, 156.463], ["M9", 399.520, 162.463], ["M9", 399.520, 168.463], ["M9", 393.040, 156.463],
    ["M9", 393.040, 162.463], ["M9", 393.040, 168.463], ["M9", 386.560, 156.463], ["M9", 386.560, 162.463],
    ["M9", 386.560, 168.463], ["M9", 399.520, 228.669], ["M9", 399.520, 234.669], ["M9", 399.520, 240.669],
    ["M9", 393.040, 228.669], ["M9", 393.040, 234.669], ["M9", 393.040, 240.669], ["M9", 386.560, 228.669],
    ["M9", 386.560, 234.669], ["M9", 386.560, 240.669], ["M9", 438.400, 48.154], ["M9", 438.400, 54.154],
    ["M9", 438.400, 60.154], ["M9", 431.920, 48.154], ["M9", 431.920, 54.154], ["M9", 431.920, 60.154],
    ["M9", 425.440, 48.154], ["M9", 425.440, 54.154], ["M9", 425.440, 60.154], ["M9", 438.400, 120.360],
    ["M9", 438.400, 126.360], ["M9", 438.400, 132.360], ["M9", 431.920, 120.360], ["M9", 431.920, 126.360],
    ["M9", 431.920, 132.360], ["M9", 425.440, 120.360], ["M9", 425.440, 126.360], ["M9", 425.440, 132.360],
    ["M9", 438.400, 192.566], ["M9", 438.400, 198.566], ["M9", 438.400, 204.566], ["M9", 431.920, 192.566],
    ["M9", 431.920, 198.566], ["M9", 431.920, 204.566], ["M9", 425.440, 192.566], ["M9", 425.440, 198.566],
    ["M9", 425.440, 204.566], ["M9", 470.800, 12.051], ["M9", 470.800, 18.051], ["M9", 470.800, 24.051],
    ["M9", 464.320, 12.051], ["M9", 464.320, 18.051], ["M9", 464.320, 24.051], ["M9", 470.800, 84.257],
    ["M9", 470.800, 90.257], ["M9", 470.800, 96.257], ["M9", 464.320, 84.257], ["M9", 464.320, 90.257],
    ["M9", 464.320, 96.257], ["M9", 470.800, 156.463], ["M9", 470.800, 162.463], ["M9", 470.800, 168.463],
    ["M9", 464.320, 156.463], ["M9", 464.320, 162.463], ["M9", 464.320, 168.463], ["M9", 470.800, 228.669],
    ["M9", 470.800, 234.669], ["M9", 470.800, 240.669], ["M9", 464.320, 228.669], ["M9", 464.320, 234.669],
    ["M9", 464.320, 240.669], ["M9", 509.680, 48.154], ["M9", 509.680, 54.154], ["M9", 509.680, 60.154],
    ["M9", 503.200, 48.154], ["M9", 503.200, 54.154], ["M9", 503.200, 60.154], ["M9", 496.720, 48.154],
    ["M9", 496.720, 54.154], ["M9", 496.720, 60.154], ["M9", 509.680, 120.360], ["M9", 509.680, 126.360],
    ["M9", 509.680, 132.360], ["M9", 503.200, 120.360], ["M9", 503.200, 126.360], ["M9", 503.200, 132.360],
    ["M9", 496.720, 120.360], ["M9", 496.720, 126.360], ["M9", 496.720, 132.360], ["M9", 509.680, 192.566],
    ["M9", 509.680, 198.566], ["M9", 509.680, 204.566], ["M9", 503.200, 192.566], ["M9", 503.200, 198.566],
    ["M9", 503.200, 204.566], ["M9", 496.720, 192.566], ["M9", 496.720, 198.566], ["M9", 496.720, 204.566],
    ["M9", 548.560, 12.051], ["M9", 548.560, 18.051], ["M9", 548.560, 24.051], ["M9", 542.080, 12.051],
    ["M9", 542.080, 18.051], ["M9", 542.080, 24.051], ["M9", 535.600, 12.051], ["M9", 535.600, 18.051],
    ["M9", 535.600, 24.051], ["M9", 548.560, 84.257], ["M9", 548.560, 90.257], ["M9", 548.560, 96.257],
    ["M9", 542.080, 84.257], ["M9", 542.080, 90.257], ["M9", 542.080, 96.257], ["M9", 535.600, 84.257],
    ["M9", 535.600, 90.257], ["M9", 535.600, 96.257], ["M9", 548.560, 156.463], ["M9", 548.560, 162.463],
    ["M9", 548.560, 168.463], ["M9", 542.080, 156.463], ["M9", 542.080, 162.463], ["M9", 542.080, 168.463],
    ["M9", 535.600, 156.463], ["M9", 535.600, 162.463], ["M9", 535.600, 168.463], ["M9", 548.560, 228.669],
    ["M9", 548.560, 234.669], ["M9", 548.560, 240.669], ["M9", 542.080, 228.669], ["M9", 542.080, 234.669],
    ["M9", 542.080, 240.669], ["M9", 535.600, 228.669], ["M9", 535.600, 234.669], ["M9", 535.600, 240.669],
    ["M9", 587.440, 48.154], ["M9", 587.440, 54.154], ["M9", 587.440, 60.154], ["M9", 580.960, 48.154],
    ["M9", 580.960, 54.154], ["M9", 580.960, 60.154], ["M9", 574.480, 48.154], ["M9", 574.480, 54.154],
    ["M9", 574.480, 60.154], ["M9", 587.440, 120.360], ["M9", 587.440, 126.360], ["M9", 587.440, 132.360],
    ["M9", 580.960, 120.360], ["M9", 580.960, 126.360], ["M9", 580.960, 132.360], ["M9", 574.480, 120.360],
    ["M9", 574.480, 126.360], ["M9", 574.480, 132.360], ["M9", 587.440, 192.566], ["M9", 587.440, 198.566],
    ["M9", 587.440, 204.566], ["M9", 580.960, 192.566], ["M9", 580.960, 198.566], ["M9", 580.960, 204.566],
    ["M9", 574.480, 192.566], ["M9", 574.480, 198.566], ["M9", 574.480, 204.566], ["M9", 619.840, 12.051],
    ["M9", 619.840, 18.051], ["M9", 619.840, 24.051], ["M9", 613.360, 12.051], ["M9", 613.360, 18.051],
    ["M9", 613.360, 24.051], ["M9", 619.840, 84.257], ["M9", 619.840, 90.257], ["M9", 619.840, 96.257],
    ["M9", 613.360, 84.257], ["M9", 613.360, 90.257], ["M9", 613.360, 96.257], ["M9", 619.840, 156.463],
    ["M9", 619.840, 162.463], ["M9", 619.840, 168.463], ["M9", 613.360, 156.463], ["M9", 613.360, 162.463],
    ["M9", 613.360, 168.463], ["M9", 619.840, 228.669], ["M9", 619.840, 234.669], ["M9", 619.840, 240.669],
    ["M9", 613.360, 228.669], ["M9", 613.360, 234.669], ["M9", 613.360, 240.669], ["M9", 658.720, 48.154],
    ["M9", 658.720, 54.154], ["M9", 658.720, 60.154], ["M9", 652.240, 48.154], ["M9", 652.240, 54.154],
    ["M9", 652.240, 60.154], ["M9", 658.720, 120.360], ["M9", 658.720, 126.360], ["M9", 658.720, 132.360],
    ["M9", 652.240, 120.360], ["M9", 652.240, 126.360], ["M9", 652.240, 132.360], ["M9", 658.720, 192.566],
    ["M9", 658.720, 198.566], ["M9", 658.720, 204.566], ["M9", 652.240, 192.566], ["M9", 652.240, 198.566],
    ["M9", 652.240, 204.566], ["M9", 697.600, 12.051], ["M9", 697.600, 18.051], ["M9", 697.600, 24.051],
    ["M9", 691.120, 12.051], ["M9", 691.120, 18.051], ["M9", 691.120, 24.051], ["M9", 684.640, 12.051],
    ["M9", 684.640, 18.051], ["M9", 684.640, 24.051], ["M9", 697.600, 84.257], ["M9", 697.600, 90.257],
    ["M9", 697.600, 96.257], ["M9", 691.120, 84.257], ["M9", 691.120, 90.257], ["M9", 691.120, 96.257],
    ["M9", 684.640, 84.257], ["M9", 684.640, 90.257], ["M9", 684.640, 96.257], ["M9", 697.600, 156.463],
    ["M9", 697.600, 162.463], ["M9", 697.600, 168.463], ["M9", 691.120, 156.463], ["M9", 691.120, 162.463],
    ["M9", 691.120, 168.463], ["M9", 684.640, 156.463], ["M9", 684.640, 162.463], ["M9", 684.640, 168.463],
    ["M9", 697.600, 228.669], ["M9", 697.600, 234.669], ["M9", 697.600, 240.669], ["M9", 691.120, 228.669],
    ["M9", 691.120, 234.669], ["M9", 691.120, 240.669], ["M9", 684.640, 228.669], ["M9", 684.640, 234.669],
    ["M9", 684.640, 240.669], ["M9", 736.480, 48.154], ["M9", 736.480, 54.154], ["M9", 736.480, 60.154],
    ["M9", 730.000, 48.154], ["M9", 730.000, 54.154], ["M9", 730.000, 60.154], ["M9", 723.520, 48.154],
    ["M9", 723.520, 54.154], ["M9", 723.520, 60.154], ["M9", 736.480, 120.360], ["M9", 736.480, 126.360],
    ["M9", 736.480, 132.360], ["M9", 730.000, 120.360], ["M9", 730.000, 126.360], ["M9", 730.000, 132.360],
    ["M9", 723.520, 120.360], ["M9", 723.520, 126.360], ["M9", 723.520, 132.360], ["M9", 736.480, 192.566],
    ["M9", 736.480, 198.566], ["M9", 736.480, 204.566], ["M9", 730.000, 192.566], ["M9", 730.000, 198.566],
    ["M9", 730.000, 204.566], ["M9", 723.520, 192.566], ["M9", 723.520, 198.566], ["M9", 723.520, 204.566],
    ["M9", 775.360, 12.051], ["M9", 775.360, 18.051], ["M9", 775.360, 24.051], ["M9", 768.880, 12.051],
    ["M9", 768.880, 18.051], ["M9", 768.880, 24.051], ["M9", 762.400, 12.051], ["M9", 762.400, 18.051],
    ["M9", 762.400, 24.051], ["M9", 775.360, 84.257], ["M9", 775.360, 90.257], ["M9", 775.360, 96.257],
    ["M9", 768.880, 84.257], ["M9", 768.880, 90.257], ["M9", 768.880, 96.257], ["M9", 762.400, 84.257],
    ["M9", 762.400, 90.257], ["M9", 762.400, 96.257], ["M9", 775.360, 156.463], ["M9", 775.360, 162.463],
    ["M9", 775.360, 168.463], ["M9", 768.880, 156.463], ["M9", 768.880, 162.463], ["M9", 768.880, 168.463],
    ["M9", 762.400, 156.463], ["M9", 762.400, 162.463], ["M9", 762.400, 168.463], ["M9", 775.360, 228.669],
    ["M9", 775.360, 234.669], ["M9", 775.360, 240.669], ["M9", 768.880, 228.669], ["M9", 768.880, 234.669],
    ["M9", 768.880, 240.669], ["M9", 762.400, 228.669], ["M9", 762.400, 234.669], ["M9", 762.400, 240.669],
    ["M9", 807.760, 48.154], ["M9", 807.760, 54.154], ["M9", 807.760, 60.154], ["M9", 801.280, 48.154],
    ["M9", 801.280, 54.154], ["M9", 801.280, 60.154], ["M9", 807.760, 120.360], ["M9", 807.760, 126.360],
    ["M9", 807.760, 132.360], ["M9", 801.280, 120.360], ["M9", 801.280, 126.360], ["M9", 801.280, 132.360],
    ["M9", 807.760, 192.566], ["M9", 807.760, 198.566], ["M9", 807.760, 204.566], ["M9", 801.280, 192.566],
    ["M9", 801.280, 198.566], ["M9", 801.280, 204.566], ["M9", 846.640, 12.051], ["M9", 846.640, 18.051],
    ["M9", 846.640, 24.051], ["M9", 840.160, 12.051], ["M9", 840.160, 18.051], ["M9", 840.160, 24.051],
    ["M9", 833.680, 12.051], ["M9", 833.680, 18.051], ["M9", 833.680, 24.051], ["M9", 846.640, 84.257],
    ["M9", 846.640, 90.257], ["M9", 846.640, 96.257], ["M9", 840.160, 84.257], ["M9", 840.160, 90.257],
    ["M9", 840.160, 96.257], ["M9", 833.680, 84.257], ["M9", 833.680, 90.257], ["M9", 833.680, 96.257],
    ["M9", 846.640, 156.463], ["M9", 846.640, 162.463], ["M9", 846.640, 168.463], ["M9", 840.160, 156.463],
    ["M9", 840.160, 162.463], ["M9", 840.160, 168.463], ["M9", 833.680, 156.463], ["M9", 833.680, 162.463],
    ["M9", 833.680, 168.463], ["M9", 846.640, 228.669], ["M9", 846.640, 234.669], ["M9", 846.640, 240.669],
    ["M9", 840.160, 228.669], ["M9", 840.160, 234.669], ["M9", 840.160, 240.669], ["M9", 833.680, 228.669],
    ["M9", 833.680, 234.669], ["M9", 833.680, 240.669], ["M9", 885.520, 48.154], ["M9", 885.520, 54.154],
    ["M9", 885.520, 60.154], ["M9", 879.040, 48.154], ["M9", 879.040, 54.154], ["M9", 879.040, 60.154],
    ["M9", 872.560, 48.154], ["M9", 872.560, 54.154], ["M9", 872.560, 60.154], ["M9", 885.520, 120.360],
    ["M9", 885.520, 126.360], ["M9", 885.520, 132.360], ["M9", 879.040, 120.360], ["M9", 879.040, 126.360],
    ["M9", 879.040, 132.360], ["M9", 872.560, 120.360], ["M9", 872.560, 126.360], ["M9", 872.560, 132.360],
    ["M9", 885.520, 192.566], ["M9", 885.520, 198.566], ["M9", 885.520, 204.566], ["M9", 879.040, 192.566],
    ["M9", 879.040, 198.566], ["M9", 879.040, 204.566], ["M9", 872.560, 192.566], ["M9", 872.560, 198.566],
    ["M9", 872.560, 204.566], ["M9", 924.400, 12.051], ["M9", 924.400, 18.051], ["M9", 924.400, 24.051],
    ["M9", 917.920, 12.051], ["M9", 917.920, 18.051], ["M9", 917.920, 24.051], ["M9", 911.440, 12.051],
    ["M9", 911.440, 18.051], ["M9", 911.440, 24.051], ["M9", 924.400, 84.257], ["M9", 924.400, 90.257],
    ["M9", 924.400, 96.257], ["M9", 917.920, 84.257], ["M9", 917.920, 90.257], ["M9", 917.920, 96.257],
    ["M9", 911.440, 84.257], ["M9", 911.440, 90.257], ["M9", 911.440, 96.257], ["M9", 924.400, 156.463],
    ["M9", 924.400, 162.463], ["M9", 924.400, 168.463], ["M9", 917.920, 156.463], ["M9", 917.920, 162.463],
    ["M9", 917.920, 168.463], ["M9", 911.440, 156.463], ["M9", 911.440, 162.463], ["M9", 911.440, 168.463],
    ["M9", 924.400, 228.669], ["M9", 924.400, 234.669], ["M9", 924.400, 240.669], ["M9", 917.920, 228.669],
    ["M9", 917.920, 234.669], ["M9", 917.920, 240.669], ["M9", 911.440, 228.669], ["M9", 911.440, 234.669],
    ["M9", 911.440, 240.669], ["M9", 956.800, 48.154], ["M9", 956.800, 54.154], ["M9", 956.800, 60.154],
    ["M9", 950.320, 48.154], ["M9", 950.320, 54.154], ["M9", 950.320, 60.154], ["M9", 956.800, 120.360],
    ["M9", 956.800, 126.360], ["M9", 956.800, 132.360], ["M9", 950.320, 120.360], ["M9", 950.320, 126.360],
    ["M9", 950.320, 132.360], ["M9", 956.800, 192.566], ["M9", 956.800, 198.566], ["M9", 956.800, 204.566],
    ["M9", 950.320, 192.566], ["M9", 950.320, 198.566], ["M9", 950.320, 204.566], ["M9", 995.680, 12.051],
    ["M9", 995.680, 18.051], ["M9", 995.680, 24.051], ["M9", 989.200, 12.051], ["M9", 989.200, 18.051],
    ["M9", 989.200, 24.051], ["M9", 995.680, 84.257], ["M9", 995.680, 90.257], ["M9", 995.680, 96.257],
    ["M9", 989.200, 84.257], ["M9", 989.200, 90.257], ["M9", 989.200, 96.257], ["M9", 995.680, 156.463],
    ["M9", 995.680, 162.463], ["M9", 995.680, 168.463], ["M9", 989.200, 156.463], ["M9", 989.200, 162.463],
    ["M9", 989.200, 168.463], ["M9", 995.680, 228.669], ["M9", 995.680, 234.669], ["M9", 995.680, 240.669],
    ["M9", 989.200, 228.669], ["M9", 989.200, 234.669], ["M9", 989.200, 240.669],
]
sources.VSS = [
    ["M9", 26.920, 48.154], ["M9", 26.920, 54.154], ["M9", 26.920, 60.154], ["M9", 20.440, 48.154],
    ["M9", 20.440, 54.154], ["M9", 20.440, 60.154], ["M9", 13.960, 48.154], ["M9", 13.960, 54.154],
    ["M9", 13.960, 60.154], ["M9", 26.920, 120.360], ["M9", 26.920, 126.360], ["M9", 26.920, 132.360],
    ["M9", 20.440, 120.360], ["M9", 20.440, 126.360], ["M9", 20.440, 132.360], ["M9", 13.960, 120.360],
    ["M9", 13.960, 126.360], ["M9", 13.960, 132.360], ["M9", 26.920, 192.566], ["M9", 26.920, 198.566],
    ["M9", 26.920, 204.566], ["M9", 20.440, 192.566], ["M9", 20.440, 198.566], ["M9", 20.440, 204.566],
    ["M9", 13.960, 192.566], ["M9", 13.960, 198.566], ["M9", 13.960, 204.566], ["M9", 59.320, 12.051],
    ["M9", 59.320, 18.051], ["M9", 59.320, 24.051], ["M9", 52.840, 12.051], ["M9", 52.840, 18.051],
    ["M9", 52.840, 24.051], ["M9", 59.320, 84.257], ["M9", 59.320, 90.257], ["M9", 59.320, 96.257],
    ["M9", 52.840, 84.257], ["M9", 52.840, 90.257], ["M9", 52.840, 96.257], ["M9", 59.320, 156.463],
    ["M9", 59.320, 162.463], ["M9", 59.320, 168.463], ["M9", 52.840, 156.463], ["M9", 52.840, 162.463],
    ["M9", 52.840, 168.463], ["M9", 59.320, 228.669], ["M9", 59.320, 234.669], ["M9", 59.320, 240.669],
    ["M9", 52.840, 228.669], ["M9", 52.840, 234.669], ["M9", 52.840, 240.669], ["M9", 98.200, 48.154],
    ["M9", 98.200, 54.154], ["M9", 98.200, 60.154], ["M9", 91.720, 48.154], ["M9", 91.720, 54.154],
    ["M9", 91.720, 60.154], ["M9", 85.240, 48.154], ["M9", 85.240, 54.154], ["M9", 85.240, 60.154],
    ["M9", 98.200, 120.360], ["M9", 98.200, 126.360], ["M9", 98.200, 132.360], ["M9", 91.720, 120.360],
    ["M9", 91.720, 126.360], ["M9", 91.720, 132.360], ["M9", 85.240, 120.360], ["M9", 85.240, 126.360],
    ["M9", 85.240, 132.360], ["M9", 98.200, 192.566], ["M9", 98.200, 198.566], ["M9", 98.200, 204.566],
    ["M9", 91.720, 192.566], ["M9", 91.720, 198.566], ["M9", 91.720, 204.566], ["M9", 85.240, 192.566],
    ["M9", 85.240, 198.566], ["M9", 85.240, 204.566], ["M9", 137.080, 12.051], ["M9", 137.080, 18.051],
    ["M9", 137.080, 24.051], ["M9", 130.600, 12.051], ["M9", 130.600, 18.051], ["M9", 130.600, 24.051],
    ["M9", 124.120, 12.051], ["M9", 124.120, 18.051], ["M9", 124.120, 24.051], ["M9", 137.080, 84.257],
    ["M9", 137.080, 90.257], ["M9", 137.080, 96.257], ["M9", 130.600, 84.257], ["M9", 130.600, 90.257],
    ["M9", 130.600, 96.257], ["M9", 124.120, 84.257], ["M9", 124.120, 90.257], ["M9", 124.120, 96.257],
    ["M9", 137.080, 156.463], ["M9", 137.080, 162.463], ["M9", 137.080, 168.463], ["M9", 130.600, 156.463],
    ["M9", 130.600, 162.463], ["M9", 130.600, 168.463], ["M9", 124.120, 156.463], ["M9", 124.120, 162.463],
    ["M9", 124.120, 168.463], ["M9", 137.080, 228.669], ["M9", 137.080, 234.669], ["M9", 137.080, 240.669],
    ["M9", 130.600, 228.669], ["M9", 130.600, 234.669], ["M9", 130.600, 240.669], ["M9", 124.120, 228.669],
    ["M9", 124.120, 234.669], ["M9", 124.120, 240.669], ["M9", 175.960, 48.154], ["M9", 175.960, 54.154],
    ["M9", 175.960, 60.154], ["M9", 169.480, 48.154], ["M9", 169.480, 54.154], ["M9", 169.480, 60.154],
    ["M9", 163.000, 48.154], ["M9", 163.000, 54.154], ["M9", 163.000, 60.154], ["M9", 175.960, 120.360],
    ["M9", 175.960, 126.360], ["M9", 175.960, 132.360], ["M9", 169.480, 120.360], ["M9", 169.480, 126.360],
    ["M9", 169.480, 132.360], ["M9", 163.000, 120.360], ["M9", 163.000, 126.360], ["M9", 163.000, 132.360],
    ["M9", 175.960, 192.566], ["M9", 175.960, 198.566], ["M9", 175.960, 204.566], ["M9", 169.480, 192.566],
    ["M9", 169.480, 198.566], ["M9", 169.480, 204.566], ["M9", 163.000, 192.566], ["M9", 163.000, 198.566],
    ["M9", 163.000, 204.566], ["M9", 208.360, 12.051], ["M9", 208.360, 18.051], ["M9", 208.360, 24.051],
    ["M9", 201.880, 12.051], ["M9", 201.880, 18.051], ["M9", 201.880, 24.051], ["M9", 208.360, 84.257],
    ["M9", 208.360, 90.257], ["M9", 208.360, 96.257], ["M9", 201.880, 84.257], ["M9", 201.880, 90.257],
    ["M9", 201.880, 96.257], ["M9", 208.360, 156.463], ["M9", 208.360, 162.463], ["M9", 208.360, 168.463],
    ["M9", 201.880, 156.463], ["M9", 201.880, 162.463], ["M9", 201.880, 168.463], ["M9", 208.360, 228.669],
    ["M9", 208.360, 234.669], ["M9", 208.360, 240.669], ["M9", 201.880, 228.669], ["M9", 201.880, 234.669],
    ["M9", 201.880, 240.669], ["M9", 247.240, 48.154], ["M9", 247.240, 54.154], ["M9", 247.240, 60.154],
    ["M9", 240.760, 48.154], ["M9", 240.760, 54.154], ["M9", 240.760, 60.154], ["M9", 247.240, 120.360],
    ["M9", 247.240, 126.360], ["M9", 247.240, 132.360], ["M9", 240.760, 120.360], ["M9", 240.760, 126.360],
    ["M9", 240.760, 132.360], ["M9", 247.240, 192.566], ["M9", 247.240, 198.566], ["M9", 247.240, 204.566],
    ["M9", 240.760, 192.566], ["M9", 240.760, 198.566], ["M9", 240.760, 204.566], ["M9", 286.120, 12.051],
    ["M9", 286.120, 18.051], ["M9", 286.120, 24.051], ["M9", 279.640, 12.051], ["M9", 279.640, 18.051],
    ["M9", 279.640, 24.051], ["M9", 273.160, 12.051], ["M9", 273.160, 18.051], ["M9", 273.160, 24.051],
    ["M9", 286.120, 84.257], ["M9", 286.120, 90.257], ["M9", 286.120, 96.257], ["M9", 279.640, 84.257],
    ["M9", 279.640, 90.257], ["M9", 279.640, 96.257], ["M9", 273.160, 84.257], ["M9", 273.160, 90.257],
    ["M9", 273.160, 96.257], ["M9", 286.120, 156.463], ["M9", 286.120, 162.463], ["M9", 286.120, 168.463],
    ["M9", 279.640, 156.463], ["M9", 279.640, 162.463], ["M9", 279.640, 168.463], ["M9", 273.160, 156.463],
    ["M9", 273.160, 162.463], ["M9", 273.160, 168.463], ["M9", 286.120, 228.669], ["M9", 286.120, 234.669],
    ["M9", 286.120, 240.669], ["M9", 279.640, 228.669], ["M9", 279.640, 234.669], ["M9", 279.640, 240.669],
    ["M9", 273.160, 228.669], ["M9", 273.160, 234.669], ["M9", 273.160, 240.669], ["M9", 325.000, 48.154],
    ["M9", 325.000, 54.154], ["M9", 325.000, 60.154], ["M9", 318.520, 48.154], ["M9", 318.520, 54.154],
    ["M9", 318.520, 60.154], ["M9", 312.040, 48.154], ["M9", 312.040, 54.154], ["M9", 312.040, 60.154],
    ["M9", 325.000, 120.360], ["M9", 325.000, 126.360], ["M9", 325.000, 132.360], ["M9", 318.520, 120.360],
    ["M9", 318.520, 126.360], ["M9", 318.520, 132.360], ["M9", 312.040, 120.360], ["M9", 312.040, 126.360],
    ["M9", 312.040, 132.360], ["M9", 325.000, 192.566], ["M9", 325.000, 198.566], ["M9", 325.000, 204.566],
    ["M9", 318.520, 192.566], ["M9", 318.520, 198.566], ["M9", 318.520, 204.566], ["M9", 312.040, 192.566],
    ["M9", 312.040, 198.566], ["M9", 312.040, 204.566], ["M9", 363.880, 12.051], ["M9", 363.880, 18.051],
    ["M9", 363.880, 24.051], ["M9", 357.400, 12.051], ["M9", 357.400, 18.051], ["M9", 357.400, 24.051],
    ["M9", 350.920, 12.051], ["M9", 350.920, 18.051], ["M9", 350.920, 24.051], ["M9", 363.880, 84.257],
    ["M9", 363.880, 90.257], ["M9", 363.880, 96.257], ["M9", 357.400, 84.257], ["M9", 357.400, 90.257],
    ["M9", 357.400, 96.257], ["M9", 350.920, 84.257], ["M9", 350.920, 90.257], ["M9", 350.920, 96.257],
    ["M9", 363.880, 156.463], ["M9", 363.880, 162.463], ["M9", 363.880, 168.463], ["M9", 357.400, 156.463],
    ["M9", 357.400, 162.463], ["M9", 357.400, 168.463], ["M9", 350.920, 156.463], ["M9", 350.920, 162.463],
    ["M9", 350.920, 168.463], ["M9", 363.880, 228.669], ["M9", 363.880, 234.669], ["M9", 363.880, 240.669],
    ["M9", 357.400, 228.669], ["M9", 357.400, 234.669], ["M9", 357.400, 240.669], ["M9", 350.920, 228.669],
    ["M9", 350.920, 234.669], ["M9", 350.920, 240.669], ["M9", 396.280, 48.154], ["M9", 396.280, 54.154],
    ["M9", 396.280, 60.154], ["M9", 389.800, 48.154], ["M9", 389.800, 54.154], ["M9", 389.800, 60.154],
    ["M9", 396.280, 120.360], ["M9", 396.280, 126.360], ["M9", 396.280, 132.360], ["M9", 389.800, 120.360],
    ["M9", 389.800, 126.360], ["M9", 389.800, 132.360], ["M9", 396.280, 192.566], ["M9", 396.280, 198.566],
    ["M9", 396.280, 204.566], ["M9", 389.800, 192.566], ["M9", 389.800, 198.566], ["M9", 389.800, 204.566],
    ["M9", 435.160, 12.051], ["M9", 435.160, 18.051], ["M9", 435.160, 24.051], ["M9", 428.680, 12.051],
    ["M9", 428.680, 18.051], ["M9", 428.680, 24.051], ["M9", 422.200, 12.051], ["M9", 422.200, 18.051],
    ["M9", 422.200, 24.051], ["M9", 435.160, 84.257], ["M9", 435.160, 90.257], ["M9", 435.160, 96.257],
    ["M9", 428.680, 84.257], ["M9", 428.680, 90.257], ["M9", 428.680, 96.257], ["M9", 422.200, 84.257],
    ["M9", 422.200, 90.257], ["M9", 422.200, 96.257], ["M9", 435.160, 156.463], ["M9", 435.160, 162.463],
    ["M9", 435.160, 168.463], ["M9", 428.680, 156.463], ["M9", 428.680, 162.463], ["M9", 428.680, 168.463],
    ["M9", 422.200, 156.463], ["M9", 422.200, 162.463], ["M9", 422.200, 168.463], ["M9", 435.160, 228.669],
    ["M9", 435.160, 234.669], ["M9", 435.160, 240.669], ["M9", 428.680, 228.669], ["M9", 428.680, 234.669],
    ["M9", 428.680, 240.669], ["M9", 422.200, 228.669], ["M9", 422.200, 234.669], ["M9", 422.200, 240.669],
    ["M9", 474.040, 48.154], ["M9", 474.040, 54.154], ["M9", 474.040, 60.154], ["M9", 467.560, 48.154],
    ["M9", 467.560, 54.154], ["M9", 467.560, 60.154], ["M9", 461.080, 48.154], ["M9", 461.080, 54.154],
    ["M9", 461.080, 60.154], ["M9", 474.040, 120.360], ["M9", 474.040, 126.360], ["M9", 474.040, 132.360],
    ["M9", 467.560, 120.360], ["M9", 467.560, 126.360], ["M9", 467.560, 132.360], ["M9", 461.080, 120.360],
    ["M9", 461.080, 126.360], ["M9", 461.080, 132.360], ["M9", 474.040, 192.566], ["M9", 474.040, 198.566],
    ["M9", 474.040, 204.566], ["M9", 467.560, 192.566], ["M9", 467.560, 198.566], ["M9", 467.560, 204.566],
    ["M9", 461.080, 192.566], ["M9", 461.080, 198.566], ["M9", 461.080, 204.566], ["M9", 512.920, 12.051],
    ["M9", 512.920, 18.051], ["M9", 512.920, 24.051], ["M9", 506.440, 12.051], ["M9", 506.440, 18.051],
    ["M9", 506.440, 24.051], ["M9", 499.960, 12.051], ["M9", 499.960, 18.051], ["M9", 499.960, 24.051],
    ["M9", 512.920, 84.257], ["M9", 512.920, 90.257], ["M9", 512.920, 96.257], ["M9", 506.440, 84.257],
    ["M9", 506.440, 90.257], ["M9", 506.440, 96.257], ["M9", 499.960, 84.257], ["M9", 499.960, 90.257],
    ["M9", 499.960, 96.257], ["M9", 512.920, 156.463], ["M9", 512.920, 162.463], ["M9", 512.920, 168.463],
    ["M9", 506.440, 156.463], ["M9", 506.440, 162.463], ["M9", 506.440, 168.463], ["M9", 499.960, 156.463],
    ["M9", 499.960, 162.463], ["M9", 499.960, 168.463], ["M9", 512.920, 228.669], ["M9", 512.920, 234.669],
    ["M9", 512.920, 240.669], ["M9", 506.440, 228.669], ["M9", 506.440, 234.669], ["M9", 506.440, 240.669],
    ["M9", 499.960, 228.669], ["M9", 499.960, 234.669], ["M9", 499.960, 240.669], ["M9", 545.320, 48.154],
    ["M9", 545.320, 54.154], ["M9", 545.320, 60.154], ["M9", 538.840, 48.154], ["M9", 538.840, 54.154],
    ["M9", 538.840, 60.154], ["M9", 545.320, 120.360], ["M9", 545.320, 126.360], ["M9", 545.320, 132.360],
    ["M9", 538.840, 120.360], ["M9", 538.840, 126.360], ["M9", 538.840, 132.360], ["M9", 545.320, 192.566],
    ["M9", 545.320, 198.566], ["M9", 545.320, 204.566], ["M9", 538.840, 192.566], ["M9", 538.840, 198.566],
    ["M9", 538.840, 204.566], ["M9", 584.200, 12.051], ["M9", 584.200, 18.051], ["M9", 584.200, 24.051],
    ["M9", 577.720, 12.051], ["M9", 577.720, 18.051], ["M9", 577.720, 24.051], ["M9", 571.240, 12.051],
    ["M9", 571.240, 18.051], ["M9", 571.240, 24.051], ["M9", 584.200, 84.257], ["M9", 584.200, 90.257],
    ["M9", 584.200, 96.257], ["M9", 577.720, 84.257], ["M9", 577.720, 90.257], ["M9", 577.720, 96.257],
    ["M9", 571.240, 84.257], ["M9", 571.240, 90.257], ["M9", 571.240, 96.257], ["M9", 584.200, 156.463],
    ["M9", 584.200, 162.463], ["M9", 584.200, 168.463], ["M9", 577.720, 156.463], ["M9", 577.720, 162.463],
    ["M9", 577.720, 168.463], ["M9", 571.240, 156.463], ["M9", 571.240, 162.463], ["M9", 571.240, 168.463],
    ["M9", 584.200, 228.669], ["M9", 584.200, 234.669], ["M9", 584.200, 240.669], ["M9", 577.720, 228.669],
    ["M9", 577.720, 234.669], ["M9", 577.720, 240.669], ["M9", 571.240, 228.669], ["M9", 571.240, 234.669],
    ["M9", 571.240, 240.669], ["M9", 623.080, 48.154], ["M9", 623.080, 54.154], ["M9", 623.080, 60.154],
    ["M9", 616.600, 48.154], ["M9", 616.600, 54.154], ["M9", 616.600, 60.154], ["M9", 610.120, 48.154],
    ["M9", 610.120, 54.154], ["M9", 610.120, 60.154], ["M9", 623.080, 120.360], ["M9", 623.080, 126.360],
    ["M9", 623.080, 132.360], ["M9", 616.600, 120.360], ["M9", 616.600, 126.360], ["M9", 616.600, 132.360],
    ["M9", 610.120, 120.360], ["M9", 610.120, 126.360], ["M9", 610.120, 132.360], ["M9", 623.080, 192.566],
    ["M9", 623.080, 198.566], ["M9", 623.080, 204.566], ["M9", 616.600, 192.566], ["M9", 616.600, 198.566],
    ["M9", 616.600, 204.566], ["M9", 610.120, 192.566], ["M9", 610.120, 198.566], ["M9", 610.120, 204.566],
    ["M9", 661.960, 12.051], ["M9", 661.960, 18.051], ["M9", 661.960, 24.051], ["M9", 655.480, 12.051],
    ["M9", 655.480, 18.051], ["M9", 655.480, 24.051], ["M9", 649.000, 12.051], ["M9", 649.000, 18.051],
    ["M9", 649.000, 24.051], ["M9", 661.960, 84.257], ["M9", 661.960, 90.257], ["M9", 661.960, 96.257],
    ["M9", 655.480, 84.257], ["M9", 655.480, 90.257], ["M9", 655.480, 96.257], ["M9", 649.000, 84.257],
    ["M9", 649.000, 90.257], ["M9", 649.000, 96.257], ["M9", 661.960, 156.463], ["M9", 661.960, 162.463],
    ["M9", 661.960, 168.463], ["M9", 655.480, 156.463], ["M9", 655.480, 162.463], ["M9", 655.480, 168.463],
    ["M9", 649.000, 156.463], ["M9", 649.000, 162.463], ["M9", 649.000, 168.463], ["M9", 661.960, 228.669],
    ["M9", 661.960, 234.669], ["M9", 661.960, 240.669], ["M9", 655.480, 228.669], ["M9", 655.480, 234.669],
    ["M9", 655.480, 240.669], ["M9", 649.000, 228.669], ["M9", 649.000, 234.669], ["M9", 649.000, 240.669],
    ["M9", 700.840, 48.154], ["M9", 700.840, 54.154], ["M9", 700.840, 60.154], ["M9", 694.360, 48.154],
    ["M9", 694.360, 54.154], ["M9", 694.360, 60.154], ["M9", 687.880, 48.154], ["M9", 687.880, 54.154],
    ["M9", 687.880, 60.154], ["M9", 700.840, 120.360], ["M9", 700.840, 126.360], ["M9", 700.840, 132.360],
    ["M9", 694.360, 120.360], ["M9", 694.360, 126.360], ["M9", 694.360, 132.360], ["M9", 687.880, 120.360],
    ["M9", 687.880, 126.360], ["M9", 687.880, 132.360], ["M9", 700.840, 192.566], ["M9", 700.840, 198.566],
    ["M9", 700.840, 204.566], ["M9", 694.360, 192.566], ["M9", 694.360, 198.566], ["M9", 694.360, 204.566],
    ["M9", 687.880, 192.566], ["M9", 687.880, 198.566], ["M9", 687.880, 204.566], ["M9", 733.240, 12.051],
    ["M9", 733.240, 18.051], ["M9", 733.240, 24.051], ["M9", 726.760, 12.051], ["M9", 726.760, 18.051],
    ["M9", 726.760, 24.051], ["M9", 733.240, 84.257], ["M9", 733.240, 90.257], ["M9", 733.240, 96.257],
    ["M9", 726.760, 84.257], ["M9", 726.760, 90.257], ["M9", 726.760, 96.257], ["M9", 733.240, 156.463],
    ["M9", 733.240, 162.463], ["M9", 733.240, 168.463], ["M9", 726.760, 156.463], ["M9", 726.760, 162.463],
    ["M9", 726.760, 168.463], ["M9", 733.240, 228.669], ["M9", 733.240, 234.669], ["M9", 733.240, 240.669],
    ["M9", 726.760, 228.669], ["M9", 726.760, 234.669], ["M9", 726.760, 240.669], ["M9", 772.120, 48.154],
    ["M9", 772.120, 54.154], ["M9", 772.120, 60.154], ["M9", 765.640, 48.154], ["M9", 765.640, 54.154],
    ["M9", 765.640, 60.154], ["M9", 759.160, 48.154], ["M9", 759.160, 54.154], ["M9", 759.160, 60.154],
    ["M9", 772.120, 120.360], ["M9", 772.120, 126.360], ["M9", 772.120, 132.360], ["M9", 765.640, 120.360],
    ["M9", 765.640, 126.360], ["M9", 765.640, 132.360], ["M9", 759.160, 120.360], ["M9", 759.160, 126.360],
    ["M9", 759.160, 132.360], ["M9", 772.120, 192.566], ["M9", 772.120, 198.566], ["M9", 772.120, 204.566],
    ["M9", 765.640, 192.566], ["M9", 765.640, 198.566], ["M9", 765.640, 204.566], ["M9", 759.160, 192.566],
    ["M9", 759.160, 198.566], ["M9", 759.160, 204.566], ["M9", 811.000, 12.051], ["M9", 811.000, 18.051],
    ["M9", 811.000, 24.051], ["M9", 804.520, 12.051], ["M9", 804.520, 18.051], ["M9", 804.520, 24.051],
    ["M9", 798.040, 12.051], ["M9", 798.040, 18.051], ["M9", 798.040, 24.051], ["M9", 811.000, 84.257],
    ["M9", 811.000, 90.257], ["M9", 811.000, 96.257], ["M9", 804.520, 84.257], ["M9", 804.520, 90.257],
    ["M9", 804.520, 96.257], ["M9", 798.040, 84.257], ["M9", 798.040, 90.257], ["M9", 798.040, 96.257],
    ["M9", 811.000, 156.463], ["M9", 811.000, 162.463], ["M9", 811.000, 168.463], ["M9", 804.520, 156.463],
    ["M9", 804.520, 162.463], ["M9", 804.520, 168.463], ["M9", 798.040, 156.463], ["M9", 798.040, 162.463],
    ["M9", 798.040, 168.463], ["M9", 811.000, 228.669], ["M9", 811.000, 234.669], ["M9", 811.000, 240.669],
    ["M9", 804.520, 228.669], ["M9", 804.520, 234.669], ["M9", 804.520, 240.669], ["M9", 798.040, 228.669],
    ["M9", 798.040, 234.669], ["M9", 798.040, 240.669], ["M9", 849.880, 48.154], ["M9", 849.880, 54.154],
    ["M9", 849.880, 60.154], ["M9", 843.400, 48.154], ["M9", 843.400, 54.154], ["M9", 843.400, 60.154],
    ["M9", 836.920, 48.154], ["M9", 836.920, 54.154], ["M9", 836.920, 60.154], ["M9", 849.880, 120.360],
    ["M9", 849.880, 126.360], ["M9", 849.880, 132.360], ["M9", 843.400, 120.360], ["M9", 843.400, 126.360],
    ["M9", 843.400, 132.360], ["M9", 836.920, 120.360], ["M9", 836.920, 126.360], ["M9", 836.920, 132.360],
    ["M9", 849.880, 192.566], ["M9", 849.880, 198.566], ["M9", 849.880, 204.566], ["M9", 843.400, 192.566],
    ["M9", 843.400, 198.566], ["M9", 843.400, 204.566], ["M9", 836.920, 192.566], ["M9", 836.920, 198.566],
    ["M9", 836.920, 204.566], ["M9", 882.280, 12.051], ["M9", 882.280, 18.051], ["M9", 882.280, 24.051],
    ["M9", 875.800, 12.051], ["M9", 875.800, 18.051], ["M9", 875.800, 24.051], ["M9", 882.280, 84.257],
    ["M9", 882.280, 90.257], ["M9", 882.280, 96.257], ["M9", 875.800, 84.257], ["M9", 875.800, 90.257],
    ["M9", 875.800, 96.257], ["M9", 882.280, 156.463], ["M9", 882.280, 162.463], ["M9", 882.280, 168.463],
    ["M9", 875.800, 156.463], ["M9", 875.800, 162.463], ["M9", 875.800, 168.463], ["M9", 882.280, 228.669],
    ["M9", 882.280, 234.669], ["M9", 882.280, 240.669], ["M9", 875.800, 228.669], ["M9", 875.800, 234.669],
    ["M9", 875.800, 240.669], ["M9", 921.160, 48.154], ["M9", 921.160, 54.154], ["M9", 921.160, 60.154],
    ["M9", 914.680, 48.154], ["M9", 914.680, 54.154], ["M9", 914.680, 60.154], ["M9", 908.200, 48.154],
    ["M9", 908.200, 54.154], ["M9", 908.200, 60.154], ["M9", 921.160, 120.360], ["M9", 921.160, 126.360],
    ["M9", 921.160, 132.360], ["M9", 914.680, 120.360], ["M9", 914.680, 126.360], ["M9", 914.680, 132.360],
    ["M9", 908.200, 120.360], ["M9", 908.200, 126.360], ["M9", 908.200, 132.360], ["M9", 921.160, 192.566],
    ["M9", 921.160, 198.566], ["M9", 921.160, 204.566], ["M9", 914.680, 192.566], ["M9", 914.680, 198.566],
    ["M9", 914.680, 204.566], ["M9", 908.200, 192.566], ["M9", 908.200, 198.566], ["M9", 908.200, 204.566],
    ["M9", 960.040, 12.051], ["M9", 960.040, 18.051], ["M9", 960.040, 24.051], ["M9", 953.560, 12.051],
    ["M9", 953.560, 18.051], ["M9", 953.560, 24.051], ["M9", 947.080, 12.051], ["M9", 947.080, 18.051],
    ["M9", 947.080, 24.051], ["M9", 960.040, 84.257], ["M9", 960.040, 90.257], ["M9", 960.040, 96.257],
    ["M9", 953.560, 84.257], ["M9", 953.560, 90.257], ["M9", 953.560, 96.257], ["M9", 947.080, 84.257],
    ["M9", 947.080, 90.257], ["M9", 947.080, 96.257], ["M9", 960.040, 156.463], ["M9", 960.040, 162.463],
    ["M9", 960.040, 168.463], ["M9", 953.560, 156.463], ["M9", 953.560, 162.463], ["M9", 953.560, 168.463],
    ["M9", 947.080, 156.463], ["M9", 947.080, 162.463], ["M9", 947.080, 168.463], ["M9", 960.040, 228.669],
    ["M9", 960.040, 234.669], ["M9", 960.040, 240.669], ["M9", 953.560, 228.669], ["M9", 953.560, 234.669],
    ["M9", 953.560, 240.669], ["M9", 947.080, 228.669], ["M9", 947.080, 234.669], ["M9", 947.080, 240.669],
    ["M9", 998.920, 48.154], ["M9", 998.920, 54.154], ["M9", 998.920, 60.154], ["M9", 992.440, 48.154],
    ["M9", 992.440, 54.154], ["M9", 992.440, 60.154], ["M9", 985.960, 48.154], ["M9", 985.960, 54.154],
    ["M9", 985.960, 60.154], ["M9", 998.920, 120.360], ["M9", 998.920, 126.360], ["M9", 998.920, 132.360],
    ["M9", 992.440, 120.360], ["M9", 992.440, 126.360], ["M9", 992.440, 132.360], ["M9", 985.960, 120.360],
    ["M9", 985.960, 126.360], ["M9", 985.960, 132.360], ["M9", 998.920, 192.566], ["M9", 998.920, 198.566],
    ["M9", 998.920, 204.566], ["M9", 992.440, 192.566], ["M9", 992.440, 198.566], ["M9", 992.440, 204.566],
    ["M9", 985.960, 192.566], ["M9", 985.960, 198.566], ["M9", 985.960, 204.566],
]
