========================
luzern-dcr design review
========================

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading
of the plan added the cases DR-11 to DR-16. The system testbench found
DR-17. A third review, of the plan after the architecture changes, added
DR-18 to DR-28, and a review of the RTL changes after run r16 added DR-29
to DR-31. A review of the raster pipeline that replaced release 1.0's, with
the specification's new sections 2.4 and 2.5 and the RTL of commit 08d14c1,
added DR-32 to DR-37. The gap limit of release 1.2 (DR-26) was reviewed by
a reader who had no part in it. The reader simulated the write side alone
against the release 1.1 module and a model of the gap (gaps of 2^33 - 1 and
2^33 ticks, repairs and drops together), and one quad with the loss meeting
a stop, a flush, each reset and the next start, argued the loss at another
quad's tile change, two quads' losses and scan shift by reading, and found
DR-38 to DR-42. The clock-tree plan of release 1.3 was read by a reviewer
new to it, against the budgets and between the levels, before design work,
which found DR-43 to DR-46. A second reader worked the written tree plan
(specification, section 5.4) through the longest and shortest branches,
hold at the SRAMs and the snapshot copies, the top's balance, the clock
slew, scan shift and the fanout limit, with the tree-stage figures of run
r34, and found DR-47 to DR-54. The top's trees of run r38 were judged
against routed trials, which found DR-56 to DR-58. The plan of release 1.4
(spare cells and metal-only changes) was read by a reviewer new to it
before it was taken up, which found DR-59 to DR-63. A second reader, who
had no part in the plan, worked the new specification section 7 and the
top's tree plan (section 5.4.3) through a close-loop fix from the nearest
island at the slow corner, hold at the fast corner into a spare flip-flop
on a gated leaf, a new net across an SRAM strip and the reserved Metal5
tracks, a spare flip-flop made functional under full scan, tie nets and
padding of islands between routed cells, and the latest raster register
against the skew limit, on the placed and routed quad of run r40, and found
DR-64 to DR-72. The trials of the spare-cell stage in run r41 found DR-73
and DR-74, its trials before run r42 DR-75 to DR-78, and run r42's top
DR-79. The plan of release 1.5, which places the spare cells with the
design, was read by a reviewer new to it, which found DR-80 to DR-83. A
second reviewer new to release 1.5's section 7 and its routed-trial plan
worked six cases through them (the clock interface after one routed trial,
the quad's utilization, a listed register at the edge of its satellite's
reach, the window flags beside a satellite, hold at fast into a spare
flip-flop on a gated leaf, and the tie nets of strip A's islands) and found
DR-84 to DR-87. The function repairs of the gap repair, the quad's stop,
the top's start status and the held configuration were read by a reviewer
who had no part in them, against the interface document and the
specification, with three short probes of single modules, which found DR-88
to DR-92. The mend for a word whose first record is a null was read twice,
by reviewers who had no part in it, against the interface document and the
specification, with probes of the list write side alone: first as a fold
into the first record that is not a null, which found DR-93 to DR-96, and
then as the null in record 0 that takes the gap, which found DR-97. The
mend in which a repair word carries the dropped word's time and the folds
without a tail wait for it was read by a reviewer who had no part in it,
against the specification, with a cycle model of the list write side
compared against the RTL over 70 random seeds and a synthesis of the
module alone, which found DR-98 and DR-99. The move of the top's late
gated branches up the strip's tree (specification 5.4.3) was read by a
reviewer who had no part in it, against the specification and the tree
stage's log of a trial on run r51's placement, which found DR-100 to
DR-103. The ECO's branch balance on the routed top was read by another
reviewer who had no part in it, against the specification, run r53's
logs and a trial of the ECO on r53's routed top, which found DR-104 to
DR-106. The directed test of the gap limit found DR-38 and
DR-39 as well. The table below keeps each failing case, its severity, the
fix that the specification now carries, and the test or run that covers it.
Test names are runs of the system testbench (``+test=NAME``) unless stated
otherwise.

1 Findings
==========

The findings are listed below in the order in which they were raised.

======  ========  ==========================================  ============================================  ============================================
id      severity  failing case                                fix                                           covered by
======  ========  ==========================================  ============================================  ============================================
DR-1    high      LOOKAHEAD 4, column 10 open, one word with  one decode stage, tile write from the         RTL close-latency assertion;
                  records in columns 11 to 14: with two       closed-column register, read-ahead limited    ``scripts/close_latency.sh`` (single word
                  decode stages column 13 is written 9        to one cycle's consumption (specification     over four columns, one column per cycle);
                  cycles after the read                       2.5)                                          runs basic and workload
DR-2    high      START_TIME 10,000, W 100, edges at 3,000,   a record below b(0) only updates the levels   runs basic and wrap
                  6,000 and 10,050: column 0 counts 3 edges   (specification 1.2)
                  and a wrong first offset
DR-3    high      a dropped word of deltas summing to 400     dropped words folded into a gap and written   run overflow (W = 1, sustained overload,
                  ticks puts every later record 400 ticks     back as repair words; Gray-coded drop count   exact columns after the repair)
                  early                                       (specification 2.3)
DR-4    high      read pointer 300, write pointer 320,        no pointer is reset from the other domain;    runs reset_acq and reset_raster
                  rst_raster_n alone clears the read pointer  the read pointer is set to the synchronized
                  and 300 words are read again                write pointer at each start (specification
                                                              4.4, 4.5)
DR-5    high      a 0 shifted into a reset synchronizer's     each reset synchronizer passes its pin        scan shift simulation through every chain
                  last stage resets every raster flip-flop    through while ``test_mode`` is 1              (first full layout pass)
                  mid-shift
DR-6    high      rst_reg_n in mid-capture leaves a partial   a stop is a flush whatever clears RUN; the    run reset_reg
                  tile undrained, and the next capture        next start begins at tile A, address 0
                  starts at address 300
DR-7    high      a 1,610 um quad reaches only 35%            quad width from tile and side region,         floorplan check in CI
                  utilization                                 height from measured area at 52%
                                                              (specification 5.1)
DR-8    high      stock Metal5 tracks on a 0.48 um pitch      one track script for both levels, origins     the track script used by both levels;
                  shift quad tracks 0.24 um against the       on the 15.12 um grid, straps at most 1.0 um   rule check on the routed databases (first
                  top's                                                                                     full layout pass)
DR-9    medium    238 south pins against about 203 slots      counters read over one 32-bit                 floorplan check in CI (pin sides)
                  beside tile B                               ``status_data`` bus with ``status_sel``
DR-10   medium    quad clock pins over list bank 0's          clock pins over the east side region          floorplan check in CI (pin sides)
                  obstruction
DR-11   high      a stop leaves quad 0's oldest record        records are discarded while disarmed, lists   runs basic, registers and groups (buses
                  100,000 ticks older than quad 1's, so the   start empty, one ``rec_armed`` for all four   across quads after a restart)
                  quads have no common time zero              quads defines time zero (interface 1.3)
DR-12   high      gap of 8,192 ticks with levels 0101: the    as many repair words as the gap needs; a      run overflow
                  repair is escape 2 plus a transition of     remainder of 0 becomes two transitions of
                  delta 0, which decodes as another escape    2,048 (specification 2.3)
DR-13   high      the shared list reset clears a pointer      each domain is reset asynchronously only by   runs reset_acq and reset_raster
                  asynchronously in a running domain          its own reset; flags cross in two stages,
                                                              pointers in three (specification 4.3, 4.5)
DR-14   high      flush with RUN set closes columns 100 to    every flush is a stop; each quad consumes     run flush
                  511 while records for them are still to     every accepted record before it closes
                  come                                        empty columns (specification 1.3, 4.4)
DR-15   high      START_TIME 2^31 - 1, W 65,535, first        times and boundaries in 33 bits, compared     run wrap
                  record at 100: the 32-bit difference to     by the sign of the 33-bit difference
                  b(1) looks positive and column 0 closes     (specification 1.1)
DR-16   high      tile A is released two cycles after tile    each quad prefetches a full tile towards the  run workload (``FIGURE columns_per_cycle``
                  B fills, so one column per cycle drops to   top and frees it at its last read             over more than one tile change)
                  0.998                                       (specification 2.6)
DR-17   high      a quad held back by two full tiles drains   the flush target follows the most advanced    run flush (held-back stop)
                  its list only after a quad more than a      quad while the others drain (specification
                  tile behind finishes a tile; a stop that    3.3)
                  waits for all to drain before the flush
                  hangs
DR-18   high      a record more than L columns past the open  closes also when the oldest record not yet    runs basic and widths
                  column: read literally, no close happens    consumed has reached b(c+1); the RTL did so,
                  and the quad hangs                          the text now says it (specification 1.3)
DR-19   high      flush target as a plain largest of 3-bit    largest modulo 8, the value that no quad is   run flush (each quad alone a tile ahead)
                  tile counts fails at the wrap (7 against    ahead of; the RTL did so, the text now says
                  0)                                          it (specification 3.3)
DR-20   high      W 1, one transition at t 512, stop: column  the open column that holds the time base      run flush (stop at a tile's first column)
                  512 holds the edge but its tile is not      counts as begun; RTL fixed
                  counted, so the capture ends a tile short
                  and the edge is lost
DR-21   high      stop complete while a quad's last tile is   completion needs the target's tiles popped    runs flush and backpressure
                  still inside it; RUNNING falls early        from every quad; the RTL did so, the text
                                                              now says it (specification 3.3)
DR-22   medium    flag two stages and pointer three: with a   pointers cross in four stages. The discard    run reset_acq (reset in mid-traffic with
                  late first stage and an 8 ns path skew the  cancels every list read in flight, and the    reads in flight); the race itself is not
                  changed pointer is seen with the flag       fetch and commit pointers follow the write    simulated
                                                              pointer in every cycle without a fetch, so
                                                              they equal it after the reset; RTL fixed
                                                              (specification 4.5, interface 3)
DR-23   medium    rst_acq_n clears the dropped count in one   DROPPED is held from the cycle in which the   run reset_acq (DROPPED after the reset and
                  step; DROPPED reads count less base, a      quad sees the reset until the next start,     after the next start)
                  huge value                                  which takes the base again; RTL fixed
                                                              (interface 3)
DR-24   medium    a stop during the arm handshake opens the   a stop waits for the arm handshake; RTL       run registers (RUN 1 then 0)
                  write sides for a cycle after the quads     fixed (interface 2.2)
                  took them as closed; the words are lost
DR-25   medium    a short rst_acq_n pulse re-raises           the arm side stays blocked until it sees the  run reset_acq (short pulse)
                  rec_armed                                   request low; the RTL did so, the text now
                                                              says it (interface 1.3)
DR-26   medium    the gap counts modulo 2^33: an overload of  fixed in release 1.2: a gap of 2^33 ticks     ``verif/dcr_gap_limit_tb.sv`` (``make
                  2^33 ticks or more shifts a quad by         loses the quad's stream, which sets LOST and  gap-limit``; fails on release 1.1's RTL,
                  2^33 / W columns                            keeps its columns aligned (specification      ``make gap-limit-release-1-1``); the quad's
                                                              2.3, 4.5; interface 1.2); a functional ECO    ``frozen`` and ``equiv`` in run r33
                                                              on release 1.1's routed quad
DR-27   medium    the 8-cycle bound fails for a word whose    a record waiting in the window because        ``scripts/close_latency.sh``; RTL assertion
                  records span more than L columns            columns close at one per cycle is held back,
                                                              as the RTL assertion already counts
                                                              (specification 2.5)
DR-28   low       STATUS flags read across clocks without a   each flag has its own two-stage               crossings check of the full sign-off run
                  synchronizer in the text                    synchronizer; the text now says it
DR-29   high      a stop reports the quad drained while the   the stop waits six closed cycles; RTL fixed   quad-level directed simulation of the
                  last word accepted before the write side    (specification 4.4)                           review (24 raster phases, with and without
                  closed has not crossed: one word in the                                                   16 ns of pointer lag); run flush (last
                  last armed cycle after an idle list is                                                    armed cycle at 24 raster phases, every
                  never read (7 of 24 raster phases)                                                        quad)
DR-30   medium    DROPPED held too late when the reset flag   the flag's crossing is bounded at 3.0 ns and  directed simulation of the review (flag
                  crosses 12 ns or more after the count: 86   the count is taken three register stages      delayed by 0, 16 and 20 ns) on a version
                  dropped words read 0 after the reset        after its synchronizer; RTL and constraint    with four stages; run reset_acq (no
                                                              fixed (specification 4.3, interface 3)        delays); the bound is timed in sign-off
DR-31   low       reset timing stated without the             text restated from the constraint bounds      none; argued from the bounds. The STOP
                  constraint bounds: the flag can reach its   (interface 3, specification 4.3); a reset     case is open
                  first stage 15 ns after the pin, so a quad  in STOP that settles the stop one cycle
                  sees the reset at edge 4 or 5, and in STOP  early without LOST stays open
                  a pointer cleared to equal the commit
                  pointer can settle the stop a cycle early
                  without LOST
DR-32   high      the close decision depends on the room for  the room for the next close and the flush's   run r30 (tree stage and global route by
                  a close, which came from close_done and     target test are registered a cycle ahead in   family); ``flow/lib/families.tcl``
                  the tile state in strip B: the loop ran     both outcomes of this cycle's close, placed
                  down through the side region and back,      with close_done in strip A, and close_done
                  merge +0.15 ns and flags +0.45 ns at the    picks one (specification 2.4)
                  tree stage
DR-33   high      W 1, one column per cycle, drain_ready 1:   the drain may take a tile from the cycle in   ``scripts/tile_change.sh`` (three tile
                  the full flag follows close_done, so the    which its last column is written; RTL fixed   changes at one column per cycle, fails with
                  drain starts a cycle late and the close of  (specification 2.4)                           the fault put back); RTL assertions in
                  column 1,024 is refused: 3,000 columns                                                    ``verif/dcr_quad_checks.sv``
                  take 3,002 cycles
DR-34   high      LOOKAHEAD 5: the tree stage stops with      the close registers are held in place only    run r30 (every stage to global route)
                  DPL-0033, since timing repair upsizes the   through global placement and legalized with
                  fixed close_done and its padding is lost    their padding after it
DR-35   medium    the budget table's status and tile count    the table gives the measured slack of each    run r30
                  rows cannot be right (7.77 ns for the       family at the tree stage and at global
                  status path, not 3.5 ns); clock gates,      route, and names the families that it
                  SRAM enables and the column word have no    covers (specification 2.4)
                  row
DR-36   medium    LOOKAHEAD 6: a record five columns ahead    LOOKAHEAD is 2 to 5, the bound L + 3 is       ``scripts/close_latency.sh`` at LOOKAHEAD 2
                  closes its fifth column at edge 8 and       stated, and a record L columns ahead counts   to 6 (6 fails the RTL assertion, as stated)
                  writes it at edge 9 with nothing held back  as waiting (specification 2.5, 6)
DR-37   low       section 6 and the outline figures are       section 6 gives the new counts at LOOKAHEAD   run r30 (synthesis and floorplan figures)
                  those of release 1.0                        4 and 5 and the reason for 5
DR-38   medium    W 1, records at 1,024 to 1,027 consumed     the text now says what the RTL does, as at    ``verif/dcr_gap_limit_tb.sv`` (the lost
                  into open columns, then the gap reaches     an acquisition reset: open columns are sent   quad's columns after the loss, and a capture
                  2^33: the text promised their edges, but    empty at the level of the last closed         whose only begun tile is the lost quad's);
                  the discard clears the open columns and     column, and that tile stops counting          review simulation of one quad
                  ``status_tiles`` falls from 3 to 2          (specification 2.3, interface 1.2)
DR-39   low       34,953 words dropped, the last one losing   the window is stated: the losing word is      ``verif/dcr_gap_limit_tb.sv`` (DROPPED
                  the stream: DROPPED reads 34,948, since     never counted, a word offered 100 ns or more  exact after a pause); the window itself is
                  the hold begins before the last counts      before it always is (specification 4.5,       argued from the crossing's stages and seen
                  cross                                       interface 1.2)                                4 to 5 words short in the review simulation
DR-40   medium    no test reached the gap limit: with         a directed test drives 2^33 - 1 and 2^33      ``make gap-limit``, also an extra bench of
                  ``gap_limit`` stuck at 0 every run passes   ticks through the record ports                both sign-off configurations
DR-41   low       ``acq_alive_reg`` listed as a reset         listed as a synchronizer crossing, with its   crossings check, run r33
                  crossing, which it no longer is             reason and the SDC comment updated
DR-42   low       a lost quad at tile k and another quad      the text states three tiles; the top's        review simulation of one quad
                  with its time base at address 0 of tile     modulo-8 test holds up to three (comment      (``status_tiles`` 3 to 2); the modulo-8 test
                  k+3: the quads are three tiles apart, not   only in ``dcr_top_capture.v``)                argued by reading
                  two as stated
DR-43   high      outside the clock group a quad draws        the window holds and bounds what the trees    runs r34 (tree stage), r35 (routed trial)
                  15.15 mW, so 20.5 mW needs the trees at     give back; the quad's target is 21.5 mW;
                  5.35 mW, which removes about 21,000 um2     the placement window is derived from 52%
                  of buffers and takes the routed quad from   and the new tree's growth and fails on a
                  about 53.5% to 50.7%, under the 51% floor   placement outside it (``make
                                                              check-floorplan-defects``)
DR-44   high      an x4 buffer is about 0.04 ns slower than   the flat insertion delay and the top's three  runs r35 and r36 (flat timing, sign-off of
                  an x16 on its load; over about six stages   mean arrivals stay within 0.05 ns of          the top), timing models compared with run
                  at each level the flat insertion moves      release 1.2's; the delay comes out of tree    r33's
                  from 3.490 to about 3.85 ns, and the        depth and delay buffers (specification
                  chip's balance and the port budgets that    5.4)
                  count from the mean arrivals shrink
DR-45   medium    the block's power_mw is the top's own       the top's goal is its own power, power_mw     sign-off goals of the top, runs r35 and r36
                  11.93 mW plus four quads, so quads at       less macro_power_mw, at most 9.5 mW; the
                  19.89 mW meet a block target with the       block figure is recorded only
                  top's 903 x16 buffers untouched
DR-46   medium    the top modelled each quad's registers as   the estimate takes the routed quad's own      runs r34 and r35 (``report_branches`` with
                  one point 1.55 ns behind its pin: at        register arrivals, written beside its slow    the quad's arrivals), flat timing of r35
                  release 1.1's tree stage it read 0.368 ns   view, and one flat iteration on routed
                  of skew against 0.640 ns flat after         databases comes before skew and insertion
                  routing                                     are judged
DR-47   high      the trial tree put the quad's raster        a tree window of 1.48 to 2.18 ns at slow,     run r34 (trials T12 to T15); the window check
                  registers at 1.558 to 2.389 ns at slow      derived from release 1.2's flat figures,      fails the tree stage outside it
                  against 1.503 to 2.060 for release 1.2:     fails the tree stage; the 231-register
                  the quad's latest register lands near 3.75  boundary branch goes back to the tree
                  ns flat and the flat skew near 0.87 ns      builder (specification 5.4.2)
DR-48   high      gate alignment returned without a word      each branch aligns with the registers that    runs r34 (T18: every branch logged within
                  when no net up the tree had a load to       feed it, held within 0.1 ns of the ungated    its limits) and r35, whose routed trial
                  spare, and the drain queues stayed 0.37     registers; an early branch or a step that     read -0.018 ns on boundary to flag and
                  ns late and the compare boundary 0.21 ns    overshoots gets delay cells of about 0.23     0.530 ns of port skew with the earlier
                  late, which moves the capture clock of      ns ahead of the gate; the search goes up to   rule; release run r36
                  the boundary-to-flag paths 0.43 ns early    three levels, and a miss is logged
DR-49   high      the top's balance stopped within 0.115 ns   the balance asks for the offsets that         runs r34 (TOP3) and r35 (sign-off mean
                  of 1.55 ns, while the 3.174 ns mean rests   release 1.2's tree stage reached (1.635 and   arrivals)
                  on the 1.635 ns that release 1.2 reached    1.071 ns) and has an x2 buffer as its
                                                              finest step, 0.10 ns
DR-50   medium    aligning the top's snapshot gate can move   release 1.3 keeps release 1.2's strip trees:  runs r34 (TOP2 against TOP3) and r35 (flat
                  the block's latest register, and so the     in the routed trial of the new top trees the  insertion 3.811 ns with the new top trees)
                  flat insertion, by a tree level             latest register moved 0.32 ns and the flat
                                                              skew read 1.099 ns (specification 5.4.3)
DR-51   medium    an SRAM clock joins the nearest ungated     not changed: the hold repair mends each       run r35 (hold at the fast corner at the
                  leaf by distance only, which can leave      input at both corners, as in releases 1.1     SRAM inputs)
                  its inputs 0.15 ns early at fast and about  and 1.2
                  0.55 ns short of hold before repair
DR-52   medium    the snapshot copies are aligned on means    not changed: release 1.2's rule, whose hold   run r35 (hold at the snapshot copies)
                  with 0.1 ns of lateness allowed, while      at the copies is measured at sign-off
                  each copy takes its counter's output
                  directly
DR-53   medium    the quad holds its utilization window       no fix: the window of the specification       runs r34 and r35 (utilization); the quiet
                  only because the quiet branches keep x16    holds, and sizing those branches by load      branches' share of clock power is recorded
                  buffers; sized by load the quad falls       takes the routed quad to about 50.5% (run     in r35
                  under 51%                                   r34, T2 and T10); no cell is added, the
                                                              quiet branches keep release 1.2's buffers
DR-54   low       the specification said that a late step is  the specification states the delay cells      specification 5.4.2
                  taken back and that the only delay buffers  and the 0.15 ns limit; the power estimate
                  are the tree builder's, while the script    counts the delay cells
                  adds delay cells
DR-55   high      the tree builder hung three quad registers  registers on an upper tree net get a leaf     runs r36 (flat skew 0.733 ns) and r37 (routed
                  on nets of its fourth level, beside the     of their own; a raster leaf under 1.60 ns at  raster arrivals 1.311 to 1.819 ns, flat
                  next level's buffers; the earliest routed   slow gets a delay cell; the tree window       skew 0.638 ns on its routed trial)
                  raster register then stood 0.12 ns before   starts at 1.58 ns (specification 5.4.2)
                  release 1.2's and the flat skew read 0.733
                  ns, while the tree window held
DR-56   high      each sized top tree of run r37 ended 0.065  each balance round inserts one cell, tries    run r38 (tree stage within 0.006 ns in A2 to
                  to 0.116 ns past its raster balance, since  seven sizes in place and keeps the nearest    A4, routed mean 3.164 ns in trial 2) and
                  a cell ahead of the x16 strip root delays   that passes the wanted delay by at most 0.01  release run r39
                  it by more than its listed delay, against   ns, then retries every cell; cells are taken
                  0.05 ns on the chip's mean arrival          out in the database (specification 5.4.3);
                                                              supersedes DR-49's fix
DR-57   high      sized trees route later behind the tree     the raster balance asks for 1.543 ns in       run r38 (routed trial 2: mean 3.164 ns, flat
                  stage's estimate than x16 trees: run r38's  place of 1.635 ns, from that trial's offset   insertion 3.537 ns, skew 0.686 ns) and
                  first routed trial read the raster mean     (specification 5.4.3); the top's ECO repairs  release run r39
                  0.092 ns past 3.174 ns, flat insertion      hold to 0.04 ns
                  3.572 ns and flat skew 0.721 ns
DR-58   medium    sizing slows deep branches more than        quiet branches within 0.05 ns of the latest   run r38 (tree stage: latest 0.105 ns past
                  shallow ones: the output entries stood      register keep x8 and x16 buffers; a branch    the mean, earliest 0.257 ns before it) and
                  0.149 ns past the raster mean (run r37,     more than 0.263 ns before the mean gets a     release run r39 (flat timing)
                  T3) and the snapshot's cycle counter 0.36   cell ahead of its gate; the upper levels' x4
                  ns before it, where release 1.2 had 0.107   step keeps the latest within 0.110 ns of the
                  and 0.26 ns                                 mean (specification 5.4.3); supersedes
                                                              DR-50's fix
DR-59   high      spare flip-flops left off the chains fail   the scan chain check counts ``spare*``        ``make scan-shift-defect`` (tied spares
                  the scan chain check, whose defect case is  flip-flops apart only while clock, reset,     pass; an output or a clock connected
                  a flip-flop with scan enable tied low, and  scan enable and both data pins are tied and   fails; a tied flip-flop not named as a
                  a fix that uses one off every chain would   the output drives nothing; a fix stitches a   spare fails)
                  pass every other check                      used one into a chain of its domain
                                                              (specification 7.4)
DR-60   high      rebuilding a level for spare cells moves    spare cells go into the routed and repaired   run r41 (first attempt: ``frozen`` 8 of 8 at the top,
                  the clock interface, which had 0.003 ns     database before fill; the top is built        wiring of every existing net unchanged);
                  (insertion) and 0.007 ns (``clk_acq``       against the quad's views from before its      run r40 (views before the spares equal
                  mean) left                                  spares; ``frozen`` keeps placement, clock     release 1.3's byte for byte)
                                                              tree and netlist against that database
                                                              (release 1.4; release 1.5 places the spares
                                                              with the design, DR-80 to DR-83)
DR-61   high      sizing the quad's quiet branches resizes    the quiet branches keep release 1.3's         run r41 (``frozen`` clock_tree)
                  the window-entry branch that sets the flat  buffers; the plan drops their sizing
                  skew's earliest register (2.851 ns, 0.014
                  ns from the limit)
DR-62   medium    a spare flip-flop finds no free clock load  every island holds an x4 buffer for a new     ``scripts/check_spares.tcl`` (free
                  under the fanout limit of 8, and a          leaf and a delay cell; the spacing check      connections by island); rehearsal of run
                  metal-only change cannot add a buffer       gives each island's distance to free loads    r41
                                                              (specification 7.3)
DR-63   medium    one 150 um bound lets an island lie too     a second bound of 40 um on the registers of   ``scripts/check_spares.tcl`` and
                  far for a fix on the quad's tightest paths  the close loop, the capture control and the   ``make check-spares-defect``
                                                              register port (specification 7.2)
DR-64   high      full islands at every 40 um register need   full islands cover the 150 um bound only;     run r41 (spare stage, quad utilization)
                  64 to 76 islands in the quad, 4.7% of its   satellites of six cells cover the 40 um
                  cell area, and take the routed quad past    bound; the stage fails outside the window
                  its 53% limit                               (specification 7.1, 7.2)
DR-65   high      the plan's wire figure (0.1 fF and 0.6 to   the fitted 0.215 fF a micron (1.6 to 2.0 ps   rehearsal of run r41 (changed paths'
                  0.9 ps a micron) is half the flow's own;    a micron on an x1 driver); a close-loop fix   slack)
                  80 um of new net costs 0.13 to 0.16 ns      drives its new net from a spare cell, and
                  against the 0.096 ns above the quad's       the ECO stage times every sink of a tapped
                  floor                                       net (specification 7.2)
DR-66   high      the 40 um bound measured to an island's     the bound is measured to the nearest spare    ``scripts/check_spares.tcl``
                  centre leaves the spare flip-flop 23 to 62  flip-flop, inverter and two-input gate
                  um away, a tapped ``sg13g2_nand2_1`` 0.08   (specification 7.2)
                  to 0.20 ns slower
DR-67   high      no check held the clock interface: a spare  the flat timing check holds the insertion     ``make flat-timing-defect`` (a shifted
                  flip-flop on the latest register's x4 leaf  delay within 0.05 ns of release 1.2's and     reference fails); goals of
                  adds 3.8 ps and moves the insertion past    0.01 ns of release 1.3's, and the top's       ``signoff/dcr_top.toml``; run r41
                  3.540 ns; a seventh ``clk_acq`` register    sign-off bounds the three mean arrivals as
                  moves the acquisition mean past 2.589 ns    goals; leaves within 0.05 ns of the latest
                                                              and the top's ``clk_acq`` leaves take no new
                                                              load; the spare stage compares every other
                                                              net's wiring (specification 7.3)
DR-68   medium    the column and drain output gates have no   such a branch takes the island's x4 buffer    ``scripts/check_spares.tcl`` (free
                  free leaf, free raster leaves lie 94 to     as a new leaf on the gate's output or a       connections by island)
                  235 um from close-loop islands, and a new   leaves' parent, timed against the tree
                  x4 leaf one stage early moves the flat      window and the flat earliest and latest
                  skew past 0.7 ns                            registers (specification 7.3)
DR-69   medium    one delay cell per island does not cover a  two delay cells in each full island; the ECO  rehearsal of run r41
                  spare stitched into scan: three short       stage checks hold at fast in both modes
                  paths at fast (launch at 0.869 ns into a
                  leaf at 1.079 ns reads -0.02 ns)
DR-70   medium    stitching a spare into a chain loads the    stitch only between members with 0.15 ns of   rehearsal of run r41
                  earlier member's functional output: 63 to   setup slack on their outputs and fast
                  92 um on an ``sg13g2_sdfrbpq_1`` costs      arrivals within 0.1 ns of the spare's
                  0.07 to 0.10 ns                             (specification 7.4)
DR-71   low       the top's 2% cannot meet its 150 um bound   the islands take what the bounds need, and    run r41 (the top's island count)
                  (at least 19 islands over 3,604 um), and    only the rows of the trunk buffers are
                  a whole north margin as trunk rows leaves   reserved (specification 7.2)
                  its cells uncovered
DR-72   medium    the top's tree rules act on the tree        the top is built against views that equal     run r40 (views from before the spares
                  stage's estimate, where the latest          release 1.3's byte for byte, so its trees     equal release 1.3's); flat timing's
                  register reads 0.105 ns past the mean       are release 1.3's; the flat insertion and     interface verdicts
                  against 0.373 ns routed, so a rebuild       mean arrivals are checked (DR-67)
                  could pass them and still miss the skew     (release 1.4; release 1.5 places the spares
                                                              with the design, DR-80 to DR-83)
DR-73   high      tie nets of spare cells placed in a routed  the signal nets beside spare cells are        run r41 (top: 0 violations; quad: 4 shorts
                  database do not route around the nets       routed again with the tie nets, clock nets    and 1 antenna violation, open in
                  already there: 97 and 8 Metal2 shorts       never, and no spare lies under clock Metal2   ``signoff/pending``)
                  after 8 passes (run r41)                    (specification 7.2)
                                                              (release 1.4; release 1.5 places the spares
                                                              with the design, DR-80 to DR-83)
DR-74   medium    the outline check measured the quad with    the check keeps the quad's own halo apart     ``make check-outline-defect``; run r41
                  the top's 3.78 um halo around the quads in  from the top's setup; release 1.3's quad
                  place of the SRAMs' 7.56 um, on 11,577 um2  reads 52.12%
                  of free area too many (51.30% against
                  52.12%)
DR-75   high      the 40 um bound cannot be met by cells      open: the bound stays in the spacing check    ``make check-spares`` (register_reach); run
                  added after routing: beside the close-loop  as a listed miss; meeting it needs spare      r42; ``signoff/pending``
                  and register-port registers no free run of  cells placed with the cells before routing,
                  sites is left for a spare flip-flop (35     which the kept placement of release 1.4
                  sites with free Metal2 over five pins),     rules out
                  and the quad's window leaves 6,390 um2, of  (release 1.4; release 1.5 places the spares
                  which the 150 um cover takes 5,600          with the design, DR-80 to DR-83)
DR-76   high      rerouted neighbouring nets take free        the stage measures the rerouted wire beside   run r42 (the top's second round moved no
                  tracks beside clock wires: in the top's     each clock net (at most 100 um more) and      arrival more than 2.4 ps)
                  first round one long net ran beside a       each clock's earliest, latest and mean
                  raster branch, and the raster mean moved    register arrival (at most 3 ps), and starts
                  23 ps, the latest register 44 ps and the    again without the nets that added it
                  flow's hold 15 ps, past the clock           (specification 7.2)
                  interface's 0.01 ns                         (release 1.4; release 1.5 places the spares
                                                              with the design, DR-80 to DR-83)
DR-77   medium    islands of the top's make-up took the quad  the quad's island holds one flip-flop, one    run r42 (52.94%)
                  to 53.50% on the corrected outline check,   NAND, one NOR and four tie cells (215.91
                  over the window's 53.0%                     um2), and satellites take only the area left
                                                              under 52.95% (specification 7.1, 7.2)
                                                              (the area rule of release 1.4; release 1.5
                                                              fails on the routed estimate, DR-81)
DR-78   medium    nets to ports, routed again in the pin      nets to ports keep their wiring and no spare  run r42 (0 violations, 0 antenna nets at
                  fields at the edge, shorted other rerouted  stands beside them; a net left with a         both levels)
                  nets (4 shorts in run r41), and a rerouted  violation is kept clear in the next round
                  SRAM input net broke the antenna rule       (release 1.4; release 1.5 places the spares
                                                              with the design, DR-80 to DR-83)
DR-79   high      the spare stage timed each database on one  the stage times the functional mode on        run r43 (the top's fourth round moved setup
                  OpenRCX extraction without sign-off's via   sign-off's extraction and holds every         4 ps, hold 0 ps)
                  resistances and corner scaling, and read    endpoint near the worst; rerouted nets on or
                  only the worst path: the top's column       beside a path that lost slack are kept
                  output path read 0.3 ns early, the worst    clear, and later rounds protect the path and
                  was a quad's scan enable, and the path      every net sharing its gcells (specification
                  lost 0.055 ns unseen (+0.306 ns against     7.2)
                  the +0.314 ns floor)                        (release 1.4; release 1.5 places the spares
                                                              with the design, DR-80 to DR-83)
DR-80   high      spare cells placed with the design move     a routed trial of both levels on release      run r44 (routed trial)
                  every cell, and nothing then holds the      1.5's placement comes first; the quad's leaf
                  clock interface of specification 5.4:       floor and tree window and the top's wanted
                  release 1.4 kept it by moving no cell, and  branch delays are set again from its routed
                  the tree stage's controls miss the routed   arrivals before the release build
                  arrivals by far more (the quad's earliest   (specification 7)
                  register 0.41 ns under the tree stage's in
                  run r36)
DR-81   high      the quad's spare cells do not fit under     at most 24 full islands in the quad; the      the estimate line of the ``3_spares`` and
                  its 53% limit: 26 full islands and 13       spare step estimates the routed utilization   ``4_spares`` stages, run r44
                  satellite centres give 53.06%, since the    from the netlist area at the power stage
                  spare area is fixed before the design's     times 1.241, plus the spare area, and fails
                  cells grow from placement to the routed     above 52.95% (specification 7.2)
                  database
DR-82   high      the 40 um bound is set against register     the listed registers are legalized and        make's ``check_spares_stage`` on ``5_place``
                  positions that later move: detailed         LOCKED before their satellites are chosen,    and ``7_cts``, run r44
                  placement, the trees' legalization (up to   and held FIRM from the place stage on;
                  55 um in run r40), hold buffers and the     satellites keep a margin inside 40 um; the
                  timing ECO                                  reach is checked at placement, after the
                                                              trees and on the final database
                                                              (specification 7.2)
