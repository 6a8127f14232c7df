========================
luzern-dcr specification
========================

luzern-dcr turns the transition-compressed logic captures of 16 channels
into display columns. Four identical channel quads (``dcr_quad``, placed as
``u_quad0`` to ``u_quad3``) each keep a stream of 16-bit transition records
in a record list, rebuild absolute timestamps, sort each record into the
coming display columns and accumulate one 64-bit summary word per column
into a tile of 512 columns. The top level (``dcr_top``) drains the four
quads' tiles in lockstep, decodes the bus state of each group of quads, and
sends one 146-bit column word per column to the compositor. The ports and
registers are given in the interface document, which this specification
does not repeat.

The ping-pong tiles follow *Design of a low power floating point FFT
processor*, section 2.2 (storage unit). The bank interleave of the record
list follows *Structure Design and FPGA Implementation of a Variable
Dimension FFT Hardware Accelerator*, section 3.3 (conflict-free address
adjustment).

1 Function
==========

1.1 Time and columns
--------------------

The time of a record is the sum of the deltas and escapes of its stream
from time zero, the instant defined in the interface document, section 1.3.
Time is counted in ticks of the front end's sample clock. Column k of a
capture covers the half-open interval [S + kW, S + (k+1)W), where S is
START_TIME and W is COL_WIDTH. The start of column k is written b(k).

The block keeps times and boundaries in 33 bits and compares them by the
sign of their 33-bit difference. A time t has reached a boundary b when
(t - b) mod 2^33 is below 2^32. This is exact while every compared pair lies
less than 2^32 ticks apart. START_TIME is below 2^31, W at most 65,535 and a
record at most 61,440 ticks after its predecessor, so the first records of
a capture, which may lie up to S + 7W before a boundary, are compared
correctly, and so is every later pair. A capture may last longer than 2^33
ticks, since only differences are compared.

1.2 Column contents
-------------------

Each channel has a level, 0 before the first record of a capture. A
transition record replaces the levels of its quad's four channels at its
time, and every channel whose level changes has an edge at that time.
Escapes and nulls change no level.

A record whose time is below b(0) changes the levels but belongs to no
column. It gives column 0 its start level. Every other record belongs to
the column that contains its time. The level at a column's start is the
level at the previous column's end.

The summary of a column holds, for each channel:

* high seen: the level at the column start, or after any of the column's
  edges of that channel, is 1;
* low seen: the same for 0;
* edge present: the channel has at least one edge in the column;
* transition count: the number of its edges in the column, saturating at
  15;
* the level at the column end.

For the quad it holds the offsets, from b(k), of the first and the last
edge of any of its channels in the column, or 0 for both when it has none.

1.3 Column closing
------------------

The time base of a quad is the time of the latest record that it has
consumed (escapes included, nulls aside). Column c is closed once the time
base, or the oldest record not yet consumed, has reached b(c+1). A record
that lies beyond the open columns therefore closes them one per cycle until
it falls within them. Columns close in order, at most one per raster
cycle. A jump over n empty columns therefore takes n cycles, and each of
them is sent at the level of the column before.

A stop is the only way to close a column that the records have not
reached. After a stop each quad consumes every record that it accepted,
closes the columns that its time base has passed, and then closes empty
columns up to the flush target (section 4.4). The column that holds the
time base is sent: it is the oldest open column once a consumed record has
reached its start, or once a close of the time base has opened it. A
column that no record has reached (column 0 when every record lies before
START_TIME) is not sent.

1.4 Bus decode
--------------

GROUPS divides the quads into buses of consecutive quads. Bit q set means
that quad q starts a new group, and quad 0 always does. For each column the
state of a group is:

* stable (0) when no channel of the group has an edge;
* one change (1) when every channel of the group with an edge has a count
  of 1, each quad of the group with an edge has its first edge offset equal
  to its last, and those offsets are equal across those quads;
* several changes (2) otherwise.

Quads of the group with no edge take no part in the offset comparison. The
state is written into the column word once for every quad of the group.

2 Quad architecture
===================

2.1 Units
---------

The units of a quad, in data-flow order, are listed below. SRAMs, clock
gates and synchronizers are used only through wrapper modules.

==================  ==========  ======================================================================
unit                clock       function
==================  ==========  ======================================================================
list write          clk_acq     accepts words, writes both banks, Gray write pointer, gap repair,
                                dropped-word count
list banks 0, 1     both        two ``RM_IHPSG13_2P_512x32_c2_bm_bist``, one record pair per word
list read           clk_raster  reads one word per cycle and holds it until the decode stage takes it
delta decoder       clk_raster  decode stage: record types, prefix sums of deltas, absolute times
record window       clk_raster  holds decoded records and presents the oldest four
comparator array    clk_raster  four records against b(c) to b(c+L), close-and-advance decision
merge               clk_raster  L column accumulators
column queue        clk_raster  closed columns to the accumulating tile, tile ping-pong state
tiles A, B          clk_raster  two ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 512 columns each
drain port          clk_raster  reads each finished tile into a prefetch queue towards the top
status              clk_raster  counters and their snapshot copies, read over ``status_data``
==================  ==========  ======================================================================

L is the parameter ``LOOKAHEAD``, the number of open columns. The plan
allows 2 to 6, the close latency (section 2.5) allows at most 5, and
section 6 sets it to 5.

2.2 Record list and bank interleave
-----------------------------------

Records are grouped in pairs. Pair 2j (records 4j and 4j+1) is written to
bank 0 and pair 2j+1 (records 4j+2 and 4j+3) to bank 1, both at address j
mod 512, so one accepted word writes both banks in one cycle. The list
holds 512 words.

The write side writes whole words, and the read side reads one word per
cycle, both of its pairs at once from the two banks at one address, so four
records are read per cycle with no bank conflict. Both pointers count
words. The read side frees a word to the write side once its four records
have entered the record window, so the read pointer that crosses moves by
at most one a cycle. Each pointer has one wrap bit above its address and
crosses to the other domain in Gray code through a four-stage
synchronizer. On the read side the fourth stage holds the write pointer
already converted to binary. The write side converts the read pointer back to binary in
one more register, so the list looks full one cycle longer, which is
safe. A bank never sees a read and a
write of one address in one cycle, since the write side writes only free
words and the read side reads only words whose write it has seen through the
synchronizer.

2.3 List write and gap repair
-----------------------------

The write side accepts a word while it is armed and the list has a free
word, if no repair is pending or the pending repair can be folded into
the word. A word that arrives while armed with the list full, or with a
repair pending that cannot be folded into it, is dropped. Its escapes and
deltas are added to a gap register of 33 bits. Each dropped word adds one
to the dropped-word count and sets the overflow flag. The kept level
vector holds the levels of the last transition of any word that the write
side has written or dropped, and is 0 while the write side is closed.

A repair is pending while the gap is not zero. Let U = gap / 4096 and
R = gap mod 4096 (integer division), and let F be the first record of the
offered word (bits 15 to 0). The repair is said to carry levels when a
word dropped since the gap was last 0 holds a transition. A repair that
carries no levels has a gap of whole units, since only transitions carry
a rest. When a word is offered and the list has a free word, the whole gap
is folded into F in these cases:

* U is 0 and F is a null, and F is written as the repair's tail, one
  transition of delta R with the kept levels;
* R is 0, the repair carries no levels and F is an escape whose units plus
  U are at most 15, and F is written with its units raised by U;
* R is 0, U is at most 15, the repair carries no levels and F is a null,
  and F is written as an escape of U units.

The word is then accepted like any other, no drop is counted, and the gap
is 0. In every other cycle with a repair pending and a free word in the
list, the write side writes one repair word, and a word offered in that
cycle is dropped. The repair word carries the gap plus the dropped word's
time, and its tail carries the kept levels after that word. Let U and R
now stand for that sum. The tail is one transition of delta R with the
kept levels if R is not 0, and otherwise two transitions of delta 2048
with the kept levels, U then being reduced by one. The repair word is:

* if the remaining U fits in the escapes that the word has room for beside
  the tail (U <= 45 with one tail record, U <= 30 with two): escapes of 15
  units each, the last one with the rest, then the tail, then nulls. The
  gap is then 0;
* otherwise escapes only, of 15 units each, the last with the rest, for
  min(U, 60) units in all. The gap is the sum less those units.

Timestamps after a repair are therefore exact, and the dropped transitions
themselves are lost. The levels of the last dropped transition hold from
the gap's end, or from 2,048 ticks before it where the tail is two
transitions, until the next transition written to the list: a fold that
writes no tail is taken only while the repair carries no levels, so the
levels from before the gap are then still the signal's. Disarming the
write side discards a pending repair.

