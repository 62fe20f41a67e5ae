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

The block has two configurations of one netlist. `evp` is the layout in
the frozen outline, which `make` builds by default. `evp_compact` places
the same netlist in an outline derived at 60% starting utilization, 14%
smaller (specification, section 7.1, physical specification, section 13).

**Release 1.7.** The figures below come from the release run r31 on
commit 85e8cb2, a `make signoff` from a clean checkout beside the
working checkout, so that the locked limits and the locked testbench were
compared too, with `build/` linked to an empty folder. The record is
`runs/r31_release.rst`, the fix and the builds that closed both layouts of
its netlist are `runs/r30_loss_flag.rst`, and `runs/runs.rst` lists every
run. Commit e8447af gives the GDS digest's self-test a bad input at
places of each release 1.7 layout, after which the same checkout re-ran
that compare and its self-test on both configurations. The later commits
add the records, the documents and the pending row of the compact's slow
Liberty model; none of them is an input of a layout or of the sign-off.

<img src="runs/layout.png" alt="Final layout of evp" width="480"> <img src="runs/layout_compact.png" alt="Final layout of evp_compact" width="445">

The pictures are drawn at one scale. `evp` (left) is 2230.56 x 1417.02 um
and `evp_compact` (right) 2067.36 x 1314.96 um. Both have the digitizer
pins on the south edge, the eight grid banks in two rows around the
interpolator channel, the two FIFO SRAMs under the serializer pins on the
north edge, and APB, clocks, resets and scan on the west edge.

## Status

Both configurations are **signed off** at release 1.7. `signoff/evp.toml`
gives `SIGNOFF PASS evp: 30 passed` and `signoff/evp_compact.toml` gives
`SIGNOFF PASS evp_compact: 30 passed`, each with its figures recorded and the locked
limits and testbench compared. `frozen` keeps `evp`'s outline, pins and
macro places against release 1.4, and the compact's ports and pin order
against release 1.5. `goals` holds the power and cell area targets of
release 1.5 on both, and the compact's die area of at most 2,730,000 um2.
`signoff run signoff/NAME.toml --release` on the same build gives
`SIGNOFF PASS evp: 31 passed` and `SIGNOFF PASS evp_compact: 31 passed`, the recorded figures
compared. Every own check passes on both, with its self-test, and the
power analysis passes with the spares within 0.6 mW and 3% of the cell
area. `make views` built the views of both, each in its own folder, and
`make check-views` read them back. Every view of `evp` passes. The
compact's slow-corner Liberty model gives `dig_ready` 0.022 ns more
clock-to-output delay than flat timing, over the check's tolerance of
0.020 ns and on the pessimistic side, and this one miss stands in
`signoff/pending`. The chip takes `build/evp`, and the compact's hand-off
views are in `build/evp_compact/views`.

In release 1.7 the loss flag takes one mark per discarding beat, at that
beat's cycle, and `FRAME_ERRORS` counts every discarded beat
(specification, sections 2.1 and 2.8; run r30). Both configurations are
laid out from the netlist of this RTL, in their outlines and with their
pins and macro places, and the flow changed as follows:

- The spare plan keeps to an area budget: where its lattice would pass
  2.95% of the estimated final cell area, the dense tiles with the most
  slack take the plain class, as few as fit. A coverage step holds every
  cell and row sample to a `clk_core` spare flop within 302 um
  (physical specification, section 11.3).
- The trunk stage's repair of the nets that it routes longer runs on both
  configurations, and a pin stack that lands on its trunk's wire short of
  the old Via3 cuts the wire there.
- On the compact only, the clock tree above the leaf buffers is built from
  `sg13g2_buf_4`, `_8` and `_16`, the routed ECO times every size of an
  early-leaf buffer and judges SRAM windows with the scaled extraction's
  excess, and it repairs setup to 0.48 ns over its extraction.
- `make signoff` compares both configurations' GDS with their release 1.7
  digests and runs the metal-only dry run on both.

The table gives each target against its measured figure on both layouts.
Timing is the sign-off command's (func and shift modes, slow, typical and
fast corners, extracted parasitics, the end-of-life derate) unless the own
checks are named.

