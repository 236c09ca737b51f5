include = "signoff/centaury_prs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/centaury_prs.v"
def = "build/flow/final/centaury_prs.def"
gds = "build/flow/final/centaury_prs.gds"

# RELEASE 2.0
# The 1.6 GHz grade, laid out anew in release 1.3's outline with its pins in the same places and
# order, so that it takes 1.3's place in the modem's floorplan. The start holds 1.3's die, core
# and pins, extracted by flow/outline_pins.py and checked against the sum of 1.3's extract.
[frozen]
start = "build/flow/frozen/outline_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.3 in place, in the same outline and with the same pins"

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

# RELEASE 2.0 AND 2.1 TARGETS
# The clock at 625 ps, setup +10 ps at SS and hold +6.5 ps at FF in both modes, and standard-cell
# power on the workload at the energy per cycle of the 1.1 goal (38.0 mW at 709 ps).
[[goal]]
figure = "period_ns"
max = 0.625

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0065

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 43.1

# SUPPLY
# The modem's M8 lines cross the M7 straps at the heights that the integration notes give, each
# moved 2 um north. flow/supply_sources.py writes this table from the final DEF.
[power]
sources.VDD = [
    ["M7", 3.430, 22.992],
    ["M7", 6.130, 22.992],
    ["M7", 8.830, 22.992],
    ["M7", 11.530, 22.992],
    ["M7", 14.230, 22.992],
    ["M7", 16.930, 22.992],
    ["M7", 19.630, 22.992],
    ["M7", 22.330, 22.992],
    ["M7", 25.030, 22.992],
    ["M7", 27.730, 22.992],
    ["M7", 30.430, 22.992],
    ["M7", 33.130, 22.992],
    ["M7", 35.830, 22.992],
    ["M7", 38.530, 22.992],
    ["M7", 41.230, 22.992],
    ["M7", 43.930, 22.992],
    ["M7", 46.630, 22.992],
    ["M7", 49.330, 22.992],
    ["M7", 52.030, 22.992],
    ["M7", 54.730, 22.992],
    ["M7", 57.430, 22.992],
    ["M7", 60.130, 22.992],
    ["M7", 62.830, 22.992],
    ["M7", 65.530, 22.992],
    ["M7", 68.230, 22.992],
    ["M7", 70.930, 22.992],
    ["M7", 73.630, 22.992],
    ["M7", 76.330, 22.992],
    ["M7", 79.030, 22.992],
    ["M7", 81.730, 22.992],
    ["M7", 84.430, 22.992],
    ["M7", 87.130, 22.992],
    ["M7", 89.830, 22.992],
    ["M7", 92.530, 22.992],
    ["M7", 95.230, 22.992],
    ["M7", 97.930, 22.992],
    ["M7", 100.630, 22.992],
    ["M7", 103.330, 22.992],
    ["M7", 106.030, 22.992],
    ["M7", 108.730, 22.992],
    ["M7", 111.430, 22.992],
    ["M7", 114.130, 22.992],
    ["M7", 116.830, 22.992],
    ["M7", 119.530, 22.992],
    ["M7", 122.230, 22.992],
    ["M7", 124.930, 22.992],
    ["M7", 127.630, 22.992],
    ["M7", 130.330, 22.992],
    ["M7", 133.030, 22.992],
    ["M7", 135.730, 22.992],
    ["M7", 138.430, 22.992],
    ["M7", 141.130, 22.992],
    ["M7", 143.830, 22.992],
    ["M7", 146.530, 22.992],
    ["M7", 149.230, 22.992],
    ["M7", 151.930, 22.992],
    ["M7", 154.630, 22.992],
    ["M7", 157.330, 22.992],
    ["M7", 160.030, 22.992],
    ["M7", 162.730, 22.992],
    ["M7", 165.430, 22.992],
    ["M7", 168.130, 22.992],
    ["M7", 170.830, 22.992],
    ["M7", 173.530, 22.992],
    ["M7", 176.230, 22.992],
    ["M7", 178.930, 22.992],
    ["M7", 181.630, 22.992],
    ["M7", 184.330, 22.992],
    ["M7", 187.030, 22.992],
    ["M7", 189.730, 22.992],
    ["M7", 192.430, 22.992],
    ["M7", 195.130, 22.992],
    ["M7", 197.830, 22.992],
    ["M7", 200.530, 22.992],
    ["M7", 203.230, 22.992],
    ["M7", 205.930, 22.992],
    ["M7", 208.630, 22.992],
    ["M7", 211.330, 22.992],
    ["M7", 214.030, 22.992],
    ["M7", 216.730, 22.992],
    ["M7", 219.430, 22.992],
    ["M7", 222.130, 22.992],
    ["M7", 224.830, 22.992],
    ["M7", 227.530, 22.992],
    ["M7", 230.230, 22.992],
    ["M7", 232.930, 22.992],
    ["M7", 235.630, 22.992],
    ["M7", 238.330, 22.992],
    ["M7", 241.030, 22.992],
    ["M7", 243.730, 22.992],
    ["M7", 246.430, 22.992],
    ["M7", 249.130, 22.992],
    ["M7", 251.830, 22.992],
    ["M7", 254.530, 22.992],
    ["M7", 257.230, 22.992],
    ["M7", 259.930, 22.992],
    ["M7", 262.630, 22.992],
    ["M7", 265.330, 22.992],
    ["M7", 268.030, 22.992],
    ["M7", 270.730, 22.992],
    ["M7", 273.430, 22.992],
    ["M7", 276.130, 22.992],
    ["M7", 278.830, 22.992],
    ["M7", 281.530, 22.992],
    ["M7", 284.230, 22.992],
    ["M7", 286.930, 22.992],
    ["M7", 289.630, 22.992],
    ["M7", 292.330, 22.992],
    ["M7", 295.030, 22.992],
    ["M7", 297.730, 22.992],
    ["M7", 300.430, 22.992],
    ["M7", 303.130, 22.992],
    ["M7", 305.830, 22.992],
    ["M7", 308.530, 22.992],
    ["M7", 311.230, 22.992],
    ["M7", 313.930, 22.992],
    ["M7", 316.630, 22.992],
    ["M7", 319.330, 22.992],
    ["M7", 322.030, 22.992],
    ["M7", 324.730, 22.992],
    ["M7", 327.430, 22.992],
    ["M7", 3.430, 64.977],
    ["M7", 6.130, 64.977],
    ["M7", 8.830, 64.977],
    ["M7", 11.530, 64.977],
    ["M7", 14.230, 64.977],
    ["M7", 16.930, 64.977],
    ["M7", 19.630, 64.977],
    ["M7", 22.330, 64.977],
    ["M7", 25.030, 64.977],
    ["M7", 27.730, 64.977],
    ["M7", 30.430, 64.977],
    ["M7", 33.130, 64.977],
    ["M7", 35.830, 64.977],
    ["M7", 38.530, 64.977],
    ["M7", 41.230, 64.977],
    ["M7", 43.930, 64.977],
    ["M7", 46.630, 64.977],
    ["M7", 49.330, 64.977],
    ["M7", 52.030, 64.977],
    ["M7", 54.730, 64.977],
    ["M7", 57.430, 64.977],
    ["M7", 60.130, 64.977],
    ["M7", 62.830, 64.977],
    ["M7", 65.530, 64.977],
    ["M7", 68.230, 64.977],
    ["M7", 70.930, 64.977],
    ["M7", 73.630, 64.977],
    ["M7", 76.330, 64.977],
    ["M7", 79.030, 64.977],
    ["M7", 81.730, 64.977],
    ["M7", 84.430, 64.977],
    ["M7", 87.130, 64.977],
    ["M7", 89.830, 64.977],
    ["M7", 92.530, 64.977],
    ["M7", 95.230, 64.977],
    ["M7", 97.930, 64.977],
    ["M7", 100.630, 64.977],
    ["M7", 103.330, 64.977],
    ["M7", 106.030, 64.977],
    ["M7", 108.730, 64.977],
    ["M7", 111.430, 64.977],
    ["M7", 114.130, 64.977],
    ["M7", 116.830, 64.977],
    ["M7", 119.530, 64.977],
    ["M7", 122.230, 64.977],
    ["M7", 124.930, 64.977],
    ["M7", 127.630, 64.977],
    ["M7", 130.330, 64.977],
    ["M7", 133.030, 64.977],
    ["M7", 135.730, 64.977],
    ["M7", 138.430, 64.977],
    ["M7", 141.130, 64.977],
    ["M7", 143.830, 64.977],
    ["M7", 146.530, 64.977],
    ["M7", 149.230, 64.977],
    ["M7", 151.930, 64.977],
    ["M7", 154.630, 64.977],
    ["M7", 157.330, 64.977],
    ["M7", 160.030, 64.977],
    ["M7", 162.730, 64.977],
    ["M7", 165.430, 64.977],
    ["M7", 168.130, 64.977],
    ["M7", 170.830, 64.977],
    ["M7", 173.530, 64.977],
    ["M7", 176.230, 64.977],
    ["M7", 178.930, 64.977],
    ["M7", 181.630, 64.977],
    ["M7", 184.330, 64.977],
    ["M7", 187.030, 64.977],
    ["M7", 189.730, 64.977],
    ["M7", 192.430, 64.977],
    ["M7", 195.130, 64.977],
    ["M7", 197.830, 64.977],
    ["M7", 200.530, 64.977],
    ["M7", 203.230, 64.977],
    ["M7", 205.930, 64.977],
    ["M7", 208.630, 64.977],
    ["M7", 211.330, 64.977],
    ["M7", 214.030, 64.977],
    ["M7", 216.730, 64.977],
    ["M7", 219.430, 64.977],
    ["M7", 222.130, 64.977],
    ["M7", 224.830, 64.977],
    ["M7", 227.530, 64.977],
    ["M7", 230.230, 64.977],
    ["M7", 232.930, 64.977],
    ["M7", 235.630, 64.977],
    ["M7", 238.330, 64.977],
    ["M7", 241.030, 64.977],
    ["M7", 243.730, 64.977],
    ["M7", 246.430, 64.977],
    ["M7", 249.130, 64.977],
    ["M7", 251.830, 64.977],
    ["M7", 254.530, 64.977],
    ["M7", 257.230, 64.977],
    ["M7", 259.930, 64.977],
    ["M7", 262.630, 64.977],
    ["M7", 265.330, 64.977],
    ["M7", 268.030, 64.977],
    ["M7", 270.730, 64.977],
    ["M7", 273.430, 64.977],
    ["M7", 276.130, 64.977],
    ["M7", 278.830, 64.977],
    ["M7", 281.530, 64.977],
    ["M7", 284.230, 64.977],
    ["M7", 286.930, 64.977],
    ["M7", 289.630, 64.977],
    ["M7", 292.330, 64.977],
    ["M7", 295.030, 64.977],
    ["M7", 297.730, 64.977],
    ["M7", 300.430, 64.977],
    ["M7", 303.130, 64.977],
    ["M7", 305.830, 64.977],
    ["M7", 308.530, 64.977],
    ["M7", 311.230, 64.977],
    ["M7", 313.930, 64.977],
    ["M7", 316.630, 64.977],
    ["M7", 319.330, 64.977],
    ["M7", 322.030, 64.977],
    ["M7", 324.730, 64.977],
    ["M7", 327.430, 64.977]
]
sources.VSS = [
    ["M7", 2.080, 26.992],
    ["M7", 4.780, 26.992],
    ["M7", 7.480, 26.992],
    ["M7", 10.180, 26.992],
    ["M7", 12.880, 26.992],
    ["M7", 15.580, 26.992],
    ["M7", 18.280, 26.992],
    ["M7", 20.980, 26.992],
    ["M7", 23.680, 26.992],
    ["M7", 26.380, 26.992],
    ["M7", 29.080, 26.992],
    ["M7", 31.780, 26.992],
    ["M7", 34.480, 26.992],
    ["M7", 37.180, 26.992],
    ["M7", 39.880, 26.992],
    ["M7", 42.580, 26.992],
    ["M7", 45.280, 26.992],
    ["M7", 47.980, 26.992],
    ["M7", 50.680, 26.992],
    ["M7", 53.380, 26.992],
    ["M7", 56.080, 26.992],
    ["M7", 58.780, 26.992],
    ["M7", 61.480, 26.992],
    ["M7", 64.180, 26.992],
    ["M7", 66.880, 26.992],
    ["M7", 69.580, 26.992],
    ["M7", 72.280, 26.992],
    ["M7", 74.980, 26.992],
    ["M7", 77.680, 26.992],
    ["M7", 80.380, 26.992],
    ["M7", 83.080, 26.992],
    ["M7", 85.780, 26.992],
    ["M7", 88.480, 26.992],
    ["M7", 91.180, 26.992],
    ["M7", 93.880, 26.992],
    ["M7", 96.580, 26.992],
    ["M7", 99.280, 26.992],
    ["M7", 101.980, 26.992],
    ["M7", 104.680, 26.992],
    ["M7", 107.380, 26.992],
    ["M7", 110.080, 26.992],
    ["M7", 112.780, 26.992],
    ["M7", 115.480, 26.992],
    ["M7", 118.180, 26.992],
    ["M7", 120.880, 26.992],
    ["M7", 123.580, 26.992],
    ["M7", 126.280, 26.992],
    ["M7", 128.980, 26.992],
    ["M7", 131.680, 26.992],
    ["M7", 134.380, 26.992],
    ["M7", 137.080, 26.992],
    ["M7", 139.780, 26.992],
    ["M7", 142.480, 26.992],
    ["M7", 145.180, 26.992],
    ["M7", 147.880, 26.992],
    ["M7", 150.580, 26.992],
    ["M7", 153.280, 26.992],
    ["M7", 155.980, 26.992],
    ["M7", 158.680, 26.992],
    ["M7", 161.380, 26.992],
    ["M7", 164.080, 26.992],
    ["M7", 166.780, 26.992],
    ["M7", 169.480, 26.992],
    ["M7", 172.180, 26.992],
    ["M7", 174.880, 26.992],
    ["M7", 177.580, 26.992],
    ["M7", 180.280, 26.992],
    ["M7", 182.980, 26.992],
    ["M7", 185.680, 26.992],
    ["M7", 188.380, 26.992],
    ["M7", 191.080, 26.992],
    ["M7", 193.780, 26.992],
    ["M7", 196.480, 26.992],
    ["M7", 199.180, 26.992],
    ["M7", 201.880, 26.992],
    ["M7", 204.580, 26.992],
    ["M7", 207.280, 26.992],
    ["M7", 209.980, 26.992],
    ["M7", 212.680, 26.992],
    ["M7", 215.380, 26.992],
    ["M7", 218.080, 26.992],
    ["M7", 220.780, 26.992],
    ["M7", 223.480, 26.992],
    ["M7", 226.180, 26.992],
    ["M7", 228.880, 26.992],
    ["M7", 231.580, 26.992],
    ["M7", 234.280, 26.992],
    ["M7", 236.980, 26.992],
    ["M7", 239.680, 26.992],
    ["M7", 242.380, 26.992],
    ["M7", 245.080, 26.992],
    ["M7", 247.780, 26.992],
    ["M7", 250.480, 26.992],
    ["M7", 253.180, 26.992],
    ["M7", 255.880, 26.992],
    ["M7", 258.580, 26.992],
    ["M7", 261.280, 26.992],
    ["M7", 263.980, 26.992],
    ["M7", 266.680, 26.992],
    ["M7", 269.380, 26.992],
    ["M7", 272.080, 26.992],
    ["M7", 274.780, 26.992],
    ["M7", 277.480, 26.992],
    ["M7", 280.180, 26.992],
    ["M7", 282.880, 26.992],
    ["M7", 285.580, 26.992],
    ["M7", 288.280, 26.992],
    ["M7", 290.980, 26.992],
    ["M7", 293.680, 26.992],
    ["M7", 296.380, 26.992],
    ["M7", 299.080, 26.992],
    ["M7", 301.780, 26.992],
    ["M7", 304.480, 26.992],
    ["M7", 307.180, 26.992],
    ["M7", 309.880, 26.992],
    ["M7", 312.580, 26.992],
    ["M7", 315.280, 26.992],
    ["M7", 317.980, 26.992],
    ["M7", 320.680, 26.992],
    ["M7", 323.380, 26.992],
    ["M7", 326.080, 26.992],
    ["M7", 2.080, 68.977],
    ["M7", 4.780, 68.977],
    ["M7", 7.480, 68.977],
    ["M7", 10.180, 68.977],
    ["M7", 12.880, 68.977],
    ["M7", 15.580, 68.977],
    ["M7", 18.280, 68.977],
    ["M7", 20.980, 68.977],
    ["M7", 23.680, 68.977],
    ["M7", 26.380, 68.977],
    ["M7", 29.080, 68.977],
    ["M7", 31.780, 68.977],
    ["M7", 34.480, 68.977],
    ["M7", 37.180, 68.977],
    ["M7", 39.880, 68.977],
    ["M7", 42.580, 68.977],
    ["M7", 45.280, 68.977],
    ["M7", 47.980, 68.977],
    ["M7", 50.680, 68.977],
    ["M7", 53.380, 68.977],
    ["M7", 56.080, 68.977],
    ["M7", 58.780, 68.977],
    ["M7", 61.480, 68.977],
    ["M7", 64.180, 68.977],
    ["M7", 66.880, 68.977],
    ["M7", 69.580, 68.977],
    ["M7", 72.280, 68.977],
    ["M7", 74.980, 68.977],
    ["M7", 77.680, 68.977],
    ["M7", 80.380, 68.977],
    ["M7", 83.080, 68.977],
    ["M7", 85.780, 68.977],
    ["M7", 88.480, 68.977],
    ["M7", 91.180, 68.977],
    ["M7", 93.880, 68.977],
    ["M7", 96.580, 68.977],
    ["M7", 99.280, 68.977],
    ["M7", 101.980, 68.977],
    ["M7", 104.680, 68.977],
    ["M7", 107.380, 68.977],
    ["M7", 110.080, 68.977],
    ["M7", 112.780, 68.977],
    ["M7", 115.480, 68.977],
    ["M7", 118.180, 68.977],
    ["M7", 120.880, 68.977],
    ["M7", 123.580, 68.977],
    ["M7", 126.280, 68.977],
    ["M7", 128.980, 68.977],
    ["M7", 131.680, 68.977],
    ["M7", 134.380, 68.977],
    ["M7", 137.080, 68.977],
    ["M7", 139.780, 68.977],
    ["M7", 142.480, 68.977],
    ["M7", 145.180, 68.977],
    ["M7", 147.880, 68.977],
    ["M7", 150.580, 68.977],
    ["M7", 153.280, 68.977],
    ["M7", 155.980, 68.977],
    ["M7", 158.680, 68.977],
    ["M7", 161.380, 68.977],
    ["M7", 164.080, 68.977],
    ["M7", 166.780, 68.977],
    ["M7", 169.480, 68.977],
    ["M7", 172.180, 68.977],
    ["M7", 174.880, 68.977],
    ["M7", 177.580, 68.977],
    ["M7", 180.280, 68.977],
    ["M7", 182.980, 68.977],
    ["M7", 185.680, 68.977],
    ["M7", 188.380, 68.977],
    ["M7", 191.080, 68.977],
    ["M7", 193.780, 68.977],
    ["M7", 196.480, 68.977],
    ["M7", 199.180, 68.977],
    ["M7", 201.880, 68.977],
    ["M7", 204.580, 68.977],
    ["M7", 207.280, 68.977],
    ["M7", 209.980, 68.977],
    ["M7", 212.680, 68.977],
    ["M7", 215.380, 68.977],
    ["M7", 218.080, 68.977],
    ["M7", 220.780, 68.977],
    ["M7", 223.480, 68.977],
    ["M7", 226.180, 68.977],
    ["M7", 228.880, 68.977],
    ["M7", 231.580, 68.977],
    ["M7", 234.280, 68.977],
    ["M7", 236.980, 68.977],
    ["M7", 239.680, 68.977],
    ["M7", 242.380, 68.977],
    ["M7", 245.080, 68.977],
    ["M7", 247.780, 68.977],
    ["M7", 250.480, 68.977],
    ["M7", 253.180, 68.977],
    ["M7", 255.880, 68.977],
    ["M7", 258.580, 68.977],
    ["M7", 261.280, 68.977],
    ["M7", 263.980, 68.977],
    ["M7", 266.680, 68.977],
    ["M7", 269.380, 68.977],
    ["M7", 272.080, 68.977],
    ["M7", 274.780, 68.977],
    ["M7", 277.480, 68.977],
    ["M7", 280.180, 68.977],
    ["M7", 282.880, 68.977],
    ["M7", 285.580, 68.977],
    ["M7", 288.280, 68.977],
    ["M7", 290.980, 68.977],
    ["M7", 293.680, 68.977],
    ["M7", 296.380, 68.977],
    ["M7", 299.080, 68.977],
    ["M7", 301.780, 68.977],
    ["M7", 304.480, 68.977],
    ["M7", 307.180, 68.977],
    ["M7", 309.880, 68.977],
    ["M7", 312.580, 68.977],
    ["M7", 315.280, 68.977],
    ["M7", 317.980, 68.977],
    ["M7", 320.680, 68.977],
    ["M7", 323.380, 68.977],
    ["M7", 326.080, 68.977]
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# PLANTED FAULTS
# Each of the project's own checks, run on a copy in which one bad input of tests/cases is
# planted. The database cases edit the copy's built database, which the check then reads as it
# is (KEEP_BUILD=1).
[[fault]]
name = "reset_x_no_reset"
patch = "tests/cases/reset_x_no_reset.patch"
command = "make reset_x"
says = "RESET_X FAIL"

[[fault]]
name = "clock_gate_test_enable"
patch = "tests/cases/clock_gate_test_enable.patch"
command = "make reset_x"
says = "gated clock rose"

[[fault]]
name = "clock_gate_ring_word"
patch = "tests/cases/clock_gate_ring_word.patch"
command = "make reset_x"
says = "gated clock rose"

[[fault]]
name = "reset_random_detector_state"
patch = "tests/cases/reset_random_detector_state.patch"
command = "make reset_random"
says = "RESET_X FAIL"
release = true

[[fault]]
name = "scan_shift_swapped_links"
build = "python3 tests/cases/scan_swap_links.py build/flow/final/centaury_prs.v"
command = "make scan_shift"
says = "SCAN_CHAINS FAIL"
needs = ["build/flow/final/centaury_prs.v", "build/flow/final/centaury_prs.def"]
release = true

[[fault]]
name = "scan_shift_late_enable"
patch = "tests/cases/scan_en_late.patch"
command = "make scan_shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/flow/final/centaury_prs.v", "build/flow/final/centaury_prs.def"]
release = true

