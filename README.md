# Ortler-AME affine motion estimator

`ame` is the affine motion estimator of a camera SoC's VVC encoder, hardened
as one flat ASAP7 block with eight SRAM macros and closed at 1.1 GHz. For
each 64x64 CTU it searches every 4x4 subblock over -8 to +7 pel, fits a
4-parameter affine model to each of the 196 CUs with sides of 8, 16 and 32,
rejects outliers and refits once, and keeps the CUs whose warped SAD passes
a configured multiple of the search's. Among candidates of equal SAD the
search takes the one nearest the predictor. The fit reads a 64 x 10
register file through eight 64:1 ports, one for each of its lanes. The
window is stored six words a row at a stride of 13 samples, so every warped
block takes two reads and the CTU rate holds for any content. The top's
reference-pixel bus crosses the block through two register stages, and
configuration arrives on a register ring.

![Release 1.3 (run r13, equal to r14): placed cells by unit, the 15 spare clusters in magenta, SRAMs and pins](runs/r13_spares.png)

The picture shows the routed block of release 1.3 (run r13) by unit, with
the search array (blue) in the west, the register file (red) and its eight
sum lanes (light orange) at the centre, the warp (green) in the east, the
SRAM row along the north edge and the pins outside each edge. The 15
clusters of spare cells (magenta, drawn enlarged) lie on a grid below the
SRAM row, in the three pin channels between the SRAMs, under F0 and F1,
and at the search control and the fit scheduler.

## Status

**Release 1.3 is commit `7accc1e` (tag `v1.3`).** It adds 15 clusters of
spare cells, 165 cells in all, to release 1.2's routed database as a
base-layer ECO (specification, section 6.7), so that a fix of a few gates
can later be made in metal and vias alone. Function, ports, pins and their
order, the outline, the clock tree and every released cell's master and
place are release 1.2's. Each cluster holds a scan flop, an XOR, an AO22
as a mux, an AOI21, an OAI21, a NAND2, a NOR2, a buffer and two inverters,
all RVT, with every input tied to the cluster's TIELO cell and the outputs
open. In a clean checkout of `7accc1e`, `make signoff THREADS=8`, without
`--record`, ended **SIGNOFF PASS** for all three configurations, release
1.1's `signoff/ame.toml` with 29 checks passed, release 1.2's
`signoff/ame_eco.toml` with 30 and release 1.3's `signoff/ame_spare.toml`
with 30, its frozen table and its goals (165 cells added, none removed or
moved) included, and every own check passed on all three layouts. `signoff
run signoff/ame_spare.toml --release` on the same layout then ended
**SIGNOFF PASS** with 30 checks passed (run r14,
`runs/r14_release13.rst`; the layout was made and recorded by run r13,
`runs/r13_spares.rst`). No margin is thinner than release 1.2's. The
sources of release 1.3 are release 1.2's with the fit's read-port checker
instantiated in its scheduler by the patch of `eco/release13`, so release
1.3's sign-off bench runs carry the port assertions. Release 1.3 is
rebuilt by checking out `7accc1e` into an empty folder and running `make
signoff` there, which rebuilds and signs off releases 1.1, 1.2 and 1.3 in
turn.

