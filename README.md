# luzern-dcr

luzern-dcr is the 16-channel digital timing rasterizer of a mixed-signal
oscilloscope's acquisition ASIC, on IHP SG13G2. Four channel-quad partitions
(`dcr_quad`, placed as `u_quad0` to `u_quad3`) take transition-compressed
logic captures on the 100 MHz acquisition clock, sort each record into
display columns and keep one 64-bit summary word per column in ping-pong
tiles. The top level (`dcr_top`) drains the four quads in lockstep, decodes
bus states for groups of quads and sends one 146-bit column word per cycle
to the compositor on the 118 MHz raster clock. A register port on a 50 MHz
clock starts and stops captures and reads counters.

![dcr_top routed (run r33), four quads along the north edge, the top's logic in the south strip](runs/img/r33_top_final.png)

Release 1.2 (commit ad3da72, run r33) is the block's **signed-off**
release. Release 1.3, which rebuilds both levels by the whole flow from
release 1.2's RTL with clock trees sized for power (specification,
section 5.4), is **not signed off**. Its first release run (r36) gave
SIGNOFF PASS at `dcr_quad` at 20.94 mW against 25.61 mW in release 1.2
and a target of 21.5 mW, but SIGNOFF OPEN at `dcr_top`, whose own power
of 11.77 mW misses its 9.5 mW target, and the flat raster skew read
0.733 ns against at most 0.7 ns. The quad's fix for that skew passed
flat timing in a routed trial (run r37: 0.638 ns); sized top trees were
tried at the tree stage. Section Release 1.3 gives the state of each
item.

Release 1.0 missed setup at the quad by 0.369 ns in four path families at
once. The quad's raster pipeline was therefore redesigned at the same
function (specification, sections 2.4 and 2.5; run r30): a decode stage
of its own, registered record times, a window that accepts on this
cycle's consumption, and a close decision whose consumers all lie in
strip A. `LOOKAHEAD` is 5. Run r31 records the two release attempts that
followed and their fixes, of which the largest was the ECO's estimate of
the nets it changes.

The RTL was frozen at run r09, changed after run r16 with the r16
sign-off report as the reason, and redesigned after release 1.0 with the
r24 and r28 sign-off reports and the r29 trials as the reason. The
outline that 52% partition utilization gave at freeze is a quad of
870.72 x 1,568.70 um in a die of 3,604.32 x 1,802.16 um (2:1, 6.496 mm2),
and it has not changed since.

## Targets

The targets of the specification against the figures of run r33 are
listed below. Slack is sign-off's, at the slow corner with maximum RC.

| target | limit | measured | source |
|---|---|---|---|
| raster clock, slow corner, quad | 8.474 ns (118 MHz) | setup WNS +0.024 ns, recovery +0.025 ns, hold +0.008 ns (fast corner) | sign-off |
| raster clock, slow corner, top | 8.474 ns (118 MHz) | setup WNS +0.314 ns, hold +0.030 ns | sign-off |
| whole block, flat timing | 8.474 ns | setup WNS +0.060 ns in func mode and +0.754 ns in shift mode at slow, hold +0.007 ns at fast | flat timing |
| records consumed per cycle | at least 4.0 | 4.0 | sign-off bench |
| columns closed per cycle | at least 1.0 | 1.0 | sign-off bench |
| close latency | at most 8 cycles | 8 cycles at the quad's `LOOKAHEAD` of 5 | `scripts/close_latency.sh` |
| quad utilization | 52% | 52.91% of the core less macros and halos, routed (21,906 cells, 390,167 um2) | outline check |
| channels between quads | at most 40 um | 30.24 um, plain | outline check |
| die | 2:1 | 3,604.32 x 1,802.16 um (6.50 mm2) | outline check |
| raster insertion delay | at most 5.1 ns | 3.490 ns, flat timing | flat timing |
| raster skew | at most 0.7 ns | 0.640 ns over every raster register, flat timing | flat timing |
| static IR drop | 2.0% quad, 1.0% top | quad 0.151%, top 0.091% (estimate: the quads' power only from their Liberty views, fed over all top straps) | sign-off |
| antenna rule | no violation | none at either level | sign-off |
| manufacturability rules | no violation | 0 trunk segments below Metal4, padding and reserved tracks clean at both levels | rule check |
| scan shift | every chain | 4 chains through the quad's routed netlist, 20 through the top's | `scripts/scan_shift.sh` |
| RTL coverage | 90% of lines and branches | quad 99.5% and 98.1%, top 99.7% and 98.7% | sign-off |
| mutants caught | 85% of all, 70% in control logic | quad 28 and 17 of 30 and 20, top 27 and 19 of 30 and 20 (26 of 30 at the release run, which leaves the gap limit test out) | sign-off |
| quad size | about 16,000 cells | 16,526 cells synthesized from release 1.2's RTL (the routed quad is release 1.1's, 16,382 at its synthesis, with the ECO) | sign-off |
| top size | about 5,000 cells (corrected from 12,000) | 4,952 cells synthesized | sign-off |

