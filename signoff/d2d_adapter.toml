include = "signoff/d2d_adapter.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/netlist.v"
def = "build/flow/12_finish.def"
gds = "build/flow/d2d_adapter.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Microbump feed points for the IR analysis, written by flow/stages/bumps.py from the finished DEF
# (python3 flow/stages/bumps.py build/flow/12_finish.def). The macro powers stand in the limits.
[power]
sources.VDD = [
    ["M9", 31.960, 20.660],
    ["M9", 31.960, 24.660],
    ["M9", 31.960, 28.660],
    ["M9", 25.560, 20.660],
    ["M9", 25.560, 24.660],
    ["M9", 25.560, 28.660],
    ["M9", 19.160, 20.660],
    ["M9", 19.160, 24.660],
    ["M9", 19.160, 28.660],
    ["M9", 31.960, 65.660],
    ["M9", 31.960, 69.660],
    ["M9", 31.960, 73.660],
    ["M9", 25.560, 65.660],
    ["M9", 25.560, 69.660],
    ["M9", 25.560, 73.660],
    ["M9", 19.160, 65.660],
    ["M9", 19.160, 69.660],
    ["M9", 19.160, 73.660],
    ["M9", 31.960, 110.660],
    ["M9", 31.960, 114.660],
    ["M9", 31.960, 118.660],
    ["M9", 25.560, 110.660],
    ["M9", 25.560, 114.660],
    ["M9", 25.560, 118.660],
    ["M9", 19.160, 110.660],
    ["M9", 19.160, 114.660],
    ["M9", 19.160, 118.660],
    ["M9", 76.760, 20.660],
    ["M9", 76.760, 24.660],
    ["M9", 76.760, 28.660],
    ["M9", 70.360, 20.660],
    ["M9", 70.360, 24.660],
    ["M9", 70.360, 28.660],
    ["M9", 63.960, 20.660],
    ["M9", 63.960, 24.660],
    ["M9", 63.960, 28.660],
    ["M9", 76.760, 65.660],
    ["M9", 76.760, 69.660],
    ["M9", 76.760, 73.660],
    ["M9", 70.360, 65.660],
    ["M9", 70.360, 69.660],
    ["M9", 70.360, 73.660],
    ["M9", 63.960, 65.660],
    ["M9", 63.960, 69.660],
    ["M9", 63.960, 73.660],
    ["M9", 76.760, 110.660],
    ["M9", 76.760, 114.660],
    ["M9", 76.760, 118.660],
    ["M9", 70.360, 110.660],
    ["M9", 70.360, 114.660],
    ["M9", 70.360, 118.660],
    ["M9", 63.960, 110.660],
    ["M9", 63.960, 114.660],
    ["M9", 63.960, 118.660],
    ["M9", 121.560, 20.660],
    ["M9", 121.560, 24.660],
    ["M9", 121.560, 28.660],
    ["M9", 115.160, 20.660],
    ["M9", 115.160, 24.660],
    ["M9", 115.160, 28.660],
    ["M9", 108.760, 20.660],
    ["M9", 108.760, 24.660],
    ["M9", 108.760, 28.660],
    ["M9", 121.560, 65.660],
    ["M9", 121.560, 69.660],
    ["M9", 121.560, 73.660],
    ["M9", 115.160, 65.660],
    ["M9", 115.160, 69.660],
    ["M9", 115.160, 73.660],
    ["M9", 108.760, 65.660],
    ["M9", 108.760, 69.660],
    ["M9", 108.760, 73.660],
    ["M9", 121.560, 110.660],
    ["M9", 121.560, 114.660],
    ["M9", 121.560, 118.660],
    ["M9", 115.160, 110.660],
    ["M9", 115.160, 114.660],
    ["M9", 115.160, 118.660],
    ["M9", 108.760, 110.660],
    ["M9", 108.760, 114.660],
    ["M9", 108.760, 118.660],
    ["M9", 166.360, 20.660],
    ["M9", 166.360, 24.660],
    ["M9", 166.360, 28.660],
    ["M9", 159.960, 20.660],
    ["M9", 159.960, 24.660],
    ["M9", 159.960, 28.660],
    ["M9", 153.560, 20.660],
    ["M9", 153.560, 24.660],
    ["M9", 153.560, 28.660],
    ["M9", 166.360, 65.660],
    ["M9", 166.360, 69.660],
    ["M9", 166.360, 73.660],
    ["M9", 159.960, 65.660],
    ["M9", 159.960, 69.660],
    ["M9", 159.960, 73.660],
    ["M9", 153.560, 65.660],
    ["M9", 153.560, 69.660],
    ["M9", 153.560, 73.660],
    ["M9", 166.360, 110.660],
    ["M9", 166.360, 114.660],
    ["M9", 166.360, 118.660],
    ["M9", 159.960, 110.660],
    ["M9", 159.960, 114.660],
    ["M9", 159.960, 118.660],
    ["M9", 153.560, 110.660],
    ["M9", 153.560, 114.660],
    ["M9", 153.560, 118.660],
    ["M9", 211.160, 20.660],
    ["M9", 211.160, 24.660],
    ["M9", 211.160, 28.660],
    ["M9", 204.760, 20.660],
    ["M9", 204.760, 24.660],
    ["M9", 204.760, 28.660],
    ["M9", 198.360, 20.660],
    ["M9", 198.360, 24.660],
    ["M9", 198.360, 28.660],
    ["M9", 211.160, 65.660],
    ["M9", 211.160, 69.660],
    ["M9", 211.160, 73.660],
    ["M9", 204.760, 65.660],
    ["M9", 204.760, 69.660],
    ["M9", 204.760, 73.660],
    ["M9", 198.360, 65.660],
    ["M9", 198.360, 69.660],
    ["M9", 198.360, 73.660],
    ["M9", 211.160, 110.660],
    ["M9", 211.160, 114.660],
    ["M9", 211.160, 118.660],
    ["M9", 204.760, 110.660],
    ["M9", 204.760, 114.660],
    ["M9", 204.760, 118.660],
    ["M9", 198.360, 110.660],
    ["M9", 198.360, 114.660],
    ["M9", 198.360, 118.660],
]
sources.VSS = [
    ["M9", 54.360, 43.160],
    ["M9", 54.360, 47.160],
    ["M9", 54.360, 51.160],
    ["M9", 47.960, 43.160],
    ["M9", 47.960, 47.160],
    ["M9", 47.960, 51.160],
    ["M9", 41.560, 43.160],
    ["M9", 41.560, 47.160],
    ["M9", 41.560, 51.160],
    ["M9", 54.360, 88.160],
    ["M9", 54.360, 92.160],
    ["M9", 54.360, 96.160],
    ["M9", 47.960, 88.160],
    ["M9", 47.960, 92.160],
    ["M9", 47.960, 96.160],
    ["M9", 41.560, 88.160],
    ["M9", 41.560, 92.160],
    ["M9", 41.560, 96.160],
    ["M9", 99.160, 43.160],
    ["M9", 99.160, 47.160],
    ["M9", 99.160, 51.160],
    ["M9", 92.760, 43.160],
    ["M9", 92.760, 47.160],
    ["M9", 92.760, 51.160],
    ["M9", 86.360, 43.160],
    ["M9", 86.360, 47.160],
    ["M9", 86.360, 51.160],
    ["M9", 99.160, 88.160],
    ["M9", 99.160, 92.160],
    ["M9", 99.160, 96.160],
    ["M9", 92.760, 88.160],
    ["M9", 92.760, 92.160],
    ["M9", 92.760, 96.160],
    ["M9", 86.360, 88.160],
    ["M9", 86.360, 92.160],
    ["M9", 86.360, 96.160],
    ["M9", 143.960, 43.160],
    ["M9", 143.960, 47.160],
    ["M9", 143.960, 51.160],
    ["M9", 137.560, 43.160],
    ["M9", 137.560, 47.160],
    ["M9", 137.560, 51.160],
    ["M9", 131.160, 43.160],
    ["M9", 131.160, 47.160],
    ["M9", 131.160, 51.160],
    ["M9", 143.960, 88.160],
    ["M9", 143.960, 92.160],
    ["M9", 143.960, 96.160],
    ["M9", 137.560, 88.160],
    ["M9", 137.560, 92.160],
    ["M9", 137.560, 96.160],
    ["M9", 131.160, 88.160],
    ["M9", 131.160, 92.160],
    ["M9", 131.160, 96.160],
    ["M9", 188.760, 43.160],
    ["M9", 188.760, 47.160],
    ["M9", 188.760, 51.160],
    ["M9", 182.360, 43.160],
    ["M9", 182.360, 47.160],
    ["M9", 182.360, 51.160],
    ["M9", 175.960, 43.160],
    ["M9", 175.960, 47.160],
    ["M9", 175.960, 51.160],
    ["M9", 188.760, 88.160],
    ["M9", 188.760, 92.160],
    ["M9", 188.760, 96.160],
    ["M9", 182.360, 88.160],
    ["M9", 182.360, 92.160],
    ["M9", 182.360, 96.160],
    ["M9", 175.960, 88.160],
    ["M9", 175.960, 92.160],
    ["M9", 175.960, 96.160],
    ["M9", 233.560, 43.160],
    ["M9", 233.560, 47.160],
    ["M9", 233.560, 51.160],
    ["M9", 227.160, 43.160],
    ["M9", 227.160, 47.160],
    ["M9", 227.160, 51.160],
    ["M9", 220.760, 43.160],
    ["M9", 220.760, 47.160],
    ["M9", 220.760, 51.160],
    ["M9", 233.560, 88.160],
    ["M9", 233.560, 92.160],
    ["M9", 233.560, 96.160],
    ["M9", 227.160, 88.160],
    ["M9", 227.160, 92.160],
    ["M9", 227.160, 96.160],
    ["M9", 220.760, 88.160],
    ["M9", 220.760, 92.160],
    ["M9", 220.760, 96.160],
]