[[fault]]
name = "frozen_pin_moved"
build = "python3 tests/cases/move_pin.py build/flow/final/centaury_prs.def"
command = "make frozen_start KEEP_BUILD=1"
says = "not release 1.3's"
needs = ["build/flow/final/centaury_prs.def"]
release = true

[[fault]]
name = "ir_bound_over"
build = "cp -r tests/cases/ir_over/. tests/cases/ir_within/"
command = "make ir_bound IR_DIR=tests/cases/ir_within"
says = "IR_BOUND FAIL"

[[fault]]
name = "latency_over_reserve"
patch = "tests/cases/latency_over_reserve.patch"
command = "make bench_case BENCH_CASE=workload"
says = "cycles after an update of its window"
release = true

[[fault]]
name = "ready_through_reset"
patch = "tests/cases/ready_through_reset.patch"
command = "make reset_x"
says = "RESET_X FAIL"

[[fault]]
name = "ready_through_reset_assertion"
patch = "tests/cases/ready_through_reset.patch"
command = "make bench_case BENCH_CASE=reset"
says = "re_tready is high at an edge that resets the input"

[[fault]]
name = "floorplan_pin_on_north"
build = "make apply_case CASE=tests/cases/pin_on_north.tcl CASE_DB=build/flow/3_place.odb"
command = "make flow_check KEEP_BUILD=1"
says = "FAIL pin_sides"
needs = ["build/flow/3_place.odb"]

