# The nets of the final revision that eco/final_eco1_spares.tsv reads, each proved equal to its function of ports and
# register outputs for every value of its inputs (scripts/match_nets.py). A register's QN is its inverse.

# core side
--identity=first_beat_n={_008889_}=={u_in_buf.taken$_SDFF_PP0_/QN}|{u_in_buf.taken_first$_DFF_P_/QN}
--identity=core_released={net4716}=={u_core_reset_sync.u_bypass/Y}

# APB side: decode is setup | unanswered, select_status paddr 0x008, select_id paddr 0x000
--identity=apb_released={net2047}=={u_apb_reset_sync.u_bypass/Y}
--identity=read={_011966_}==({apb_psel}&~{apb_penable}|{apb_psel}&{apb_penable}&{u_apb.apb_pready$_SDFFE_PP0P_/QN}&{u_apb.reading$_SDFFE_PP0P_/QN})&~{apb_pwrite}
--identity=select_status={_025480_}==~({apb_paddr[11]}|{apb_paddr[10]}|{apb_paddr[9]}|{apb_paddr[8]}|{apb_paddr[7]}|{apb_paddr[6]}|{apb_paddr[5]}|{apb_paddr[4]}|{apb_paddr[2]}|{apb_paddr[1]}|{apb_paddr[0]})&{apb_paddr[3]}
--identity=read_id={_016937_}==({apb_psel}&~{apb_penable}|{apb_psel}&{apb_penable}&{u_apb.apb_pready$_SDFFE_PP0P_/QN}&{u_apb.reading$_SDFFE_PP0P_/QN})&~{apb_pwrite}&~({apb_paddr[11]}|{apb_paddr[10]}|{apb_paddr[9]}|{apb_paddr[8]}|{apb_paddr[7]}|{apb_paddr[6]}|{apb_paddr[5]}|{apb_paddr[4]}|{apb_paddr[3]}|{apb_paddr[2]}|{apb_paddr[1]}|{apb_paddr[0]})&{u_apb_reset_sync.u_bypass/Y}

# The XORs stand for an OR or an AND NOT, since the old D of a bit is fixed whenever the new term is 1. in_valid
# stands for busy_seen, a free input outside the cone.
--identity=bit_0={u_apb.apb_prdata[0]$_SDFFE_PP0P_/D}^{_016937_}=={u_apb.apb_prdata[0]$_SDFFE_PP0P_/D}&~{_016937_}
--identity=bit_1={u_apb.apb_prdata[1]$_SDFFE_PP0P_/D}^{_016937_}=={u_apb.apb_prdata[1]$_SDFFE_PP0P_/D}|{_016937_}
--identity=bit_2={u_apb.apb_prdata[2]$_SDFFE_PP0P_/D}^({_011966_}&{_025480_}&{net2047}&{in_valid})=={u_apb.apb_prdata[2]$_SDFFE_PP0P_/D}|({_011966_}&{_025480_}&{net2047}&{in_valid})
