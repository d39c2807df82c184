# Niter-L2

Niter-L2 is the mirrored second-level cache of one four-core cluster: 128 KB in eight slices,
every line held in two copies with parity, so that a parity error costs a replay from the other
copy and a repair, not a machine check. It is built in ASAP7 for 1.125 GHz (888 ps) at the slow
corner, as one slice partition of 18 SRAMs placed eight times under a top level that holds the
request and response crossbars, the memory channel and the APB registers. The specification is in
`doc/` (start with `doc/plan.rst`; ports and registers are in `doc/interface.rst`).

![The routed top: eight slices in four columns above the strip, the north slices' wires crossing the south slices on M7](runs/l2_top_routed.png)

This revision takes both levels from RTL to GDS and through whole runs of the sign-off command
(runs/signoff-04-fourth-whole-runs.rst). The slice's whole run (slice run s6) ended
`SIGNOFF PASS l2_slice: 26 passed`. The top's whole run (t9) printed
`SIGNOFF FAIL l2_top (not signed off): 27 passed; failed: levels`: every check of the design
passed, DRC included, and the levels check found no run of the slice beside it, because the two
runs were written to separate folders; with the slice's report in place, `--only levels` passes.
So neither this revision's top nor the pair is signed off yet. The own checks that the command
does not make stand under Own checks; flat hold at FF and the boundary skew miss narrowly, and
they and the other open items stand in `signoff/pending` and under Open items below.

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
| Slice setup at SS, routed, 5% OCV | met | met, +2.9 ps | whole slice run of s6 (runs/signoff-04-fourth-whole-runs.rst) |
| Slice hold, routed, SS/TT/FF | met | met, +9.6 ps at FF | whole slice run of s6 |
| Top setup at SS, routed | met | met, +7.5 ps (SS) | whole top run of t9 |
| Top hold, routed | met | met, +10.9 ps (FF) | whole top run of t9 |
| Flat timing across the hierarchy | met | setup +14.4 ps at SS; hold +10.4 ps at SS, -23.9 ps at FF on the top's output ports, whose budgets count from a slice register in the flat netlist | `make flat-timing` on s6 and t9 |
| Skew at the top-slice boundary | at most 60 ps | 60.4 ps at u_slice3 at SS, the others within 54.5 ps | `make boundary-skew` on s6 and t9 |
| Routing and DRC | no violation | slice 0; top 0; DRC deck clean on the judged windows of both levels | `make slice-views`, `make top-eco`, sign-off `routing` and `drc` (s6, t9) |
| Slice size | about 24,000 cells, at most 1.5 times | 32,403 synthesized (8,283 flops), 42,796 routed | `make slice-synth` |
| Top size of its own | at most 54,000 synthesized | 49,915 synthesized (19,486 flops), 100,835 routed | `make top-synth` |
| Slice outline at the 50% start | 50% utilization | 177.93 x 140.94 um (25,077 um2), 50.0% at synthesis | `make slice-floorplan` |
| Top outline | roughly 2:1 | 752.87 x 382.86 um (288,242 um2), strip 85.05 um | `make top-floorplan` |
| Slice utilization, placed | within the density that routed clean | 59.8% (bound 60.1%) | `make utilization` |
| SLVT share | at most 35% at each level | slice 21.3%, top 14.9% | `make vt-mix-final` |
| Scan chains | at most 380 flops before the late change | slice 24 chains of 325 to 346, top 249 chains of 90 to 347 | `make check-floorplan` |
| Control outputs after reset | never unknown | none unknown at the RTL and the final netlists of both levels | `make reset-sim` |
| Slice IR drop | at most 1.0% | 0.95% VDD, 0.95% VSS, at the tag macro u_tag_a0 (estimate) | whole slice run of s6 |
| Top IR drop with the plan's feed points | at most 2.0% | 0.94% VDD, 0.85% VSS with the slices by their Liberty power; 1.51% VDD, 1.59% VSS with 86 mW a slice (`make top-ir`), so at most 2.54% with the slice's 0.95% (estimates) | whole top run of t9, `make top-ir` on t8 |
| Coverage | 90% of lines and branches | pass at both levels | sign-off `coverage` (CI) |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 26 of 30 and 16 of 20; top 28 of 30 and 15 of 20 | sign-off `mutants` (whole runs of s6 and t9; CI on this revision's testbench) |

Timing rests on the SRAMs' typical-only view with a 10% derate, so every slack on a path through a
macro is an estimate, and so are power and IR drop. The slice figures come from slice run s6
(runs/slice-06-pin-edge-vias.rst), which is slice run s5 (runs/slice-05-clock-slew.rst) without
109 grid vias at one SRAM's pin edge, and the top's from t9, which is top t8
(runs/top-05-hold-cells-and-closure.rst) with the GDS of s6. The whole sign-off runs are in
runs/signoff-04-fourth-whole-runs.rst, and earlier figures stand in the first three whole-run
records.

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
| Scan shift through every chain | `make scan-shift` | pass: 24 slice chains and 249 top chains, each after exactly its own length (s6, t9) |
| Four-state reset | `make reset-sim` | pass at the RTL and the final netlists of both levels (s6, t9) |
| Flat timing, SS and FF | `make flat-timing` | fail: hold -23.9 ps at FF on the top's output ports (see Open items); setup and hold met elsewhere |
| Boundary skew | `make boundary-skew` | fail: 60.4 ps at u_slice3 against 60 ps |
| Slice utilization | `make utilization` | pass, 59.8% placed; 65.2% routed, reported |
| SLVT share | `make vt-mix-final` | pass, 21.3% and 14.9% |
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

- Levels. The top's whole run failed only its levels check, which looks for the slice's own
  passing run under `build/signoff`; that run had been written to another folder. The row stays in
  `signoff/pending` until both levels are run whole into one folder, as `make signoff` does. A top
  run takes about five and a half hours on this machine, most of it the two single-threaded clock
  and constraint audits.
- Flat hold at FF misses by 23.9 ps at the top's output ports. In the flat netlist the constraints
  count the port budgets from the register nearest the mean clock arrival of all registers, most
  of them inside the slices, whose FF clock arrives 77 ps after that of the top's output
  registers; the top's sign-off counts from a top register and meets hold there. Every path
  through a slice's pins meets hold at FF by 28.8 ps or more. The misses lie on the response,
  ready and miss-address outputs of the north columns (`core2_*`, `core3_*`, `mem_miss_addr`).
  Boundary skew is 60.4 ps at `u_slice3` against 60 ps, because the slices' repeater chains are
  tuned in whole buffers of about 22 ps. Split by direction, slices 0 to 3 are clocked up to
  60 ps before the centre buffers that send them requests and up to 48 ps after the column
  registers that take their outputs; a buffer more on each of their chains would bring every
  slice within about 38 ps, but costs the slice-to-column paths 22 ps of setup, on which the
  top's worst setup path (+7.5 ps) lies. A trial top with one buffer more (about 20 ps) on the
  clocks of slices 0 to 3 and 5 read -36.8 ps of setup after its tree and +17.5 ps after routing
  and repair (hold +7.9 ps at FF, flow figures), and its closure stage stopped on three slew
  misses, so it is not part of this revision. Both items need that new top layout.
- Random loads. Loads alone reach 3.68 requests a cycle, because the two slices of a column share
  one data bus (review row R24). Eight buses reach 4.0 but exceed the top's cell limit and the
  strip's cut bound, which is an architecture decision.
- Mutants: the top's all-mutant figure (28 of 30) and the slice's (26 of 30, the least that
  meets 85%) leave little margin. Three of the slice's survivors (a bit of entry 5's row image,
  entry 7's kill, the kill of a dropped repair write) need six to eight repairs queued at once or
  a rare reuse of a queue index, which the testbench does not reach, because the queue drains as
  it fills (`repair_burst` holds five). Of the control survivors, the arbiter's second round and a
  request-queue
  hazard cost only throughput, and one evict and one replacement mutant look equivalent by
  reasoning, which no proof has confirmed. A repair queue row gate and `row_busy` of `u_slice4`
  are reached by no test. The fault patch `tests/cases/repair_entry_never_ready.patch` (row_busy
  of entry 4) passes `repair_depth` and `repair_six`, whose repairs are mended by other writes or
  taken in their first cycle, and fails `repair_burst` (Project checks, Testbench runs).
- Bench time. The twelve runs take 46 s of CPU in the whole runs and up to 54 s under CI's load,
  against the 40 s that the sign-off command advises for its gatesim and mutants checks; this is
  a note of the command, not a miss.
- A store that finds one way bad in copy A and another bad in copy B still ends with `err` = 1;
  loads in that case are answered correctly (Niter-L2 interface, Errors, replay and repair).
- Size. The slice has 32,403 cells against the plan's 24,000 and the top 49,915 against 18,000,
  both within the sign-off limit (review rows R16 and R17).
