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

**Release 1.2.** The figures below come from the release run r18 on commit
c9576aa, a `make signoff` from a clean checkout beside the working
checkout, so that the locked limits were compared too, with `build/` linked
to an empty folder. Its record is `runs/r18_release.rst`, the ECO's record
is `runs/r17_eco.rst`, and `runs/runs.rst` lists every run. Later commits
change documents and add make targets for the ECO views' self-tests and the
picture, which change no built file.

<img src="runs/layout.png" alt="Final layout" width="480">

The final layout is 2230.56 x 1417.02 um: the digitizer pins on the south
edge, the eight grid banks in two rows around the interpolator channel, the
two FIFO SRAMs under the serializer pins on the north edge, and APB, clocks,
resets and scan on the west edge.

## Status

The block is **signed off** at release 1.2 on both of its sign-off
configurations:

- `signoff/evp.toml`, the release 1.1 layout that the frozen sources
  rebuild: `SIGNOFF PASS evp: 29 passed` with its figures recorded and the
  locked limits compared, and `SIGNOFF PASS evp: 30 passed` with
  `--release`;
- `signoff/evp_eco.toml`, the ECO layout of release 1.2:
  `SIGNOFF PASS evp_eco: 30 passed` with its figures recorded, the locked
  limits compared and `frozen` passing, and `SIGNOFF PASS evp_eco: 31
  passed` with `--release`.

Every own check passes on both layouts, the clock trunk rule among them.
`signoff/pending` is empty and stays removed.

Release 1.2 makes one functional change, as an ECO on the release 1.1
layout. A `COUNT_CLEAR` write in a cycle in which a counter counts now
keeps that count: the counter reads 1 after the clear, where release 1.1
loses the count (interface specification, section 3). The acquisition
software clears the counters during a run, and its count-rate correction
needs every event counted.

- The RTL, model and testbench changes are `eco/count_clear.patch`, which
  make applies to a copy of the sources in `build/evp_eco/source`. The
  frozen sources, testbench and flow stay as they are.
- `scripts/eco_patch.py` finds the registers whose next state differs
  between the frozen and the patched synthesis, bit 0 of each counter, and
  one `sg13g2_a21o_1` for each on nets of the routed netlist.
  `scripts/eco_place.py` puts the gates on fill-cell sites clear of other
  nets' wires, and `flow/evp/change.tcl` adds them to the release 1.1 final
  database and routes the 14 touched nets alone. No cell moved, and the
  clock tree, trunks, pins, outline and power grid are unchanged (record
  r17).
- The hand-off layout and views of release 1.2 are the ECO's:
  `build/evp_eco/6_final.gds` and `build/evp_eco/views`.
- The `contention` run sweeps a `COUNT_CLEAR` write over each count. It
  fails on the release 1.1 RTL with 10 errors (`make eco-bench-frozen`)
  and passes on the patched RTL.

Release 1.1 is still built by this checkout: `make gds` writes its layout to
`build/evp`, and in run r18 its DEF equalled that of release run r16
(commit 3821d15) byte for byte.
Release 1.0 is rebuilt from commit abbf60e: check it out into a clean
folder and run `make gds` (or `make signoff`), as record r13 describes.

The table gives each target against its measured figure on the release 1.2
layout, the ECO's. Timing is the sign-off command's (func and shift modes,
slow, typical and fast corners, extracted parasitics, the end-of-life
derate) unless the own checks are named. On the release 1.1 layout, which
run r18 signed off too, every figure is the same but the cells and the ECO
rows (record r18, section 3).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 140 MHz with derate | >= 0 | +0.310 ns | r18 | closed |
| Setup, shift, slow corner, 25 MHz | >= 0 | +2.636 ns | r18 | closed |
| Hold, every mode and corner | >= 0 | +0.107 ns (fast corner) | r18 | closed |
| Own timing (kit Liberty, kit RC corners) | >= 0 | setup +0.161 ns, hold +0.096 ns | r18 | closed |
| Throughput, workload run | <= 8.0 cycles per event | 8.0 | r18 | closed |
| Latency, last beat to FIFO write | <= 48 cycles | 46, or 47 as bounded at the ports | r18 | closed |
| Clock-path slew, every pin, each corner and mode | 0.35 ns | 0.264 ns | r18, own | closed |
| clk_core insertion delay | <= 3.0 ns | 1.881 ns | r18, own | closed |
| clk_core skew, macro pins included | <= 0.6 ns | 0.230 ns | r18, own | closed |
| SRAM clock against its registers | within 0.15 ns | 0.121 ns | r18, own | closed |
| Clock trunk segments off the double rule | 0 | 0 | r18, own | closed |
| Static IR drop per rail | <= 2% | 0.104% (1.25 mV) | r18 | closed |
| Die area (frozen outline) | <= 3,160,750 um2 | 3,160,748 um2 | r18 | closed |
| Utilization at the floorplan | 52% | 52.0% (56.5% final) | r18, own | closed |
| TopMetal2 shapes, TM2.bR violations | 0, 0 | 0, 0 | r18, own | closed |
| DRC and LVS | clean | 0 markers, LVS clean | r18 | closed |
| Scan chains | 16, each shifts through | 16 of 16 | r18, own | closed |
| Control outputs after reset, four-state | none unknown | 20 of 20 known | r18, own | closed |
| Coverage | 90% lines and branches | 100% and 100% | r18 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | r18 | closed |
| Cells, synthesized (patched RTL) | under 64,000 | 51,720 | r18 | closed |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged | r18 | closed |
| ECO: cells added, resized, moved | <= 4, 0, 0 | 4, 0, 0 | r18 | closed |
| ECO: nets routed again | <= 14 | 14 | r18 | closed |
| Clear case on the release 1.1 RTL | fails | 10 errors | r17 | closed |
| Power, workload | none | 52.17 mW | r18 | recorded |

