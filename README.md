# Ortler-AME affine motion estimator

`ame` is the affine motion estimator of a camera SoC's VVC encoder, hardened
as one flat ASAP7 block with eight SRAM macros and closed at 1.1 GHz. For
each 64x64 CTU it searches every 4x4 subblock over -8 to +7 pel, fits a
4-parameter affine model to each of the 196 CUs with sides of 8, 16 and 32,
rejects outliers and refits once, and keeps the CUs whose warped SAD passes
a configured multiple of the search's. The top's reference-pixel bus
crosses the block through two register stages, and configuration arrives on
a register ring.

![Release 1.5 layout, run r17: the crossing ECO's cells in magenta, west of W0](runs/r17_crossing.png)

## Targets

Table 1 gives each target with the figures of release 1.5 from run r17
(commit `24bfc40`, signed off as checked out in run r18) and those of
release 1.4 from run r15 (commit `a97ea7f`, signed off as checked out in
run r16).

| Target | Limit | Release 1.5 (run r17, `24bfc40`) | Release 1.4 (run r15, `a97ea7f`) | Measured by |
|---|---|---|---|---|
| Setup at SS, 5% OCV | 0 ps or better | +25.2 ps | +25.2 ps | sign-off, both modes |
| Hold at SS and FF | 0 ps or better | +23.2 ps (SS), +6.0 ps (FF) | +23.2 ps (SS), +6.0 ps (FF) | sign-off, both modes |
| Clock-pin slew | 60 ps | 56.6 ps | 56.6 ps | sign-off |
| Port skew to the mean arrival | 45.45 ps | 31.4 ps | 31.4 ps | sign-off |
| SLVT share of cells | at most 28% | 11.71% | 11.71% | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail | 0.55% | 0.55% | sign-off |
| Power, sustained workload at TT | - | 79.659 mW | 79.659 mW | sign-off |
| Register-file read | one cycle, eight 64:1 ports | one cycle | one cycle | `scripts/check_rf_read.py` and an RTL assertion |
| Refit loop | at most 20 cycles | 11 cycles | 11 cycles | fit unit bench and an RTL assertion |
| Pass-through latency | exactly two cycles | two cycles | two cycles | every bench run |
| Configuration after a `clk` reset | every write 16 `ring_clk` cycles before the command | held | not held after a long `rst_n` | bench tests `reset_write`, `reset_transfer`, `powerup_write`, `powerup_idle` |
| Throughput, sustained workload | 8,800 cycles per CTU | 5,675 | 5,675 | bench `test=workload` |
| Rate for any content | 8,800 cycles per CTU | 5,655 (`worst`, `stress`) | 5,655 (`worst`, `stress`) | sign-off extra runs, `make bench-worst` |
| Utilization | 53% (floorplan check 53 +- 3%) | 56.3% (check top 56.41%, release 1.4's) | 56.3% (check top raised to 56.41% by the ECO's planned 150 um2) | `scripts/check_floorplan.py` |
| Die area (outline at freeze) | 37,728 um2 | 37,728 um2 | 37,728 um2 | sign-off goal |
| ECO cells added, removed, moved | 12, 8, 0 in 1.5, 2,400, 950, 0 in 1.4, 165, 0, 0 in 1.3 and 680, 350, 0 in 1.2 | 6, 5, 0 | 2,074, 919, 0 | sign-off frozen figures |
| Spare reach, registers and gates outside the excluded areas | 59 um | 48.5 um, 50.7 um | 48.5 um, 50.7 um | `scripts/spare_table.py` |

Figures that rest on the SRAMs' typical-only views (IR drop, power, paths
through the SRAMs) are estimates.

## Releases

Each release is rebuilt by checking out its commit into an empty folder and
running `make signoff` there. Table 2 lists the releases.

| Release | Commit | What changed | Sign-off run |
|---|---|---|---|
| 1.5 | `24bfc40` (tag `v1.5`) | after a `clk` reset, `cmd_ready` rises with every write that the ring made before it, functional ECO on release 1.4's routed database | r17, release run r18 |
| 1.4 | `a97ea7f` (tag `v1.4`) | VVC affine fallback in the warped check, functional ECO on release 1.3's routed database | r15, release run r16 |
| 1.3 | `7accc1e` (tag `v1.3`) | 15 clusters of spare cells, 165 cells in all, as a base-layer ECO on release 1.2's routed database | r14 (layout from r13) |
| 1.2 | `8f6e65c` (tag `v1.2`) | a tie among equal SADs goes to the candidate nearest the predictor, functional ECO on release 1.1's routed database | r12 |
| 1.1 | `56fd4a4` (tag `v1.1`) | the window stored six words a row at a stride of 13 samples, so the rate holds for any content | r10, and r12 again |

## Closed and open

Closed:

- In releases 1.1 to 1.3: function, equivalence, crossings, timing in both
  modes at every corner, clock slew and port skew, electrical limits, IR
  drop, DRC, LVS, the die-area goal, the rate for every content, and
  hand-off constraints that read on their own.
