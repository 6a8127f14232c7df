====================
luzern-dcr interface
====================

luzern-dcr is the digital timing rasterizer of the acquisition ASIC. It
takes four streams of transition records on the acquisition clock, one for
each channel quad, and sends one 146-bit column word per display column to
the compositor on the raster clock. A register port on its own clock starts
and stops captures, sets the column grid and reads counters. This document
gives everything that is seen at the ports of ``dcr_top`` and of the
partition ``dcr_quad``. The behaviour behind it is given in the
specification.

1 Top-level ports
=================

1.1 Port list
-------------

The ports of ``dcr_top`` are listed below. Every port is active high unless
its name ends in ``_n``.

================  =====  =====  ==========  ====================================================
port              dir    width  clock       function
================  =====  =====  ==========  ====================================================
clk_raster        in     1                  raster clock, 118 MHz
clk_acq           in     1                  acquisition clock, 100 MHz
clk_reg           in     1                  register clock, 50 MHz
rst_raster_n      in     1      async       raster domain reset
rst_acq_n         in     1      async       acquisition domain reset
rst_reg_n         in     1      async       register domain reset
rec0_valid        in     1      clk_acq     record word valid, quad 0
rec0_data         in     64     clk_acq     four records, quad 0
rec1_valid        in     1      clk_acq     quad 1
rec1_data         in     64     clk_acq     quad 1
rec2_valid        in     1      clk_acq     quad 2
rec2_data         in     64     clk_acq     quad 2
rec3_valid        in     1      clk_acq     quad 3
rec3_data         in     64     clk_acq     quad 3
rec_armed         out    1      clk_acq     the four streams are accepted from this cycle on
col_valid         out    1      clk_raster  column word valid
col_data          out    146    clk_raster  column word
col_ready         in     1      clk_raster  compositor accepts a column word
reg_req           in     1      clk_reg     register request
reg_we            in     1      clk_reg     write (1) or read (0)
reg_addr          in     8      clk_reg     register address
reg_wdata         in     32     clk_reg     write data
reg_ack           out    1      clk_reg     request done, one cycle
reg_rdata         out    32     clk_reg     read data, valid with reg_ack
scan_en           in     1                  scan shift enable
test_mode         in     1                  test mode
scan_in           in     20                 scan chain inputs
scan_out          out    20                 scan chain outputs
================  =====  =====  ==========  ====================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0 and
``scan_in`` is don't care. ``scan_out`` is then undefined and must not be
used.

1.2 Record write port
---------------------

Each quad has its own record port. A word is offered in every
``clk_acq`` cycle in which ``recQ_valid`` is 1. The port has no ready and
never stalls the front end. The front end keeps every stream advancing.
On a quiet quad it sends escapes as time passes, because the drain takes
columns from all four quads in lockstep.

A word holds four 16-bit records. Record 0 in bits [15:0] is the oldest,
record 3 in bits [63:48] the newest. Bits [15:12] of a record are the level
vector of the quad's channels 3 to 0 (bit 12 is channel 0), and bits [11:0]
are the delta, in ticks of the front end's sample clock, from the previous
record of the same stream. The record types are decoded as follows.

=========  ===========  ============================================================
delta      level field  meaning
=========  ===========  ============================================================
1 to 4095  any          transition: time advances by delta, levels are replaced
0          1 to 15      escape: time advances by field x 4096, levels are kept
0          0            null: no effect, pads a partly filled word
=========  ===========  ============================================================

A word is accepted, dropped or discarded, as follows.

* It is discarded, with no effect and no count, while ``rec_armed`` is 0,
  and while the raster side of the quad is not running a capture (during a
  raster reset, for example).
* It is dropped while the quad's record list is full, or while a gap repair
  is pending that its first record cannot take. Its records are lost, but
  its time is kept (section 2.3 of the specification), and the quad's
  dropped-word count and overflow flag record the loss. A word of four
  nulls is dropped and counted under the same conditions.
* Otherwise it is accepted into the list.

