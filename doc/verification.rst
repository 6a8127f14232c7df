=======================
luzern-dcr verification
=======================

The block is verified by a self-checking system testbench of ``dcr_top``,
written from the specification and the interface document, with a
reference model of the specification, by two small harnesses of
``dcr_quad`` alone that measure the close latency and the close rate
across tile changes, and by assertions on the quad's raster pipeline. The
sign-off command runs the testbench on the RTL, draws mutants and measures
coverage.

1 System testbench
==================

The testbench (``tb/dcr_tb.sv``) drives the four record ports, the register
port and the column port, and compares every column word, in order, with
the reference model (``model/dcr_model_pkg.sv``). It checks the counters
after each capture and watches both handshakes. Its runs are listed below.

==============  ===========================================================================
run             contents
==============  ===========================================================================
workload        sustained traffic on all quads over tile changes; prints the two figures
basic           escapes, nulls, long gaps, one word over four new columns, records before
                START_TIME
widths          W = 1, W = 65,535, and W = 1,500 with edge offsets above 1,024 in every
                lookahead column
wrap            START_TIME = 2^31 - 1 with W = 65,535 and records before it; time passes 2^32
overflow        overload at W = 1 on every quad, then at W = 65,535 on two quads at a time
                beside two calm ones, with repair tails of two 2,048-tick transitions, or of
                the rest in quad 0, and exact columns after each repair (a repair that a fold
                into the next word ends writes no repair word); last, quad 0 drops words for
                more than 2^31 ticks while col_ready is 0
flush           stops with each quad alone a tile ahead, a stop with three quads held back by
                two full tiles and one calm quad, and stops with the time base at column 512
                (W = 1), with every record in column 0, and with every record before
                START_TIME, which sends no tile; last, after an idle list, one word per quad
                taken in the last cycle in which ``rec_armed`` is 1 (or 2 to 4 cycles before
                it falls), with the fall stepped through the raster period
backpressure    col_ready patterns with long stalls; RUNNING holds until the last column
groups          bus groups and their decode (stable, one change, several)
registers       requests that meet (interface section 2.4), RUN cleared or FLUSH written right
                after a start request, random bus values between requests
reset_acq       rst_acq_n alone in mid-traffic, then a request in the first cycle after it,
                and pulses of one clk_acq cycle and of less than a cycle, after which
                rec_armed stays 0 until a new start; then twelve resets at stepped
                clk_raster phases and cycles while every quad reads from a list of some
                hundred words, one quad having dropped words, the first of them after a
                capture that left every quad a dropped-word base; last, restarts after a
                capture that ended with LOST 1111: STATUS read back to back after RUN is
                written 0 and then 1 never shows RUNNING beside the last capture's LOST or
                OVERFLOW (12 rounds, raster phase and first read stepped), and rst_acq_n
                4.5 to 28.5 ns into the acknowledge of the RUN write (11 steps of 2.4 ns,
                30 to 200 ns long) sends no column word
reset_raster    rst_raster_n alone in mid-traffic, then a request in the first cycle after it
reset_reg       rst_reg_n alone in mid-capture and during a read's acknowledge; every closed
                column drains and the next capture starts at column 0 in tile A; then
                rst_reg_n 0.5 to 48.5 ns into the acknowledge of a RUN write after COL_WIDTH
                561 and GROUPS 0xB: a capture that starts sends the model's columns at those
                settings (START_TIME 0, 9 offsets 4 ns apart) or no column at all (START_TIME
                at 2^30 or more, 25 offsets 2 ns apart), and the next access reads COL_WIDTH 1
==============  ===========================================================================

