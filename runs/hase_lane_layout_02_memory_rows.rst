================================================
hase_lane layout 02: memory rows and pin channels
================================================

1 Run
=====

The lane RTL as it landed was synthesized with the project's synthesis
script into a scratch folder, because the synthesis output was still the
port-only netlist. The layout ran from floorplan to detailed placement with
a pin channel of 5.0 um, the interleaver row 5.0 um in from the west core
edge and the buffer row 3.0 um in from the east core edge.

2 Result
========

The synthesized cells came to 1,596 um2, well under the planned 2,600 um2,
so the core at 52 % was 98.5 x 65.9 um against the planned 112 x 75 um.
The floorplan check then failed on the elastic buffer's row.

.. code-block:: text

   FAIL macro place: g_eb_bank[0].u_ram.u_macro at (49.194, 2.160) on the
        south edge, east half

The four banks with three channels need 48.4 um, and with the 3.0 um inset
the westmost bank reached 2.2 um into the west half.

Timing inside each clock met with margin at detailed placement and after a
trial global route. Crossings were not yet bounded by the constraints, so
they filled the top of the report.

3 Change
========

The pin channel is now 4.5 um (the target is at least 4 um) and the buffer
row starts 1.5 um in from the east edge. The floorplan stage now stops with
an error when a memory row leaves its half of the core.

A second placement with both rows pushed flush to the core edges was run to
see whether a wider gap between the rows helps. It did not, and it was not
kept. The table below gives intra-clock setup slack after a trial global
route, at SS.

================================= ============ ============
Figure                            insets 5, 3  insets 0, 0
================================= ============ ============
clk_host worst slack (ps)         +116.6       +77.9
clk_line worst slack (ps)         +222.4       +5.1
gcell edges over capacity         3            4
signal wire length (um)           93,449       92,262
================================= ============ ============

4 Not checked
=============

One placement seed each, so the difference in line slack is within what a
new seed can move.