## Release 1.3 (in progress, not signed off)

Release 1.3 keeps release 1.2's function, RTL, outline, pins, trunks and
constraints and rebuilds both levels by the whole flow, with the clock
trees sized for power (specification, section 5.4). `make signoff` now
builds that path. Sign-off's `frozen` check holds each level's ports,
pins, pin order and outline to the floorplans that release 1.2's
databases were built on, those of release 1.1, which `make signoff`
builds from commit e3d88fc in `build/base` (`flow/release.mk`).

The quad's trees (specification, section 5.4.2): the ports' own trees
take x8 levels and x4 leaves under an x16 root; a gate that passes at
least 45% of the clock's edges on the workload and drives at most 100
registers gets a compact tree of one x8 driver and x4 leaves; gates under
25% of the edges keep x16 buffers, since the routed quad must stay within
a point of its 52% utilization (DR-43, DR-53). Every gate is aligned with
the registers that feed its branch, held within 0.1 ns of the clock's
ungated registers, with delay cells of about 0.23 ns where a tree level
is too coarse. Registers that the tree builder hangs on an upper tree
net get a leaf of their own, and the tree stage fails if the raster
registers leave a window derived from release 1.2's flat figures (DR-47,
DR-55). The plan was reviewed before and during the work (DR-43 to
DR-55), tried at the tree stage (run r34) and through routing (runs r35,
r36 and r37).

### State of each item

