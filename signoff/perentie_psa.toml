include = "signoff/perentie_psa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/perentie_psa.v"
def = "build/flow/final/perentie_psa.def"
gds = "build/flow/final/perentie_psa.gds"

[[mode]]
name = "func"
sdc = ["constraints/perentie_psa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perentie_psa_shift.sdc"]

# Own models: the kit's OR each write into the old word, and the
# register file's has other pins than its LEF
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
