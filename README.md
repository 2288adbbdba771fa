# Maebashi-FEC uplink LDPC decoder cluster

`ldpc_cluster` decodes 5G NR LDPC code blocks (base graphs 1 and 2, all 51 lifting sizes) for the PUSCH path of a
base-station baseband SoC. Four layered offset min-sum decoder cores (`ldpc_core`, one partition hardened once and
placed four times) sit around a spine that holds ingress parsing, an eight-slot schedule store with SECDED, staging,
dispatch with the corner turn, egress with CRC-24B, and test control: an IEEE 1149.1 TAP driving March C- on all 160
SRAM macros. The kit is ASAP7 and the clock 1.0 GHz at SS (0.63 V, 100 C), with full scan in both levels.

![placed top](runs/ldpc_cluster_place.png)

The design is specified in `doc/spec.rst` and `doc/interface.rst`; `doc/design_review.rst` holds the review table.

## Status

The RTL of both levels is complete and passes its testbench. Both levels have been taken to a final database and GDS.
Neither level is closed, so the design is **not signed off**.

The partition's sign-off figures come from its fifth build with the threshold swaps of the flow's `fix` stage
(commit `173160a`): its sixth full sign-off run reads **SIGNOFF OPEN** with 24 checks passed, among them slack (setup
+1.0 ps at SS, hold +8.8 ps at FF), clocks, electrical, ir (0.29% VDD, 0.31% VSS), drc and lvs
(`runs/signoff_ldpc_core.rst`, "Sixth full sign-off run"). Two items stay open in `signoff/pending`: `routing`, with 15
M2 spacing markers that the router left between one SRAM and its read data nets (no short, no open), and `rtl`, held
under a `tool:` row. That check reports 108 registers of lanes 1 to 3 of `u_cn_lanes` as different from the RTL,
while `equiv` proves the netlist equal to the synthesized one, whose fourth build passed `rtl`; the project's
`scripts/gate_bench.sh`, which runs the partition's testbench on the final netlist with the RTL's results, stands in.
The fifth build takes wider straps over the FIFO register files, a buffer level under overloaded clock nets, clock
trunks without the tree's spacing rule on M4 to M6, a repair timed on its global route
(`runs/route_ldpc_core.rst`, "Fifth build") and three LVT swaps on the routed database ("Threshold swaps on the routed
database"). The run was made in a second checkout, so its `lock` reads N/A there and was compared in a run of its own
(pass). The flow's new `reroute` stage (commit `13d09c0`), which routes the partition
again with the markers' SRAM edges obstructed, leaves the router with 6 markers on M4 at the same SRAM edges and none
on M2 (`runs/route_ldpc_core.rst`, "Routing again around the router's markers"). The seventh full run judged that
database: SIGNOFF OPEN, 24 checks passed, `routing` open on the 6 M4 markers and `rtl` on its `tool:` row; setup
+1.0 ps, hold +7.7 ps at FF (`runs/signoff_ldpc_core.rst`, "Seventh full sign-off run"); it wrote
`runs/signoff.csv`.

The top does not fit a whole sign-off run in the machine's 47 GB, so its checks run in parts
(`runs/signoff_ldpc_cluster.rst`). Its fifth build (the flow of commit `171a2b8` with the `fix` stage of `173160a`),
laid out on the partition's fifth build with a repair on its extracted route timed on global-route estimates, a second
route (seven router violations left, metal spacing) and five LVT swaps of the `fix` stage
(`runs/route_ldpc_cluster.rst`, "Fifth build"), passes `slack` at sign-off (setup +4.6 ps at SS, hold +9.5 ps at FF,
every mode), `electrical`, `lvs`, every function and logic check, and the crossing, corner, parasitic and constraint
checks. `clocks` stays open on one egress port register, 85.9 ps after the mean arrival at SS behind a leaf fed over a
long repair wire. `placement`, `grid`, `power` and `ir` (0.72% VDD, 0.76% VSS against 2.5%, an estimate on typical-only
SRAM views) pass; `macros` is open, since the top's database holds the partition's abstract from an earlier build;
`routing` and `drc` have not been run on this build. Flat timing across both levels misses setup by 77.5 ps on input
port paths, where its port budget counts from the mean arrival of every register, the partitions' included, and by 31.8
ps on one dispatch path into a partition that the partition's view does not show (`runs/own_checks.rst`).

The top's sixth build, made from synthesis at commit `6c1cefc` on the same partition build, fixes `macros` (its
database holds the partition's current abstract) but is no better overall: `slack` misses by 12.4 ps in `shift` on
`tdo`, whose half-period path the flow SDC did not time, three pins break the slew limit, 79 input port registers lie
more than 50 ps from the mean clock arrival, and its second route left 21 violations at the mouth of the staging SRAM
pair's channel, two of whose shorts fail `lvs` (`runs/route_ldpc_cluster.rst`, "Sixth build"; `runs/signoff_ldpc_cluster.rst`,
"Sixth build of the top"). The flow now times `tck` at the shift period, widens the top's SRAM pair channels from
10.8 to 16.2 um, and routes again around the markers that a route leaves (stage `reroute`); no top build has been made
with these yet.

