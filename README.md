# Akutan-SpMV

Akutan-SpMV is the residue-checked sparse matrix-vector tile of a scientific
simulation accelerator, in the ASAP7 kit at 1.125 GHz. Four instances of one
hardened lane partition (`spmv_lane`) gather vector entries from eight SRAM banks
each, multiply in four 16 x 16 multipliers and sum one row at a time, checking
every row sum against a mod-15 residue predicted from its operands and replaying
a row that fails. The top (`spmv_tile`) deals the 512-bit fabric beats to the
partitions, loads the vector block into all four, accumulates partial rows across
column blocks in eight SRAM banks and returns finished rows on a 256-bit link. A
register port on its own 250 MHz clock gives identification, counters and
residue-error injection. The tile has 48 SRAM macros.

![tile after routing](runs/spmv_tile_route3.png)

The design is **not signed off**, and release 1.0 has not been made. The
partition (`spmv_lane`) gives SIGNOFF PASS. The tile (`spmv_tile`) is routed at
full size with the partition's abstract in four placements, and passes drc, lvs,
routing, IR drop, crossings, equivalence, power and the bench, but misses setup
by 7.9 ps and hold by 2.9 ps, the clock limits, and slew on one unbuffered port
net. Flat timing across both levels fails. The late change (uncorrectable rows)
is made as an ECO on the signed-off partition database, and its sign-off passes
29 checks with pins, outline and placement unchanged; its record row was written
by that run, which failed only on the pending row that stood for it. The open items are listed below and in
`signoff/pending`.

## Targets

Figures from the runs in `runs/` (table in `runs/runs.rst`). The RTL is frozen at
`0c6a29e`; the tile figures are from build `tile_r3` of the flow at `8616529` and
after (`runs/spmv_tile_route3.rst`). Figures that rest on the typical-only SRAM
views are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888 ps) | partition: setup +17.8 ps at SS, hold +6.3 ps at FF; tile: setup -7.9 ps at SS (14 endpoints), hold -2.9 ps at FF (7 scan-shift endpoints) | `spmv_lane_route.rst`, `spmv_tile_route3.rst` | partition met; tile missed |
| Uncertainty | setup 27 ps, hold 8 ps | in both levels' SDC; signoff `sdc` passes at both levels | `spmv_tile_route3.rst` | met |
| Fabric port delays | 356 ps | in the tile SDC against the mean clock arrival | `spmv_tile_route3.rst` | met in the SDC; tile timing missed as above |
| Register port delays | 2 ns | in the tile SDC; met on the routed tile | `spmv_tile_route3.rst` | met |
| SLVT share | at most 32% of cells | partition 13.1%, tile's own cells 0.0% (`scripts/vt_share.py`) | own checks on `tile_r3` | met |
| Channels between partitions | at most 12 um | 11.928, 4.008 and 11.928 um, measured on the final tile by `scripts/check_tile_floorplan.py` | own checks on `tile_r3` | met |
| Partition starting utilization | 53% | 52.78% | `spmv_lane_place.rst` | met (within 1 point) |
| Outlines at freeze | partition 11,614 um2, tile 76,681 um2 | 54.864 x 211.680 um and 276.912 um square | sign-off goals of both levels | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.48%; tile VDD 1.64%, VSS 1.56%, worst at the east spine's foot repeaters (estimates, specified SRAM powers) | sign-off of each level, `spmv_tile_route3.rst` | met |
| Sustained rate | 0.5 nonzeros per cycle per multiplier | 0.785 (12.56 per cycle on 16 multipliers, estimate), also with the late change | tile bench `test=workload` | met |
| Partition latency | at most 12 cycles | 10 cycles | partition bench `test=latency` | met |
| Cells | about 24,000 per partition, 16,000 top | 16,331 per partition at synthesis (19,573 routed), 20,741 top at synthesis (26,524 placed with scan, repeaters and hold buffers) | `spmv_tile_route3.rst` | recorded; nothing padded or cut |
| Sign-off of both levels | SIGNOFF PASS | partition: SIGNOFF PASS (29 checks); tile: SIGNOFF FAIL on slack, electrical and clocks | `spmv_tile_route3.rst` | partition met; tile missed |
| Flat timing across both levels | clean at SS and FF | setup -7.9 ps at SS, hold -11.2 ps at FF (partition result register to spine register) | `flat_timing.rst` | missed |
| Late change (ECO) | signed off with outline and pins kept | partition ECO: 29 checks pass; `record` failed only on its pending row, and the run wrote the row; pins, outline and placement unchanged, 4 gates added, 1 changed; equivalent to the patched RTL | `spmv_lane_eco.rst` | partition met; tile with the ECO partition not built |

## Status

- The RTL of both levels is frozen at commit `0c6a29e` (doc/plan.rst, RTL freeze).
  The tile bench (twelve runs, written from `doc/interface.rst`) and the partition
  bench (five runs) pass, with 100% line and branch coverage. The partition's
  mutant score by its own bench is 27 of 30; the three survivors are equivalent
  (`runs/spmv_lane_mutants.rst`).
- The tile's east spine no longer overflows: the spine wires run through
  repeaters fixed at each channel's foot in pin order and are closed to repair,
  other logic is kept out of the channels, and the track budget is recounted with
  straps and clock (doc/plan.rst, Main sizes and margins). Global route: setup
  -2.8 ps, hold -2.8 ps, no overflow; hold buffers 3,232, down from 8,276
  (`runs/spmv_tile_route3.rst`, by class).
