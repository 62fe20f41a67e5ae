# Pinerolo-EVP event processor

Pinerolo-EVP is the depth-of-interaction event processor of a PET
detector-module readout ASIC. For each scintillation event it takes the 64
SiPM charges of one LYSO crystal, applies per-channel gain, forms the charge
moments, divides them into centroid, second moments and width ratio, maps the
spread to a depth through a 32-breakpoint table, corrects position and energy
through a 16x16x8 calibration grid held in eight SRAM banks, and writes a
64-bit record into an asynchronous FIFO that the serializer drains. Tables and
counters are reached over APB3. The block is hardened in IHP SG13G2 as one
flat level, `evp`, at 140 MHz with eight gain lanes (one event every 8 core
cycles), timed at end of life.

**Release 1.0.** The figures below come from the release run r13 on commit
abbf60e, a `make signoff` from a clean checkout with `build/` linked to an
empty folder. Its record is `runs/r13_release.rst`, and `runs/runs.rst`
lists every run. Later commits change documents, comments and the picture
script only.

<img src="runs/layout.png" alt="Final layout" width="480">

The final layout is 2230.56 x 1417.02 um: the digitizer pins on the south
edge, the eight grid banks in two rows around the interpolator channel, the
two FIFO SRAMs under the serializer pins on the north edge, and APB, clocks,
resets and scan on the west edge.

## Status

The block is **not signed off**. The `signoff` command passes on the
release layout, in the whole run with its figures recorded
(`SIGNOFF PASS evp: 28 passed`) and again with
`signoff run signoff/evp.toml --release` (`SIGNOFF PASS evp: 29 passed`).
Every own check passes but one: 136 clock trunk segments and vias lie off
the double-width, double-spacing rule on Metal4 and Metal5, where the
physical specification allows none. The sign-off command does not judge
that check, so its release verdict does not see the miss. Three attempts
took the count from 378 (run r06) to 136 (record r09); the item stands in
`signoff/pending` with its cause, and release 1.0 carries it as its one
open item.

The table gives each target against its measured figure. Timing is the
sign-off command's (func and shift modes, slow, typical and fast corners,
extracted parasitics, the end-of-life derate) unless the own checks are
named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 140 MHz with derate | >= 0 | +0.395 ns | r13 | closed |
| Setup, shift, slow corner, 25 MHz | >= 0 | +2.209 ns | r13 | closed |
| Hold, every mode and corner | >= 0 | +0.090 ns (fast corner) | r13 | closed |
| Own timing (kit Liberty, kit RC corners) | >= 0 | setup +0.049 ns, hold +0.082 ns | r13 | closed |
| Throughput, workload run | <= 8.0 cycles per event | 8.0 | r13 | closed |
| Latency, last beat to FIFO write | <= 48 cycles | 46, or 47 as bounded at the ports | r13 | closed |
| Clock-path slew, every pin, each corner and mode | 0.35 ns | 0.273 ns | r13, own | closed |
| clk_core insertion delay | <= 3.0 ns | 1.969 ns | r13, own | closed |
| clk_core skew, macro pins included | <= 0.6 ns | 0.303 ns | r13, own | closed |
| SRAM clock against its registers | within 0.15 ns | 0.133 ns | r13, own | closed |
| Clock trunk segments off the double rule | 0 | 136 | r13, own | **open** |
| Static IR drop per rail | <= 2% | 0.133% (1.60 mV) | r13 | closed |
| Die area (frozen outline) | <= 3,160,750 um2 | 3,160,748 um2 | r13 | closed |
| Utilization at the floorplan | 52% | 52.0% (56.5% final) | r13, own | closed |
| TopMetal2 shapes, TM2.bR violations | 0, 0 | 0, 0 | r13, own | closed |
| DRC and LVS | clean | 0 markers, LVS clean | r13 | closed |
| Scan chains | 16, each shifts through | 16 of 16 | r13, own | closed |
| Control outputs after reset, four-state | none unknown | 20 of 20 known | r13, own | closed |
| Coverage | 90% lines and branches | 100% and 100% | r13 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | r13 | closed |
| Cells, synthesized | under 64,000 | 51,642 | r13 | closed |
| Power, workload | none | 52.97 mW | r13 | recorded |

Weaknesses that the runs found and that stay listed:

- Two control mutants survive, `grid_busy` and `stage_valid[4]` inverted in
  `evp_correct` (record r12). A bounded model check of the unit shows the
  first is not equivalent: a grid access that meets the index stage is
  acknowledged one core cycle later, which by the record's timing argument
  stays inside the APB access at the block's ports. The equivalence of the
  second at the block's admission spacing of 8 cycles was not decided. The
  directed `contention` run covers the collisions that the interface
  specification names.
- The own timing reads the kit's newer Liberty revision, with input
  capacitance ranges, and the kit's resistance corners, and so reads
  0.26 to 0.37 ns less setup than the sign-off (record r07). The flow keeps
  margins for both.
- Metal density was not checked, and the block carries no fill. The chip
  must fill over the block and run the kit's density rules on the merged
  layout (integration notes, section 8).
- The DRC treats the SRAMs as black boxes, and the SRAM timing rests on the
  kit's Liberty views.
- The sign-off's RTL-to-netlist check is not a full proof: 703 of 26,946
  compare points rest on 20,000 random cycles (runs r11 and r13).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench and the benches of the own checks |
| `constraints/` | SDC for `func` and `shift`, with the long-life grade |
| `flow/` | Tcl flow: setup, floorplan, power grid, clock, ECO and stage scripts |
| `scripts/` | the project's own checks of the layout and the views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, physical specification, integration notes, review table |
| `runs/` | table of runs, the record of each run that decided something, `signoff.csv` |
| `tools/` | tool versions, the synthesis script and the tools' command lines |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

The tools that run each step, and their versions, are listed in
`tools/README.rst`.

## Use

The project needs the installed tools of this machine: the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, OpenSTA, KLayout, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, then synthesis through placement with equivalence, the early sign-off and the floorplan check |
| `make gds` | the layout to `build/evp/6_final.gds`, through the routed ECO and the trunk stage |
| `make signoff` | the GDS, the whole `signoff` run and the own checks with their self-tests (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | every hand-off view in `build/evp/views` |
| `make check-views` | reads each view back; `make check-views-fault` shows each check failing on its bad input |
| `make bench` | every testbench run in the simulator |

The views that `make views` builds from the final layout are the following.

| View | File | Built by |
|---|---|---|
| GDS, top cell `evp_top`, origin at the die corner | `evp.gds` | KLayout from the merged GDS |
| Abstract LEF | `evp.lef` | the layout tool |
| Netlist without and with supply pins | `evp.v`, `evp_pg.v` | the layout tool |
| SDC of each mode, without helper files | `evp_func.sdc`, `evp_shift.sdc` | the layout tool |
| SPEF per corner, on the sign-off's factors | `evp_slow.spef`, `evp_fast.spef`, `evp_typ.spef` | OpenROAD |
| Liberty model per corner, one session each | `evp_slow.lib`, `evp_fast.lib`, `evp_typ.lib` | the layout tool |
| Derated timing summary | `evp_timing.txt` | the layout tool |

`build/` may be a link to a folder outside the checkout.