DR-83   medium    spare cells fixed among the close loop      full islands and the close registers'         run r44 (the quad's setup at placement and
                  after global placement lengthen it:         satellites are fixed before global            sign-off)
                  registers moved into strip A after global   placement; the other satellites are chosen
                  placement, with the placement refined       from a first global placement, and global
                  around them, left the loop at -1.715 ns at  placement then runs again with every spare
                  global route (run r26)                      fixed (specification 7.2)
DR-84   high      the values are set from one routed trial    the release is a second routed run with run   run r44 and the confirming run (flat timing,
                  and the release build is the first run      r44's values that passes flat timing and the  the top's goals)
                  with them. The top's latest register moves  top's goals, since the flow rebuilds a
                  with its mean (0.373 ns past it in run      database exactly (runs r42 and r43), and a
                  r43), so the goals (3.154 to 3.174 ns) and  third run is planned for a miss.
                  the insertion window (3.527 to 3.540 ns)    Specification 7 states whether release 1.3's
                  leave the mean 13 ps. The balance's finest  0.01 ns windows (``signoff/dcr_top.toml``,
                  step is about 0.06 ns (0.019 ns short in    ``flow/dcr_top/clock_interface.tcl``) still
                  run r38), a floor cell lifts a leaf 0.10    hold, and if they do, ``clk_reg`` gets a
                  or 0.23 ns against 0.013 ns of skew         balance.
                  margin, and the ``clk_reg`` mean has no
                  control (0.989 to 1.025 ns in runs r33 to
                  r43, goal 1.004 to 1.024 ns).
