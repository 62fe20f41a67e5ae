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

**Release 1.4.** The figures below come from the release run r23 on commit
f3ae416, a `make signoff` from a clean checkout beside the working
checkout, so that the locked limits were compared too, with `build/` linked
to an empty folder. It rebuilt release 1.3 and then the release 1.4 ECO on
it, and signed off both. The commits up to 8d649f8 add the targets of the
run records, a `STATUS` read to the ECO's four-state check and fixes of the
make output, and build the same layouts byte for byte; the ECO's own checks
ran again on the same build at 8d649f8. The record is
`runs/r23_release.rst`, the ECO's development is `runs/r22_eco.rst`, and
`runs/runs.rst` lists every run. Later commits change documents and records
only.

<img src="runs/layout.png" alt="Final layout" width="480">

The final layout is 2230.56 x 1417.02 um: the digitizer pins on the south
edge, the eight grid banks in two rows around the interpolator channel, the
two FIFO SRAMs under the serializer pins on the north edge, and APB, clocks,
resets and scan on the west edge. The picture is the release 1.4 layout of
run r23.

## Status

The block is **signed off** at release 1.4. The hand-off layout is the
ECO's (`build/evp_eco`), which keeps release 1.3's base layers and changes
Metal1 to Metal3 only. `signoff/evp_eco.toml` gives `SIGNOFF PASS evp_eco:
30 passed` with its figures recorded and the locked limits compared, with
`frozen` passing against the release 1.3 layout of the same run (no cell
added, removed, resized or moved, base layers and Via3 to TopMetal1
unchanged, 56 nets routed as planned), and `SIGNOFF PASS evp_eco: 31
passed` with `--release`, the recorded figures compared. `signoff/evp.toml`
gives `SIGNOFF PASS evp: 30 passed` on the rebuilt release 1.3 layout, and
`SIGNOFF PASS evp: 31 passed` with `--release`. Every own check passes on
both layouts, and `make views` and `make check-views` built and read back
the views of both. The rebuild matches the committed digest of release 1.3's
base layers, and the XOR of the two GDS files below Metal1 is empty.
`signoff/pending` is empty and stays removed.

Release 1.4 changes release 1.3 as follows:

- `STATUS` bit 2, DROPPED, is a sticky flag of an event dropped at the FIFO
  write, cleared by `COUNT_CLEAR` bit 1 (a drop in the clearing cycle wins)
  and by the core reset (interface specification, sections 2 and 3).
  Release 1.3 reads bit 2 as 0 and ignores `COUNT_CLEAR` bit 1.
- The RTL, model and testbench change is a patch set in `eco/`, applied to
  a copy. The bench's `status_dropped` case fails on the release 1.3 RTL
  (`make eco-bench-frozen`) and passes on the ECO's, and five mutants of
  the flag are caught (`make eco-mutant-tests`).
- The change is a stage on the release 1.3 final database in
  `build/evp_eco` (physical specification, section 11.8). It takes one
  spare flop, 8 spare gates and 16 spare `sg13g2_buf_2` as repeaters, all
  mapped by `scripts/eco_spare.py` from `eco/status_dropped.change`. The
  changed netlist is proved equal to the patched RTL before any routing,
  the changed paths are timed, and only the new branches are routed, on
  Metal2 and Metal3 with every other net held.
- The integration notes, section 11, list the spares used and the spares
  left for the next change.

Release 1.3 is rebuilt by `make gds` at this commit (`build/evp`), or at
commit 42f8e88. Earlier releases are rebuilt from their own commits, each
checked out into a clean folder beside this one: release 1.2 with `make
eco-gds` at commit e8f031d (`build/evp_eco`), release 1.1 with `make gds`
at commit 3821d15, and release 1.0 with `make gds` at commit abbf60e.

