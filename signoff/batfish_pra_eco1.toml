include = "signoff/batfish_pra.limits.toml"
design = "eco/design.json"

# ECO 1: the patched RTL, its synthesis and the patched release layout
[files]
synth = "build/batfish_pra_eco1/1_synth.v"
def = "build/batfish_pra_eco1/6_final.def"
gds = "build/batfish_pra_eco1/6_final.gds"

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

# Release 1.0's routed layout, kept but for the patch
[frozen]
start = "build/batfish_pra/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
# The list is written by scripts/eco_except.py from the ECO stage's reports (make eco-except).
except = [
  # new cells of the patch
  "eco1_*",
  # new registers, which are new clock sinks on existing leaves
  "u_sequencer.result_residue*",
  # registers whose data cone the patch replaces
  "u_egress.fifo_data[0][192]",
  "u_egress.fifo_data[0][193]",
  "u_egress.fifo_data[0][194]",
  "u_egress.fifo_data[0][195]",
  "u_egress.fifo_data[0][196]",
  "u_egress.fifo_data[0][197]",
  "u_egress.fifo_data[0][198]",
  "u_egress.fifo_data[0][199]",
  "u_egress.fifo_data[0][200]",
  "u_egress.fifo_data[0][201]",
  "u_egress.fifo_data[0][202]",
  "u_egress.fifo_data[0][203]",
  "u_egress.fifo_data[0][204]",
  "u_egress.fifo_data[0][205]",
  "u_egress.fifo_data[0][206]",
  "u_egress.fifo_data[0][207]",
  "u_egress.fifo_data[0][208]",
  "u_egress.fifo_data[0][209]",
  "u_egress.fifo_data[0][210]",
  "u_egress.fifo_data[0][211]",
  "u_egress.fifo_data[0][212]",
  "u_egress.fifo_data[0][213]",
  "u_egress.fifo_data[0][214]",
  "u_egress.fifo_data[0][215]",
  "u_egress.fifo_data[1][192]",
  "u_egress.fifo_data[1][193]",
  "u_egress.fifo_data[1][194]",
  "u_egress.fifo_data[1][195]",
  "u_egress.fifo_data[1][196]",
  "u_egress.fifo_data[1][197]",
  "u_egress.fifo_data[1][198]",
  "u_egress.fifo_data[1][199]",
  "u_egress.fifo_data[1][200]",
  "u_egress.fifo_data[1][201]",
  "u_egress.fifo_data[1][202]",
  "u_egress.fifo_data[1][203]",
  "u_egress.fifo_data[1][204]",
  "u_egress.fifo_data[1][205]",
  "u_egress.fifo_data[1][206]",
  "u_egress.fifo_data[1][207]",
  "u_egress.fifo_data[1][208]",
  "u_egress.fifo_data[1][209]",
  "u_egress.fifo_data[1][210]",
  "u_egress.fifo_data[1][211]",
  "u_egress.fifo_data[1][212]",
  "u_egress.fifo_data[1][213]",
  "u_egress.fifo_data[1][214]",
  "u_egress.fifo_data[1][215]",
  "u_egress.fifo_data[2][192]",
  "u_egress.fifo_data[2][193]",
  "u_egress.fifo_data[2][194]",
  "u_egress.fifo_data[2][195]",
  "u_egress.fifo_data[2][196]",
  "u_egress.fifo_data[2][197]",
  "u_egress.fifo_data[2][198]",
  "u_egress.fifo_data[2][199]",
  "u_egress.fifo_data[2][200]",
  "u_egress.fifo_data[2][201]",
  "u_egress.fifo_data[2][202]",
  "u_egress.fifo_data[2][203]",
  "u_egress.fifo_data[2][204]",
  "u_egress.fifo_data[2][205]",
  "u_egress.fifo_data[2][206]",
  "u_egress.fifo_data[2][207]",
  "u_egress.fifo_data[2][208]",
  "u_egress.fifo_data[2][209]",
  "u_egress.fifo_data[2][210]",
  "u_egress.fifo_data[2][211]",
  "u_egress.fifo_data[2][212]",
  "u_egress.fifo_data[2][213]",
  "u_egress.fifo_data[2][214]",
  "u_egress.fifo_data[2][215]",
  "u_egress.fifo_data[3][192]",
  "u_egress.fifo_data[3][193]",
  "u_egress.fifo_data[3][194]",
  "u_egress.fifo_data[3][195]",
  "u_egress.fifo_data[3][196]",
  "u_egress.fifo_data[3][197]",
  "u_egress.fifo_data[3][198]",
  "u_egress.fifo_data[3][199]",
  "u_egress.fifo_data[3][200]",
  "u_egress.fifo_data[3][201]",
  "u_egress.fifo_data[3][202]",
  "u_egress.fifo_data[3][203]",
  "u_egress.fifo_data[3][204]",
  "u_egress.fifo_data[3][205]",
  "u_egress.fifo_data[3][206]",
  "u_egress.fifo_data[3][207]",
  "u_egress.fifo_data[3][208]",
  "u_egress.fifo_data[3][209]",
  "u_egress.fifo_data[3][210]",
  "u_egress.fifo_data[3][211]",
  "u_egress.fifo_data[3][212]",
  "u_egress.fifo_data[3][213]",
  "u_egress.fifo_data[3][214]",
  "u_egress.fifo_data[3][215]",
  # start cells that the replaced cones leave without loads
  "_105128_",
  "_105171_",
  "_105279_",
  "_105280_",
  "_105281_",
  "_105282_",
  "_105283_",
  "_105284_",
  "_105285_",
  "_105286_",
  "_105287_",
  "_105288_",
  "_105289_",
  "_105290_",
  "_105291_",
  "_105292_",
  "_105792_",
  "_105793_",
  "_105794_",
  "_105851_",
  "_107434_",
  "_107435_",
  "_107436_",
  "_107437_",
  "_107438_",
  "_107439_",
  "_111228_",
  "_111229_",
  "_111230_",
  "_111235_",
  "_111305_",
  "_111306_",
  "_111307_",
  "_111308_",
  "_111309_",
  "_111310_",
  "_111311_",
  "_111312_",
  "_111313_",
  "_111314_",
  "_115427_",
  "_115469_",
  "_115470_",
  "_115471_",
  "_115538_",
  "_115541_",
  "_115542_",
  "_115543_",
  "_115544_",
  "_115547_",
  "_115555_",
  "_115877_",
  "_115878_",
  "_115879_",
  "_115880_",
  "_115881_",
  "_115882_",
  "_115883_",
  "_115884_",
  "_115946_",
  "_115947_",
  "_115948_",
  "_115949_",
  "_115950_",
  "_115951_",
  "_115952_",
  "_115953_",
  "_115954_",
  "_115955_",
  "_115988_",
  "_115989_",
  "_115990_",
  "_115991_",
  "_115992_",
  "_115993_",
  "_115994_",
  "_116006_",
  "_116007_",
  "_116008_",
  "_116009_",
  "_116010_",
  "_116012_",
  "_116016_",
  "_116409_",
  "_116410_",
  "_116411_",
  "_116447_",
  "_116448_",
  "_116449_",
  "_116484_",
  "_116485_",
  "_116486_",
  "_116523_",
  "_116524_",
  "_116525_",
  "_117603_",
  "_117604_",
  "_117605_",
  "_117606_",
  "_117607_",
  "_117608_",
  "_117609_",
  "_117610_",
  "_117611_",
  "_117612_",
  "_117648_",
  "_117649_",
  "_117650_",
  "_117651_",
  "_117652_",
  "_117653_",
  "_117654_",
  "_117691_",
  "_117692_",
  "_117693_",
  "_117694_",
  "_117695_",
  "_117696_",
  "_117697_",
  "_117736_",
  "_117737_",
  "_117738_",
  "_117739_",
  "_117740_",
  "_117741_",
  "_117742_",
  "remap12613",
  "remap12614",
  "remap12615",
  "remap12649",
  # registers whose scan input now comes from a new register
  "u_egress.fifo_data[2][179]",
  "u_egress.out_data[128]",
  "u_egress.out_data[71]",
  "u_sequencer.pass_sum[10]",
  "u_sequencer.residue[21]",
  "u_sequencer.result_filled[10]",
  "u_sequencer.result_filled[11]",
  "u_sequencer.result_filled[12]",
  "u_sequencer.result_filled[1]",
  "u_sequencer.result_filled[21]",
  "u_sequencer.result_filled[23]",
  "u_sequencer.result_filled[36]",
  "u_sequencer.result_filled[39]",
  "u_sequencer.result_filled[45]",
  "u_sequencer.result_filled[7]",
  "u_sequencer.result_position[10]",
  "u_sequencer.result_position[12]",
  "u_sequencer.result_total[12]",
  "u_sequencer.result_total[17]",
  "u_sequencer.result_total[19]",
  "u_sequencer.result_total[42]",
  "u_sequencer.row_fill[29]",
  "u_sequencer.row_quantity[4]",
  "u_sequencer.row_sum[19]",
  "u_sequencer.total[22]",
  "u_sequencer.u_rounds_div.divisor[12]",
]
reason = "ECO 1 adds the pro-rata residue to the fill header on release 1.0's routed layout: new registers on existing clock leaves and in the scan chains, the changed fill-queue cones and the cells that these leave without loads"

