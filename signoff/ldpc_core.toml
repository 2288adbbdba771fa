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
