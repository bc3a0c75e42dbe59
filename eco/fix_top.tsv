# Metal-only fix of the top, written by eco/fix_top.tcl: every pin that the fix moved
instance	master	pin	net_before	net_after
spare_dff_spine_018	SDFHx1_ASAP7_75t_R	CLK	spare_tie_lo_dff_spine_018_net	clknet_leaf_49_clk_register_tap_2_clk
spare_dff_spine_018	SDFHx1_ASAP7_75t_R	QN	-	error_tmax_n
spare_nand2_spine_035	NAND2x1_ASAP7_75t_R	A	spare_tie_lo_nand2_spine_035_net	_06793_
spare_nand2_spine_035	NAND2x1_ASAP7_75t_R	B	spare_tie_lo_nand2_spine_035_net	_06794_
spare_nand2_spine_035	NAND2x1_ASAP7_75t_R	Y	-	error_tmax_count_low
spare_nand2_spine_011	NAND2x1_ASAP7_75t_R	A	spare_tie_lo_nand2_spine_011_net	_06795_
spare_nand2_spine_011	NAND2x1_ASAP7_75t_R	B	spare_tie_lo_nand2_spine_011_net	_06796_
spare_nand2_spine_011	NAND2x1_ASAP7_75t_R	Y	-	error_tmax_count_high
spare_or2_spine_006	OR2x2_ASAP7_75t_R	A	spare_tie_lo_or2_spine_006_net	error_tmax_count_low
spare_or2_spine_006	OR2x2_ASAP7_75t_R	B	spare_tie_lo_or2_spine_006_net	error_tmax_count_high
spare_or2_spine_006	OR2x2_ASAP7_75t_R	Y	-	error_tmax_event
spare_aoi21_spine_018	AOI21x1_ASAP7_75t_R	A1	spare_tie_lo_aoi21_spine_018_net	_31088_
spare_aoi21_spine_018	AOI21x1_ASAP7_75t_R	A2	spare_tie_lo_aoi21_spine_018_net	_12513_
spare_aoi21_spine_018	AOI21x1_ASAP7_75t_R	B	spare_tie_lo_aoi21_spine_018_net	error_tmax_n
spare_aoi21_spine_018	AOI21x1_ASAP7_75t_R	Y	-	error_tmax_keep
spare_nor2_spine_035	NOR2x1_ASAP7_75t_R	A	spare_tie_lo_nor2_spine_035_net	error_tmax_event
spare_nor2_spine_035	NOR2x1_ASAP7_75t_R	B	spare_tie_lo_nor2_spine_035_net	error_tmax_keep
spare_nor2_spine_035	NOR2x1_ASAP7_75t_R	Y	-	error_tmax_neither
spare_nor2_spine_058	NOR2x1_ASAP7_75t_R	A	spare_tie_lo_nor2_spine_058_net	error_tmax_neither
spare_nor2_spine_058	NOR2x1_ASAP7_75t_R	B	spare_tie_lo_nor2_spine_058_net	net6872
spare_nor2_spine_058	NOR2x1_ASAP7_75t_R	Y	-	error_tmax_next
spare_dff_spine_018	SDFHx1_ASAP7_75t_R	D	spare_tie_lo_dff_spine_018_net	error_tmax_next
spare_nand2_spine_012	NAND2x1_ASAP7_75t_R	A	spare_tie_lo_nand2_spine_012_net	_25884_
spare_nand2_spine_012	NAND2x1_ASAP7_75t_R	B	spare_tie_lo_nand2_spine_012_net	_12503_
spare_nand2_spine_012	NAND2x1_ASAP7_75t_R	Y	-	error_tmax_not_selected
spare_or2_spine_018	OR2x2_ASAP7_75t_R	A	spare_tie_lo_or2_spine_018_net	error_tmax_not_selected
spare_or2_spine_018	OR2x2_ASAP7_75t_R	B	spare_tie_lo_or2_spine_018_net	error_tmax_n
spare_or2_spine_018	OR2x2_ASAP7_75t_R	Y	-	error_tmax_read_term
spare_and2_spine_018	AND2x2_ASAP7_75t_R	A	spare_tie_lo_and2_spine_018_net	_25985_
spare_and2_spine_018	AND2x2_ASAP7_75t_R	B	spare_tie_lo_and2_spine_018_net	error_tmax_read_term
spare_and2_spine_018	AND2x2_ASAP7_75t_R	Y	-	error_tmax_read_terms
_51230_	NAND2x1_ASAP7_75t_R	A	_25985_	error_tmax_read_terms
spare_dff_spine_018	SDFHx1_ASAP7_75t_R	SI	spare_tie_lo_dff_spine_018_net	_06706_
spare_dff_spine_018	SDFHx1_ASAP7_75t_R	SE	spare_tie_lo_dff_spine_018_net	net17891
u_csr_registers.dropped_tmax\[3\]$_SDFF_PP0_	SDFHx1_ASAP7_75t_R	SI	_06706_	error_tmax_n