The time of dropped words is kept as a gap of up to 2^33 - 1 ticks, which
the quad repairs once its list has room. It writes repair words of escapes
and a tail of one or two transitions at the last dropped levels, or puts
the gap into the first record of the next word that it accepts: added to
an escape's units, or in place of a null. A null takes a gap below one
unit as the tail. A gap of whole units is put into an escape or a null
only while no dropped word of the repair held a transition, since neither
writes a tail. The columns therefore show the last dropped levels from the
gap's end on. A repair word drops the word offered beside it and
carries that word's time and levels as well. Where the gap and that
word's time together come to at most 45 units and a rest, or 31 whole
units, the first repair word ends the repair, even while a word is
offered in every ``clk_acq`` cycle. A longer sum falls by at most 60
units a repair word, and the gap shrinks as long as the words offered
carry less than 60 units each.
A dropped word that brings the gap to 2^33 ticks or more (8.6 s of overload
at a 1 GHz sample clock) loses the quad's stream. The quad then sets its
LOST flag, discards the records in its list and record window, and takes no
more words until the next start, while the other quads go on. It closes no
further column until the capture stops, so once the compositor has taken
every tile that all four quads finished, the other quads are held back.
``rec_armed`` stays 1 and RUNNING stays 1. The host should stop the capture
when LOST is set. The stop then closes every quad's columns up to the end
of the most advanced quad's tile, as in section 2.2. As after an
acquisition reset (section 3), columns that the lost quad closed before it
saw the loss are sent unchanged, and its later columns are empty at the
level at the end of its last closed column, or, if it closed none, at the
level that the records it had consumed before START_TIME left (0 if none).
The tile that holds only its open column does not count as begun. Columns
of the four quads thus always cover the same time, and a quad whose records
ended early is shown by LOST. DROPPEDq keeps the count as it had crossed
when the quad saw the loss. A word offered in a ``clk_acq`` cycle that ends
at least 100 ns before the cycle in which the word that lost the stream is
offered is included, and that word itself is not, nor are some of the words
offered in the cycles just before it (specification, section 4.5). A gap
below 2^33 ticks is repaired exactly.

1.3 Capture start and time zero
-------------------------------

``rec_armed`` rises in one ``clk_acq`` cycle for all four quads together.
Time zero of a capture is the rising edge of ``clk_acq`` at which
``rec_armed`` is first sampled 1 by the front end. The first record of each
stream must carry its delta counted from that instant, so that column k
covers the same time in every quad. A word is taken at every edge at which
``recQ_valid`` and ``rec_armed`` are both 1, so a word offered in the cycle
that ends at time zero is accepted and its first delta counts from time
zero. Words offered earlier are discarded. ``rec_armed`` falls when the
capture stops (section 2.2) or either the raster or the acquisition domain
is reset. After an acquisition reset it rises again only for a new start.
The front end should stop sending once it falls. Words that it sends later
are discarded.

1.4 Column output port
----------------------

A column word is transferred in every ``clk_raster`` cycle in which
``col_valid`` and ``col_ready`` are both 1. ``col_valid`` and ``col_data``
stay stable while ``col_valid`` is 1 and ``col_ready`` is 0. ``col_ready``
may change in any cycle. Columns leave in column order, beginning with
column 0 of each capture. Every capture sends a whole number of tiles of
512 columns. The column word is laid out as follows.

=========  ==================================================================
bits       field
=========  ==================================================================
[111:0]    channel c (0 to 15) in [7c+6:7c]: [7c+6] high seen, [7c+5] low
           seen, [7c+4] edge present, [7c+3:7c] transition count
[127:112]  level of channel c at the column end in bit 112+c
[135:128]  bus state of the group that holds quad q in [129+2q:128+2q]:
           0 stable, 1 one change, 2 several changes
[145:136]  column number modulo 1024
=========  ==================================================================

Channel c belongs to quad c/4 and is channel c mod 4 of that quad's
records.

1.5 Register port
-----------------

The register port is a request/acknowledge slave on ``clk_reg``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
all four until ``reg_ack`` has been 1 for one cycle. ``reg_ack`` is 1 for
exactly one cycle per request. For a read, ``reg_rdata`` is valid in that
cycle and is 0 in every other cycle. The host lowers ``reg_req`` in the
cycle after ``reg_ack``, or keeps it high to start the next request with new
address and data in that cycle. A write takes effect in the cycle of its
``reg_ack``. ``reg_ack`` follows ``reg_req`` after at least two cycles;
a read of a counter register waits for a pending snapshot (section 2.3).

1.6 Scan
--------

