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

**Release 1.5.** The figures below come from the release run r26 on commit
0363479, a `make signoff` from a clean checkout beside the working
checkout, so that the locked limits and the locked testbench were compared
too, with `build/` linked to an empty folder. The record is
`runs/r26_release.rst`, the development of the release is
`runs/r25_power_spin.rst`, its power analysis of release 1.4 is
`runs/r24_power.rst`, and `runs/runs.rst` lists every run. The later
commits add the depth unit's proofs and the proofs' make target, correct
the floorplan check's bad input and the power analysis's group table
(record r26 says how), and add the records. None of them changes an input
of the layout or of the sign-off.

<img src="runs/layout.png" alt="Final layout" width="480">

The final layout is 2230.56 x 1417.02 um, the outline of release 1.4: the
digitizer pins on the south edge, the eight grid banks in two rows around
the interpolator channel, the two FIFO SRAMs under the serializer pins on
the north edge, and APB, clocks, resets and scan on the west edge. The
picture is the release 1.5 layout of run r26.

## Status

The block is **signed off** at release 1.5. The hand-off layout is
`build/evp`. `signoff/evp.toml` gives `SIGNOFF PASS evp: 30 passed` with
its figures recorded and the locked limits and testbench compared, with
`frozen` passing against the release 1.4 layout's outline, pins and macro
places, and `goals` holding the release's own targets of 46.0 mW and
1,110,000 um2. `signoff run signoff/evp.toml --release` on the same build
gives `SIGNOFF PASS evp: 31 passed`, the recorded figures compared. Every own check passes, the power analysis passes with the
spares within 0.6 mW and 3% of the cell area, and `make views` and `make
check-views` built and read back the views. `signoff/pending` is empty and
stays removed.

Release 1.5 is a new base-layer spin of release 1.4 at the same function,
clock, outline, pins, grid, modes, constraints and limits. It changes
release 1.4 as follows:

- `STATUS` bit 2 and `COUNT_CLEAR` bit 1 of release 1.4 are in the RTL,
  model and testbench (RTL freeze at commit 06c9ba0), and the ECO's
  patches and configuration have left the tree.
- The ingest's beat buffer and timestamp queue, and the divider, depth and
  correction pipelines, are clock gated per register group from each
  group's load enable (specification, section 6), chosen by the power
  analysis of release 1.4 (run r24). The moments pipeline was rejected.
  Each changed unit is proved against its release 1.4 form
  (`make gating-proofs`), the depth and correction units in reduced forms
  only (see the open items).
- The spare groups hold two `sg13g2_buf_2` and one `sg13g2_nand2_1` with a
  tie cell beside every input, on one lattice at the 130 um repeater hop,
  with 67 `clk_core` and 2 `clk_link` spare flops (physical specification,
  section 11).
- The flow downsizes cells above the plain spare class's floor of 0.954
  ns, buffers every clock gate that drives several tree buffers, and its
  trunk stage stands the router's jogs at trunk pins in more cases.

The table gives power and area against release 1.4, from the sign-off's
power check at the typical corner with the workload's activity.

| Figure | Release 1.4 (r23) | Release 1.5 (r26) |
|---|---|---|
| Power, workload | 56.85 mW | 40.64 mW |
| Sequential cells | 34.02 mW | 23.29 mW |
| Clock network | 12.20 mW | 8.31 mW |
| Combinational cells | 10.33 mW | 8.75 mW |
| SRAMs | 0.29 mW | 0.29 mW |
| Cell area | 1,197,364 um2 | 1,091,345 um2 |
| Spare cells, area and share | 8,139 cells, 110,047 um2, 9.2% | 3,537 cells, 32,432 um2, 2.97% |
| Spare power per instance | 4.00 mW | 0.435 mW |

Release 1.4 is rebuilt by `make eco-gds` at commit a4afa9c
(`build/evp_eco`), whose figures came from commit f3ae416. Earlier
releases are rebuilt from their own commits, each checked out into a clean
folder beside this one: release 1.3 with `make gds` at commit 42f8e88,
release 1.2 with `make eco-gds` at commit e8f031d, release 1.1 with
`make gds` at commit 3821d15, and release 1.0 with `make gds` at commit
abbf60e.

