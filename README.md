# Niter-L2

Niter-L2 is the mirrored second-level cache of one four-core cluster: 128 KB in eight slices,
every line held in two copies with parity, so that a parity error costs a replay from the other
copy and a repair, not a machine check. It is built in ASAP7 for 1.125 GHz (888 ps) at the slow
corner, as one slice partition of 18 SRAMs placed eight times under a top level that holds the
request and response crossbars, the memory channel and the APB registers. The specification is in
`doc/` (start with `doc/plan.rst`; ports and registers are in `doc/interface.rst`).

![The routed top: eight slices in four columns above the strip, the north slices' wires crossing the south slices on M7](runs/l2_top_routed.png)

This revision takes both levels from RTL to GDS. The slice went through a whole run of the
sign-off command; the top's whole run had judged most checks but was still in DRC, routing,
clocks and mutants when this revision was cut (runs/signoff-01-first-whole-runs.rst). It is not
signed off: setup misses by a few picoseconds in the slice and by about 45 ps in the
top, the top's router leaves 75 shorts, and the other misses stand in `signoff/pending` and under
Open items below.

## RTL freeze

The RTL is frozen at commit `596b216` ("Split the evict queue's read pointer by output group and
open the column skids' gates on ready"). Every later change to `rtl/` needs a reason from a
report, a review or a failing test, and comes as an ECO. The last changes before the freeze were
called for by the layout runs (clock-gate enables fed by ports, the evict queue's read pointer,
the column skids' gates), by the four-state reset run (unknown `rsp_err`, `err_tag`,
`rsp_write`) and by the second review of the plan (a load answered in spite of errors in other
ways). The slice of this revision is built from that commit; the routed top was synthesized just
before it and lacks the column skid change (see Open items).

## Targets and results

| Target | Requirement | Result | Run |
|---|---|---|---|
| Load hit at the requester port | within 9 cycles | 9 cycles | testbench `test=latency` (sign-off bench, both levels) |
| Sustained requests, random slices, half stores | at least 3.96 a cycle | 3.977 | testbench `test=workload +seed=1` (sign-off bench) |
| Sustained loads alone, random slices | four requests a cycle | 3.682, open | `make bench-open` (`test=loads_random +seed=10`) |
| Slice setup at SS, routed, 5% OCV | met | -3.3 ps on 5 endpoints, TNS -11 ps | `signoff run signoff/l2_slice.toml` (whole run of this revision) |
| Slice hold, routed, SS/TT/FF | met | met, worst +9.1 ps | whole slice run |
| Top setup at SS, routed | met | -45.3 ps, TNS -0.11 ns (flow's extraction) | `make top-final` (runs/top-03-clock-tree-and-routing.rst) |
| Top hold, routed | met | +13.0 ps SS, +8.1 ps FF (flow's extraction) | `make top-final` |
| Flat timing across the hierarchy | met | setup -43.5 ps at SS, hold -3.7 ps at FF | `make flat-timing` |
| Skew at the top-slice boundary | at most 60 ps | up to 81.3 ps (five slices over) | `make boundary-skew` |
| Routing | no violation | slice 0; top 75 markers | `make slice-views`, `make top-route` |
| Slice size | about 24,000 cells, at most 1.5 times | 32,421 synthesized (8,283 flops), 41,472 routed | `make slice-synth` |
| Top size of its own | at most 54,000 synthesized | 48,684 synthesized (19,486 flops), 90,185 routed | `make top-synth` |
| Slice outline at the 50% start | 50% utilization | 177.93 x 140.94 um (25,077 um2), 50.0% at synthesis | `make slice-floorplan` |
| Top outline | roughly 2:1 | 752.87 x 382.86 um (288,242 um2), strip 85.05 um | `make top-floorplan` |
| Slice utilization, placed | within the density that routed clean | 59.8% (bound 60.1%) | `make utilization` |
| SLVT share | at most 35% at each level | slice 21.3%, top 16.2% | `make vt-mix-final` |
| Scan chains | at most 380 flops before the late change | slice 24 chains of 340 to 345, top 249 chains of 90 to 347, all shift | `make scan-shift` |
| Control outputs after reset | never unknown | none unknown, RTL and netlists of both levels | `make reset-sim` |
| Slice IR drop | at most 1.0% | 1.45% VDD, 1.48% VSS, at the tag macro u_tag_a0 | whole slice run |
| Top IR drop with the plan's feed points | at most 2.0% | 0.74% VDD, 0.96% VSS (slices by their Liberty power); 1.87% and 1.99% with 86 mW a slice (estimate) | whole top run; `make top-ir` |
| Strip's worst vertical cut | at most 65% of M4 and M6 tracks | 61.1% (77.0% of the tracks that supply vias leave) | `make top-congestion` |
| Coverage | 90% of lines and branches | slice 100% lines, 98.3% branches; top 100% and 98.9% | sign-off `coverage` (CI) |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 26 of 30 and 17 of 20; top 25 of 30 and 13 of 20, open | sign-off `mutants` (CI) |

Timing rests on the SRAMs' typical-only view with a 10% derate, so every slack on a path through a
macro is an estimate. The slice figures come from the slice of commit `596b216` (runs/
slice-03-clock-tree-and-routing.rst, run 11); the top's from its routed layout on the slice views
of the same outline (runs/top-03-clock-tree-and-routing.rst, make_real3). The whole sign-off runs
of both levels and their verdicts are in runs/signoff-01-first-whole-runs.rst.

## Using it

You need the tools that `tools/README.rst` lists (synthesis, the router, the simulator and the
equivalence checker, with their versions), the `signoff` command, Verilator, OpenROAD's GUI for
pictures and KLayout for the GDS merge. The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if you like; every result is rebuilt from
committed files, and each stage reruns only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs (below) |
| `make` | both levels from RTL to GDS: the slice's views and GDS, then the top's GDS |
| `make signoff` | `make`, then the whole sign-off run of each level and every own check |
| `make bench` | builds the testbench as the sign-off command does and runs its 12 runs |
| `make bench-open` | the random-load throughput test, which stands open |
| `make sim TEST=workload SEED=1` | one run in the four-state simulator |
| `make slice-views` | the slice to GDS and its timing views, one corner a session |
| `make top-gds`, `make top-ir` | the top to GDS, and its IR drop with the plan's feed points |
| `make checks`, `make checks-cases` | the own checks on the newest layouts, and their bad inputs |
| `make model` | the Python reference model's self-test and the Murphi runs (outside CI) |
| `make pictures` | the pictures in `runs/` |

The test command is `bash .ci/run`, which checks that the tools are installed and runs `make ci`:
the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks on both levels,
the random-load test (which passes only while its open row stands in `signoff/pending`), the
slice flow through placement with its equivalence proof, the top's placement around views of the
placed slice, the early sign-off runs of both levels, and the own checks that need no routed
layout. Each own check is also run once on a bad input that must fail.

## Own checks

The sign-off command does not trace scan chains, look for unknown outputs after reset, time the
levels together, or measure the plan's utilization, skew at the boundary and feed points. The
project's own checks do, and `tests/README.rst` describes them with their bad inputs.

| Check | Command | Result on this revision |
|---|---|---|
| Scan shift through every chain | `make scan-shift` | pass, both levels |
| Four-state reset | `make reset-sim` | pass, RTL and netlists of both levels |
| Flat timing, SS and FF | `make flat-timing` | fail: -43.5 ps setup, -3.7 ps hold |
| Boundary skew | `make boundary-skew` | fail: 81.3 ps against 60 ps |
| Slice utilization | `make utilization` | pass, 59.8% |
| SLVT share | `make vt-mix-final` | pass |
| Feed points on the M9 straps | `make top-power-sources` | pass |
| Timing views per corner | part of `make slice-views` | pass |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL: `l2_top.sv` and `top/`, `l2_slice.sv` and `slice/`, wrappers in `lib/` |
| `macros/` | simulation models of the three SRAMs and of the clock gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages as Tcl scripts, by level, with their settings |
| `tools/` | everything that names the tools: make recipes, synthesis scripts, hooks, versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks, the GDS merge and the feed points |
| `tests/` | harnesses and bad inputs of the own checks, and fault patches of the tests |
| `runs/` | the runs table, run records and the layout pictures |
| `doc/` | specification, interface, integration notes and design review |

## Open items

Every miss of the sign-off command stands in `signoff/pending` with its figure, and the own
checks' misses stand there under keys without a colon. The main ones:

- Timing. The slice misses setup by 3.3 ps on five request-queue entries fed by `req_wdata`, and
  its evict outputs sit between two 680 ps port budgets. The top misses by about 45 ps on the
  grant runs to the far slices, and flat timing shows the same paths. Boundary skew reaches
  81 ps, since the slices' repeater chains were balanced on the flow's estimate.
- Routing. The top's router leaves 75 shorts of long M7 nets over the south slices. An earlier
  top routed clean; the cause is not found.
- The routed top was synthesized before the column skid change of the frozen RTL, so its
  sign-off `rtl` check cannot pass until it is rerouted.
- Random loads. Loads alone reach 3.68 requests a cycle, because the two slices of a column share
  one data bus (review row R24). Eight buses reach 4.0 but exceed the top's cell limit and the
  strip's cut bound, which is an architecture decision.
- Mutants of the top: survivors sit in slices other than slice 0, where the directed slice tests
  run, in the error log across rows and in the arbiter's second round.
- A store that finds one way bad in copy A and another bad in copy B still ends with `err` = 1;
  loads in that case are answered correctly (`doc/interface.rst`, Errors, replay and repair).
- IR drop. The slice drops 1.45% against its 1.0% share, worst at a tag macro. The top passes
  at 0.96% in its whole run, which counts the slices only by their Liberty power; with 86 mW a
  slice the estimate is 1.99% against 2.0%, so the rails reach about 3.4% against the 3%
  allowed (review row R13).
- Size. The slice has 32,421 cells against the plan's 24,000 and the top 48,684 against 18,000,
  both within the sign-off limit (review rows R16 and R17).
