include = "signoff/centaury_prs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/centaury_prs.v"
def = "build/flow/final/centaury_prs.def"
gds = "build/flow/final/centaury_prs.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The flow routes against a copy of the 128x64 abstract whose M4 supply bars keep clear of the
# signal pins (run route-01).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/views/fakeregfile_128x64.lef"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# SUPPLY
# The modem's M8 lines cross the M7 straps at the heights that the integration notes give, each
# moved 2 um north. flow/supply_sources.py writes this table from the final DEF.
[power]
sources.VDD = [
    ["M7", 3.944, 22.992],
    ["M7", 14.744, 22.992],
    ["M7", 25.544, 22.992],
    ["M7", 36.344, 22.992],
    ["M7", 47.144, 22.992],
    ["M7", 57.944, 22.992],
    ["M7", 68.744, 22.992],
    ["M7", 79.544, 22.992],
    ["M7", 90.344, 22.992],
    ["M7", 101.144, 22.992],
    ["M7", 111.944, 22.992],
    ["M7", 122.744, 22.992],
    ["M7", 133.544, 22.992],
    ["M7", 144.344, 22.992],
    ["M7", 155.144, 22.992],
    ["M7", 165.944, 22.992],
    ["M7", 176.744, 22.992],
    ["M7", 187.544, 22.992],
    ["M7", 198.344, 22.992],
    ["M7", 209.144, 22.992],
    ["M7", 219.944, 22.992],
    ["M7", 230.744, 22.992],
    ["M7", 241.544, 22.992],
    ["M7", 252.344, 22.992],
    ["M7", 263.144, 22.992],
    ["M7", 273.944, 22.992],
    ["M7", 284.744, 22.992],
    ["M7", 295.544, 22.992],
    ["M7", 306.344, 22.992],
    ["M7", 317.144, 22.992],
    ["M7", 327.944, 22.992],
    ["M7", 3.944, 64.977],
    ["M7", 14.744, 64.977],
    ["M7", 25.544, 64.977],
    ["M7", 36.344, 64.977],
    ["M7", 47.144, 64.977],
    ["M7", 57.944, 64.977],
    ["M7", 68.744, 64.977],
    ["M7", 79.544, 64.977],
    ["M7", 90.344, 64.977],
    ["M7", 101.144, 64.977],
    ["M7", 111.944, 64.977],
    ["M7", 122.744, 64.977],
    ["M7", 133.544, 64.977],
    ["M7", 144.344, 64.977],
    ["M7", 155.144, 64.977],
    ["M7", 165.944, 64.977],
    ["M7", 176.744, 64.977],
    ["M7", 187.544, 64.977],
    ["M7", 198.344, 64.977],
    ["M7", 209.144, 64.977],
    ["M7", 219.944, 64.977],
    ["M7", 230.744, 64.977],
    ["M7", 241.544, 64.977],
    ["M7", 252.344, 64.977],
    ["M7", 263.144, 64.977],
    ["M7", 273.944, 64.977],
    ["M7", 284.744, 64.977],
    ["M7", 295.544, 64.977],
    ["M7", 306.344, 64.977],
    ["M7", 317.144, 64.977],
    ["M7", 327.944, 64.977]
]
sources.VSS = [
    ["M7", 3.080, 26.992],
    ["M7", 13.880, 26.992],
    ["M7", 24.680, 26.992],
    ["M7", 35.480, 26.992],
    ["M7", 46.280, 26.992],
    ["M7", 57.080, 26.992],
    ["M7", 67.880, 26.992],
    ["M7", 78.680, 26.992],
    ["M7", 89.480, 26.992],
    ["M7", 100.280, 26.992],
    ["M7", 111.080, 26.992],
    ["M7", 121.880, 26.992],
    ["M7", 132.680, 26.992],
    ["M7", 143.480, 26.992],
    ["M7", 154.280, 26.992],
    ["M7", 165.080, 26.992],
    ["M7", 175.880, 26.992],
    ["M7", 186.680, 26.992],
    ["M7", 197.480, 26.992],
    ["M7", 208.280, 26.992],
    ["M7", 219.080, 26.992],
    ["M7", 229.880, 26.992],
    ["M7", 240.680, 26.992],
    ["M7", 251.480, 26.992],
    ["M7", 262.280, 26.992],
    ["M7", 273.080, 26.992],
    ["M7", 283.880, 26.992],
    ["M7", 294.680, 26.992],
    ["M7", 305.480, 26.992],
    ["M7", 316.280, 26.992],
    ["M7", 327.080, 26.992],
    ["M7", 3.080, 68.977],
    ["M7", 13.880, 68.977],
    ["M7", 24.680, 68.977],
    ["M7", 35.480, 68.977],
    ["M7", 46.280, 68.977],
    ["M7", 57.080, 68.977],
    ["M7", 67.880, 68.977],
    ["M7", 78.680, 68.977],
    ["M7", 89.480, 68.977],
    ["M7", 100.280, 68.977],
    ["M7", 111.080, 68.977],
    ["M7", 121.880, 68.977],
    ["M7", 132.680, 68.977],
    ["M7", 143.480, 68.977],
    ["M7", 154.280, 68.977],
    ["M7", 165.080, 68.977],
    ["M7", 175.880, 68.977],
    ["M7", 186.680, 68.977],
    ["M7", 197.480, 68.977],
    ["M7", 208.280, 68.977],
    ["M7", 219.080, 68.977],
    ["M7", 229.880, 68.977],
    ["M7", 240.680, 68.977],
    ["M7", 251.480, 68.977],
    ["M7", 262.280, 68.977],
    ["M7", 273.080, 68.977],
    ["M7", 283.880, 68.977],
    ["M7", 294.680, 68.977],
    ["M7", 305.480, 68.977],
    ["M7", 316.280, 68.977],
    ["M7", 327.080, 68.977]
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