A repair ends with a fold or with a repair word whose tail fits. With a
word offered in every cycle, each repair word still drops one word, but
the first repair word whose sum is at most 45 units and a rest, or 31
whole units, ends the repair, and the next word is accepted whatever
records it holds. A larger gap falls by 60 units a word less the time of
the word dropped beside it, so it shrinks as long as the words offered
carry less than 60 units each. Words of four escapes of 15 units keep it
as it is, and such words hold no transition.

The gap register holds up to 2^33 - 1 ticks (8.6 s at a 1 GHz sample
clock). A repair word never lets the gap grow, since it takes at least the
60 units that a dropped word can carry, or the whole sum. A word dropped
with the list full that brings the gap to 2^33 ticks or more therefore
loses the stream, since no repair could then rebuild the quad's time. The word is counted as dropped on the
write side (DROPPED, held from the loss, leaves it out, section 4.5), and
from the next cycle the write side is closed and its acquisition-alive flag
is low. The raster side takes the low flag as it takes an acquisition reset
(section 4.5): it discards its list and record window, sets LOST and
reports ``status_drained``. The flag rises again once the reader-alive flag
from the raster side has fallen, so the next start finds the write side as
after a reset, with an empty list and a gap of 0. A gap below 2^33 ticks is
repaired as above.

The quad that lost its stream closes no column until a stop, so it sends
none of the tiles that it has not finished, and the other quads are held
back once the drain has taken the tiles that every quad finished. The
capture ends only with a stop. Each quad then closes empty columns up to
the most advanced quad's tile as in every stop (section 4.4). As at an
acquisition reset, the lost quad keeps the columns that it closed before
it saw the loss, and its later columns, the one that was open included,
are empty at the level at the end of its last closed column, or, if it
closed none, at the level that the records it had consumed before
START_TIME left (0 if none). Its open column no longer holds the time
base, so ``status_tiles`` counts only the tiles into which it has written
a column. Every column of the capture therefore covers the same time in
all four quads.

2.4 Raster pipeline
-------------------

The raster side of a quad is a pipeline of five stages from the list read
to the tile write. Every stage ends in registers, and the only loop that
closes within one cycle is the close-and-advance decision, which is held
to the window, the comparator array, the merge and one register of the
column queue. The stages are listed below, numbered by the raster edge
after the list read at which their registers are written.

=====  ==================  ===================================================================
edge   stage               registers written
=====  ==================  ===================================================================
0      list read           the SRAM outputs, from a word address that stands in a register
1      fetch               fetched word, four records in list order
2      decode              decoded word: low time bits and carry of each record, the upper
                           time bits, levels and edges
3      window entry        window entries with their flags against b(c) to b(c+L)
4      compare and close   accumulators, boundaries, ``close_done``, column word
5      tile write          the tile SRAM, from ``close_done``, the write pointer and the
                           column word
=====  ==================  ===================================================================

List read. The write side writes whole words, so the read side reads one
word a cycle, pair 2j from bank 0 and pair 2j+1 from bank 1 at address j.
The word address stands in a register and drives both banks. A word that
the fetched register cannot take stays on the SRAM outputs, because
neither bank reads again until it is taken (the SRAMs keep their outputs
while not read). The read enables therefore follow the window's accept
decision of the same cycle: a word is read when the SRAM outputs are empty
or taken in that cycle. The list SRAM's clock-to-output is 6.6 ns at the
slow corner, so the fetched register takes the outputs with nothing but
wire between them.

Fetch and decode. The fetched register takes the SRAM outputs when it is
empty or its word moves on in that cycle, and the decode stage takes the
fetched word when its own register is empty or its word enters the window
in that cycle. The decode stage finds the records' types, forms the prefix
sums of their steps in carry-save form with one carry-propagate adder a
record, and adds them to the low 18 bits of the time of the last decoded
record. It registers each record's low 18 bits with the carry out of its
sum, the upper 15 bits and the upper bits plus one, and the levels after
each record and its edges. A record's upper bits are picked by its carry
behind the register. The running time is kept the same way, as low bits,
upper bits and a carry that is added in the next cycle, so the carry
chain ends at a register. Every decoded word enters the window, in order,
so the running time and level are exact. Only a reload of the read side
discards decoded words, and it happens only when the list is empty or the
stream is lost (section 4.5).

Window entry. The record window holds eight entries in a ring. Each entry
keeps the record's absolute time, levels, edges and L+1 flags, flag j being
set when the record has reached b(c+j). An entering record's flags are
each one compare of its registered time with a boundary register, against
b(c) to b(c+L) and, for a cycle with a close, against b(c+1) to b(c+L+1),
the close picking one set. At every close the flags of the entries already
held shift down by one and the new top flag compares the entry's time
with b(c+L+1), which also stands in a register.

The window takes the decoded word whole when it has room for it after
this cycle's consumption, that is, when the records it holds, less those
consumed in this cycle, and the word's four records together come to at
most eight. A word is never split and never turned away, so the read side
has no rewind. A window that does not take the word keeps at least five
records after its consumption, so it presents four in the next cycle. The
decoded register, the fetched register and the SRAM outputs hold the next
three words, and each moves on in the cycle in which the one ahead of it
does. A quad that was held back therefore resumes at four records per
cycle from its first cycle, and it keeps that rate while the list holds
words: a word enters the window in every cycle in which four records are
consumed, and one is read in the same cycle.

Compare and close. Each cycle the oldest four records in the window are
compared with b(c) to b(c+L) through their flags. The records below
b(c+L) form a prefix of the four and are consumed in that cycle. A record
below b(c) only updates the levels. The others enter the accumulators of
their columns. Column c closes when a consumed record, the time base or the
oldest record not yet consumed has reached b(c+1), and the tile it goes to
has room. The window then advances by one column: the boundaries,
accumulators and flags shift by one. Boundaries b(c) to b(c+L+1) stand in
registers and the next one is computed a cycle ahead, so no adder sits in
the loop. These paths are single-cycle paths and carry no timing
exception.

The close acts in its own cycle only on the window, the boundaries, the
flags of incoming records, the merge, the closed-column state of the
comparator array and the registers of the column queue and the control
that take its outcome: ``close_done``, the column word, and the room and
flush-target registers described below. Everything else follows
``close_done`` a cycle later: the tile write, the write pointer and tile
select, the full flags, the tile counts and the CLOSED counter.

The room for a close and the flush's target test come from registers
alone. In each cycle the tile state of the next cycle is formed for both
outcomes of this cycle's close, with a close to a tile's last address
moving the next close to the other tile and a last drain read freeing its
tile, and the room for the next close is registered for both. The flush's
test of its target is registered the same way. In the next cycle
``close_done`` picks one value of each. A tile change therefore costs no
column when the other tile is free, and the close gate reads no logic in
strip B. The drain may take a tile from the cycle in which its last
column is written, since its first read is registered at the edge that
writes that column, so a tile is freed in time for the close that follows
a full tile of the other. The column word register is loaded in every
cycle of a capture from the oldest accumulator as updated in that cycle,
so the decision does not reach its clock gate, and it holds the closed
column for the write that follows.

Strip A holds every stage from the list read to the column word and
``close_done``. The column word, ``close_done``, the compare enable and
the room and flush-target registers are placed in rows at strip A's south
edge above the merge and held there through global placement, since the
placer otherwise draws them to the tiles' pins and the tile state in
strip B, and the close gate with them. Strip B and the tiles receive registers only: the tile
ports are formed from ``close_done``, the write pointer and the column word
by one gate level, and the status unit counts from ``close_done`` and from
a register of the records that each cycle took into the window.

Each family of paths below was short at sign-off in runs r24 and r28 or
led in a trial of run r29. Sign-off has read 0.35 to 0.5 ns below the
tree stage on every run, so each is aimed at +0.5 ns or more after the
clock tree (placement estimate, scan, clock gates, on-chip variation and
uncertainty in) and at positive slack on the global routes read with the
wire values fitted to sign-off's extraction. The table gives the path,
the wire that it must cross and the worst slack of each family at the
slow corner with ``LOOKAHEAD`` 5 in run r30, measured by
``flow/lib/families.tcl`` on the registers' data pins. The merge and the
room registers come closest to the aims on the global routes, and the
room registers stay 0.02 ns short of +0.4 ns after the tree.

===================  ===============================================  ==========  =========  =========
family               path                                             wire        tree (ns)  GR (ns)
===================  ===============================================  ==========  =========  =========
window flags         decoded time and boundary registers, 33-bit      strip A     +0.940     +0.522
                     compare, the close's select, entry flag
