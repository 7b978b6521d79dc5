include = "signoff/batfish_pra_l4.limits.toml"
design = "design_l4.json"

[files]
synth = "build/batfish_pra_l4/1_synth.v"
def = "build/batfish_pra_l4/6_final.def"
gds = "build/batfish_pra_l4/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/batfish_pra_func.sdc"]
vars = { PRA_GRADE = "1289" }

[[mode]]
name = "shift"
sdc = ["constraints/batfish_pra_shift.sdc"]

# Memories, with own models that write plainly
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the scan ports stand in the RTL with outputs tied low"

# Logic power at most 90% of release 1.4's on the same workload
# Release 1.4's sign-off at 775.8 ps (611c376, test=workload,seed=6 at TT) gave 27.92 mW of logic power;
# 0.9 x 27.92 = 25.13 mW, rounded down.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 25.1

[power]
workload = "test=workload,seed=6"
