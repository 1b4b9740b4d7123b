spare	kind	function	x	y
spare_finder0_a21oi_0	a21oi	floor compare	1321.440	378.000
spare_finder0_a22oi_0	a22oi	floor compare (nand2 from a a22oi)	1326.720	366.660
spare_finder0_a22oi_1	a22oi	floor compare (a21oi from a a22oi)	1329.600	366.660
spare_finder0_inv_2	inv	floor compare	1321.920	374.220
spare_finder0_nand2_0	nand2	floor compare	1320.000	374.220
spare_finder0_nand2_1	nand2	floor compare	1325.280	374.220
spare_finder0_nand4_0	nand4	floor compare (inv from a nand4)	1332.480	374.220
spare_finder0_nor2_0	nor2	floor compare	1323.360	374.220
spare_finder0_nor2_1	nor2	floor compare	1323.840	378.000
spare_finder0_o21ai_0	o21ai	floor compare	1327.680	378.000
spare_finder0_o21ai_1	o21ai	floor compare	1331.520	378.000
spare_finder1_a21oi_0	a21oi	floor compare	1536.480	321.300
spare_finder1_a22oi_1	a22oi	floor compare (a21oi from a a22oi)	1551.840	306.180
spare_finder1_a22oi_2	a22oi	floor compare	1548.960	306.180
spare_finder1_a22oi_3	a22oi	floor compare	1534.080	309.960
spare_finder1_inv_0	inv	floor compare	1532.640	309.960
spare_finder1_inv_1	inv	floor compare	1548.000	309.960
spare_finder1_inv_2	inv	floor compare	1542.720	309.960
spare_finder1_nand2_0	nand2	floor compare (inv from a nand2)	1536.960	309.960
spare_finder1_nand2_1	nand2	floor compare	1538.880	313.740
spare_finder1_nand4_0	nand4	floor compare	1556.160	309.960
spare_finder1_nor2_0	nor2	floor compare (inv from a nor2)	1542.720	313.740
spare_finder1_nor2_1	nor2	floor compare	1544.160	309.960
spare_finder1_nor4_0	nor4	floor compare (inv from a nor4)	1541.280	321.300
spare_finder1_o21ai_0	o21ai	floor compare	1551.360	309.960
spare_finder1_o21ai_1	o21ai	floor compare	1560.960	309.960
spare_frame1_a22oi_1	a22oi	floor compare (a21oi from a a22oi)	1215.360	264.600
spare_frame1_a22oi_3	a22oi	set and hold of floor_rejected	1209.120	264.600
spare_frame1_inv_0	inv	set and hold of floor_rejected	1207.680	264.600
spare_frame1_inv_1	inv	candidate_above input	1207.680	268.380
spare_frame1_inv_2	inv	floor compare	1210.080	268.380
spare_frame1_nand2_1	nand2	set and hold of floor_rejected (inv from a nand2)	1211.040	272.160
spare_frame1_nor2_0	nor2	candidate_above input	1212.960	272.160
spare_frame1_nor2_1	nor2	floor compare	1217.280	272.160
spare_frame1_nor4_0	nor4	set and hold of floor_rejected	1204.320	272.160
spare_frame1_sdfrbpq_1	sdfrbpq	STATUS.floor_rejected register	1194.720	260.820
spare_regs1_inv_0	inv	STATUS read of floor_rejected	1199.520	177.660
spare_regs1_inv_2	inv	STATUS read of floor_rejected	1200.000	181.440
spare_regs1_nand2_0	nand2	set and hold of floor_rejected	1201.440	181.440
spare_regs1_o21ai_0	o21ai	STATUS read of floor_rejected	1213.440	181.440
