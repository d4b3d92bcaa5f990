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

![tile of release 1.0](runs/spmv_tile_release.png)

**Release 1.0 is commit `da520c1`.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout gives SIGNOFF PASS with the release bars for the partition
(`spmv_lane`, 28 checks), the tile after its closure ECO (`spmv_tile`, 29
checks), the partition's late-change ECO (`spmv_lane_eco`, 29 checks) and the
tile on the ECO partition (`spmv_tile_eco`, 30 checks), and the own checks pass,
flat timing across both levels among them (`runs/release_1.0.rst`). Every level
was built in that checkout at `4310fad`, whose build inputs are the same by
content key. The flow has changed since, towards release 1.1, and this commit
is not signed off as a whole: see Status, Since release 1.0, and Open.

## Targets

Figures from the release run (`runs/release_1.0.rst`) unless a row names
another record (table in `runs/runs.rst`). The RTL is frozen at `0c6a29e`. The
partition and the tile's base run are byte for byte the builds of
`runs/spmv_lane_route.rst` and `runs/spmv_tile_route3.rst`; the closure ECO
(`runs/spmv_tile_closure.rst`) was rebuilt by `make tile-eco` in the release run.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888 ps) | partition: setup +17.8 ps at SS, hold +6.3 ps at FF; tile: setup +1.2 ps at SS, hold +3.7 ps at FF | `release_1.0.rst` | met |
| Uncertainty | setup 27 ps, hold 8 ps | in both levels' SDC; signoff `sdc` passes at both levels | `release_1.0.rst` | met |
| Fabric port delays | 356 ps | in the tile SDC against the mean clock arrival; port-register skew 36.4 ps at SS and 34.2 ps at FF against 44.4 ps | `release_1.0.rst` | met |
| Register port delays | 2 ns | in the tile SDC; met on the routed tile | `release_1.0.rst` | met |
| SLVT share | at most 32% of cells | partition 13.1%, tile's own cells 0.0% (`scripts/vt_share.py`) | own checks of the release run | met |
| Channels between partitions | at most 12 um | 11.928, 4.008 and 11.928 um, measured on the final tile by `scripts/check_tile_floorplan.py` | own checks of the release run | met |
| Partition starting utilization | 53% | 52.78% | `spmv_lane_place.rst` | met (within 1 point) |
| Outlines at freeze | partition 11,614 um2, tile 76,681 um2 | 54.864 x 211.680 um and 276.912 um square | sign-off goals of both levels | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.48%; tile VDD 1.64%, VSS 1.56%, worst at the east spine's foot repeaters (estimates, specified SRAM powers) | `release_1.0.rst` | met |
| Sustained rate | 0.5 nonzeros per cycle per multiplier | 0.785 (12.56 per cycle on 16 multipliers, estimate), also with the late change | tile bench `test=workload` | met |
| Partition latency | at most 12 cycles | 10 cycles | partition bench `test=latency` | met |
| Cells | about 24,000 per partition, 16,000 top | 16,331 per partition at synthesis (19,573 routed), 20,741 top at synthesis (26,777 placed with scan, repeaters, clock and 3,457 hold buffers) | `release_1.0.rst` | recorded; nothing padded or cut |
| Sign-off of both levels | SIGNOFF PASS | with the release bars, from a clean checkout: partition SIGNOFF PASS (28 checks), tile SIGNOFF PASS (29 checks) | `release_1.0.rst` | met, release 1.0 (`da520c1`) |
| Flat timing across both levels | clean at SS and FF | setup +4.3 ps at SS, hold +3.7 ps at FF; with the ECO partition the same (+4.3 ps, +3.7 ps) | `release_1.0.rst` | met |
| Late change (ECO) | signed off with outline and pins kept | with the release bars: partition ECO SIGNOFF PASS (29 checks), setup +15.0 ps at SS, hold +6.2 ps at FF, pins, outline and placement unchanged, 4 gates added, 1 changed, equivalent to the patched RTL; tile on the ECO partition SIGNOFF PASS (30 checks), pins and outline held | `spmv_lane_eco.rst`, `release_1.0.rst` | met, release 1.0 |

## Status