window entries       decoded word, entry select, entry clock gate     strip A     +3.350     +2.731
                     enabled by the accept decision
merge accumulators   presented flags and times, consumed prefix,      strip A     +0.742     +0.148
                     16-bit offset, first and last select, close
column word          the oldest accumulator as updated in the cycle   strip A     +1.080     +0.448
close loop           presented flags, reached flags, close decision,  strip A     +2.109     +1.687
                     boundary select, reached flags
decode stage         fetched word, step decode, carry-save prefix     strip A     +1.287     +0.808
                     sums, 18-bit carry, decoded register
fetched word         list SRAM outputs (6.6 ns clock-to-output) to    strip A     +0.860     +0.746
                     the fetched register, read pointer
room and flush       tile state and last drain read, next state of    strip B to  +0.384     +0.063
registers            both outcomes, registers in strip A              strip A
status counters      accepted-word and ``close_done`` registers,      strip A to  +1.229     +0.648
and copies           32-bit add, counter; counter to copy             strip B
control              state decode into the compare enable             side to A   +1.039     +0.507
===================  ===============================================  ==========  =========  =========

The dropped-word count is cleared on the acquisition side only by an
acquisition reset (section 4.5). At a start the raster side records the
synchronized count, and the counter DROPPED reports the count less that
base. CONSUMED counts records as they enter the window, and CLOSED counts
a column one cycle after it closes.

2.5 Close latency
-----------------

From the list read of the record that closes column c to the write of
column c into its tile takes at most 8 raster cycles when the quad is not
held back. With the stages of section 2.4, a record read at edge 0 closes
its column at edge 4 and the column is written at edge 5. A word whose
four records lie in four new columns closes them at edges 4 to 7, one per
cycle, and the last is written at edge 8. A record that lies L - 1
columns after the open column when it is consumed closes L columns at
edges 4 to L + 3, so the bound is L + 3 cycles, and ``LOOKAHEAD`` is at
most 5.

Held back means that both tiles are full and waiting for the drain, or
that records are waiting in the list, in the read stages or in the record
window because columns close at one per cycle. A record ``LOOKAHEAD``
columns or more after the open column waits in the window in this way, so the bound holds for the first column that it closes, and each
further column follows one cycle later. In both cases each column follows
one cycle after the one before. An assertion in the RTL holds the bound,
counting only the cycles in which no record waits in the window,
presented or behind the presented four, and no close waits for a tile (a
word waits in the read stages only in such a cycle), and the
close-latency harness measures it.

2.6 Tiles and drain port
------------------------

Closed column k of a capture is written to address k mod 512 of the
accumulating tile. Tile A takes the first 512 columns, tile B the next,
and so on alternately. After address 511 the quad continues in the other
tile if it is free, and otherwise closes no column until it is.

As soon as a tile is full, the drain port reads it from address 0 to 511
into a short prefetch queue and sends the words to the top over the drain
port. The tile is free again once its last address has been read. The
quad therefore never waits for a tile while the top takes one word per
cycle, and sustains one column per cycle across tile changes.

A flush (section 4.4) fills the rest of the last tile with empty columns,
so only whole tiles are drained.

3 Top architecture
==================

3.1 Units
---------

The units of the top level are listed below.

==================  ==========  ======================================================================
unit                clock       function
==================  ==========  ======================================================================
register port       clk_reg     req/ack slave, register file, counter copies for reading
crossings           all         RUN, configuration, snapshot handshake, status, reset synchronizers
capture control     clk_raster  start, stop and flush sequencing, cycle counter, snapshot
arm                 clk_acq     ``rec_armed``, common to the four quads
drain               clk_raster  a receive queue per quad, lockstep pop, bus decode, column number
output buffer       clk_raster  column word queue, ``col_valid``/``col_ready``
==================  ==========  ======================================================================

3.2 Drain and output buffer
---------------------------

The drain keeps a receive queue of four words per quad and holds
``drain_ready`` to each quad high while its queue has room for the words
that can still arrive. When every queue holds a word and the output buffer
has room, it pops one word from each, decodes the bus states, adds the
column number and writes the column word into the output buffer. A quad
that is ahead therefore waits for the drain, never for the other quads.
The output buffer is a queue of four column words; ``col_valid`` is its
non-empty flag, registered.

3.3 Capture control
-------------------

The capture control runs on the raster clock. A start, taken when the block
is idle, loads the configuration into the quads' ``cfg_*`` ports, raises
``cfg_run``, waits for the quads to set their read pointers, and then arms
the write sides through the acquisition domain. A stop disarms the write
sides, lowers ``cfg_run``, raises ``cfg_flush_go`` and keeps
``cfg_flush_target`` at the largest ``status_tiles`` of the four quads
while the quads drain their lists. The quads are never more than three
tiles apart (section 4.4), so the largest is taken modulo 8: it is the
value that no other quad is ahead of by 1 to 3. Once every quad reports
``status_drained`` the target no longer moves, and the control waits until
every quad reports ``status_flushed``, the drain has popped the target's
number of tiles from every quad, and the output buffer is empty. RUNNING
then falls. A quad reports ``status_flushed`` only once both of its tiles
have been read and its prefetch queue has sent its last word.

A stop that is requested before the write sides are armed takes effect
once they are: a request half way through the arm handshake could open the
write sides for a cycle after the quads had taken them as closed.

The control's copies of the quads' status (tile count, drained, flushed,
overflow and lost) load the cleared values at the start edge and the three
raster edges after it. A quad clears its flags two edges after the start
edge and its tile count three edges after it, so from the fourth edge the
copies hold each quad's own status of the new capture, and no decision
uses a quad's status from before its start. A stop right after a start
therefore flushes to a tile count of 0. The RUNNING flag to the STATUS
synchronizers rises two raster cycles after the copies of LOST and
OVERFLOW are cleared. Each flag has its own synchronizer, bounded to 8.0
ns, so a STATUS read that shows RUNNING of a new capture shows that
capture's LOST and OVERFLOW.

The target follows the quads while they drain because a quad that is held
back by two full tiles drains its list only after a quad behind it has
finished a tile. A quad that has drained therefore closes empty columns up
to the tile that the most advanced quad has begun, and follows it tile by
tile.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The three clocks are independent of each other. Their SDC names are the
port names.

==========  =========  ===========  ===========================================================
clock       frequency  period (ns)  domain
==========  =========  ===========  ===========================================================
clk_raster  118 MHz    8.474        list read to output buffer, both levels
clk_acq     100 MHz    10.0         list write and arm
clk_reg     50 MHz     20.0         register port, top only
==========  =========  ===========  ===========================================================

``clk_raster`` runs at 118 MHz, ``clk_reg`` at up to 50 MHz and ``clk_acq``
at 60 to 100 MHz. The lower bound comes from the write side's open flag,
which changes one acquisition period after the edge that decides it and
crosses within 8.0 ns, so it lags by up to one ``clk_acq`` period plus
8 ns. That lag must fit in three raster cycles (25.4 ns) at both ends of a
capture. At a stop, three of the six closed cycles (section 4.4) cover it,
beside two for the write pointer's further stages and one for a late
first stage. At a start, a stop that was requested before arming checks
the closed cycles three raster cycles after the top has seen ``rec_armed``
rise, and the quad must have seen its write side open by then. A period
of 16.7 ns leaves 0.7 ns of the 25.4 ns for the first stage's setup.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the wrapper
``dcr_clock_gate``, with the test enable driven by ``scan_en | test_mode``.

4.2 Modes
---------

In the mode ``func``, ``test_mode`` and ``scan_en`` are 0. In the mode
``shift``, both are 1 and every clock runs at 25 MHz (40 ns). Setup
uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes, with 5%
on-chip variation on cells and nets.

4.3 Crossings
-------------

Every signal that crosses between clocks is listed below. Each is
constrained by ``set_max_delay -ignore_clock_latency`` of at most 8.0 ns
with its hold check cut.

==================================  ===============  =================================================
signal                              from, to         scheme
==================================  ===============  =================================================
list write pointer (Gray)           acq, raster      four-stage synchronizer, binary in the fourth
list read pointer (Gray)            raster, acq      four-stage synchronizer
dropped-word count (Gray)           acq, raster      two-stage synchronizer
write side open, overflow           acq, raster      two-stage synchronizer
reader alive                        raster, acq      two-stage synchronizer
acquisition alive (reset, gap)      acq, raster      two-stage synchronizer
arm request                         raster, acq      two-stage synchronizer (top)
arm acknowledge                     acq, raster      two-stage synchronizer (top)
RUN, snapshot request               reg, raster      two-stage synchronizer
snapshot acknowledge, RUNNING       raster, reg      two-stage synchronizer
configuration                       reg, raster      held from the write that raises RUN, kept through
                                                     a register reset; taken at the synchronized start
