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
register port has a fault: a management reset that falls in the mgmt_clk cycle
after `csr_req` is sampled lets the tile perform an access made of the master's
pins after the reset fell (`runs/spmv_tile_csr_mend.rst`). This commit mends it
in the RTL. The partition and its late-change ECO are not touched by the mend;
rebuilt on this commit they give SIGNOFF PASS with the release bars. The tile is
laid out again on the mended RTL (build `tile_r8`), and it and the tile on the
ECO partition give SIGNOFF PASS with the release bars. Flat timing across both
levels still fails by 7.4 ps at SS and 0.7 ps at FF, so this commit is no
release.

## Targets

Partition figures are from this commit's build, signed off with the release
bars (`runs/spmv_tile_csr_mend.rst`); the partition and its ECO give the same
sign-off figures as in release 1.0. Tile figures are from the sign-off of
`tile_r8`'s closure variant (flow `f319287`) with `--record`, or release 1.0's
where the row says so. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888 ps) | partition: setup +17.8 ps at SS, hold +6.3 ps at FF; mended tile `tile_r8`: setup +0.4 ps at SS, hold +6.2 ps at FF; tile of release 1.0: setup +1.2 ps, hold +3.7 ps | `spmv_tile_csr_mend.rst`, `release_1.0.rst` | met at both levels (mended tile by 0.4 ps) |
| Uncertainty | setup 27 ps, hold 8 ps | in both levels' SDC; signoff `sdc` passes on the partition | `spmv_tile_csr_mend.rst` | met |
| Fabric port delays | 356 ps | in the tile SDC against the mean clock arrival; port-register skew within 44.4 ps at SS and FF on `tile_r8` (signoff `clocks` passes; 43.4 ps at most at FF in the flow's clock report) | `spmv_tile_csr_mend.rst` | met on the mended tile |
| Register port delays | 2 ns | in the tile SDC; met on `tile_r8` (the register port's paths pass signoff `slack`) | `spmv_tile_csr_mend.rst` | met |
| SLVT share | at most 32% of cells | partition 13.1%, tile's own cells 0.0% on `tile_r8` (`scripts/vt_share.py`) | own checks | met |
| Channels between partitions | at most 12 um | 11.928, 4.008 and 11.928 um (`scripts/check_tile_floorplan.py`); the floorplan is unchanged | own checks of the release run | met |
| Partition starting utilization | 53% | 52.78% | `spmv_lane_place.rst` | met (within 1 point) |
| Outlines at freeze | partition 11,614 um2, tile 76,681 um2 | 54.864 x 211.680 um and 276.912 um square | sign-off goals of both levels | met |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.48%; `tile_r8` passes signoff `ir` (estimates, specified SRAM powers) | `spmv_tile_csr_mend.rst` | met |
| Sustained rate | 0.5 nonzeros per cycle per multiplier | 0.630 (10.09 a cycle on 16 multipliers, groups formed as drawn; 0.622 and 0.628 on two more seeds), estimate | `spmv_tile_rate.rst`, tile bench `test=workload` | met |
| Partition latency | at most 12 cycles | 10 cycles | partition bench `test=latency` | met |
| Cells | about 24,000 per partition, 16,000 top | 16,331 per partition at synthesis (19,573 routed), 20,627 top at synthesis on the mended RTL | `spmv_tile_csr_mend.rst` | recorded; nothing padded or cut |
| Sign-off of both levels | SIGNOFF PASS | partition SIGNOFF PASS with the release bars (29 checks); mended tile `tile_r8` SIGNOFF PASS (29 checks, `--record` run), and with the release bars (30 checks) | `spmv_tile_csr_mend.rst` | met |
| Flat timing across both levels | clean at SS and FF | mended tile `tile_r8`: setup -7.4 ps at SS, hold -0.7 ps at FF, no pin over its slew limit; release 1.0: setup +4.3 ps, hold +3.7 ps | `spmv_tile_csr_mend.rst`, `release_1.0.rst` | open on the mended tile |
| Late change (ECO) | signed off with outline and pins kept | partition ECO SIGNOFF PASS with the release bars (30 checks), setup +15.0 ps at SS, hold +6.2 ps at FF, pins, outline and placement unchanged, equivalent to the patched RTL; tile on the ECO partition SIGNOFF PASS (30 checks with `--record`, 31 with the release bars), flat timing -7.4 ps at SS and -0.9 ps at FF | `spmv_lane_eco.rst`, `spmv_tile_csr_mend.rst` | partition met; tile open |

## Status

- RTL: the partition is frozen at `0c6a29e`. The tile's register port
  (`rtl/tile/spmv_csr_port.sv`) takes the access words on the edge that samples
  `csr_req` and holds them until the request ends. The tile bench (written from
  `doc/interface.rst`) passes 16 of 16 items on the mended RTL, with coverage
  and mutants passing, and fails `reset_mgmt` on the frozen RTL; the partition
  bench passes, with 100% line and branch coverage. The partition's mutant score
  by its own bench is 27 of 30; the three survivors are equivalent
  (`runs/spmv_lane_mutants.rst`).
- Partition: the partition flow has release 1.0's steps, and its database, its
  late-change ECO and their sign-offs are release 1.0's. Their timing views
  carry the OCV (`runs/spmv_lane_views.rst`). `spmv_lane` gives SIGNOFF PASS with
  the release bars (29 checks) and `spmv_lane_eco` too (30 checks), after their
  figures were recorded, since the tile bench's workload changed
  (`runs/spmv_tile_rate.rst`).
- Tile: laid out again from synthesis on the mended RTL and the partition of
  release 1.0, as build `tile_r8`. Its clock stage keeps every tree net within
  70 ps at its loads, so that the routed tree matches the one it balanced
  (leaf buffer inputs 100.6 ps routed, against 312 ps in `tile_r7`). The
  closure ECO feeds late port-register leaves again, buffers each partition
  scan pin, and ends in six passes of a last round, the last four sizing
  cells only. Sign-off of the closure variant with `--record` gives SIGNOFF PASS, 29
  checks (setup +0.4 ps at SS, hold +6.2 ps at FF, cell area 4,128.6 um2,
  285.6 mW as an estimate, wire 340,545 um, 2,814 hold buffers), and the tile on the ECO partition
  gives SIGNOFF PASS, 30 checks. With the release bars they give SIGNOFF PASS
  with 30 and 31 checks (`runs/spmv_tile_csr_mend.rst`).
- `make handoff` writes the hand-off views from the ECO databases
  (doc/integration.rst). On this commit's build it wrote 25 files, and the 10
  hand-off SDC stand alone and time every pin as the project's SDC do (within
  0.002 ps).

### Open

- The release is still release 1.0, whose register port has the fault.
  The mended tile and the tile on the ECO partition give SIGNOFF PASS with
  the release bars, but flat timing across both levels and the view check fail
  (below), so the mended tile is not released. A clean-checkout release run
  has not been made.
- The view check fails: 3,534 pin checks over 2 ps on `tile_r8`, the worst
  31.3 ps. The partition's views are written with an ideal clock edge,
  while the tile's four partition clock pins see 43.5 to 70.6 ps of slew at SS,
  which moves every arc by 5 to 26 ps at SS, following the pin's slew. Views
  written with the tile's clock slew need a new partition build and tile
  layout.
- Flat timing on the mended tile fails (-7.4 ps at SS, -0.7 ps at FF), partly for the same
  reason: the views read the partitions' outputs early.
- The closure ECO's passes ran one after another from each pass's saved
  database while their code landed; `make tile-eco` was not run again from the
  start, so that it gives the same database is expected and not shown.
- The closure ECO of release 1.0 (its clock round `flow/spmv_tile/eco_clock.tcl`,
  kept in the tree outside the build, and its timing round with the extra derate
  at the partitions' clock pins) runs at `da520c1`. The partition's
  hold-recovery flow (leaf-ordered chains, delay cells, far leaves moved), which
  had no signed-off build (`runs/spmv_lane_hold.rst`), runs at `ed2a17c`.
- The kit's SRAM views have no layout (the GDS holds the 48 macros as empty
  cells) and a typical corner only, so every path through a macro, the power and
  the IR drop are estimates.
- Weaknesses: the ECO's repairs are timed without wires on the nets that they
  make, and lost 20 to 70 ps of setup once routed; the slow inner clock net of
  the dealer branch and the clock repeater chains remain; the ECO's detailed
  routing reruns whole-die passes even for a few nets; the ECO rounds repeat
  exactly only at 8 threads; `sts_row_done` of the partitions is unread at the
  top and `csr_ack` is one AND gate after its register.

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
| `make tile-eco` | the closure ECO of the routed top, a timing round and six passes of a last round, each on its own extraction, in flow variant `closure` (the tile that sign-off reads) |
| `make eco-rtl lane-eco` | patched RTL and benches in `build/eco`, and the partition ECO in flow variant `eco` |
| `make tile-lane-eco` | the closure tile through fill, final report and GDS with the ECO partition's views, in flow variant `eco` |
| `make handoff` | hand-off views in `build/handoff` |
| `make model` | the Murphi models (outside CI) |
| `make bench` | lock, design and bench of both levels |
| `make own-checks` | the project's own checks at both levels |
| `make signoff` | every level and the late change rebuilt where their inputs changed, sign-off of each level and of the ECO at both levels, and the own checks |
| `make signoff SIGNOFF_FLAGS=--release` | the same, with the release bars at each sign-off (signoff refuses `--record` in a release run, so figures are recorded in a run of their own) |
| `make signoff-build SIGNOFF_BUILD_STAGES="..."` | the same build loop for the stages named |