The table gives each target against its measured figure on the release
1.5 layout. Timing is the sign-off command's (func and shift modes, slow,
typical and fast corners, extracted parasitics, the end-of-life derate)
unless the own checks are named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 140 MHz with derate | >= 0 | +0.466 ns | r26 | closed |
| Setup, shift, slow corner, 25 MHz | >= 0 | +1.742 ns | r26 | closed |
| Hold, every mode and corner | >= 0 | +0.098 ns (fast corner) | r26 | closed |
| Own timing (kit Liberty, kit RC corners) | >= 0 | setup +0.171 ns, hold +0.077 ns | r26, own | closed |
| Workload power (release target) | <= 46.0 mW | 40.64 mW | r26 | closed |
| Cell area (release target) | <= 1,110,000 um2 | 1,091,345 um2 | r26 | closed |
| Spare cell area | <= 3% of the cell area | 2.97%, 3.00% with the cells that only spares load | r26, own | closed, at the limit |
| Spare power per instance | <= 0.6 mW | 0.435 mW | r26, own | closed |
| Throughput, workload run | <= 8.0 cycles per event | 8.0 | r26 | closed |
| Latency, last beat to FIFO write | <= 48 cycles | 46, or 47 as bounded at the ports | r26 | closed |
| Clock-path slew, every pin, each corner and mode | 0.35 ns | 0.268 ns | r26, own | closed |
| clk_core insertion delay | <= 3.0 ns | 2.030 ns | r26, own | closed |
| clk_core skew, macro pins included | <= 0.6 ns | 0.252 ns | r26, own | closed |
| SRAM clock against its registers | within 0.15 ns | 0.110 ns | r26, own | closed |
| Clock trunk segments off the double rule | 0 | 0 of 652 trunks | r26, own | closed |
| Static IR drop per rail | <= 2% | 0.092% (1.10 mV) | r26 | closed |
| Die area (frozen outline) | <= 3,160,750 um2 | 3,160,748 um2 | r26 | closed |
| Ports, pins, pin order, outline, macro places against release 1.4 | unchanged | unchanged | r26 | closed |
| Utilization at the floorplan | 52% | 51.3% (57.0% final) | r26, own | closed |
| TopMetal2 shapes, TM2.bR violations | 0, 0 | 0, 0 | r26, own | closed |
| DRC and LVS | clean | 0 markers, LVS clean | r26 | closed |
| Scan chains | 16, each shifts through | 16 of 16, 8,423 flops | r26, own | closed |
| Control outputs after reset, four-state | none unknown, `STATUS` bit 2 known | 20 of 20 known, bit 2 reads 0 | r26, own | closed |
| Spare cells, every rule of the spare check | every item | 10 of 10 items | r26, own | closed |
| Gated units against release 1.4 | proved | ingest, divider by induction; depth over every schedule; correction on one schedule | r26 | partly open |
| Register-file region | adopted with no new overflow | not adopted after three attempts | r25 | open |
| Coverage | 90% lines and branches | 99.7% and 99.6% | r26 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | r26 | closed |
| Cells, synthesized | under 64,000 | 48,445 | r26 | closed |

Open items and weaknesses that the runs found:

- The register-file region (physical specification, section 7.2) is not
  used. Of three attempts, the second missed setup by 0.150 ns on the
  table read path, and the third, with the command address and the answer
  register left free, met setup and hold with less congestion than the
  build without it, but failed the slew limit on two correction nets that
  the trunk stage had routed again about 630 um longer (run r25). The
  trunk stage repairs no slew on the nets that it routes again, which any
  placement can meet.
- The proofs of the gated depth and correction units with free event
  timing reached no verdict. They stand in reduced forms: the depth unit
  over every event schedule after one reset, with its gates read as
  enables, and the correction unit on one fixed schedule of two events
  with its data and grid requests free (run r25). The ingest and divider
  proofs hold at every depth by induction, with lemmas that pair each
  register with its twin.