The last-word stops of the flush run take about 40 captures. The
testbench's clocks keep ``clk_acq`` at one phase to ``clk_reg``, and then
a register write never makes ``rec_armed`` fall in about 1.5 ns of the
raster period, whatever the phase of ``clk_raster``. Before each stop the
testbench therefore lengthens one low phase of ``clk_raster`` and of
``clk_acq``. This holds ``clk_raster`` at one phase to the write and moves
``clk_acq`` in steps of 1/24 of the raster period. The run measures the time from the fall of
``rec_armed`` to the next rising edge of ``clk_raster``, sorts it into 24
equal parts of the period, and fails unless every quad has taken its word
in the last armed cycle in all 24 parts, and 2, 3 and 4 cycles before the
fall in four parts each. The interface accepts a word offered in a cycle
in which ``rec_armed`` is 1, and a stop consumes every record accepted
before ``rec_armed`` fell. The testbench therefore counts the word of the
last armed cycle, taken at the edge at which ``rec_armed`` falls, as
accepted. The columns must hold its records, and CONSUMED must count
them. On the quad RTL without the fix of DR-29, every quad lost that word
when the next raster edge came 1.6 to 2.7 ns after the fall, which was 4
of the 24 parts. The run takes words 2 to 4 cycles before the fall at
only four parts, and a longer trial at all 24 parts lost none of them on
either RTL.

Where words are dropped, the model cannot know which ones. The testbench
then skips the columns that the drop interval can touch and checks exactly
from the column after the last repair on. DROPPED is only bounded there.

After an acquisition reset each quad must follow the model at least up to
the columns that a snapshot before the reset counted as closed. From the
first column that differs on, every column of the quad must be empty at one
level. The testbench does not rely on the cycle at which a quad sees the
reset (interface section 3), which a netlist may take one edge later than
the RTL, and the interface does not say whether that level is the one at
the end of the last column sent unchanged or the one after the last record
consumed, so the testbench accepts the start level of the first lost column and any level that the
stream held in the six columns after its start. The dropped words of the
reset_acq run are null words, which carry neither time nor levels, so the
model stays exact there. DROPPED must read, in a snapshot while the capture
stops and in one after it, the count that a snapshot after the last dropped
word read before the reset, and never more than the words sent to the quad.
In the dense passes the records consumed between that snapshot and the
reset must come to at least three a raster cycle, and every quad must have
at least 32 words left in its list at the reset.

2 Figures and measures
======================

The figures below come from the sign-off command's ``bench`` check on the
RTL (``signoff run signoff/dcr_top.toml --only bench``).

========================  =========  ========
figure                    required   measured
========================  =========  ========
records_per_cycle         >= 4.0     4.0
columns_per_cycle         >= 1.0     1.0
========================  =========  ========

The close latency is measured by ``scripts/close_latency.sh`` on the quad
alone, with hierarchical probes that the system testbench may not use: a
single word whose four records fall in four new columns, and a steady
stream at one column per cycle. With the raster pipeline of run r30 the
worst case is 8 cycles for every ``LOOKAHEAD`` from 2 to 5. At 6 the
assertion below fails, since a record five columns ahead then closes its
fifth column at edge 8 and writes it at edge 9 (the bound is L + 3, DR-36).
An immediate assertion in the column queue holds the bound in every
simulation.

The same harness stops a capture that takes a word in every ``clk_acq``
cycle, with ``cfg_arm`` falling 0, 32, 38, 66, 110 and 3,000 ns after
``cfg_run``. The stop must end with ``status_drained``, every flushed
column must equal the reference, and the snapshot must give CONSUMED equal
to four records for each word offered while ``cfg_arm`` was 1, with
DROPPED 0. On release 1.2's quad RTL the cases at 66, 110 and 3,000 ns
fail (CONSUMED 1,216 where 1,228, 1,248 and 2,404 are due). The script
builds the harness at the quad's ``LOOKAHEAD`` of 5, or at the value given
as ``LOOKAHEAD=N``, and passes at 5 and at 2.

3 Mutants and coverage
======================

