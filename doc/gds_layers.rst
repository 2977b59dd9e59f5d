.. Written by scripts/gds_xor.py (make view-changes); do not edit.

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Shapes, base
     - Shapes, new
     - XOR polygons
     - XOR area (um2)
   * - Activ.drawing
     - 1/0
     - 4892313
     - 4892313
     - 0
     - 0.000
   * - GatPoly.drawing
     - 5/0
     - 3914616
     - 3914616
     - 0
     - 0.000
   * - Cont.drawing
     - 6/0
     - 11210588
     - 11210588
     - 0
     - 0.000
   * - Metal1.drawing
     - 8/0
     - 8167144
     - 8167158
     - 0
     - 0.000
   * - Metal1.pin
     - 8/2
     - 1209173
     - 1209173
     - 0
     - 0.000
   * - Metal1.text
     - 8/25
     - 0
     - 0
     - 0
     - 0.000
   * - Metal1.res
     - 8/29
     - 210
     - 210
     - 0
     - 0.000
   * - Metal2.drawing
     - 10/0
     - 3691866
     - 3691953
     - 160
     - 122.957
   * - Metal2.pin
     - 10/2
     - 2512277
     - 2512277
     - 0
     - 0.000
   * - Metal2.text
     - 10/25
     - 0
     - 0
     - 0
     - 0.000
   * - Metal2.res
     - 10/29
     - 442480
     - 442480
     - 0
     - 0.000
   * - pSD.drawing
     - 14/0
     - 1374550
     - 1374550
     - 0
     - 0.000
   * - DigiBnd.drawing
     - 16/0
     - 285614
     - 285614
     - 0
     - 0.000
   * - Via1.drawing
     - 19/0
     - 2736152
     - 2736166
     - 44
     - 1.401
   * - SRAM.drawing
     - 25/0
     - 252864
     - 252864
     - 0
     - 0.000
   * - Via2.drawing
     - 29/0
     - 1429848
     - 1429880
     - 170
     - 6.069
   * - Metal3.drawing
     - 30/0
     - 1602746
     - 1602822
     - 109
     - 144.758
   * - Metal3.pin
     - 30/2
     - 1170674
     - 1170674
     - 0
     - 0.000
   * - Metal3.text
     - 30/25
     - 0
     - 0
     - 0
     - 0.000
   * - Metal3.res
     - 30/29
     - 226368
     - 226368
     - 0
     - 0.000
   * - NWell.drawing
     - 31/0
     - 908660
     - 908660
     - 0
     - 0.000
   * - Via3.drawing
     - 49/0
     - 732034
     - 732051
     - 65
     - 2.347
   * - Metal4.drawing
     - 50/0
     - 251895
     - 251984
     - 55
     - 604.709
   * - Metal4.pin
     - 50/2
     - 1352
     - 1352
     - 0
     - 0.000
   * - Metal4.text
     - 50/25
     - 0
     - 0
     - 0
     - 0.000
   * - TEXT.drawing
     - 63/0
     - 0
     - 0
     - 0
     - 0.000
   * - Via4.drawing
     - 66/0
     - 313075
     - 313107
     - 48
     - 1.733
   * - Metal5.drawing
     - 67/0
     - 90095
     - 90159
     - 24
     - 296.966
   * - Recog.diode
     - 99/31
     - 2
     - 2
     - 0
     - 0.000
   * - TopVia1.drawing
     - 125/0
     - 21471
     - 21473
     - 2
     - 0.353
   * - TopMetal1.drawing
     - 126/0
     - 12305
     - 12308
     - 1
     - 120.474
   * - TopMetal1.pin
     - 126/2
     - 60
     - 60
     - 0
     - 0.000
   * - TopMetal1.text
     - 126/25
     - 0
     - 0
     - 0
     - 0.000
   * - prBoundary.boundary
     - 189/4
     - 391375
     - 391375
     - 0
     - 0.000