- The spare area is 3.00% of the cell area with the cells that only
  spares load, exactly at the 3% target, and 3.19% at placement. The
  groups hold only `sg13g2_buf_2`, `sg13g2_nand2_1`, a delay cell in the
  interpolator channel and `sg13g2_sdfrbp_1` flops, so a later change must
  build its logic from NAND gates, and the mapping script stops on any
  other type. No `clk_apb` spare flop is left.
- Downsizing saved 3,804 um2 on a routed build and nothing at placement
  or after the tree, below the spread between two builds (about 1%).
- The savings of each gated unit are figures of single builds, and two
  builds of one RTL differ by about 0.6 mW on placement alone.
- The sign-off's mutant check leaves control mutant 93 of `evp_correct`
  alive, which the testbench's `grid_access_in_time` assertion catches
  (`make mutant-tests`). Mutant 110, which the `LANES = 16` workload
  caught, is no longer drawn.
- The trunk stage still depends on the placement. It now stands the
  router's jogs at trunk pins in more cases, with a narrow landing inside
  the pin's reach as the last choice, and bridges the trunks routed alone
  10% below the antenna limit, a margin that was chosen and not derived.
- The own timing reads the kit's newer Liberty revision and resistance
  corners, and so reads less setup than the sign-off (record r07).
- Metal density was not checked, and the block carries no fill. The chip
  must fill over the block and run the kit's density rules on the merged
  layout (integration notes, section 8).
- The DRC treats the SRAMs as black boxes, and the SRAM timing and power
  rest on the kit's Liberty views.
- The metal-only ECO flow of release 1.4 stays in the tree for the next
  change (`make eco-gds` with a patch and change file in `eco/`), but its
  digest and frozen start still name release 1.3, and it was not run on
  the release 1.5 layout.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench and the benches of the own checks |
| `constraints/` | SDC for `func` and `shift`, with the long-life grade |
| `flow/` | Tcl flow: setup, floorplan, power grid, clock, spare cells, the register-file region, the routed ECO and stage scripts, and the metal-only ECO's timing and routing (`flow/evp/eco_timing.tcl`, `flow/evp/eco_route.tcl`) |
| `scripts/` | the project's own checks of the layout and the views, the power analysis by unit, register group and spare, the spares' reach, the frozen extract, the ECO's mapping onto spares, its splice and check of the routing, the base-layer digest and the XOR |
| `signoff/` | the sign-off configuration `evp.toml`, the locked limits, the extract of release 1.4's outline, macros and pins, and the digest of release 1.3's base layers |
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the bench in the simulator and the mutant targets, synthesis through placement with equivalence, the early sign-off, the floorplan check and the spare check, each with its bad input |
| `make` | the layout in `build/evp` |
| `make gds` | the layout to `build/evp/6_final.gds`, through the routed ECO and the trunk stage |
| `make signoff` | the layout, the `signoff` run, the own checks with their self-tests, and the power analysis with its bad inputs (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make power-analysis` | power by unit, register group and spare from a sign-off run (`POWER_RUN`, `POWER_NETLIST`), failing where the spares pass 0.6 mW or 3% of the cell area |
| `make gating-proofs` | the proofs of the gated units against release 1.4 and their bad inputs (outside CI, about 36 minutes) |
| `make views` | every hand-off view in `build/evp/views` |
| `make check-views` | reads each view back; `make check-views-fault` shows each check failing on its bad input |
| `make own-spares` | the spare check of the final layout (`CHECK_STAGE=2_place` for the placed one) |
| `make spare-picture` | the spares over the final layout, and a close-up of one group (`SPARE_CELLS` picks it) |
| `make frozen-extract` | `signoff/evp_release_1.4.def` again, from the release 1.4 layout built at commit a4afa9c |
| `make eco-gds` | a metal-only change from the patches and change file in `eco/` on the final layout (none is pending) |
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
