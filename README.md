# Ortler-AME affine motion estimator

`ame` is the affine motion estimator of a camera SoC's VVC encoder, hardened
as one flat ASAP7 block with eight SRAM macros and closed at 1.1 GHz. For
each 64x64 CTU it searches every 4x4 subblock over -8 to +7 pel, fits a
4-parameter affine model to each of the 196 CUs with sides of 8, 16 and 32,
rejects outliers and refits once, and keeps the CUs whose warped SAD passes
a configured multiple of the search's. The fit reads a 64 x 10 register
file through eight 64:1 ports, one for each of its lanes. The window is
stored six words a row at a stride of 13 samples, so every warped block
takes two reads and the CTU rate holds for any content. The top's
reference-pixel bus crosses the block through two register stages, and
configuration arrives on a register ring.

![Floorplan of runs r08 and r09 (one layout): placed cells by unit, SRAMs and pins](runs/r08_floorplan.png)

The picture shows the routed block of runs r08 and r09 by unit, with the search
array (blue) in the west, the register file (red) and its eight sum lanes
(light orange) at the centre, the warp (green) in the east, the SRAM row
along the north edge and the pins outside each edge.

## Status

**Release 1.1 is commit `56fd4a4` (tag `v1.1`).** In a clean checkout of
it, `make signoff THREADS=8`, without `--record`, ended **SIGNOFF PASS**
with 29 checks passed, the recorded figures included, and every own check
passed, and `signoff run signoff/ame.toml --release` on the same layout then
ended **SIGNOFF PASS** with 29 checks passed (run r10,
`runs/r10_release11.rst`). The block is signed off at the specification's
targets inside the fixed outline (229.45 x 164.43 um). `runs/signoff.csv`
holds the figures, and `signoff/pending` does not exist, because nothing is
open in the sign-off. Commit `f37763c`, first named as release 1.1, is not
a release: its `runs/signoff.csv` still held release 1.0's figures, so it
passes only with `--record` (run r09).

Release 1.1 stores the window six words a row at a stride of 13 samples
(specification, section 3.1), so every warped block takes two reads and the
CTU rate holds for every content. The RTL is frozen at commit `cba6584`
(specification, section 6.5). The hand-off SDC of each mode reads on its
own (integration notes, section 1.2).

Release 1.0, commit `b255981` (tag `v1.0`, run r06), stays signed off for
its own RTL, whose rate depends on content (`test=worst` took 9,236 cycles
per CTU, above the 8,800 limit). It is rebuilt by checking that commit out
into an empty folder and running `make signoff` there, as its README says.

Table 1 gives each target against its measured figure from run r10 at
commit `56fd4a4`, whose layout and figures equal those of runs r08 and r09.
Figures that rest on the SRAMs' typical-only views (IR drop, power, paths
through the SRAMs) are estimates.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Setup at SS, 5% OCV | 0 ps or better | +25.2 ps | sign-off, both modes |
| Hold at SS and FF | 0 ps or better | +23.2 ps (SS), +6.0 ps (FF) | sign-off, both modes |
| Clock-pin slew | 60 ps | 56.6 ps | sign-off |
| Port skew to the mean arrival | 45.45 ps | 31.6 ps | sign-off |
| SLVT share of cells | at most 28% | 10.96% | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail | 0.55% | sign-off |
| Register-file read | one cycle, eight 64:1 ports | one cycle, eight 64:1 ports of 10 bits | `scripts/check_rf_read.py`; RTL assertion |
| Refit loop | at most 20 cycles | 11 cycles | fit unit bench; RTL assertion |
| Pass-through latency | exactly two cycles | two cycles, every beat and credit | every bench run; final netlist traced |
| Throughput, sustained workload | 8,800 cycles per CTU | 5,675 cycles per CTU | bench `test=workload` |
| Rate for any content | 8,800 cycles per CTU | 5,655 cycles per CTU (`worst`, `stress`); bound 8,022 | `make bench-worst`; specification, section 5.4 |
| Utilization | 53% | 55.8% of the core | `scripts/check_floorplan.py` |
| Die area (outline at freeze) | 37,728 um2 | 37,728 um2 | sign-off goal |

What is closed: function (bench, gate-level simulation, coverage of 99.9%
of lines and 99.8% of branches, 96.7% of mutants), equivalence, crossings,
timing in both modes at every corner, clock slew and port skew, electrical
limits, IR drop, DRC, LVS, the die-area goal, the rate for every content,
and hand-off constraints that read on their own.

What stays open or thin:

- Hold at FF keeps 6.0 ps and the clock-pin slew 3.4 ps below its limit,
  both thinner than in release 1.0.
- The rate bound of 8,022 cycles rests on the fit's 3,391 cycles per CTU,
  which its unit bench measures and which is not derived.
- `ring_clk` arrives 34.0 ps after `clk` at SS in shift mode, where the
  tree stage matched it within 17.6 ps; shift hold is met.
- The sign-off's mutant check counts three mutants as survivors in run r09
  (two in r08), within its bars, because the top-level bench cannot see
  them. Each is killed by a unit-bench test (`make mutants-unit`).
- 20 and 24 search lanes are not built, so review finding R9 is not
  exercised.
- The kit gives no antenna rules and no device-level LVS deck, so those
  checks judged little.

The run records in `runs/` list the rest, and `doc/design_review.rst` lists
every review finding with what covers it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pin table, design review |
| `rtl/` | SystemVerilog, one module a file; `rtl/files.f` lists them |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator, generated cases, model tests, unit benches, mutant list |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout stages and their scripts |
| `scripts/` | own checks and reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, records, pictures and report excerpts |

## Building

The tools that the flow needs are described in `tools/README.rst`; the
`signoff` command is also required. Results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | model tests, case check, unit benches, mutant kills, sign-off of lock, design, bench and mutants, the flow through global placement with its checks, equivalence |
| `make finish` | routed, merged GDS in `build/flow` |
| `make picture`, `make clock-report` | routed and floorplan pictures; clock insertion and skew by group |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF, an SDC per mode that reads alone and its check against the sign-off SDC, and the port budgets against the models |
| `make pins RUN=name` | the pin table `doc/pins.rst`, once the layout's pin order agrees with the integration notes |
| `make bench-worst` | the worst-case CTU rate on the cases `worst` and `stress`, failing above 8,800 cycles |
| `make path-groups`, `make passthru-report` | worst paths of each timing group, and the pass-through against its budgets, from a sign-off folder |
| `make signoff` | the whole sign-off from a clean checkout, with the project's own checks |

## Releasing

A release commit must pass `make signoff` as it is checked out, so its
`runs/signoff.csv` must already hold the figures that its layout gives.

1. On the candidate, run `make signoff THREADS=8 SIGNOFF_ARGS=--record`,
   which writes the run's figures to `runs/signoff.csv`, and commit that
   file with the run's record in `runs/`.
2. Check that commit out into an empty folder and run `make signoff
   THREADS=8` there, without `--record`, and then `signoff run
   signoff/ame.toml --release --out build/signoff_release`. Both must end
   SIGNOFF PASS.
3. Name that commit as the release in the README and in its run record, in
   a later commit that changes no other file, and tag it.