**Release 1.2 is commit `8f6e65c` (tag `v1.2`).** In a clean checkout of
it, `make signoff THREADS=8`, without `--record`, ended **SIGNOFF PASS**
for both configurations, release 1.1's `signoff/ame.toml` with 29 checks
passed and the ECO's `signoff/ame_eco.toml` with 30 checks passed, the
recorded figures included, and every own check on both layouts passed.
`signoff run signoff/ame_eco.toml --release` on the same layout then ended
**SIGNOFF PASS** with 30 checks passed, and `signoff run signoff/ame.toml
--release` on release 1.1's layout of that checkout with 29 (run r12,
`runs/r12_release12.rst`).
Release 1.2 changes one function: a tie among equal SADs goes to the
candidate nearest the predictor (specification, section 4.1), so flat
content no longer reports vectors 8 pel off the predictor. It is a
functional ECO on release 1.1's routed database (specification, section
6.6): the patch in `eco/` applies to a copy of the sources under
`build/eco/src`, 36 register inputs of the search minimum take 615 new
cells, 32 released cells are removed, and no released cell moves. Release
1.2 is rebuilt by checking out `8f6e65c` into an empty folder and running
`make signoff` there, which rebuilds release 1.1's layout and signs it off,
then runs the ECO, the views of release 1.2 and the ECO's sign-off.
After the release, from commit `d4eb166`, the specification's rate bound
is corrected: the fit can take up to 3,407 cycles per CTU by its cycle
model, not the 3,391 that release 1.2's text gives, so the bound for any
content is 8,038 cycles, not 8,022. Counted from the RTL's terms alone, the
fit's bound is 3,987 and the rate bound 8,618 (`doc/design_review.rst`,
section 6). The RTL, the layout and the release's figures are unchanged by
either.

**Release 1.1 is commit `56fd4a4` (tag `v1.1`).** It keeps the earlier tie
rule (smaller dy, then smaller dx). In a clean checkout of it, `make
signoff THREADS=8`, without `--record`, and `signoff run signoff/ame.toml
--release` both ended **SIGNOFF PASS** with 29 checks passed (run r10,
`runs/r10_release11.rst`), and run r12 signed off the same layout again
from `8f6e65c`. Commit `f37763c`, first named as release 1.1, is not a
release: its `runs/signoff.csv` still held release 1.0's figures, so it
passes only with `--record` (run r09). Release 1.1 is rebuilt by checking
out `56fd4a4` into an empty folder and running `make signoff` there.
Release 1.0 (`b255981`, run r06) is rebuilt the same way.