At ``LOOKAHEAD`` 5 the top's mutant draw of the sign-off command catches
26 of 30 mutants over all modules and 19 of 20 in control logic (runs r31
and r32, and run r33's release run). With the gap limit test as an extra
bench, run r33's ``make signoff`` caught 27 of 30; a release run leaves
extra benches out. Four mutants of earlier draws are caught by directed cases. A
record consumed into the last open column while both tiles are full must close every column before it once the tiles
drain, with no later record (``flush``). Every quad is overloaded at
W = 65,535 with dropped words whose deltas set bit 9 in the first three
records (``overflow``). Quads 1 to 3 then leave gaps of whole escape units,
which end in two tails of 2,048 ticks, and quad 0 leaves gaps with a rest.
Bit 31 of the gap after a repair of 60 units needs a gap above 2^31 ticks.
Quad 0 therefore drops 10,000 words of four full escapes while col_ready
is 0, and the repair then closes about 37,900 columns at W = 65,535
(``overflow``). This adds about a third to the simulated time of all runs.
Five survivors remain:

* ``dcr_quad_decoder.v``, ``base_carry`` without reset: every start clears
  it, and no record is decoded between a reset and the next start.
* ``dcr_quad_control.v``, the state term of the quad's start: the top
  raises ``cfg_run`` only when the block is idle, and every quad is then
  idle or flushed, so the term is always true when a start is taken.
* ``dcr_top_capture.v``, bit 2 of one pair's tile difference in the flush
  target: the mutant matters only when the first quad of the pair is
  behind the second at a flush, and the testbench's flushes never find
  that pair apart. This was read from the draw's report, not traced in a
  simulation.
* ``dcr_quad_list_write.v``, bit 13 of the carry of a dropped word's
  summed steps: the overloads of the testbench drop words whose steps
  never carry out of bit 13 in the compressed sum.
* ``dcr_quad_control.v``, ``write_busy`` held at 0 in the flush's end: in
  the testbench the last tile write of a flush is over before the drain
  has read the flush's last tile, so the term never decides.

The quad's own draw catches 28 of 30 mutants over all modules and 16 of
20 in control logic, at ``LOOKAHEAD`` 4 (run r30) and at 5 (runs r31 and
r32), and leaves the same six survivors:

* ``dcr_quad_column_queue.v``, ``write_addr`` without reset: no column
  closes between a reset and the next start, and the start clears it.
* ``dcr_quad_window.v``, ``clear`` held at 0 in the accept: every clear (a
  start or a lost stream) comes with a reload of the read side, which has
  priority over the accept in the decode register and the list pointers,
  and the window empties in the same cycle, so a word taken then leaves no
  state behind.
* ``dcr_quad_window.v``, ``consumed[1]`` held at 0 in the room term for six
  records held: the quad then takes a word one cycle later, which no port
  shows. The assertions of section 6 catch it (8 of 12 runs fail), but the
  sign-off command's runs use the flat netlist, where they are not bound.
* ``dcr_quad.v``, ``scan_en`` held at 0 in the clock gates' test enable:
  in scan test ``test_mode`` is 1 as well.
* ``dcr_quad_control.v``, the start taken in FLUSHED: in the top a quad's
  flush request always falls a cycle before its run request rises, so a
  flushed quad is idle before any start.
* ``dcr_quad_control.v``, the drained flag inverted in FLUSH: in the top it
  only moves the end of the stop's wait for every quad by about a cycle,
  and no column or counter changes.

In run r33, with the gap limit of release 1.2 in ``dcr_quad_list_write.v``,
the draw changed and catches 28 of 30 and 17 of 20. The drained-flag
mutant is no longer among the survivors, and the other five remain. Two
mutants of the draw lie in the new logic (``~gap_limit`` held at 0 in the
next ``acq_alive``, and the next ``write_open`` held at 0), and the
system testbench catches both.

With the function repairs of the list write side, the quad's control
and the top's capture control and registers (commit e12cdbc, the sign-off
command's draws in CI), the quad's draw catches 28 of 30 and 17 of 20,
and the top's 27 of 30 and 19 of 20, counting the gap limit test. With
the null that takes the gap (run r46's sign-off, tests of commit
7a9e1ed) they catch 28 of 30 and 17 of 20 at the quad and 27 of 30 and
20 of 20 at the top. The
system testbench alone, which binds at a release, catches 90% and 80% at
the quad and 86.7% and 90% at the top. The survivors are among those
listed above: at the quad ``write_addr``, ``clear``, ``scan_en``,
``consumed[1]`` and the start taken in FLUSHED, at the top ``base_carry``,
the state term of the quad's start, the flush target's tile difference and
``write_busy``. Two mutants of the repaired logic survived the first draws
and are now caught by the gap limit test's escape cases (section 8): the
carry of the escape fold's units (``units_sum[4]``) and ``units_small``
inverted in one quad.

All of these rest on reasoning, not on a proof. Coverage of the RTL in
sign-off run r14 is 99.5% of lines and 98.1% of branches at the quad's
level and 99.7% and 98.8% at the top's. The uncovered items are an
acquisition reset during a quad's start-up cycles (reachable, but not
steerable from the ports), a flushed quad that must close again, a start
while flushed and the default state (taken to be unreachable),
``status_sel`` = 3, and the test-mode path of the reset synchronizers,
which only the scan shift simulation drives.