| item | state | run |
|---|---|---|
| quad power, at most 21.5 mW | met: 20.94 mW (r36), 20.96 mW (r37's quad) | r36, r37 |
| quad sign-off | SIGNOFF PASS, 30 checks, `frozen` 4 of 4 | r36 |
| top own power, at most 9.5 mW | open: 11.77 mW with release 1.2's strip trees (r36); trees sized by slew read about 9.36 to 9.83 mW at the tree stage (estimates, not routed), and each ended 0.065 to 0.116 ns late on the raster balance, so they stay out of the flow; two attempts of three | r35, r36, r37 |
| top sign-off | SIGNOFF OPEN on the power goal alone, 30 checks passed | r36 |
| flat raster skew, at most 0.7 ns | failed in r36 (0.733 ns); with the quad's fix, flat timing on r37's routed trial reads 0.638 ns, insertion 3.489 ns, setup +0.121 ns, hold +0.027 ns (not a release run) | r36, r37 |
| top hold, at least release 1.2's +0.030 ns | open: +0.010 ns (r36), listed | r36 |
| one `make signoff` from an empty build folder | not done: r36 was two makes in one clone | r36 |
| `signoff run --release`, `make handoff` | not run | |
| extra-rule DRC | quad 0 markers (r36); the top's run did not finish | r36 |

The quad's clock cells by tree and size, with their power at the typical
corner on sign-off's extraction (`make clock-power`), release 1.2's from
the same script on run r33's quad:

| tree | release 1.2 (r33) | mW | r36 | mW |
|---|---|---|---|---|
| `clk_raster`, own tree | 153 x16, 2 x8 | 4.21 | 9 x16, 46 x8, 101 x4, 40 delay cells | 2.33 |
| `clk_acq`, own tree | 56 x16 | 1.30 | 6 x16, 50 x8 | 0.88 |
| raster gated branches | 564 x16, 3 x8 | 4.45 | 285 x16, 98 x8, 92 x4 | 2.19 |
| acquisition gated branches | 38 x16 | 0.33 | 18 x16, 20 x8 | 0.26 |
| clock gates | 36 | 0.25 | 36 | 0.25 |
| all | 811 x16, 5 x8 | 10.54 | 318 x16, 214 x8, 193 x4, 40 delay cells | 5.92 |

![the quad's clock cells by size (run r36): x4 cyan, x8 yellow, x16 red, gates magenta, delay cells white](runs/img/r36_quad_clock.png)

Sign-off's power on the bench's workload at the typical corner, by
group (mW):

| group | quad r33 | quad r36 | top r33 | top r36 |
|---|---|---|---|---|
| clock | 10.46 | 5.82 | 6.70 | 6.50 |
| sequential | 7.31 | 7.27 | 4.06 | 4.06 |
| combinational | 1.84 | 1.85 | 1.18 | 1.21 |
| macro | 6.00 | 6.00 | 102.43 (four quads) | 83.75 (four quads) |
| own power | 25.61 | 20.94 | 11.93 | 11.77 |
| target | | at most 21.5 | | at most 9.5 |

The margins (ns; sign-off and flat timing at the slow corner, hold at
the worst corner):

| figure | release 1.2 (r33) | r36 |
|---|---|---|
| quad setup | +0.024 | +0.075 |
| quad recovery | +0.025 | +0.083 |
| quad hold | +0.008 | +0.018 |
| top setup | +0.314 | +0.470 |
| top hold | +0.030 | +0.010 |
| flat setup, func | +0.060 | +0.076 |
| flat hold | +0.007 | +0.010 |
| flat insertion delay | 3.490 | 3.464 |
| flat skew | 0.640 | 0.733 (fails) |
| `clk_raster` mean arrival | 3.174 | 3.155 |
| `clk_acq` mean arrival | 2.539 | 2.493 |
| `clk_reg` mean arrival | 0.989 | 0.986 |

The attempts at the top's power target, with their figures and causes,
are in run records r35 (the quad's plan at the top, routed) and r37
(release 1.2's tree sized by slew, tree stage). `signoff/pending` lists
the goal with both.


## Release 1.2

Release 1.2 is commit ad3da72, built by run r33 with one `make signoff`
from an empty build folder in a fresh clone, followed by
`signoff run --release` at both levels and `make handoff HANDOFF_RUN=r33`.
The commits after it change the documents, the run records, the
placement pictures and CI's floorplan check (below).

The function changed is the quad's gap limit (DR-26; specification,
sections 2.3 and 4.5; interface, sections 1.2 and 2.4). A dropped word
that brings a quad's gap to 2^33 ticks closes its write side and lowers
its acquisition-alive flag, which the raster side takes as it takes an
acquisition reset: LOST is set, the list and record window are discarded,
and the columns of all four quads stay aligned. The RTL of the top is
unchanged but for one comment. `verif/dcr_gap_limit_tb.sv` drives the
overload through the record ports (`make gap-limit`), and it fails on
release 1.1's RTL at the LOST check (`make gap-limit-release-1-1`).

Release 1.2's `make signoff` obtained release 1.1 from the repository's
own history: it extracted commit e3d88fc with `git archive` into
`build/base`, built both levels there with that commit's own Makefile,
held them to run r32's SHA-256 (`check-base`) and ran the gap limit ECO
(`flow/stages/function_eco.tcl` with `flow/dcr_quad/function_eco.tcl`)
on that routed quad. Those files left the release path with release 1.3
and stand in the history. Release 1.2 is rebuilt from its own commit in a
work tree, which keeps the history that it needs:

    git worktree add ../luzern-dcr-1.2 ad3da72
    make -C ../luzern-dcr-1.2 signoff

The ECO's figures, as sign-off's `frozen` check counted them against
release 1.1's quad, and its slack before and after on sign-off's own
extraction of each quad, are listed below (run r33).

| figure | value |
|---|---|
| cells added | 8 (`sg13g2_buf_4`, `nand3_1`, `inv_1`, `mux2_1`, two `and2_1`, `a21o_2`, `a21o_1`) |
| cells removed | 1 (the tie cell on `acq_alive_reg`'s D pin) |
| cells resized or moved | 0 |
| nets rerouted | 20, as sign-off counted them (the ECO freed the wires of 16 nets, one of which it then removed, and the router moved neighbours' wires as well) |
| `write_open_reg` setup | +4.700 ns before, +1.408 ns after |
| `acq_alive_reg` setup | none before (tied), +1.109 ns after |
| acquisition-alive crossing (3.0 ns bound) | +2.255 ns before, +2.222 ns after |
| quad setup, recovery, hold | +0.024, +0.025, +0.008 ns, as in release 1.1 |

The quad's `[frozen]` table keeps ports, placement, clock tree, pins, pin
order and outline, with the removed tie cell as its one exception, and
passes 7 of 7 items. `equiv` proves every output, all 2,669 registers and
1,192 macro inputs of the ECO's netlist equal to the netlist synthesized
from release 1.2's RTL. The top's `[frozen]` table keeps ports, netlist,
logic, clock tree, placement, base layers, pins, pin order and outline
against release 1.1's DEF (sign-off refuses a start that is the final
database's own file), and passes 9 of 9. `levels` passes on the new quad
GDS.

Sign-off's DRC with the kit's extra rules ran once on release 1.2's GDS
of each level (`signoff/extra_rules/`, `--only drc`): 862 rules against
the main set's 590, with 0 markers at the quad and 0 at the top, where
the quad is a black box judged by its own run. The same configurations
on run r32's GDS gave 0 markers at both levels, so no marker stands in
release 1.1's layers.

A full build of release 1.2's RTL by the flow was not part of release
1.2. Its placement read 42.13% without buffers, over the floorplan check's
window of the time (40.94% plus one point), which release 1.3's smaller
trees move (section 5.1 of the specification).

## Release 1.1

Release 1.1 is commit e3d88fc, built by run r32 with one `make signoff`
from an empty build folder in a fresh clone, followed by
`signoff run --release` at both levels and `make handoff HANDOFF_RUN=r32`.
Both levels are SIGNOFF PASS and pass the release bars, and every own
check passes. The hand-off holds the top's GDS with the four quad
instances, the abstract, the timing models at three corners, the netlist,
SPEF, SDC, the team's pin order file and the rule reports of both routed
databases, each with a check of its own (`runs/r32_handoff_manifest.txt`).
The testbench under `tb/` is unchanged since commit 4b83e64.

## Release 1.0

Release 1.0 is commit 4293dfe, which run r28 built with one `make signoff`
from an empty build folder. It was not signed off: the quad missed setup
by 0.369 ns at the slow corner, and the top's `levels` and flat timing
waited on it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog of both levels and the SRAM, clock-gate and synchronizer wrappers |
| `model/` | reference model used by the testbench |
| `tb/` | system testbench and the quad's close-latency harness |
| `verif/` | the quad's pipeline assertions, the tile change harness and the gap limit test |
| `flow/` | Tcl flow library, per-block setup, floorplan, power, clock and ECO scripts, constraints, the base floorplans that `[frozen]` compares with (`flow/release.mk`) |
| `signoff/` | sign-off configurations, the extra-rule DRC configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Only
`SIGNOFF PASS` counts as signed off.

## Testing

The test command, which CI runs, is:

    make ci

It runs, side by side: `signoff run --only lock,design,bench,coverage,mutants`
at both levels (the gap limit test is an extra bench of both), the quad's
flow from synthesis to placement with the early sign-off of each
level, the floorplan check (and that check's own failure on a database
with known defects, the utilization window among them) on the current
RTL's placement, the close-latency harness, the tile change harness, the
four-state reset check and the gap limit test with its failure on
release 1.1's RTL, which it takes from commit e3d88fc. CI therefore needs the
repository's history. It took 8 minutes 17 seconds (497 s) with an empty `HOME` in a fresh
clone of commit 9b6ed76, the release 1.2 records' commit, on the 15-core
machine with nothing beside it.

`make handoff` builds the views for chip integration from the routed top
and its sign-off run (GDS, abstract LEF, Liberty at three corners, netlist,
SPEF, SDC, the team's pin order file and the rule reports of both routed
databases), checks each against the routed database, checks the placed
pins against the pin order (`flow/dcr_top/pin_order.txt`) and then writes
a manifest of the views (3 minutes 49 seconds for run r33, whose manifest
is `runs/r33_handoff_manifest.txt`). `make handoff-defects` shows each of
those checks failing on a bad view.

`make signoff` builds both levels by the whole flow from synthesis to
GDS, and release 1.1's floorplans from commit e3d88fc in `build/base`,
which sign-off's `frozen` check compares with (`flow/release.mk`). It then
runs `signoff run --record` on each level in both modes (the quad's run
beside the top's flow; the top against the quad's own report, views and
GDS), then, side by side, the rule checks, the outline check, the top's
pin order check, flat timing, scan shift, each with its test on a bad
input, the close latency and the gap limit test, and prints one line for
each. Both levels' DRC runs the kit's main rules only (`[decks]
extra_rules = false`), as a release run does for blocks of over 10,000
cells; `signoff/extra_rules/` holds the configurations that add the
extra rules. Release 1.2's `make signoff`, which rebuilt release 1.1 bit
for bit and ran the gap limit ECO on it, took 1 hour 6 minutes 35
seconds (run r33); release 1.3's first make took 1 hour 0 minutes 18
seconds to the top's ECO stage (run r36, which stopped there). A build folder
kept from an earlier checkout is reused after `scripts/restore_mtimes.sh`,
which dates every tracked file by its last commit, so that make reruns
only the stages whose inputs a later commit changed.
