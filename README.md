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
The partition's sign-off figures below come from its third build, made by the flow of commit `e3afb6c` (grid row-end
straps, port buffers, split clock leaves; repair on the extracted first route, then a second route): setup -81.4 ps in
`func` at SS, hold -135.4 ps at SS and -165.0 ps at FF, 151 router violations after six passes
(`runs/route_ldpc_core.rst`). The route before it had setup -110.5 ps and hold -23.1 / -44.3 ps: setup and router
violations improved, hold did not. The flow of this commit adds the fourth build's changes (FIFO macros two by two,
balanced gated branches, SRAM clock chains, macro order by index, and a second detailed route that follows the first
route's guides, `ECO_GUIDES`). The fourth build's final database reads, with the flow's SDC and extracted parasitics,
setup -37.3 ps and hold +1.8 / -2.5 ps at SS / FF in `func` (-7.8 / -12.8 ps in `shift`) with 62 router violations; it
has had no sign-off run yet, so the sign-off figures stay those of the third build. The top has been detail-routed in
nine passes on the partition's tree views (206 router violations left, `runs/route_ldpc_cluster.rst`) and has had no
repair after routing. Hold and the clock trees of both levels are not closed, so the design is **not signed off**.

The partition's third full sign-off run (`runs/signoff_ldpc_core.rst`, verdict OPEN) passes 19 checks, among them every
logic, function, grid, power, constraint and macro check, and leaves routing (34 shorts), drc (4 markers), lvs (19
shorts), slack (setup -82.2 ps, hold -165.0 ps at FF), clocks (slew 109.8 ps at TT, port registers 129.7 ps from the
mean), electrical (118 slew pins, the worst on clock nets) and ir (0.60%) open in `signoff/pending`; it ran in a second
checkout, so its `lock` was compared in a run of its own from this one (pass), and it wrote `runs/signoff.csv`. The top
does not fit a whole run in the machine's 47 GB, so its checks were run in six parts (`runs/signoff_ldpc_cluster.rst`):
every function and logic check passes, as do placement, grid, power, ir (0.78% VDD, 0.79% VSS), corners, parasitics,
sdc, constrained, exceptions and lock. Slack, clocks, electrical, macros and levels fail; lvs (22 shorts) and routing
(46 shorts, rule count lost) are open, and drc has not reported.

### RTL freeze

The RTL is frozen at commit `9827813`, the last to change `rtl/`. The partition's first full sign-off run passed every
check that reads the RTL (design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings), and no run of
either level has called for an RTL change. A later change to `rtl/` needs a reason from a report, a review or a
failing test, given in its commit message. Coverage (99.8% of lines and branches) runs in CI through `make test`.

![partition, repaired and routed a second time](runs/ldpc_core_route.png)