counter copies                      raster, reg      held; read after the snapshot acknowledge
status flags                        raster, reg      two-stage synchronizer each
==================================  ===============  =================================================

The flag that tells one side to stop using the other side's pointer
crosses through two stages, and the pointer through four. A reset that
changes a pointer in one step is seen by the other side no later than the
changed pointer bits, even when the flag's path is up to 15 ns slower than
the pointer's (a reset tree of up to 4.0 ns and a crossing of up to 8.0 ns
against a fast pointer path) and its first stage resolves late. A fetch
that the changed pointer starts in the cycle in which the flag arrives is
cancelled with the reads in flight. The acquisition reset's flag crosses
within 3.0 ns, so it reaches the raster side at most one raster period
after the cleared dropped-word count, and one more with a late first
stage. The count crosses through two stages and is taken into its held
value three register stages later, which covers both (DR-30).

4.4 Start, stop and flush sequence
----------------------------------

A quad starts one cycle after the rising edge of ``cfg_run``, because its
configuration ports are registered, and its flush inputs likewise act one
cycle after they change. Its read pointers equal the synchronized write
pointer, which they follow in every cycle in which the quad does not
fetch, and the write side is not yet armed, so the list starts empty. It
clears its record window, accumulators and counters, loads
b(0) = START_TIME and the boundaries after it, and starts at tile A,
address 0.

When ``cfg_run`` falls, the write side stays open while ``cfg_arm`` is 1
and closes when ``cfg_arm`` falls. The top lowers ``cfg_run`` and its arm
request at the same raster edge. The quad keeps consuming until its write
side has been closed for six cycles, the list and window are empty and no
close of the time base is pending, and then reports ``status_drained``.
The write pointer can change one acquisition cycle after the open flag
falls, may cross up to 8 ns later than the flag and takes two stages more
than it, so fewer closed cycles could let the last word go unread (DR-29).
Flush closes start only after that, whatever ``cfg_flush_go`` says.
``status_tiles`` counts the tiles into which a column has been written,
plus the tile of the oldest open column when that column holds the time
base at address 0, so it is final once the quad has drained. While
``cfg_flush_go`` is 1 it closes columns, one per cycle as tiles allow,
until the number of tiles that it has finished equals ``cfg_flush_target``
modulo 8, and then reports ``status_flushed``. If the target moves on, it
closes again. A quad never finishes more tiles than the target, because
the target is the largest number of tiles begun. Since a quad that is
ahead waits for the drain, the quads are at most two tiles apart. A quad
that lost its stream stops counting the tile that holds only its open
column (section 2.3), so the others can be three tiles ahead of it. Three
bits of tile count suffice for that, since the largest modulo 8 is
ambiguous only at four.

4.5 Resets
----------

Each domain's reset is asserted asynchronously and released through a
synchronizer in the top. Only the logic of the reset's own domain is reset
asynchronously. The other domain learns of it through a synchronizer and
acts synchronously, so that no register of a running domain changes
asynchronously.

While ``test_mode`` is 1, each reset synchronizer passes its reset pin
straight through, so that a value shifted through its stages never resets
a chain.

A quad's reset pins are bounded like crossings, by
``set_max_delay -ignore_clock_latency`` of 4.0 ns from the pin with the
hold check cut: the top's synchronizer output and its route to the quad
take up to about 3 ns of the 8.474 ns raster period. The flow builds each
quad reset's fanout as a buffer tree by location (fanout 8, sg13g2_buf_4
at the registers, then sg13g2_buf_8 and sg13g2_buf_16) in place of the
resizer's buffer chains.

The effect of each reset alone is given in the interface document,
section 3, with the cycle in which a quad sees an acquisition reset. In a
quad, an acquisition reset clears the write side, its pointer, the gap and
the dropped-word count. The raster side sees it through its synchronizer
at least one cycle before the pointer. If a capture is running, every
quad sets LOST, except a quad that has already drained in a stop, with its
list and record window empty, which sends its columns unchanged. A quad
that sets LOST cancels every list read in flight in that cycle (issued
address, SRAM read and fetched register), clears its record window and
reports ``status_drained``. It
fetches no more until the next start. In every cycle without a fetch the
fetch and commit pointers follow the synchronized write pointer, so the
write side finds an empty list when it leaves reset, and no word written
before the reset is read again.

DROPPED is held from the cycle in which the quad sees the reset until the
next start, whether a capture is running or not. The count that crosses
falls to 0 in one step, and without the hold DROPPED would read 0 less the
base taken at the start. The next start takes the base again.

A gap of 2^33 ticks or more (section 2.3) lowers the same flag on the
acquisition side without a reset. The raster side acts as above, and the
write pointer and the dropped-word count are kept. DROPPED is held in the
same way, from the cycle in which the quad sees the low flag. The word
that lost the stream is counted one acquisition cycle after it is dropped,
and its count passes two synchronizer stages and three registers on the
raster side while the flag passes two stages, so DROPPED never includes
it. A word offered in a ``clk_acq`` cycle that ends at least 100 ns before
the cycle in which that word is offered is included.

A raster reset clears the read side and the reader-alive flag. The write
side sees that flag fall before any pointer bit and drops every word until
the raster side is out of reset and armed again. DROPPED reads 0 until the
next start.

5 Floorplan and clocking
========================

5.1 Outline
-----------

The block is a 2:1 rectangle. The four quads stand in a row along the north
edge, all R0, and the top's logic fills a strip along the south edge. The
outline was fixed at RTL freeze from the cell area that run r09 measured
after the clock tree and routing, and is given below.

========================  ==================================================================
item                      size and reason
========================  ==================================================================
quad width                870.72 um: the 784.48 um tile plus an 86 um side region, on the
                          0.48 um site grid
quad height               1,568.70 um: the macro stack with its halos, plus 185 strip rows
                          (153 in strip A, 32 in strip B) for 376,730 um2 of routed cells
                          at 52% (296,638 um2 synthesized, times 1.27 for scan, the clock
                          tree and repair)
channels between quads    30.24 um, plain (no cells)
north margin              36.90 um, 8 rows for port buffers and clock trunk buffers
die width                 3,604.32 um: four quads, three channels and two 15.36 um edges
die height                1,802.16 um, half the width (die area 6.496 mm2)
south strip               196.56 um, 50 rows, the rest of the height
========================  ==================================================================

The routed quad of run r09 holds 377,651 um2 of cells on 723,659 um2 of
rows, 52.2%. Release 1.3's smaller clock trees grow the placed cell area
without buffers by 1.238 to the routed area (run r35), where release 1.0's
grew the synthesized area by 1.27. The floorplan check holds the placement
to the 52% target over that growth, within one point.

Partition origins lie on a 15.12 um grid in y, the least common multiple
of the 3.78 um row and of 1.68 um, four Metal5 tracks, so that every
partition's reserved Metal5 tracks fall on the top's.

5.2 Quad stack
--------------

Macros keep their pins on one edge and block Metal1 to Metal4. A vertical
bus can therefore pass a macro only beside it, and each quad is a stack
with an east side region for vertical buses. The stack from north to south
is listed below.

==============  ===========  =============================================================
stack           orientation  contents
==============  ===========  =============================================================
list bank 0     R0           pins south
strip A                      list write and read, decoder, window, comparators, merge,
                             column queue
list bank 1     MX           pins north
tile A          R0           pins south
strip B                      tile write, tile read, drain port, status
tile B          MX           pins north
==============  ===========  =============================================================

The quad's port budgets follow from where its partners stand, and are
given below. Raster-domain ports meet registers of the top in the south
strip, about 1.3 mm away: the top's clock-to-output and a buffered wire of
that length take about 2 ns at the slow corner, so 3.0 ns is left outside
the quad and 5.2 ns inside, less uncertainty. The record port is a
feedthrough of the top's own port, budgeted 4.5 ns there, plus the port
buffer and a short wire in the north margin.

====================  ==========  ==========  ===========  =========================================
ports                 clock       input (ns)  output (ns)  reason
====================  ==========  ==========  ===========  =========================================
rec_valid, rec_data   clk_acq     5.0                      top port at 4.5 ns, buffer, north margin
cfg_arm               clk_acq     4.0                      top register in the north margin
scan_in, scan_out     each        50%         50%          chains joined at the top's east edge
all others            clk_raster  3.0         3.0          top registers in the south strip
all, mode shift       each        10.0        10.0         the top's shift budget
====================  ==========  ==========  ===========  =========================================