4 Known weaknesses
==================

The weaknesses below were found by review and are not fixed. Each is also
a row of the design review table.

* The gap limit's directed test (DR-26) places an acquisition reset in
  the cycle of the losing drop and the cycle after, but a raster reset
  only a few cycles after the loss, and it never meets a stop in the last
  open cycle of the write side, whose outcome the interface leaves free.
  Those cases rest on the review's simulation of one quad (design review,
  DR-38 to DR-42).
* The race between a pointer and its flag across the clock boundary is
  argued from stage counts and delay bounds, not simulated.
* A register reset asserted within the setup time of the ``clk_reg`` edge
  of the write that raises RUN can let RUN rise for a moment while the
  held settings load from registers that the reset is clearing, so a
  start can take mixed settings. This was found by reasoning and is
  neither mended nor simulated.
* A counter read that meets the assertion of ``rst_raster_n`` can return
  a mix of the old snapshot copy and 0, since the raster reset clears the
  copies asynchronously while the register side reads them. This was
  found by reasoning and is not mended.
* DR-88 and DR-89 (design review) are open in the RTL and have no
  testbench case.
* Words of four escapes of 15 units offered in every ``clk_acq`` cycle
  keep a gap of more than 61 units from shrinking, as specification 2.3
  states. No test offers such words during a repair.
* No test fills the list again in the cycle after a repair word whose
  tail fits and then drops words without a transition, so the clearing
  of the list write side's guard for carried levels at that repair word
  is not tested (section 8).
* An asynchronous reset acts in simulation only on its falling edge. The
  testbench therefore starts with the three reset pins released, lets every
  clock run three cycles of ``clk_reg`` (63 ns), and only then asserts them
  (``power_on``). Until this was done, the sign-off gate-level simulation
  of the quad (quads as netlists, the top as RTL, from three random
  starts) failed the registers run on the synthesized and on the routed
  netlist of run r09: where the raster synchronizer's stages started at 0,
  the synchronized reset never fell, and the top's snapshot copy bank,
  whose clock gates stay shut during reset, kept its random start, so that
  CONSUMED, CLOSED and DROPPED read random values. The cause was found by
  tracing the quad's reset and snapshot clock in that simulation, in
  which a traced copy register of the quad did reset. With the new sequence all 48 runs
  (12 runs, three random starts and all ones) pass on the routed netlist
  of run r09. A silicon power-on reset acts on its level, so the design
  was not changed. The testbench itself does not show that a register
  would keep a random value while its reset is held from time zero.

5 Other checks
==============

``scripts/xcheck.sh`` runs a four-state Icarus Verilog simulation of
``dcr_top`` and fails if ``col_valid``, ``rec_armed``, ``reg_ack`` or
``reg_rdata`` is unknown after reset. It fails as intended when the raster
or register reset is left out (``scripts/xcheck.sh raster`` and
``scripts/xcheck.sh reg``). Leaving out the acquisition reset still
passes, so the check does not cover a missing reset of that domain; the
reason was not examined.

The scan shift simulation (``make scan-shift``) passes through all 20
chains of the routed netlists of runs r09 and r10. Before it simulates,
``scripts/scan_chains.tcl`` traces every chain and fails on each
flip-flop or latch that is on no chain, by name, unless that cell is a
tied-off spare. A spare is tied off when its instance name begins with
``spare``, every data, scan, clock, set and reset input of its master is
on a constant or on a net that a tie cell alone drives, and no output
reaches another pin or a port. Tied-off spares are counted apart, and the
log gives their number (``spare flip-flops: N, tied off``). Spares inside
a quad are counted once for each instance in the top's run. A spare that
has been stitched into a chain counts as an ordinary member of that chain.

