# Niter-L2

Niter-L2 is the mirrored second-level cache of one four-core cluster: 128 KB in eight slices,
every line held in two copies with parity, so that a parity error costs a replay from the other
copy and a repair, not a machine check. It is built in ASAP7 for 1.125 GHz (888 ps) at the slow
corner, as one slice partition of 18 SRAMs placed eight times under a top level that holds the
request and response crossbars, the memory channel and the APB registers. The specification is in
`doc/` (start with `doc/plan.rst`; ports and registers are in `doc/interface.rst`).

![The placed slice: eight data macros in facing pairs along the north edge, tag and parity macros below, pins centred on the south edge](runs/l2_slice_place.png)

This revision reaches placement at both levels. It is not signed off: clock trees, routing,
extraction, GDS and the late change are not done yet, and the open items are listed below and in
`signoff/pending`.

## Targets and results

| Target | Requirement | Result | Run |
|---|---|---|---|
| Load hit at the requester port | within 9 cycles | 9 cycles | testbench `test=latency` |
| Sustained requests, random slices, half stores | at least 3.96 a cycle | 3.975 (loads alone 3.6) | testbench `test=workload +seed=1` |
| Slice setup at SS, placed, ideal clocks, 5% OCV | no worse than -44 ps | +8.7 ps, TNS 0 | `make slice-place` (runs/slice-02-placed-timing.rst) |
| Slice hold, placed, ideal clocks | met | +18.8 ps | `make slice-place` |
| Top setup at SS, placed, ideal clocks | no worse than -44 ps | +8.7 ps, TNS 0 (-70 ps at global route) | `make top-place`, `make top-congestion` (runs/top-02-registered-strip.rst) |
| Slice size | about 24,000 cells | 32,241 synthesized, 37,150 placed | `make slice-synth` |
| Top size of its own | about 18,000 cells | 52,300 synthesized (19,422 flops), 73,534 placed | `make top-synth` |
| Slice outline, utilization at start | 50% | 177.93 x 140.67 um, 49.8% | `make slice-floorplan` |
| Top outline | roughly 2:1 | 752.87 x 382.32 um, strip 85.05 um | `make top-floorplan` |
| Channels between partitions | at most 12 um | 10.04 um (columns), 10.26 um (rows) | `make top-floorplan` |
| SLVT share | at most 35% at each level | slice 25.3%, top 0% (all LVT) | `make vt-mix` |
| Scan chains | at most 400 flops (380 before the late change) | slice 24 chains of at most 345, top 56 clk chains of at most 346 and one pclk chain of 90 | `make slice-place`, `make top-place` |
| Strip's worst vertical cut | at most 65% of M4 and M6 tracks | 60.2% (77.6% of the tracks that supply vias leave) | `make top-congestion` |
| Equivalence of the placed slice with its RTL | proved | equivalent | `make slice-equivalence` |

All figures come from the RTL, constraints and flow of commit `12f833f`, run on this machine. Timing rests on the SRAMs' typical-only
view with a 10% derate, so the slack figures of paths through the macros are estimates.

## Using it

You need the tools that `tools/README.rst` lists (synthesis, the router, the simulator and the
equivalence checker, with their versions), the `signoff` command, Verilator and OpenROAD's GUI
for pictures. The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a
folder outside the checkout if you like; every result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs (below) |
| `make bench` | builds the testbench as the sign-off command does and runs its 12 runs |
| `make sim TEST=workload SEED=1` | one run in the four-state simulator |
| `make slice-flow` | slice synthesis, floorplan, placement with scan, and equivalence with the RTL |
| `make top-place` | slice views, top synthesis, floorplan with the eight slices, placement |
| `make top-congestion` | global route of the top and the use of the strip's tracks |
| `make model` | the Python reference model's self-test and the Murphi runs (outside CI) |
| `make slice-picture` | the picture above |

The test command is `bash .ci/run`, which checks that the tools are installed and runs
`make ci`: the sign-off command's `lock`, `design`, `bench` and `mutants` checks on both levels,
the slice flow through placement with its equivalence proof, the top's placement, the early
sign-off runs of both levels on their placed databases, and the project's own floorplan and
Vt-mix checks, each of which is also run once on a bad input that must fail.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL: `l2_top.sv` and `top/`, `l2_slice.sv` and `slice/`, wrappers in `lib/` |
| `macros/` | simulation models of the three SRAMs and of the clock gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages as Tcl scripts, by level, with their settings |
| `tools/` | everything that names the tools: make recipes, synthesis scripts, versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the runs table, run records and the layout picture |
| `doc/` | specification, interface, integration notes and design review |

## Open items

The next work is the clock trees, routing, extraction and GDS of both levels, then the first
whole sign-off runs and the late change. Until then every check that needs a routed database is
listed in `signoff/pending` with its reason. Open in this revision:

- Size. The slice synthesizes to 32,241 cells against the plan's 24,000, at the smallest store
  buffer that the specification allows (6 entries) and a 6-entry request queue; the top has
  52,300 cells and 19,422 flops of its own against the plan's 18,000 cells and 5,000 flops,
  because credit loops of two to four cycles need 12-entry centre buffers and response slots to
  sustain 3.96 requests a cycle (`doc/design_review.rst`, R16 and R17). Both are within the
  sign-off size limit.
- Loads alone sustain about 3.6 requests a cycle, since each column has one data bus; the 3.96
  target holds for a mix of about half stores (R14).
- The top misses 888 ps at global route by 70 ps (grant registers to the far slices, the column
  bus select to the port registers, the evict skid); the clock-tree and routing stages have to
  close it.
- The strip's worst cut uses 60.2% of its M4 and M6 tracks, but 77.6% of the tracks that the
  supply via stacks leave free. Whether R7's 65% should count free tracks is not settled.
- The Murphi models check the plan's ordering rules; eight of them are kept in another form in
  the RTL, which the models have not checked (`doc/plan.rst`, Model checking).
- Mutants: the testbench catches 22 of 30 mutants and 13 of 20 in control logic on the slice,
  and 21 of 30 on the top, whose control mutants pass (bars 26 and 14). The survivors change the
  victim choice, which the interface has specified only since this revision, repair-queue
  entries beyond the fourth, which no run yet fills, and arbitration order in the top.
- Not yet written: the scan shift simulation through every chain, the four-state reset
  simulation of the netlists, flat timing across the hierarchy, clock skew and the IR split
  between the levels. They need routed netlists and parasitics.
