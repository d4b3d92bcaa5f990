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

**Release 1.0 is commit `da520c1`**, signed off with the release bars at both
levels and for the late-change ECO at both levels (`runs/release_1.0.rst`). Its
register port has a fault: a management reset that falls in the half cycle
before the edge that samples `csr_req`, or in the cycle after it, lets the tile
perform an access made of the pins that the master changed in its reset
(`runs/spmv_tile_csr_mend.rst`, `runs/spmv_tile_reset_fall.rst`). This commit
mends it in the RTL, writes the partition's timing views at the tile's
clock-pin slew, and lays the tile out again as build `tile_r9` (flow
`6fa3342`, layout below). The partition's database and its late-change ECO are
not touched. From a clean checkout, `make signoff SIGNOFF_FLAGS=--release` on
`ff016f5`, with its stages kept by their content keys, gives SIGNOFF PASS with
the release bars for all four: `spmv_lane`, `spmv_tile`, `spmv_lane_eco` and
`spmv_tile_eco` (on the ECO partition). Flat timing across both levels is clean
at SS and FF. The project's own view check fails (below), so `make signoff` ends
in a failure of the own checks, and this commit is not tagged as a release.

![tile_r9](runs/spmv_tile_r9.png)

## Targets

Partition figures are from this commit's build, signed off with the release
bars (`runs/spmv_tile_reset_fall.rst`). Tile figures are from the sign-off of
`tile_r9`'s closure variant with `--record`, or release 1.0's where the row says
so. Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888 ps) | partition: setup +17.8 ps at SS, hold +6.3 ps at FF; tile `tile_r9`: setup +4.1 ps at SS, hold +6.1 ps at FF | `spmv_tile_reset_fall.rst` | met at both levels |
| Uncertainty | setup 27 ps, hold 8 ps | in both levels' SDC; signoff `sdc` passes at both levels | `spmv_tile_reset_fall.rst` | met |
| Fabric port delays | 356 ps | in the tile SDC against the mean clock arrival; port-register skew within 44.4 ps at SS and FF (signoff `clocks` passes on `tile_r9`) | `spmv_tile_reset_fall.rst` | met |
| Register port delays | 2 ns | in the tile SDC; the register port's paths pass signoff `slack` on `tile_r9` | `spmv_tile_reset_fall.rst` | met |
| SLVT share | at most 32% of cells | partition 13.1%, tile's own cells 0.0% on `tile_r9` (`scripts/vt_share.py`) | own checks | met |
| Channels between partitions | at most 12 um | 11.928, 4.008 and 11.928 um (`scripts/check_tile_floorplan.py`); the floorplan is unchanged | own checks | met |
| Partition starting utilization | 53% | 52.78% | `spmv_lane_place.rst` | met (within 1 point) |
| Outlines at freeze | partition 11,614 um2, tile 76,681 um2 | 54.864 x 211.680 um and 276.912 um square | sign-off goals of both levels | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.48%; `tile_r9` passes signoff `ir` (estimates, specified SRAM powers) | `spmv_tile_reset_fall.rst` | met |
| Sustained rate | 0.5 nonzeros per cycle per multiplier | 0.630 (10.09 a cycle on 16 multipliers, groups formed as drawn; 0.622 and 0.628 on two more seeds), estimate | `spmv_tile_rate.rst`, tile bench `test=workload` | met |
| Partition latency | at most 12 cycles | 10 cycles | partition bench `test=latency` | met |
| Cells | about 24,000 per partition, 16,000 top | 16,331 per partition at synthesis (19,573 routed), 20,436 top at synthesis | `spmv_tile_reset_fall.rst` | recorded; nothing padded or cut |
| Sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS with the release bars (29 checks); tile `tile_r9` SIGNOFF PASS with the release bars (29 checks) and with `--record` (29 checks) | `spmv_tile_reset_fall.rst` | met |
| Flat timing across both levels | clean at SS and FF | `tile_r9`: setup +4.1 ps at SS, hold +6.1 ps at FF, no pin over its slew limit, with the frozen and with the ECO partition | `spmv_tile_reset_fall.rst` | met |
| Late change (ECO) | signed off with outline and pins kept | partition ECO SIGNOFF PASS with the release bars (30 checks), setup +15.0 ps at SS, hold +6.2 ps at FF, pins, outline and placement unchanged, equivalent to the patched RTL; tile on the ECO partition SIGNOFF PASS with the release bars (30 checks), flat timing +4.1 ps at SS and +6.1 ps at FF | `spmv_lane_eco.rst`, `spmv_tile_reset_fall.rst` | met |

## Status

- RTL: the partition is frozen at `0c6a29e`. The tile's register port
  (`rtl/tile/spmv_csr_port.sv`) takes the access words on the edge that samples
  `csr_req`, and takes neither a request nor its words on an edge 0.5 ns or
  more after `mgmt_rst_n` falls: it reads the management reset synchronizer's
  second stage, which is cleared as the pin falls. The tile bench (written from
  `doc/interface.rst`) passes 16 of 16 items on this RTL, the ECO bench too, and
  `reset_mgmt` fails on the RTL of `e4c51bd` at points 26 to 35. The partition
  bench passes with 100% line and branch coverage. The partition's mutant
  score by its own bench is 27 of 30; the three survivors are equivalent
  (`runs/spmv_lane_mutants.rst`).