``make scan-shift-defect`` derives the cases below from the quad's routed
netlist and fails unless each gives the result shown, with the cause named
in the log.

==============  ==========================================================  ===============================
case            change to the netlist                                       result
==============  ==========================================================  ===============================
enable          scan enable of a chained flip-flop tied low                 fail, bits wrong on its chain
broken          scan input of the next chained flip-flop tied low           fail, chain cut (0 successors)
spares          two tied-off spare flip-flops, a spare inverter and a       pass, the netlist's own spares
                tie cell added                                              and the two added counted
spare_output    as spares, one spare's Q drives the spare inverter          fail, that spare named
spare_clock     as spares, one spare's clock on the clock net of the first  fail, that spare named
                chained flip-flop
unnamed         as spares, one tied-off flip-flop not named as a spare      fail, that flip-flop named
==============  ==========================================================  ===============================

Flat timing of the whole chip (``make flat-timing``) is reported in run
r10.

6 Raster pipeline assertions
============================

``verif/dcr_quad_checks.sv`` holds immediate assertions on the raster
pipeline of a quad, written from the specification, sections 2.4 to 2.6.
The module keeps a reference of its own: the records in the window, the
time base, the open column and its end boundary, the tile that the next
close writes, and the full state of both tiles. It builds this reference
from the decoded words, the consumed records, the closes and the tile
ports, not from the window count, room or tile flags of the RTL. The
assertions are listed below.

========  ==========================================================================
group     assertion
========  ==========================================================================
window    A decoded word is taken exactly when the records held, less those consumed
          in the cycle, and its own four come to at most eight. It is taken whole,
          the window never holds more than eight records, and the presented records
          are the oldest held. A word that is not taken stays in the decode register.
close     A column closes only when its tile is not full. It always closes when the
          compare is enabled, its tile is free and a consumed record, the time base,
          the oldest record not consumed or the flush asks for it. No column closes
          without such a request.
flush     No forced close follows the last column of the flush target.
tiles     Closed column k is written in the cycle after its close, to address
          k mod 512 of tile A or B in turn, and never into a tile that the drain has
          not read out.
drain     The drain reads each tile in turn from address 0 to 511, and issues a read
          only while the tile is full or in the cycle in which its last column is
          written. No tile port sees a write and a read in one cycle.
========  ==========================================================================

The module is bound into the column queue of every quad and reaches the
window and comparator nets through ``dcr_quad``. The flat netlists of the
sign-off command's gate-level and mutant runs have no column queue, so the
assertions drop out there instead of naming nets that a netlist does not
have. They are not in the sign-off bench either, because its ``design``
check fails a bench that reaches inside the design (``bench/inside``).
``scripts/bench.sh`` and ``scripts/tile_change.sh`` build them in, and
both run in CI. Every
bound instance prints one line at time zero, and both scripts count a run
without that line as failed.

With the assertions, all 12 runs of ``scripts/bench.sh`` pass on the RTL
with ``LOOKAHEAD`` 4, and so do the cases of the close-latency harness
when it is built with them.