![top, routed in nine passes](runs/ldpc_cluster_route.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| BG1 iteration at Zc = 384, 32 lanes | at most 4,300 cycles | 4,067 (bench), 3,944 (model and core bench) | `runs/verification.rst`, `runs/model_cycles.rst` |
| Full memory test | at most 25,000 cycles | 20,320 | `runs/verification.rst` |
| Setup at SS, 1.0 GHz, `func` | slack at least 0 | partition -81.4 ps in `func` (-20.7 ps with the flow SDC), third build after repair and a second route (extracted; sign-off -82.2 ps); top -257.8 ps after nine routing passes, on the partition's tree views (estimate) | `runs/route_ldpc_core.rst`, `runs/route_ldpc_cluster.rst` |
| Hold at SS and FF, every mode | slack at least 0 | partition -135.4 ps (SS), -165.0 ps (FF) on the third build (-23.1 and -44.3 ps on the route before it); top -300.9 and -246.3 ps after routing (estimate) | `runs/route_ldpc_core.rst`, `runs/route_ldpc_cluster.rst` |
| `shift`, `capture`, `bist` closed | slack at least 0 | after routing, flow views by level: `shift` setup +7,546.7 ps in the partition and +238.6 ps at the top, hold +40.7 ps (SS) and -144.8 ps (FF) in the partition, -225.2 ps at SS at the top; `capture` and `bist` as `func` | `runs/route_ldpc_core.rst`, `runs/route_ldpc_cluster.rst` |
| Partition | square, 54% utilization | 321.84 um square, 53.7% placed, 57% after the tree and hold buffers | `runs/route_ldpc_core.rst` |
| Block outline | 1.4:1, channels at most 12 um | 943.92 x 673.92 um (1.401), 10 um channels | `runs/route_ldpc_cluster.rst` |
| Cells | 27,000 per core, 12,000 top (estimates) | 64,572 and 34,660 at synthesis; 66,038 placed in the partition; 98,047 (partition, third build, after repair and routing) and 70,543 at the top after routing, fill and taps aside | `runs/synthesis.rst`, `runs/route_ldpc_core.rst`, `runs/own_checks.rst` |
| SLVT share | at most 28% | 0% (RVT and LVT only) | `runs/route_ldpc_core.rst` |
| Scan | 8 chains a level, within 5% | 8 x 1,269 to 1,270 in the partition, 8 x 1,050 to 1,051 top segments; every chain of the partition's third build shifts, and every top chain shifts with the partition's second route (6,126 to 6,131 cycles a top chain) | `runs/own_checks.rst` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.59% VDD and 0.60% VSS (sign-off, workload power, at the FIFO SRAMs); in the project check at 1.25 times the larger draw, third build, VDD 0.23% / 0.29% and VSS 0.27% / 0.30% (decode / BIST) with the row-end strap restored (0.74% VSS on the route before); top 0.78% VDD and 0.79% VSS (sign-off, workload power, estimate on typical SRAM views), 1.79% VDD and 1.74% VSS in the project check at 1.25 times BIST | `runs/signoff_ldpc_core.rst`, `runs/signoff_ldpc_cluster.rst`, `runs/own_checks.rst` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | `runs/verification.rst` |
| Coverage | 90% lines and branches | 99.8% of lines, 99.8% of branches | `runs/verification.rst` |

Open items are listed in `signoff/pending` and in the run records. The main ones:

- The partition's hold after its second route: -135.4 ps at SS and -165.0 ps at FF on the third build (sign-off),
  where the second route had its own global route. The fourth build, whose second route follows the first route's
  guides, reads +1.8 / -2.5 ps in the flow's view; its sign-off run is still to come.
- The partition's port registers arrive 129.7 ps before the mean (sign-off bar 50 ps); the ungated tree is padded to
  the mean in the fourth build. Its setup miss is on the `llr_data` port registers (-82.2 ps at SS).
- The partition's routing: 151 router violations after six passes of the third build's second route, 141 rule
  markers and 34 shorts at sign-off, 19 lvs shorts and 4 drc markers, mostly at x 100 to 120 um, y 60 to 80 um and
  x 60 to 80 um, y 160 to 180 um. The FIFO macros stand two by two in the fourth build (`doc/design_review.rst` F2).
- The partition's IR at sign-off: 0.59% VDD and 0.60% VSS at the FIFO SRAMs against 0.5%. The FIFO macros move in
  the fourth build.
- The tree stage's bypass of the tree builder's delay buffers misses those named with a module prefix (19 left in the
  partition's third build, 48 at the top, 22 of them ahead of the top's ingress clock gate); `runs/route_ldpc_core.rst`.
- The top's tree has 812.6 ps of skew. Its clock enters on the west edge and runs about 330 um along the channel to
  the spine, and the timing-driven global placement put four buffers on that net. The top's route left 206 violations
  after nine passes, and the top has had no repair after routing (`ECO_LEVELS` holds only the partition).
- The top's layout checks: with the final stage's decoupling fill (668,649 fill cells instead of 6.2 million) lvs
  reported 22 shorts and routing 46 shorts, all in the spine's staging logic; routing's rule count was lost to a
  memory kill beside another run and drc had not reported after two and a half hours.
- The top's back end rests on the partition's views of its tree database (`CORE_VIEWS=cts_views`) and is laid out
  against the placed partition's abstract, while sign-off compares the routed one (`macros`). The top was built
  before port buffers entered the flow, so 11 of its ports meet logic directly (`electrical`).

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
