# Niter-L2

Niter-L2 is the mirrored second-level cache of one four-core cluster: 128 KB in eight slices,
every line held in two copies with parity, so that a parity error costs a replay from the other
copy and a repair, not a machine check. It is built in ASAP7 for 1.125 GHz (888 ps) at the slow
corner, as one slice partition of 18 SRAMs placed eight times under a top level that holds the
request and response crossbars, the memory channel and the APB registers. The specification is in
`doc/` (start with `doc/plan.rst`; ports and registers are in `doc/interface.rst`).

![The routed top: eight slices in four columns above the strip, the north slices' wires crossing the south slices on M7](runs/l2_top_routed.png)

## Status

**The design is not signed off.** The sign-off command passes both revisions at both levels
(table below), but the project's own floorplan check, which is part of sign-off (`make
signoff` runs it after the four runs), fails on the top: its channels between slice columns are
22.07 um against the requirements' 12 um (Open items below, runs/top-08-channel-limit.rst, and
`signoff/pending`).

The RTL was mended for four faults (one port's load and store to
one beat performed out of order, one parity error spread to the other copy by a store's row image,
the error counters cleared apart from the log, and the OVERFLOW of a report lost just before a
clear), each with a testbench test that fails on the RTL with the fault put back
(runs/slice-07-mended-rtl.rst, `make bench-mend-cases`). Both slices were laid out on the mended
RTL and passed their whole runs again with the fourth mend's test in the bench. The top got a new
floorplan and grid, which meet its 2% IR share at sign-off (runs/top-07-bump-aligned-grid.rst),
and was laid out again as x11, whose whole runs on both revisions passed
(runs/signoff-09-top-whole-runs.rst). What stands:

| Level | Layout | Sign-off |
|---|---|---|
| `l2_slice`, revision A | slice run s7: routed with no marker, setup +0.38 ps and hold +12.4 ps in the flow | whole run: PASS, 28 passed (setup +1.3 ps at SS, hold +12.0 ps, IR 0.95%, mutants 26 of 30 and 17 of 20) |
| `l2_top`, revision A | top run x11 on s7's views: routed with no marker, setup +16.1 ps and hold +9.9 ps at FF in the flow | whole run: PASS, 29 passed (setup +8.6 ps at SS, hold +5.7 ps at FF, drop 1.37% on VDD and 1.59% on VSS against 2%, clock slew 29.2 ps, DRC clean on 648 judged windows, mutants 28 of 30 and 15 of 20) |
| `l2_slice_eco`, revision B | s7 with the late change spliced in: 57 cells added, none moved, setup +0.22 ps and hold +12.2 ps in the flow | whole run: PASS, 29 passed (setup +2.2 ps at SS, hold +12.0 ps, IR 0.95%, mutants 26 of 30 and 17 of 20, coverage 99.9% of lines and 97.9% of branches, 3.993 requests a cycle) |
| `l2_top_eco`, revision B | x11 around revision B's slice | whole run: PASS, 30 passed (setup +8.6 ps at SS, hold +5.7 ps at FF, drop 1.37% and 1.59%, no change of ports, netlist or clock tree against revision A, coverage 99.9% of lines and 98.7% of branches); revision B's own checks pass |

The open items stand in `signoff/pending` and under Open items below.

## RTL freeze

The RTL stands at the mends of the beat order in the request queue (`dc6cfec`), the filled ways'
parity check (`03d8c3e`), the error log's clear (`ca16445`) and the OVERFLOW of a report lost in
the cycle before a clear (`a8e25bf`), on top of the freeze at `0278375`. Revision B is not a
change to `rtl/`: it is the patch `eco/rtl.patch`, which `make` applies to a copy. The layouts of
the earlier RTL (s6, x7 and revision B on s6) come from the flow at commit `5ad6837`, and top x10
from the flow at `6473af5`; the splice, closure and grid scripts have changed since.

## Targets and results

| Target | Requirement | Result | Run |
|---|---|---|---|
| Load hit at the requester port | within 9 cycles | 9 cycles | testbench `test=latency` (sign-off bench, both levels) |
| Sustained requests, random slices, half stores | at least 3.96 a cycle | 3.993 | testbench `test=workload +seed=1` (sign-off bench) |
| Sustained loads alone, random slices | at least 3.96 a cycle | 3.999 in the workload's loads-alone window, 3.993 in `loads_random` | testbench `test=workload +seed=1`, `make bench-open` (`test=loads_random +seed=10`) |
| Sustained stores alone, random slices | four requests a cycle | 3.629, open (`signoff/pending`) | `make sim TEST=stores_random SEED=10` |
| Two slices of one column answering two ports | four requests a cycle | 2.93, open (`signoff/pending`) | testbench `test=column_pairs +seed=11` |
| One slice fed by one port | one load or full-beat store a cycle, one partial store every two | loads 1.000, partial stores 0.505, full-beat stores 0.507, open (`signoff/pending`); bursts of 26 full-beat and 25 partial stores at one a cycle | `make bench-rate` (`test=slice_rate +seed=1`) |
| Slice setup at SS, routed, 5% OCV | met | met, +1.3 ps | whole slice run of s7 (runs/signoff-07-seventh-whole-runs.rst) |
| Slice hold, routed, SS/TT/FF | met | met, +12.0 ps | whole slice run of s7 |
| Top setup at SS, routed | met | met, +8.6 ps at sign-off (+16.1 ps in the flow) | whole top run of x11 (runs/signoff-09-top-whole-runs.rst) |
| Top hold, routed | met | met, +5.7 ps at FF at sign-off (+9.9 ps in the flow) | the same run |
| Flat timing across the hierarchy | met | met: setup +17.0 ps at SS, hold +8.7 ps at FF, with the port budgets counted from the top register that the top's sign-off takes (Niter-L2 integration notes, Clocks and timing) | `make flat-timing` on s7 and x11 |
| Skew at the top-slice boundary | at most 60 ps | 46.1 ps at SS (u_slice5), 34.7 ps at FF (u_slice0) | `make boundary-skew` on s7 and x11 |
| Routing and DRC | no violation | slice s7 0 markers; top x11 0 markers; DRC deck clean on the judged windows of s7 (54 of 270) and x11 (648 of 3,239) | `make slice-views`, `make top-gds`, sign-off `routing` and `drc` |
| Slice size | about 24,000 cells, at most 1.5 times | 32,365 synthesized (8,283 flops), 41,763 routed (s7) | `make slice-synth` |
| Top size of its own | at most 114,000 synthesized | 56,165 synthesized (23,927 flops), 119,809 routed with taps, fill and decaps | `make top-synth`, top x11 |
| Slice outline at the 50% start | 50% utilization | 177.93 x 140.94 um (25,077 um2), 50.0% at synthesis | `make slice-floorplan` |
| Top outline | roughly 2:1 | 788.99 x 407.97 um (321,886 um2), 1.93:1, strip 110.16 um, columns 200 um apart on the bump pitch | `make top-floorplan` (x11) |
| Channels between partitions | at most 12 um | 22.07 um between columns (22.04 to 22.09 um placed), 10.26 um between rows; open (`signoff/pending`) | `make check-floorplan` (x11) |
| Slice utilization, placed | within the density that routed clean | 59.6% (bound 60.1%), 64.7% routed | `make utilization` (s7) |
| SLVT share | at most 35% at each level | slice 21.1%, top 12.8% | `make vt-mix-final` (s7, x11) |
| Scan chains | at most 380 flops before the late change, 400 after | slice 24 chains of 325 to 346; top 68 clk chains of up to 351 and one pclk chain of 90 | `make scan-shift` (s7, x11) |
| Control outputs after reset | never unknown | none unknown at the RTL and the final netlists of both levels (s7, x11) | `make reset-sim` |
| Slice IR drop | at most 1.0% | 0.95% (estimate), 126.9 mW | whole slice run of s7 |
| Top IR drop with the plan's feed points | at most 2.0% | 1.37% on VDD and 1.59% on VSS with each slice at its own run's 126.9 mW (estimates); the own estimate reads 2.34% and 2.49%, giving the top's cells 90.5 mW where the workload gives 39.9 mW | whole top run of x11, `make top-ir` on x11 |
| Coverage | 90% of lines and branches | pass at both levels | sign-off `coverage` (CI) |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 26 of 30 and 17 of 20; top 28 of 30 and 15 of 20 | sign-off `mutants` (whole slice run of s7; top: `--only lock,design,bench,coverage,mutants` on this revision) |
| Revision B: cells added and moved by the late change | at most 150 and 300 | 57 added, none moved, 0 removed; proved equal to revision B's RTL; setup +2.2 ps and hold +12.0 ps at sign-off (runs/slice-07-mended-rtl.rst) | `make eco-slice`, sign-off `frozen`, `equiv` and `goals` of `signoff/l2_slice_eco.toml` |
| Revision B: figures of the testbench | as revision A | 3.993 requests a cycle, 3.999 with loads alone, 9 cycles a load hit (eighth whole run of revision B on s7) | sign-off bench of `signoff/l2_slice_eco.toml` |
| Revision B: mutants and coverage | as revision A | 26 of 30 and 17 of 20, 99.9% of lines and 97.9% of branches (eighth whole run of revision B on s7) | `signoff run signoff/l2_slice_eco.toml --only lock,design,bench,mutants,coverage` |

Timing rests on the SRAMs' typical-only view with a 10% derate, so every slack on a path through a
macro is an estimate, and so are power and IR drop. The slice figures come from slice run s7 and
its whole run, the top's from x11 (runs/slice-07-mended-rtl.rst, runs/top-07-bump-aligned-grid.rst).

## Sizes

| Part | Requirements' estimate | Corrected plan | This revision |
|---|---|---|---|
| Slice | about 24,000 cells | 32,400 synthesized, within the limit of 1.5 times | 32,365 synthesized (8,283 flops), 41,763 placed and routed with taps, repeaters and hold cells (s7) |
| Top of its own | about 18,000 cells | about 57,000 for the 8x4 crossbar and the credit buffers (limit 114,000) | 56,165 synthesized (23,927 flops), 119,809 routed with taps, fill and decaps (x11) |
| Whole block, placed cells | about 210,000 and 144 SRAMs | eight slices and the top | 453,913 (8 x 41,763 + 119,809) and 144 SRAMs |

## Using it

You need the tools that `tools/README.rst` lists (synthesis, the router, the simulator and the
equivalence checker, with their versions), the `signoff` command, Verilator, OpenROAD's GUI for
pictures and KLayout for the GDS merge. The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if you like; every result is rebuilt from
committed files, and each stage reruns only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs (below) |
| `make` | both levels of both revisions from RTL to GDS: the slice's views and GDS, the top's GDS, then revision B's patched slice and its top GDS |
| `make signoff` | `make`, then the whole sign-off runs into `build/signoff`: both slices side by side, then `l2_top`, then `l2_top_eco`, keeping a run that passed on the same inputs, then every own check |
| `make eco-slice`, `make eco-top`, `make eco-checks` | revision B's slice (the functional patch of revision A's routed slice, then its closure, fill, GDS and views), revision B's top GDS, and revision B's own checks |
| `make bench` | builds the testbench as the sign-off command does and runs its 12 runs |
| `make bench-open` | the random-load throughput test, which stands open |
| `make bench-rate` | one slice's rates for loads, partial and full-beat stores, with the full-beat store rate held against its open row |
| `make bench-mend-cases` | the tests of the four mended faults on copies of the RTL with each fault put back, which must fail |
| `make sim TEST=workload SEED=1` | one run in the four-state simulator |
| `make slice-views` | the slice to GDS and its timing views, one corner a session |
| `make top-gds`, `make top-ir` | the top to GDS, and its IR drop with the plan's feed points, each slice at its own run's power and the kit's resistances (an estimate in the open OpenROAD, whose grid analysis feeds a slice's current in as sign-off's does) |
| `make checks`, `make checks-cases` | the own checks on the newest layouts, and their bad inputs |
| `make handoff` | the views of both levels for chip integration, from the build as it stands (`doc/integration.rst`, Hand-off) |
| `make model` | the Python reference model's self-test and the Murphi runs (outside CI) |
| `make pictures` | the pictures in `runs/` |

A clean `make signoff` here takes 30 to 60 minutes of layout (the slice about 10 minutes, revision
B's slice 5, then the top 15 to 45, most of it in detailed routing when the M7 shorts over the
south slices need the router's extra calls), then the sign-off runs. The two slices' whole runs go
side by side, about 80 minutes with 3 jobs each. Each top starts only after them, because a top's
grid analysis takes each slice's power from the slice's own report and falls back to its Liberty
power while there is none. A top's whole run took two hours with 7 jobs (x11), most of it in two
single-threaded constraint audits; its own process grows past 11 GB, each of its timing and grid
sessions takes up to 5 GB, and the whole run holds 20 to 27 GB, so on this machine's 47 GB two tops
cannot run at once (runs/signoff-09-top-whole-runs.rst), and the two tops run one after the other.
A clean `make signoff` therefore takes about seven hours here, since it runs each top on 5 jobs. It
resumes: every layout stage is stamped by the content of its inputs and reruns only when they
change, and a configuration whose whole run passed is kept while the key of
`scripts/signoff_inputs.py` (its sources and the build files that its configuration names) is
unchanged. A run that was stopped starts again from its beginning, so start `make signoff` within
the first hour of a session and give it the machine alone.

The test command is `bash .ci/run`. It installs the system packages that the steps call, checks
that the tools are installed, and runs the steps of `make ci` in three lanes side by side, each
step into its own log under `build/ci/`. Set `CI_JOBS` to the cores that the sign-off command may
use (4 by default). The table gives each step's time in a clean clone of commit `8767009` with an
empty `HOME`, on this machine while a top's sign-off run shared it.

| Lane | Step | What it checks | Time | CPU |
|---|---|---|---|---|
| 1 | `ci-function-top` | the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` on the top | 32.3 min | 93.5 min |
| 2 | `ci-function-slice` | the same checks on the slice, tested through the top's testbench | 20.5 min | 47.4 min |
| 2 | `ci-revision CONFIG=signoff/l2_slice_eco.toml` | `lock`, `design` and `bench` of revision B's slice, on its patched copy of the sources | 6.7 min | 8.9 min |
| 3 | `model-python` | the reference model's self-test | 1 s | 0 s |
| 3 | `slice-flow` | slice synthesis, floorplan and placement, which stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, then the equivalence proof of the placed netlist | 2.3 min | 2.7 min |
| 3 | `check-floorplan-slice` | the placed slice and its settings against the floorplan and scan targets, and a top with its pins out of order, which must fail | 7 s | 5 s |
| 3 | `ci-checks` | four-state reset at RTL, scan shift through every chain of the placed slice and its utilization, each with its bad inputs | 23 s | 14 s |
| 3 | `early-slice` | `signoff run --early` on the placed slice | 4.6 min | 8.1 min |
| 3 | `early-top` | views of the placed slice, top synthesis, and `signoff run --early` on the top's synthesized netlist | 6.5 min | 8.9 min |
| 3 | `ci-revision CONFIG=signoff/l2_top_eco.toml` | `lock`, `design` and `bench` of revision B's top | 7.6 min | 9.4 min |
| | all | | 32.3 min | 179 min |

All 10 steps passed. The run is bound by the top's function check: its mutant runs repeat the
testbench's 12 runs for each of 50 mutants, and the steps need 179 minutes of CPU, 45 on four
cores. The aim of 20 minutes is not met on four cores. The `lock` check prints N/A in a clone that
has no locked files beside it. The top's placement, its floorplan, Vt and feed point checks and
the random-load test are left to `make signoff`.

## Own checks

The sign-off command does not trace scan chains, look for unknown outputs after reset, time the
levels together, or measure the plan's utilization, skew at the boundary and feed points. The
project's own checks do, and `tests/README.rst` describes them with their bad inputs.

| Check | Command | Result on this revision |
|---|---|---|
| Scan shift through every chain | `make scan-shift` | pass: 24 slice chains (s7) and 261 top chains (x11), each after exactly its own length |
| Four-state reset | `make reset-sim` | pass at the RTL and the final netlists of both levels (s7, x11) |
| Flat timing, SS and FF | `make flat-timing` | pass on s7 and x11: setup +17.0 ps at SS, hold +8.7 ps at FF |
| Boundary skew | `make boundary-skew` | pass on s7 and x11: 46.1 ps at SS (u_slice5) and 34.7 ps at FF (u_slice0), against 60 ps |
| Slice utilization | `make utilization` | pass, 59.6% placed; 64.7% routed, reported |
| SLVT share | `make vt-mix-final` | pass, 21.1% (s7) and 12.8% (x11) |
| Floorplan and scan targets | `make check-floorplan` | pass, both levels (s7, x11), and the top with its pins out of order and its columns off the bump pitch fails |
| Timing views per corner | part of `make slice-views` | pass (s7 and revision B on s7) |
| Tests of the mended faults | `make bench-mend-cases` | pass: `port_order`, `row_image`, `clear_report` and `clear_lost` each end in BENCH FAIL on the RTL with its fault put back |
| Revision B's own checks | `make eco-checks` | pass on revision B's slice of s7 inside x11: scan shift through 24 slice chains and 261 top chains, four-state reset, flat timing (setup +9.3 ps at SS, hold +8.7 ps at FF), boundary skew (46.2 ps at SS, 34.7 ps at FF), SLVT 21.0% and 12.8%, and the 18 macros in revision A's places |

Every check also runs on its bad inputs (`make checks-cases`, and the bad cases inside
`make check-floorplan`, `make vt-mix` and `make eco-checks`), where it fails as it must.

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

- Channels between slice columns. x11's are 22.07 um against 12 um, and `make check-floorplan`
  fails on them. Channels of at most 12 um leave a slice's centre line 14 to 15 um from its bump
  column and the top's drop over its 2% share (Niter-L2 specification, Power;
  runs/top-08-channel-limit.rst). A slice 188 to 190 um wide would remove the miss; two such
  slice layouts (pin channels of 12.7 um, macro stack at its least height) did not route.
