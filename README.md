# Ortler-AME affine motion estimator

`ame` is the affine motion estimator of a camera SoC's VVC encoder, hardened
as one flat ASAP7 block with eight SRAM macros and closed at 1.1 GHz. For
each 64x64 CTU it searches every 4x4 subblock over -8 to +7 pel, fits a
4-parameter affine model to each of the 196 CUs with sides of 8, 16 and 32,
rejects outliers and refits once, and keeps the CUs whose warped SAD passes
a configured multiple of the search's. The top's reference-pixel bus crosses
the block through two register stages, and configuration arrives on a
register ring.

![Layout of run r01](runs/r01_first_pass.png)

## Status

The RTL, its reference model and the self-checking testbench are complete
and pass every bench run. The flow reaches a routed, merged GDS in a few
minutes. The block is **not signed off**: the last whole sign-off run (r01,
on a layout older than the current RTL) missed setup by 15.6 ps on the
pass-through's input paths, port skew, clock slew and wire slew. The open
items are listed in `signoff/pending`.

Table 1 gives each target against its measured figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV | 0 ps or better | -15.6 ps (open) | r01, working tree before `a321578` |
| Hold at SS and FF | 0 ps or better | +6.7 ps | r01 |
| SLVT share of cells | at most 28% | 9.2% | r01 flow report |
| Static IR drop | 3% a rail | not measured in r01 | r01 |
| Register-file read | one cycle | one cycle (RTL assertion, netlist check) | unit bench; `scripts/check_rf_read.py` |
| Refit loop | at most 20 cycles | 11 cycles | fit unit bench |
| Pass-through latency | exactly two cycles | two cycles, every beat and credit | every bench run |
| Throughput | 8,800 cycles per CTU | 5,774 cycles per CTU | bench `test=workload` |
| Utilization | 53% | 54.5% | r01 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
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
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC per mode |
| `make signoff` | the whole sign-off from a clean checkout, with the project's own checks |

The block is flat, so no flat timing across levels is needed.