Every flip-flop is on a scan chain, and no chain mixes clock domains. The
chains are shifted with ``test_mode`` and ``scan_en`` at 1 and all three
clocks at 25 MHz. While ``test_mode`` is 1, each reset synchronizer passes
its reset pin through, and the three reset pins must be held at 1 during
shift. The chains are listed in section 4.

2 Registers
===========

2.1 Register map
----------------

Registers are 32 bits wide and addressed by ``reg_addr``. An address that
is not listed reads 0 and ignores writes. In every register, bits that the
tables do not list read 0 and ignore writes. A write to a read-only
register is ignored, and it is acknowledged like any other request.

=======  ============  ======  ===========  ==================================================
address  name          access  reset        contents
=======  ============  ======  ===========  ==================================================
0x00     CONTROL       RW      0x00000000   [0] RUN, [1] FLUSH, [2] SNAPSHOT
0x01     COL_WIDTH     RW      0x00000001   [15:0] column width W in ticks, 1 to 65,535
0x02     START_TIME    RW      0x00000000   [30:0] time of column 0's start in ticks
0x03     GROUPS        RW      0x00000001   [3:0] bit q set: quad q starts a bus group
0x04     STATUS        RO      0x00000000   capture state and flags, see below
0x05     CYCLES        RO      0x00000000   raster cycles since the capture started (snapshot)
0x08     CONSUMED0     RO      0x00000000   records consumed by quad 0 (snapshot)
0x09     CLOSED0       RO      0x00000000   columns closed by quad 0 (snapshot)
0x0A     DROPPED0      RO      0x00000000   words dropped by quad 0 (snapshot)
0x0C     CONSUMED1     RO      0x00000000   quad 1, as 0x08
0x0D     CLOSED1       RO      0x00000000   quad 1, as 0x09
0x0E     DROPPED1      RO      0x00000000   quad 1, as 0x0A
0x10     CONSUMED2     RO      0x00000000   quad 2
0x11     CLOSED2       RO      0x00000000   quad 2
0x12     DROPPED2      RO      0x00000000   quad 2
0x14     CONSUMED3     RO      0x00000000   quad 3
0x15     CLOSED3       RO      0x00000000   quad 3
0x16     DROPPED3      RO      0x00000000   quad 3
=======  ============  ======  ===========  ==================================================

The fields of CONTROL and STATUS are given below.

=============  ======  ======  ================================================================
register       bits    access  meaning
=============  ======  ======  ================================================================
CONTROL        [0]     RW      RUN: a write that changes it from 0 to 1 requests a start, a
                               write that changes it from 1 to 0 requests a stop
CONTROL        [1]     W       FLUSH: writing 1 clears RUN, which requests a stop; reads 0
CONTROL        [2]     RW      SNAPSHOT: writing 1 requests a snapshot; reads 1 until it is done
STATUS         [0]     RO      RUNNING: a capture is active, from its start to the last column
                               of its last tile leaving the output buffer
STATUS         [1]     RO      STOPPING: a stop is in progress (RUNNING is also 1)
STATUS         [7:4]   RO      OVERFLOW: bit 4+q, quad q dropped a word in this capture
STATUS         [11:8]  RO      LOST: bit 8+q, quad q lost its stream to an acquisition reset
                               or to a gap of 2^33 ticks or more (section 1.2)
STATUS         [12]    RO      ARMED: the record ports accept words
=============  ======  ======  ================================================================

A write of 0 to COL_WIDTH stores 1. GROUPS bit 0 always reads 1. STATUS
bits [12:0] reach the register side through a two-stage synchronizer each,
and OVERFLOW and LOST keep their values from the end of a capture until the
next start. A read that shows RUNNING of a new capture shows that
capture's own OVERFLOW and LOST.

2.2 Start and stop
------------------

COL_WIDTH, START_TIME and GROUPS are taken as they stand when RUN is
written from 0 to 1, and hold for the whole capture that this request
starts, even if the start waits for a stop to complete. Writes to them
after that read back at once and take effect at the next start request.

STATUS is read through synchronizers, so RUNNING rises about six
``clk_reg`` cycles after the acknowledge of the write that requests a
start, and a read right after that write can still return 0.

A start request is taken when the block is idle (RUNNING is 0), the
acquisition domain is out of reset and ``rec_armed`` has fallen after the
last capture. A request made while a capture is still stopping is kept, and
the capture starts once the stop is complete, if RUN is still 1 then. A
start clears the counters and the OVERFLOW and LOST flags, begins every
quad at tile A, address 0, and raises ``rec_armed``.

