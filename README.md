# Ortler-AME affine motion estimator

`ame` is the affine motion estimator of a camera SoC's VVC encoder, hardened
as one flat ASAP7 block with eight SRAM macros and closed at 1.1 GHz. For
each 64x64 CTU it searches every 4x4 subblock over -8 to +7 pel, fits a
4-parameter affine model to each of the 196 CUs with sides of 8, 16 and 32,
rejects outliers and refits once, and keeps the CUs whose warped SAD passes
a configured multiple of the search's. The fit reads a 64 x 10 register
file through eight 64:1 ports, one for each of its lanes. The top's
reference-pixel bus crosses the block through two register stages, and
configuration arrives on a register ring.

![Floorplan of run r05: placed cells by unit, SRAMs and pins](runs/r05_floorplan.png)

The picture shows the placed cells of runs r05 and r06 (one layout) by unit, with the register
file (red) and its eight sum lanes (light orange) at the centre, the SRAM
row along the north edge and the pins outside each edge. The routed layout
is in `runs/r05_routed.png`.

## Status

**Release 1.0 is commit `b255981` (tag `v1.0`).** In a clean checkout of it,
`make signoff` ended **SIGNOFF PASS** with 28 checks passed and every own
check passed, and `signoff run signoff/ame.toml --release` on the same
layout then ended **SIGNOFF PASS** with 29 checks passed, the release bars
and the recorded figures included (run r06, `runs/r06_release.rst`). The
block is signed off at the specification's targets. `runs/signoff.csv`
holds the figures, and `signoff/pending` does not exist, because nothing is
open in the sign-off.

The RTL is frozen at commit `9cd465c`, after the register file was rebuilt
with the eight read and two write ports that the requirements give and the
ready and valid outputs were taken off the reset tree. The outline is fixed
at 229.45 x 164.43 um.

Table 1 gives each target against its measured figure, all from run r06 at
commit `b255981`, whose layout equals that of the closure run r05.
Figures that rest on the SRAMs' typical-only views (IR drop, power, paths
through the SRAMs) are estimates.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Setup at SS, 5% OCV | 0 ps or better | +10.8 ps | sign-off, both modes |
| Hold at SS and FF | 0 ps or better | +13.8 ps (SS), +7.6 ps (FF) | sign-off, both modes |
| Clock-pin slew | 60 ps | 49.9 ps | sign-off |
| Port skew to the mean arrival | 45.45 ps | 30.4 ps | sign-off |
| SLVT share of cells | at most 28% | 10.31% | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail | 0.54% | sign-off |
| Register-file read | one cycle, eight 64:1 ports | one cycle, eight 64:1 ports of 10 bits | `scripts/check_rf_read.py`; RTL assertion |
| Refit loop | at most 20 cycles | 11 cycles | fit unit bench; RTL assertion |
| Pass-through latency | exactly two cycles | two cycles, every beat and credit | every bench run; final netlist traced |
| Throughput, sustained workload | 8,800 cycles per CTU | 5,776 cycles per CTU | bench `test=workload` |
| Utilization | 53% | 54.6% of the core | `scripts/check_floorplan.py` |
| Die area (outline at freeze) | 37,728 um2 | 37,728 um2 | sign-off goal |

What is closed: function (bench, gate-level simulation, coverage of 99.9%
of lines and 99.8% of branches, 96.7% of mutants), equivalence, crossings,
timing in both modes at every corner (in shift with `ring_clk` and `clk` as
one synchronous pair), clock slew and port skew, electrical limits, IR drop,
DRC, LVS and the die-area goal.

What stays open or thin:

- The rate depends on content. A CTU in which every warped block spans two
  window words takes 9,236 cycles (`make bench-worst`), above the 8,800
  limit and the 8,986 that 4K60 needs; the specification (sections 5.4 and
  8.1) states what the top sees and a change that would bound it.
- Hold at FF keeps 7.6 ps, and the pass-through inputs keep 12.0 ps of
  setup in the SS timing model and 15.3 ps of hold at FF in sign-off.
- The sign-off's mutant check counts two mutants as survivors, because the
  top-level bench cannot see them. Each is killed by a unit-bench test
  (`make mutants-unit`).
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
| `make bench-worst` | the worst-case CTU rate |
| `make path-groups`, `make passthru-report` | worst paths of each timing group, and the pass-through against its budgets, from a sign-off folder |
| `make signoff` | the whole sign-off from a clean checkout, with the project's own checks |
