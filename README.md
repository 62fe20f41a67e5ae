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

**Release 1.1.** The figures below come from the release run r16 on commit
3821d15, a `make signoff` from a clean checkout beside the working
checkout, so that the locked limits were compared too, with `build/` linked
to an empty folder. Its record is `runs/r16_release.rst`, and
`runs/runs.rst` lists every run. Later commits change documents only.

<img src="runs/layout.png" alt="Final layout" width="480">

The final layout is 2230.56 x 1417.02 um: the digitizer pins on the south
edge, the eight grid banks in two rows around the interpolator channel, the
two FIFO SRAMs under the serializer pins on the north edge, and APB, clocks,
resets and scan on the west edge.

## Status

The block is **signed off**. The `signoff` command passes on the release
layout, in the whole run with its figures recorded and the locked limits
compared (`SIGNOFF PASS evp: 29 passed`), and again with
`signoff run signoff/evp.toml --release` (`SIGNOFF PASS evp: 30 passed`, the recorded figures compared). Every own check
passes, the clock trunk rule among them: no trunk segment or via lies off
the double-width, double-spacing rule on Metal4 and Metal5, where release
1.0 had 136. `signoff/pending` is empty and has been removed.

Release 1.1 changes the layout flow alone; the RTL is that of release 1.0
(frozen at commit 9d9920a).

- The trunk stage routes the clock trunks alone over drawn Metal4 landings
  at their pins, holds them while the signals near them are routed again,
  moves the router's last jogs at pins up to Metal4, and joins them back
  (record r15).
- Buffers between two trunks are at least `sg13g2_buf_4`, and clock cells
  on trunks are padded by two sites.
- `clk_core`, `clk_link` and `clk_apb` have an empty pin slot on both sides
  on the west edge. The outline did not change.
- The routed ECO sizes up clock leaf drivers whose register clock pins see
  more than 0.21 ns of slew at the slow corner. A first release run (on
  commit cb35c4b) failed the sign-off's clock slew at the typical corner,
  154 ps against 150 ps, without it (record r16).
- The own trunk check no longer counts a trunk exactly at the rule's
  spacing, nor extends special wires beyond their ends.
- Tests: an assertion of the grid access timing bound into the correction
  unit, a `LANES = 16` run, `make mutant-tests`, the formal runs kept in
  `formal/`, and a failing input of the scan chain trace (record r14).

Release 1.0 is rebuilt from commit abbf60e: check it out into a clean
folder and run `make gds` (or `make signoff`), as record r13 describes.

The table gives each target against its measured figure. Timing is the
sign-off command's (func and shift modes, slow, typical and fast corners,
extracted parasitics, the end-of-life derate) unless the own checks are
named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 140 MHz with derate | >= 0 | +0.310 ns | r16 | closed |
| Setup, shift, slow corner, 25 MHz | >= 0 | +2.636 ns | r16 | closed |
| Hold, every mode and corner | >= 0 | +0.107 ns (fast corner) | r16 | closed |
| Own timing (kit Liberty, kit RC corners) | >= 0 | setup +0.161 ns, hold +0.096 ns | r16 | closed |
| Throughput, workload run | <= 8.0 cycles per event | 8.0 | r16 | closed |
| Latency, last beat to FIFO write | <= 48 cycles | 46, or 47 as bounded at the ports | r16 | closed |
| Clock-path slew, every pin, each corner and mode | 0.35 ns | 0.264 ns | r16, own | closed |
| clk_core insertion delay | <= 3.0 ns | 1.881 ns | r16, own | closed |
| clk_core skew, macro pins included | <= 0.6 ns | 0.230 ns | r16, own | closed |
| SRAM clock against its registers | within 0.15 ns | 0.121 ns | r16, own | closed |
| Clock trunk segments off the double rule | 0 | 0 | r16, own | closed |
| Static IR drop per rail | <= 2% | 0.104% (1.25 mV) | r16 | closed |
| Die area (frozen outline) | <= 3,160,750 um2 | 3,160,748 um2 | r16 | closed |
| Utilization at the floorplan | 52% | 52.0% (56.5% final) | r16, own | closed |
| TopMetal2 shapes, TM2.bR violations | 0, 0 | 0, 0 | r16, own | closed |
| DRC and LVS | clean | 0 markers, LVS clean | r16 | closed |
| Scan chains | 16, each shifts through | 16 of 16 | r16, own | closed |
| Control outputs after reset, four-state | none unknown | 20 of 20 known | r16, own | closed |
| Coverage | 90% lines and branches | 100% and 100% | r16 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | r16 | closed |
| Cells, synthesized | under 64,000 | 51,642 | r16 | closed |
| Power, workload | none | 52.17 mW | r16 | recorded |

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
  compare points rest on 20,000 random cycles (run r16).
- A planned tree above the leaf buffers and gates, in place of the tree
  builder's upper levels, gave more skew and an SRAM gap outside the window
  and was not kept (record r15).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench and the benches of the own checks |
| `constraints/` | SDC for `func` and `shift`, with the long-life grade |
| `flow/` | Tcl flow: setup, floorplan, power grid, clock, ECO and stage scripts |
| `scripts/` | the project's own checks of the layout and the views |
| `signoff/` | sign-off configuration and locked limits |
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the bench in the simulator and the mutant targets, then synthesis through placement with equivalence, the early sign-off and the floorplan check |
| `make gds` | the layout to `build/evp/6_final.gds`, through the routed ECO and the trunk stage |
| `make signoff` | the GDS, the whole `signoff` run and the own checks with their self-tests (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | every hand-off view in `build/evp/views` |
| `make check-views` | reads each view back; `make check-views-fault` shows each check failing on its bad input |
| `make bench` | every testbench run in the simulator |
| `make mutant-tests` | the two control mutants that the sign-off leaves alive, each on a copy of the RTL, caught by the testbench |
| `make sim-lanes16` | the workload at `LANES = 16` on a copy of the RTL (fails on the write time, record r14) |
| `make formal-mutants` | the formal runs on those mutants (outside CI, about 18 minutes) |
| `make closeup` | a close-up picture of the final layout's trunks |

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
