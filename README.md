# Maebashi-FEC uplink LDPC decoder cluster

`ldpc_cluster` decodes 5G NR LDPC code blocks (base graphs 1 and 2, all 51 lifting sizes) for the PUSCH path of a
base-station baseband SoC. Four layered offset min-sum decoder cores (`ldpc_core`, one partition hardened once and
placed four times) sit around a spine that holds ingress parsing, an eight-slot schedule store with SECDED, staging,
dispatch with the corner turn, egress with CRC-24B, and test control: an IEEE 1149.1 TAP driving March C- on all 160
SRAM macros. The kit is ASAP7 and the clock 1.0 GHz at SS (0.63 V, 100 C), with full scan in both levels.

![placed top](runs/ldpc_cluster_place.png)

The design is specified in `doc/spec.rst` and `doc/interface.rst`; `doc/design_review.rst` holds the review table.

## Status

The design is **not signed off**. The RTL is that of commits `3cfd829` (`rtl/core`) and `5febdfa` (`rtl/top`); a
later change needs a reason from a report, a review or a failing test, given in its commit message. The faults found
at the ports and by the tests, their mends and the test that fails before each mend and passes after are in
`runs/verification.rst` ("Tests of the RTL fixes"): in the partition, one-circulant layers (`0173989`), rows of more
than 16 edges decoded among the last layers (`0173989`), idle lanes (`51d78e5`) and the column walk's preload
(`51d78e5`, `3cfd829`); at the top, the stream ports closed by `rst_n` only at clock edges and the ingress rate
(`5febdfa`). With the RTL and bench of commit `fde2085` the bench passes 16 of 16 items, coverage reads 99.59% of
lines and 99.64% of branches, mutants catch 27 of 30 and 20 of 20 in control logic, and the four-state simulation and
the partition's bench (7 runs, at `964ffdd`) pass.

A finished layout is one taken through every stage to GDS and judged by a whole run of the sign-off command.

- Partition (`ldpc_core`): the last finished layout is the tenth build (flow of `d1ca165`, `runs/route_ldpc_core.rst`,
  "Tenth build"), made from synthesis of the current RTL, so it holds the partition's mends. Its whole sign-off run
  (`runs/signoff_ldpc_core.rst`, "Ninth full sign-off run") ends SIGNOFF FAIL on `ir`: a static drop of 0.519% of VDD
  against 0.5%, at one buffer of the SRAM clock chains (an estimate: the SRAM views are typical only). Every other
  check passes: `slack` 72 of 72 (setup +3.1 ps at SS, hold +11.4 ps at FF), `routing` with 0 violations, `drc`,
  `lvs`, `clocks`, `electrical` and `rtl` (6 of 6) among them. `routing` and `rtl` also failed on their pending rows,
  under which nothing failed, and those rows are removed.
- Top (`ldpc_cluster`): no layout of the top has finished. The last one taken to a final database is the seventh
  build (flow of `1dbb5f9` with the sign-off constraints of `10e9031`, on the partition's sixth build), whose RTL is
  the current RTL and so holds every mend above. It was made without the repair on the extracted route, the second
  route and the `reroute` stage, and judged by the sign-off command in parts (`runs/signoff_ldpc_cluster.rst`,
  "Seventh build of the top"): the function and logic checks, `placement`, `grid`, `power`, `macros`, `ir` (0.78%
  VDD, 0.79% VSS, estimates on typical SRAM views), `crossings` and the constraint checks pass; `slack` (`capture`
  setup -22.9 ps on `rst_n` into `top_rst_n`, hold -19.4 ps at FF), `electrical` (89 pins over 0.32 ns at SS),
  `clocks` (`top_rst_n` 85.6 ps from the mean in `capture`) and `lvs` (four shorts in `u_staging`) miss; `routing`
  and `drc` were not run. The flow has changed for each of those misses since (`runs/route_ldpc_cluster.rst`), and
  the newest top, the ninth build on the partition's tenth build, has been taken through global route (setup -25.3 ps at
  SS on `m_axis_tready` into the egress output registers, hold -2.6 ps at FF, no overflow), with its detailed routes
  still to run (`runs/route_ldpc_cluster.rst`, "Ninth build through global route").

Earlier builds of both levels, from the RTL of `1c3363a` and before, and their figures are in the run records
(`runs/runs.rst`); none of them is a figure of the current RTL.

The top's `func`, `capture` and `bist` constraints declare paths from the `scan_in` ports and through the
partitions' `scan_in` and `scan_out` pins false, and the flow SDC bounds these shift-only paths by half the shift
period, with the structural facts behind both checked by `scripts/check_floorplan.tcl`.

![partition, tenth build from the current RTL, final database](runs/ldpc_core_route.png)