Every input of the quad reaches a register or a clock gate through at most
a few gates, except the asynchronous resets, so that the budgets above hold
with margin. ``drain_ready`` reaches ``drain_valid`` and the tile read
through a short path, because ``drain_valid`` may follow any cycle with
``drain_ready`` at 1.

The east side region carries ``rec_data`` from the north edge down to
strip A, the closed columns down to strip B and ``drain_data`` to the south
edge, on Metal2 and Metal4. The quad's clock pins and record pins lie on
the north edge over the side region, at the same offset in every quad. The
other pins, about 180, share the 86 um of south edge beside tile B on
Metal2 and Metal4 at one-track spacing.

5.3 Tracks and manufacturability rules
--------------------------------------

One track script serves both levels. It places Metal1, Metal3 and Metal5
tracks on a 0.42 um pitch in y and Metal2 and Metal4 tracks on a 0.48 um
pitch in x, from the die origin. Every fourth Metal5 track, 1.68 um apart
and counted from the die origin, is reserved for the chip's
acquisition-to-display routes and is blocked over the whole outline for
signals, straps and pins. A Metal5 strap fits between two reserved tracks
only up to 1.0 um wide.

Clock trunk nets, from the clock pin to each partition's clock pin and to
each first branching cell, are routed on Metal4 and Metal5 only. The flow
draws them just before detailed routing, as Metal5 runs and Metal4 drops
with one via stack from Metal1 to Metal4 at each cell pin, and keeps them
as fixed wiring. A trunk cell whose pin lies under a power stripe is moved
along its row before global routing until the pin can be reached. Every cell
with five or more signal pins, scan flip-flops included, has one site of
padding on each side. A rule check on both routed databases reports each of
the three rules.

5.4 Clock structure
-------------------

``clk_raster`` enters at the northwest corner. A trunk on Metal4 and Metal5
runs east along the north margin to a tap above the centre channel and
branches as an H to the four quads' clock pins, so every quad sees the
same trunk length. A second branch runs down the centre channel to the
south strip's own tree. ``clk_acq`` has the same kind of trunk to the
quads, and ``clk_reg`` has a tree of its own at the west end of the south
strip. The raster clock's insertion delay from the pin is at most 5.1 ns
and its skew at most 0.7 ns over every raster register of the chip,
measured flat with the quads' own trees.

Release 1.3 keeps the trunks and rebuilds the trees below them for power.
The chip balances its own raster tree against the block's flat insertion
delay of 3.490 ns, and the top's port budgets count from the mean arrivals
at its registers (``clk_raster`` 3.174 ns, ``clk_acq`` 2.539 ns,
``clk_reg`` 0.989 ns at the slow corner, run r33). Each of these figures
must stay within 0.05 ns, so the delay that smaller buffers add is taken
out of the depth of the gated branches and out of the delay buffers, and
the top's balance keeps its registers where release 1.2 had them.

5.4.1 Tree loads
~~~~~~~~~~~~~~~~

A leaf drives at most 8 sinks, the fanout limit of the kit's Liberty,
which binds clock nets too. The loads that set the buffer sizes are listed
below, at the typical corner, where the clock slew at a register's clock
pin must stay within 150 ps.

===========================  ==============================================================
load                         figure
===========================  ==============================================================
scan flip-flop clock pin     2.9 fF
leaf net                     8 clock pins and up to about 100 um of wire, the cluster
                             diameter, about 40 fF in all
x4 buffer                    3.7 fF input, drives a leaf net within the slew limit, with a
                             quarter of the x16 buffer's internal energy
x8 buffer                    8.6 fF input, drives up to 8 buffer inputs over 150 um
                             between tree levels
x16 buffer                   17.0 fF input, drives the trunk segments and each tree's
                             root net
===========================  ==============================================================

5.4.2 Quad trees
~~~~~~~~~~~~~~~~

A quad holds 2,669 flip-flops, 36 clock gates and four SRAM clock pins.
The tree builder of release 1.2 gave every level an x16 buffer and built
an H-tree below each clock gate, so a gate with 64 registers had 25
buffers where 9 serve. Its trees are rebuilt as follows.

==============================  ===========================================================
part                            tree
==============================  ===========================================================
ports' own trees                the tree builder from the clock pins, root x16, tree
                                levels x8, leaves x4, clusters of 8 within 100 um, buffers
                                at most 150 um apart
clock gates                     sinks of the ports' trees, clustered by four within 100 um
                                so that no gate hangs on a leaf net that spans the quad
busy gated branches             a gate that passes at least 45% of the clock's edges on the
                                workload and drives at most 100 registers gets a compact
                                tree: one x8 driver after the gate and x4 leaves of at most
                                8 registers grouped by location
other gated branches            the tree builder, sized as the ports' trees; a gate under
                                25% of the clock's edges keeps x16 buffers throughout
SRAM clock pins                 off the tree while it is built, then each on the nearest
                                ungated leaf net of its clock
gate alignment                  each gate moves up its tree until its registers are clocked
                                at most 0.1 ns after their reference, the mean of the
                                registers that feed their data pins held within 0.1 ns of
                                the clock's ungated registers, and until its latest
                                register lies inside the tree window; a branch more than
                                0.15 ns before its reference gets delay cells of about
                                0.23 ns ahead of the gate; a moved gate hangs on an x8 tap
                                placed at the upper net's driver; a late branch gives back
                                a delay cell before it moves; the gates are aligned in two
                                passes
snapshot gate                   moves up until the snapshot copies are clocked at most 0.1
                                ns after the counters that they copy
registers on tree nets          a register that the tree builder hangs on a net of the
                                tree's upper levels, beside the next level's buffers or
                                gates, gets an x4 leaf of its own, so that every register
                                sits at the depth of a leaf
leaf floor                      a raster leaf whose earliest register lies under 1.60 ns of
                                the clock pin at the slow corner after alignment gets a
                                delay cell ahead of its driver, the longest of 0.23 and
                                0.10 ns that the shortfall needs
tree window                     at the tree stage the quad's raster registers must lie within
                                1.58 to 2.18 ns of the clock pin at the slow corner, or the
                                stage fails
==============================  ===========================================================

