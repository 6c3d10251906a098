# Ortler-AME affine motion estimator

`ame` is the affine motion estimator of a camera SoC's VVC encoder, hardened
as one flat ASAP7 block with eight SRAM macros and closed at 1.1 GHz. For
each 64x64 CTU it searches every 4x4 subblock over -8 to +7 pel, fits a
4-parameter affine model to each of the 196 CUs with sides of 8, 16 and 32,
rejects outliers and refits once, and keeps the CUs whose warped SAD passes
a configured multiple of the search's. The top's reference-pixel bus crosses
the block through two register stages, and configuration arrives on a
register ring.

![Layout of run r04](runs/r04_signoff_pass.png)

## Status

The RTL is frozen at commit `8989ad4`, and its outline is fixed at
229.45 x 164.43 um. The RTL, its reference model and the self-checking
testbench pass every run, and the flow rebuilds the routed, merged GDS from
a clean checkout in about four minutes. The last whole sign-off run (r04,
commit `e94bb9a`) ended **SIGNOFF PASS** with 28 checks passed, and every
own check passed on the same layout, so the block is signed off at the
specification's targets. `runs/signoff.csv` holds that run's figures.

Table 1 gives each target against its measured figure, all from run r04.
Figures that rest on the SRAMs' typical-only views (IR drop, power, paths
through the SRAMs) are estimates.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Setup at SS, 5% OCV | 0 ps or better | +11.6 ps | sign-off, both modes |
| Hold at SS and FF | 0 ps or better | +13.4 ps (SS), +3.6 ps (FF) | sign-off, both modes |
| SLVT share of cells | at most 28% | 12.28% | `scripts/check_slvt.py` |
| Static IR drop | 3% a rail | 0.50% | sign-off |
| Register-file read | one cycle | one cycle | `scripts/check_rf_read.py`; RTL assertion |
| Refit loop | at most 20 cycles | 11 cycles | fit unit bench; RTL assertion |
| Pass-through latency | exactly two cycles | two cycles, every beat and credit | every bench run |
| Throughput | 8,800 cycles per CTU | 5,776 cycles per CTU | bench `test=workload` |
| Utilization | 53% | 54.2% of the core | `scripts/check_floorplan.py` |
| Die area (outline at freeze) | 37,728 um2 | 37,728 um2 | sign-off goal |

What is closed: function (bench, gate-level simulation, coverage of 99.9%
of lines and 99.8% of branches, 96.7% of mutants), equivalence, crossings,
timing in both modes at every corner, clock slew and port skew, electrical
limits, IR drop, DRC, LVS and the die-area goal. What stays open or thin:
port skew keeps 7.3 ps and hold at FF 3.6 ps of margin; 20 and 24 search
lanes are not built; the warp's rate depends on content (specification,
section 5.4); two mutants survive, argued but not proved equivalent; the
kit gives no antenna rules and no device-level LVS, so those checks judged
little. The run records in `runs/` list the rest.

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
