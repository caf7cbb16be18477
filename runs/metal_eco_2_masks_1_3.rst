Mask table: build/metal2/6_final.gds against build/scan/6_final.gds (written by eco/mask_table.py)

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Name
     - Shapes before
     - Shapes after
     - Differs
     - Area of the difference (um2)
   * - 1/0
     - Activ.drawing
     - 5721329
     - 5721329
     - no
     - 0.000
   * - 5/0
     - GatPoly.drawing
     - 4294486
     - 4294486
     - no
     - 0.000
   * - 6/0
     - Cont.drawing
     - 11993298
     - 11993298
     - no
     - 0.000
   * - 8/0
     - Metal1.drawing
     - 8825611
     - 8825611
     - yes
     - 6.336
   * - 8/2
     - Metal1.pin
     - 990620
     - 990620
     - no
     - 0.000
   * - 8/25
     - Metal1.text
     - 0
     - 0
     - no
     - 0.000
   * - 8/29
     - Metal1.res
     - 672
     - 672
     - no
     - 0.000
   * - 10/0
     - Metal2.drawing
     - 4714243
     - 4714381
     - yes
     - 261.981
   * - 10/2
     - Metal2.pin
     - 4033932
     - 4033932
     - no
     - 0.000
   * - 10/25
     - Metal2.text
     - 0
     - 0
     - no
     - 0.000
   * - 10/29
     - Metal2.res
     - 1114640
     - 1114640
     - no
     - 0.000
   * - 14/0
     - pSD.drawing
     - 1061553
     - 1061553
     - no
     - 0.000
   * - 16/0
     - DigiBnd.drawing
     - 317159
     - 317159
     - no
     - 0.000
   * - 19/0
     - Via1.drawing
     - 2959621
     - 2959642
     - yes
     - 4.079
   * - 25/0
     - SRAM.drawing
     - 227808
     - 227808
     - no
     - 0.000
   * - 29/0
     - Via2.drawing
     - 1555406
     - 1555444
     - yes
     - 12.301
   * - 30/0
     - Metal3.drawing
     - 1927288
     - 1927464
     - yes
     - 842.249
   * - 30/2
     - Metal3.pin
     - 2106261
     - 2106261
     - no
     - 0.000
   * - 30/25
     - Metal3.text
     - 0
     - 0
     - no
     - 0.000
   * - 30/29
     - Metal3.res
     - 562048
     - 562048
     - no
     - 0.000
   * - 31/0
     - NWell.drawing
     - 725651
     - 725651
     - no
     - 0.000
   * - 49/0
     - Via3.drawing
     - 798436
     - 798458
     - yes
     - 5.415
   * - 50/0
     - Metal4.drawing
     - 204311
     - 204330
     - yes
     - 595.557
   * - 50/2
     - Metal4.pin
     - 1048
     - 1048
     - no
     - 0.000
   * - 50/25
     - Metal4.text
     - 0
     - 0
     - no
     - 0.000
   * - 63/0
     - TEXT.drawing
     - 0
     - 0
     - no
     - 0.000
   * - 66/0
     - Via4.drawing
     - 199219
     - 199213
     - yes
     - 1.877
   * - 67/0
     - Metal5.drawing
     - 58453
     - 58439
     - yes
     - 307.238
   * - 99/31
     - Recog.diode
     - 14
     - 14
     - no
     - 0.000
   * - 125/0
     - TopVia1.drawing
     - 22066
     - 22066
     - no
     - 0.000
   * - 126/0
     - TopMetal1.drawing
     - 10258
     - 10258
     - no
     - 0.000
   * - 126/2
     - TopMetal1.pin
     - 72
     - 72
     - no
     - 0.000
   * - 126/25
     - TopMetal1.text
     - 0
     - 0
     - no
     - 0.000
   * - 189/4
     - prBoundary.boundary
     - 202091
     - 202091
     - no
     - 0.000
   * - 235/4
     - 
     - 289
     - 289
     - no
     - 0.000

mask table: 9 of 35 layers differ: 8/0 Metal1.drawing, 10/0 Metal2.drawing, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing, 49/0 Via3.drawing, 50/0 Metal4.drawing, 66/0 Via4.drawing, 67/0 Metal5.drawing
