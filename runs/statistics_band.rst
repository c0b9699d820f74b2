Statistics band widened for global route
========================================

The combined power build (``power_combined.rst``) stopped in global route with 155 overflows. Its congestion report places every overflowed cell of the routing grid in the band between the two statistics SRAMs (y 261 to 363 um), at its west end (x 353 to 446 um) and its east end (x 972 to 1044 um). All of them are horizontal, with demand one to four tracks over a capacity of 20 to 24 a cell, and the cells in between run at about the same demand without overflow:

.. code-block:: text

   violation type: Horizontal congestion
   srcs: ... net:ts_dout[32] net:ts_dout[38] net:u_regs.stats_data_q[31] net:u_tile_stats.entry_high[1] ...
   comment: capacity:20 usage:22 overflow:2
   bbox = (381.6000, 288.0000) - (388.8000, 295.2000) on Layer -

The band holds the pin rows of both SRAMs and the statistics unit's logic, and the buses between the register file (east), the front end and the statistics unit (west) pass through it from end to end. The TopMetal1 strap columns (x 381 and 1015 um) have two tracks less than their neighbours, so they overflow first, but the whole band was at its capacity. Each of the two RTL changes alone ended with 2 or 3 overflows there on the release tree, and both together with the designed tree with 155.

The band is now 120 um high instead of 100 um (``flow/macro_place.tcl``), which moves ``ts0`` up by 18.9 um and adds about three rows of routing cells to the band. The channel between the statistics pair and the line stacks shrinks from 143.1 to 124.2 um and still meets its minimum of 60 um. The outline and every other macro stay where they were.

Both builds start from the same synthesized netlist of 445cee2 and ran at 8 threads.

=========================  ==============  ==============
Global route               Band 100 um     Band 120 um
=========================  ==============  ==============
Overflow                   155             0
Metal3, Metal4, Metal5     28, 21, 106     0, 0, 0
Extra iterations           30 (all)        7
Wire length                4,331,894 um    4,075,005 um
Hold after repair          not reached     +0.100 ns (155 buffers)
=========================  ==============  ==============

Detailed routing was not run on this build. The full pass starts from synthesis with this floorplan.