Weaknesses that the runs found and that stay listed:

- The sign-off's mutant check still leaves two control mutants of
  `evp_correct` alive, `grid_busy` and `stage_valid[4]` inverted (records
  r12 and r14). The testbench's `grid_access_in_time` assertion, bound into
  the unit, catches the first, and a workload at `LANES = 16` catches the
  second (`make mutant-tests`). The sign-off sees neither, because its bench
  may not reach into the design and runs at `LANES = 8` only, where the
  equivalence of the second was not decided.
- At `LANES = 16` the RTL writes a record 43 cycles after the last beat,
  where the specification gives 46, so `make sim-lanes16` fails on the
  write time of every record while every record equals the model's (record
  r14). The block is built at `LANES = 8`, where the latency is 46 cycles.
- The own timing reads the kit's newer Liberty revision, with input
  capacitance ranges, and the kit's resistance corners, and so reads less
  setup than the sign-off (record r07). The flow keeps margins for both.
- Metal density was not checked, and the block carries no fill. The chip
  must fill over the block and run the kit's density rules on the merged
  layout (integration notes, section 8).
- The DRC treats the SRAMs as black boxes, and the SRAM timing rests on the
  kit's Liberty views.
- The sign-off's RTL-to-netlist check is not a full proof: 708 of 26,946
  compare points on the release 1.1 layout and 703 on the ECO layout rest
  on 20,000 random cycles (run r18).
- A planned tree above the leaf buffers and gates, in place of the tree
  builder's upper levels, gave more skew and an SRAM gap outside the window
  and was not kept (record r15).
- The ECO's bench case covers each counter alone, a clear with no count
  and the three pairs of counters that can count in one cycle, not all four
  at once, which the design never does: a record is either written or
  dropped, and at 8 cycles per event an accepted event and a frame error
  come at least one edge apart (record r17). It was not run at
  `LANES = 16`.
- `scripts/eco_patch.py` compares 1,601 registers of the two syntheses in
  4,096 random patterns only, because their cones have more than 24
  inputs. The sign-off's `equiv` and `rtl` checks of the ECO layout cover
  them, `rtl` with 703 of 26,946 compare points on random cycles.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench and the benches of the own checks |
| `constraints/` | SDC for `func` and `shift`, with the long-life grade |
| `flow/` | Tcl flow: setup, floorplan, power grid, clock, ECO and stage scripts, and the functional ECO of release 1.2 (`flow/evp/change.tcl`) |
| `eco/` | the release 1.2 change to the RTL, model and testbench, as a patch |
| `scripts/` | the project's own checks of the layout and the views, and the ECO's netlist change and sites |
| `signoff/` | sign-off configurations of release 1.1 (`evp.toml`) and of the ECO (`evp_eco.toml`), and the locked limits |
| `doc/` | specification, interface, physical specification, integration notes, review table |
| `runs/` | table of runs, the record of each run that decided something, `signoff.csv` |
| `tools/` | tool versions, the synthesis script and the tools' command lines |
| `formal/` | miters and scripts of the formal runs on the surviving mutants |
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the bench in the simulator and the mutant targets, then synthesis through placement with equivalence, the early sign-off and the floorplan check, and for the ECO the patched sources, `make eco-bench-frozen` and `signoff run signoff/evp_eco.toml --only lock,design,bench` |
| `make gds` | the release 1.1 layout to `build/evp/6_final.gds`, through the routed ECO and the trunk stage |
| `make eco-gds` | the release 1.2 layout to `build/evp_eco/6_final.gds`: the patched sources, their synthesis, the netlist change, its sites and the ECO on the release 1.1 layout |
| `make signoff` | both layouts, the whole `signoff` run on each configuration and the own checks on each layout, with their self-tests (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | every hand-off view of release 1.1 in `build/evp/views`, and of release 1.2 in `build/evp_eco/views` |
| `make check-views` | reads each view of both releases back; `make check-views-fault` (`make eco-check-views-fault` for release 1.2) shows each check failing on its bad input |
| `make bench` | every testbench run in the simulator |
| `make mutant-tests` | the two control mutants that the sign-off leaves alive, each on a copy of the RTL, caught by the testbench |
| `make sim-lanes16` | the workload at `LANES = 16` on a copy of the RTL (fails on the write time, record r14) |
| `make formal-mutants` | the formal runs on those mutants (outside CI, about 18 minutes) |
| `make closeup` | a close-up picture of the final layout's trunks |
| `make eco-bench-frozen` | the release 1.2 testbench on the release 1.1 RTL, which must fail the clear case |
| `make eco-bench` | every testbench run of the patched sources in the simulator |
| `make eco-closeup` | a close-up picture of the ECO's gates (`ECO_CELLS` picks them) |

The views that `make views` builds from each final layout are the following.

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