A branch clocked with the registers that feed it keeps the data paths into
it balanced, and the band around the ungated registers keeps a chain of
branches (the drain's capture, queue and output registers) from drifting
late one after the other. One level of the tree builder's gate tree is
0.3 to 0.5 ns at the slow corner, so the alignment's delay cells are the
only way to place a branch between two levels. They stand ahead of the
gate and toggle at every clock edge, and the power estimate counts them.
A branch can meet the 0.1 ns rule and still reach past the tree window,
since the rule takes the mean of its registers against a reference that
may itself be late, so the alignment also holds each branch's latest
register inside the window. A gate that moves loads the tree above other
branches and moves the reference of the branches that it feeds, so a
second pass aligns again the branches that the first one shifted. A gate
connected straight to an upper net brings the wire from that net's
driver to the gate, which can be a few hundred um, and the gates moved in
the first pass made every branch below them later: in run r48 the
window's branches read 0.65 ns late in the second pass with no upper net
left with a load to spare. The moved gate therefore hangs on a tap buffer
at the upper net's driver, so the upper net takes only a short stub. The tree window follows from
release 1.2, whose quad read 1.50 to 2.06 ns at the tree stage. Flat, its
earliest register stood at 2.85 ns and its latest at about 3.37 ns, under
the top's latest at 3.49 ns. A quad register 0.17 ns later than release
1.2's latest moves the flat insertion delay past 3.54 ns, and one 0.06 ns
earlier than its earliest takes the flat skew past 0.7 ns. The window first
stood at 1.48 ns, about 0.05 ns inside release 1.2's earliest register.
In run r36 the tree stage read 1.602 ns at its earliest register, inside
that window, yet after routing that register, u_window.accepted_word_reg,
was the quad's earliest by 0.12 ns against release 1.2 and the flat skew
read 0.733 ns. The tree builder had hung it and two more registers on a
net of the tree's fourth level, a level above the leaves. The routed
quad's register arrivals beside its slow view began 0.41 ns under the
tree stage's earliest, where release 1.2's began about 0.2 ns under it. Those registers now get leaves of their own,
and the window's lower bound and the leaf floor rise by 0.1 ns to keep
the margin that the estimate lacks.

The quiet branches keep their x16 buffers because the routed quad must
stay within a point of its 52% utilization, which bounds the buffer area
that the trees can give back (section 5.1). Their gates pass the window
entries, the drain queues, the second drain capture, the snapshot and the
width register, under a quarter of the edges, so that area costs little
power, while the compact trees of the busy branches and the smaller
buffers of the ports' trees give back the most power for each square
micron. The workload's share of edges through each gate is taken from
sign-off's power check of run r33 and is listed in the flow's clock
script.

5.4.3 Top trees
~~~~~~~~~~~~~~~

The trunks, their x16 buffers, the H to the quads' clock pins and the
branch down the centre channel stay as release 1.2 built them. Below the
strip's root the top holds 2,487 raster flip-flops, 2,058 of them behind
clock gates, 6 acquisition and 164 register-clock flip-flops, and 27
clock gates (release 1.2's netlist). The tree builder builds the strip's
trees as in release 1.2, with x16 buffers at every level; the flow then
sizes them (run r38):

- Leaves first, each buffer below the trunks takes the smallest size
  whose loads see at most 0.150 ns of clock slew at the slow corner, with
  the tree's wires estimated on Metal2 and Metal3, where they route. The
  limit is 150 ps at typical. Only leaves take an x4; a level above takes
  at least an x8, since x4 levels made the raster branch 0.19 ns later
  than its balance can correct (a late branch cannot be balanced).
- The branches behind a gate that opens in at most 10% of its clock's
  edges on the workload and whose registers reach within 0.05 ns of the
  clock's latest register, on the tree stage's estimate before sizing,
  keep x8 and x16 buffers: the output entries (7%) and the snapshot
  copies (1%). The register clock's two gated branches keep them in any
  case: sized, the held-data branch took that clock's routed mean to
  1.045 ns in run r49. Sized like the rest they were the top's latest registers,
  0.149 ns past the raster mean against 0.107 ns with release 1.2's trees
  (run r37), and the latest register sets the chip's insertion delay and
  skew.
- The tree builder hangs every gate on a leaf of the strip's tree and
  builds the gate's own tree below it, five levels deep for an output
  entry's 146 registers, so the largest gated branches come a subtree
  after the ungated registers. A raster or acquisition gate whose
  registers reach more than 0.100 ns past their clock's mean is moved up
  the strip's tree onto an x8 tap buffer beside the upper level's driver,
  never above the strip's root, until its registers come within the
  bound. The bound is on the midpoint of early and late arrival at the
  slow corner (0.105 ns in late arrival), on the tree stage's estimate. A
  level is 0.17 to 0.34 ns here, so a branch that lands more than
  0.15 ns before the mean gets up to three delay cells
  (``sg13g2_dlygate4sd1_1``) ahead of its gate. Each move lowers the
  mean, so the passes repeat against the new mean while a gate moves (at
  most four), and a branch still past the bound is listed in the stage's
  log. The moved branches give up the setup time that their late clock
  lent to the paths into them, which the repair after global routing
  takes up.
- The x8 buffers above the leaves of the ports' own trees then take an
  x4, leaves' parents first, while the raster branch stays at least
  0.02 ns short of its wanted delay and the latest register within
  0.110 ns of the mean (late arrival).
- A gated branch whose registers begin more than 0.263 ns before its
  clock's mean (release 1.2's distance) gets the smallest cell ahead of
  its gate that lifts it to that bound. In run r51 the snapshot's cycle
  counter, 32 registers, took an x4.

The quad's tree plan was tried at the top in run r35: x4 leaves and x8
levels under x16 roots, compact trees for every gate that passes at least
5% of its clock's edges, and gates aligned with their sources. It read
9.22 mW of the top's own power, but x4 leaves sized on the trunks' Metal4
and Metal5 wire values over the strip's sparse registers read 383 ps of
clock slew at typical, and the compact receive branches came 0.3 ns later
than the tree stage estimated. The flat skew reached 1.099 ns.

The strip's raster and acquisition registers are balanced behind the
quads' clock pins by cells ahead of the strip's root. Each round inserts
one cell, tries it in seven sizes (x16, x8, x4 and x2 buffers and three
delay cells) and keeps the size that leaves the branch nearest its wanted
delay without passing it by more than 0.01 ns; every placed cell is then
tried again in each size. The balance asks for 1.094 ns on ``clk_acq``
and 1.650 ns on ``clk_raster``. Release 1.2's tree stage reached 1.071
and 1.635 ns, and the wanted delays have been set again from each routed
trial since. Run r49's placement routed both branches shorter than the
estimate, so both delays were raised, and run r51 met the three mean goals
(3.201, 2.522 and 0.992 ns), but its own raster registers spread 0.49 ns
past their mean, set by the output entries, and flat timing read an
insertion delay of 3.691 ns and a skew of 0.821 ns (DR-80). With the late
gated branches moved up the tree, a trial on run r51's placement read the
raster registers from 3.219 to 3.476 ns at global route (mean 3.334 ns,
against 3.050 to 3.746 ns and 3.417 ns in run r51), about 0.05 ns under
the goal's centre, so the raster delay was raised from 1.618 ns.

The tree stage's balance rests on the placement estimate, and the
routed trees of a placement can land far from it: run r53's tree stage
reached 1.646 ns of the 1.650 ns wanted, yet its raster registers read a
mean of 3.460 ns at global route, where the trial above, at 1.634 ns,
read 3.382 ns. The top's timing ECO therefore sizes the balance cells
again on sign-off's extraction of the routed top, on which it reads the
mean as sign-off's own measure does (run r51: 3.2002 against
3.2013 ns). Every own register lies below the strip's root, so a trial
size is judged by the move of the root's output. Each balance cell in
turn tries the seven sizes in place, twice over, and a size is kept when
it comes at least 0.001 ns nearer than the one before. The mark is the
mean arrival at the top's own registers nearest release 1.2's (3.174 ns
raster, 2.539 ns acquisition) and, for the raster clock, the latest
late arrival at the top's own registers nearest 3.490 ns, whichever
lies further from its mark. On run r53's routed top the sizing read
3.241 to 3.157 ns for the mean and 3.578 to 3.489 ns for the latest
register (estimates on the extraction from before the ECO's rerouting).
The ranking does not count the flat skew, whose earliest register lies
in a quad (DR-104).

The top's mean arrivals must stay within 0.05 ns of release 1.2's
(3.174 ns raster, 2.539 ns acquisition, 0.989 ns register clock), where
the chip's port budgets count from. The tree stage estimates the chip's insertion delay and skew
from the quads' clock pins and the routed quad's own register arrivals,
which the quad's view sessions write beside the views. The flat figures
are judged on the routed databases of both levels.

5.5 Power
---------

The quad's grid has Metal1 rails, Metal5 straps of at most 1.0 um between
reserved tracks over the SRAMs' Metal4 supply pins, and TopMetal1 straps,
which are its supply pins. The top adds TopMetal2 and joins the quads from
it. The static drop limit of 3% per rail is shared as 2.0% inside a quad
and 1.0% in the top, because the drops of the two levels add. The top is
fed at both ends of every TopMetal2 strap, where the chip's grid meets it.

6 Size
======

The planned sizes are 16,000 cells a quad and 5,000 for the top, about
69,000 in all. The top's plan was first 12,000 cells; it was corrected to
5,000 from the complete top's synthesis (4,952 cells in run r13). Cells
are counted in the flow's synthesis of each level, flattened, with the
buffers that ABC inserts removed. The counts below are those of the raster
pipeline of section 2.4 (run r30).

=========  ==========  ==============  ======================================
LOOKAHEAD  cells       cell area       cells over the rows after the tree
=========  ==========  ==============  ======================================
4          14,797      247,007 um2     51.3 %
5          16,283      264,971 um2     54.5 %
=========  ==========  ==============  ======================================

``LOOKAHEAD`` 5 comes nearest 16,000 cells, and the close latency allows
it (section 2.5). At 4 the system testbench, which consumes records four
columns ahead of the open column while both tiles are full, leaves the
last reached flag of the comparator array untested, and the top's mutant
draw then catches 25 of 30 mutants where sign-off asks for 26 (run r30).
``LOOKAHEAD`` is therefore 5. The outline was frozen at RTL freeze for
release 1.0's pipeline at 5, which the new one matches in area. Scan
insertion lets up to eight SRAM pins that are held constant share one tie
cell (155 tie cells in place of 931), and the routed quad of run r32
holds 21,899 cells of 390,087 um2, 52.90% of the core less macros and
halos, within a point of its 52% (section 5.1). Release 1.2 adds the gap
limit's eight cells to it and removes one tie cell as an ECO (run r33:
21,906 cells of 390,167 um2, 52.91%). Its RTL alone synthesizes to
16,526 cells, since the synthesis maps the whole quad anew. The top synthesizes to
4,952 cells (run r13). No logic was added to reach a planned size.

