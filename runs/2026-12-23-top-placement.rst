Unit top placement and clock tree
=================================

The top was placed with its partitions as hard blocks from their views, scan stitched (8 core chains
of 436 to 440 flops and one pclk chain of 56), repaired and timed at the slow corner with the func
constraints (``make place-telesto_wau``, 8 threads, commit b5b1a33).

On the first outline (91 um banks), fencing the stations' output inverters with their flops took the
worst slack before repair from -484.9 to -133.3 ps. Without the fence, station s2's inverters were
pushed out of channel c2 and drove the banks through buffer chains.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
   * - placed, clean build
     - -32.2
     - -89.8
   * - placed, local resets asynchronous
     - -30.7
     - -126.9
   * - after the clock tree
     - -53.6
     - n/a

Every placed path that misses runs between the west edge and bank 3: ``scan_en`` into bank 3 (-30.7 ps),
bank 3's scan outputs to the ports (-25.1 ps), and one functional path, the reset pipeline register in
the corner into bank 3's ``rst_n`` (-18.8 ps). The scan ports have half a period outside the unit, the
bank's view asks about 370 ps for insertion and setup, and 430 um of wire lie between. The reset
register now has a copy for each partition (commit 2c41e44). After the tree the latency spans 204 to 419
ps, counting each partition's own insertion delay. Hold is met (+7.4 ps) with 969 hold buffers, and only
the scan ports miss setup.

Global routing failed. The partitions' abstracts block their south-edge pins by 23 nm, the outer edge
pins of the query partition and bank 3 sit on the die edge, 390 tie nets of bank 3's east inputs crowd
a 1.7 um strip, and bank 0's west edge reaches 426% of its routing capacity.