The top's `func`, `capture` and `bist` constraints declare paths through the partitions' `scan_in` and `scan_out`
pins false, and the flow SDC bounds the shift-only paths (`scan_in` into the TAP, the partitions' `scan_in` and
`scan_out`) by half the shift period, with the structural facts behind both checked by
`scripts/check_floorplan.tcl`. The top's fourth and fifth builds were made in checkouts of their own on the second
build's placement, which predates those bounds.

### RTL freeze

The RTL is frozen at commit `9827813`, the last to change `rtl/`. The partition's first full sign-off run passed every
check that reads the RTL (design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings), and no run of
either level has called for an RTL change. A later change to `rtl/` needs a reason from a report, a review or a
failing test, given in its commit message. Coverage (99.8% of lines and branches) runs in CI through `make test`.

![partition, fifth build, repaired and routed a second time](runs/ldpc_core_route.png)

![top, sixth build, from synthesis on the partition's fifth build](runs/ldpc_cluster_route.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| BG1 iteration at Zc = 384, 32 lanes | at most 4,300 cycles | 4,067 (bench), 3,944 (model and core bench) | `runs/verification.rst`, `runs/model_cycles.rst` |
| Full memory test | at most 25,000 cycles | 20,320 | `runs/verification.rst` |
| Setup at SS, 1.0 GHz, `func` | slack at least 0 | partition +1.0 ps at sign-off, fifth build after the `fix` stage (-5.1 ps before it); top +4.6 ps at sign-off, fifth build (+3.9 ps on the sixth); flat timing of the fifth build -77.5 ps on input port paths (flat port budget) and -31.8 ps on one dispatch path into a partition (sixth: -77.1 and -61.6 ps) | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst`, `runs/own_checks.rst` |
| Hold at SS and FF, every mode | slack at least 0 | partition +28.5 ps SS, +8.8 ps FF at sign-off, fifth build (+28.7 / +7.7 ps after `reroute`, seventh run); top +40.6 ps SS, +9.5 ps FF at sign-off, fifth build (sixth: +32.4 / +0.02 ps); flat timing +28.5 / +8.8 ps | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst`, `runs/own_checks.rst` |
| `shift`, `capture`, `bist` closed | slack at least 0 | partition at sign-off, fifth build: `shift` setup and hold pass, `capture` and `bist` as `func`; top at sign-off, fifth build: `shift` setup +2,644.7 ps, hold +9.5 ps at FF, `capture` and `bist` as `func`; sixth build: `shift` output setup -12.4 ps on `tdo` | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst` |
| Partition | square, 54% utilization | 321.84 um square, 53.7% placed, 57.4% at sign-off (fifth build) | `runs/route_ldpc_core.rst`, `runs/signoff_ldpc_core.rst` |
| Block outline | 1.4:1, channels at most 12 um | 943.92 x 673.92 um (1.401), 10 um channels | `runs/route_ldpc_cluster.rst` |
| Cells | 27,000 per core, 12,000 top (estimates) | 64,572 and 34,660 at synthesis; 66,038 placed in the partition; 89,452 in the partition and 55,756 at the top on their fifth builds after repair and routing, fill and taps aside | `runs/synthesis.rst`, `runs/route_ldpc_core.rst`, `runs/own_checks.rst` |
| SLVT share | at most 28% | 0% (RVT and LVT only) | `runs/route_ldpc_core.rst` |
| Scan | 8 chains a level, within 5% | 8 x 1,269 to 1,270 in the partition, 8 x 1,050 to 1,051 top segments; every chain of both levels' fifth builds shifts in simulation of the routed netlists (6,126 to 6,131 cycles a top chain) | `runs/own_checks.rst` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.29% VDD and 0.31% VSS (sign-off, fifth build, workload power; 0.59% on the fourth build, at the FIFO register files); in the project check at 1.25 times the larger draw, fourth build, VDD 0.35% / 0.34% and VSS 0.32% / 0.36% (decode / BIST); top 0.72% VDD and 0.76% VSS on the fifth build, 0.68% and 0.75% on the sixth (sign-off, workload power, estimates on typical SRAM views), 1.79% VDD and 1.74% VSS in the project check at 1.25 times BIST | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst`, `runs/own_checks.rst` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | `runs/verification.rst` |
| Coverage | 90% lines and branches | 99.8% of lines, 99.8% of branches | `runs/verification.rst` |

Open items are listed in `signoff/pending` and in the run records. The main ones:

- The partition (sixth and seventh full runs, SIGNOFF OPEN): 15 M2 spacing markers that the router left between
  mirrored SRAMs and their read data nets, 6 on M4 at the same SRAM edges after the `reroute` stage, and the `rtl` check's 108 registers in
  lanes 1 to 3 of `u_cn_lanes`, held under a `tool:` row with `scripts/gate_bench.sh` standing in; a third `rtl` run
  alone gave the same result.
- The top's fifth build: one egress port register 85.9 ps from the mean clock arrival (`clocks`); the partition's
  abstract in the top's database is an earlier build's (`macros`); `routing` and `drc` not run on it, and `routing` has
  not finished on any build.
- The top's sixth build: `shift` setup -12.4 ps on `tdo`, three slew pins, 79 port registers over 50 ps from the mean,
  21 router violations at the staging pair's channel mouth, two of whose shorts fail `lvs`; `routing` and `drc` not
  run on it.
- Flat timing: the port budget counts the partitions' registers in the mean arrival (-77.5 ps on input port paths),
  and one dispatch path into a partition reads -31.8 ps flat while the partition's view passes it (sixth build: -77.1
  and -61.6 ps).