7 Spare cells and metal-only changes
====================================

Both levels carry spare cells, so that a fault found after first silicon
can be fixed by a change of the metal layers alone. Release 1.5 places
them with the design. The full flow builds each level from the RTL and
release 1.3's floorplan. The full islands, and the satellites of
the registers that the floorplan places, are placed after the power grid
and before global placement, and the other satellites between two runs
of global placement. Placement, scan, the clock trees and routing
therefore all work around the spare cells. The top is built against the
final quad's views.

The ports, pins, pin order and outline stay those of release 1.3.
Sign-off's frozen check holds them in the final database against the
level's own floorplan database (``2_floorplan.odb``), and
``make interface-release-1-3`` holds them against release 1.3's
floorplan, built from that release's commit.

Every cell moves with the new placement, so the clock interface of
section 5.4 is no longer kept by leaving the trees as they were. The
tree stage's controls act on arrivals estimated before routing, and these
miss the routed arrivals by far more than the interface allows (section
5.4.2). The quad's leaf floor and tree window and the top's wanted
branch delays (section 5.4.3) must therefore be set from the routed
register arrivals of a trial of both levels with the spare cells placed,
before the release is built.

7.1 Island contents
-------------------

A fix after first silicon most likely touches the close loop of the quad
(section 2.4), the capture control or the register port of the top, or
the drain. Such a fix is a missed condition (an inverter and a two-input
gate), a term added to a flag (an and-or-invert), a changed select (a
multiplexer) or one more cycle of state (a flip-flop). Every flip-flop of
the quad is an ``sg13g2_sdfrbpq_1``, and the top adds 57 of drive 2.
Full islands cover the whole level, and satellites stand beside the
registers of the close loop, the capture control and the register port.
Their cells are listed below.

==========  ========================  =========  ==========  =========  ==========  ========================================
role        cell                      top        top         quad       quad        use
                                      island     satellite   island     satellite
==========  ========================  =========  ==========  =========  ==========  ========================================
inv         sg13g2_inv_1              2          2           2          1           inversions, a constant 1 from a tie net
nand        sg13g2_nand2_1            2          1           1          1           two-input logic
nor         sg13g2_nor2_1             2          1           1                      two-input logic
aoi         sg13g2_a21oi_1            1          1           1                      a term added to a flag
mux         sg13g2_mux2_1             1                      1                      a changed select
buf         sg13g2_buf_8              1                      1                      a new net of more than about 150 um
leaf        sg13g2_buf_4              1                      1                      a new clock leaf
delay       sg13g2_dlygate4sd3_1      2                      2                      hold on new paths
flop        sg13g2_sdfrbpq_1          2          1           1          1           one more cycle of state
tie         sg13g2_tielo              8          3           4          2           the inputs beside it, at most 8
area        um2                       322.96     119.75      215.91     90.72
==========  ========================  =========  ==========  =========  ==========  ========================================

The quad's islands are smaller because its utilization limit leaves
about 6,000 um2 for spare cells (section 7.2), less than 24 islands of
the top's make-up would take alone (7,751 um2).

The cells stand in short units in a row, each with a tie cell of its own
between or beside the cells that it ties, so that a tie net spans only a
few tracks. Every input of a spare cell is on a tie net and every output
is left unconnected. A spare flip-flop has its clock, reset, scan enable,
data and scan data pins tied low, so it is held in reset and drives
nothing. Spare instances are named ``spare_i<n>_<role>`` in full islands
and ``spare_s<n>_<role>`` in satellites.

Sign-off's structure check needs no entry for them. Their outputs drive
no net and their inputs are driven by tie cells, so no net is undriven,
unread or driven twice (run r41).

7.2 Amount and placement
------------------------

Two bounds set where the spare cells stand.

- Every standard cell of a level lies within 150 um, in a straight line,
  of the centre of a full island, the mean of its cells' centres.
- Every listed register lies within 40 um, in Manhattan measure, of a
  spare flip-flop, a spare inverter and a spare two-input gate. The
  list is the quad's close-loop registers (entry flags and their selects,
  reached flags, the open column's state, ``close_done``, the room and
  force registers) and the top's capture control and register port.

