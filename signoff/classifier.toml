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
from   = ["rst_n"]
modes  = ["func"]
reason = "synthesis maps the core reset synchronizer's scan bypass into an AO222 with the consensus term rst_in_n & last_n; with scan_mode at 0 its output equals last_n, which equivalence proves, so the raw reset reaches the other registers only through a term that cannot change them"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bump checkerboard of the floorplan note, each bump feeding the M9
# straps of its supply under its 16 um pad. Written by
# flow/classifier/power_sources.py from the final DEF and the bump files of
# the IR estimate (make classifier_power_sources).
[power]
sources.VDD = [
    ["M9", 23.680, 14.475], ["M9", 23.680, 20.475], ["M9", 23.680, 26.475], ["M9", 17.200, 14.475],
    ["M9", 17.200, 20.475], ["M9", 17.200, 26.475], ["M9", 10.720, 14.475], ["M9", 10.720, 20.475],
    ["M9", 10.720, 26.475], ["M9", 23.680, 96.375], ["M9", 23.680, 102.375], ["M9", 23.680, 108.375],
    ["M9", 17.200, 96.375], ["M9", 17.200, 102.375], ["M9", 17.200, 108.375], ["M9", 10.720, 96.375],
    ["M9", 10.720, 102.375], ["M9", 10.720, 108.375], ["M9", 23.680, 178.275], ["M9", 23.680, 184.275],
    ["M9", 23.680, 190.275], ["M9", 17.200, 178.275], ["M9", 17.200, 184.275], ["M9", 17.200, 190.275],
    ["M9", 10.720, 178.275], ["M9", 10.720, 184.275], ["M9", 10.720, 190.275], ["M9", 62.560, 55.425],
    ["M9", 62.560, 61.425], ["M9", 62.560, 67.425], ["M9", 56.080, 55.425], ["M9", 56.080, 61.425],
    ["M9", 56.080, 67.425], ["M9", 49.600, 55.425], ["M9", 49.600, 61.425], ["M9", 49.600, 67.425],
    ["M9", 62.560, 137.325], ["M9", 62.560, 143.325], ["M9", 62.560, 149.325], ["M9", 56.080, 137.325],
    ["M9", 56.080, 143.325], ["M9", 56.080, 149.325], ["M9", 49.600, 137.325], ["M9", 49.600, 143.325],
    ["M9", 49.600, 149.325], ["M9", 62.560, 219.225], ["M9", 62.560, 225.225], ["M9", 62.560, 231.225],
    ["M9", 56.080, 219.225], ["M9", 56.080, 225.225], ["M9", 56.080, 231.225], ["M9", 49.600, 219.225],
    ["M9", 49.600, 225.225], ["M9", 49.600, 231.225], ["M9", 101.440, 14.475], ["M9", 101.440, 20.475],
    ["M9", 101.440, 26.475], ["M9", 94.960, 14.475], ["M9", 94.960, 20.475], ["M9", 94.960, 26.475],
    ["M9", 88.480, 14.475], ["M9", 88.480, 20.475], ["M9", 88.480, 26.475], ["M9", 101.440, 96.375],
    ["M9", 101.440, 102.375], ["M9", 101.440, 108.375], ["M9", 94.960, 96.375], ["M9", 94.960, 102.375],
    ["M9", 94.960, 108.375], ["M9", 88.480, 96.375], ["M9", 88.480, 102.375], ["M9", 88.480, 108.375],
    ["M9", 101.440, 178.275], ["M9", 101.440, 184.275], ["M9", 101.440, 190.275], ["M9", 94.960, 178.275],
    ["M9", 94.960, 184.275], ["M9", 94.960, 190.275], ["M9", 88.480, 178.275], ["M9", 88.480, 184.275],
    ["M9", 88.480, 190.275], ["M9", 140.320, 55.425], ["M9", 140.320, 61.425], ["M9", 140.320, 67.425],
    ["M9", 133.840, 55.425], ["M9", 133.840, 61.425], ["M9", 133.840, 67.425], ["M9", 127.360, 55.425],
    ["M9", 127.360, 61.425], ["M9", 127.360, 67.425], ["M9", 140.320, 137.325], ["M9", 140.320, 143.325],
    ["M9", 140.320, 149.325], ["M9", 133.840, 137.325], ["M9", 133.840, 143.325], ["M9", 133.840, 149.325],
    ["M9", 127.360, 137.325], ["M9", 127.360, 143.325], ["M9", 127.360, 149.325], ["M9", 140.320, 219.225],
    ["M9", 140.320, 225.225], ["M9", 140.320, 231.225], ["M9", 133.840, 219.225], ["M9", 133.840, 225.225],
    ["M9", 133.840, 231.225], ["M9", 127.360, 219.225], ["M9", 127.360, 225.225], ["M9", 127.360, 231.225],
    ["M9", 172.720, 14.475], ["M9", 172.720, 20.475], ["M9", 172.720, 26.475], ["M9", 166.240, 14.475],
    ["M9", 166.240, 20.475], ["M9", 166.240, 26.475], ["M9", 172.720, 96.375], ["M9", 172.720, 102.375],
    ["M9", 172.720, 108.375], ["M9", 166.240, 96.375], ["M9", 166.240, 102.375], ["M9", 166.240, 108.375],
    ["M9", 172.720, 178.275], ["M9", 172.720, 184.275], ["M9", 172.720, 190.275], ["M9", 166.240, 178.275],
    ["M9", 166.240, 184.275], ["M9", 166.240, 190.275], ["M9", 211.600, 55.425], ["M9", 211.600, 61.425],
    ["M9", 211.600, 67.425], ["M9", 205.120, 55.425], ["M9", 205.120, 61.425], ["M9", 205.120, 67.425],
    ["M9", 211.600, 137.325], ["M9", 211.600, 143.325], ["M9", 211.600, 149.325], ["M9", 205.120, 137.325],
    ["M9", 205.120, 143.325], ["M9", 205.120, 149.325], ["M9", 211.600, 219.225], ["M9", 211.600, 225.225],
    ["M9", 211.600, 231.225], ["M9", 205.120, 219.225], ["M9", 205.120, 225.225], ["M9", 205.120, 231.225],
    ["M9", 250.480, 14.475], ["M9", 250.480, 20.475], ["M9", 250.480, 26.475], ["M9", 244.000, 14.475],
    ["M9", 244.000, 20.475], ["M9", 244.000, 26.475], ["M9", 237.520, 14.475], ["M9", 237.520, 20.475],
    ["M9", 237.520, 26.475], ["M9", 250.480, 96.375], ["M9", 250.480, 102.375], ["M9", 250.480, 108.375],
    ["M9", 244.000, 96.375], ["M9", 244.000, 102.375], ["M9", 244.000, 108.375], ["M9", 237.520, 96.375],
    ["M9", 237.520, 102.375], ["M9", 237.520, 108.375], ["M9", 250.480, 178.275], ["M9", 250.480, 184.275],
    ["M9", 250.480, 190.275], ["M9", 244.000, 178.275], ["M9", 244.000, 184.275], ["M9", 244.000, 190.275],
    ["M9", 237.520, 178.275], ["M9", 237.520, 184.275], ["M9", 237.520, 190.275], ["M9", 289.360, 55.425],
    ["M9", 289.360, 61.425], ["M9", 289.360, 67.425], ["M9", 282.880, 55.425], ["M9", 282.880, 61.425],
    ["M9", 282.880, 67.425], ["M9", 276.400, 55.425], ["M9", 276.400, 61.425], ["M9", 276.400, 67.425],
    ["M9", 289.360, 137.325], ["M9", 289.360, 143.325], ["M9", 289.360, 149.325], ["M9", 282.880, 137.325],
    ["M9", 282.880, 143.325], ["M9", 282.880, 149.325], ["M9", 276.400, 137.325], ["M9", 276.400, 143.325],
    ["M9", 276.400, 149.325], ["M9", 289.360, 219.225], ["M9", 289.360, 225.225], ["M9", 289.360, 231.225],
    ["M9", 282.880, 219.225], ["M9", 282.880, 225.225], ["M9", 282.880, 231.225], ["M9", 276.400, 219.225],
    ["M9", 276.400, 225.225], ["M9", 276.400, 231.225], ["M9", 328.240, 14.475], ["M9", 328.240, 20.475],
    ["M9", 328.240, 26.475], ["M9", 321.760, 14.475], ["M9", 321.760, 20.475], ["M9", 321.760, 26.475],
    ["M9", 315.280, 14.475], ["M9", 315.280, 20.475], ["M9", 315.280, 26.475], ["M9", 328.240, 96.375],
    ["M9", 328.240, 102.375], ["M9", 328.240, 108.375], ["M9", 321.760, 96.375], ["M9", 321.760, 102.375],
    ["M9", 321.760, 108.375], ["M9", 315.280, 96.375], ["M9", 315.280, 102.375], ["M9", 315.280, 108.375],
    ["M9", 328.240, 178.275], ["M9", 328.240, 184.275], ["M9", 328.240, 190.275], ["M9", 321.760, 178.275],
    ["M9", 321.760, 184.275], ["M9", 321.760, 190.275], ["M9", 315.280, 178.275], ["M9", 315.280, 184.275],
    ["M9", 315.280, 190.275], ["M9", 367.120, 55.425], ["M9", 367.120, 61.425], ["M9", 367.120, 67.425],
    ["M9", 360.640, 55.425], ["M9", 360.640, 61.425], ["M9", 360.640, 67.425], ["M9", 354.160, 55.425],
    ["M9", 354.160, 61.425], ["M9", 354.160, 67.425], ["M9", 367.120, 137.325], ["M9", 367.120, 143.325],
    ["M9", 367.120, 149.325], ["M9", 360.640, 137.325], ["M9", 360.640, 143.325], ["M9", 360.640, 149.325],
    ["M9", 354.160, 137.325], ["M9", 354.160, 143.325], ["M9", 354.160, 149.325], ["M9", 367.120, 219.225],
    ["M9", 367.120, 225.225], ["M9", 367.120, 231.225], ["M9", 360.640, 219.225], ["M9", 360.640, 225.225],
    ["M9", 360.640, 231.225], ["M9", 354.160, 219.225], ["M9", 354.160, 225.225], ["M9", 354.160, 231.225],
    ["M9", 399.520, 14.475], ["M9", 399.520, 20.475], ["M9", 399.520, 26.475], ["M9", 393.040, 14.475],
    ["M9", 393.040, 20.475], ["M9", 393.040, 26.475], ["M9", 399.520, 96.375], ["M9", 399.520, 102.375],
    ["M9", 399.520, 108.375], ["M9", 393.040, 96.375], ["M9", 393.040, 102.375], ["M9", 393.040, 108.375],
    ["M9", 399.520, 178.275], ["M9", 399.520, 184.275], ["M9", 399.520, 190.275], ["M9", 393.040, 178.275],
    ["M9", 393.040, 184.275], ["M9", 393.040, 190.275], ["M9", 438.400, 55.425], ["M9", 438.400, 61.425],
    ["M9", 438.400, 67.425], ["M9", 431.920, 55.425], ["M9", 431.920, 61.425], ["M9", 431.920, 67.425],
    ["M9", 438.400, 137.325], ["M9", 438.400, 143.325], ["M9", 438.400, 149.325], ["M9", 431.920, 137.325],
    ["M9", 431.920, 143.325], ["M9", 431.920, 149.325], ["M9", 438.400, 219.225], ["M9", 438.400, 225.225],
    ["M9", 438.400, 231.225], ["M9", 431.920, 219.225], ["M9", 431.920, 225.225], ["M9", 431.920, 231.225],
    ["M9", 477.280, 14.475], ["M9", 477.280, 20.475], ["M9", 477.280, 26.475], ["M9", 470.800, 14.475],
    ["M9", 470.800, 20.475], ["M9", 470.800, 26.475], ["M9", 464.320, 14.475], ["M9", 464.320, 20.475],
    ["M9", 464.320, 26.475], ["M9", 477.280, 96.375], ["M9", 477.280, 102.375], ["M9", 477.280, 108.375],
    ["M9", 470.800, 96.375], ["M9", 470.800, 102.375], ["M9", 470.800, 108.375], ["M9", 464.320, 96.375],
    ["M9", 464.320, 102.375], ["M9", 464.320, 108.375], ["M9", 477.280, 178.275], ["M9", 477.280, 184.275],
    ["M9", 477.280, 190.275], ["M9", 470.800, 178.275], ["M9", 470.800, 184.275], ["M9", 470.800, 190.275],
    ["M9", 464.320, 178.275], ["M9", 464.320, 184.275], ["M9", 464.320, 190.275], ["M9", 516.160, 55.425],
    ["M9", 516.160, 61.425], ["M9", 516.160, 67.425], ["M9", 509.680, 55.425], ["M9", 509.680, 61.425],
    ["M9", 509.680, 67.425], ["M9", 503.200, 55.425], ["M9", 503.200, 61.425], ["M9", 503.200, 67.425],
    ["M9", 516.160, 137.325], ["M9", 516.160, 143.325], ["M9", 516.160, 149.325], ["M9", 509.680, 137.325],
    ["M9", 509.680, 143.325], ["M9", 509.680, 149.325], ["M9", 503.200, 137.325], ["M9", 503.200, 143.325],
    ["M9", 503.200, 149.325], ["M9", 516.160, 219.225], ["M9", 516.160, 225.225], ["M9", 516.160, 231.225],
    ["M9", 509.680, 219.225], ["M9", 509.680, 225.225], ["M9", 509.680, 231.225], ["M9", 503.200, 219.225],
    ["M9", 503.200, 225.225], ["M9", 503.200, 231.225], ["M9", 555.040, 14.475], ["M9", 555.040, 20.475],
    ["M9", 555.040, 26.475], ["M9", 548.560, 14.475], ["M9", 548.560, 20.475], ["M9", 548.560, 26.475],
    ["M9", 542.080, 14.475], ["M9", 542.080, 20.475], ["M9", 542.080, 26.475], ["M9", 555.040, 96.375],
    ["M9", 555.040, 102.375], ["M9", 555.040, 108.375], ["M9", 548.560, 96.375], ["M9", 548.560, 102.375],
    ["M9", 548.560, 108.375], ["M9", 542.080, 96.375], ["M9", 542.080, 102.375], ["M9", 542.080, 108.375],
    ["M9", 555.040, 178.275], ["M9", 555.040, 184.275], ["M9", 555.040, 190.275], ["M9", 548.560, 178.275],
    ["M9", 548.560, 184.275], ["M9", 548.560, 190.275], ["M9", 542.080, 178.275], ["M9", 542.080, 184.275],
    ["M9", 542.080, 190.275], ["M9", 593.920, 55.425], ["M9", 593.920, 61.425], ["M9", 593.920, 67.425],
    ["M9", 587.440, 55.425], ["M9", 587.440, 61.425], ["M9", 587.440, 67.425], ["M9", 580.960, 55.425],
    ["M9", 580.960, 61.425], ["M9", 580.960, 67.425], ["M9", 593.920, 137.325], ["M9", 593.920, 143.325],
    ["M9", 593.920, 149.325], ["M9", 587.440, 137.325], ["M9", 587.440, 143.325], ["M9", 587.440, 149.325],
    ["M9", 580.960, 137.325], ["M9", 580.960, 143.325], ["M9", 580.960, 149.325], ["M9", 593.920, 219.225],
    ["M9", 593.920, 225.225], ["M9", 593.920, 231.225], ["M9", 587.440, 219.225], ["M9", 587.440, 225.225],
    ["M9", 587.440, 231.225], ["M9", 580.960, 219.225], ["M9", 580.960, 225.225], ["M9", 580.960, 231.225],
    ["M9", 626.320, 14.475], ["M9", 626.320, 20.475], ["M9", 626.320, 26.475], ["M9", 619.840, 14.475],
    ["M9", 619.840, 20.475], ["M9", 619.840, 26.475], ["M9", 626.320, 96.375], ["M9", 626.320, 102.375],
    ["M9", 626.320, 108.375], ["M9", 619.840, 96.375], ["M9", 619.840, 102.375], ["M9", 619.840, 108.375],
    ["M9", 626.320, 178.275], ["M9", 626.320, 184.275], ["M9", 626.320, 190.275], ["M9", 619.840, 178.275],
    ["M9", 619.840, 184.275], ["M9", 619.840, 190.275], ["M9", 665.200, 55.425], ["M9", 665.200, 61.425],
    ["M9", 665.200, 67.425], ["M9", 658.720, 55.425], ["M9", 658.720, 61.425], ["M9", 658.720, 67.425],
    ["M9", 665.200, 137.325], ["M9", 665.200, 143.325], ["M9", 665.200, 149.325], ["M9", 658.720, 137.325],
    ["M9", 658.720, 143.325], ["M9", 658.720, 149.325], ["M9", 665.200, 219.225], ["M9", 665.200, 225.225],
    ["M9", 665.200, 231.225], ["M9", 658.720, 219.225], ["M9", 658.720, 225.225], ["M9", 658.720, 231.225],
    ["M9", 704.080, 14.475], ["M9", 704.080, 20.475], ["M9", 704.080, 26.475], ["M9", 697.600, 14.475],
    ["M9", 697.600, 20.475], ["M9", 697.600, 26.475], ["M9", 691.120, 14.475], ["M9", 691.120, 20.475],
    ["M9", 691.120, 26.475], ["M9", 704.080, 96.375], ["M9", 704.080, 102.375], ["M9", 704.080, 108.375],
    ["M9", 697.600, 96.375], ["M9", 697.600, 102.375], ["M9", 697.600, 108.375], ["M9", 691.120, 96.375],
    ["M9", 691.120, 102.375], ["M9", 691.120, 108.375], ["M9", 704.080, 178.275], ["M9", 704.080, 184.275],
    ["M9", 704.080, 190.275], ["M9", 697.600, 178.275], ["M9", 697.600, 184.275], ["M9", 697.600, 190.275],
    ["M9", 691.120, 178.275], ["M9", 691.120, 184.275], ["M9", 691.120, 190.275], ["M9", 742.960, 55.425],
    ["M9", 742.960, 61.425], ["M9", 742.960, 67.425], ["M9", 736.480, 55.425], ["M9", 736.480, 61.425],
    ["M9", 736.480, 67.425], ["M9", 730.000, 55.425], ["M9", 730.000, 61.425], ["M9", 730.000, 67.425],
    ["M9", 742.960, 137.325], ["M9", 742.960, 143.325], ["M9", 742.960, 149.325], ["M9", 736.480, 137.325],
    ["M9", 736.480, 143.325], ["M9", 736.480, 149.325], ["M9", 730.000, 137.325], ["M9", 730.000, 143.325],
    ["M9", 730.000, 149.325], ["M9", 742.960, 219.225], ["M9", 742.960, 225.225], ["M9", 742.960, 231.225],
    ["M9", 736.480, 219.225], ["M9", 736.480, 225.225], ["M9", 736.480, 231.225], ["M9", 730.000, 219.225],
    ["M9", 730.000, 225.225], ["M9", 730.000, 231.225], ["M9", 781.840, 14.475], ["M9", 781.840, 20.475],
    ["M9", 781.840, 26.475], ["M9", 775.360, 14.475], ["M9", 775.360, 20.475], ["M9", 775.360, 26.475],
    ["M9", 768.880, 14.475], ["M9", 768.880, 20.475], ["M9", 768.880, 26.475], ["M9", 781.840, 96.375],
    ["M9", 781.840, 102.375], ["M9", 781.840, 108.375], ["M9", 775.360, 96.375], ["M9", 775.360, 102.375],
    ["M9", 775.360, 108.375], ["M9", 768.880, 96.375], ["M9", 768.880, 102.375], ["M9", 768.880, 108.375],
    ["M9", 781.840, 178.275], ["M9", 781.840, 184.275], ["M9", 781.840, 190.275], ["M9", 775.360, 178.275],
    ["M9", 775.360, 184.275], ["M9", 775.360, 190.275], ["M9", 768.880, 178.275], ["M9", 768.880, 184.275],
    ["M9", 768.880, 190.275], ["M9", 820.720, 55.425], ["M9", 820.720, 61.425], ["M9", 820.720, 67.425],
    ["M9", 814.240, 55.425], ["M9", 814.240, 61.425], ["M9", 814.240, 67.425], ["M9", 807.760, 55.425],
    ["M9", 807.760, 61.425], ["M9", 807.760, 67.425], ["M9", 820.720, 137.325], ["M9", 820.720, 143.325],
    ["M9", 820.720, 149.325], ["M9", 814.240, 137.325], ["M9", 814.240, 143.325], ["M9", 814.240, 149.325],
    ["M9", 807.760, 137.325], ["M9", 807.760, 143.325], ["M9", 807.760, 149.325], ["M9", 820.720, 219.225],
    ["M9", 820.720, 225.225], ["M9", 820.720, 231.225], ["M9", 814.240, 219.225], ["M9", 814.240, 225.225],
    ["M9", 814.240, 231.225], ["M9", 807.760, 219.225], ["M9", 807.760, 225.225], ["M9", 807.760, 231.225],
    ["M9", 853.120, 14.475], ["M9", 853.120, 20.475], ["M9", 853.120, 26.475], ["M9", 846.640, 14.475],
    ["M9", 846.640, 20.475], ["M9", 846.640, 26.475], ["M9", 853.120, 96.375], ["M9", 853.120, 102.375],
    ["M9", 853.120, 108.375], ["M9", 846.640, 96.375], ["M9", 846.640, 102.375], ["M9", 846.640, 108.375],
    ["M9", 853.120, 178.275], ["M9", 853.120, 184.275], ["M9", 853.120, 190.275], ["M9", 846.640, 178.275],
    ["M9", 846.640, 184.275], ["M9", 846.640, 190.275], ["M9", 892.000, 55.425], ["M9", 892.000, 61.425],
    ["M9", 892.000, 67.425], ["M9", 885.520, 55.425], ["M9", 885.520, 61.425], ["M9", 885.520, 67.425],
    ["M9", 892.000, 137.325], ["M9", 892.000, 143.325], ["M9", 892.000, 149.325], ["M9", 885.520, 137.325],
    ["M9", 885.520, 143.325], ["M9", 885.520, 149.325], ["M9", 892.000, 219.225], ["M9", 892.000, 225.225],
    ["M9", 892.000, 231.225], ["M9", 885.520, 219.225], ["M9", 885.520, 225.225], ["M9", 885.520, 231.225],
    ["M9", 930.880, 14.475], ["M9", 930.880, 20.475], ["M9", 930.880, 26.475], ["M9", 924.400, 14.475],
    ["M9", 924.400, 20.475], ["M9", 924.400, 26.475], ["M9", 917.920, 14.475], ["M9", 917.920, 20.475],
    ["M9", 917.920, 26.475], ["M9", 930.880, 96.375], ["M9", 930.880, 102.375], ["M9", 930.880, 108.375],
    ["M9", 924.400, 96.375], ["M9", 924.400, 102.375], ["M9", 924.400, 108.375], ["M9", 917.920, 96.375],
    ["M9", 917.920, 102.375], ["M9", 917.920, 108.375], ["M9", 930.880, 178.275], ["M9", 930.880, 184.275],
    ["M9", 930.880, 190.275], ["M9", 924.400, 178.275], ["M9", 924.400, 184.275], ["M9", 924.400, 190.275],
    ["M9", 917.920, 178.275], ["M9", 917.920, 184.275], ["M9", 917.920, 190.275], ["M9", 969.760, 55.425],
    ["M9", 969.760, 61.425], ["M9", 969.760, 67.425], ["M9", 963.280, 55.425], ["M9", 963.280, 61.425],
    ["M9", 963.280, 67.425], ["M9", 956.800, 55.425], ["M9", 956.800, 61.425], ["M9", 956.800, 67.425],
    ["M9", 969.760, 137.325], ["M9", 969.760, 143.325], ["M9", 969.760, 149.325], ["M9", 963.280, 137.325],
    ["M9", 963.280, 143.325], ["M9", 963.280, 149.325], ["M9", 956.800, 137.325], ["M9", 956.800, 143.325],
    ["M9", 956.800, 149.325], ["M9", 969.760, 219.225], ["M9", 969.760, 225.225], ["M9", 969.760, 231.225],
    ["M9", 963.280, 219.225], ["M9", 963.280, 225.225], ["M9", 963.280, 231.225], ["M9", 956.800, 219.225],
    ["M9", 956.800, 225.225], ["M9", 956.800, 231.225],
]
sources.VSS = [
    ["M9", 26.920, 55.425], ["M9", 26.920, 61.425], ["M9", 26.920, 67.425], ["M9", 20.440, 55.425],
    ["M9", 20.440, 61.425], ["M9", 20.440, 67.425], ["M9", 13.960, 55.425], ["M9", 13.960, 61.425],
    ["M9", 13.960, 67.425], ["M9", 26.920, 137.325], ["M9", 26.920, 143.325], ["M9", 26.920, 149.325],
    ["M9", 20.440, 137.325], ["M9", 20.440, 143.325], ["M9", 20.440, 149.325], ["M9", 13.960, 137.325],
    ["M9", 13.960, 143.325], ["M9", 13.960, 149.325], ["M9", 26.920, 219.225], ["M9", 26.920, 225.225],
    ["M9", 26.920, 231.225], ["M9", 20.440, 219.225], ["M9", 20.440, 225.225], ["M9", 20.440, 231.225],
    ["M9", 13.960, 219.225], ["M9", 13.960, 225.225], ["M9", 13.960, 231.225], ["M9", 59.320, 14.475],
    ["M9", 59.320, 20.475], ["M9", 59.320, 26.475], ["M9", 52.840, 14.475], ["M9", 52.840, 20.475],
    ["M9", 52.840, 26.475], ["M9", 59.320, 96.375], ["M9", 59.320, 102.375], ["M9", 59.320, 108.375],
    ["M9", 52.840, 96.375], ["M9", 52.840, 102.375], ["M9", 52.840, 108.375], ["M9", 59.320, 178.275],
    ["M9", 59.320, 184.275], ["M9", 59.320, 190.275], ["M9", 52.840, 178.275], ["M9", 52.840, 184.275],
    ["M9", 52.840, 190.275], ["M9", 98.200, 55.425], ["M9", 98.200, 61.425], ["M9", 98.200, 67.425],
    ["M9", 91.720, 55.425], ["M9", 91.720, 61.425], ["M9", 91.720, 67.425], ["M9", 98.200, 137.325],
    ["M9", 98.200, 143.325], ["M9", 98.200, 149.325], ["M9", 91.720, 137.325], ["M9", 91.720, 143.325],
    ["M9", 91.720, 149.325], ["M9", 98.200, 219.225], ["M9", 98.200, 225.225], ["M9", 98.200, 231.225],
    ["M9", 91.720, 219.225], ["M9", 91.720, 225.225], ["M9", 91.720, 231.225], ["M9", 137.080, 14.475],
    ["M9", 137.080, 20.475], ["M9", 137.080, 26.475], ["M9", 130.600, 14.475], ["M9", 130.600, 20.475],
    ["M9", 130.600, 26.475], ["M9", 124.120, 14.475], ["M9", 124.120, 20.475], ["M9", 124.120, 26.475],
    ["M9", 137.080, 96.375], ["M9", 137.080, 102.375], ["M9", 137.080, 108.375], ["M9", 130.600, 96.375],
    ["M9", 130.600, 102.375], ["M9", 130.600, 108.375], ["M9", 124.120, 96.375], ["M9", 124.120, 102.375],
    ["M9", 124.120, 108.375], ["M9", 137.080, 178.275], ["M9", 137.080, 184.275], ["M9", 137.080, 190.275],
    ["M9", 130.600, 178.275], ["M9", 130.600, 184.275], ["M9", 130.600, 190.275], ["M9", 124.120, 178.275],
    ["M9", 124.120, 184.275], ["M9", 124.120, 190.275], ["M9", 175.960, 55.425], ["M9", 175.960, 61.425],
    ["M9", 175.960, 67.425], ["M9", 169.480, 55.425], ["M9", 169.480, 61.425], ["M9", 169.480, 67.425],
    ["M9", 163.000, 55.425], ["M9", 163.000, 61.425], ["M9", 163.000, 67.425], ["M9", 175.960, 137.325],
    ["M9", 175.960, 143.325], ["M9", 175.960, 149.325], ["M9", 169.480, 137.325], ["M9", 169.480, 143.325],
    ["M9", 169.480, 149.325], ["M9", 163.000, 137.325], ["M9", 163.000, 143.325], ["M9", 163.000, 149.325],
    ["M9", 175.960, 219.225], ["M9", 175.960, 225.225], ["M9", 175.960, 231.225], ["M9", 169.480, 219.225],
    ["M9", 169.480, 225.225], ["M9", 169.480, 231.225], ["M9", 163.000, 219.225], ["M9", 163.000, 225.225],
    ["M9", 163.000, 231.225], ["M9", 214.840, 14.475], ["M9", 214.840, 20.475], ["M9", 214.840, 26.475],
    ["M9", 208.360, 14.475], ["M9", 208.360, 20.475], ["M9", 208.360, 26.475], ["M9", 201.880, 14.475],
    ["M9", 201.880, 20.475], ["M9", 201.880, 26.475], ["M9", 214.840, 96.375], ["M9", 214.840, 102.375],
    ["M9", 214.840, 108.375], ["M9", 208.360, 96.375], ["M9", 208.360, 102.375], ["M9", 208.360, 108.375],
    ["M9", 201.880, 96.375], ["M9", 201.880, 102.375], ["M9", 201.880, 108.375], ["M9", 214.840, 178.275],
    ["M9", 214.840, 184.275], ["M9", 214.840, 190.275], ["M9", 208.360, 178.275], ["M9", 208.360, 184.275],
    ["M9", 208.360, 190.275], ["M9", 201.880, 178.275], ["M9", 201.880, 184.275], ["M9", 201.880, 190.275],
    ["M9", 253.720, 55.425], ["M9", 253.720, 61.425], ["M9", 253.720, 67.425], ["M9", 247.240, 55.425],
    ["M9", 247.240, 61.425], ["M9", 247.240, 67.425], ["M9", 240.760, 55.425], ["M9", 240.760, 61.425],
    ["M9", 240.760, 67.425], ["M9", 253.720, 137.325], ["M9", 253.720, 143.325], ["M9", 253.720, 149.325],
    ["M9", 247.240, 137.325], ["M9", 247.240, 143.325], ["M9", 247.240, 149.325], ["M9", 240.760, 137.325],
    ["M9", 240.760, 143.325], ["M9", 240.760, 149.325], ["M9", 253.720, 219.225], ["M9", 253.720, 225.225],
    ["M9", 253.720, 231.225], ["M9", 247.240, 219.225], ["M9", 247.240, 225.225], ["M9", 247.240, 231.225],
    ["M9", 240.760, 219.225], ["M9", 240.760, 225.225], ["M9", 240.760, 231.225], ["M9", 286.120, 14.475],
    ["M9", 286.120, 20.475], ["M9", 286.120, 26.475], ["M9", 279.640, 14.475], ["M9", 279.640, 20.475],
    ["M9", 279.640, 26.475], ["M9", 286.120, 96.375], ["M9", 286.120, 102.375], ["M9", 286.120, 108.375],
    ["M9", 279.640, 96.375], ["M9", 279.640, 102.375], ["M9", 279.640, 108.375], ["M9", 286.120, 178.275],
    ["M9", 286.120, 184.275], ["M9", 286.120, 190.275], ["M9", 279.640, 178.275], ["M9", 279.640, 184.275],
    ["M9", 279.640, 190.275], ["M9", 325.000, 55.425], ["M9", 325.000, 61.425], ["M9", 325.000, 67.425],
    ["M9", 318.520, 55.425], ["M9", 318.520, 61.425], ["M9", 318.520, 67.425], ["M9", 325.000, 137.325],
    ["M9", 325.000, 143.325], ["M9", 325.000, 149.325], ["M9", 318.520, 137.325], ["M9", 318.520, 143.325],
    ["M9", 318.520, 149.325], ["M9", 325.000, 219.225], ["M9", 325.000, 225.225], ["M9", 325.000, 231.225],
    ["M9", 318.520, 219.225], ["M9", 318.520, 225.225], ["M9", 318.520, 231.225], ["M9", 363.880, 14.475],
    ["M9", 363.880, 20.475], ["M9", 363.880, 26.475], ["M9", 357.400, 14.475], ["M9", 357.400, 20.475],
    ["M9", 357.400, 26.475], ["M9", 350.920, 14.475], ["M9", 350.920, 20.475], ["M9", 350.920, 26.475],
    ["M9", 363.880, 96.375], ["M9", 363.880, 102.375], ["M9", 363.880, 108.375], ["M9", 357.400, 96.375],
    ["M9", 357.400, 102.375], ["M9", 357.400, 108.375], ["M9", 350.920, 96.375], ["M9", 350.920, 102.375],
    ["M9", 350.920, 108.375], ["M9", 363.880, 178.275], ["M9", 363.880, 184.275], ["M9", 363.880, 190.275],
    ["M9", 357.400, 178.275], ["M9", 357.400, 184.275], ["M9", 357.400, 190.275], ["M9", 350.920, 178.275],
    ["M9", 350.920, 184.275], ["M9", 350.920, 190.275], ["M9", 402.760, 55.425], ["M9", 402.760, 61.425],
    ["M9", 402.760, 67.425], ["M9", 396.280, 55.425], ["M9", 396.280, 61.425], ["M9", 396.280, 67.425],
    ["M9", 389.800, 55.425], ["M9", 389.800, 61.425], ["M9", 389.800, 67.425], ["M9", 402.760, 137.325],
    ["M9", 402.760, 143.325], ["M9", 402.760, 149.325], ["M9", 396.280, 137.325], ["M9", 396.280, 143.325],
    ["M9", 396.280, 149.325], ["M9", 389.800, 137.325], ["M9", 389.800, 143.325], ["M9", 389.800, 149.325],
    ["M9", 402.760, 219.225], ["M9", 402.760, 225.225], ["M9", 402.760, 231.225], ["M9", 396.280, 219.225],
    ["M9", 396.280, 225.225], ["M9", 396.280, 231.225], ["M9", 389.800, 219.225], ["M9", 389.800, 225.225],
    ["M9", 389.800, 231.225], ["M9", 441.640, 14.475], ["M9", 441.640, 20.475], ["M9", 441.640, 26.475],
    ["M9", 435.160, 14.475], ["M9", 435.160, 20.475], ["M9", 435.160, 26.475], ["M9", 428.680, 14.475],
    ["M9", 428.680, 20.475], ["M9", 428.680, 26.475], ["M9", 441.640, 96.375], ["M9", 441.640, 102.375],
    ["M9", 441.640, 108.375], ["M9", 435.160, 96.375], ["M9", 435.160, 102.375], ["M9", 435.160, 108.375],
    ["M9", 428.680, 96.375], ["M9", 428.680, 102.375], ["M9", 428.680, 108.375], ["M9", 441.640, 178.275],
    ["M9", 441.640, 184.275], ["M9", 441.640, 190.275], ["M9", 435.160, 178.275], ["M9", 435.160, 184.275],
    ["M9", 435.160, 190.275], ["M9", 428.680, 178.275], ["M9", 428.680, 184.275], ["M9", 428.680, 190.275],
    ["M9", 480.520, 55.425], ["M9", 480.520, 61.425], ["M9", 480.520, 67.425], ["M9", 474.040, 55.425],
    ["M9", 474.040, 61.425], ["M9", 474.040, 67.425], ["M9", 467.560, 55.425], ["M9", 467.560, 61.425],
    ["M9", 467.560, 67.425], ["M9", 480.520, 137.325], ["M9", 480.520, 143.325], ["M9", 480.520, 149.325],
    ["M9", 474.040, 137.325], ["M9", 474.040, 143.325], ["M9", 474.040, 149.325], ["M9", 467.560, 137.325],
    ["M9", 467.560, 143.325], ["M9", 467.560, 149.325], ["M9", 480.520, 219.225], ["M9", 480.520, 225.225],
    ["M9", 480.520, 231.225], ["M9", 474.040, 219.225], ["M9", 474.040, 225.225], ["M9", 474.040, 231.225],
    ["M9", 467.560, 219.225], ["M9", 467.560, 225.225], ["M9", 467.560, 231.225], ["M9", 512.920, 14.475],
    ["M9", 512.920, 20.475], ["M9", 512.920, 26.475], ["M9", 506.440, 14.475], ["M9", 506.440, 20.475],
    ["M9", 506.440, 26.475], ["M9", 512.920, 96.375], ["M9", 512.920, 102.375], ["M9", 512.920, 108.375],
    ["M9", 506.440, 96.375], ["M9", 506.440, 102.375], ["M9", 506.440, 108.375], ["M9", 512.920, 178.275],
    ["M9", 512.920, 184.275], ["M9", 512.920, 190.275], ["M9", 506.440, 178.275], ["M9", 506.440, 184.275],
    ["M9", 506.440, 190.275], ["M9", 551.800, 55.425], ["M9", 551.800, 61.425], ["M9", 551.800, 67.425],
    ["M9", 545.320, 55.425], ["M9", 545.320, 61.425], ["M9", 545.320, 67.425], ["M9", 551.800, 137.325],
    ["M9", 551.800, 143.325], ["M9", 551.800, 149.325], ["M9", 545.320, 137.325], ["M9", 545.320, 143.325],
    ["M9", 545.320, 149.325], ["M9", 551.800, 219.225], ["M9", 551.800, 225.225], ["M9", 551.800, 231.225],
    ["M9", 545.320, 219.225], ["M9", 545.320, 225.225], ["M9", 545.320, 231.225], ["M9", 590.680, 14.475],
    ["M9", 590.680, 20.475], ["M9", 590.680, 26.475], ["M9", 584.200, 14.475], ["M9", 584.200, 20.475],
    ["M9", 584.200, 26.475], ["M9", 577.720, 14.475], ["M9", 577.720, 20.475], ["M9", 577.720, 26.475],
    ["M9", 590.680, 96.375], ["M9", 590.680, 102.375], ["M9", 590.680, 108.375], ["M9", 584.200, 96.375],
    ["M9", 584.200, 102.375], ["M9", 584.200, 108.375], ["M9", 577.720, 96.375], ["M9", 577.720, 102.375],
    ["M9", 577.720, 108.375], ["M9", 590.680, 178.275], ["M9", 590.680, 184.275], ["M9", 590.680, 190.275],
    ["M9", 584.200, 178.275], ["M9", 584.200, 184.275], ["M9", 584.200, 190.275], ["M9", 577.720, 178.275],
    ["M9", 577.720, 184.275], ["M9", 577.720, 190.275], ["M9", 629.560, 55.425], ["M9", 629.560, 61.425],
    ["M9", 629.560, 67.425], ["M9", 623.080, 55.425], ["M9", 623.080, 61.425], ["M9", 623.080, 67.425],
    ["M9", 616.600, 55.425], ["M9", 616.600, 61.425], ["M9", 616.600, 67.425], ["M9", 629.560, 137.325],
    ["M9", 629.560, 143.325], ["M9", 629.560, 149.325], ["M9", 623.080, 137.325], ["M9", 623.080, 143.325],
    ["M9", 623.080, 149.325], ["M9", 616.600, 137.325], ["M9", 616.600, 143.325], ["M9", 616.600, 149.325],
    ["M9", 629.560, 219.225], ["M9", 629.560, 225.225], ["M9", 629.560, 231.225], ["M9", 623.080, 219.225],
    ["M9", 623.080, 225.225], ["M9", 623.080, 231.225], ["M9", 616.600, 219.225], ["M9", 616.600, 225.225],
    ["M9", 616.600, 231.225], ["M9", 668.440, 14.475], ["M9", 668.440, 20.475], ["M9", 668.440, 26.475],
    ["M9", 661.960, 14.475], ["M9", 661.960, 20.475], ["M9", 661.960, 26.475], ["M9", 655.480, 14.475],
    ["M9", 655.480, 20.475], ["M9", 655.480, 26.475], ["M9", 668.440, 96.375], ["M9", 668.440, 102.375],
    ["M9", 668.440, 108.375], ["M9", 661.960, 96.375], ["M9", 661.960, 102.375], ["M9", 661.960, 108.375],
    ["M9", 655.480, 96.375], ["M9", 655.480, 102.375], ["M9", 655.480, 108.375], ["M9", 668.440, 178.275],
    ["M9", 668.440, 184.275], ["M9", 668.440, 190.275], ["M9", 661.960, 178.275], ["M9", 661.960, 184.275],
    ["M9", 661.960, 190.275], ["M9", 655.480, 178.275], ["M9", 655.480, 184.275], ["M9", 655.480, 190.275],
    ["M9", 707.320, 55.425], ["M9", 707.320, 61.425], ["M9", 707.320, 67.425], ["M9", 700.840, 55.425],
    ["M9", 700.840, 61.425], ["M9", 700.840, 67.425], ["M9", 694.360, 55.425], ["M9", 694.360, 61.425],
    ["M9", 694.360, 67.425], ["M9", 707.320, 137.325], ["M9", 707.320, 143.325], ["M9", 707.320, 149.325],
    ["M9", 700.840, 137.325], ["M9", 700.840, 143.325], ["M9", 700.840, 149.325], ["M9", 694.360, 137.325],
    ["M9", 694.360, 143.325], ["M9", 694.360, 149.325], ["M9", 707.320, 219.225], ["M9", 707.320, 225.225],
    ["M9", 707.320, 231.225], ["M9", 700.840, 219.225], ["M9", 700.840, 225.225], ["M9", 700.840, 231.225],
    ["M9", 694.360, 219.225], ["M9", 694.360, 225.225], ["M9", 694.360, 231.225], ["M9", 739.720, 14.475],
    ["M9", 739.720, 20.475], ["M9", 739.720, 26.475], ["M9", 733.240, 14.475], ["M9", 733.240, 20.475],
    ["M9", 733.240, 26.475], ["M9", 739.720, 96.375], ["M9", 739.720, 102.375], ["M9", 739.720, 108.375],
    ["M9", 733.240, 96.375], ["M9", 733.240, 102.375], ["M9", 733.240, 108.375], ["M9", 739.720, 178.275],
    ["M9", 739.720, 184.275], ["M9", 739.720, 190.275], ["M9", 733.240, 178.275], ["M9", 733.240, 184.275],
    ["M9", 733.240, 190.275], ["M9", 778.600, 55.425], ["M9", 778.600, 61.425], ["M9", 778.600, 67.425],
    ["M9", 772.120, 55.425], ["M9", 772.120, 61.425], ["M9", 772.120, 67.425], ["M9", 778.600, 137.325],
    ["M9", 778.600, 143.325], ["M9", 778.600, 149.325], ["M9", 772.120, 137.325], ["M9", 772.120, 143.325],
    ["M9", 772.120, 149.325], ["M9", 778.600, 219.225], ["M9", 778.600, 225.225], ["M9", 778.600, 231.225],
    ["M9", 772.120, 219.225], ["M9", 772.120, 225.225], ["M9", 772.120, 231.225], ["M9", 817.480, 14.475],
    ["M9", 817.480, 20.475], ["M9", 817.480, 26.475], ["M9", 811.000, 14.475], ["M9", 811.000, 20.475],
    ["M9", 811.000, 26.475], ["M9", 804.520, 14.475], ["M9", 804.520, 20.475], ["M9", 804.520, 26.475],
    ["M9", 817.480, 96.375], ["M9", 817.480, 102.375], ["M9", 817.480, 108.375], ["M9", 811.000, 96.375],
    ["M9", 811.000, 102.375], ["M9", 811.000, 108.375], ["M9", 804.520, 96.375], ["M9", 804.520, 102.375],
    ["M9", 804.520, 108.375], ["M9", 817.480, 178.275], ["M9", 817.480, 184.275], ["M9", 817.480, 190.275],
    ["M9", 811.000, 178.275], ["M9", 811.000, 184.275], ["M9", 811.000, 190.275], ["M9", 804.520, 178.275],
    ["M9", 804.520, 184.275], ["M9", 804.520, 190.275], ["M9", 856.360, 55.425], ["M9", 856.360, 61.425],
    ["M9", 856.360, 67.425], ["M9", 849.880, 55.425], ["M9", 849.880, 61.425], ["M9", 849.880, 67.425],
    ["M9", 843.400, 55.425], ["M9", 843.400, 61.425], ["M9", 843.400, 67.425], ["M9", 856.360, 137.325],
    ["M9", 856.360, 143.325], ["M9", 856.360, 149.325], ["M9", 849.880, 137.325], ["M9", 849.880, 143.325],
    ["M9", 849.880, 149.325], ["M9", 843.400, 137.325], ["M9", 843.400, 143.325], ["M9", 843.400, 149.325],
    ["M9", 856.360, 219.225], ["M9", 856.360, 225.225], ["M9", 856.360, 231.225], ["M9", 849.880, 219.225],
    ["M9", 849.880, 225.225], ["M9", 849.880, 231.225], ["M9", 843.400, 219.225], ["M9", 843.400, 225.225],
    ["M9", 843.400, 231.225], ["M9", 895.240, 14.475], ["M9", 895.240, 20.475], ["M9", 895.240, 26.475],
    ["M9", 888.760, 14.475], ["M9", 888.760, 20.475], ["M9", 888.760, 26.475], ["M9", 882.280, 14.475],
    ["M9", 882.280, 20.475], ["M9", 882.280, 26.475], ["M9", 895.240, 96.375], ["M9", 895.240, 102.375],
    ["M9", 895.240, 108.375], ["M9", 888.760, 96.375], ["M9", 888.760, 102.375], ["M9", 888.760, 108.375],
    ["M9", 882.280, 96.375], ["M9", 882.280, 102.375], ["M9", 882.280, 108.375], ["M9", 895.240, 178.275],
    ["M9", 895.240, 184.275], ["M9", 895.240, 190.275], ["M9", 888.760, 178.275], ["M9", 888.760, 184.275],
    ["M9", 888.760, 190.275], ["M9", 882.280, 178.275], ["M9", 882.280, 184.275], ["M9", 882.280, 190.275],
    ["M9", 934.120, 55.425], ["M9", 934.120, 61.425], ["M9", 934.120, 67.425], ["M9", 927.640, 55.425],
    ["M9", 927.640, 61.425], ["M9", 927.640, 67.425], ["M9", 921.160, 55.425], ["M9", 921.160, 61.425],
    ["M9", 921.160, 67.425], ["M9", 934.120, 137.325], ["M9", 934.120, 143.325], ["M9", 934.120, 149.325],
    ["M9", 927.640, 137.325], ["M9", 927.640, 143.325], ["M9", 927.640, 149.325], ["M9", 921.160, 137.325],
    ["M9", 921.160, 143.325], ["M9", 921.160, 149.325], ["M9", 934.120, 219.225], ["M9", 934.120, 225.225],
    ["M9", 934.120, 231.225], ["M9", 927.640, 219.225], ["M9", 927.640, 225.225], ["M9", 927.640, 231.225],
    ["M9", 921.160, 219.225], ["M9", 921.160, 225.225], ["M9", 921.160, 231.225], ["M9", 966.520, 14.475],
    ["M9", 966.520, 20.475], ["M9", 966.520, 26.475], ["M9", 960.040, 14.475], ["M9", 960.040, 20.475],
    ["M9", 960.040, 26.475], ["M9", 966.520, 96.375], ["M9", 966.520, 102.375], ["M9", 966.520, 108.375],
    ["M9", 960.040, 96.375], ["M9", 960.040, 102.375], ["M9", 960.040, 108.375], ["M9", 966.520, 178.275],
    ["M9", 966.520, 184.275], ["M9", 966.520, 190.275], ["M9", 960.040, 178.275], ["M9", 960.040, 184.275],
    ["M9", 960.040, 190.275],
]
