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

**Release 1.3.** The figures below come from the release run r21 on commit
42f8e88, a `make signoff` from a clean checkout beside the working
checkout, so that the locked limits were compared too, with `build/` linked
to an empty folder. Its record is `runs/r21_release.rst`, the spare cells'
trial is `runs/r20_spares.rst`, and `runs/runs.rst` lists every run. Later
commits change documents and records only.

<img src="runs/layout.png" alt="Final layout" width="480">

The final layout is 2230.56 x 1417.02 um: the digitizer pins on the south
edge, the eight grid banks in two rows around the interpolator channel, the
two FIFO SRAMs under the serializer pins on the north edge, and APB, clocks,
resets and scan on the west edge.

## Status

The block is **signed off** at release 1.3. `signoff/evp.toml` gives
`SIGNOFF PASS evp: 30 passed` with its figures recorded, the locked limits
compared and `frozen` passing against release 1.2, and `SIGNOFF PASS evp:
31 passed` with `--release`, the recorded figures compared. Every own
check passes, the spare check and the clock trunk rule among them.
`signoff/pending` is empty and stays removed.

Release 1.3 is a new base-layer spin of the block:

- The release 1.2 change is in the RTL, the reference model and the
  testbench: a `COUNT_CLEAR` write in a cycle in which a counter counts
  keeps that count (interface specification, section 3). The RTL is frozen
  again at commit fc15134 (specification, section 7), and the bench's clear
  case passes on it.
- The layout carries 459 spare groups of 8,139 cells, so that a later
  change can be made in metal only (physical specification, section 11).
  Each group holds twelve gates (thirteen in the interpolator channel), one
  to four scan flops of the domains of its place, and its tie cells. Every standard cell has a spare of each type
  within that type's reach, derived from the routed ECO's setup margin
  (85 um for `sg13g2_o21ai_1` to 195 um for `sg13g2_buf_2`). `make
  own-spares` checks them, and CI checks them on the placed design.
- The floorplan takes the frozen core, die, macro origins and pin rows as
  fixed values, and stops when the netlist would start above 52% of the
  frozen core. The sign-off's `frozen` table compares the outline, macro
  places, ports, pins and pin order with `signoff/evp_release_1.2.def`,
  which `scripts/frozen_extract.py` writes from release 1.2's final DEF.
- The specification now derives the write time for every `LANES` value
  (53, 46 and 43 cycles at 4, 8 and 16 lanes), and `make sim-lanes16`
  passes (record r19).
- The ECO patch and the ECO's sign-off configuration are gone from the tree.
  The ECO scripts (`scripts/eco_patch.py`, `scripts/eco_place.py`,
  `flow/evp/change.tcl`) and the `eco-*` targets stay for the next change,
  which a new patch in `eco/` and a new `signoff/evp_eco.toml` start.

Earlier releases are rebuilt from their own commits, each checked out into
a clean folder beside this one: release 1.2 with `make eco-gds` at commit
e8f031d (`build/evp_eco`), release 1.1 with `make gds` at commit 3821d15,
and release 1.0 with `make gds` at commit abbf60e.

The table gives each target against its measured figure on the release 1.3
layout. Timing is the sign-off command's (func and shift modes, slow,
typical and fast corners, extracted parasitics, the end-of-life derate)
unless the own checks are named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 140 MHz with derate | >= 0 | +0.404 ns | r21 | closed |
| Setup, shift, slow corner, 25 MHz | >= 0 | +2.338 ns | r21 | closed |
| Hold, every mode and corner | >= 0 | +0.088 ns (fast corner) | r21 | closed |
| Own timing (kit Liberty, kit RC corners) | >= 0 | setup +0.132 ns, hold +0.082 ns | r21, own | closed |
| Throughput, workload run | <= 8.0 cycles per event | 8.0 | r21 | closed |
| Latency, last beat to FIFO write | <= 48 cycles | 46, or 47 as bounded at the ports | r21 | closed |
| Clock-path slew, every pin, each corner and mode | 0.35 ns | 0.295 ns | r21, own | closed |
| clk_core insertion delay | <= 3.0 ns | 1.923 ns | r21, own | closed |
| clk_core skew, macro pins included | <= 0.6 ns | 0.316 ns | r21, own | closed |
| SRAM clock against its registers | within 0.15 ns | 0.141 ns | r21, own | closed |
| Clock trunk segments off the double rule | 0 | 0 | r21, own | closed |
| Static IR drop per rail | <= 2% | 0.090% (1.07 mV) | r21 | closed |
| Die area (frozen outline) | <= 3,160,750 um2 | 3,160,748 um2 | r21 | closed |
| Outline, macros, ports, pins, pin order against release 1.2 | unchanged | unchanged | r21 | closed |
| Utilization at the floorplan | 52% | 52.0% (60.6% final) | r21, own | closed |
| TopMetal2 shapes, TM2.bR violations | 0, 0 | 0, 0 | r21, own | closed |
| DRC and LVS | clean | 0 markers, LVS clean | r21 | closed |
| Scan chains | 16, each shifts through | 16 of 16, 8,903 flops | r21, own | closed |
| Control outputs after reset, four-state | none unknown | 20 of 20 known | r21, own | closed |
| Spare cells: placed, tied, open, on leaves and chains, reach | every item | 9 of 9 items | r21, own | closed |
| Coverage | 90% lines and branches | 100% and 100% | r21 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | r21 | closed |
| Cells, synthesized | under 64,000 | 51,720 | r21 | closed |
| Power, workload | none | 56.85 mW | r21 | recorded |