DR-85   high      the quad's spare area leaves nothing for    the budget is derived from release 1.5's own  estimate lines of ``3_spares`` and
                  an error in its growth. Stage trials on     routed quad (growth, islands at the check     ``4_spares`` against the outline check's
                  one netlist estimated 52.94% and 52.97%     reach, satellites) and held 0.13 points       routed utilization, rerun of run r44
                  (22 islands, 13 and 15 satellites) against  under 53.0%, with the make-up cut to fit,
                  52.95%, and the limit was then raised to    for example by the full island's multiplexer
                  the window's own 53.0%, where 24 islands    and x8 buffer (960 um2 over 23 islands).
                  leave room for 12 satellites. Run r44       Specification 7.2, which still reads 52.95%
                  stopped at its island step (23 islands, 7   and 1.5 um, gives the budget.
                  check points beyond 146.98 um). The growth
                  of 1.241 is run r43's alone, and run r35's
                  1.238 differs by 915 um2 (0.13 points).
DR-86   medium    spare cells fixed among the close loop can  the place stage reports the close loop's      run r44 (``5_place`` report and trace),
                  cost more than the 0.106 ns that run r43    endpoints against release 1.4's placement     sign-off's quad setup against +0.024 ns
                  kept above the floor (+0.130 ns, window     (flags +1.439 ns, room +0.961 ns). Run r44
                  flags +0.163 ns, floor +0.024 ns). Two      traces a loss of more than 0.1 ns against
                  nets of the flags' path that detour round   the netlist placed without satellites, and
                  a 20 um satellite unit, there and back,     if they cause it, full islands moved onto
                  cost 0.13 to 0.16 ns on x1 drivers. A       the flags serve the 40 um bound (the trials
                  stage trial (21 islands, 15 satellites)     moved one).
                  read the flags' worst slack at placement
                  +0.787 ns against +1.439 ns in release 1.4
                  on the same netlist, and release 1.4 lost
                  1.276 ns on that path from placement to
                  sign-off.