[[fault]]
name = "flow_gate_open_net"
build = "make apply_case CASE=tests/cases/gate_open_net.tcl"
command = "make flow_gate KEEP_BUILD=1"
says = "FAIL     routing"
needs = ["build/flow/final/centaury_prs.odb", "build/flow/final/centaury_prs.spef"]
release = true

[[fault]]
name = "latency_extra_stage"
build = "make apply_case CASE=tests/cases/latency_extra_stage.tcl"
command = "make latency_report"
says = "the model's FIXED_LATENCY is 32"
needs = ["build/flow/final/centaury_prs.odb", "build/flow/final/centaury_prs.spef"]

[[fault]]
name = "fanout_merged_select"
build = "make apply_case CASE=tests/cases/fanout_merged_select.tcl"
command = "make fanout_report"
says = "drives"
needs = ["build/flow/final/centaury_prs.odb"]

[[fault]]
name = "clock_late_port_register"
build = "make apply_case CASE=tests/cases/clock_late_port_register.tcl"
command = "make clock_report"
says = "ps from the mean arrival"
needs = ["build/flow/final/centaury_prs.odb", "build/flow/final/centaury_prs.spef"]

[[fault]]
name = "input_hold_short"
build = "make apply_case CASE=tests/cases/input_hold_short.tcl"
command = "make input_hold_report"
says = "of hold at the pin, over"
needs = ["build/flow/final/centaury_prs.odb", "build/flow/final/centaury_prs.spef"]
release = true

[[fault]]
name = "clock_report_without_parasitics"
build = "rm -f build/flow/final/centaury_prs.spef"
command = "make clock_report"
says = "FAIL missing"
needs = ["build/flow/final/centaury_prs.odb"]

[[fault]]
name = "vt_slvt_swap"
build = "make apply_case CASE=tests/cases/vt_slvt_swap.tcl"
command = "make vt_report"
says = "over the cap of 35%"
needs = ["build/flow/final/centaury_prs.odb"]
