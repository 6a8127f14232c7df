==========================================
r12: top trial routed on the r09 quad views
==========================================

The top flow with this session's changes ran from floorplan to detailed
routing in a folder of its own, on the views of the r09 quad, while the
r11 quad was routing. It tried the changes of the top's flow ahead of a
run on r11's views: the split gated roots, the repair of capacitance and
slew on the global routes, the removal of antenna diodes from trunk nets
and the raster branch delay of 1.75 ns. It stopped after routing, with no
fill, GDS or sign-off.

Stages
======

::

    7_cts: clk_raster at slow, quad pins 1.326 to 1.327 ns, own registers 2.721 to 3.097 ns (mean 2.988)
    7_cts: 9274 cells (2699 buffers), 269242.4 um2 of cells on 790211.1 um2 of rows, utilization 34.07 %
    Branch clk_raster: 1 delay cells, own registers 1.637 ns behind the quads' clock pins at slow, 1.75 ns wanted
    Quad diodes: 1019, 459 beside drivers of quad inputs and 560 beside gates on quad outputs
    Total           847704        166042           19.59%             0 /  0 /  0
    8_global_route: clk_raster at slow, quad pins 1.355 to 1.358 ns, own registers 2.783 to 3.165 ns (mean 3.064)
    Trunk diodes removed: 1

The gated roots of the four receive entries for quad 0 in ``u_drain`` had
16 leaves each and were split under two buffers each. The repair on
the global routes found one fanout and two capacitance misses and put in
four buffers. The flow's setup figure at global route (-1.471 ns) is the
scan enable into the quads, which the flow's mode times at speed and
sign-off holds constant, and the resets into r09's quads.

Detailed routing reached no violations; antenna checking then found 15
nets, 3 after the first diode round and none after the second. The
routing stage took about two hours beside the quad's routing, most of it
in the antenna rounds, where single workers held the router for up to
half an hour.

Trunk layers
============

The project's rule check on the routed database finds 30 wire segments
below Metal4 on the 27 trunk nets, none longer than 10.28 um, all at the
pins of trunk buffers, ports and quads. In r10, ``clk_raster_tap_net``
carried an antenna diode and ran 353 um on Metal3; with the diode removed
it runs on Metal5. Padding and reserved tracks are clean.