- In release 1.2 also: release 1.1's frozen layout, the ECO's cell budget,
  the new search unit cases and `flat`, and the scan shift.
- In release 1.3 also: release 1.2's frozen layout and the spare goals, the
  spare table, the floorplan check, the spare flops off the chains, the
  scan shift, and the fit's read-port assertions in its sign-off.
- In release 1.4 (run r15, SIGNOFF PASS with 29 checks): the fallback of
  the warped check as VVC derives it, release 1.3's frozen layout and the
  ECO's goals (2,074 cells added, 919 removed, none moved), every own check,
  the new tests failing on release 1.3's RTL, and the views. From a clean
  checkout of `a97ea7f`, `make signoff` passed all four releases with every
  own check, and the release run passed (run r16). CI failed at that commit
  on a path fault of the mutant check, fixed in `36b1eb0`, where CI passes.
- In release 1.5 (run r17, SIGNOFF PASS with 29 checks): the configuration
  crossing after a `clk` reset of any length and phase, release 1.4's
  frozen layout and the ECO's goals (6 cells added, 5 removed, none moved),
  every own check, the new tests failing on release 1.4's RTL, and the
  views. From a clean checkout of `24bfc40`, `make signoff` passed all five
  releases with every own check, and the release run passed (run r18).
- CI signs off coverage, and coverage and mutants on the sources of every
  later release, two sign-offs at a time; at `24bfc40` it passed in a
  fresh clone in 20 minutes.

Open or thin:

- `ring_stop` stops `ring_clk` only with the handshake idle, and that
  `write_launch` meets the edge that starts a transfer rests on a probe of
  internal signals, not on a check.
- A four-state simulation with the clocks started in another order than
  the interface document's section 8 gives can keep `cmd_ready` unknown
  for a while, because the acknowledge is not reset.
- Release 1.4's margins of FF hold and clock-pin slew are 0.012 ps and
  0.018 ps thinner than release 1.3's, on the same released path and pin.
- Release 1.4's ECO fills the core to 56.3%, above the band of 53 +- 3%,
  within its planned area, and its new cells lie outside the warp's region.
- The bound of bi-prediction, which a decoder applies to bi-predicted CUs,
  is not applied (specification, section 4.4).
- No cover point reads the fallback flag in the RTL.
- The spares are 15 clusters, four short of the plan's 19, and the core
  has no room left under the floorplan check.
- 1,611 cells lie beyond the spares' reach of 59 um.
- The 15 spare flops stand under `except` of the frozen clock tree.
- The ECO's equivalence reference is release 1.1's netlist with the patch.
- Yosys's equiv_simple passed a changed input that differs, so every input
  is proven by a SAT miter.
- Hold at FF keeps about 6 ps, the clock-pin slew lies 3.4 ps below its
  limit, and `ring_clk` arrives 34.0 ps after `clk` at SS in shift mode.
- The rate bound of 8,038 cycles per CTU rests on a cycle model not proven
  equal to the RTL, and that of 8,618 on assertions checked in simulation.
- Mutants that survive the top-level bench are killed by unit benches.
- 20 and 24 search lanes are not built (review finding R9).
- The kit gives no antenna rules and no device-level LVS deck.
- The sign-off's rtl check, DRC, equivalence and power are partial.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pin table, design review, release notes |
| `rtl/` | SystemVerilog, one module a file, listed in `rtl/files.f` |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator, generated cases, model tests, unit benches, mutant list |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout stages and their scripts |
| `eco/` | patches of the sources of releases 1.2 to 1.5 |
| `scripts/` | own checks and reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, described in `tools/README.rst` |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, records, pictures and report excerpts |

## Building

The tools that the flow needs, and which of them runs each step, are named
in `tools/README.rst`. The `signoff` command is also required. Results go
to `build/`.

