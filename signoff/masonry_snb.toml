# Masonry-SNB sign-off

include = "signoff/masonry_snb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/masonry_snb/base/1_synth.v"
def = "build/flow/results/asap7/masonry_snb/base/6_final.def"
gds = "build/flow/results/asap7/masonry_snb/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drive and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# shift mode clocks and ports
[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "db_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 2.700]
output_ns = [0.0, 2.700]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.000]
output_ns = [0.0, 5.000]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.000]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.000]

# SRAM macros
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_apb_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain that it reaches"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers and the tester drives every reset directly"

# test inputs
[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
modes = ["func"]
reason = "test controls that stay low throughout functional mode"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so the RTL has the scan ports with scan_out tied low"