DR-87   low       FIRM stops moves but not sizing, which      the spare step leaves a second free site      the rule check's padding item on both final
                  only do-not-touch stops. Run r43's scan     between a listed register and a spare unit    databases
                  stage sized                                 on its right, room for drive 2.
                  ``u_registers.held_start_time[19]_reg`` to
                  ``sg13g2_sdfrbpq_2``, one site wider. Held
                  in place, a register so sized grows into
                  its padding, and in the stage trials 2
                  listed registers of the top and 4 of the
                  quad stand one site from a LOCKED spare
                  cell on their right, where no legalization
                  can restore it. The centre moves 0.24 um,
                  inside the satellite margins.
DR-88   medium    a stop requested before arming checks the   ``clk_acq`` at 60 to 100 MHz (specification   the range's derivation (specification 4.1);
                  closed-cycle count three raster cycles      4.1), which keeps the open flag 0.7 ns ahead  not simulated, since only a late first stage
                  after the top sees ``rec_armed``; the       of that check. A flag of the write side's     can show it
                  count is not cleared at a start, so at      first opening, cleared at the start, would
                  57.4 MHz the open flag arrives 20 ps        remove the dependence; not in run r45.
                  before that edge, and a late first stage
                  ends the stop on the old count of 6 with
                  the list looking empty: about three
                  accepted words are never read
