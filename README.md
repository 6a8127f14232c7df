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

![dcr_top routed (run r55), four quads along the north edge, the top's logic in the south strip](runs/img/r55_top_final.png)

Main is signed off. One `make signoff` of commit 02dcc06 from an empty
build folder in a fresh clone (run r55, 2 hours 3 minutes) gave SIGNOFF PASS at
both levels, and every own check passed. It lays out the function
repairs, among them the gap repair's second mend (commit 27ce4f2,
specification 2.3). Runs r48 to r54 led there, and each failure led to a
fix of the flow. The last two are in the top's clock: gates whose
registers come more than 0.1 ns past the raster mean move up the strip's
tree, and the top's ECO sizes the strip's balance cells again on
sign-off's extraction of the routed top (specification 5.4.3, run
records `runs/r51_gap_repair.rst` and `runs/r55_top_clock_balance.rst`).
Release 1.4 (commit 5d40502, run r43) is the last release, and it does
not carry the repairs. The repairs are:

- A gap repair ends at full input rate: a repair word carries the time
  and levels of the word dropped beside it, and the columns after a gap
  show the last dropped levels (specification, section 2.3).
- A quad's write side stays open in a stop while `cfg_arm` is 1, so every
  word accepted before `rec_armed` falls is consumed (section 4.4).
- The top takes no decision on a quad's status from before that quad's
  start, and STATUS never shows RUNNING of a new capture beside the last
  capture's LOST or OVERFLOW (section 3.3).
- A register reset while a start crosses to the raster clock no longer
  changes the capture's COL_WIDTH, START_TIME and GROUPS (interface
  document, section 3).

Release 1.3 (commit ed7b8c6, run r39) is the last release that met every
target of its own. It keeps release 1.2's function, RTL, outline, pins and clock
interface and sizes the clock trees of both levels for power: a quad draws
20.96 mW (release 1.2: 25.61 mW, target at most 21.5 mW) and the top's own
logic 9.39 mW (11.93 mW, target at most 9.5 mW). One `make signoff` from
an empty build folder in a fresh clone gave SIGNOFF PASS at both levels
with every own check passing, and `signoff run --release` passed at both
levels. Release 1.2 (commit ad3da72, run r33) stays buildable from its
commit (section Release 1.2).

Release 1.4 (commit 5d40502, run r43) adds spare cells to both levels,
so that a fault found after first silicon can be fixed by a metal-only
change, and a scripted stage that makes such a change. One `make signoff`
from an empty build folder in a fresh clone gave SIGNOFF PASS at both
levels, and `signoff run --release` passed at both levels. One own
target was missed and listed in its `signoff/pending`: no spare flip-flop
lay within 40 um of most listed registers (the spacing check failed).
Run r42 built release 1.4 first, from commit 7c4c9d0, and its top ended
under release 1.2's setup floor (run r43 gives the cause). Release 1.3
(commit ed7b8c6, run r39), which met
every target, is built from its own commit:
`git clone <this repository> rel13 && cd rel13 && git checkout ed7b8c6 && make signoff`.

Release 1.4 is built from its own commit:
`git clone <this repository> rel14 && cd rel14 && git checkout 5d40502 && make signoff`.
Run r44 was the first routed trial of release 1.5's flow, before the
repairs (section Function repairs).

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
r24 and r28 sign-off reports and the r29 trials as the reason, and its
function was repaired in four places after run r44 (commit 6d6c615). The
outline that 52% partition utilization gave at freeze is a quad of
870.72 x 1,568.70 um in a die of 3,604.32 x 1,802.16 um (2:1, 6.496 mm2),
and it has not changed since.

## Targets

The targets of the specification against the figures of run r55 are
listed below. Slack is sign-off's, at the slow corner with maximum RC.