![top, seventh build from the current RTL, final database](runs/ldpc_cluster_route.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| BG1 iteration at Zc = 384, 32 lanes | at most 4,300 cycles | current RTL at the ports: 4,217 (default map), 3,944 (`bank_map`), 4,194 to 4,300 (eight random legal maps); 4,067 in the bench's workload run (`bank_map`, one block waits for dispatch) | `runs/verification.rst` |
| Sustained rate, BG1 Zc = 384, 5 iterations, 4 cores | 1.5 Gbit/s (estimate) | current RTL: 1.53 Gbit/s (`bank_map`), 1.44 Gbit/s (default map) | `runs/verification.rst` |
| Full memory test | at most 25,000 cycles | 20,320 | `runs/verification.rst` |
| Setup at SS, 1.0 GHz, `func` | slack at least 0 | current RTL: partition +3.1 ps (tenth build, sign-off); top +3.6 ps (seventh build); flat timing not run on it (earlier RTL: -77.1 ps on the port budget, -61.6 ps on one dispatch path) | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst`, `runs/own_checks.rst` |
| Hold at SS and FF, every mode | slack at least 0 | current RTL: partition +25.2 / +11.4 ps (tenth build, sign-off); top +10.0 ps at SS, -19.4 ps at FF (301 endpoints) and -6.8 ps at TT, with no repair on its extracted route | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst` |
| `shift`, `capture`, `bist` closed | slack at least 0 | current RTL: partition passes (tenth build, sign-off); top `shift` setup +95.2 ps, `capture` setup -22.9 ps on `rst_n` into `top_rst_n`, hold as above | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst` |
| Partition | square, 54% utilization | 321.84 um square, 57% on the tenth build's final database (current RTL) | `runs/route_ldpc_core.rst`, `runs/signoff_ldpc_core.rst` |
| Block outline | 1.4:1, channels at most 12 um | 943.92 x 673.92 um (1.401), 10 um channels | `runs/route_ldpc_cluster.rst` |
| Cells | 27,000 per core, 12,000 top (estimates) | current RTL: 64,748 and 34,716 at synthesis; 87,524 in the partition at the sixth build's sign-off, 55,089 at the top (`scripts/check_floorplan.tcl`) | `runs/synthesis.rst`, `runs/signoff_ldpc_core.rst`, `runs/own_checks.rst` |
| SLVT share | at most 28% | 0% (RVT and LVT only) | `runs/route_ldpc_core.rst` |
| Scan | 8 chains a level, within 5% | current RTL: 8 x 1,269 to 1,270 in the partition, 8 top segments of 1,048 to 1,049, chains of 6,124 to 6,129 cycles; every chain shifts in simulation of the routed netlists | `runs/own_checks.rst` |
| Static IR drop | 0.5% partition, 2.5% top | current RTL: partition 0.519% VDD, 0.260% VSS (tenth build, fails; estimates on typical SRAM views); top 0.78% / 0.79% (seventh build, estimates on typical SRAM views) | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 20 of 20 (100%) on the current RTL, the same three survivors; the partition's own run 26 of 30, 18 of 20 (tenth build's sign-off) | `runs/verification.rst`, `runs/signoff_ldpc_core.rst` |
| Coverage | 90% lines and branches | 99.59% of lines, 99.64% of branches (current RTL) | `runs/verification.rst` |

Open items are listed in `signoff/pending` and in the run records. The main ones:

- Partition: the static IR drop of the tenth build, 0.519% of VDD against 0.5% at one SRAM clock chain buffer, whose
  cause is not yet read; the partition run's surviving mutants 17, 97 and 107, which have no sharper test yet.
- Top: the ninth build's detailed routes, the repair on the extracted route, `reroute`, `fix` and final stages, and a
  whole sign-off run; its setup miss at global route on `m_axis_tready` (-25.3 ps at SS); the reset leaf of
  `f47e1ad`, which puts the reset registers within 1.5 ps of the mean at the tree, not yet judged at sign-off;
  `routing` and `drc` never run on a finished top; flat timing not run on the current RTL.
- Synthesis merges the four per-partition reset registers into `top_rst_n`.
- Dispatch loads a core in 2,333 cycles at the ports, against the 817 to 1,133 of the Specification's latency table,
  so a third block waits for staging; the sustained rate is measured, not fixed.
- The global route stage reads the SDC before its parasitics.
- A `reroute` stage that finds no marker copies its input with that file's date, so `make` runs it again (a copy of
  a few seconds, with the same content, so no later stage follows).
- No script or patch of an ECO or metal change made for an earlier layout stands outside the flow; the flow's own
  stages make every layout.

## Building and testing

Tools: the `signoff` sign-off command (the project's sign-off; only its SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 12 or later, KLayout, Python 3 with the packages in `requirements.txt`, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). The base graphs of 3GPP TS 38.212, section 5.3.2, are read from the `py3gpp`
package at case generation.

    make test          # the landing checks (scripts/test.sh)
    make place         # both levels through placement
    make signoff       # both levels to GDS, the sign-off command and the project checks
    make help          # every target
    scripts/measure.sh # the cycle and rate figures measured at the ports (runs/verification.rst), outside CI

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
