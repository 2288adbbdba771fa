# Maebashi-FEC uplink LDPC decoder cluster

`ldpc_cluster` decodes 5G NR LDPC code blocks (base graphs 1 and 2, all 51 lifting sizes) for the PUSCH path of a
base-station baseband SoC. Four layered offset min-sum decoder cores (`ldpc_core`, one partition hardened once and
placed four times) sit around a spine that holds ingress parsing, an eight-slot schedule store with SECDED, staging,
dispatch with the corner turn, egress with CRC-24B, and test control: an IEEE 1149.1 TAP driving March C- on all 160
SRAM macros. The kit is ASAP7 and the clock 1.0 GHz at SS (0.63 V, 100 C), with full scan in both levels.

![placed top](runs/ldpc_cluster_place.png)

The design is specified in `doc/spec.rst` and `doc/interface.rst`; `doc/design_review.rst` holds the review table.

## Status

The design is **not signed off**. The RTL last changed to mend six faults found at the ports of `ldpc_cluster` and by
the tests below. Both levels have been laid out from the current RTL and judged by the sign-off command: the
partition's sixth build ends SIGNOFF FAIL on one electrical miss, with four router markers and the `rtl` check under
its `tool:` row open, and the top's seventh build on it, taken to a final database without its repair on the routed
database, was judged in parts with misses in timing, slew, clocks and lvs (below). Those figures come from the flow of
commit `10e9031` (partition; unchanged for it since `3cfd829`) and of `1dbb5f9` with the sign-off constraints of
`10e9031` (top).

Later builds of the partition, not yet judged by a whole sign-off run: the seventh (SRAM grid of `cbd8283`) passes
`slack`, `clocks`, `electrical` and `rtl` in runs of those checks alone and leaves 7 routing markers, five of them at
SRAM pin edges, where a via on the M3 track beside the edge lands its M4 enclosure 45 nm from the SRAM against the
kit's 72 nm. The global route stage now keeps M3 and V4 clear for 0.084 um outside every SRAM pin edge (`7b8577e`),
and the eighth build, made with it from global route, has no marker at any SRAM edge: its second route left four at supply via stacks in a channel mouth, the
`reroute` stage none, and the `fix` stage, which now also swaps a clock gate that ends a setup path (`6fbe24f`),
setup +3.6 ps and hold +22.9 / +11.6 ps at SS / FF on the flow's extraction (+3.6 ps and +22.9 / +11.4 ps on the
final stage's report). Its timing views, a whole sign-off run and the top on it are next. The top's eighth
build was taken through global route on the partition's seventh build (no overflow, setup -10.1 ps after its repair)
and stopped there for the partition's next views; its tree's reset leaf came 69 ps late, and the step is corrected
(`f47e1ad`, +1.8 ps on that tree). Records: `runs/route_ldpc_core.rst` ("Seventh build", "Eighth build"),
`runs/route_ldpc_cluster.rst` ("Eighth build through global route").

### RTL changes after the earlier layouts

| Fault | Fixed in | Test that fails before the fix and passes after |
| --- | --- | --- |
| A one-circulant layer read the message memory every cycle, so a deferred write was lost and the row groups ahead of it lost their check messages | `0173989` (`layer_seq`: such a layer issues every other cycle) | `one_circulant`, `random_schedules` (bench); `bg2_40_layered` (partition bench) |
| A row of more than 16 edges decoded at layer 43 or later had both message words at the extension address | `0173989` (the first words of those rows take words 0 to 4W - 1) | `wide_rows_last` |
| A one-edge row's message (+31) reached the idle lanes above P, which the inverse rotation ORed into active lanes | `51d78e5` (`cn_lanes` zeroes idle lanes' messages) | `idle_lanes`, `random_schedules`; `bg1_36_layered` |
| The column walk preloaded columns 0 to 2 before the last schedule entry's table write | `51d78e5`, `3cfd829` | `bg2_64_last_0` to `_2` (partition bench; the ports cannot reach it, `last_entry` passes before and after) |
| Ingress took a header at the seventh edge and a discarded beat every third cycle | `5febdfa` (header checks in two cycles) | `ingress_rate` |
| `rst_n` dropped `s_axis_tready` and `m_axis_tvalid` between clock edges through an asynchronous clear | `5febdfa` (a synchronizer of plain flops gates both) | `reset_edges`, and the edge check in every run |

Each test is in `runs/verification.rst`, with its result before and after. With the RTL and bench of commit `fde2085`
the bench passes 16 of 16 items, coverage reads 99.59% of lines and 99.64% of branches, mutants catch 27 of 30 and 20
of 20 in control logic (the same three survivors), and the four-state simulation and the partition's bench (7 runs, at
`964ffdd`) pass. The RTL last changed at `5febdfa` (`rtl/top`) and `3cfd829` (`rtl/core`); a later change needs a
reason from a report, a review or a failing test, given in its commit message.