A stop is requested by clearing RUN, by writing FLUSH, by a register domain
reset, or by an acquisition domain reset during a capture. A stop lowers
``rec_armed``. A stop requested before ``rec_armed`` has risen takes effect
once it has, so ``rec_armed`` is 1 for at least one cycle of every
capture that no acquisition reset ends first, and every word accepted then
is consumed. Each quad then consumes every record that it accepted before
``rec_armed`` fell, closes the column that holds its latest record, and
closes empty columns, at the last level, up to the end of the tile that
the most advanced quad is in. A capture in which no record reached
START_TIME sends no tile. A tile that no quad has begun is not sent, so a
capture ends on a whole tile. RUNNING falls once the last column has left
through ``col_valid``/``col_ready``. An acquisition reset before
``rec_armed`` rises ends the capture with LOST set in every quad, and no
tile is sent. A short reset that both falls and ends in the three raster
cycles before the start is taken can end the capture in the same way with
LOST 0 in every quad, because the quads see it, and its end, before they
start.

Note that a stop waits for the compositor: while ``col_ready`` is 0 the
stop does not complete.

2.3 Snapshots
-------------

A snapshot copies the counters of all four quads and the cycle counter in
one raster cycle. CONTROL.SNAPSHOT reads 1 from the write that requests it
until the copy can be read. A read of any of the registers CYCLES,
CONSUMEDq, CLOSEDq and DROPPEDq while a snapshot is pending is acknowledged
only when the snapshot is done, and returns the new copy. A further snapshot
request while one is pending is merged with it, and may complete with the
copy that was already being taken. A register domain reset during a
snapshot abandons it, and the copies may then hold a mix of the old and
the new snapshot until the next one.

The counters are 32 bits wide, start at 0 with every capture, and wrap.

=========  ========================================================================
counter    counts
=========  ========================================================================
CYCLES     raster cycles since the start of the capture
CONSUMEDq  records that quad q took from its list, nulls and escapes included
CLOSEDq    columns that quad q closed into a tile, flush columns included
DROPPEDq   words that quad q dropped (section 1.2), discarded words not included. The count
           is held from an acquisition reset until the next start (section 3).
=========  ========================================================================

A snapshot taken while no capture is running copies the values that the
counters held at the end of the last capture. A snapshot needs the raster
clock to run and the raster domain to be out of reset; a request made while
that domain is in reset completes after it leaves reset, with counters at 0.

2.4 Requests that meet
----------------------

The outcome of every request that can meet another on one register or
resource is given below.

===============================================  ==================================================
case                                             outcome
===============================================  ==================================================
snapshot while counters move                     all 13 counters are copied in one raster cycle
read of a counter while a snapshot is pending    acknowledged after the snapshot, returns new value
snapshot requested while one is pending          merged; one snapshot
write of COL_WIDTH, START_TIME or GROUPS while   stored and read back at once; used from the next
a capture runs                                   start
RUN written 1 while already 1                    no effect
RUN written 0 then 1 while a capture stops       the stop completes, then a new capture starts
RUN written 1 then 0 before the start is taken   the start is dropped if RUN is 0 when the block
                                                 is idle
FLUSH and RUN = 1 in one write                   FLUSH wins: RUN is cleared, a stop is requested
FLUSH while quads are in different tiles         every quad closes up to the end of the tile that
                                                 the most advanced quad is in
SNAPSHOT in the same write as RUN or FLUSH       the snapshot is taken after the start or stop
                                                 request has been passed to the raster side
request in the first cycle after rst_reg_n       served normally, from register defaults
request in the first cycle after rst_raster_n    served normally; a snapshot completes
request in the first cycle after rst_acq_n       served normally
record word in the first cycle after rst_acq_n   discarded (``rec_armed`` is 0)
column handshake in the first cycle after        ``col_valid`` is 0; a start must be requested
rst_raster_n                                     again
gap of 2^33 ticks in the last cycle in which a   the order is free: LOST may be set or not, and
stop leaves the write side open                  the stop discards the repair either way; with LOST
                                                 the records still in the list are discarded,
                                                 without it they are consumed
gap of 2^33 ticks, then a stop and flush         the lost quad closes empty columns up to the end
                                                 of the most advanced quad's tile, as every quad