DR-89   medium    a 1 ns ``rst_acq_n`` pulse that ends 3.5    none in run r45; interface 2.2 states the     the review's probe of the top's capture
                  ns before the start edge: the start is      outcome. A flag set when an acquisition       control (zero-delay RTL); no testbench case
                  taken, ``blocked_seen`` then stops it from  reset stops a capture before arming, read as
                  START, and no quad saw the reset while      LOST, would report it.
                  starting: no tile and LOST 0 in every
                  quad, RUN still 1
DR-90   low       an escape fold leaves the dropped levels    specification 2.3: the kept vector follows    the review's probe of the list write side
                  in the kept vector, and a later repair's    every transition written or dropped, and a
                  tail writes them, where section 2.3 said    later tail writes the dropped levels
                  both that it held the last written
                  transition's levels and that a fold lost
                  them
DR-91   low       interface 5 gave the arm request 24 raster  interface 5 gives 25                          reading of ``dcr_top_capture.v``
                  cycles after ``cfg_run``; it rises at the
                  25th edge
DR-92   low       a STATUS read in the first ``clk_reg``      interface 3, row ``rst_reg_n``, states it     reading of ``dcr_top_crossing.v``
                  cycles after ``rst_reg_n`` returns 0,
                  since the status synchronizers reset with
                  the domain, even while the stop that the
                  reset requested runs