| Target | Limit | evp | evp_compact | Run | State |
|---|---|---|---|---|---|
| Setup, func, slow corner, 140 MHz with derate | >= 0 | +0.360 ns | +0.415 ns | r31 | closed |
| Setup, shift, slow corner, 25 MHz | >= 0 | +2.212 ns | +1.879 ns | r31 | closed |
| Hold, every mode and corner | >= 0 | +0.099 ns | +0.040 ns | r31 | closed |
| Own timing (kit Liberty, kit RC corners) | >= 0 | setup +0.036, hold +0.083 ns | setup +0.046, hold +0.042 ns | r31, own | closed |
| Workload power (release 1.5 target) | <= 46.0 mW | 40.88 mW | 41.30 mW | r31 | closed |
| Cell area (release 1.5 target) | <= 1,110,000 um2 | 1,089,556 um2 | 1,090,676 um2 | r31 | closed |
| Spare cell area, with the cells that only spares load | <= 3% of the cell area | 2.87% | 2.84% | r31, own | closed |
| Spare power per instance | <= 0.6 mW | 0.428 mW | 0.510 mW | r31, own | closed |
| Throughput, workload run | <= 8.0 cycles per event | 8.0 | 8.0 | r31 | closed |
| Latency, last beat to FIFO write | <= 48 cycles | 46, or 47 as bounded at the ports | the same | r31 | closed |
| Clock-path slew, every pin, each corner and mode | 0.35 ns | 0.281 ns | 0.334 ns | r31, own | closed |
| clk_core insertion delay | <= 3.0 ns | 2.480 ns | 2.149 ns | r31, own | closed |
| clk_core skew, macro pins included | <= 0.6 ns | 0.312 ns | 0.427 ns | r31, own | closed |
| SRAM clock against its registers | within 0.15 ns | 0.132 ns | 0.124 ns | r31, own | closed |
| Clock trunk segments off the double rule | 0 | 0 of 687 trunks | 0 of 715 trunks | r31, own | closed |
| Static IR drop per rail | <= 2% | 0.083% (1.00 mV) | 0.112% (1.34 mV) | r31 | closed |
| Die area, locked limit | <= 3,160,750 um2 | 3,160,748 um2 | 2,718,496 um2 | r31 | closed |
| Die area, compact's goal | <= 2,730,000 um2 | not a goal of `evp` | 2,718,496 um2 | r31 | closed |
| Ports and pin order, frozen | unchanged | unchanged, with pins, outline and macro places (against release 1.4) | unchanged (against release 1.5) | r31 | closed |
| Utilization at the floorplan | 52% (`evp`), 60% (`evp_compact`) | 51.2% (57.0% final) | 59.8% (66.7% final) | r31, own | closed |
| Band density at placement | <= 60% | 42.3 to 46.8% | 54.9 to 55.8% | r31, own | closed |
| TopMetal2 shapes, TM2.bR violations | 0, 0 | 0, 0 | 0, 0 | r31, own | closed |
| DRC and LVS | clean | 0 markers, clean | 0 markers, clean | r31 | closed |
| Scan chains | 16, each shifts through | 16 of 16, 8,425 flops | 16 of 16, 8,428 flops | r31, own | closed |
| Control outputs after reset, four-state | none unknown, `STATUS` bit 2 known | 20 of 20 | 20 of 20 | r31, own | closed |
| Spare cells, every rule of the spare check | every item | 10 of 10 | 10 of 10 | r31, own | closed |
| Gated units against release 1.4 | proved | ingest, divider by induction; depth over every schedule; correction on one schedule | same RTL | r30 | partly open |
| Register-file region | adopted with no new overflow | not adopted after three attempts | not tried | r25 | open |
| Coverage | 90% lines and branches | 99.7% and 99.6% | 99.7% and 99.6% | r31 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | r31 | closed |
| Cells, synthesized | under 64,000 | 48,380 | 48,380 | r31 | closed |

Both configurations keep their release 1.7 digests, which `make
release-digests` wrote from the working builds of run r30 and which the
release run's clean build matched.

| Digest of release 1.7 | File | Release run r31 |
|---|---|---|
| Die, rows and placement after placement, before the tree | `signoff/CONFIG_release_1.7_place.digest` | equal on both (`evp` 427 rows, 60,341 instances; compact 400 rows, 60,308) |
| Die, rows and placement of the final layout | `signoff/CONFIG_release_1.7.digest` | equal on both (187,079 and 156,440 instances) |
| Final GDS, every layer and the instance tree | `signoff/CONFIG_release_1.7_gds.digest` | equal on both (34 layers, 383 cells) |
| Final layout of the metal-only dry run (no spare connected) | both digests above | equal on both |