gap of 2^33 ticks and rst_acq_n in the same or   as rst_acq_n alone: every quad sets LOST if a
the next cycle                                   capture runs, and the capture stops
gap of 2^33 ticks and rst_raster_n in the same   as rst_raster_n alone: LOST reads 0, and the next
or the next cycle                                start finds the write side open to words
gap of 2^33 ticks in two quads in the same or    each quad acts alone and sets its own LOST bit;
the next cycle                                   the order is free
gap of 2^33 ticks while another quad changes     no effect on that quad; the drain waits for the
tile                                             lost quad's tile, as in section 1.2
start after a capture with LOST set              LOST, OVERFLOW and the counters are cleared, and
                                                 the quad accepts words from ``rec_armed`` on
===============================================  ==================================================

3 Resets
========

Each clock domain has its own active-low reset pin. It is asserted
asynchronously and released through a two-stage synchronizer on its own
clock, so the logic behind it leaves reset in the second rising edge of its
clock after the pin rises. No port accepts a transfer while the logic
behind it is in reset. A reset of one domain alone has the effects below.

==============  =======================================================================================
reset           effect
==============  =======================================================================================
rst_acq_n       ``rec_armed`` falls and record words are discarded. If a capture is running, every quad
                sets its LOST flag, except a quad that has already drained in a stop, with its list
                and record window empty, and the capture stops as in section 2.2. A quad that sets
                LOST discards the records in its list and record window. Its columns closed before it
                saw the reset are sent unchanged, and its later columns are empty at the level at the
                end of its last closed column, or, if it closed none, at the level that the records it
                had consumed before START_TIME left (0 if none). A quad that had drained sends its
                columns as in any stop. DROPPEDq keeps its value until
                the next start. RUN still reads 1, and a new start needs RUN to be written from 0 to 1.
rst_raster_n    The capture state, the quads' record windows, merges and tiles, the drain and the
                output buffer are cleared, and ``col_valid`` is 0. ``rec_armed`` falls. Columns not yet
                sent are lost. Counters and flags read 0. RUN keeps its value. A start requested before
                the third rising edge of ``clk_raster`` after the pin rises is dropped. RUN then reads
                1, and a start needs RUN to be written 0 and then 1.
rst_reg_n       ``reg_ack`` is 0. The registers return to their reset values, which clears RUN and so
                stops a running capture as in section 2.2: columns already closed still leave. The
                settings that a start takes are copied at the write that raises RUN, and a register
                reset does not clear the copy. A capture that the RUN write started before the reset
                therefore uses the programmed COL_WIDTH, START_TIME and GROUPS, even if the start is
                still crossing to the raster clock when the reset falls, and the reset's clearing of
                RUN then stops it. STATUS reads 0 in the first two ``clk_reg`` cycles after the reset
                ends, while its synchronizers fill again, even while that stop is running.
==============  =======================================================================================

The top's reset synchronizers assert their output as soon as the pin
falls, so a quad's acquisition logic is reset at once and the raster side
of each quad learns of it through a two-stage synchronizer. Let edge 1 be
the first rising edge of ``clk_raster`` after ``rst_acq_n`` falls. In RTL
simulation every quad sees the reset in the cycle that begins with edge 2.
In a netlist, and in silicon, it may see it later. The reset's path to
the quad's flag and the flag's crossing are bounded at 4.0 and 3.0 ns, so
the flag can reach the synchronizer's first stage up to about 8 ns after
the pin falls, and the quad then sees the reset in the cycle that begins
with edge 3, or with edge 4 when that stage resolves late. From that cycle
until the next start, each quad behaves as follows.

* If a capture is running, no record enters the quad's record window,
  whether it was still in the list, in a list read in flight or already
  fetched, and CONSUMEDq no longer changes.
* DROPPEDq holds the count that it had. This is the number of words that
  the quad dropped in the capture, as far as the count had crossed to the
  raster side. A word offered in a ``clk_acq`` cycle that ends at least
  100 ns (ten periods) before ``rst_acq_n`` falls is included, and a word
  offered in a cycle that ends less than 20 ns before it is not. A
  testbench that offers no word in the ten cycles before the reset
  therefore reads the exact count. A reset between captures leaves
  DROPPEDq at the value of the last capture.

The next start clears DROPPEDq, which then counts the words dropped from
that start on.

