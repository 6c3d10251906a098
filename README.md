# Ortler-AME affine motion estimator

`ame` is the affine motion estimator of a camera SoC's VVC encoder, hardened
as one flat ASAP7 block with eight SRAM macros and closed at 1.1 GHz. For
each 64x64 CTU it searches every 4x4 subblock over -8 to +7 pel, fits a
4-parameter affine model to each of the 196 CUs with sides of 8, 16 and 32,
rejects outliers and refits once, and keeps the CUs whose warped SAD passes
a configured multiple of the search's. The top's reference-pixel bus crosses
the block through two register stages, and configuration arrives on a
register ring.

![Layout of run r03](runs/r03_signoff.png)

## Status

The RTL is frozen at commit `8989ad4`, and its outline is fixed at
229.45 x 164.43 um. The RTL, its reference model and the self-checking
testbench pass every run, and the flow rebuilds the routed, merged GDS from
a clean checkout in about four minutes. The last whole sign-off run (r03,
commit `dd3219c`) ended **SIGNOFF OPEN**, so the block is **not signed off**:
27 checks passed, and three of 12,671 clock pins exceed the kit's 60 ps slew
limit at TT (up to 103 ps). That item stands in `signoff/pending`. Every own
check passed on the same layout.

Table 1 gives each target against its measured figure. Figures that rest on
the SRAMs' typical-only views (IR drop, power, paths through the SRAMs) are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV | 0 ps or better | +11.6 ps | r03, `dd3219c` |
| Hold at SS and FF | 0 ps or better | +13.5 ps (SS), +2.6 ps (FF) | r03 |
| SLVT share of cells | at most 28% | 12.28% | r03, `scripts/check_slvt.py` |
| Static IR drop | 3% a rail | 0.50% | r03 |
| Register-file read | one cycle | one cycle | r03, `scripts/check_rf_read.py`; RTL assertion |
| Refit loop | at most 20 cycles | 11 cycles | fit unit bench, RTL assertion |
| Pass-through latency | exactly two cycles | two cycles, every beat and credit | every bench run |
| Throughput | 8,800 cycles per CTU | 5,776 cycles per CTU | r03, bench `test=workload` |
| Utilization | 53% | 54.2% of the core | r03, `scripts/check_floorplan.py` |
| Clock-pin slew (kit limit) | 60 ps at TT | 102.8 ps on 3 pins (open) | r03 |

What is closed: function (bench, gate-level simulation, coverage 99.9% of
lines, 96.7% of mutants), equivalence, crossings, timing in both modes at
every corner, electrical limits, port skew, IR drop, DRC, LVS, the die-area
goal and the own checks. What is open: the clock-pin slew above, and the
weaknesses listed in the run records (hold at FF has 2.6 ps to spare on the
pass-through inputs; 20 and 24 search lanes are not built; the warp's rate
depends on content, see the specification, section 5.4).

The block is flat, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file; `rtl/files.f` lists them |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator, generated cases, model tests, unit benches, own checks |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout stages and their scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |

## Building

The tools that the flow needs are described in `tools/README.rst`; the
`signoff` command is also required. Results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | model tests, case check, unit benches, sign-off of lock, design, bench and mutants, the flow through global placement with its checks, equivalence |
| `make finish` | routed, merged GDS in `build/flow` |
| `make picture`, `make clock-report` | layout picture; clock insertion and skew by group |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC per mode |
| `make signoff` | the whole sign-off from a clean checkout, with the project's own checks |
