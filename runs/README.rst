Runs
====

One line a run that reached a new stage or decided something. Timing is at the slow corner (SS) with
5% derates (10% on the kit macros) and 27 ps setup uncertainty at 889 ps, or at 800 ps where the
stage names the 1.25 GHz grade; placed figures use ideal
clocks and estimated wires. Hold, overflow and DRC stay empty until a clock tree and routing exist.
Area is cells, taps and macros. Each decisive run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - date
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - commit
     - record
   * - 2026-12-23
     - wau_bank
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6ac3108
     - first-synthesis
   * - 2026-12-23
     - wau_query
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6ac3108
     - first-synthesis
   * - 2026-12-23
     - telesto_wau
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6ac3108
     - first-synthesis
   * - 2026-12-23
     - wau_bank
     - placed, 91 um wide
     - +42.7
     - 0
     - n/a
     - n/a
     - n/a
     - 6,410
     - bb02146
     - partition-placement
   * - 2026-12-23
     - wau_query
     - placed, 34 um wide
     - +33.3
     - 0
     - n/a
     - n/a
     - n/a
     - 4,316
     - bb02146
     - partition-placement
   * - 2026-12-23
     - wau_bank
     - placed, 71 um wide
     - +37.0
     - 0
     - n/a
     - n/a
     - n/a
     - 6,396
     - 6ac3108
     - partition-placement
   * - 2026-12-23
     - wau_query
     - placed, 55 um wide
     - +43.6
     - 0
     - n/a
     - n/a
     - n/a
     - 4,334
     - 6ac3108
     - partition-placement
   * - 2026-12-23
     - telesto_wau
     - placed
     - -30.7
     - -126.9
     - n/a
     - n/a
     - n/a
     - n/a
     - b5b1a33
     - top-placement
   * - 2026-12-23
     - telesto_wau
     - clock tree
     - -53.6
     - n/a
     - +7.4
     - n/a
     - n/a
     - n/a
     - b5b1a33
     - top-placement
   * - 2026-12-23
     - wau_bank
     - routed, sign-off run 2
     - +10.4
     - 0
     - +12.7
     - 0
     - 0
     - 6,534
     - 63672f1
     - partition-signoff
   * - 2026-12-23
     - wau_query
     - routed, sign-off run 2
     - +12.7
     - 0
     - +10.9
     - 0
     - 0
     - 4,441
     - 63672f1
     - partition-signoff
   * - 2026-12-23
     - telesto_wau
     - routed, sign-off run 4
     - +90.1
     - 0
     - +11.0
     - 0
     - 0
     - 59,947
     - 098dca4
     - top-signoff
   * - 2026-12-23
     - unit, flat
     - routed, flat timing
     - +28.9
     - 0
     - +6.4
     - n/a
     - n/a
     - n/a
     - 098dca4
     - flat-timing
   * - 2026-12-23
     - wau_bank
     - routed, 73.5 um wide
     - +24.3
     - 0
     - +10.1
     - 0
     - 0
     - 6,582
     - 22bf9a0
     - closure
   * - 2026-12-23
     - wau_query
     - routed, 58.0 um wide
     - +7.5
     - 0
     - +13.7
     - 0
     - 0
     - 4,531
     - 22bf9a0
     - closure
   * - 2026-12-23
     - telesto_wau
     - global route, s0 and s2 chains mixed
     - n/a
     - n/a
     - n/a
     - 2,322
     - n/a
     - n/a
     - 22bf9a0
     - closure
   * - 2026-12-23
     - telesto_wau
     - routed, new floorplan
     - +81.9
     - 0
     - +13.2
     - 0
     - 0
     - 62,106
     - e162e04
     - closure
   * - 2026-12-23
     - unit, flat
     - routed, flat timing
     - +22.9
     - 0
     - +13.8
     - n/a
     - n/a
     - n/a
     - e162e04
     - closure
   * - 2026-12-23
     - all levels
     - release bars
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29c11fe
     - release-bars
   * - 2026-12-23
     - wau_bank
     - release 1.0, SIGNOFF PASS
     - +24.3
     - 0
     - +10.1
     - 0
     - 0
     - 6,582
     - 0541272
     - release-1.0
   * - 2026-12-23
     - wau_query
     - release 1.0, SIGNOFF PASS
     - +7.5
     - 0
     - +13.7
     - 0
     - 0
     - 4,531
     - 0541272
     - release-1.0
   * - 2026-12-23
     - telesto_wau
     - release 1.0, SIGNOFF OPEN (rtl)
     - +81.9
     - 0
     - +13.2
     - 0
     - 0
     - 62,106
     - 0541272
     - release-1.0
   * - 2026-12-23
     - wau_query
     - west slew limit and input hold, SIGNOFF PASS
     - +8.5
     - 0
     - +5.6
     - 0
     - 0
     - 4,536
     - c42ce2c
     - legs-and-skew
   * - 2026-12-23
     - telesto_wau
     - stream legs as single wires, SIGNOFF OPEN (rtl)
     - +31.9
     - 0
     - +11.6
     - 0
     - 0
     - 62,128
     - c42ce2c
     - legs-and-skew
   * - 2026-12-23
     - wau_bank
     - release 1.1, SIGNOFF PASS
     - +24.3
     - 0
     - +10.1
     - 0
     - 0
     - 6,582
     - 4132f6a
     - release-1.1
   * - 2026-12-23
     - wau_query
     - release 1.1, SIGNOFF PASS
     - +8.5
     - 0
     - +5.6
     - 0
     - 0
     - 4,536
     - 4132f6a
     - release-1.1
   * - 2026-12-23
     - telesto_wau
     - release 1.1, SIGNOFF OPEN (rtl)
     - +31.9
     - 0
     - +11.6
     - 0
     - 0
     - 62,128
     - 4132f6a
     - release-1.1
   * - 2026-12-23
     - wau_bank
     - release 1.2, SIGNOFF PASS, release run PASS
     - +24.3
     - 0
     - +10.1
     - 0
     - 0
     - 6,582
     - ec1b3a6
     - release-1.2
   * - 2026-12-23
     - wau_query
     - release 1.2, SIGNOFF PASS, release run PASS
     - +8.5
     - 0
     - +5.6
     - 0
     - 0
     - 4,536
     - ec1b3a6
     - release-1.2
   * - 2026-12-23
     - telesto_wau
     - release 1.2, SIGNOFF PASS, release run PASS
     - +31.9
     - 0
     - +11.6
     - 0
     - 0
     - 62,128
     - ec1b3a6
     - release-1.2
   * - 2026-12-24
     - wau_bank
     - release 1.3, SIGNOFF PASS, release run PASS
     - +24.3
     - 0
     - +10.1
     - 0
     - 0
     - 6,582
     - 9e713b3
     - release-1.3
   * - 2026-12-24
     - wau_query
     - release 1.3, SIGNOFF PASS, release run PASS
     - +8.5
     - 0
     - +5.6
     - 0
     - 0
     - 4,536
     - 9e713b3
     - release-1.3
   * - 2026-12-24
     - telesto_wau
     - release 1.3 start (release 1.2 top), SIGNOFF PASS, release run PASS
     - +31.9
     - 0
     - +11.6
     - 0
     - 0
     - 62,128
     - 9e713b3
     - release-1.3
   * - 2026-12-24
     - telesto_wau
     - release 1.3, ECO 1, SIGNOFF PASS, release run PASS
     - +29.6
     - 0
     - +11.6
     - 0
     - 0
     - 62,131
     - 9e713b3
     - release-1.3
   * - 2026-12-24
     - wau_bank
     - release 1.4, spare cells, SIGNOFF PASS, release run PASS
     - +21.3
     - 0
     - +10.3
     - 0
     - 0
     - 6,599
     - b2ceab1
     - release-1.4
   * - 2026-12-24
     - wau_query
     - release 1.4, spare cells, SIGNOFF PASS, release run PASS
     - +16.5
     - 0
     - +9.1
     - 0
     - 0
     - 4,558
     - b2ceab1
     - release-1.4
   * - 2026-12-24
     - telesto_wau
     - release 1.4, spare cells, SIGNOFF PASS, release run PASS
     - +67.2
     - 0
     - +13.3
     - 0
     - 0
     - 62,241
     - b2ceab1
     - release-1.4
   * - 2026-12-24
     - telesto_wau (ECO 2)
     - release 1.5, ECO 2 on release 1.4's routed top in metal only, SIGNOFF PASS, release run PASS
     - +67.0
     - 0
     - +13.3
     - 0
     - 0
     - 62,241
     - 070d134
     - release-1.5
   * - 2026-12-24
     - wau_bank
     - release 1.6, memory clock gates, SIGNOFF PASS, release run PASS
     - +24.1
     - 0
     - +11.9
     - 0
     - 0
     - 6,567
     - a1d1fd1
     - release-1.6
   * - 2026-12-24
     - wau_query
     - release 1.6, memory and register clock gates, SIGNOFF PASS, release run PASS
     - +10.3
     - 0
     - +5.2
     - 0
     - 0
     - 4,645
     - a1d1fd1
     - release-1.6
   * - 2026-12-24
     - telesto_wau
     - release 1.6, ECO 2 in the RTL, control spares, register clock gates, 103.7 mW, SIGNOFF PASS, release run PASS
     - +35.1
     - 0
     - +2.0
     - 1
     - 0
     - 62,046
     - a1d1fd1
     - release-1.6
   * - 2026-12-25
     - telesto_wau
     - release 1.6 at a064b32, scan inputs repaired for hold, 103.7 mW, SIGNOFF PASS, release run PASS
     - +35.7
     - 0
     - +13.6
     - 0
     - 0
     - 62,050
     - a064b32
     - release-1.6
   * - 2026-12-25
     - wau_query
     - release 1.6 at bb31c0d, scan links repaired at a 6 ps hold margin, SIGNOFF PASS, release run PASS
     - +12.5
     - 0
     - +7.2
     - 0
     - 0
     - 4,580
     - bb31c0d
     - release-1.6-links
   * - 2026-12-25
     - telesto_wau
     - release 1.6 at bb31c0d, on the query partition's new views, 103.9 mW, SIGNOFF PASS, release run PASS
     - +63.6
     - 0
     - +12.8
     - 0
     - 0
     - 62,060
     - bb31c0d
     - release-1.6-links
   * - 2026-12-25
     - wau_bank
     - release 1.7 at 1339246, routed timing ECO, hold on HB cells, SIGNOFF PASS, release run PASS
     - +21.7
     - 0
     - +6.5
     - 0
     - 0
     - 6,531
     - 1339246
     - release-1.7
   * - 2026-12-25
     - wau_query
     - release 1.7 at 1339246, routed timing ECO, chains by clock leaf, 53.3%, SIGNOFF PASS, release run PASS
     - +18.0
     - 0
     - +7.9
     - 0
     - 0
     - 4,513
     - 1339246
     - release-1.7
   * - 2026-12-25
     - telesto_wau
     - release 1.7 at 1339246, routed timing ECO, chains by clock leaf, 103.5 mW, SIGNOFF PASS, release run PASS
     - +55.1
     - 0
     - +10.8
     - 0
     - 0
     - 61,890
     - 1339246
     - release-1.7
   * - 2026-12-25
     - wau_bank
     - 1.25 GHz trial, release 1.7 flow, ECO reading: SLVT 43.8% over the cap, hold short at wr_data
     - +12.5
     - 0
     - +1.9
     - 0
     - n/a
     - 6,561
     - 14c0ba1
     - speed-grade-1g25
   * - 2026-12-25
     - wau_query
     - 1.25 GHz trial, release 1.7 flow, ECO reading: response lanes' window
     - +4.0
     - 0
     - +1.7
     - 0
     - n/a
     - 4,513
     - 14c0ba1
     - speed-grade-1g25
   * - 2026-12-25
     - telesto_wau
     - 1.25 GHz trial, release 1.7 flow, ECO reading: m_result_tready into u_query
     - -12.6
     - -12.6
     - +12.1
     - 0
     - n/a
     - 61,874
     - 14c0ba1
     - speed-grade-1g25
   * - 2026-12-25
     - wau_bank
     - 1.25 GHz, least input delay 20 ps, threshold recovery to 30% SLVT, sign-off
     - +19.0
     - 0
     - +9.2
     - 0
     - 0
     - 6,548
     - 4e37cf0
     - speed-grade-1g25
   * - 2026-12-25
     - wau_query
     - 1.25 GHz, east inputs 30 ps, west inputs 0 ps with 60 ps for the top's leg, sign-off
     - +21.6
     - 0
     - +7.7
     - 0
     - 0
     - 4,539
     - 4e37cf0
     - speed-grade-1g25
   * - 2026-12-25
     - wau_bank
     - release 1.8 at 1a2f928, 1.125 GHz, layout equal to release 1.7, SIGNOFF PASS, release run PASS
     - +21.7
     - 0
     - +6.5
     - 0
     - 0
     - 6,531
     - 1a2f928
     - release-1.8
   * - 2026-12-25
     - wau_query
     - release 1.8 at 1a2f928, 1.125 GHz, layout equal to release 1.7, SIGNOFF PASS, release run PASS
     - +18.0
     - 0
     - +7.9
     - 0
     - 0
     - 4,513
     - 1a2f928
     - release-1.8
   * - 2026-12-25
     - telesto_wau
     - release 1.8 at 1a2f928, 1.125 GHz, hold repair after global routing, 7 um control tiles, 103.5 mW, SIGNOFF PASS, release run PASS
     - +45.3
     - 0
     - +9.0
     - 0
     - 0
     - 61,928
     - 1a2f928
     - release-1.8
   * - 2026-12-25
     - wau_bank
     - release 1.8 at 1a2f928, 1.25 GHz, 30.0% SLVT, SIGNOFF PASS, release run PASS
     - +19.0
     - 0
     - +9.2
     - 0
     - 0
     - 6,548
     - 1a2f928
     - release-1.8
   * - 2026-12-25
     - wau_query
     - release 1.8 at 1a2f928, 1.25 GHz, 53.6%, SIGNOFF PASS, release run PASS
     - +21.6
     - 0
     - +7.7
     - 0
     - 0
     - 4,539
     - 1a2f928
     - release-1.8
   * - 2026-12-25
     - telesto_wau
     - release 1.8 at 1a2f928, 1.25 GHz, 107.3 mW, SIGNOFF PASS, release run PASS
     - +28.0
     - 0
     - +10.5
     - 0
     - 0
     - 61,868
     - 1a2f928
     - release-1.8
