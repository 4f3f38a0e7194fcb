Top: folded balancing stages, repair before global routing, SRAM pin halo
=========================================================================

Trial runs of the top in a build folder of their own, on the views of run
tile-route-r4, at 6 threads.

Clock tree
----------

Each balancing stage now drives a wire one repeater length (80 um) long, folded
back and forth along the spine, until the gap is under 75 ps; plain buffers close
the rest:

.. code-block:: text

   [INFO FLW-0952] Top registers at 293.7 ps, partition registers at 546.8 ps before balancing.
   [INFO FLW-0953] Top registers at 580.2 ps, partition registers at 566.8 ps after 6 balancing stages, 5 of them folded.

The tree stage's repair met setup (+2.8 ps) and hold (+5.0 ps, within the 5 ps
margin) with 424 hold buffers, against -29.8 ps after 248 buffers in run
top-clock-port.

Global routing
--------------

Slew repair on placement parasitics now runs before global routing
(``pre_route.tcl``), and the stage after global routing repairs nothing
(``SKIP_INCREMENTAL_REPAIR``). With the upper layers at a 10% reserve, global
routing still left 22 edges over, 18 of them on M6 at SRAM 1's west edge, and the
flow's incremental routing after power recovery, which takes no
``-allow_congestion``, stopped the stage:

.. code-block:: text

   Total          4814076        687720           14.29%             2 /  2 / 22
   [ERROR GRT-0116] Global routing finished with congestion.

With no reserve on M5 to M7 (M6 is at 8% overall), global routing ended with no
overflow in 52 seconds.

Detailed routing
----------------

The detailed router then found no path to 17 SRAM pins, all on the west edge of
SRAMs 0, 1 and 2:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_sram2.port_data\[8\] in worker of routeBox ( 71820 518700 ) ( 75810 522690 ).

The first guess was the spine's M5 straps, which stood 1.5 um west of the pins with
a via stack down to every rail. With the SRAM grid's halo widened to 2.5 um on the
west side, the router failed on 17 pins again, of SRAMs 0, 1 and 2 and none of SRAM
3. The SRAM's signal pins are 24 nm squares on M4, 48 nm above a multiple of 288 nm
from its origin. SRAM 3's origin (578.88 um) lies on the 48 nm M4 track grid; the
others (341.55, 420.66 and 499.77 um, snapped to rows only) lie 30 to 42 nm off it,
and with them their pins. The halo went back to 1 um, and each SRAM's y is now a
multiple of 2.16 um (eight rows and 45 M4 tracks).
