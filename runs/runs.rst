====
Runs
====

Placement runs at SS in ``func`` mode, ideal clocks and placement parasitics, 889 ps, 27 ps setup
uncertainty, 5% derates. Hold is at SS with ideal clocks and no repair, so it is only indicative.
Overflow and DRC count need global and detailed routing, which these runs do not reach.

.. list-table::
   :header-rows: 1

   * - run
     - RTL / flow commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - die (um), utilization
     - record
   * - place-01
     - RTL 36dfd07, flow scripts before their first commit
     - detailed placement
     - -448.0
     - -44,079 (514 endpoints)
     - not read
     - not routed
     - not routed
     - 233.3 x 147.4, 54% at floorplan
     - ``place-01-adder-map.rst``
   * - place-02
     - RTL 36dfd07, flow 610498a
     - detailed placement
     - -16.7
     - -31.5 (3 endpoints)
     - -7.4
     - not routed
     - not routed
     - 233.3 x 147.4, 57.9%
     - ``place-01-adder-map.rst``
   * - place-03
     - RTL 678e01f, flow of the commit that adds this row
     - detailed placement, checks pass
     - +58.4
     - 0
     - -9.1
     - not routed
     - not routed
     - 228.1 x 144.2, 58.2%
     - ``place-03-noise-and-thresholds.rst``
