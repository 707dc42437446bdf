Flat timing across both levels
==============================

``make flat-timing`` (``scripts/flat_timing.tcl``) links the top's routed netlist with the routed
netlists of the four banks and the query partition, reads each level's extracted parasitics
(``read_spef`` for the top and ``read_spef -path`` for each partition instance), and times the unit flat
with the top's constraints, one session for each corner and mode. Netlists and parasitics were those of
the top routed at 06:55 and the partitions routed at 05:30 (commit 098dca4).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS
   * - func, slow
     - +28.9
     - +24.5
     - 0
   * - func, fast
     - +268.5
     - +6.4
     - 0
   * - shift, slow
     - +6,571.9
     - +26.5
     - 0
   * - shift, fast
     - +6,746.6
     - +6.4
     - 0

The worst setup paths that cross a partition boundary in the func mode at the slow corner are the scan
inputs into the banks' read reducers (+92 ps) and ``s_frame_tvalid`` into the query partition's split
(+103 ps). The worst hold paths at the fast corner are the frame stream's inputs into the split
(+6.4 ps). The reset release into each partition's local reset register meets its recovery check with
more than 400 ps to spare. An earlier flat run on the top's first routed layout (05:40) gave +26.9 ps
setup at the slow corner and +11.0 ps hold at the fast corner.

The kit memories have only a typical view and take a 10% derate, so their arcs are estimates. The
partitions' own paths are timed here with the top's constraints, so their port budgets do not apply.
