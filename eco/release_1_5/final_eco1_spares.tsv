# ECO 1 of the final revision: the codeword-held flag, its synchronizer into the APB domain, STATUS bit 2 and ID
# 0x5044_4302, made of spare cells and metal alone. Columns: instance, cell, new connections (PIN=NET, where
# @INSTANCE/PIN is the net on that pin before the change), purpose. The nets taken from the final revision are
# proved by make eco1-match.
# A scan flop has QN alone. Each new register therefore takes the inverse of its next state at D, so that QN
# carries the register's value under the register's name, which is how the netlist's registers are matched to the
# RTL's when their instance names differ.

# core side, cluster r3c1, the nearest to u_in_buf's registers (18 um) and on the way to the APB
spare_r3c1_NAND3x1_0	NAND3x1_ASAP7_75t_L	A=@u_in_buf.reserved\[0\]$_SDFF_PP0_/QN B=@u_in_buf.reserved\[1\]$_SDFF_PP0_/QN C=@u_in_buf.reserved\[2\]$_SDFF_PP0_/QN Y=u_in_buf.reserved_any	reserved != 0
spare_r3c1_NAND2x1_0	NAND2x1_ASAP7_75t_L	A=_008889_ B=@u_in_buf.loading$_SDFF_PP0_/QN Y=u_in_buf.first_beat_or_loading	first_beat | loading; _008889_ is not (taken & taken_first)
spare_r3c1_OAI21x1_0	OAI21x1_ASAP7_75t_L	A1=u_in_buf.reserved_any A2=u_in_buf.first_beat_or_loading B=net4716 Y=u_in_buf.holding_next_n	not holding's next state, under the synchronous core reset; net4716 is the released core reset that u_in_buf's registers see
spare_r3c1_SDFHx1_0	SDFHx1_ASAP7_75t_L	D=u_in_buf.holding_next_n CLK=@u_engine.u_llr_store.source\[8\]$_SDFF_PP0_/CLK SE=@u_engine.u_llr_store.source\[8\]$_SDFF_PP0_/SE SI=@u_engine.u_llr_store.source\[5\]$_SDFF_PP0_/SI QN=u_in_buf.holding	register holding, on the ungated clk leaf of the chain link that it joins, between u_llr_store.source[8] and source[5], 4 um away
u_engine.u_llr_store.source\[5\]$_SDFF_PP0_	SDFHx2_ASAP7_75t_L	SI=u_in_buf.holding	the chain goes on after holding
spare_r3c1_BUFx4_0	BUFx4_ASAP7_75t_L	A=u_in_buf.holding Y=u_in_buf.holding_to_apb	drives the 130 um to the APB registers

# APB side, cluster apb1, 3 um from apb_prdata[2:0] and u_ack_sync
spare_apb1_NAND2x1_0	NAND2x1_ASAP7_75t_L	A=u_in_buf.holding_to_apb B=net2047 Y=u_apb.u_busy_sync.first_stage_next_n	not the first stage's next state, under the APB reset; net2047 is the released APB reset that u_ack_sync and apb_prdata see
spare_apb1_SDFHx1_0	SDFHx1_ASAP7_75t_L	D=u_apb.u_busy_sync.first_stage_next_n CLK=@u_apb.u_ack_sync.first_stage\[1\]$_SDFF_PP0_/CLK SE=@u_apb.u_ack_sync.first_stage\[1\]$_SDFF_PP0_/SE SI=@u_apb.u_ack_sync.first_stage\[1\]$_SDFF_PP0_/SI QN=u_apb.u_busy_sync.first_stage	synchronizer's first stage, on apb_pclk's leaf of u_ack_sync, put into chain 0 after apb_prdata[0]
spare_apb1_OAI21x1_0	OAI21x1_ASAP7_75t_L	A1=u_apb.u_busy_sync.first_stage B=net2047 Y=u_apb.u_busy_sync.second_stage_next_n	not the second stage's next state, under the APB reset; A2 stays on the cluster's tie-low
spare_apb1_SDFHx1_1	SDFHx1_ASAP7_75t_L	D=u_apb.u_busy_sync.second_stage_next_n CLK=@u_apb.u_ack_sync.first_stage\[1\]$_SDFF_PP0_/CLK SE=@u_apb.u_ack_sync.first_stage\[1\]$_SDFF_PP0_/SE SI=u_apb.u_busy_sync.first_stage QN=u_apb.u_busy_sync.second_stage	synchronizer's second stage (busy_seen), next in the chain after the first
u_apb.u_ack_sync.first_stage\[1\]$_SDFF_PP0_	SDFHx1_ASAP7_75t_L	SI=u_apb.u_busy_sync.second_stage	the chain goes on after the synchronizer
spare_apb1_NAND3x1_0	NAND3x1_ASAP7_75t_L	A=_011966_ B=_025480_ C=net2047 Y=u_apb.status_read_n	not (decode & ~pwrite & select_status & reset released); _011966_ is decode & ~pwrite, _025480_ select_status
spare_apb1_INVx1_0	INVx1_ASAP7_75t_L	A=u_apb.u_busy_sync.second_stage Y=u_apb.busy_seen_n	
spare_apb1_NOR2x1_0	NOR2x1_ASAP7_75t_L	A=u_apb.status_read_n B=u_apb.busy_seen_n Y=u_apb.busy_read	status read while busy_seen is 1
spare_apb1_XOR2x1_0	XOR2x1_ASAP7_75t_L	A=@u_apb.apb_prdata\[2\]$_SDFFE_PP0P_/D B=u_apb.busy_read Y=u_apb.prdata_next_2	bit 2 ORed with busy_read, as an XOR since the old D is 0 whenever busy_read is 1
u_apb.apb_prdata\[2\]$_SDFFE_PP0P_	SDFHx1_ASAP7_75t_L	D=u_apb.prdata_next_2	

# ID bits 1 and 0, clusters apb2 and apb0 (16 and 21 um), since a cluster has one XOR2
spare_apb2_XOR2x1_0	XOR2x1_ASAP7_75t_L	A=@u_apb.apb_prdata\[0\]$_SDFFE_PP0P_/D B=_016937_ Y=u_apb.prdata_next_0	bit 0 cleared on an ID read, as an XOR since the old D is 1 then; _016937_ is decode & ~pwrite & select_id & reset released
u_apb.apb_prdata\[0\]$_SDFFE_PP0P_	SDFHx1_ASAP7_75t_L	D=u_apb.prdata_next_0	
spare_apb0_XOR2x1_0	XOR2x1_ASAP7_75t_L	A=@u_apb.apb_prdata\[1\]$_SDFFE_PP0P_/D B=_016937_ Y=u_apb.prdata_next_1	bit 1 set on an ID read, as an XOR since the old D is 0 then
u_apb.apb_prdata\[1\]$_SDFFE_PP0P_	SDFHx1_ASAP7_75t_L	D=u_apb.prdata_next_1	
