include = "signoff/batfish_pra.limits.toml"
design = "design.json"

[files]
synth = "build/batfish_pra/1_synth.v"
def = "build/batfish_pra/6_final.def"
gds = "build/batfish_pra/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/batfish_pra_func.sdc"]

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

[power]
workload = "test=workload"