- Partition: its database and its late-change ECO are release 1.0's. Their
  timing views carry the OCV (`runs/spmv_lane_views.rst`) and are now written
  with 28 ps of slew at `core_clk` at SS (16 ps at FF), the slew that the tile's
  buffer beside each partition clock pin gives. `spmv_lane` gives SIGNOFF PASS
  with the release bars (29 checks) and `spmv_lane_eco` too (30 checks) on this
  commit.
- Tile: laid out again from synthesis as build `tile_r9`. The closure ECO
  (`make tile-eco`) is a timing round, six passes of a last round and a
  threshold swap of the cells on paths still failing (14 cells from RVT to
  LVT). Sign-off of the closure variant with `--record` gives SIGNOFF PASS, 29
  checks (setup +4.1 ps at SS, hold +6.1 ps at FF, cell area 4,074.5 um2, 285.8
  mW as an estimate, wire 338,260 um, 2,258 hold buffers), and the tile on the
  ECO partition gives SIGNOFF PASS, 30 checks (`runs/spmv_tile_reset_fall.rst`).
- Own checks: flat timing across both levels passes on `tile_r9` (setup +4.1 ps
  at SS, hold +6.1 ps at FF, with the frozen and the ECO partition). The view check fails (below).
  Scan shift (9 chains at the tile, 8 in the partition), four-state, SLVT share,
  the tile floorplan and the partition's flat timing against its sign-off pass.
- `make handoff` writes the hand-off views from the ECO databases
  (doc/integration.rst). On `tile_r9` it wrote 25 files, and the 10 hand-off SDC
  stand alone.

### Open

- The last tagged release is still release 1.0, whose register port has the
  fault. This commit's four sign-offs pass with the release bars from a clean
  checkout and flat timing is clean, but the view check fails.
- The view check fails (`signoff/pending`, row `own-views`): 3,530 partition pin
  checks differ by more than 2 ps from the netlist timed in place. With the
  views at the tile's clock-pin slew, the pins other than scan differ by 2 to
  14 ps at SS and 2 to 7 ps at FF (up to 31 ps on `tile_r8`), the view reading
  later clock edges than the netlist, most at partitions 2 and 3. The scan pins
  differ by up to 36.8 ps, because their scan-in checks are scalars and their
  scan-out arcs leave out the partition's wire to the pin. The cause of the
  first group is not yet found.
- The closure ECO of release 1.0 (its clock round `flow/spmv_tile/eco_clock.tcl`,
  kept in the tree outside the build, and its timing round with the extra derate
  at the partitions' clock pins) runs at `da520c1`. The partition's
  hold-recovery flow (leaf-ordered chains, delay cells, far leaves moved), which
  had no signed-off build (`runs/spmv_lane_hold.rst`), runs at `ed2a17c`.
- The kit's SRAM views have no layout (the GDS holds the 48 macros as empty
  cells) and a typical corner only, so every path through a macro, the power and
  the IR drop are estimates.
- Weaknesses: the ECO's repairs are timed without wires on the nets that they
  make, and lost 20 to 70 ps of setup once routed; the dealer's gated clock
  branches are slow (51 register clock pins over 60 ps on the routed base of
  `tile_r9`, and dealer group 3 clocked 118 ps after the mean), and partition
  0's port registers stand 24 ps after its spine registers; the feed wires of
  partitions 0 and 1 are long, so their clock pins read 31.5 and 29.3 ps at SS
  against the views' 28 ps; the register port needs the master's pins held for
  0.5 ns after `mgmt_rst_n` falls, which rests on this layout's 426 ps reset
  path and is not held by a constraint; the ECO's detailed routing reruns
  whole-die passes even for a few nets; the ECO rounds repeat exactly only at 8
  threads; `sts_row_done` of the partitions is unread at the top and `csr_ack`
  is one AND gate after its register.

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
| `make tile-eco` | the closure ECO of the routed top, a timing round and six passes of a last round, each on its own extraction, and a threshold swap of the cells on paths still failing, in flow variant `closure` (the tile that sign-off reads) |
| `make eco-rtl lane-eco` | patched RTL and benches in `build/eco`, and the partition ECO in flow variant `eco` |
| `make tile-lane-eco` | the closure tile through fill, final report and GDS with the ECO partition's views, in flow variant `eco` |
| `make handoff` | hand-off views in `build/handoff` |
| `make model` | the Murphi models (outside CI) |
| `make bench` | lock, design and bench of both levels |
| `make own-checks` | the project's own checks at both levels |
| `make signoff` | every level and the late change rebuilt where their inputs changed, sign-off of each level and of the ECO at both levels, and the own checks |
| `make signoff SIGNOFF_FLAGS=--release` | the same, with the release bars at each sign-off (signoff refuses `--record` in a release run, so figures are recorded in a run of their own) |
| `make signoff-build SIGNOFF_BUILD_STAGES="..."` | the same build loop for the stages named |