The digests of release 1.5 (`signoff/evp_release_1.5*.digest`) and of the
compact's release 1.6 (`signoff/evp_compact_release_1.6*.digest`) stay as
records. The compare of `evp` with release 1.5, `make outline` (which
derives the compact's outline from release 1.5's placement) and `make
frozen-extract-1.5` (with `RELEASE_1_5_DEF`, the release 1.5 final DEF)
run at commit 4b48cba, whose `make gds` builds release 1.5.

Open items and weaknesses that the runs found:

- The spare plan's budget gave 38 of 61 dense tiles of `evp` and 9 of 32
  of the compact the plain class, so 5,965 cells of `evp` stand under
  their tile's floor (2,760 in release 1.5) and can take a spare only
  nearer than their class distance. The budget rests on a growth factor
  (1.08) and a reserve of ten coverage groups taken from release 1.5.
- The class of each spare tile follows the slack of the first placement,
  which moves with any change of the netlist: the one-flop change of this
  release moved `evp` from 36 to 61 dense tiles before the budget.
- The compact's trunk stage routes 2,140 nets longer, by 28 mm in all,
  and `evp`'s 1,846 by 18 mm, around the held trunks. The
  repair buffers the few that break the slew limit with the flow's
  margin, but the detours cost wire and delay that no check bounds, and
  the trunk stage as a whole still depends on the placement.
- The compact's SRAM window closes only because the routed ECO delays
  the leaf of `write_data[60]` by one buffer, judged with an excess of the
  scaled extraction that is read before the drivers are sized. The
  compact's ECO repairs setup to 0.48 ns over its extraction, against
  0.42 ns on `evp`, because the own timing read 0.46 ns less on a lane
  path. The removal of an early-leaf buffer that narrows no window ran
  only on a build of run r30.
- The trunk-rule check takes all rectangles of one pin together for its
  pin-access reach. The script that stands trunk stacks over their pins
  handles one Via3 a pin, and a pin whose Metal4 carries another trunk
  keeps its Metal3 fork.
- The compact's interpolator channel is 197.06 um, not the 130 um of an
  estimate that took the channels as sparse. The compact's global route
  leaves 215 gcell edges over the adjusted capacity by 275 tracks, against
  139 by 139 in `evp`, all with free tracks.
- The routed ECO (`flow/evp/eco.tcl`) calls `repair_routed_timing`, a
  command of the layout tool that OpenROAD does not have, so that stage
  is not portable to OpenROAD as it stands.
- The register-file region (physical specification, section 7.2) is not
  used. Of three attempts in release 1.5, the second missed setup by
  0.150 ns on the table read path, and the third failed the slew limit
  on two nets that the trunk stage had routed again (run r25). The trunk
  stage's repair of lengthened nets now runs on both configurations, and
  the region was not tried with it.
- The proofs of the gated depth and correction units with free event
  timing reached no verdict. They stand in reduced forms: the depth unit
  over every event schedule after one reset, with its gates read as
  enables, and the correction unit on one fixed schedule of two events
  with its data and grid requests free. The ingest and divider proofs
  hold at every depth by induction (run r30); the ingest's new loss mark
  is proved only to come with a frame-error pulse, and the bench checks
  its timing.
- The spare groups hold only `sg13g2_buf_2`, `sg13g2_nand2_1`, a delay
  cell in the interpolator channel and `sg13g2_sdfrbp_1` flops, so a
  later change must build its logic from NAND gates, and the mapping
  script stops on any other type. No `clk_apb` spare flop is left.
- The dry runs of the metal-only flow connect no spare. No metal-only
  change has run on either release layout.
- The sign-off's mutant check leaves control mutant 93 of `evp_correct`
  alive, which the testbench's `grid_access_in_time` assertion catches
  (`make mutant-tests`).
- The trunk stage bridges the trunks routed alone 10% below the antenna
  limit, a margin that was chosen and not derived.
- The own timing reads the kit's newer Liberty revision and resistance
  corners, and so reads less setup than the sign-off (record r07).
- Metal density was not checked, and neither layout carries fill. The
  chip must fill over the block and run the kit's density rules on the
  merged layout (integration notes, section 8).
- The DRC treats the SRAMs as black boxes, and the SRAM timing and power
  rest on the kit's Liberty views.
- `runs/signoff.csv` still holds the rows of `evp_eco`, the configuration
  of release 1.4, which no longer exists; the record renews only the rows
  of the configurations that run.
- The compact's slow-corner Liberty model misses the view check's
  tolerance at `dig_ready` by 0.002 ns (0.022 ns against 0.020 ns, the
  model being later than flat timing), and `evp`'s model stands at the
  tolerance there (0.020 ns). The fast and typical models and every other
  port are within it.