- Top IR drop. x11 reads 1.37% on VDD and 1.59% on VSS against 2% with each slice at its own run's
  126.9 mW, 117.2 mW of it the SRAMs' typical Liberty power with the specification's 6, 2 and 1 mW
  a macro added on top. The margin rests on the floorplan: a VDD bump column must run along every
  slice's centre line, where the grid analysis feeds each slice's current in. The own estimate
  `make top-ir` reads 2.34% and 2.49%, because it gives the top's cells a uniform activity of 0.1,
  and does not stand in for the sign-off figure.
- Revision B's slice. The late change is spliced in at nets found by simulation against a probe
  synthesis; the sign-off command's `equiv` then proves the final netlist equal to the changed
  RTL's synthesis, and its `rtl` check the netlist against the RTL. On s7 the splice had to follow
  the lookup stall below a factored product (runs/slice-07-mended-rtl.rst); a later synthesis may
  factor it otherwise again, and the splice then stops on its own comparison.
- Stores alone at random slices reach 3.629 requests a cycle against four (review row R26): every
  store passes its column's acknowledgement bus, busy in 90 to 92% of cycles. Acknowledgements on
  each slice's own bus would remove that bus, its slots and 56 wires at the strip's worst cut.
- Two slices of one column answering two ports reach 2.93 requests a cycle (`column_pairs`), where
  the crossbar should allow four. The cause lies in the slice's request queue (review row R32): a
  waiting entry holds its set's hazard one cycle longer than the plan's three, and `column_pairs`
  loads from four sets a slice. A candidate change in the slice alone reached 3.49 in the
  simulator, and 3.995 with a 12-entry queue. s7 took only the three mends, so the change waits
  for the next slice layout.
- One slice fed by one port sustains 0.507 full-beat stores a cycle against one (`make
  bench-rate`): every store takes a lookup cycle in the copy that its set reads and a write cycle
  in each copy, because the parity macro has no write mask and holds the bytes of all four ways,
  and a copy's write register writes only in cycles in which no lookup may take that copy. Loads
  reach 1.000 a cycle and partial stores 0.505, as required; bursts of 26 full-beat stores go at
  one a cycle.
- Hold cells. The top still holds about 24,000 hold cells on scan inputs and 6,500 on data inputs;
  the recovery after routing takes back about a quarter, and the repairs that follow put most back
  (runs/top-06-crossbar-layouts.rst, Cells by kind).
- CI takes 32 minutes on four cores against an aim of 20, bound by the top's function check.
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
- Size. The slice has 32,365 cells against the plan's 24,000 and the top 56,257 against 18,000,
  both within the sign-off limit (review rows R16, R17 and R24).