Routed wires of the quad load their drivers by about 0.215 fF a micron
of Steiner length at the slow corner (``flow/dcr_quad/parasitics.tcl``,
fitted to sign-off's extraction), which is 1.6 to 2.0 ps a micron on an
x1 driver. A new net of 40 um there and 40 um back therefore adds 0.13
to 0.16 ns, more than the 0.096 ns between the quad's worst setup slack
(+0.120 ns) and its floor (+0.024 ns). A fix on the close loop's worst
paths therefore drives a new net from a spare cell rather than loading
an existing driver with it, and the ECO stage times every sink of a net
that it taps. The comparator array's 231 boundary registers are not
listed, since they only shift at a close and span about 380 by 470 um.

The islands take what the bounds need, not a set share of the area. The
spare step (``flow/stages/place_spares.tcl``) runs twice at each level,
as stage ``3_spares`` on the power stage's database and as stage
``4_spares`` after a first global placement. Its settings stand in each
level's ``spares.tcl`` and are listed below.

========================  ==================  ==================  ==========================================
setting                   quad                top                 use
========================  ==================  ==================  ==========================================
spare_cell_reach          150 um              150 um              the straight-line bound
spare_register_reach      40 um               40 um               the Manhattan bound
spare_margin              2.0 um              6.0 um              taken off 150 um by the islands' cover
spare_satellite_margin    1.0 um              6.0 um              taken off 40 um by the satellites
spare_cover_grid          10.08 um, every     10.08 um, every     row points that the islands cover
                          second row          second row
spare_check_grid          2.52 um, every      5.04 um, every      row points that the built islands are
                          row                 row                 checked and repaired against
spare_cell_grid           20.16 um, every     20.16 um, every     candidate centres of full islands
                          fourth row          fourth row
spare_grid_pitch, _rows   10.08 um, every     10.08 um, every     candidate centres of satellites
                          second row          second row
spare_islands_max         24                  64                  full islands at most
spare_move_islands        yes                 no                  full islands moved onto listed registers
spare_growth              1.241               none                netlist area to routed area
spare_estimate_limit      53.0%               none                routed utilization estimate at most
========================  ==================  ==================  ==========================================

A spare cell stands only on sites that no fixed cell or spare cell
takes, outside every macro halo (the SRAMs' in the quad, the quads' at
the top), every full placement blockage and, at the top, the trunk rows.
The trunk rows are the rows north of the quads at the indices where the
clock script puts the trunks' and leaves' buffers (``trunk_row`` and
``leaf_row``), and they are known from the floorplan on. A partial
blockage, such as the quad's side region, only limits the density of
global placement and is removed before legalization, so spare cells may
stand in it.

Full islands are placed first. The points to cover are the centres of
the sites of every standard-cell row, sampled on the cover grid, held
and reserved sites included, because the close registers that the
floorplan places, the port buffers and the tie cells of the SRAM pins
stand there. Candidate centres lie on the coarser candidate grid, where
the free sites within 25 um hold one island. A greedy cover takes the
first open point in a sweep across the level and, among the candidates
within the 150 um bound less the margin of it, the one that reaches the
most open points, until every point is reached. It is run plain and with
twelve sweep directions, and the cover that leaves the fewest points
open and then has the fewest islands is kept. The step fails on a point
that no candidate reaches and on more islands than the level allows.

An island's units take free sites near its centre, widest first, each
aimed at the point that brings the mean of the island's cells back to
the centre, so the cells land up to about 2.3 um off it. The built
islands are therefore checked against the finer check grid, every row,
whose points must lie within 150 um less half the grid's pitch and
0.5 um of an island's actual centre (148.24 um at the quad), since a
cell's centre lies within half the pitch of a check point in its row.
For a point left beyond, the three islands nearest it in turn try aims
on a grid of two sites and one row around their own, each judged by its
trial centre, and the aim that closes the point and leaves the fewest
check points open within 200 um is built. Where no island's move closes
the point, a new island goes to the candidate that reaches the most
points still open. The step fails if a check point is still open after
48 rounds, or on more islands than the level allows.

Satellites cover the 40 um bound where the full islands do not, and are
chosen against the positions that the listed registers keep. In the
first phase they serve the listed registers that the floorplan already
holds, the quad's close registers (section 2.4). A first global
placement then places the design around the fixed spare cells. In the
second phase every other listed register takes the nearest legal site to
its global-placement position, with the padding of section 5.3, and is
LOCKED there like the spare cells. Each listed register keeps a second
free site on its right, in both phases, because a register sized up in
place by repair grows to the right into its padding.

In each phase the quad first moves full islands onto the listed
registers (``spare_move_islands``), so that they serve both bounds and
fewer satellites are needed. Each round takes the candidate centre near
a register that lacks a fix kind at which an island brings the most such
registers within reach, at least two. It moves there a full island whose
check points, those that no other island covers, all lie within the
check reach less a further 3 um of it. Each island moves at most once.

Satellites then serve the listed registers that the spare cells so far
leave beyond the 40 um bound less the satellite margin. Each round tries
a satellite at every point of the satellite grid within reach of such a
register, where the free sites within 25 um hold one satellite, and
builds the one that brings the most of them within reach of every fix
kind that they lack (flip-flop, inverter and two-input gate). A register
that no satellite brings within the bound less the margin then takes one
that brings it within the bound itself, and is reported. The step fails
only if the spares leave it beyond the bound, since the listed registers,
LOCKED from this step and FIRM from the place stage on, no longer make
the moves that the margin allows for. In either
phase the step fails on a row point beyond 150 um of every full island's
centre.

Global placement then runs again with every spare cell and listed
register fixed, so that the rest of the design is placed around the
satellites. The close registers that the floorplan holds are released
for legalization, which keeps their padding. The place stage then holds
every listed register FIRM (``spare_hold_registers``), so that scan
insertion, the clock trees, hold repair and the timing ECO do not move
them.

Each unit of an island is placed in one row with a free site on each
side, and a cell with five or more signal pins keeps a free site on each
side within its unit, so the padding rule of section 5.3 holds for the
spare cells and for the design's cells beside them. Every spare cell is
LOCKED and marked do-not-touch, and every tie net is marked as well. The
supplies are connected before the mark is set, since the database
refuses a connection to a do-not-touch cell or net. The steps that
follow leave the spare cells as listed below.

==========================  ==================================================================
step                        spare cells
==========================  ==================================================================
global placement            fixed, the design is placed around them
repair, hold repair and     do-not-touch cells and nets are skipped, so no spare cell is
the timing ECO              resized or buffered, and ``repair_tie_fanout`` at the scan stage
                            leaves the spare tie nets as they are
detailed placement          fixed, the other cells are legalized around them at every stage
scan insertion              flip-flops named ``spare*`` are left out of the chains (section
                            7.4)
clock trees                 no spare clock pin is on a clock net, since each is tied low
metal-only ECO              the mark is taken off the cells and nets that a change rewires
                            (section 7.5)
==========================  ==================================================================

The quad's routed utilization with the spare cells counted must stay
inside its window of 52% plus or minus one point (section 5.1), on the
core less macros and halos, as the outline check counts it. The spare
area is fixed before placement, while the design's cells grow afterwards
by buffering, the clock trees, hold repair and the timing ECO. The step
therefore estimates the routed utilization as the netlist's
standard-cell area at the power stage times 1.241, plus the spare area,
and fails above 53.0%. The factor is the growth from the power stage to
the routed and repaired database in run r43 (304,884.5 um2 to 378,326.0
um2). The island phase stores the netlist area in the database and the
satellite phase reads it back, because the buffering of global
placement's timing-driven rounds varies from run to run. On the quad's
core less macros and halos, about 725,900 um2, the limit leaves about
6,360 um2 for spare cells. The 52.95% that the plan aimed at (DR-81)
leaves about 6,000 um2, less than the 22 to 23 full islands that cover
the rows (4,750 to 4,966 um2) and the 13 to 17 satellites that the
listed registers needed in stage trials (1,179 to 1,542 um2), so the
step's limit is the window's own. The estimate then carries no margin
for an error in the growth factor (DR-85), and the outline check judges
the routed quad. The top has no utilization window, and its step makes
no estimate.

Each round of the quad's timing ECO gives area back before its last hold
repair. A data buffer (``sg13g2_buf_4`` to ``sg13g2_buf_16``, clock nets,
spare cells and do-not-touch cells excepted) whose output has at least
2 ns of setup slack and 0.1 ns of hold slack is sized down one drive
step, and the step is kept only where the output still has 2 ns of setup
slack and no pin of its net slews over 0.5 ns at the slow corner. The
round fails if a slew or capacitance limit is missed that was met before
it. In run r47 the two rounds sized 802 buffers down and took 4,741 um2
off the routed quad, which then stood at 52.41% against an estimate of
52.87%. The estimate does not count this recovery, so it errs high.

``scripts/check_spares.tcl`` judges the island contents, the tie-off,
both bounds, the reserved areas and the fixed state (LOCKED and
do-not-touch) on the placed database (``5_place``) and after the clock
trees (``7_cts``). It runs from those stages' make recipes, and a miss
stops the make. ``make check-spares`` runs it again on the final
database, where it also judges the free connections of section 7.3,
which need the routed parasitics. Each run reports the island spread,
the farthest distance of a full island's cell from the island's centre.
The spare step reports the islands and satellites it placed, the spare
area, the farthest unit from its aim, the island spread, the farthest
row point from a full island's centre and the worst distance of each
fix kind to a listed register.

7.3 Free connections
--------------------

A metal-only change cannot add a buffer, and the trees stay as they
are. A spare flip-flop therefore needs a clock leaf with a load free
under the fanout limit of 8, and a reset net likewise. The spacing
check gives each island's distance to the nearest such net:

- an ungated leaf of each clock;
- a gated leaf of each busy gated branch;
- each reset net that reaches registers.

A leaf whose registers lie within 0.05 ns of the level's latest
register does not count, since a new load there moves the insertion
delay, nor does any ``clk_acq`` leaf of the top, whose mean arrival
had only 0.007 ns of room in release 1.3. Where no free leaf lies near, or a branch has none (the
quad's column and drain output gates), the island's x4 buffer becomes a
new leaf on a free load of the leaves' parent net or the gate's output,
and the new register is timed against the tree window of section 5.4.2
and the flat earliest and latest raster registers. A new leaf one stage
early costs hold, which the island's two delay cells cover at the fast
corner.

7.4 Tie-off and scan
--------------------

Spare flip-flops stay outside the scan chains. The scan chain check
counts a flip-flop named ``spare*`` on its own only while its clock,
reset, scan enable, data and scan data pins are tied and its output
drives nothing, and fails on any other flip-flop off a chain. A fix
that makes a spare flip-flop functional stitches it into a chain of its
own clock domain by metal: between two neighbouring members whose fast
clock arrivals lie within 0.1 ns of the spare's and whose outputs have
at least 0.15 ns of setup slack, since the stitch loads the earlier
member's output. Its scan enable and reset go to the domain's nets, and
the chain tables of the integration notes grow by one.

7.5 Metal-only change
---------------------

A metal-only change may alter connections, wires and vias on Metal1 and
above. It may not alter any instance's master, place or orientation, the
filler cells, any layer below Metal1 or the power grid. This flow adds no
metal fill, so no fill is taken out for a new wire.

A change is written as the connections of spare cells
(``eco/*.tcl``). The ECO stage (``flow/stages/metal_eco.tcl``) maps each
spare role that the change asks for onto the nearest unused spare of
that cell, by Manhattan distance from the logic that it connects to. It
frees the spare's inputs from their tie nets, connects them, rewires the
sinks that the change names, routes again only the nets whose pins
changed, with the clock trunks held, and times every changed path at
both corners and in both modes. An antenna violation fails the stage,
since a diode would be a new cell. The result is judged by sign-off with
a configuration of its own:

- ``frozen`` keeps ``base_layers``, ports, pins, pin order and outline
  against the base release's routed database;
- ``equiv`` compares the changed netlist with the changed RTL,
  resynthesized, and ``rtl`` with that RTL.

The project writes no layer comparison of its own. The stage is
rehearsed at both levels on a change that no release carries (section
7.6).

7.6 Rehearsal
-------------

The ECO stage is rehearsed at both levels on changes that no release
carries, each a patch in ``eco/`` with the same logic in spare cells.
The quad's lies in the close loop: a register on the boundaries' gated
clock records whether the last shift was a close and masks the forced
close that follows it. The top's lies in the capture control: a register
on the configuration's gated clock flips at every start, and CYCLES bit
31 carries its inverse. Each takes a spare flip-flop clocked from a
gated branch, an inverter and a two-input gate, and is visible at the
level's ports. ``make metal-eco-rehearsal`` runs the stage on the level's
routed database with spare cells and then sign-off with a configuration
of its own, with the quad's setup judged against its floor of +0.024 ns.
