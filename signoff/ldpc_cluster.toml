include = "signoff/ldpc_cluster.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ldpc_cluster/synth/ldpc_cluster.v"
odb = "build/ldpc_cluster/final/ldpc_cluster.odb"
gds = "build/ldpc_cluster/final/ldpc_cluster.gds"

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