# ECO size, from the synthesized patch (runs/11_eco1.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 376

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "nets_rerouted"
max = 1306

[power]
workload = "test=workload,seed=6"
# Bump feed points, generated by scripts/bump_sources.py from release 1.0's routed DEF, whose grid the ECO keeps
sources.VDD = [["M9", 9.924, 0.000], ["M9", 9.924, 0.590], ["M9", 9.924, 4.590], ["M9", 9.924, 8.590], ["M9", 9.924, 12.590], ["M9", 42.324, 0.000], ["M9", 42.324, 0.590], ["M9", 42.324, 4.590], ["M9", 42.324, 8.590], ["M9", 42.324, 12.590], ["M9", 85.524, 0.000], ["M9", 85.524, 0.590], ["M9", 85.524, 4.590], ["M9", 85.524, 8.590], ["M9", 85.524, 12.590], ["M9", 128.724, 0.000], ["M9", 128.724, 0.590], ["M9", 128.724, 4.590], ["M9", 128.724, 8.590], ["M9", 128.724, 12.590], ["M9", 171.924, 0.000], ["M9", 171.924, 0.590], ["M9", 171.924, 4.590], ["M9", 171.924, 8.590], ["M9", 171.924, 12.590], ["M9", 215.124, 0.000], ["M9", 215.124, 0.590], ["M9", 215.124, 4.590], ["M9", 215.124, 8.590], ["M9", 215.124, 12.590], ["M9", 9.924, 39.790], ["M9", 9.924, 43.790], ["M9", 9.924, 47.790], ["M9", 9.924, 51.790], ["M9", 9.924, 55.790], ["M9", 42.324, 39.790], ["M9", 42.324, 43.790], ["M9", 42.324, 47.790], ["M9", 42.324, 51.790], ["M9", 42.324, 55.790], ["M9", 85.524, 39.790], ["M9", 85.524, 43.790], ["M9", 85.524, 47.790], ["M9", 85.524, 51.790], ["M9", 85.524, 55.790], ["M9", 128.724, 39.790], ["M9", 128.724, 43.790], ["M9", 128.724, 47.790], ["M9", 128.724, 51.790], ["M9", 128.724, 55.790], ["M9", 171.924, 39.790], ["M9", 171.924, 43.790], ["M9", 171.924, 47.790], ["M9", 171.924, 51.790], ["M9", 171.924, 55.790], ["M9", 215.124, 39.790], ["M9", 215.124, 43.790], ["M9", 215.124, 47.790], ["M9", 215.124, 51.790], ["M9", 215.124, 55.790], ["M9", 9.924, 82.990], ["M9", 9.924, 86.990], ["M9", 9.924, 90.990], ["M9", 9.924, 94.990], ["M9", 9.924, 98.990], ["M9", 42.324, 82.990], ["M9", 42.324, 86.990], ["M9", 42.324, 90.990], ["M9", 42.324, 94.990], ["M9", 42.324, 98.990], ["M9", 85.524, 82.990], ["M9", 85.524, 86.990], ["M9", 85.524, 90.990], ["M9", 85.524, 94.990], ["M9", 85.524, 98.990], ["M9", 128.724, 82.990], ["M9", 128.724, 86.990], ["M9", 128.724, 90.990], ["M9", 128.724, 94.990], ["M9", 128.724, 98.990], ["M9", 171.924, 82.990], ["M9", 171.924, 86.990], ["M9", 171.924, 90.990], ["M9", 171.924, 94.990], ["M9", 171.924, 98.990], ["M9", 215.124, 82.990], ["M9", 215.124, 86.990], ["M9", 215.124, 90.990], ["M9", 215.124, 94.990], ["M9", 215.124, 98.990], ["M9", 9.924, 126.190], ["M9", 9.924, 130.190], ["M9", 9.924, 134.190], ["M9", 9.924, 138.190], ["M9", 9.924, 138.780], ["M9", 42.324, 126.190], ["M9", 42.324, 130.190], ["M9", 42.324, 134.190], ["M9", 42.324, 138.190], ["M9", 42.324, 138.780], ["M9", 85.524, 126.190], ["M9", 85.524, 130.190], ["M9", 85.524, 134.190], ["M9", 85.524, 138.190], ["M9", 85.524, 138.780], ["M9", 128.724, 126.190], ["M9", 128.724, 130.190], ["M9", 128.724, 134.190], ["M9", 128.724, 138.190], ["M9", 128.724, 138.780], ["M9", 171.924, 126.190], ["M9", 171.924, 130.190], ["M9", 171.924, 134.190], ["M9", 171.924, 138.190], ["M9", 171.924, 138.780], ["M9", 215.124, 126.190], ["M9", 215.124, 130.190], ["M9", 215.124, 134.190], ["M9", 215.124, 138.190], ["M9", 215.124, 138.780]]
sources.VSS = [["M9", 28.524, 18.190], ["M9", 28.524, 22.190], ["M9", 28.524, 26.190], ["M9", 28.524, 30.190], ["M9", 28.524, 34.190], ["M9", 71.724, 18.190], ["M9", 71.724, 22.190], ["M9", 71.724, 26.190], ["M9", 71.724, 30.190], ["M9", 71.724, 34.190], ["M9", 114.924, 18.190], ["M9", 114.924, 22.190], ["M9", 114.924, 26.190], ["M9", 114.924, 30.190], ["M9", 114.924, 34.190], ["M9", 158.124, 18.190], ["M9", 158.124, 22.190], ["M9", 158.124, 26.190], ["M9", 158.124, 30.190], ["M9", 158.124, 34.190], ["M9", 201.324, 18.190], ["M9", 201.324, 22.190], ["M9", 201.324, 26.190], ["M9", 201.324, 30.190], ["M9", 201.324, 34.190], ["M9", 28.524, 61.390], ["M9", 28.524, 65.390], ["M9", 28.524, 69.390], ["M9", 28.524, 73.390], ["M9", 28.524, 77.390], ["M9", 71.724, 61.390], ["M9", 71.724, 65.390], ["M9", 71.724, 69.390], ["M9", 71.724, 73.390], ["M9", 71.724, 77.390], ["M9", 114.924, 61.390], ["M9", 114.924, 65.390], ["M9", 114.924, 69.390], ["M9", 114.924, 73.390], ["M9", 114.924, 77.390], ["M9", 158.124, 61.390], ["M9", 158.124, 65.390], ["M9", 158.124, 69.390], ["M9", 158.124, 73.390], ["M9", 158.124, 77.390], ["M9", 201.324, 61.390], ["M9", 201.324, 65.390], ["M9", 201.324, 69.390], ["M9", 201.324, 73.390], ["M9", 201.324, 77.390], ["M9", 28.524, 104.590], ["M9", 28.524, 108.590], ["M9", 28.524, 112.590], ["M9", 28.524, 116.590], ["M9", 28.524, 120.590], ["M9", 71.724, 104.590], ["M9", 71.724, 108.590], ["M9", 71.724, 112.590], ["M9", 71.724, 116.590], ["M9", 71.724, 120.590], ["M9", 114.924, 104.590], ["M9", 114.924, 108.590], ["M9", 114.924, 112.590], ["M9", 114.924, 116.590], ["M9", 114.924, 120.590], ["M9", 158.124, 104.590], ["M9", 158.124, 108.590], ["M9", 158.124, 112.590], ["M9", 158.124, 116.590], ["M9", 158.124, 120.590], ["M9", 201.324, 104.590], ["M9", 201.324, 108.590], ["M9", 201.324, 112.590], ["M9", 201.324, 116.590], ["M9", 201.324, 120.590]]