- `signoff/evp_160.limits.toml`, the locked limits of a 160 MHz grade,
  is in the tree because the locked files are copied whole; no
  configuration includes it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench and the benches of the own checks |
| `constraints/` | SDC for `func` and `shift`, with the long-life grade |
| `flow/` | Tcl flow: setup, floorplan, power grid, clock, spare cells, the register-file region, the routed ECO and stage scripts, and the metal-only ECO's timing and routing (`flow/evp/eco_timing.tcl`, `flow/evp/eco_route.tcl`); `flow/evp_compact/` holds the compact's settings, floorplan and fixed outline, and takes every other file from `flow/evp/` |
| `scripts/` | the project's own checks of the layout and the views, the outline derivation, the power analysis by unit, register group and spare, the spares' reach, the frozen extract, the ECO's mapping onto spares, its splice and check of the routing, the base-layer and GDS digests and the XOR |
| `signoff/` | the sign-off configurations `evp.toml` and `evp_compact.toml`, the locked limits, the extracts of release 1.4's and 1.5's outline, macros and pins, the digests of both configurations' release 1.7 layouts (base layers, placement, GDS), and those of release 1.5 and of the compact's release 1.6 as records |
| `doc/` | specification, interface, physical specification, integration notes, review table |
| `runs/` | table of runs, the record of each run that decided something, `signoff.csv` |
| `tools/` | tool versions, the synthesis script and the tools' command lines |
| `formal/` | miters and scripts of the proofs of the gated units against release 1.4 and of the formal runs on the surviving mutants |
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the bench in the simulator and the mutant targets, synthesis through placement with equivalence, the early sign-off, the floorplan check, the placement digest and the spare check, each with its bad input, and the compact through placement with its floorplan check (14.2 minutes in all on the records commit 7da6864 of run r31) |
| `make` | the layout of `evp` in `build/evp`; any target with `CONFIG=evp_compact` works on the compact in `build/evp_compact` |
| `make gds` | the layout to `build/evp/6_final.gds`, through the routed ECO and the trunk stage |
| `make signoff` | both layouts, then both `signoff` runs side by side, each with the own checks and their self-tests, the power analysis with its bad inputs, the GDS digest and the metal-only dry run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make power-analysis` | power by unit, register group and spare from a sign-off run (`POWER_RUN`, `POWER_NETLIST`), failing where the spares pass 0.6 mW or 3% of the cell area |
| `make gating-proofs` | the proofs of the gated units against release 1.4 and their bad inputs (outside CI, about 36 minutes) |
| `make views` | every hand-off view in `build/evp/views` (`build/evp_compact/views` with `CONFIG=evp_compact`) |
| `make check-views` | reads each view back; `make check-views-fault` shows each check failing on its bad input |
| `make own-spares` | the spare check of the final layout (`CHECK_STAGE=2_place` for the placed one) |
| `make spare-picture` | the spares over the final layout, and a close-up of one group (`SPARE_CELLS` picks it) |
| `make outline` | `flow/evp_compact/outline.tcl` again from evp's build, which gives the committed outline at commit 4b48cba, on release 1.5's placement; `make outline-report` derives `evp` at 52% against its fixed values |
| `make congestion-picture` | the gcells over the adjusted capacity after global routing, on the floorplan |
| `make release-digests` | the digests of a configuration's release layout (`CONFIG` picks it) |
| `make eco-dry-run` | the metal-only flow with a change that connects no spare, passing only where the layout keeps the release digests |
| `make frozen-extract` | `signoff/evp_release_1.4.def` again, from the release 1.4 layout built at commit a4afa9c; `make frozen-extract-1.5` writes `signoff/evp_release_1.5.def` from the release 1.5 final DEF given as `RELEASE_1_5_DEF` (`make gds` at commit 4b48cba builds it) |
| `make eco-gds` | a metal-only change from the patches and change file in `eco/` on the configuration's release 1.7 layout (none is pending) |
| `make bench` | every testbench run in the simulator |
| `make mutant-tests` | the control mutant that the sign-off leaves alive, mutant 110 at `LANES = 16`, and the five mutants of the DROPPED flag, each on a copy of the RTL, caught by the testbench |
| `make sim-lanes16` | the workload at `LANES = 16` on a copy of the RTL |
| `make formal-mutants` | the formal runs on mutants 93 and 110 of the correction unit (outside CI, about 18 minutes) |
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
