# Maebashi-FEC uplink LDPC decoder cluster

`ldpc_cluster` decodes 5G NR LDPC code blocks (base graphs 1 and 2, all 51 lifting sizes) for the PUSCH path of a
base-station baseband SoC. Four layered offset min-sum decoder cores (`ldpc_core`, one partition hardened once and
placed four times) sit around a spine that holds ingress parsing, an eight-slot schedule store with SECDED, staging,
dispatch with the corner turn, egress with CRC-24B, and test control: an IEEE 1149.1 TAP driving March C- on all 160
SRAM macros. The kit is ASAP7 and the clock 1.0 GHz at SS (0.63 V, 100 C), with full scan in both levels.

![placed top](runs/ldpc_cluster_place.png)

The design is specified in `doc/spec.rst` and `doc/interface.rst`; `doc/design_review.rst` holds the review table.

## Status

The RTL of both levels is complete and passes its testbench; both levels are placed. Clock tree, routing, GDS and the
full sign-off run have not been done, so the design is **not signed off**. The figures below come from commit
`5fa21ed` (runs named in the last column).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| BG1 iteration at Zc = 384, 32 lanes | at most 4,300 cycles | 4,067 (bench), 3,944 (model and core bench) | `runs/verification.rst`, `runs/model_cycles.rst` |
| Full memory test | at most 25,000 cycles | 20,320 | `runs/verification.rst` |
| Setup at SS, 1.0 GHz, `func` | slack at least 0 | placed partition -4.4 ps, placed top -2.3 ps (functional paths), flow SDC, no clock tree | `runs/placement.rst` |
| Hold at SS and FF, every mode | slack at least 0 | not run | |
| `shift`, `capture`, `bist` closed | slack at least 0 | not run (constraints pass the early run) | |
| Partition | square, 54% utilization | 319.68 um square, 54% at the floorplan, 55% placed | `runs/placement.rst` |
| Block outline | 1.4:1, channels at most 12 um | 943.92 x 673.92 um (1.401), 10 um channels | `runs/placement.rst` |
| Cells | 27,000 per core, 12,000 top (estimates) | 59,809 and 33,357 at synthesis | `runs/synthesis.rst` |
| SLVT share | at most 28% | 0% (RVT and LVT only) | `runs/synthesis.rst` |
| Scan | 8 chains a level, within 5% | 8 x 1,265 to 1,266 in the partition, 8 x 1,050 at the top | `runs/placement.rst` |
| Static IR drop | 0.5% partition, 2.5% top | not run | |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | `runs/verification.rst` |
| Coverage | 90% lines and branches | not run | |

Open items are listed in `signoff/pending` and in the run records.

## Building and testing

Tools: the `signoff` sign-off command (the project's sign-off; only its SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator 5, KLayout, Python 3 with the packages in `requirements.txt`, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). The base graphs of 3GPP TS 38.212, section 5.3.2, are read from the `py3gpp`
package at case generation.

    make test          # the landing checks (scripts/test.sh)
    make place         # both levels through placement
    make help          # every target

`make test` runs the model's tests, checks that `tests/cases` matches its generator (`model/make_cases.py`), runs
`signoff run signoff/ldpc_cluster.toml --only lock,design,bench,mutants`, places the partition, checks its floorplan
and scan targets (`scripts/check_floorplan.tcl`), and runs `signoff run --early` on the placed partition and the
synthesized top.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/common`, `rtl/core`, `rtl/top`, `rtl/test` | SystemVerilog, one module per file |
| `tb` | top-level testbench and the fakeregfile model |
| `tests/core` | partition-level bench against the model's vectors |
| `tests/cases` | test inputs written by `model/make_cases.py` |
| `model` | bit-exact reference model, cycle model, case generator |
| `constraints` | SDC by level and mode |
| `flow` | Yosys and OpenROAD scripts, one per stage |
| `signoff` | sign-off configuration, locked limits, open items |
| `runs` | run table, records and layout pictures |
| `doc` | specification, interface, design review |
