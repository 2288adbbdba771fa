include = ["signoff/ldpc_cluster.limits.toml", "signoff/ldpc_cluster.bumps.toml"]

# The partition's views: those of its routed database (final_views). An early run before the partition is routed
# takes those of its placed database with -D core_views=views.
[vars]
core_views = "final_views"
design = "design.json"
patience = 4

[files]
synth = "build/ldpc_cluster/synth/ldpc_cluster.v"
odb = "build/ldpc_cluster/final/ldpc_cluster.odb"
gds = "build/ldpc_cluster/final/ldpc_cluster.gds"

# The partition is hardened once; its views come from its own database.
[[macro]]
name = "ldpc_core"
lef = "build/ldpc_core/$core_views/ldpc_core.lef"
gds = "build/ldpc_core/final/ldpc_core.gds"
lib = { slow = "build/ldpc_core/$core_views/ldpc_core_ss.lib", typical = "build/ldpc_core/$core_views/ldpc_core_tt.lib", fast = "build/ldpc_core/$core_views/ldpc_core_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_cluster/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldpc_cluster/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement; the stitching drives each partition's scan_in from a top segment or lockup latch, which only shift mode reads"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n enters only the two-flop synchronizer in reset_sync, whose output gates the stream handshakes and loads the internal reset registers, so the reset takes and leaves the ports and the logic at clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, and the tester drives rst_n in step with clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously and is released with tms high, which holds Test-Logic-Reset"

# Registers go by their netlist names: synthesis names a register after the top-level net that it drives, so the
# TAP's and the BIST controller's handshake registers carry no instance prefix.
[[crossing]]
scheme = "synchroniser"
from = ["bist_req"]
reason = "BIST request level, held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["bist_ack", "bist_running", "bist_done", "bist_refused"]
reason = "BIST acknowledge and status levels into the TAP"

[[crossing]]
scheme = "qualified"
from = ["bist_result"]
reason = "the result is loaded before done rises and held while done is high, and the TAP copies it on the synchronized done edge"

[[crossing]]
scheme = "static"
from = ["test_ctrl", "u_bist_ctrl.inject_bist"]
reason = "TEST_CTRL is written only while the cluster is idle, and the TAP, whose reset clears it at once, is reset during a decode or a BIST run only with TEST_CTRL at 0, so it holds its value through both; synthesis names its bit 8 after the BIST controller's inject_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch closes every scan segment and holds its last bit for half a cycle across a clock or level crossing"
