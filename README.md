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

![tile after routing](runs/spmv_tile_routed.png)

The design is **not signed off**. The partition passes its own sign-off, also
when rebuilt from a clean checkout by `make signoff`. The tile is routed at full
size with scan, the partition's abstract in four placements and no router
violations, and passes drc, lvs, IR drop, crossings, power and the bench, but
misses timing, clock and slew limits, and flat timing across both levels fails.
The open items are listed below and in `signoff/pending`.

## Targets

Figures from the runs in `runs/` (table in `runs/runs.rst`). Each names the commit of the
RTL it was made on; the RTL is frozen at `0c6a29e`. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888 ps) | partition: setup +17.8 ps at SS, hold +6.3 ps at FF (sign-off); tile: setup -823.3 ps at SS, hold -13.9 ps at SS and -10.5 ps at FF (sign-off) | `spmv_lane_route.rst`, `bfd3ec3`; `spmv_tile_route2.rst`, `0c6a29e` | partition met; tile missed |
| Uncertainty | setup 27 ps, hold 8 ps | in both levels' SDC; signoff `sdc` passes at both levels | `spmv_tile_route2.rst`, `0c6a29e` | met |
| Fabric port delays | 356 ps | in the tile SDC against the mean clock arrival; the worst failing paths run from the dealer's registers to the spine registers, and the fabric ports were not read one by one | `spmv_tile_route2.rst`, `0c6a29e` | tile timing missed |
| Register port delays | 2 ns | in the tile SDC; met on the routed tile | `spmv_tile_route2.rst`, `0c6a29e` | met |
| SLVT share | at most 32% of cells | partition 13.1%, tile's own cells 0.0% (`scripts/vt_share.py`) | `spmv_tile_route2.rst`, `0c6a29e` | met |
| Channels between partitions | at most 12 um | 11.928, 4.008 and 11.928 um | `spmv_tile_place.rst`, `3bc79f4` (floorplan unchanged) | met |
| Partition starting utilization | 53% | 52.78% | `spmv_lane_place.rst`, `bfd3ec3` | met (within 1 point) |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.48%; tile VDD 1.34%, VSS 1.37% (estimates, specified SRAM powers) | sign-off of each level, `spmv_tile_route2.rst` | met |
| Sustained rate | 0.5 nonzeros per cycle per multiplier | 0.785 (12.56 per cycle on 16 multipliers, estimate) | tile bench `test=workload`, `0c6a29e` | met |
| Partition latency | at most 12 cycles | 10 cycles | partition bench `test=latency`, `bfd3ec3` | met |
| Cells | about 24,000 per partition, 16,000 top | 16,331 per partition at synthesis (19,573 routed), 20,741 top at synthesis (31,221 placed with scan and 5,959 hold buffers); 80,956 in all levels | `spmv_tile_route2.rst`, `0c6a29e` | recorded; nothing padded or cut |
| Sign-off of both levels | SIGNOFF PASS | partition: SIGNOFF PASS (27 checks); tile: SIGNOFF FAIL, 21 checks passed | `spmv_tile_route2.rst`, `0c6a29e` | partition met; tile missed |
| Flat timing across both levels | clean at SS and FF | setup -823.3 ps at SS, hold -10.5 ps at FF | `spmv_tile_route2.rst`, `0c6a29e` | missed |
| Late change (ECO) | signed off with outline and pins kept | not started | | open |

## Status

- The RTL of both levels is frozen at commit `0c6a29e` (doc/plan.rst, RTL freeze).
  The tile bench (twelve runs, written from `doc/interface.rst`) and the partition
  bench (four runs) pass, with 100% line and branch coverage; coverage runs in CI.
  The partition's mutant score by its own bench alone is 26 of 30, just over the
  bar of 85%.
- `make signoff` ran from a clean checkout (`spmv_tile_route2.rst`). The partition
  gives SIGNOFF PASS. The tile fails on: setup (-823.3 ps) and slew on the
  dealer-to-spine nets, where a hold buffer was left driving a spine wire;
  port-register skew (52.4 ps against 44.4) and clock-pin slew (102.8 ps against
  60 at TT); scan hold paths within 14 ps; and equiv and rtl, because the flow
  stitched the top's scan segments ahead of the first partition's scan inputs
  (changed since, see below). Two items of configuration (structure,
  the ir pending row) have been corrected since.
- The tile's tree is built with the partitions and the accumulator banks off the
  tree builder; afterwards the clock gates, the spine subtrees and the leaves
  that miss the mean arrival are fed again at both corners (doc/plan.rst, Clock
  trees; `runs/spmv_tile_clock.rst`).
- Since that run the flow stitches the top's scan segments after the last
  partition, so that only the tile's scan ports change; a placed build shifts
  through all nine chains, but it has not been routed or signed off yet.
- The next work is the east spine's track budget at global route (19 overflowed
  gcell edges), an ECO stage on the routed tile for the remaining setup, hold and
  slew, the clock-pin slew at gated registers, flat timing clean at both corners,
  and the late change.
- The project's own checks (`make own-checks`): SLVT share, four-state simulation
  and flat timing pass on the partition; at the tile the SLVT share passes, flat
  timing fails as above, and the scan shift passes through all nine chains once
  the script's copy names were fixed (it failed in the `make signoff` run on that
  fault). Port-register skew is sign-off's `clocks` check, so the project has no
  script of its own for it; insertion delay is reported by the tile flow
  (`flow/lib/tile_clock_report.tcl`).
- `make signoff` keeps a stage whose stamp holds the content key of its level's
  inputs (`scripts/stage_key.sh`), so file dates play no part.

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
| `make model` | the Murphi models (outside CI) |
| `make bench` | lock, design and bench of both levels |
| `make own-checks` | the project's own checks at both levels |
| `make signoff` | every level rebuilt where its inputs changed, sign-off of each level and the own checks |
| `make signoff-build SIGNOFF_BUILD_STAGES="..."` | the same build loop for the stages named |
