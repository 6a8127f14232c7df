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

![dcr_top routed (run r32), four quads along the north edge, the top's logic in the south strip](runs/img/r32_top_final.png)

Release 1.1 is **signed off**. One `make signoff` of commit e3d88fc from
an empty build folder (run r32) gives SIGNOFF PASS at `dcr_quad` (29
checks) and at `dcr_top` (30 checks, `levels` among them), and
`signoff run --release` passes at both levels on that build. Every own
check of the project passes on the same run: flat timing across both
levels, the manufacturability rule check of both routed databases, the
outline, the pin order, scan shift through every chain and the close
latency. The hand-off views were built from that run.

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

The targets of the specification against the figures of run r32 are
listed below. Slack is sign-off's, at the slow corner with maximum RC.

| target | limit | measured | source |
|---|---|---|---|
| raster clock, slow corner, quad | 8.474 ns (118 MHz) | setup WNS +0.024 ns, recovery +0.025 ns, hold +0.008 ns (fast corner) | sign-off |
| raster clock, slow corner, top | 8.474 ns (118 MHz) | setup WNS +0.314 ns, hold +0.030 ns | sign-off |
| whole block, flat timing | 8.474 ns | setup WNS +0.060 ns in func mode and +0.754 ns in shift mode at slow, hold +0.007 ns at fast | flat timing |
| records consumed per cycle | at least 4.0 | 4.0 | sign-off bench |
| columns closed per cycle | at least 1.0 | 1.0 | sign-off bench |
| close latency | at most 8 cycles | 8 cycles at the quad's `LOOKAHEAD` of 5 | `scripts/close_latency.sh` |
| quad utilization | 52% | 52.90% of the core less macros and halos, routed (21,899 cells, 390,081 um2) | outline check |
| channels between quads | at most 40 um | 30.24 um, plain | outline check |
| die | 2:1 | 3,604.32 x 1,802.16 um (6.50 mm2) | outline check |
| raster insertion delay | at most 5.1 ns | 3.490 ns, flat timing | flat timing |
| raster skew | at most 0.7 ns | 0.640 ns over every raster register, flat timing | flat timing |
| static IR drop | 2.0% quad, 1.0% top | quad 0.151%, top 0.091% (estimate: the quads' power only from their Liberty views, fed over all top straps) | sign-off |
| antenna rule | no violation | none at either level | sign-off |
| manufacturability rules | no violation | 0 trunk segments below Metal4, padding and reserved tracks clean at both levels | rule check |
| scan shift | every chain | 4 chains through the quad's routed netlist, 20 through the top's | `scripts/scan_shift.sh` |
| RTL coverage | 90% of lines and branches | quad 99.5% and 98.0%, top 99.7% and 98.7% | sign-off |
| mutants caught | 85% of all, 70% in control logic | quad 28 and 16 of 30 and 20, top 26 and 19 of 30 and 20 | sign-off |
| quad size | about 16,000 cells | 16,382 cells synthesized | sign-off |
| top size | about 5,000 cells (corrected from 12,000) | 4,952 cells synthesized | sign-off |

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
| `flow/` | Tcl flow library, per-block setup, floorplan, power, clock and ECO scripts, constraints |
| `signoff/` | sign-off configurations, locked limits and the pending list |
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
at both levels, the quad's flow from synthesis to global placement with the
floorplan check (and that check's own failure on a database with known
defects), the early sign-off of each level, the close-latency harness and
the four-state reset check. It took 7 minutes (420 s) with an empty
`HOME` in a fresh clone of the release 1.1 records' commit, on the
15-core machine of run r32 with nothing beside it.

`make handoff` builds the views for chip integration from the routed top
and its sign-off run (GDS, abstract LEF, Liberty at three corners, netlist,
SPEF, SDC, the team's pin order file and the rule reports of both routed
databases), checks each against the routed database, checks the placed
pins against the pin order (`flow/dcr_top/pin_order.txt`) and then writes
a manifest of the views (4 minutes 19 seconds for run r32, whose manifest
is `runs/r32_handoff_manifest.txt`). `make handoff-defects` shows each of
those checks failing on a bad view.

`make signoff` rebuilds both levels from synthesis to GDS (the quad with
a timing ECO on sign-off's parasitics of its routed database, which make
extracts first; `QUAD_ECO=0` leaves it out), runs `signoff run --record` on each level in
both modes (the quad's run beside the top's flow; the top against the
quad's own report, views and GDS), then, side by side, the rule checks, the
outline check, the top's pin order check, flat timing, scan shift, each with
its test on a bad input, and the close latency, and prints one line for each. Both levels' DRC runs
the kit's main rules only (`[decks] extra_rules = false`), as a release
run does for blocks of over 10,000 cells; the extra rules are not run. It
took 55 minutes 30 seconds from an empty build folder on a machine of 15
cores (run r32, the quad's detailed routing 20 minutes of it). A build folder
kept from an earlier checkout is reused after `scripts/restore_mtimes.sh`,
which dates every tracked file by its last commit, so that make reruns
only the stages whose inputs a later commit changed.