Weaknesses that the runs found and that stay listed:

- The sign-off's mutant check still leaves two control mutants of
  `evp_correct` alive, `grid_busy` and `stage_valid[4]` inverted (records
  r12, r14 and r19). The testbench's `grid_access_in_time` assertion, bound
  into the unit, catches the first, and the workload at `LANES = 16`
  catches the second (`make mutant-tests`). The sign-off sees neither,
  because its bench may not reach into the design and runs at
  `LANES = 8` only.
- The spares' reach counts the detour that a spare adds, not a gate's own
  delay, which the change's own timing must find in its path's slack
  (physical specification, section 11.2). Counted into the 0.42 ns margin,
  the own delay would leave `sg13g2_mux2_1` no reach at all. The reach also
  assumes that a change taps a register, buffer or inverter output.
- The spares cost 4.1 points of utilization and 0.11 ns of own setup, and
  the SRAM clock window rose from 0.119 to 0.141 ns of its 0.15 ns (record
  r20). The 571 spare flops sit on ungated leaves and are clocked at every
  edge, so the spares cost 4.11 mW (7.8%) of the workload's power, against
  a build without them (record r21).
- A change on the spares cannot yet be made by script. The ECO steps of
  release 1.2 put new gates on fill-cell sites, which changes the base
  layers. The step that maps a change's gates onto free spares of their
  type within reach, and a spare check that takes the list of spares a
  change has used, are still to be written (integration notes, section
  11.2).
- The trunk stage still depends on the placement: the build without spares
  of run r20 left nine trunk pieces off the rule on Metal3, where the
  release layout has none.
- The own timing reads the kit's newer Liberty revision, with input
  capacitance ranges, and the kit's resistance corners, and so reads less
  setup than the sign-off (record r07). The flow keeps margins for both.
- Metal density was not checked, and the block carries no fill. The chip
  must fill over the block and run the kit's density rules on the merged
  layout (integration notes, section 8).
- The DRC treats the SRAMs as black boxes, and the SRAM timing rests on the
  kit's Liberty views.
- The sign-off's RTL-to-netlist check is not a full proof: 705 of
  26,946 compare points rest on 20,000 random cycles (run r21).
- A planned tree above the leaf buffers and gates, in place of the tree
  builder's upper levels, gave more skew and an SRAM gap outside the window
  and was not kept (record r15).
- The bench's clear case covers each counter alone, a clear with no count
  and the three pairs of counters that can count in one cycle, not all four
  at once, which the design never does (record r17). It was not run at
  `LANES = 16`.
- `scripts/eco_patch.py` decides registers whose cones have more than 24
  inputs by 4,096 random patterns only (record r17).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench and the benches of the own checks |
| `constraints/` | SDC for `func` and `shift`, with the long-life grade |
| `flow/` | Tcl flow: setup, floorplan, power grid, clock, spare cells, ECO and stage scripts, and the functional ECO stage (`flow/evp/change.tcl`) |
| `scripts/` | the project's own checks of the layout and the views, the spares' reach, the frozen extract, and the ECO's netlist change and sites |
| `signoff/` | the sign-off configuration (`evp.toml`), the locked limits and the extract of release 1.2 for the frozen table |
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the bench in the simulator and the mutant targets, then synthesis through placement with equivalence, the early sign-off, the floorplan check and the spare check, each with its bad input |
| `make gds` | the release 1.3 layout to `build/evp/6_final.gds`, through the routed ECO and the trunk stage |
| `make signoff` | the layout, the whole `signoff` run and the own checks with their self-tests (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | every hand-off view in `build/evp/views` |
| `make check-views` | reads each view back; `make check-views-fault` shows each check failing on its bad input |
| `make own-spares` | the spare check of the final layout (`CHECK_STAGE=2_place` for the placed one) |
| `make spare-picture` | the spares over the final layout, and a close-up of one group (`SPARE_CELLS` picks it) |
| `make frozen-extract` | `signoff/evp_release_1.2.def` again, from the release 1.2 layout built at commit e8f031d |
| `make bench` | every testbench run in the simulator |
| `make mutant-tests` | the two control mutants that the sign-off leaves alive, each on a copy of the RTL, caught by the testbench |
| `make sim-lanes16` | the workload at `LANES = 16` on a copy of the RTL |
| `make formal-mutants` | the formal runs on those mutants (outside CI, about 18 minutes) |
| `make closeup` | a close-up picture of the final layout's trunks |
| `make eco-gds` | a functional ECO on the final layout, from the patches in `eco/` and `signoff/evp_eco.toml`, of which this release has none |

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