| target | limit | measured | source |
|---|---|---|---|
| raster clock, slow corner, quad | 8.474 ns (118 MHz) | setup WNS +0.061 ns, recovery +0.251 ns, hold +0.040 ns (fast corner) | sign-off |
| raster clock, slow corner, top | 8.474 ns (118 MHz) | setup WNS +0.230 ns, hold +0.049 ns (fast corner) | sign-off |
| whole block, flat timing | 8.474 ns | setup WNS +0.096 ns in func mode and +1.025 ns in shift mode at slow, hold +0.049 ns at fast | flat timing |
| records consumed per cycle | at least 4.0 | 4.0 | sign-off bench |
| columns closed per cycle | at least 1.0 | 1.0 | sign-off bench |
| close latency | at most 8 cycles | 8 cycles at the quad's `LOOKAHEAD` of 5 | `scripts/close_latency.sh` |
| quad utilization | 52% | 51.37% of the core less macros and their own halos, routed, spare cells counted (21,859 cells, 372,888 um2) | outline check |
| channels between quads | at most 40 um | 30.24 um, plain | outline check |
| die | 2:1 | 3,604.32 x 1,802.16 um (6.50 mm2) | outline check |
| raster insertion delay | at most 5.1 ns, and within 0.05 ns of release 1.2's 3.490 ns | 3.492 ns, +0.002 ns from release 1.2's: both met | flat timing |
| raster skew | at most 0.7 ns | 0.659 ns over every raster register | flat timing |
| quad power | at most 21.5 mW | 21.28 mW on the bench's workload at typical | sign-off goal |
| top's own power | at most 9.5 mW | 9.23 mW (`power_mw` less `macro_power_mw`) | sign-off goal |
| mean clock arrivals | within 0.05 ns of release 1.2's 3.174, 2.539, 0.989 ns | `clk_raster` 3.159, `clk_acq` 2.533, `clk_reg` 1.005 ns | sign-off of the top |
| spare cells | every cell within 150 um of a full island; a spare flip-flop, inverter and two-input gate within 40 um of each listed register | both met at both levels: worst cell 148.59 um (quad) and 144.57 um (top); 0 of 91 and 0 of 272 registers beyond 40 um | spacing check |
| static IR drop | 2.0% quad, 1.0% top | quad 0.132%, top 0.085% (estimate: the quads' power only from their Liberty views, fed over all top straps) | sign-off |
| antenna rule | no violation | none at either level | sign-off |
| manufacturability rules | no violation | 0 trunk segments below Metal4, padding and reserved tracks clean at both levels | rule check |
| scan shift | every chain | 4 chains through the quad's routed netlist, 20 through the top's | `scripts/scan_shift.sh` |
| RTL coverage | 90% of lines and branches | quad 99.5% and 98.4%, top 99.7% and 99.0% | sign-off |
| mutants caught | 85% of all, 70% in control logic | quad 28 and 16 of 30 and 20, top 27 and 20 of 30 and 20, with the gap limit test; the system bench alone, which binds at a release, was not judged for run r55 | sign-off |
| quad size | about 16,000 cells | 16,132 cells synthesized, 21,859 placed after scan, trees and repair, spare cells included | sign-off |
| top size | about 5,000 cells (corrected from 12,000) | 4,924 cells synthesized | sign-off |

## Function repairs

Four faults of release 1.2's function, each seen at the ports of
`dcr_top` or `dcr_quad` with inputs that the interface allows, were
mended in the RTL. Each has a test that fails on the RTL before its mend
and passes on it, and the reference model follows the gap repair. The
table below gives each mechanism as it now stands.

| mechanism | RTL | test |
|---|---|---|
| a gap repair ends at full input rate: a repair word carries the gap and the time and levels of the word dropped beside it, a null in the next word's first record takes a gap below one unit as the tail, and an escape or a null takes whole units only while no dropped transition waits for its tail (specification, section 2.3) | `dcr_quad_list_write.v` | gap limit test, six full-rate captures and two captures of the levels after a gap |
| a quad's write side stays open in a stop while `cfg_arm` is 1, so every word accepted before `rec_armed` falls is consumed (section 4.4) | `dcr_quad_control.v` | close-latency harness, `cfg_arm` 0 to 3,000 ns after `cfg_run` |
| the top's copies of the quads' status are cleared at a start and three edges after it, and RUNNING reaches STATUS two raster cycles after LOST and OVERFLOW clear (section 3.3) | `dcr_top_capture.v` | run `reset_acq`, restarts after a lost capture and back-to-back STATUS reads |
| COL_WIDTH, START_TIME and GROUPS of a capture are held from the write that raises RUN and are not reset by `rst_reg_n` (interface document, section 3) | `dcr_top_registers.v` | run `reset_reg`, resets 0.5 to 48.5 ns into the RUN write's acknowledge |

The present RTL was laid out and signed off by run r55, one `make
signoff` of commit 02dcc06 from an empty build folder in a fresh clone.
The flow gained these fixes on the way, each after a stop or a failure
of runs r44 to r53: gate alignment that holds every branch inside the
quad's tree window, a second timing ECO round at the quad, trunk cells
and antenna diodes kept routable at the top, satellites for registers
that the spare step's aim cannot reach, buffer area recovery in the
quad's ECO, FIRM registers held in place by the legalization of the ECO
and antenna rounds, tap buffers for the gates that the alignment moves
up the quad's tree (r48), buffers on every quad net that slews over
1.0 ns at global route (r49), the register clock's gated branches held
(r49), 0.04 ns more hold at the quad's SRAM clock pins in its ECO (r51),
the top's late gated branches moved up the strip's tree (r51), and the
top's balance cells sized again on sign-off's extraction of the routed
top (r53). The run records of runs r45 to r55 give the failures of each
test on the earlier RTL and the stops. Reviews of the mends and of the
top's clock changes are kept as DR-88 to DR-106 (design review), of
which DR-104 to DR-106 are open.

The scripts and patches of the metal-only ECO rehearsal (`eco/`,
`flow/stages/metal_eco.tcl`, `make metal-eco-rehearsal`) stay in the tree
outside the build and CI. They ran at commit 5d40502 on run r43's
databases and were not run on run r55's.

![the quad's spare cells (run r55), green over the placed cells](runs/img/r55_quad_spares.png)

## Release 1.4

Release 1.4 is commit 5d40502, built by run r43 with one `make signoff`
from an empty build folder in a fresh clone (1 hour 56 minutes 44 seconds, with a CI run beside it for part of the time), followed by
`signoff run --release` at both levels (quad 30 checks, top 31, both SIGNOFF
PASS), `make handoff HANDOFF_RUN=r43` (`runs/r43_handoff_manifest.txt`,
which lists the spare cells as `dcr_spares.txt`) and `make model-table
HANDOFF_RUN=r43`. It adds spare cells to both levels for metal-only
changes after first silicon (specification, section 7), a scripted
metal-only ECO stage with a rehearsal at both levels, and the timing
model table of the integration notes generated from the release's
models. It keeps release 1.3's function, RTL, placement, clock trees,
outline, pins and clock interface: sign-off's `frozen` kept placement,
clock tree, netlist (spare cells aside), ports, pins, pin order and
outline against each level's database before the spare cells with 0
changes, and a second configuration per level kept ports, pins, pin
order and outline against release 1.3's floorplans (own check
`interface-release-1-3`, 4 of 4 at each level).

The spare cells go into each level's routed and repaired database as a
stage of their own (`flow/stages/spares.tcl`), in free sites that hold
no routed Metal1 and no clock Metal2. The tie nets are routed with the
signal nets beside the spare cells, which lose their wires and keep
their global routes; clock nets and nets to ports keep their wiring.
The stage times the level before and after in the functional mode on
sign-off's own extraction. It starts again, without the nets that
caused it, when a clock's register arrivals move more than 3 ps, the
worst hold falls more than 3 ps or setup more than 10 ps, an endpoint
ends near the worst after losing as much, or a net is left with a
violation. The nets of a path that lost slack, and every net sharing
their gcells, are then kept as routed in every later round. The top's
first round moved its raster mean arrival by 26 ps through coupling to
rerouted nets (DR-76), and its fourth round closed. In run r42 the guard
read OpenRCX's extraction and the flow's worst path only, and the top's
column output path lost 0.055 ns unseen (DR-79, run r43).

| figure | quad | top |
|---|---|---|
| full islands, satellites | 26, 4 | 28, 38 |
| spare cells | 410 | 958 |
| by cell | 56 inv, 30 nand2, 26 nor2, 26 a21oi, 26 mux2, 26 buf_8, 26 buf_4, 52 dlygate4sd3, 30 sdfrbpq_1, 112 tielo | 132 inv, 94 nand2, 94 nor2, 66 a21oi, 28 mux2, 28 buf_8, 28 buf_4, 56 dlygate4sd3, 94 sdfrbpq_1, 338 tielo |
| area | 5,976.6 um2, 1.58% of the cell area | 13,593.5 um2, 5.20% |
| utilization, outline check | 52.12% to 52.94% | 33.07% to 34.79% |
| farthest cell from a full island, at most 150 um | 149.85 um | 146.99 um |
| listed registers beyond 40 um of a spare flip-flop, inverter and gate | 90 of 91 (worst 210.5 um) | 103 of 269 (worst 100.3 um) |
| signal nets routed again | 644 | 214 (fourth round) |

The quad's islands hold one flip-flop, one NAND and one NOR fewer and four
tie cells in place of eight (215.91 um2 against the top's 322.96 um2),
since its window leaves about 6,390 um2 above the routed quad's 52.12%.
Its satellites stop at four for that limit. The 40 um bound is missed
at both levels. Beside those registers the routed rows have no free run
of sites for a spare flip-flop, and meeting the bound needs spare cells
placed before routing, which the kept placement rules out (DR-75). An
island's cells also spread, by up to 186 um from its centre at the
quad, where the rows are full.

![the quad's spare cells (run r43), green over the placed cells](runs/img/r43_quad_spares.png)

![the top's spare cells (run r43), green over the placed cells](runs/img/r43_top_spares.png)

Power by group on the bench's workload at the typical corner (mW),
before (run r40, equal to release 1.3's run r39) and after. The spare
cells add only leakage.

| group | quad r40 | quad r43 | top r40 | top r43 |
|---|---|---|---|---|
| clock | 5.831 | 5.833 | 4.173 | 4.172 |
| sequential | 7.269 | 7.270 | 4.026 | 4.026 |
| combinational | 1.855 | 1.855 | 1.192 | 1.192 |
| leakage | 0.0067 | 0.0068 | 0.0032 | 0.0034 |
| own power | 20.96 | 20.96 | 9.39 | 9.39 |
| target | at most 21.5 | | at most 9.5 | |

The margins (ns) of release 1.3 (run r39) and 1.4 (run r43):

| figure | release 1.3 | release 1.4 | floor (release 1.2) |
|---|---|---|---|
| quad setup | +0.120 | +0.130 | +0.024 |
| quad recovery | +0.198 | +0.203 | +0.025 |
| quad hold | +0.027 | +0.028 | +0.008 |
| top setup | +0.361 | +0.357 | +0.314 |
| top hold | +0.032 | +0.032 | +0.030 |
| flat setup, func | +0.121 | +0.163 | +0.060 |
| flat setup, shift | +1.222 | +1.208 | +0.754 |
| flat hold | +0.027 | +0.028 | +0.007 |
| flat insertion delay | 3.537 ns | 3.537 ns, 0.047 ns from 3.490 ns | |
| flat skew | 0.686 ns | 0.687 ns, limit 0.7 ns | |

Two figures end worse than release 1.3's. The top's setup (+0.357
against +0.361 ns) is release 1.3's worst path, the drain's read pointer
to the output's `col_data[128]`, 4 ps later by coupling to the nets that
the spare stage routed again, within the stage's 10 ps. The flat setup
in shift mode (+1.208 against +1.222 ns) is 0.45 ns above its floor. In
run r42 the top's setup had ended at +0.306 ns, under the floor, on the
same path (DR-79). The top's hold reads +0.0317 ns, equal to release
1.3's (run r40). The flat insertion delay keeps 0.003 ns of its 0.05 ns.

The metal-only ECO stage (`flow/stages/metal_eco.tcl`) takes a change
written as the connections of spare cells (`eco/`), routes again only
the nets that it changes, and is judged by sign-off with `frozen` keeping
the base layers, ports, pins, pin order and outline, and with `equiv`
and `rtl` against the changed RTL. `make metal-eco-rehearsal` applied a
change at each level that no release carries:

| figure | quad | top |
|---|---|---|
| change | a register on the boundaries' gated clock masks the forced close after a close | a register on the configuration's gated clock flips at each start, CYCLES bit 31 reads its inverse |
| spare cells used | flip-flop 49.1 um from its logic, NOR 41.8 um and inverter 43.5 um (a satellite's); its clock leaf, reset buffer and scan-input delay cell from the same island, 157 to 168 um | flip-flop of a satellite, 86.5 um, NOR and inverter of two others, 8.3 and 11.0 um; clock from a gated leaf with a free load 15.8 um away, reset buffer from a full island, 133.0 um |
| nets routed again, wire added | 15, 1,245 um | 12, 431 um |
| changed paths, worst setup at slow and hold at fast | +2.373 ns, +0.323 ns | +6.968 ns, +0.205 ns |
| sign-off, 16 checks | all pass; setup +0.129 ns against the floor of +0.024 ns, hold +0.028 ns | all pass; setup +0.357 ns, hold +0.032 ns |
| `frozen` (base layers, ports, pins, pin order, outline) | 5 of 5, 0 changes | 5 of 5, 0 changes |
| scan shift, four-state check | pass; chain 1 grows from 784 to 785 flip-flops | pass; chain 17 grows from 1,243 to 1,244 flip-flops |

The rehearsal ran on run r43's build, after the release runs and beside
the hand-off (28 minutes), and left out the
system bench, since each change is meant to alter what it sees. The
four-state check passes the top's netlist even with a reset left out, so
it is no test of a missing reset there (run r41).

The timing models of the hand-off were traced (run r40): the sized
`clk_reg` tree adds about 0.08 ns, and most of the rest of the 0.61 ns
is coupling on the register port's long nets, driven by x1 and x2 cells.
At that release the integration notes' model table (section 5.2) was
generated from run r43's models by `scripts/model_table.py` (`make
model-table`). It now comes from run r55's.

Sign-off's DRC with the kit's extra rules ran once on release 1.4's GDS
of each level (`signoff/extra_rules/`, `--only drc`, an `--out` of its
own): 862 rules, 0 markers at the quad (561 s) and at the top (1,099 s),
in run r43.

What was open at that release, in its `signoff/pending`:

- The 40 um bound of the spacing check, at both levels (DR-75).

![the quad's clock cells by size (run r43): x4 cyan, x8 yellow, x16 red, gates magenta, delay cells white](runs/img/r43_quad_clock.png)

## Release 1.3

Release 1.3 is commit ed7b8c6, built by run r39 with one `make signoff`
from an empty build folder in a fresh clone (1 hour 41 minutes 57 seconds, with trial runs beside it; run r38's clean make of the commit before took 72 minutes 9 seconds), followed by
`signoff run --release` at both levels and `make handoff HANDOFF_RUN=r39`
(`runs/r39_handoff_manifest.txt`). It keeps release 1.2's function, RTL,
outline, pins, trunks and constraints and rebuilds both levels by the
whole flow, with the clock trees sized for power (specification, section
5.4). Sign-off's `frozen` check holds each level's ports, pins, pin order
and outline to the floorplans that release 1.2's databases were built on,
those of release 1.1, which `make signoff` builds from commit e3d88fc in
`build/base` (`flow/release.mk`).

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
DR-55).

The top's trees (specification, section 5.4.3): the tree builder's x16
trees are sized by slew, leaves first, with x4 on leaves only; the quiet
branches whose registers come last (the output entries and snapshot
copies) keep x8 and x16; the ports' own upper levels take x4 while the
raster balance has room; an early gated branch gets a cell ahead of its
gate; and the strip's balance tries seven sizes in place and asks for
1.543 ns on `clk_raster`, the offset that keeps the routed mean arrival at
release 1.2's 3.174 ns (DR-56 to DR-58). The plans were reviewed before
and during the work (DR-43 to DR-55), the top's routed trials found
DR-56 to DR-58, and the trees were tried at the tree stage (runs r34,
r37, r38) and through routing (runs r35 to r38). The three attempts at the
top's target are in records r35, r37 and r38.

### Targets of release 1.3

Every target of release 1.3 with its figure in run r39:

| item | release 1.2 (r33) | release 1.3 (r39) |
|---|---|---|
| quad power, at most 21.5 mW | 25.61 mW | 20.96 mW, met |
| top's own power, at most 9.5 mW | 11.93 mW | 9.39 mW, met (third attempt; records r35, r37, r38) |
| quad sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` 31; `frozen` 4 of 4 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` 32; `frozen` 4 of 4 |
| own checks | 15 of 15 | 14 of 14 (release 1.2's make ran one more, on its ECO base) |
| flat insertion delay, within 0.05 ns of 3.490 ns | 3.490 ns | 3.537 ns |
| flat skew, at most 0.7 ns | 0.640 ns | 0.686 ns |
| mean arrivals, within 0.05 ns | 3.174, 2.539, 0.989 ns | 3.164, 2.582, 1.014 ns |
| quad utilization, 52% within one point | 52.91% | 51.30% |
| extra-rule DRC | 0 markers at both levels | 0 markers at both levels |

The flat insertion delay (0.047 ns of 0.05 ns), the flat skew (0.014 ns
under its limit) and the acquisition mean (0.043 ns of 0.05 ns) hold
with little to spare; the latest register is a sized receive branch of
the drain (specification, section 5.4.3). Open: the timing-model range
table of the integration notes (section 5.2) is still run r32's; r39's
models were compared table by table with those of release 1.2's trees
built by the same flow, and differ by up to 0.61 ns on the register
port's setup constraints, for a cause not traced (run r39).

The clock cells by tree and size, with their power at the typical corner
on sign-off's extraction (`make clock-power`; release 1.2's from the same
script on run r33's quad, and the top's release 1.2 trees from the clean
make of commit bf32145 in run r38):

| level, tree | release 1.2 | mW | release 1.3 (r39) | mW |
|---|---|---|---|---|
| quad, `clk_raster` own tree | 153 x16, 2 x8 | 4.21 | 9 x16, 46 x8, 103 x4, 40 delay cells | 2.35 |
| quad, `clk_acq` own tree | 56 x16 | 1.30 | 6 x16, 50 x8 | 0.89 |
| quad, raster gated branches | 564 x16, 3 x8 | 4.45 | 285 x16, 98 x8, 93 x4 | 2.19 |
| quad, acquisition gated branches | 38 x16 | 0.33 | 18 x16, 20 x8 | 0.26 |
| quad, clock gates | 36 | 0.25 | 36 | 0.24 |
| quad, all | 811 x16, 5 x8 | 10.54 | 318 x16, 214 x8, 196 x4, 40 delay cells | 5.93 |
| top, `clk_raster` own tree (trunks included) | 119 x16, 1 x8, 1 delay cell | 3.88 | 17 x16, 35 x8, 69 x4 | 2.51 |
| top, raster gated branches | 717 x16 | 1.86 | 433 x8, 284 x4 | 0.90 |
| top, `clk_acq` (trunk included) | 17 x16, 2 delay cells | 0.55 | 15 x16, 3 x4, 1 delay cell | 0.53 |
| top, `clk_reg` and its gated branches | 53 x16 | 0.37 | 36 x8, 17 x4 | 0.18 |
| top, clock gates | 27 | 0.08 | 27 | 0.07 |
| top, all | 906 x16, 1 x8, 3 delay cells | 6.72 | 32 x16, 504 x8, 373 x4, 1 delay cell | 4.19 |

The quad's release 1.2 column is run r33's quad; the top's is the clean
make of commit bf32145 (run r38), release 1.2's trees by the same flow.
The top's x4 count includes the x4 ahead of the snapshot's cycle counter
gate.

![the quad's clock cells by size (run r36; r39's quad tree adds three x4 leaf buffers for registers on upper tree nets, DR-55): x4 cyan, x8 yellow, x16 red, gates magenta, delay cells white](runs/img/r36_quad_clock.png)

![the top's clock cells by size (run r39): x4 cyan, x8 yellow, x16 red, gates magenta, delay cells white](runs/img/r39_top_clock.png)

Sign-off's power on the bench's workload at the typical corner, by
group (mW):

| group | quad r33 | quad r39 | top r33 | top r39 |
|---|---|---|---|---|
| clock | 10.46 | 5.83 | 6.70 | 4.17 |
| sequential | 7.31 | 7.27 | 4.06 | 4.03 |
| combinational | 1.84 | 1.86 | 1.18 | 1.19 |
| macro | 6.00 | 6.00 | 102.43 (four quads) | 83.82 (four quads) |
| own power | 25.61 | 20.96 | 11.93 | 9.39 |
| target | | at most 21.5 | | at most 9.5 |

The margins (ns; sign-off and flat timing at the slow corner, hold at
the worst corner), before and after:

| figure | release 1.2 (r33) | release 1.3 (r39) |
|---|---|---|
| quad setup | +0.024 | +0.120 |
| quad recovery | +0.025 | +0.198 |
| quad hold | +0.008 | +0.027 |
| top setup | +0.314 | +0.361 |
| top hold | +0.030 | +0.032 |
| flat setup, func | +0.060 | +0.121 |
| flat setup, shift | +0.754 | +1.222 |
| flat hold | +0.007 | +0.027 |

Every margin is equal to or better than release 1.2's.

Sign-off's DRC with the kit's extra rules ran once on release 1.3's GDS
of each level (`signoff/extra_rules/`, `--only drc`, an `--out` of its
own): 862 rules, 0 markers at the quad (605 s)
and 0 at the top (1,041 s), where the quad is a black box judged by its
own run.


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
At that release the testbench under `tb/` was that of commit 4b83e64.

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
| `eco/` | the metal-only ECO rehearsal's RTL patches and spare-cell changes, which no release carries |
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
repository's history. It took 9 minutes 48 seconds (588 s) with an
empty `HOME` in a fresh clone of commit 02dcc06 on the 15-core machine,
beside the quad's placement in run r55 (744 s on commit 93e5e7d beside
two sign-off runs of `--release`).

`make handoff` builds the views for chip integration from the routed top
and its sign-off run (GDS, abstract LEF, Liberty at three corners, netlist,
SPEF, SDC, the team's pin order file and the rule reports of both routed
databases), checks each against the routed database, checks the placed
pins against the pin order (`flow/dcr_top/pin_order.txt`) and then writes
a manifest of the views (about 3 minutes for run r55, whose manifest is
`runs/r55_handoff_manifest.txt`). `make handoff-defects` shows each of
those checks failing on a bad view.

`make signoff` builds both levels by the whole flow from synthesis to
GDS, with the spare cells placed before global placement and between
two runs of it (specification, section 7.2). The top is built against
the final quad's views. Release 1.3's floorplans are built from commit
ed7b8c6 in `build/base`, against which the own check
`interface-release-1-3` compares ports, pins, pin order and outline. The
make then runs `signoff run --record` on each level in both modes (the
quad's run beside the top's flow; the top against the quad's own report,
views and GDS), with `frozen` holding each level's ports, pins, pin
order and outline to its floorplan database. Then, side by side, it runs the rule checks, the outline check,
the top's pin order check, flat timing, scan shift, each with its test
on a bad input, the close latency, the gap limit test, the interface
check, the spacing check of the spare cells with its two defect tests,
and the model table's defect test, and prints one line for each. Both
levels' DRC runs the kit's main rules only (`[decks] extra_rules =
false`), as a release run does for blocks of over 10,000 cells;
`signoff/extra_rules/` holds the configurations that add the extra
rules. Run r55's `make signoff`, from an empty build folder, took
2 hours 3 minutes (7,371 s) with a CI run beside it for part of the
time (run r51's 2 hours 9 minutes). Run r47's, which continued run r46's build folder from the quad's
antenna stage, took 64 minutes, and sign-off of both levels with the
own checks 19 minutes more after `signoff/pending` changed. Run r46's took
3 hours 36 minutes in six parts, with the fixes between them and CI
beside it (run r45's 2 hours 21 minutes in two parts), release 1.4's 1 hour 56 minutes 44
seconds (run r43), and release 1.3's 72 minutes 9 seconds for the commit
before its release (run r38). `make metal-eco-rehearsal` applies the
rehearsal changes of `eco/` to the built levels and signs them off (28
minutes in run r43, at commit 5d40502).
A build folder
kept from an earlier checkout is reused after `scripts/restore_mtimes.sh`,
which dates every tracked file by its last commit, so that make reruns
only the stages whose inputs a later commit changed. It must run after
the last git command in the checkout, since `git reset --hard` writes
every file whose date differs from the index again, with the current
time.