| Command | Result |
|---|---|
| `make ci` | model tests, case check, unit benches, mutant kills, sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, equivalence, the fit's cycle bound, the fit's read-port assertions on their mutants and in the top-level bench of releases 1.1 and 1.2, and the sign-off of design, bench, coverage and mutants on the sources of each later release, with that release's own checks: model tests and search unit bench for release 1.2, for release 1.4 model tests, warp unit bench, mutant kills and the new tests failing on release 1.3's RTL, and for release 1.5 model tests, mutant kills and the new tests failing on release 1.4's RTL |
| `make finish` | routed, merged GDS in `build/flow` |
| `make picture`, `make clock-report` | routed and floorplan pictures, and clock insertion and skew by group |
| `make views` | the views of release 1.5, from the crossing ECO's layout: GDS, abstract LEF, Liberty per corner, netlist with the spares and the ECO's cells, SPEF, an SDC per mode that reads alone and its check against the sign-off SDC, the port budgets against the models, and the spare table `ame_spares.csv` with its reach check |
| `make pins RUN=name` | the pin table `doc/pins.rst`, once the layout's pin order agrees with the integration notes |
| `make bench-worst` | the worst-case CTU rate on the cases `worst` and `stress`, failing above 8,800 cycles |
| `make path-groups`, `make passthru-report` | worst paths of each timing group, and the pass-through against its budgets, from a sign-off folder |
| `make fit-bound`, `make fit-bound-check` | the fit's worst cycles per CTU over every outcome of its CUs from its cycle model, failing above 3,407 (`fit-bound`), and the model against the fit unit bench with forced outcomes (`fit-bound-check`) |
| `make eco` | release 1.2: the patched copy in `build/eco/src`, its synthesis, the patch, and the ECO's layout in `build/eco/flow` |
| `make eco-ci`, `make eco-bench-worst`, `make eco-own-checks` | model tests, search unit bench, design, bench, coverage and mutant sign-off of the patched copy (`eco-ci`), its worst-case rate (`eco-bench-worst`), and the own checks on the ECO's layout (`eco-own-checks`) |
| `make spares` | release 1.3: the five steps of the spare ECO on release 1.2's database in `build/spare/flow`, each saving its database |
| `make spare-src`, `make spare-ci`, `make spare-own-checks` | release 1.3's sources (release 1.2's with the patch of `eco/release13`) in `build/spare/src` (`spare-src`), their design, bench, coverage and mutant sign-off (`spare-ci`), and the own checks on the spare layout (`spare-own-checks`) |
| `make spare-budget`, `make spare-paths`, `make spare-picture RUN=name` | room, cell use and register slack of release 1.2 for the spare plan (`spare-budget`), worst registers near each cluster on both layouts (`spare-paths`), and the picture with the spares (`spare-picture`) |
| `make fit-assert-check`, `make fit-assert-bench` | each read-port assertion against its mutant in the fit unit bench (`fit-assert-check`), and the top-level bench of releases 1.1 and 1.2 with the assertions bound in (`fit-assert-bench`) |
| `make fallback` | release 1.4: the patched copy in `build/r14/src`, its synthesis, the patch, and the six steps of the ECO on release 1.3's database in `build/r14/flow`, each saving its database |
| `make r14-ci`, `make r14-bench-worst`, `make r14-own-checks`, `make r14-fails-on-13` | model tests, warp unit bench, mutant kills and design, bench, coverage and mutant sign-off of release 1.4's sources (`r14-ci`), their worst-case rate (`r14-bench-worst`), the own checks on the ECO's layout (`r14-own-checks`), and the new warp unit case and top-level case on release 1.3's RTL, where each must fail (`r14-fails-on-13`) |
| `make fallback-picture RUN=name`, `make fallback-paths` | the picture with the ECO's cells, and the worst paths through them at each corner |
| `make crossing` | release 1.5: the patched copy in `build/r15/src`, its synthesis, the renaming of registers that lose their reset, the patch, and the six steps of the ECO on release 1.4's database in `build/r15/flow`, each saving its database |
| `make r15-ci`, `make r15-bench-worst`, `make r15-own-checks`, `make r15-fails-on-14` | model tests, mutant kills and design, bench, coverage and mutant sign-off of release 1.5's sources (`r15-ci`), their worst-case rate (`r15-bench-worst`), the own checks on the ECO's layout (`r15-own-checks`), and the new top-level tests on release 1.4's RTL, where each must fail (`r15-fails-on-14`) |
| `make crossing-picture RUN=name`, `make crossing-paths` | the picture with the ECO's cells, and the worst paths through them at each corner |
| `make signoff` | the layouts of releases 1.1 to 1.5 and release 1.5's views, then the sign-off of each release, one at a time, and each release's own checks |

## Releasing

A release commit must pass `make signoff` as it is checked out, so its
`runs/signoff.csv` must already hold the figures that its layout gives.

1. On the candidate, run `make signoff THREADS=8 SIGNOFF_ARGS=--record`,
   which writes the run's figures to `runs/signoff.csv`, or, where only the
   new release's layout is new, `signoff run CONFIG --record` on its
   configuration alone, and commit that file with the run's record in
   `runs/`.
2. Check that commit out into an empty folder and run `make signoff
   THREADS=8` there, without `--record`, and then `signoff run CONFIG
   --release --out build/signoff_release` on the release's configuration
   (`signoff/ame.toml` for release 1.1, `signoff/ame_eco.toml` for release
   1.2, `signoff/ame_spare.toml` for release 1.3, `signoff/ame_fallback.toml`
   for release 1.4, `signoff/ame_crossing.toml` for release 1.5). Both must end SIGNOFF
   PASS.
3. Name that commit as the release in the README and in its run record, in
   a later commit that changes no other file, and tag it.

## Further reading

`doc/release_notes.rst` tells each release and gives the longer account of
every open item. The specification, interface, integration notes, pin table
and design review, which lists every review finding with what covers it,
are in `doc/`. The run records in `runs/` list the rest.
