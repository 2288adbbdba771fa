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
The partition's sign-off figures below come from its fourth build, made by the flow of commits `f477c4d` and
`0178be3` (FIFO macros two by two, balanced gated branches, SRAM clock chains, repair on the extracted first route,
then a second route on the first route's guides): setup -37.3 ps at SS and hold -2.0 ps at FF (9 endpoints), with
`clocks` passing (`runs/signoff_ldpc_core.rst`). The top's third build, made by the flow of commit `216ec3a` on the
partition's fourth build and its routed views, was routed in nine passes with no violation left; at sign-off it reads
setup -70.2 ps at SS (67 endpoints in the staging read multiplexer) and hold -9.8 ps at FF (14 endpoints), with hold
passing at SS and TT (`runs/route_ldpc_cluster.rst`, "Third build"). Neither level is closed, so the design is **not
signed off**.

The partition's fourth full sign-off run (verdict FAIL on the `clocks` pending row alone, whose checks all pass; the
row is removed, so the same run reads OPEN with 20 checks passed) passes every logic, function, grid, power,
constraint, macro and clock check, and leaves routing (60 rule markers, 11 shorts), drc (2 markers), lvs (5 shorts),
slack (setup -37.3 ps, hold -2.0 ps), electrical (52 slew pins, 45 of them on the position clocks' tree buffers) and
ir (0.59%) open in `signoff/pending`. It ran in a second checkout, so its `lock` was compared in a run of its own,
and it wrote `runs/signoff.csv`. The top does not fit a whole run in the machine's 47 GB, so its checks run in parts
(`runs/signoff_ldpc_cluster.rst`). On the top's third build every function, logic and crossing check passes, as do
corners, parasitics, sdc, constrained, exceptions and lvs; slack, clocks (one port register of 342 at 80.1 ps from
the mean), electrical (58 slew pins at SS) and drc (2 M4 spacing markers, on a fifth of the die's windows) are open.
Its routing check was stopped unfinished; placement, macros, grid, power and ir were judged only on the first build
(ir 0.78% VDD, 0.79% VSS).

The flow of this commit adds, since the partition's fourth build: the delay-buffer bypass for module-prefixed names, the
top's tree balanced against the partitions' port-register latency (written beside the partition's views), the tck tree
padded to clk's for shift, macro order read from trailing indices, the top laid out with the routed partition's
abstract, the partitions' clock pins fed early through repeaters of their own and one padding trunk for the top's
register groups, a tie cell for each tie load, two hold-repair passes at the tree, clock nets on M5 to M7 at the top,
and the cells' slew limit on the whole top design in its flow SDC (since the third build). The top's `func`, `capture`
and `bist` constraints declare paths through the partitions' `scan_in` pins false, and the flow SDC bounds the other
shift-only paths (`scan_in` into the TAP, the partitions' `scan_out`) by half the shift period, with the structural
facts behind both checked by `scripts/check_floorplan.tcl`. The top's third build was made by the flow of `216ec3a`
(this flow without the design-wide slew limit) in a checkout of its own on the second build's placement, which
predates those bounds. The partition has not been built again with this
flow.

### RTL freeze

The RTL is frozen at commit `9827813`, the last to change `rtl/`. The partition's first full sign-off run passed every
check that reads the RTL (design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings), and no run of
either level has called for an RTL change. A later change to `rtl/` needs a reason from a report, a review or a
failing test, given in its commit message. Coverage (99.8% of lines and branches) runs in CI through `make test`.

![partition, repaired and routed a second time](runs/ldpc_core_route.png)

![top, third build, routed in nine passes with no violation](runs/ldpc_cluster_route.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| BG1 iteration at Zc = 384, 32 lanes | at most 4,300 cycles | 4,067 (bench), 3,944 (model and core bench) | `runs/verification.rst`, `runs/model_cycles.rst` |
| Full memory test | at most 25,000 cycles | 20,320 | `runs/verification.rst` |
| Setup at SS, 1.0 GHz, `func` | slack at least 0 | partition -37.3 ps at sign-off, fourth build (158 endpoints, FIFO SRAM read data into `u_syndrome`); top -70.2 ps at sign-off, third build (67 endpoints, `u_staging` read multiplexer; second build -39.4 ps); flat timing -156.6 ps on the third build (`u_dispatch` into `u_core0`, through an input wire of the partition that its view does not model) | `runs/route_ldpc_core.rst`, `runs/route_ldpc_cluster.rst` |
| Hold at SS and FF, every mode | slack at least 0 | partition +3.6 ps (SS), -2.0 ps (FF, 9 endpoints) at sign-off, fourth build (third build -135.4 / -165.0 ps); top passes at SS and TT, -9.8 ps at FF (14 endpoints) at sign-off, third build (second build -63.6 / -91.7 ps); flat timing +25.2 / -9.8 ps on the third build | `runs/route_ldpc_core.rst`, `runs/route_ldpc_cluster.rst` |
| `shift`, `capture`, `bist` closed | slack at least 0 | partition at sign-off, fourth build: `shift` setup +7,628.2 ps, hold as `func`; `capture` and `bist` as `func`; top at sign-off, third build: `shift` setup +100.5 ps (flow report), hold as `func` | `runs/route_ldpc_core.rst`, `runs/route_ldpc_cluster.rst` |
| Partition | square, 54% utilization | 321.84 um square, 53.7% placed, 57.6% at sign-off (fourth build) | `runs/route_ldpc_core.rst` |
| Block outline | 1.4:1, channels at most 12 um | 943.92 x 673.92 um (1.401), 10 um channels | `runs/route_ldpc_cluster.rst` |
| Cells | 27,000 per core, 12,000 top (estimates) | 64,572 and 34,660 at synthesis; 66,038 placed in the partition; 93,226 (partition, fourth build, after repair and routing) and 52,576 at the top's third build after routing, fill and taps aside | `runs/synthesis.rst`, `runs/route_ldpc_core.rst`, `runs/own_checks.rst` |
| SLVT share | at most 28% | 0% (RVT and LVT only) | `runs/route_ldpc_core.rst` |
| Scan | 8 chains a level, within 5% | 8 x 1,269 to 1,270 in the partition, 8 x 1,050 to 1,051 top segments; every chain of the partition's fourth build shifts, and every chain of the top's second and third builds shifts with it (6,126 to 6,131 cycles a top chain) | `runs/own_checks.rst` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.59% VDD and 0.59% VSS (sign-off, fourth build, workload power, at the FIFO SRAMs at the south edge); in the project check at 1.25 times the larger draw, fourth build, VDD 0.35% / 0.34% and VSS 0.32% / 0.36% (decode / BIST); top 0.78% VDD and 0.79% VSS (sign-off on the first build, workload power, estimate on typical SRAM views), 1.79% VDD and 1.74% VSS in the project check at 1.25 times BIST | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst`, `runs/own_checks.rst` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | `runs/verification.rst` |
| Coverage | 90% lines and branches | 99.8% of lines, 99.8% of branches | `runs/verification.rst` |

Open items are listed in `signoff/pending` and in the run records. The main ones:

- The partition at sign-off (fourth build): setup -37.3 ps at SS on FIFO SRAM read paths, hold -2.0 ps at FF on 9
  endpoints, 52 slew pins (45 inputs of the `u_cn_lanes` position clocks' tree buffers, whose leaf split hangs its
  copies on the net that fed the leaf buffer), IR 0.59% at the FIFO SRAMs at the south edge, 11 routing shorts, 5 lvs
  shorts and 2 drc markers in `u_llr_mem` near x 197 um, y 85 um, beside an SRAM's corner. A repair on the routed
  database with an incremental route was tried and stopped (665,048 router violations a fifth of the way into its
  first pass). Its global route reads far worse timing than its tree (setup -3.4 to -556.0 ps, hold -83.8 to -443.4
  ps at FF on the fourth build), as the top's did until its clock nets moved to M5 to M7; in the partition, clock
  nets held to M4 or M5 and above stop the global route at once (GRT-0229).
- The top's third build: setup -70.2 ps at SS in the staging read multiplexer and on scan hops into the lockup
  latches, hold -9.8 ps at FF, one port register 80.1 ps from the mean and 58 slew pins; the top has no repair on its
  extracted route. Its drc finds 2 M4.S.2 markers in the top's shapes over `u_core1`; its routing check has not
  finished.
- Flat timing of the third build finds setup -156.6 ps at SS on the dispatch data into the partitions: a top buffer
  drives 51.5 fF of wire to a partition's input pin, and the cell 3 um inside the pin sees 796.6 ps of slew. The
  partition's view has no slew limit on its pins and no input-slew dependence, so the top's repair and timing do
  not see it. The flow SDC of this commit sets the cells' slew limit on the whole design, and a fourth build of the
  top with it was being routed at this commit (its tree's repair buffered 441 such nets).
- The partition has not been built with this commit's flow (delay-buffer bypass fix, tie cells, two hold passes).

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
four-state reset simulation (`scripts/fourstate.sh`), and runs `signoff run --early` on the placed partition and the
synthesized top. The top's configuration reads the partition's views from `build/ldpc_core/$core_views`, the routed
ones by default; the early run passes `-D core_views=views`, the placed partition's.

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