Added to the sign-off bench for a trial, the assertions left the mutant
draw unchanged, since its runs use the flat netlist: 28 of 30 and 16 of 20
mutants are caught with and without them, with the same six survivors. To measure the assertions, the mutants below
were applied by hand to a copy of the RTL and run through
``scripts/bench.sh`` with and without them. The room term is the window's
``(count == 4'd6) & consumed[1]``.

==============================================  =============  ===============  ===================================
mutant                                          bench alone    with assertions  first failing assertion
==============================================  =============  ===============  ===================================
``consumed[1]`` stuck at 0 in the room term     passes         8 of 12 fail     window, word turned away with room
``consumed[1]`` stuck at 1 in the room term     9 of 12 fail   9 of 12 fail     window, word taken without room
``clear`` stuck at 0 in the accept              passes         passes           none (equivalent)
``write_addr`` without reset                    passes         passes           none (equivalent, section 3)
room after a tile change taken as free          passes         4 of 12 fail     close, column into a full tile
room after a tile change from the old flags     passes         2 of 12 fail     close, wanted with tile free
flush test without the column being written     11 of 12 fail  11 of 12 fail    flush, forced close beyond target
drain starts a tile at its address 510 write    12 of 12 fail  12 of 12 fail    drain, tile neither full nor ending
drain given ``tile_full`` for ``tile_ready``    passes         passes           none (tile change harness fails)
==============================================  =============  ===============  ===================================

The mutant of ``clear`` in the accept cannot be caught. Every clear (a start or a lost
stream) comes with a reload of the read side, which has priority over the
accept in the decode register and the list pointers, and the window empties
in the same cycle, so a word taken then leaves no state behind.

7 Tile change harness
=====================

``scripts/tile_change.sh`` builds ``verif/dcr_quad_tile_change_tb.sv``
with the quad alone and the assertions, as the close-latency script does,
and prints PASS or FAIL with its figures. The capture runs at W = 1 from
time 0 with ``drain_ready`` held at 1. One word holds a transition at time
1 and one at time 2,600, so the time base closes columns 0 to 2,599 at one
column per cycle across five tile changes, and the flush then fills the
sixth tile. The harness fails if a cycle has a column wanted but not closed
(the compare enabled and a close asked for), if a cycle inside either phase
has no close, if any drained column differs from the expected empty or
transition column, or if the counts of columns or tiles are wrong.
``RTL_DIR`` runs it on another copy of the RTL, and ``LOOKAHEAD``
overrides the parameter. ``make tile-change-defect`` builds the faulty copy
below and fails unless the harness fails on it.

The figures of the RTL, and of a copy in which the drain is given
``tile_full`` in place of ``tile_ready``, are listed below.

========================================  ================  ===================
figure                                    RTL               drain on tile_full
========================================  ================  ===================
columns written and drained               3,072             3,072
flush target (tiles)                      6                 6
tile changes                              5                 5
closes on the time base, cycles           2,600 in 2,600    2,600 in 2,602
closes in the flush, cycles               472 in 472        472 in 472
cycles with a column wanted, not closed   0                 2
wrong columns                             0                 0
result                                    PASS              FAIL
========================================  ================  ===================

The faulty copy holds columns 1,024 and 2,048 for a cycle each, when the
close returns to tile A and the drain has started that tile a cycle late.
No assertion fails there, because the tile really is not free yet. The
system testbench passes on that copy as well. With ``LOOKAHEAD`` 2 the
harness passes.

8 Gap limit test
================

``scripts/gap_limit.sh`` builds ``verif/dcr_gap_limit_tb.sv`` with the
whole top, the reference model and the quad's assertions, and prints PASS
or FAIL. It is also an extra bench of both sign-off configurations, so its
run counts for coverage and mutants, though not at a release. To drop
every word of an overload, the test first holds the quad back: its records
fill both tiles while the other quads stay in their first tile, so the
drain cannot take a tile, and null words then fill its list. Only then do
the time-carrying words come, so the gap is exactly their sum. Its
captures are listed below.

==============================================  ==========================================================
capture                                         checks
==============================================  ==========================================================
quad 0 at 2^33 - 1, then one tick more          LOST 0 at 2^33 - 1 (34,953 words), then 0001; OVERFLOW;
                                                DROPPED without the losing word; no word taken after it;
                                                the other quads held at two tiles; RUNNING and
                                                ``rec_armed`` stay 1; every column after the stop
quad 2 at 2^33 in one step, most advanced       LOST 0100; the lost quad's open tile not sent
start after a loss                              LOST and OVERFLOW 0; every column and counter exact
quad 3 at 2^33 - 1 repaired at W = 65,535       all 132,608 columns equal the model's; CONSUMED by the
                                                repair rule; LOST 0
losing drop and ``rst_acq_n``, same cycle       as the reset alone: the capture stops, LOST 1111, whole
                                                tiles, the next start needs RUN from 0 to 1
losing drop and ``rst_acq_n``, next cycle       as above
quads 0 and 3 lost in one cycle                 both LOST bits; both quads' columns empty after the loss
loss, then ``rst_raster_n``                     LOST, counters and ``col_valid`` 0; no start without RUN
                                                from 0 to 1
start after the raster reset                    every quad takes words from the first armed cycle
repairs at full rate, W = 4,096                 each quad's list fills behind two full tiles and drops,
                                                then a word comes in every ``clk_acq`` cycle and
                                                ``col_ready`` is released: DROPPED rises no more in the
                                                last 1,300 words, a repair word ends the repair beside
                                                a word that starts with a transition, no transition
                                                fold, every column equals the model's
repairs at full rate, W = 65,535                as above, one outcome per quad: a repair word before
                                                the first traffic word (0), repair words and escapes
                                                of one and eight units (1), words of 2,048 ticks whose
                                                repair ends (2), a repair word beside a transition (3);
                                                each quad's DROPPED and CONSUMED must match one replay
                                                of the repair rule
repairs at full rate, escapes                   quad 1's case of the W = 65,535 capture in all four
                                                quads, the first traffic word raised by 15 units per
                                                quad index, two or more quads folding an escape, each
                                                matched to one replay of the repair rule
repairs at full rate, nulls first               as at W = 4,096, with traffic words of one to three
                                                transitions in the highest records and nulls below
                                                them, so the null in record 0 takes the gap as a tail
repairs at full rate, escapes after nulls       W = 65,535, escapes in record 3 behind three nulls
                                                (quads 0, 2, 3): nulls refused while U is above 15,
                                                then one null written as an escape of U units; quad 1
                                                drops words of 2,048 ticks, then the nulls-first
                                                words: one null refused beside a repair word, the
                                                next written as the tail; each quad matched to one
                                                replay of the repair rule
repairs at full rate, long words                W = 65,535, traffic of four transitions 1,000 to 1,024
                                                ticks apart (0), of an escape unit and three one-tick
                                                transitions (1), of a null, an escape unit and two
                                                one-tick transitions (2), and escapes after dropped
                                                words that change the levels (3): DROPPED rises no
                                                more, no escape fold while the repair carries levels
levels after a gap of 1 to 14 units             W = 4,096, one transition a column to column 1,099 at
                                                L_p, the list filled with null words, then dropped
                                                transitions of U whole units (U 1, 5, 9, 14) ending at
                                                L_d; after the release, null words, three escapes of
                                                15 units and a transition: the first null is refused,
                                                one repair word writes the tail, and the 44 columns
                                                after the gap's end show L_d
levels after a gap of 2 to 13 units             as above with U 2, 7, 11 and 13
==============================================  ==========================================================

The run simulates 4.81 ms in about 12 s. On release 1.1's RTL it fails,
first at the LOST check of the first capture (``make
gap-limit-release-1-1`` requires that). The three reset captures pass on
release 1.1's RTL as well, as they should, since their outcome is that of
the reset alone. The escapes capture repeats quad 1's case of the
W = 65,535 capture in every quad, since the top's mutant draw changes one
quad instance. Eight changes to the list write side of commit 27ce4f2,
made by hand in a copy of the RTL, were run through the test, and seven
fail it:

==============================================  ===========================
change                                          result
==============================================  ===========================
escape fold without the guard for carried       34 errors, first in the
levels                                          levels captures
guard never set                                 34 errors
repair word without the dropped word's time     148 errors, no stream lost
                                                at 2^33
tail with the kept levels in place of the       1 error, a column of the
dropped word's levels                           long words capture
null tail without the kept levels               2 errors
``units_small`` inverted                        23 errors
carry of the escape fold's units ignored        6 errors
guard left set after a repair word whose tail   passes
fits, until the next word is written
==============================================  ===========================

The last change differs from the design only where the list fills
again in the cycle after such a repair word and words without a
transition are then dropped, so that an escape fold is refused. No
capture reaches that case, and it is listed as a gap in section 4.