DR-93   medium    a word in every ``clk_acq`` cycle, each of  a repair word carries the gap and the time    gap limit test, full-rate captures with
                  four transitions of 1,024 ticks: after      and levels of the word dropped beside it, so  words of 2,048 ticks, of four transitions
                  each repair word the gap is the dropped     a gap of up to 45 units and a rest ends with  1,000 to 1,024 ticks apart, and of escapes
                  word's 4,096 ticks (U 1, R 0), which no     one repair word (specification 2.3)           and nulls in front of one-tick transitions
                  transition can take, so every word is
                  dropped while the traffic lasts
DR-94   low       a null written as an escape, like an        the folds that write no tail are refused      gap limit test, captures with dropped
                  escape fold, writes no tail, so a quiet     while a dropped word of the pending repair    transitions of whole units and nulls,
                  stream shows the levels from before the     held a transition, and a repair word writes   escapes or a transition after them
                  gap until its next transition               the tail (specification 2.3)
DR-95   low       section 2.3 said that after an escape fold  specification 2.3 and interface 1.2           reading of the documents
                  the kept vector holds the dropped levels,   reworded
                  which a later transition of the same word
                  replaces, and that a tail sets them at the
                  gap's end, where two tails set them 2,048
                  ticks before it; interface 1.2 named only
                  escapes as repair records
