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

![dcr_top routed (run r10), four quads along the north edge, the top's logic in the south strip](runs/img/r10_top_final.png)

The design is **not signed off**. The quad has been routed and streamed
to GDS twice (runs r09 and r11) and the top once (run r10, on the quad of
r09), each judged by `signoff`; neither level passes yet. The quad of run
r11, judged from its database before antenna repair, passes 27 sign-off
checks, among them DRC, LVS, electrical limits, gate-level simulation from
random starts, routing, crossings, power, IR drop and mutants. After a
sizing ECO it misses setup by 0.55 ns at the slow corner and hold by 13 ps
at the typical corner, and 108 nets break the antenna rule, since no
antenna round finished. The top of run r10 misses setup by 0.67 ns on the raster reset
into r09's quads, whose reset tree r11 replaced. No single `make signoff`
has gone through both levels yet. Every open item stands in
`signoff/pending` with its figure.

The RTL is frozen as of run r09. The outline that 52% partition
utilization gives is a quad of 870.72 x 1,568.70 um in a die of
3,604.32 x 1,802.16 um (2:1, 6.496 mm2), measured in run r09.

## Targets

The targets of the specification against the figures measured so far are
listed below. Each figure names the run that produced it (records in
`runs/`). Slack is sign-off's, at the slow corner with maximum RC.

| target | limit | measured | run |
|---|---|---|---|
| raster clock, slow corner, quad | 8.474 ns (118 MHz) | setup WNS -0.553 ns, hold -0.013 ns at typical, routed, after a sizing ECO (-0.801 ns before) | r11 |
| raster clock, slow corner, top | 8.474 ns (118 MHz) | setup WNS -0.670 ns routed (reset to the quads' pins), hold met | r10 |
| records consumed per cycle | at least 4.0 | 4.0 | bench workload |
| columns closed per cycle | at least 1.0 | 1.0 | bench workload |
| close latency | at most 8 cycles | 7 cycles | `scripts/close_latency.sh` |
| quad utilization | 52% | 51.5% of the core less macros and halos, routed (r11: 52.17% of the rows) | r09 |
| channels between quads | at most 40 um | 30.24 um, plain | r10 |
| die | 2:1 | 3,604.32 x 1,802.16 um (6.50 mm2) | r10 |
| raster insertion delay | at most 5.1 ns | 3.665 ns, flat timing | r10 with r09 after its ECO |
| raster skew | at most 0.7 ns | 0.710 ns, flat timing | r10 with r09 after its ECO |
| static IR drop | 2.0% quad, 1.0% top | quad 0.19%, top 0.08% (estimate: the quads' power only from their Liberty views), fed over all top straps | r11, r10 |
| manufacturability rules | no violation | padding and reserved tracks clean at both levels; 6 trunk segments below Metal4 in the quad, 28 at the top | r11, r10 |
| scan shift | every chain | 20 chains shift through both routed netlists | r09, r10 |
| quad size | about 16,000 cells | 16,572 cells synthesized | r09 |
| top size | about 12,000 cells | 4,956 cells synthesized | r10 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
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
the four-state reset check.

`make signoff` rebuilds both levels from synthesis to GDS (the quad with
its ECO when `QUAD_ECO=1`), runs `signoff run --record` on each level in
both modes (the quad's run beside the top's flow; the top against the
quad's own report, views and GDS), then, side by side, the rule checks, the
outline check, flat timing, scan shift, each with its test on a bad input,
and the close latency, and prints one line for each. Both levels' DRC runs
the kit's main rules only (`[decks] extra_rules = false`), as a release
run does for blocks of over 10,000 cells; the extra rules are not run. It
takes several hours, most of them in detailed routing. A build folder
kept from an earlier checkout is reused after `scripts/restore_mtimes.sh`,
which dates every tracked file by its last commit, so that make reruns
only the stages whose inputs a later commit changed.