4 Scan chains
=============

The scan chains of the top level are listed below. The chains of quad q are
brought out on ``scan_in[4q+3:4q]`` and ``scan_out[4q+3:4q]``.

=======  ==========  =======================================================
chains   clock       flip-flops
=======  ==========  =======================================================
0 to 2   clk_raster  quad 0, raster domain
3        clk_acq     quad 0, acquisition domain
4 to 15  as 0 to 3   quads 1 to 3
16, 17   clk_raster  top level, raster domain
18       clk_acq     top level, acquisition domain
19       clk_reg     top level, register domain
=======  ==========  =======================================================

5 Partition ports
=================

``dcr_quad`` is placed four times as ``u_quad0`` to ``u_quad3``. Its ports
are listed below. All are on ``clk_raster`` unless the table states
otherwise.

===================  =====  =====  ==========  ========================================================
port                 dir    width  clock       function
===================  =====  =====  ==========  ========================================================
clk_raster           in     1                  raster clock
clk_acq              in     1                  acquisition clock
rst_raster_n         in     1      async       raster reset, released by the top's synchronizer
rst_acq_n            in     1      async       acquisition reset, released by the top's synchronizer
rec_valid            in     1      clk_acq     record word valid
rec_data             in     64     clk_acq     four records
cfg_arm              in     1      clk_acq     accept record words (the top's ``rec_armed``). The write
                                               side stays open while it is 1, also after cfg_run falls,
                                               and closes when it falls.
cfg_run              in     1                  capture active. A rising edge starts the quad. After a
                                               falling edge the quad keeps consuming until its write
                                               side has been closed for six cycles and its list and
                                               record window are empty.
cfg_col_width        in     16                 column width W, stable while cfg_run is 1
cfg_start_time       in     31                 START_TIME, stable while cfg_run is 1
cfg_snapshot         in     1                  one-cycle pulse: copy the counters
cfg_flush_go         in     1                  close columns up to the flush target
cfg_flush_target     in     3                  tile count, modulo 8, to close up to
status_tiles         out    3                  tiles begun in this capture, modulo 8
status_drained       out    1                  stopped, list and record window empty
status_flushed       out    1                  flush target reached
status_overflow      out    1                  a word was dropped in this capture
status_lost          out    1                  the stream was lost to an acquisition reset or
                                               to a gap of 2^33 ticks or more
status_sel           in     2                  snapshot word: 0 consumed, 1 closed, 2 dropped
status_data          out    32                 the selected snapshot word
drain_ready          in     1                  the top can take a tile word in the next cycle
drain_valid          out    1                  tile word valid
drain_data           out    64                 tile word, in column order
scan_en              in     1                  scan shift enable
test_mode            in     1                  test mode
scan_in              in     4                  chains 0 to 2 raster, 3 acquisition
scan_out             out    4                  chain outputs
===================  =====  =====  ==========  ========================================================

The drain port carries every closed column of the quad once, in column
order. ``drain_valid`` may be 1 in a cycle only if ``drain_ready`` was 1 in
the cycle before, and a word is transferred in every cycle in which
``drain_valid`` is 1. The top holds ``drain_ready`` high in cycle n+1 only
if the words in its queue for that quad after the edge that starts cycle
n, plus the cycles among n-1 and n in which ``drain_ready`` was high, come
to at most three, so a word that arrives always has room.

A quad registers ``cfg_run`` and takes its start one raster cycle after
the first edge at which it is 1. It sets its read pointer and opens its
write side within ``LOOKAHEAD`` + 5 raster cycles and three ``clk_acq``
cycles. ``cfg_flush_go`` and ``cfg_flush_target`` take effect one raster
cycle after they change. The top raises its arm request
25 raster cycles after ``cfg_run``, so every quad accepts words from the
first edge at which ``rec_armed`` is 1. The tile word is laid out as follows.

=========  ==================================================================
bits       field
=========  ==================================================================
[31:0]     channel k (0 to 3) in [8k+7:8k]: [8k+7] level at the column end,
           [8k+6] high seen, [8k+5] low seen, [8k+4] edge present,
           [8k+3:8k] transition count
[47:32]    offset of the first edge from the column start, in ticks
[63:48]    offset of the last edge from the column start, in ticks
=========  ==================================================================

The offsets are 0 in a column with no edge.
