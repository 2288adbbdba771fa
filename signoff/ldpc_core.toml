include = "signoff/ldpc_core.limits.toml"
design = "designs/ldpc_core.json"
patience = 2

[files]
synth = "build/ldpc_core/synth/ldpc_core.v"
odb = "build/ldpc_core/final/ldpc_core.odb"
gds = "build/ldpc_core/final/ldpc_core.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The core is tested where it stands in the top's bench, which needs the top's macros too.
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_core/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_core/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldpc_core/bist.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["job_zc", "job_sched_load", "test_mode"]
reason = "the core takes Zc as words times lanes, takes schedule entries whenever sch_valid is high, and has no test-mode logic"

[[allow]]
what = "unread_input"
names = ["sch_data[23]", "sch_data[24]", "sch_data[25]", "sch_data[26]", "sch_data[27]", "sch_data[29]", "sch_data[30]", "sch_data[31]"]
reason = "the core finds a layer's end by layer_end and needs no degree field, and bits 31 to 29 of an entry are reserved"
