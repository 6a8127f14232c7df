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

![dcr_top routed (run r27), four quads along the north edge, the top's logic in the south strip](runs/img/r27_top_final.png)

The design is **not signed off**. The quad's sign-off of run r24
(RTL of commit c856b84, flow of commit 2ade659), repeated to the digit by
the release run r28, is SIGNOFF OPEN with 28
checks passed, among them DRC (the kit's main rules), LVS, antennas,
slew and capacitance, hold and recovery at every corner, gate-level
simulation, equivalence, IR drop and mutants. It misses setup by 0.369 ns
at the slow corner on 100 endpoints (window flags, merge accumulators).
The top's latest sign-off is run r27 (commit b2b2546) on the views of that
quad: SIGNOFF OPEN with 29 checks passed and only `levels` open, which
waits on a quad that passes. Flat timing across both levels misses setup
by 0.333 ns inside the quads and meets hold, insertion delay and skew. The
manufacturability rule check finds no violation on either routed
database. The quad's utilization misses its 52% target. Every open item
stands in `signoff/pending` with its figure.

The quad's setup miss comes from logic depth: the mapper relaxes every
path to the level count of the deepest, so the 33-bit lead over each
column boundary becomes a ripple of about 22 cells, and the placed close
decision ran through strip B (run records r20, r24, r26). The trials of
run r26 (a region or box for the column queue, a column queue that acts on
the close a cycle later, wire values fitted to sign-off at global route)
and of run r29 (useful skew, that global-route repair taken through
sign-off, a second ECO round, `LOOKAHEAD` 4, alone and with each column's
lead in a register, the close decision held in strip A, buffering in the
repairs) are recorded with their figures; none closed the gap. Four path
families miss at once, and the fixes found cost area that the frozen
outline does not have.

The RTL was frozen at run r09 and changed after run r16 with the r16
sign-off report as the reason. The outline that 52% partition
utilization gave at freeze is a quad of 870.72 x 1,568.70 um in a die of
3,604.32 x 1,802.16 um (2:1, 6.496 mm2).

## Targets

The targets of the specification against the figures measured so far are
listed below. Each figure names the run that produced it (records in
`runs/`): r24 ran on the RTL of c856b84 with the flow of 2ade659, r27 on
b2b2546. The release run r28 rebuilt both levels from commit 4293dfe and
gave every figure of the table again. Slack is sign-off's, at the slow
corner with maximum RC.

| target | limit | measured | run |
|---|---|---|---|
| raster clock, slow corner, quad | 8.474 ns (118 MHz) | setup WNS -0.369 ns after a sizing ECO (-0.585 ns before), hold +0.010 ns, recovery +0.008 ns | r24 |
| raster clock, slow corner, top | 8.474 ns (118 MHz) | setup WNS +0.242 ns, hold +0.019 ns | r27 |
| whole chip, flat timing | 8.474 ns | setup WNS -0.333 ns at slow in func mode (inside the quads), hold met at both corners; shift met | r27 |
| records consumed per cycle | at least 4.0 | 4.0 | r24 bench |
| columns closed per cycle | at least 1.0 | 1.0 | r24 bench |
| close latency | at most 8 cycles | 7 cycles at the quad's LOOKAHEAD of 5 | `scripts/close_latency.sh`, commit 0a81720 |
| quad utilization | 52% | 53.46% of the core less macros and halos, routed: missed (RTL grown after freeze, wire-length repeaters); 41.67% placed without buffers, within the floorplan check | r24, outline check |
| channels between quads | at most 40 um | 30.24 um, plain | r27 |
| die | 2:1 | 3,604.32 x 1,802.16 um (6.50 mm2) | r27 |
| raster insertion delay | at most 5.1 ns | 3.308 ns, flat timing | r27 |
| raster skew | at most 0.7 ns | 0.628 ns over every raster register, flat timing | r27 |
| static IR drop | 2.0% quad, 1.0% top | quad 0.18% (r24), top 0.09% (r27, estimate: the quads' power only from their Liberty views), fed over all top straps | r24, r27 |
| antenna rule | no violation | none at either level | r24, r27 |
| manufacturability rules | no violation | 0 trunk segments below Metal4, padding and reserved tracks clean at both levels | r24, r27 |
| scan shift | every chain | 4 chains through the quad's routed netlist, 20 through the top's | r24, r27 |
| RTL coverage | 90% of lines and branches | quad 99.5% and 98.1% (r24), top 99.7% and 98.8% (r27) | r24, r27 |
| quad size | about 16,000 cells | 16,728 cells synthesized | r24 |
| top size | about 5,000 cells (corrected from 12,000) | 4,956 cells synthesized | r27 |

## Release 1.0

Release 1.0 is commit 4293dfe (tag `v1.0`), which run r28 built with one
`make signoff` from an empty build folder. It is not signed off. At the
quad, 28 of sign-off's checks pass and setup misses by 0.369 ns at the
slow corner. At the top, 29 pass and only `levels` is open, since the
quad does not pass. Of the project's own checks, the rule checks of both
levels, the pin order, scan shift through the quad's 4 chains and the
top's 20, and the close latency pass, and the rule, outline, pin order,
flat timing and scan checks each fail on their bad input. Flat timing
misses setup by 0.333 ns inside the quads, and the quad's utilization
(53.46%) misses 52% by more than one point. `signoff run --release` was
not run, since neither level passes. The hand-off views were built from
this run (`runs/r28_handoff_manifest.txt`).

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
the four-state reset check. It took 4 minutes (243 s) on the 15-core
machine of run r28, beside two routing jobs, and 8 minutes (441 s) on an
earlier machine.

`make handoff` builds the views for chip integration from the routed top
and its sign-off run (GDS, abstract LEF, Liberty at three corners, netlist,
SPEF and SDC), checks each against the routed database, checks the placed
pins against the team's pin order (`flow/dcr_top/pin_order.txt`) and then
writes a manifest of the views (3 minutes 21 seconds for run r28, whose
manifest is `runs/r28_handoff_manifest.txt`). `make handoff-defects` shows each of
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
took 28 minutes 37 seconds from an empty build folder on a machine of 15
cores (run r28, the quad's detailed routing under ten minutes of it); on
earlier machines the quad's detailed routing alone took 55 minutes. A build folder
kept from an earlier checkout is reused after `scripts/restore_mtimes.sh`,
which dates every tracked file by its last commit, so that make reruns
only the stages whose inputs a later commit changed.
