# ============================================================================
# prc.toml                     Sign-off configuration of the page recompressor
# ============================================================================

include  = "signoff/prc.limits.toml"
design   = "design.json"
patience = 8

# The flow's results, or another run's with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/prc/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships no model for fakeram7_128x64 and fakeram7_64x28, and models
# with other ports for the rest, so each macro takes the project's own.
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the 16 chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"

# Bump feed points on the M9 straps at a 50 um pitch, as written by
# flow/scripts/power_sources.tcl at the floorplan.
sources.VDD = [["M9", 30.080, 25.000], ["M9", 30.080, 75.000], ["M9", 30.080, 125.000], ["M9", 73.280, 25.000], ["M9", 73.280, 75.000], ["M9", 73.280, 125.000], ["M9", 127.280, 25.000], ["M9", 127.280, 75.000]]
sources.VSS = [["M9", 24.680, 25.000], ["M9", 24.680, 75.000], ["M9", 24.680, 125.000], ["M9", 78.680, 25.000], ["M9", 78.680, 75.000], ["M9", 78.680, 125.000], ["M9", 121.880, 25.000], ["M9", 121.880, 75.000]]