The Interface page and the Specification now say what a schedule may hold (any layer order and map, every carried
column named, at most four layers over 16 circulants), what a one-edge row sends, the rate of schedule beats, the TAP
reset against BIST requests and `TEST_CTRL`, the edges at which `rst_n` closes and opens the stream ports, and the
cycle figures measured at the ports (`runs/verification.rst`, "Measured cycle figures").

### Layouts of the current RTL

- Partition, sixth build (`runs/route_ldpc_core.rst`, "Sixth build"; `runs/signoff_ldpc_core.rst`, "Eighth full
  sign-off run"): 64,748 cells at synthesis, 87,524 placed at sign-off (57.2%). `signoff run` ends SIGNOFF FAIL, 24
  checks passed: `slack` passes in every mode and corner (setup +3.6 ps at SS, hold +19.1 ps at SS and +4.9 ps at
  FF), as do `clocks` (port registers 30.7 ps from the mean), `ir` (0.27% VDD, 0.24% VSS), `drc`, `lvs`, `gatesim`
  and `mutants`; `electrical` fails on one pin, `u_cn_lanes/check_old[0][0]`'s D at 0.338 ns against 0.32 ns at SS,
  behind an LVT buffer and a long wire that no threshold swap can mend; `routing` is open on 4 M4 markers at SRAM pin
  edges, where the nearest M5 supply strap stands 0.72 to 0.80 um from the edge; `rtl` is open under its `tool:` row
  (89 registers of `u_cn_lanes` lanes 1 to 3 unpaired, `scripts/gate_bench.sh` 7 of 7 standing in). The project's
  checks pass: `scripts/check_floorplan.tcl` 17 of 17, `scripts/scan_shift.sh`, `scripts/gate_bench.sh`.
- Top, seventh build (`runs/route_ldpc_cluster.rst`, "Seventh build"; `runs/signoff_ldpc_cluster.rst`, "Seventh build
  of the top"): on the partition's sixth build, with `ECO_LEVELS=ldpc_core` (no repair on the extracted route and no
  second route at the top) and the `reroute` stage left out for time, `fix` and `final` run by hand on the detailed
  route's database. The route left 28 markers, four of them shorts, 22 in `u_staging` near (471, 401) um. The flow's
  final report reads setup -22.0 ps at SS (`rst_n` into `top_rst_n`, the capture bypass) and hold -19.4 ps at FF (406
  endpoints), with 89 pins over the 0.32 ns slew limit at SS. Sign-off in parts: the function and logic checks pass
  (`rtl`, `gatesim`, `bench`, `mutants`), as do `placement`, `grid`, `power`, `macros`, `ir` (0.78% VDD, 0.79% VSS,
  estimates on typical SRAM views), `crossings` and the constraint checks; `func` setup +3.6 ps and `shift` setup
  +95.2 ps at SS pass; open are `slack` (`capture` setup -22.9 ps, hold -19.4 ps at FF), `electrical` (89 pins),
  `clocks` (`top_rst_n` 85.6 ps from the mean in `capture`; every port register within 33.2 ps in `func`) and `lvs`
  (the four shorts); `routing` and `drc` were not run.

### Layouts of the earlier RTL

These builds were made from the RTL of `1c3363a` or earlier and stay as records of the flow; none of their figures is
a figure of the current RTL.

- Partition, fifth build with the `fix` stage, and the `reroute` stage (commit `13d09c0`): seventh full sign-off run
  SIGNOFF OPEN, 24 checks passed; open are `routing` (6 M4 router markers at the pin edges of mirrored `u_llr_mem`
  SRAMs) and `rtl` (a `tool:` row, 108 registers of `u_cn_lanes` lanes 1 to 3 unpaired, with `scripts/gate_bench.sh`
  standing in); setup +1.0 ps at SS, hold +7.7 ps at FF, IR 0.29% / 0.31% (`runs/signoff_ldpc_core.rst`).
- Top, fifth build: sign-off in parts passes `slack` (setup +4.6 ps, hold +9.5 ps at FF), `electrical`, `lvs` and the
  function, logic, crossing and constraint checks; `clocks` open on one port register 85.9 ps from the mean; `routing`
  and `drc` not run (`runs/signoff_ldpc_cluster.rst`).
- Top, sixth build: `shift` setup -12.4 ps on `tdo`, three slew pins, 79 port registers over 50 ps from the mean
  clock arrival, and 21 router violations at the staging pair's channel mouth, two of whose shorts fail `lvs`. The
  flow now times `tck` at the shift period, widens the pair channels to 16.2 um and routes again around markers.
- Flat timing of the fifth and sixth top builds: -77.5 and -77.1 ps on input port paths, where the flat port budget
  counts the partitions' registers in the mean arrival, and -31.8 and -61.6 ps on one dispatch path into a partition
  that the partition's view passes (`runs/own_checks.rst`).

The top's `func`, `capture` and `bist` constraints declare paths from the `scan_in` ports and through the
partitions' `scan_in` and `scan_out` pins false, and the flow SDC bounds these shift-only paths by half the shift
period, with the structural facts behind both checked by `scripts/check_floorplan.tcl`.

![partition, eighth build from the current RTL, final database](runs/ldpc_core_route.png)

![top, seventh build from the current RTL, final database](runs/ldpc_cluster_route.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| BG1 iteration at Zc = 384, 32 lanes | at most 4,300 cycles | current RTL at the ports: 4,217 (default map), 3,944 (`bank_map`), 4,194 to 4,300 (eight random legal maps); 4,067 in the bench's workload run (`bank_map`, one block waits for dispatch) | `runs/verification.rst` |
| Sustained rate, BG1 Zc = 384, 5 iterations, 4 cores | 1.5 Gbit/s (estimate) | current RTL: 1.53 Gbit/s (`bank_map`), 1.44 Gbit/s (default map) | `runs/verification.rst` |
| Full memory test | at most 25,000 cycles | 20,320 | `runs/verification.rst` |
| Setup at SS, 1.0 GHz, `func` | slack at least 0 | current RTL: partition +3.6 ps at sign-off; top +3.6 ps (seventh build); flat timing not run on it (earlier RTL: -77.1 ps on the port budget, -61.6 ps on one dispatch path) | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst`, `runs/own_checks.rst` |
| Hold at SS and FF, every mode | slack at least 0 | current RTL: partition +19.1 / +4.9 ps; top +10.0 ps at SS, -19.4 ps at FF (301 endpoints) and -6.8 ps at TT, with no repair on its extracted route | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst` |
| `shift`, `capture`, `bist` closed | slack at least 0 | current RTL: partition passes; top `shift` setup +95.2 ps, `capture` setup -22.9 ps on `rst_n` into `top_rst_n`, hold as above | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst` |
| Partition | square, 54% utilization | 321.84 um square, 57.2% at sign-off (current RTL) | `runs/route_ldpc_core.rst`, `runs/signoff_ldpc_core.rst` |
| Block outline | 1.4:1, channels at most 12 um | 943.92 x 673.92 um (1.401), 10 um channels | `runs/route_ldpc_cluster.rst` |
| Cells | 27,000 per core, 12,000 top (estimates) | current RTL: 64,748 and 34,716 at synthesis; 87,524 in the partition at sign-off, 55,089 at the top (`scripts/check_floorplan.tcl`) | `runs/synthesis.rst`, `runs/signoff_ldpc_core.rst`, `runs/own_checks.rst` |
| SLVT share | at most 28% | 0% (RVT and LVT only) | `runs/route_ldpc_core.rst` |
| Scan | 8 chains a level, within 5% | current RTL: 8 x 1,269 to 1,270 in the partition, 8 top segments of 1,048 to 1,049, chains of 6,124 to 6,129 cycles; every chain shifts in simulation of the routed netlists | `runs/own_checks.rst` |
| Static IR drop | 0.5% partition, 2.5% top | current RTL: partition 0.27% VDD, 0.24% VSS; top 0.78% / 0.79% (seventh build, estimates on typical SRAM views) | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 20 of 20 (100%) on the current RTL, the same three survivors | `runs/verification.rst` |
| Coverage | 90% lines and branches | 99.59% of lines, 99.64% of branches (current RTL) | `runs/verification.rst` |

Open items are listed in `signoff/pending` and in the run records. The main ones:

- Partition: a whole sign-off run of the eighth build (no router marker after `reroute`, setup +3.6 ps at SS on the
  flow's extraction), whose pending rows for `electrical` and `rtl` stay until that run reads them (the seventh build
  passes both alone); the supply via stacks at the message SRAM channel's mouth, where the second route left its
  last markers (a grid without the redundant row-end pair is tried, not built).
- Top: the repair on the extracted route, the second route and the `reroute` stage were not run on the seventh build,
  which leaves hold -19.4 ps at FF, 89 slew pins and 28 router markers (four shorts); the capture bypass path `rst_n`
  into `top_rst_n` (-22.9 ps), which runs through global placement buffers left where the fence members stood before
  they were moved into their fence, and those registers' clock (85.6 ps from the mean in `capture`), both mended in
  the flow (`e6f238d`, `ec83664`, `f47e1ad`; the eighth build's tree put the reset leaf 69 ps late before
  `f47e1ad`, 1.8 ps after it in a harness) but not yet built past global route at the top; `routing` and `drc` not
  run; flat timing not run on the current RTL.
- Synthesis merges the four per-partition reset registers into `top_rst_n`.
- Dispatch loads a core in 2,333 cycles at the ports, against the 817 to 1,133 of the Specification's latency table,
  so a third block waits for staging; the sustained rate is measured, not fixed.
- The global route stage reads the SDC before its parasitics.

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