The table gives each target against its measured figure on the release 1.4
layout. Timing is the sign-off command's (func and shift modes, slow,
typical and fast corners, extracted parasitics, the end-of-life derate)
unless the own checks are named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 140 MHz with derate | >= 0 | +0.404 ns | r23 | closed |
| Setup, shift, slow corner, 25 MHz | >= 0 | +2.338 ns | r23 | closed |
| Hold, every mode and corner | >= 0 | +0.088 ns (fast corner) | r23 | closed |
| Own timing (kit Liberty, kit RC corners) | >= 0 | setup +0.132 ns, hold +0.083 ns | r23, own | closed |
| Changed paths after routing (ECO margins) | setup >= 0.42 ns, hold >= 0.10 ns | +0.745 ns, +0.216 ns | r23, own | closed |
| Throughput, workload run | <= 8.0 cycles per event | 8.0 | r23 | closed |
| Latency, last beat to FIFO write | <= 48 cycles | 46, or 47 as bounded at the ports | r23 | closed |
| Clock-path slew, every pin, each corner and mode | 0.35 ns | 0.295 ns | r23, own | closed |
| clk_core insertion delay | <= 3.0 ns | 1.923 ns | r23, own | closed |
| clk_core skew, macro pins included | <= 0.6 ns | 0.316 ns | r23, own | closed |
| SRAM clock against its registers | within 0.15 ns | 0.141 ns | r23, own | closed |
| Clock trunk segments off the double rule | 0 | 0 of 627 trunks | r23, own | closed |
| Static IR drop per rail | <= 2% | 0.090% (1.07 mV) | r23 | closed |
| Die area (frozen outline) | <= 3,160,750 um2 | 3,160,748 um2 | r23 | closed |
| Ports, pins, pin order, outline, placement, clock tree, base layers against release 1.3 | unchanged | unchanged | r23 | closed |
| Wires and vias on Via3 to TopMetal1 against release 1.3 | unchanged | unchanged | r23 | closed |
| Cells added, removed, resized, moved by the ECO | 0 each | 0, 0, 0, 0 | r23 | closed |
| Nets routed by the ECO | <= 56, the plan | 56 | r23 | closed |
| Rebuilt base layers against the committed digest | equal | equal, 185,963 instances | r23, own | closed |
| XOR of the ECO and release 1.3 GDS below Metal1 | empty | empty on 9 layers | r23, own | closed |
| Changed netlist against the patched RTL, before routing | proved | equivalent; the bad input is not | r23, own | closed |
| Utilization at the floorplan | 52% | 52.0% (60.6% final) | r23, own | closed |
| TopMetal2 shapes, TM2.bR violations | 0, 0 | 0, 0 | r23, own | closed |
| DRC and LVS | clean | 0 markers, LVS clean | r23 | closed |
| Scan chains | 16, each shifts through | 16 of 16, 8,903 flops, the used spare flop among them | r23, own | closed |
| Control outputs after reset, four-state | none unknown, `STATUS` bit 2 known | 20 of 20 known, bit 2 reads 0 | r23, own | closed |
| Spare cells, the used ones on the list | every item | 10 of 10 items, 25 used | r23, own | closed |
| New case on release 1.3 RTL, on release 1.4 | fails, passes | 40 errors, passes | r23 | closed |
| Mutants of the new flag | every one caught | 5 of 5 | r23 | closed |
| Coverage | 90% lines and branches | 100% and 100% | r23 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | r23 | closed |
| Cells, synthesized (patched RTL) | under 64,000 | 51,804 | r23 | closed |
| Power, workload | none | 56.85 mW | r23 | recorded |

Weaknesses that the runs found and that stay listed:

- The sign-off's mutant check still leaves two control mutants of
  `evp_correct` alive, `grid_busy` and `stage_valid[4]` inverted (records
  r12, r14 and r19), on both configurations. The testbench's
  `grid_access_in_time` assertion, bound into the unit, catches the first,
  and the workload at `LANES = 16` catches the second (`make
  mutant-tests`). The sign-off sees neither, because its bench may not reach
  into the design and runs at `LANES = 8` only.
- The change needed more spares than a one-bit change should. Its nets lie
  up to 960 um apart, beyond every type's reach, so 16 of its 25 spares are
  repeaters, and a group's single `sg13g2_buf_2` is the type that runs out
  first (record r22). It has 8 logic gates, one more than the first
  estimate of four to seven, because an `sg13g2_a21oi_1` cannot form the
  clear's AND of the write and the address.
- Each group's tie net runs as one Metal2 line over its inputs. Three tie
  nets still lay over inputs that they lost and were routed again within
  their groups, where the rule is that a net that loses a pin loses only
  the piece to that pin, and the mapping leaves the group's own ties out of
  its cover test (record r22, review row U6).
- A tapped net's branch starts from the net's nearest old pin, where the
  splice joins the router's way in to the old via by a Metal2 jog, not from
  a shape of the net's wiring.
- The change file chooses the nets that the gates read and places each
  gate beside one of them (`near=`); the mapping chooses the copy of each
  net, the spares and the repeaters.
