spare	name	kind	x_um	y_um	function
spare_finder0_a21oi_0	spare_finder0_a21oi_0	a21oi	1321.44	378.00	floor compare
spare_finder0_a22oi_0	spare_finder0_a22oi_0	a22oi	1326.72	366.66	floor compare (inv from a a22oi)
spare_finder0_a22oi_1	spare_finder0_a22oi_1	a22oi	1329.60	366.66	floor compare
spare_finder0_a22oi_2	spare_finder0_a22oi_2	a22oi	1332.48	370.44	floor compare
spare_finder0_a22oi_3	spare_finder0_a22oi_3	a22oi	1322.88	370.44	set and hold of floor_rejected
spare_finder0_inv_0	spare_finder0_inv_0	inv	1325.76	370.44	set and hold of floor_rejected
spare_finder0_inv_1	spare_finder0_inv_1	inv	1330.08	378.00	set and hold of floor_rejected
spare_finder0_inv_2	spare_finder0_inv_2	inv	1321.92	374.22	set and hold of floor_rejected
spare_finder0_nand2_0	spare_finder0_nand2_0	nand2	1320.00	374.22	floor compare
spare_finder0_nand2_1	spare_finder0_nand2_1	nand2	1325.28	374.22	floor compare
spare_finder0_nand3_0	spare_finder0_nand3_0	nand3	1330.08	374.22	floor compare (nand2 from a nand3)
spare_finder0_nand4_0	spare_finder0_nand4_0	nand4	1332.48	374.22	floor compare (inv from a nand4)
spare_finder0_nor2_0	spare_finder0_nor2_0	nor2	1323.36	374.22	floor compare
spare_finder0_nor2_1	spare_finder0_nor2_1	nor2	1323.84	378.00	floor compare
spare_finder0_nor4_0	spare_finder0_nor4_0	nor4	1327.20	374.22	set and hold of floor_rejected
spare_finder0_o21ai_0	spare_finder0_o21ai_0	o21ai	1327.68	378.00	floor compare
spare_finder0_o21ai_1	spare_finder0_o21ai_1	o21ai	1331.52	378.00	floor compare
spare_finder0_sdfrbpq_0	spare_finder0_sdfrbpq_0	sdfrbpq	1309.92	366.66	STATUS.floor_rejected register
spare_finder1_a21oi_0	spare_finder1_a21oi_0	a21oi	1536.48	321.30	floor compare
spare_finder1_a22oi_0	spare_finder1_a22oi_0	a22oi	1546.08	306.18	floor compare (inv from a a22oi)
spare_finder1_a22oi_1	spare_finder1_a22oi_1	a22oi	1551.84	306.18	floor compare
spare_finder1_a22oi_2	spare_finder1_a22oi_2	a22oi	1548.96	306.18	floor compare (a21oi from a a22oi)
spare_finder1_a22oi_3	spare_finder1_a22oi_3	a22oi	1534.08	309.96	floor compare (a21oi from a a22oi)
spare_finder1_inv_0	spare_finder1_inv_0	inv	1532.64	309.96	floor compare
spare_finder1_inv_1	spare_finder1_inv_1	inv	1548.00	309.96	floor compare
spare_finder1_inv_2	spare_finder1_inv_2	inv	1542.72	309.96	candidate_above input
spare_finder1_nand2_0	spare_finder1_nand2_0	nand2	1536.96	309.96	candidate_above input
spare_finder1_nand2_1	spare_finder1_nand2_1	nand2	1538.88	313.74	floor compare
spare_finder1_nand3_0	spare_finder1_nand3_0	nand3	1553.76	309.96	floor compare (inv from a nand3)
spare_finder1_nor2_0	spare_finder1_nor2_0	nor2	1542.72	313.74	floor compare (inv from a nor2)
spare_finder1_nor2_1	spare_finder1_nor2_1	nor2	1544.16	309.96	floor compare
spare_finder1_nor4_0	spare_finder1_nor4_0	nor4	1541.28	321.30	floor compare (inv from a nor4)
spare_finder1_o21ai_0	spare_finder1_o21ai_0	o21ai	1551.36	309.96	floor compare
spare_finder1_o21ai_1	spare_finder1_o21ai_1	o21ai	1560.96	309.96	floor compare
spare_frame1_inv_2	spare_frame1_inv_2	inv	1210.08	268.38	floor compare
spare_regs0_a21oi_0	spare_regs0_a21oi_0	a21oi	1089.60	154.98	STATUS read of floor_rejected
spare_regs0_inv_0	spare_regs0_inv_0	inv	1089.12	151.20	STATUS read of floor_rejected
spare_regs1_inv_2	spare_regs1_inv_2	inv	1200.00	181.44	floor compare
spare_regs1_nand2_0	spare_regs1_nand2_0	nand2	1201.44	181.44	set and hold of floor_rejected