- The RTL of both levels is frozen at commit `0c6a29e` (doc/plan.rst, RTL freeze).
  The tile bench (twelve runs, written from `doc/interface.rst`) and the partition
  bench (five runs) pass, with 100% line and branch coverage. The partition's
  mutant score by its own bench is 27 of 30; the three survivors are equivalent
  (`runs/spmv_lane_mutants.rst`).
- The tile's base run (`runs/spmv_tile_route3.rst`) has no spine overflow and
  routes clean. The closure ECO (`make tile-eco`, doc/plan.rst "Closure ECO at the
  tile", `runs/spmv_tile_closure.rst`) repairs it in a clock round, a timing round
  and a last round, each on the extraction of the database before it: two gated
  dealer leaves cut, 157 port registers moved to leaves near the mean clock
  arrival and 13 clocked through two delay buffers, slew repair with `scan_mode`
  freed, setup and hold repair with the partitions' early delays derated and extra
  hold uncertainty at their clock pins (the partition's fast view reads about
  15 ps kinder than its netlist on outputs and 9 to 10 ps on inputs), and four
  spine drivers swapped for their LVT twins. Sign-off of the database built by
  hand round by round: setup +3.1 ps at SS, hold +3.5 ps at FF. Sign-off of the
  one that `make tile-eco` built in the release run: setup +1.2 ps at SS, hold
  +3.7 ps at FF, port-register skew 36.4 ps at SS and 34.2 ps at FF, clock-pin
  slew 54.6 ps at TT, worst slew 310.4 ps.
- The DRT-1231 stop of detailed routing in the ECO rounds is handled by listing
  the pin from the log and running the round again with its net rerouted; it
  happened on one pin in each round.
- Flat timing across both levels passes on the release tile at SS (+4.3 ps) and
  FF (+3.7 ps) with the frozen partition, and the same (+4.3 ps, +3.7 ps) with the ECO partition
  (`make own-flat-tile`, `own-flat-tile-eco`). Review finding 9 is covered by
  this run.
- The late change: specification (doc/interface.rst, Uncorrectable-row change),
  model switch and Murphi runs, RTL patch (`eco/`), bench patch with directed
  tests at both levels, the partition ECO (`make lane-eco`, SIGNOFF PASS of
  `signoff/spmv_lane_eco.toml` with its `[frozen]` table), and the tile on the ECO
  partition (`make tile-lane-eco`, SIGNOFF PASS of `signoff/spmv_tile_eco.toml`,
  30 checks). `make signoff` now builds and signs off the ECO at both levels too.
- Own checks on the closure tile and the partition: SLVT share, four-state
  simulation, scan shift through all nine tile chains (3,932 shift cycles) and
  eight partition chains, the tile floorplan check (3,544 items) and flat timing
  pass.
- `make handoff` writes the hand-off views into `build/handoff` from the ECO
  databases (doc/integration.rst).
- Release 1.0 (`runs/release_1.0.rst`): `make signoff` in a fresh clone built
  every level at `4310fad`. The partition, the partition ECO and the tile's base
  run came out byte for byte as the builds recorded before; the closure ECO's
  clock round routed 21 vias differently from the round run by hand at an
  earlier flow commit, so the release tile is its own database (setup +1.2 ps
  rather than +3.1 ps). That invocation's sign-offs stopped at once, because
  `signoff` refuses `--record` with `--release`; `make signoff
  SIGNOFF_FLAGS=--release` in the same checkout at `da520c1` (same content keys)
  kept every stage and gave SIGNOFF PASS for all four configurations, with the
  own checks passing.

### Since release 1.0

The flow has changed since release 1.0 to recover the hold padding at its causes,
and release 1.1 is not built yet. The RTL, the benches and the locked limits are
unchanged. Release 1.0 stays buildable from `da520c1`; the figures in the table
above are release 1.0's.

- Partition (`runs/spmv_lane_hold.rst`): scan chains threaded again by clock leaf
  once the tree is built, the kit's delay cells free for hold repair, setup and
  hold repaired to the partition's targets, and a leaf buffer moved to registers
  that it stood far from. Build `lane_r4` passed every sign-off check but
  `record` (its figures changed): 491 hold buffers against release 1.0's 2,442
  (2,155 inserted at the clock tree and 287 at global route), 17,623 cells against
  19,573, cell area 2,657.7 against 2,787.6 um2, setup +40.3 ps at SS and hold
  +9.0 ps at FF. The flow as committed since then has not met release 1.1's
  +5 ps hold target at FF: `lane_r6` passed every check but `record` with hold
  +3.3 ps, and `lane_r7` (hold margin 13 ps) read +3.0 ps and failed clock-pin
  slew on one leaf (64.5 ps at TT). Both point at the partition's clock nets,
  which are not yet routed on the layers that the tree is built for; the three
  items stand in `signoff/pending`.
- Timing views (`runs/spmv_lane_views.rst`): `write_timing_model` wrote plain
  arcs, and the tile derated them, which left the view 15 ps kind on outputs
  and 9 to 10 ps into the partition at FF. The views now carry the OCV: check
  margins timed with the derates, and early and late clock-to-output arcs
  written so that the tile's 5% derate gives the derated figures back. `scripts/view_check.sh` (own check `own-views`) compares
  view and netlist on every partition pin in the tile at SS and FF; it has not
  yet run on a routed tile.
- Tile (`runs/spmv_tile_clock2.rst`): the clock stage bounds leaf input slew,
  leads the fabric input registers, and repairs clock-pin slew and port-register
  skew, so the closure ECO is one timing round (the clock round is removed). The
  chains follow their leaves in course order. The last tile run stopped at
  global route on two upsized spine repeaters, now barred from repair.
- `make handoff` writes SDC that stands alone for each level, mode and corner
  (doc/integration.rst, Hand-off).

### Open

- `signoff/pending` lists the partition's `record` (its figures changed with
  the flow), its clock-pin slew on one leaf in the last build, and release 1.1's
  partition hold target. The tile, the partition ECO and the tile on it were not
  rebuilt with this flow, so their sign-off at this commit is not known, and
  their rows in `runs/signoff.csv` are release 1.0's.
