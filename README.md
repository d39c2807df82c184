# Niter-L2

Niter-L2 is the mirrored second-level cache of one four-core cluster: 128 KB in eight slices,
every line held in two copies with parity, so that a parity error costs a replay from the other
copy and a repair, not a machine check. It is built in ASAP7 for 1.125 GHz (888 ps) at the slow
corner, as one slice partition of 18 SRAMs placed eight times under a top level that holds the
request and response crossbars, the memory channel and the APB registers. The specification is in
`doc/` (start with `doc/plan.rst`; ports and registers are in `doc/interface.rst`).

![The routed top: eight slices in four columns above the strip, the north slices' wires crossing the south slices on M7](runs/l2_top_routed.png)

This revision takes both levels from RTL to GDS. The slice went through a whole run of the
sign-off command and fails only clock slew at one corner; the top's whole run had judged all but
DRC, mutants and the clock and constraint checks when this revision was cut
(runs/signoff-02-second-whole-runs.rst). It is not signed off: the top misses setup by 24.7 ps on
four endpoints, and the other open items stand in `signoff/pending` and under Open items below.

## RTL freeze

The RTL is frozen at commit `596b216` ("Split the evict queue's read pointer by output group and
open the column skids' gates on ready"). Every later change to `rtl/` needs a reason from a
report, a review or a failing test, and comes as an ECO. The last changes before the freeze were
called for by the layout runs (clock-gate enables fed by ports, the evict queue's read pointer,
the column skids' gates), by the four-state reset run (unknown `rsp_err`, `err_tag`,
`rsp_write`) and by the second review of the plan (a load answered in spite of errors in other
ways). After the freeze, one RTL change went in without changing the logic: the request
arbiter takes its rotation distance with a mask instead of the remainder operator (commit
`9fa596e`), because the sign-off RTL reader mapped each of the 1,536 remainders it unrolls to a
divider and ran out of memory. The old and new arbiter were proven equal by an equivalence run of
the module. Both levels of this revision are built from the frozen RTL with that change.

## Targets and results

| Target | Requirement | Result | Run |
|---|---|---|---|
| Load hit at the requester port | within 9 cycles | 9 cycles | testbench `test=latency` (sign-off bench, both levels) |
| Sustained requests, random slices, half stores | at least 3.96 a cycle | 3.977 | testbench `test=workload +seed=1` (sign-off bench) |
| Sustained loads alone, random slices | four requests a cycle | 3.682, open | `make bench-open` (`test=loads_random +seed=10`) |
| Slice setup at SS, routed, 5% OCV | met | met, +4.1 ps | whole slice run (runs/signoff-02-second-whole-runs.rst) |
| Slice hold, routed, SS/TT/FF | met | met, +10.2 ps | whole slice run |
| Top setup at SS, routed | met | -24.7 ps on 4 endpoints, TNS -33 ps | `signoff run signoff/l2_top.toml --only slack` on the top of this revision |
| Top hold, routed | met | met, +0.02 ps | same run |
| Flat timing across the hierarchy | met | setup -0.4 ps at SS, hold +10.8 ps at FF | `make flat-timing` |
| Skew at the top-slice boundary | at most 60 ps | 64.4 ps at u_slice2, 60.4 ps at u_slice3, the others within | `make boundary-skew` |
| Routing | no violation | slice 0; top 0 | `make slice-views`, `make top-route`, sign-off `routing` |
| Slice size | about 24,000 cells, at most 1.5 times | 32,421 synthesized (8,283 flops), 42,062 routed | `make slice-synth` |
| Top size of its own | at most 54,000 synthesized | 48,700 synthesized (19,486 flops), 99,775 routed | `make top-synth` |
| Slice outline at the 50% start | 50% utilization | 177.93 x 140.94 um (25,077 um2), 50.0% at synthesis | `make slice-floorplan` |
| Top outline | roughly 2:1 | 752.87 x 382.86 um (288,242 um2), strip 85.05 um | `make top-floorplan` |
| Slice utilization, placed | within the density that routed clean | 59.8% (bound 60.1%) | `make utilization` |
| SLVT share | at most 35% at each level | slice 21.0%, top 14.8% | `make vt-mix-final` |
| Scan chains | at most 380 flops before the late change | slice 24 chains of 325 to 346, top 249 chains of 90 to 347 | `make check-floorplan` |
| Control outputs after reset | never unknown | none unknown at the top's RTL; the slice RTL and both netlists not run again | `make reset-sim` |
| Slice IR drop | at most 1.0% | 0.95% VDD, 0.94% VSS, at the tag macro u_tag_a0 (estimate) | whole slice run |
| Top IR drop with the plan's feed points | at most 2.0% | 0.82% VDD, 0.88% VSS, slices by their Liberty power (estimate) | whole top run (t4) |
| Coverage | 90% of lines and branches | pass at both levels | sign-off `coverage` (CI) |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 26 of 30 and 16 of 20; top 26 of 30 and 13 of 20, open (with the testbench of this revision; the whole slice run, before the repair_depth change, read 27 and 17) | sign-off `mutants` (CI) |

Timing rests on the SRAMs' typical-only view with a 10% derate, so every slack on a path through a
macro is an estimate, and so are power and IR drop. The slice figures come from slice run s4
(runs/slice-04-closure-and-grid.rst), the top's from t5 (runs/top-04-routing-calls-and-budgets.rst),
and the whole sign-off runs are in runs/signoff-02-second-whole-runs.rst. The last revision's
figures stand in runs/signoff-01-first-whole-runs.rst.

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
| Scan shift through every chain | `make scan-shift` | not run on these layouts (passed on the last revision's) |
| Four-state reset | `make reset-sim` | pass at the top's RTL; the rest not run again |
| Flat timing, SS and FF | `make flat-timing` | fail: -0.4 ps setup at SS, hold met |
| Boundary skew | `make boundary-skew` | fail: 64.4 ps and 60.4 ps in two slices against 60 ps |
| Slice utilization | `make utilization` | pass, 59.8% |
| SLVT share | `make vt-mix-final` | pass |
| Floorplan and scan targets | `make check-floorplan` | pass, both levels |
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

- Top setup. Four endpoints miss by up to 24.7 ps at SS, all on the slices' error outputs into the
  error log in the strip (`u_slice4/err_valid` to `u_error_log.log_overflow`). Those paths run
  about 640 um and end in hold buffers that the global-route stage placed. The flow's extraction
  reads them 25 to 30 ps better than sign-off's, so the next step is a scripted ECO on the routed
  top against sign-off's own parasitics.
- Flat timing misses by 0.4 ps on the same kind of path, and boundary skew reaches 64.4 ps in two
  slices, because the slices' repeater chains are tuned in whole buffers of about 22 ps.
- Random loads. Loads alone reach 3.68 requests a cycle, because the two slices of a column share
  one data bus (review row R24). Eight buses reach 4.0 but exceed the top's cell limit and the
  strip's cut bound, which is an architecture decision.
- Mutants of the top: 13 of 20 control mutants are caught against 14. The survivors sit in the
  repair queue, check stage and request-queue hazards of slices that the directed tests do not
  reach, and in the arbiter's second round, which only costs throughput.
- A store that finds one way bad in copy A and another bad in copy B still ends with `err` = 1;
  loads in that case are answered correctly (`doc/interface.rst`, Errors, replay and repair).
- IR split. The sign-off IR figures of both levels pass their shares, but the top counts the
  slices only by their Liberty power; the own estimate with 86 mW a slice gave 1.99% against
  2.0% on the last revision's top and was not run again (review row R13).
- Size. The slice has 32,421 cells against the plan's 24,000 and the top 48,700 against 18,000,
  both within the sign-off limit (review rows R16 and R17).
