Global routing capacity
=======================

The first route took layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1
to met4. The logic sits in the band between the two SRAM rows, so these
adjustments left too little capacity there. The router ran out of tracks,
routed the upper layers off the track grid, and still ended above the
adjusted capacity::

   [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them ...
   [INFO GRT-9010] 681 gcell edges exceed the adjusted capacity by 883 tracks; all have free tracks.
   [INFO DRT-9921] 37.7 % of the wire lies off the tracks of the design.

Trial global routes of the same database gave:

.. list-table::
   :header-rows: 1

   * - met1, met2, met3, met4
     - edges over capacity
     - setup at global route
   * - 0.6, 0.45, 0.2, 0.15
     - 681
     - -0.251 ns
   * - 0.45, 0.35, 0.1, 0.1
     - 113
     - -0.201 ns
   * - 0.3, 0.2, 0.1, 0
     - 5
     - -0.233 ns
   * - 0.2, 0.1, 0, 0
     - 0
     - -0.245 ns

The flow now takes 0.2 on met1 and 0.1 on met2. Detailed routing still ends
with no violation in under a minute, and 9.4% of the wire lies off the
tracks. Setup before repair is within 0.01 ns of the first route.