- The tile is not signed off. Open: setup -7.9 ps at SS and hold -2.9 ps at FF;
  port-register skew 99 ps at SS against 44.4 ps (the register file's read-data
  registers and the dealer's boundary registers) and clock-pin slew 64.6 ps at TT
  against 60 ps on 23 pins; slew on the `scan_mode` port net, which the flow's
  constraints hold by case analysis so that no repair buffers it. The ECO stage
  on the routed tile (`make tile-eco`) has not produced a database yet: its first
  version broke routing and lvs (the extractor had rewritten the wires in the
  same session), and the corrected version stopped in detailed routing on a pin
  without an access point (DRT-1231), `runs/spmv_tile_route3.rst`.
- Flat timing across both levels fails by 11.2 ps of hold at FF on the partitions'
  result registers to their spine registers, more than the 4 to 6 ps that the
  partition's budget keeps (`runs/flat_timing.rst`).
- The late change: specification (doc/interface.rst, Uncorrectable-row change),
  model switch and Murphi runs, RTL patch (`eco/`), bench patch with directed
  tests at both levels, a partition ECO stage (`make lane-eco`) and its sign-off
  configuration with a `[frozen]` table. The tile has not been rebuilt or signed
  off on the ECO partition's views, and flat timing with it has not run.
- Own checks on the routed tile and partition: SLVT share, four-state simulation,
  scan shift through all nine tile chains and eight partition chains, and the
  tile floorplan check pass; flat timing fails as above.
- `make handoff` writes the hand-off views into `build/handoff`
  (doc/integration.rst).
- `make signoff` was not run again from a clean checkout after these changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `spmv_pkg.sv`, wrappers in `common/`, the partition in `lane/`, the top in `tile/` |
| `sim/` | simulation models of the kit's SRAM views |
| `tb/` | the tile testbench (`spmv_tile_tb.sv`) and the partition bench (`spmv_lane_tb.sv`) |
| `model/` | the Python reference model and its tests, and the Murphi protocol models in `model/murphi/` |
| `constraints/` | SDC of each level, by mode (`func`, `shift`), clock and interface |
| `flow/` | the flow: `lib/` (shared Tcl), `spmv_lane/` and `spmv_tile/` (setup, floorplan, pins, power grid, scan, clock and later stages), `flow.mk` and `tile.mk` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of each level; the locked limits |
| `scripts/` | the project's own checks (floorplan, four-state simulation, scan shift, SLVT share, flat timing), bump sources and stage keys |
| `doc/` | the design plan, the interface specification, the design review and the protocol models |
| `runs/` | run records, the table of runs and layout pictures |
| `eco/` | the late change as patches to a copy of the frozen RTL and benches |
| `tests/cases/` | inputs that the project writes for its own checks |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
Python 3 and, for `make model` only, Debian's `rumur`.

`.ci/run` first installs, with `apt-get install -y` as root, the Debian package of
each command or module below that is missing, and stops if anything is still
missing after that. Icarus and Verilator already on `PATH` from elsewhere are
used as they are. The project imports no Python package beyond the standard
library and Tk, so nothing comes from pip.

| Needed | Debian package | Used by |
|---|---|---|
| `iverilog`, `vvp` | `iverilog` | four-state simulation, scan shift |
| `verilator` (with `g++` and `make`) | `verilator`, `g++`, `make` | the benches in sign-off |
| `tkinter` | `python3-tk` (for Debian's `python3` only) | `scripts/check_floorplan.py`, `scripts/check_tile_floorplan.py` |
| `python3` 3.11 or later (`tomllib`) | `python3` | scripts and model tests |
| `time` | `time` | the flow's stage timing |
| `tclsh` | `tcl` | `make handoff` only, not installed by CI |
| `rumur` | `rumur` | `make model` only, not installed by CI |

`signoff`, OpenROAD, Yosys with `read_slang` and OpenROAD-flow-scripts have no
Debian package and must be installed on the machine.

## Use

The test command is `bash .ci/run`. It runs lock, design and bench of both levels,
the reference model's tests, the four-state simulation, the partition flow through
placement with its checks, the floorplan check and early sign-off of both levels,
and ends with a line `ci: N passed, N failed`.

| Command | Does |
|---|---|
| `make lane-synth lane-floorplan lane-place` | partition flow through placement, each stage from the last one's database |
| `make lane-cts lane-route lane-final lane-abstract` | partition clock tree, routing, GDS and abstract views |
| `make tile-synth tile-floorplan tile-place` | top flow through placement, with the partition's abstract |
| `make tile-cts tile-grt tile-route tile-final` | top clock tree, global and detailed routing, GDS with the partition merged |
| `make tile-eco` | repair of the routed top on its own extraction, in flow variant `eco` |
| `make eco-rtl lane-eco` | patched RTL and benches in `build/eco`, and the partition ECO in flow variant `eco` |
| `make handoff` | hand-off views in `build/handoff` |
| `make model` | the Murphi models (outside CI) |
| `make bench` | lock, design and bench of both levels |
| `make own-checks` | the project's own checks at both levels |
| `make signoff` | every level rebuilt where its inputs changed, sign-off of each level and the own checks |
| `make signoff-build SIGNOFF_BUILD_STAGES="..."` | the same build loop for the stages named |