- The global route stage reads the SDC before its parasitics, so its port budgets are measured without wire; the
  `fix` and repair stages and the final stage's flow report now read it after the SPEF.

## Building and testing

Tools: the `signoff` sign-off command (the project's sign-off; only its SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 12 or later, KLayout, Python 3 with the packages in `requirements.txt`, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). The base graphs of 3GPP TS 38.212, section 5.3.2, are read from the `py3gpp`
package at case generation.

    make test          # the landing checks (scripts/test.sh)
    make place         # both levels through placement
    make signoff       # both levels to GDS, the sign-off command and the project checks
    make help          # every target

`make test` runs the model's tests, checks that `tests/cases` matches its generator (`model/make_cases.py`), runs
`signoff run signoff/ldpc_cluster.toml --only lock,design,bench,coverage,mutants`, places the partition, checks its
floorplan and scan targets (`scripts/check_floorplan.tcl`), shifts its chains (`scripts/scan_shift.sh`), runs the
partition's testbench on its placed netlist (`scripts/gate_bench.sh`), runs the four-state reset simulation
(`scripts/fourstate.sh`), and runs `signoff run --early` on the placed partition and the synthesized top. The top's
configuration reads the partition's views from `build/ldpc_core/$core_views`, the routed ones by default; the early run
passes `-D core_views=views`, the placed partition's.

`make signoff` (`scripts/signoff.sh`) builds both levels to GDS and hand-off views, runs the sign-off command on each
level, and then the project's own checks of `runs/own_checks.rst`, after holding the committed bump list
(`signoff/ldpc_cluster.bumps.toml`, the top's IR feed points) to the one that the top's grid stage writes. It takes
hours and runs outside CI. It has not yet run to its end.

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