DR-96   low       with a gap of 2^33 - 4,096, a free list     specification 2.3: the limit applies to the   the review's probe of the list write side
                  word and a dropped word of 60 units the     gap after the cycle's repair word
                  stream is kept, since the repair word
                  written in that cycle removes 60 units
                  first; section 2.3 tested the dropped
                  word alone
DR-97   low       a gap of 46 units and 4,095 ticks, then     specification 2.3 and interface 1.2 state     the review's probe of the list write side
                  a word in every cycle of a null and three   when a repair ends: with a fold, or with a    against a model written from section 2.3
                  one-tick transitions: the first repair      repair word whose tail fits
                  word holds escapes only and leaves 4,098
                  ticks, so the next null-first word is
                  refused, where the documents said that a
                  null-first word ends a repair and that a
                  cycle with no word ends it
DR-98   low       a dropped word of a transition of 100 and   interface 1.2 puts the limit on the gap and   the review's cycle model of the list write
                  three escapes of 15 units (45 units and     the word dropped beside the first repair      side against section 2.3
                  100 ticks), then an escape of 15 units in   word, as section 2.3 does
                  every cycle: the first repair word carries
                  60 units and leaves 100 ticks, so a second
                  repair word and a second drop follow,
                  where interface 1.2 said that a gap of up
                  to 45 units and a rest ends with the first
DR-99   low       the loss term took the gap after a repair   the term is a drop with no repair word        the review's probe of the gap limit; gap
                  word that carries 60 units, which can       whose sum reaches 2^33 (specification 2.3),   limit test, losses at 2^33 - 1 plus one
                  never exceed the gap before it, so that     which also keeps the 34-bit sum off the       tick and in one step
                  branch was dead and kept a 34-bit carry     ``acq_alive`` path
                  on the worst ``clk_acq`` path
DR-100  medium    moving the output entries' gates up the     the repair after global routing and the       trial on run r51's placement: global route
                  strip's tree takes 0.2 ns of late clock     ECO take it up, and sign-off judges it;       -0.843 ns before repair, +0.109 ns after,
                  from them, and the path from the drain's    specification 5.4.3 states the setup that     top sign-off setup +0.032 ns (r51 +0.220)
                  read pointer to ``u_output.g_entry[0]``     the moved branches give up
                  ``.word[128]`` fell from over 0.53 ns to
                  0.093 ns of slack at the tree stage
DR-101  medium    a gate could climb past the strip's root    ``align_gated_branch`` takes a ceiling net,   tree stage logs of the trials and runs
                  onto the channel or tap net, and the        the strip root's output, and the top's
                  balance cells inserted later below that     gates climb no higher
                  net would not delay its branch
DR-102  low       a pass counted every call as a move, so     a pass counts gates whose clock net           tree stage logs of the trials and runs
                  a gate that could not move kept the         changed, and branches past the bound after
                  passes going, and nothing listed a branch   the last pass are listed in the log
                  left past the bound
DR-103  low       the specification gave the bound without    specification 5.4.3 names both measures,      documents only
                  its measure (midpoint, against the upper    the level sizes seen, the delay cells and
                  levels' late arrival), one level where up   the pass rule, and dates the example
                  to three can be climbed, one delay cell
                  where up to three go in, and the cycle
                  counter's early cell that no longer comes
DR-104  medium    the routed balance ranks a size by the      open: rank by the number of windows missed    the ECO's trial on run r53's routed top
                  further of its two misses and never by the  (mean, insertion, skew with the quads'        chose mean 3.157 and latest 3.489 ns, and
                  flat skew: with run r53's spread, a size    earliest register from their views), then     flat timing then read skew 0.659 ns
                  at mean 3.200 and latest 3.535 ns scores    by distance; not in the flow of run r55
                  0.045 and is kept over one at 3.126 and
                  3.456 ns (0.048), yet its skew is 0.702 ns
                  against the quad's earliest 2.833 ns
DR-105  low       with no balance cell, or a best miss over   open: a warning line naming the clock and     sign-off's goals and flat timing fail on
                  0.05 ns, the routed balance prints its      its miss                                      such a top
                  line and goes on without a warning
DR-106  low       the routed balance's marks 3.174, 2.539     open: read them from those files              documents only
                  and 3.490 ns are typed again from the
                  sign-off goals and the clock interface
======  ========  ==========================================  ============================================  ============================================

2 Status of DR-80 to DR-87 after run r44
========================================

Run r44, the routed trial of release 1.5, stopped at the quad's timing
ECO, was resumed after the ECO's fix and ran to both levels' sign-off
and the own checks. DR-82 holds: 0 listed registers beyond 40 um on the
placed quad, after the trees and on both final databases, where the
spacing check passed with both bounds. DR-87's second free site is in
the spare step, and the rule check's padding item passed on both final
databases. The others stay open:

- DR-80 and DR-84: the flat insertion delay read 3.603 ns and the skew
  0.872 ns, both set by the top's own registers (2.638 to 3.480 ns at
  slow, release 1.4 2.863 to 3.390 ns). The acquisition balance was set
  again from r44 (1.011 ns); the raster balance and the quad's floor and
  window were not, and no routed run has confirmed a value.
- DR-81 and DR-85: the step's limit stands at the window's 53.0%, not
  52.95%, because 22 full islands and 13 to 17 satellites estimate
  52.94% to 52.99%. Run r44's routed quad reads 53.06%, over the window.
- DR-83 and DR-86: the quad's routed setup before the ECO read -0.288 ns
  on the window flags' path, 0.371 ns below release 1.4's, with no spare
  cell on the path. The ECO's sizing recovered it to +0.037 ns at
  sign-off (release 1.4: +0.130 ns, floor +0.024 ns), and the reset's
  recovery to ``u_drain.capture_a[52]_reg`` missed by 0.016 ns.

3 Status of DR-80 to DR-92 after run r45
========================================

Run r45 laid out the function repairs with release 1.5's flow. DR-82 and
DR-87 hold again: 0 listed registers beyond 40 um on both final
databases, and the padding item passed at both levels. The top's
satellite step now fails only on a register beyond the bound itself, and
reports one that no satellite brings within the margin (one at 34.26 um
in r45).

- DR-80 and DR-84 stay open: the flat insertion delay read 3.601 ns and
  the skew 0.753 ns, and the top's mean ``clk_acq`` arrival 2.478 ns,
  0.061 ns under release 1.2's, with the balance that r44 set.
- DR-81 and DR-85: the quad's estimate read 52.51% with 22 full islands
  and 12 satellites, and its routed utilization 52.31%, within the
  window. A second netlist and placement read 0.5 points lower than
  r44's, so the growth's spread is not yet known.
- DR-83 and DR-86: the quad's setup reads +0.030 ns at sign-off (floor
  +0.024 ns), on ``u_column_queue.close_done_reg`` to
  ``u_control.compare_live_reg``. The reset recovery path that r44
  missed reads +0.270 ns at worst.