- The view check (`own-views`) and flat timing have not run on a tile built on
  the new views, and no ECO round has run with this flow, so the cause of the
  router's DRT-1231 stops in the ECO rounds is still unknown.
- The kit's SRAM views have no layout (the GDS holds the 48 macros as empty
  cells) and a typical corner only, so every path through a macro, the power and
  the IR drop are estimates.
- The release runs compared their figures with `runs/signoff.csv` as it stood
  (the tile's rows from its `--record` run at flow `b39cbde`) and passed its
  `record` check. The tile's rows now come from `--record` runs of
  `spmv_tile` and `spmv_tile_eco` on the release build (SIGNOFF PASS, 28 and 29
  checks, `record` not applicable in a recording run); the partition's rows
  stand, its builds being byte for byte the same.
- Weaknesses: the slow inner clock net of the dealer branch (one repair buffer
  driving 30 leaves) and the clock repeater chains remain, worked round register
  by register by the ECO; the ECO's detailed routing reruns whole-die passes
  (about 9 minutes each) even for a few nets, and its last round runs a second
  pass, with a 25-minute detailed route that changes nothing, when the only
  spine net over its slew bar has a driver with no faster twin; the ECO rounds
  repeat exactly only at 8 threads; `sts_row_done` of the partitions is unread
  at the top and `csr_ack` is one AND gate after its register (frozen RTL).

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
| `make tile-eco` | the closure ECO of the routed top, a clock round and a timing round each on its own extraction, in flow variant `closure` (the tile that sign-off reads) |
| `make eco-rtl lane-eco` | patched RTL and benches in `build/eco`, and the partition ECO in flow variant `eco` |
| `make tile-lane-eco` | the closure tile through fill, final report and GDS with the ECO partition's views, in flow variant `eco` |
| `make handoff` | hand-off views in `build/handoff` |
| `make model` | the Murphi models (outside CI) |
| `make bench` | lock, design and bench of both levels |
| `make own-checks` | the project's own checks at both levels |
| `make signoff` | every level and the late change rebuilt where their inputs changed, sign-off of each level and of the ECO at both levels, and the own checks |
| `make signoff SIGNOFF_FLAGS=--release` | the same, with the release bars at each sign-off (signoff refuses `--record` in a release run, so figures are recorded in a run of their own) |
| `make signoff-build SIGNOFF_BUILD_STAGES="..."` | the same build loop for the stages named |