Table 1 gives each target against its measured figure for release 1.3 from
run r14 (commit `7accc1e`; the layout and figures equal run r13's), for
release 1.2 from run r12 (commit `8f6e65c`) and for release 1.1 from run
r10 (commit `56fd4a4`). Figures that rest on the SRAMs'
typical-only views (IR drop, power, paths through the SRAMs) are
estimates.

| Target | Limit | Release 1.3 (r14) | Release 1.2 (r12) | Release 1.1 (r10) | Measured by |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV | 0 ps or better | +25.2 ps | +25.2 ps | +25.2 ps | sign-off, both modes |
| Hold at SS and FF | 0 ps or better | +23.2 ps (SS), +6.1 ps (FF) | +23.2 ps (SS), +6.1 ps (FF) | +23.2 ps (SS), +6.0 ps (FF) | sign-off, both modes |
| Clock-pin slew | 60 ps | 56.6 ps | 56.6 ps | 56.6 ps | sign-off |
| Port skew to the mean arrival | 45.45 ps | 31.6 ps | 31.6 ps | 31.6 ps | sign-off |
| SLVT share of cells | at most 28% | 10.86% | 10.89% | 10.96% | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail | 0.55% | 0.55% | 0.55% | sign-off |
| Power, sustained workload at TT | - | 79.604 mW | 79.604 mW | 79.419 mW | sign-off |
| Register-file read | one cycle, eight 64:1 ports | one cycle | one cycle | one cycle | `scripts/check_rf_read.py`; RTL assertion |
| Refit loop | at most 20 cycles | 11 cycles | 11 cycles | 11 cycles | fit unit bench; RTL assertion |
| Pass-through latency | exactly two cycles | two cycles | two cycles | two cycles | every bench run |
| Throughput, sustained workload | 8,800 cycles per CTU | 5,675 | 5,675 | 5,675 | bench `test=workload` |
| Rate for any content | 8,800 cycles per CTU | 5,655 (`worst`, `stress`) | 5,655 | 5,655 | sign-off extra runs, `make bench-worst` |
| Utilization | 53% (floorplan check 53 +- 3%) | 56.0% | 55.9% | 55.8% | `scripts/check_floorplan.py` |
| Die area (outline at freeze) | 37,728 um2 | 37,728 um2 | 37,728 um2 | 37,728 um2 | sign-off goal |
| ECO cells added, removed, moved | 165, 0, 0 (1.3); 680, 350, 0 (1.2) | 165, 0, 0 | 615, 32, 0 | - | sign-off frozen figures |
| Spare reach, registers and gates outside the excluded areas | 59 um | 48.5 um, 50.7 um | - | - | `scripts/spare_table.py` |

What is closed, in every release: function (bench, gate-level simulation,
coverage, mutants), equivalence, crossings, timing in both modes at every
corner, clock slew and port skew, electrical limits, IR drop, DRC, LVS, the
die-area goal, the rate for every content, and hand-off constraints that
read on their own. For release 1.2 also: the frozen layout of release 1.1
(ports, pins, pin order, outline, placement, clock tree) and the ECO's cell
budget, the new search unit cases and the case `flat`, each seen to fail on
release 1.1's RTL (`doc/design_review.rst`, section 5), and the scan shift
through all 16 chains of the ECO's netlist. For release 1.3 also: the
frozen layout of release 1.2 and its goals of 165 cells added and none
removed or moved, the spare table (`build/views/ame_spares.csv`) with its
check of mix, flavour, count and reach, the floorplan check at 56.0% with
the spares, the 15 spare flops off the chains with tied clocks, the scan
shift through all 16 chains, and the fit's read-port assertions in every
top-level bench run of its sign-off.

What stays open or thin:

- The spare plan (specification, section 6.7) wants 19 clusters, and the
  room left below the floorplan check's 56% takes 15. The result queue,
  the configuration, the warp's check and the command queue get no cluster
  of their own, a shortfall of 4 clusters and 5.13 um2. Release 1.3 fills
  the core to 55.99980%, with no room left under that check.
- The reach of 59 um is derived for a fix on a control register at the
  first quartile of slack (203 ps). The tenth with under 89 ps would need
  a cluster within 16 um. 1,611 cells of the pass-through strips and of
  the F0 and F1 pin channels lie beyond 59 um, up to 78.8 um. Fixes there
  need a base-layer ECO.
- The sign-off's frozen clock tree counts each spare flop as an added flop,
  though its clock pin is tied, so the 15 spare flops stand under `except`
  with that reason. No metal-only fix has been made with the spares, so the
  cost of bringing a spare flop onto a clock leaf and into a chain is an
  estimate.
- The ECO's equivalence reference is release 1.1's netlist with the proven
  patch (`build/eco/flow/ame_patched.v`), not the patched RTL's own
  netlist, against which the check left 35 of the fit's registers
  undecided (run r11). The sign-off's rtl check compares the final
  netlist with the patched RTL, proving all but the compare points named
  in the last item.
- Yosys's equiv_simple reported one changed register input equal that a
  SAT miter shows to differ, so the patch script proves every input by a
  miter of its own cones; that takes about 8 minutes.
- Hold at FF keeps about 6 ps and the clock-pin slew 3.4 ps below its
  limit, both thinner than in release 1.0.
- The rate bound of 8,038 cycles per CTU rests on the fit's 3,407, which
  a cycle model gives over every outcome of every CU. The model matches
  the RTL on every CTU compared but is not proven equal to it. From the
  RTL's terms alone the fit's bound is 3,987 and the rate bound 8,618,
  within the limit. That count rests on a reading of the read port's
  priority and lock that 16 assertions now check, in every fit unit bench
  run, in release 1.3's sign-off bench runs and in the top-level bench of
  releases 1.1 and 1.2 (`make fit-assert-bench`), but only on the cycles
  simulated; the sign-off refuses a bench that binds them into releases
  1.1 and 1.2, and no run on the netlist carries them. Real content
  reaches 3,399 in the fit unit bench, above the 3,391 that release 1.1's
  specification gave as the fit's largest.
- `ring_clk` arrives 34.0 ps after `clk` at SS in shift mode, where the
  tree stage matched it within 17.6 ps; shift hold is met.
- The sign-off's mutant check counts survivors within its bars, because
  the top-level bench cannot see them. Each listed one is killed by a
  unit-bench test (`make mutants-unit`).
- 20 and 24 search lanes are not built, so review finding R9 is not
  exercised.
- The kit gives no antenna rules and no device-level LVS deck, so those
  checks judged little.
- What the sign-off itself states as partial, in every release: its rtl
  check leaves 1,157 of 41,212 compare points (1,156 in release 1.3), in
  the fit's residual unit, on 20,000 random cycles rather than a proof;
  its DRC deck runs on 79 of the die's 391 windows and does not judge the
  13 rules that stock cells break too; equivalence is compared with
  `scan_en` at 0 only; and power leaves glitch power out (runs r12,
  r13).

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
| `make ci` | model tests, case check, unit benches, mutant kills, sign-off of lock, design, bench and mutants, the flow through global placement with its checks, equivalence, the ECO's checks on the patched copy, the fit's cycle bound, the fit's read-port assertions on their mutants and in the top-level bench of releases 1.1 and 1.2, the design and bench sign-off of release 1.3's sources |
| `make finish` | routed, merged GDS in `build/flow` |
| `make picture`, `make clock-report` | routed and floorplan pictures; clock insertion and skew by group |
| `make views` | the views of release 1.3, from the spare cells' layout: GDS, abstract LEF, Liberty per corner, netlist with the spares, SPEF, an SDC per mode that reads alone and its check against the sign-off SDC, the port budgets against the models, and the spare table `ame_spares.csv` with its reach check |
| `make pins RUN=name` | the pin table `doc/pins.rst`, once the layout's pin order agrees with the integration notes |
| `make bench-worst` | the worst-case CTU rate on the cases `worst` and `stress`, failing above 8,800 cycles |
| `make path-groups`, `make passthru-report` | worst paths of each timing group, and the pass-through against its budgets, from a sign-off folder |
| `make fit-bound`, `make fit-bound-check` | the fit's worst cycles per CTU over every outcome of its CUs from its cycle model, failing above 3,407; the model against the fit unit bench with forced outcomes |
| `make eco` | release 1.2: the patched copy in `build/eco/src`, its synthesis, the patch, and the ECO's layout in `build/eco/flow` |
| `make eco-ci`, `make eco-bench-worst`, `make eco-own-checks` | model tests, search unit bench, design and bench sign-off of the patched copy; its worst-case rate; the own checks on the ECO's layout |
| `make spares` | release 1.3: the five steps of the spare ECO on release 1.2's database in `build/spare/flow`, each saving its database |
| `make spare-src`, `make spare-ci`, `make spare-own-checks` | release 1.3's sources (release 1.2's with the patch of `eco/release13`) in `build/spare/src`; their design and bench sign-off; the own checks on the spare layout |
| `make spare-budget`, `make spare-paths`, `make spare-picture RUN=name` | room, cell use and register slack of release 1.2 for the spare plan; worst registers near each cluster on both layouts; the picture with the spares |
| `make fit-assert-check`, `make fit-assert-bench` | each read-port assertion against its mutant in the fit unit bench; the top-level bench of releases 1.1 and 1.2 with the assertions bound in |
| `make signoff` | release 1.1's layout and sign-off, then release 1.2's ECO and sign-off, then release 1.3's spares, its views and its sign-off, each with the project's own checks |

## Releasing

A release commit must pass `make signoff` as it is checked out, so its
`runs/signoff.csv` must already hold the figures that its layout gives.

1. On the candidate, run `make signoff THREADS=8 SIGNOFF_ARGS=--record`,
   which writes the run's figures to `runs/signoff.csv`, and commit that
   file with the run's record in `runs/`.
2. Check that commit out into an empty folder and run `make signoff
   THREADS=8` there, without `--record`, and then `signoff run CONFIG
   --release --out build/signoff_release` on the release's configuration
   (`signoff/ame.toml` for release 1.1, `signoff/ame_eco.toml` for release
   1.2, `signoff/ame_spare.toml` for release 1.3). Both must end SIGNOFF
   PASS.
3. Name that commit as the release in the README and in its run record, in
   a later commit that changes no other file, and tag it.