- DR-88 and DR-89 are open in the RTL. DR-88 is held off by the
  ``clk_acq`` range, and DR-89's outcome is stated. DR-90 to DR-92 are
  closed in the documents.

4 Status of DR-80 to DR-97 after run r46
========================================

Run r46 laid out the null that takes the gap with release 1.5's flow and
the fixes that its stops called for. DR-82 and DR-87 hold: 0 listed
registers beyond 40 um on both final databases, and the padding item
passed at both levels.

- DR-80 and DR-84: the flat insertion delay read 3.517 ns, inside the
  clock interface's window again, but the skew 0.882 ns, with the top's
  own registers at both ends, and the top's mean ``clk_acq`` arrival
  2.454 ns. Both stay open.
- DR-81 and DR-85: the quad's estimate read 52.87% with 22 full islands
  and 13 satellites, and its routed utilization 53.04%, 0.04 points over
  the window. The estimate scales the netlist by r43's growth and does
  not count the delay and hold cells that the two-pass gate alignment
  brought (2,337 um2 more delay cells than r45). DR-81 is open again.
- DR-83 and DR-86: the quad's setup reads +0.148 ns at sign-off after
  the second ECO round, and recovery +0.490 ns.
- DR-88 and DR-89 stay open in the RTL. DR-93 and DR-94 are stated in
  the documents with no change to the RTL. DR-95 to DR-97 are closed in
  the documents.

5 Status of DR-80 to DR-97 after run r47
========================================

Run r47 continued run r46's build folder with buffer area recovery in
the quad's timing ECO, and built the quad's ECO rounds, its views and the
whole top again. Both levels pass sign-off and ``signoff run --release``,
and every own check passes.

- DR-81 and DR-85: the routed quad's utilization reads 52.41%, inside
  the window. The two ECO rounds sized 802 data buffers down one drive
  step and took 4,741 um2 off, which the spare step's estimate (52.87%)
  does not count, so the estimate now errs high by about 0.5 points.
- DR-80 and DR-84: flat timing reads an insertion delay of 3.486 ns and
  a skew of 0.567 ns, and the top's mean ``clk_acq`` arrival 2.519 ns,
  all inside their windows. The top's tree plan did not change. Its tree
  is built again for each placement, and the means moved with the new
  placement (``clk_acq`` 2.478, 2.454 and 2.519 ns in runs r45 to r47),
  so the cause stands and a later placement can miss again.
- DR-83 and DR-86: the quad's setup reads +0.131 ns at sign-off and
  recovery +0.515 ns.
- DR-88 and DR-89 stay open in the RTL, and DR-93 and DR-94 are stated
  in the documents with no change to the RTL.

6 Status of DR-80 to DR-99 after run r51
========================================

Runs r48 to r51 laid out the gap repair's second mend with the flow
from an empty build folder each, and none passed sign-off at both
levels. DR-93 and DR-94 are closed in the RTL (commit 27ce4f2) and
covered by the gap limit test's new captures, and DR-98 and DR-99 in the
documents and the RTL.

- DR-80 and DR-84: the cause stands, and run r49 showed it. Its tree
  stage balanced both trunk branches as closely as run r47's, yet the
  routed means read 3.075, 2.456 and 1.045 ns, all outside their goals,
  and the flat insertion delay 3.413 ns. The top's wanted delays were
  set again from r49 and the register clock's gated branches are held
  (specification 5.4.3). Run r51 then met the three mean goals (3.201,
  2.522 and 0.992 ns), but its raster registers spread 0.49 ns past
  their mean, and flat timing read an insertion delay of 3.691 ns and a
  skew of 0.821 ns, both missed. The raster balance alone cannot meet
  both the mean goal and the insertion window while that spread lasts.
  Both DR-80 and DR-84 stay open.
- DR-81 and DR-85: the quad routes at 51.36% (run r49's outline check)
  with the second mend, below the target's centre.
- DR-83 and DR-86: the quad's setup path into
  ``u_control.compare_live_reg`` failed sign-off in run r49 through a
  weak gate on a long net that the ECO's sizing cannot mend. The
  global-route repair now buffers nets that slew over 1.0 ns, and run
  r51's quad met setup with +0.073 ns, but missed hold by 0.018 ns at a
  tile SRAM's data pin, which the ECO now repairs with 0.04 ns more
  margin (tried on r51's database only: +0.044 ns).
- DR-88 and DR-89 stay open in the RTL.

7 Status of DR-80 to DR-106 after run r55
=========================================

Run r55, one ``make signoff`` of commit 02dcc06 from an empty build
folder, passed sign-off at both levels with every own check, and closes
the cases that runs r48 to r53 left open in the layout.

- DR-80 and DR-84: closed by the routed balance. Run r53 showed the
  cause once more: its tree stage met the wanted raster delay within
  0.004 ns, yet the routed mean read 3.241 ns and the flat insertion
  delay 3.578 ns. The top's ECO now sizes the balance cells on
  sign-off's extraction, and run r55 read 3.159, 2.533 and 1.005 ns for
  the three means, a flat insertion delay of 3.492 ns and a flat skew
  of 0.659 ns. The spread past the mean that run r51 showed is taken up
  by moving late gated branches up the strip's tree (DR-100 to DR-103).
- DR-81 and DR-85: the quad routes at 51.37%, inside the window.
- DR-83 and DR-86: the quad met setup with +0.061 ns and hold with
  +0.040 ns at sign-off, with the ECO's added hold margin at the SRAMs'
  clock pins.
- DR-88 and DR-89 stay open in the RTL.
- DR-104 to DR-106 are open in the flow. Run r55's balance met every
  window without them.
