include = ["signoff/lemur_rpd_narrow.limits.toml", "signoff/power_sources_narrow.toml"]
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/lemur_rpd.v"
def = "$build/final/lemur_rpd.def"
gds = "$build/final/lemur_rpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/lemur_rpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lemur_rpd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "header bits 127 to 108 are reserved and ignored by the specification"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins enter their own asynchronously asserted synchronizers"
