=============================================
r26: quad close path and global-route trials
=============================================

Run r26 is a set of trials on run r24's quad (commit 2ade659), judged at
global route, that went after the two causes found in r24's sign-off
paths: the close loop's trip through strip B and the flow's wire estimate
at global route. Each trial ran in a build folder of its own at the stated
thread counts; none went through sign-off yet except as noted.

Close decision in strip B
=========================

In r22 and r24 the placer put the close gate (``_15199_``, the OR that
drives ``close``) in strip B beside the column queue's registers, which
act on the decision in its own cycle. The window flags' loop path and the
merge accumulators' paths ran down to strip B and back through the side
region, about 2 ns of the merge path in r24::

    6.189   361.4   291.1 _15199_/X                 (close, strip B)
    7.542   789.6   412.0 side_buffer_4810909/X     (side region)
    8.131   334.6   756.0 wire8766/X                (strip A again)
    9.731   269.8  1058.4 _19196_/Y                 (merge)

Three ways to keep the decision in strip A were tried.

* The column queue's registers in an inclusive region over strip A: the
  global placer treats a region as a fence for the other cells as well
  and stops (GPL-0301, utilization 164%).
* The registers moved to a box at strip A's south edge after global
  placement, and the placement refined incrementally around them: the
  queue's gates stayed in strip B, so the loop got longer (-1.715 ns at
  global route, one ``nor2`` driving 355 fF), with overflow on 2,469
  edges.
* The registers held in the box during a full global placement, with the
  wire values of the next section: -0.096 ns after the tree (r24: -0.141
  ns), but the 128 nets from the box to the tiles' pins crossed the list
  bank and tile A in the global route, overflow 863; stopped there.

An RTL change was then made and verified but is not taken. The column
queue acts on a close one cycle later through a register of its own: the
write pointer and tile select follow that register, the tile write goes
out from it in the cycle after the decision as before, and the full flags,
finished count and room for a close stay registers that follow the
decision at once, so every signal the quad sees is unchanged. The
testbench gave identical cycle counts in all 12 runs, the close latency
stayed 7 cycles and the four-state check passed. An independent review
found no functional fault; its k-induction proof of the old queue against
the new one (depth 4) passed on every output, and three injected faults
failed it, and a side-by-side simulation of the old and new quads over
about 40 million cycles and 5.9 million closes found no mismatch. Placed,
it used 41.85 % of the rows without buffers (limit 41.94 %). At global
route it gave -0.508 ns (TNS -15.7 ns) against -0.410 ns (TNS -6.2 ns)
for the same flow on r24's RTL, and the close gate landed in the side
region (700, 548 um) rather than in strip A. With no gain shown, the RTL
stays as it is.

Wire values at global route
===========================

The quad's wire values fitted to sign-off's extraction, with its slow
corner's capacitance scale of 1.12, served only the ECO. Sourced ahead of
the global route's timing, on r24's tree-stage database, they read
-0.497 ns where sign-off read -0.585 ns on r24's routed quad, against the
platform values' -0.633 ns. Setup repair by sizing on the global routes
then took it to -0.410 ns (TNS -45.9 to -6.2 ns). This change is being
routed; its figures are below.

========================================  =========  =========
global route, setup at slow               WNS (ns)   TNS (ns)
========================================  =========  =========
r24, platform values, before repair       -0.633     -60.2
r24, platform values, after repair        -0.642     -60.7
fitted values, before repair              -0.497     -45.9
fitted values, sizing repair              -0.410     -6.2
fitted values and the RTL change above    -0.508     -15.7
========================================  =========  =========

The worst path in every trial is the window flag's lead over the
boundaries: from ``u_decoder.base_time`` through the 33-bit difference and
the carry of the record's sum, about 22 cells in a ripple (the mapper's
level budget, run record r20), 7.7 ns of logic and wire at slow.

Not checked
===========

None of the placement trials went past global route. The RTL change was
not taken through scan insertion, gate-level simulation, mutants or
coverage.