- The spares' reach counts the detour that a spare adds, not a gate's own
  delay. On this change the reach's 0.42 ns budget per spare was several
  times too strict: chains of three to six repeaters keep 2.2 to 4.2 ns of
  setup (record r22).
- The spares cost 4.1 points of utilization and 0.11 ns of own setup, and
  the SRAM clock window rose from 0.119 to 0.141 ns of its 0.15 ns (record
  r20). The 571 spare flops sit on ungated leaves and are clocked at every
  edge, so the spares cost 4.11 mW (7.8%) of the workload's power (record
  r21).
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
- The sign-off's RTL-to-netlist check is not a full proof: 708 of 26,949
  compare points of the ECO layout rest on 20,000 random cycles (run r23).
- A planned tree above the leaf buffers and gates, in place of the tree
  builder's upper levels, gave more skew and an SRAM gap outside the window
  and was not kept (record r15).
- The bench's clear case covers each counter alone, a clear with no count
  and the three pairs of counters that can count in one cycle, not all four
  at once, which the design never does (record r17). It was not run at
  `LANES = 16`, and neither was the `status_dropped` case.
- `scripts/eco_patch.py` decides registers whose cones have more than 24
  inputs by 4,096 random patterns only (record r17); release 1.4 does not
  use it for its change.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench and the benches of the own checks |
| `constraints/` | SDC for `func` and `shift`, with the long-life grade |
| `flow/` | Tcl flow: setup, floorplan, power grid, clock, spare cells, the routed ECO and stage scripts, and the metal-only ECO's timing and routing (`flow/evp/eco_timing.tcl`, `flow/evp/eco_route.tcl`) |
| `scripts/` | the project's own checks of the layout and the views, the spares' reach, the frozen extract, the ECO's mapping onto spares, its splice and check of the routing, the base-layer digest and the XOR |
| `eco/` | the release 1.4 change: patches of the RTL, the bench and the reset bench, and the change file of the mapping |
| `signoff/` | the sign-off configurations (`evp.toml`, `evp_eco.toml`), the locked limits, the extract of release 1.2 and the digest of release 1.3's base layers |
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the bench in the simulator and the mutant targets, synthesis through placement with equivalence, the early sign-off, the floorplan check and the spare check, each with its bad input, and the ECO's source, its new case's miss on the release 1.3 RTL, its mutants and its lock, design and bench checks |
| `make` | the release 1.3 layout in `build/evp` and the release 1.4 ECO layout in `build/evp_eco` |
| `make gds` | the release 1.3 layout to `build/evp/6_final.gds`, through the routed ECO and the trunk stage |
| `make eco-gds` | the release 1.4 layout to `build/evp_eco/6_final.gds`: digest compare, mapping, proof, timing, routing of the branches |
| `make signoff` | both layouts, both `signoff` runs, the own checks of both with their self-tests, the digest, the XOR, and the bad inputs of the proof, the digest, the XOR and the four-state check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | every hand-off view in `build/evp/views` and `build/evp_eco/views` |
| `make check-views` | reads each view back; `make check-views-fault` shows each check failing on its bad input |
| `make eco-record` | the table of the used spares with distances and slacks before and after routing |
| `make eco-closeup` | close-ups of the decode's spares on the ECO layout and on release 1.3 (`ECO_CELLS` picks them) |
| `make own-spares` | the spare check of the final layout (`CHECK_STAGE=2_place` for the placed one) |
| `make spare-picture` | the spares over the final layout, and a close-up of one group (`SPARE_CELLS` picks it) |
| `make base-digest` | `signoff/evp_release_1.3.digest` again, from the release 1.3 layout |
| `make frozen-extract` | `signoff/evp_release_1.2.def` again, from the release 1.2 layout built at commit e8f031d |
| `make bench` | every testbench run in the simulator; `make eco-bench` on the ECO's sources |
| `make mutant-tests` | the two control mutants that the sign-off leaves alive, each on a copy of the RTL, caught by the testbench; `make eco-mutant-tests` the five mutants of the new flag |
| `make sim-lanes16` | the workload at `LANES = 16` on a copy of the RTL |
| `make formal-mutants` | the formal runs on those mutants (outside CI, about 18 minutes) |
| `make closeup` | a close-up picture of the final layout's trunks |

The views that `make views` builds from each final layout are the following; the hand-off set is that of `build/evp_eco/views`.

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
