level qm_top
layers M2-M3

change revision bit 0 reads 0: the bit's net moves from its high tie to its low tie, whose open net goes to the high tie
net  revision_bit0 u_regs.u_revision.g_bit[0].u_high H
net  open_bit0     u_regs.u_revision.g_bit[0].u_low L
cut  u_regs.u_revision.g_bit[0].u_high H
cut  u_regs.u_revision.g_bit[0].u_low L
join u_regs.u_revision.g_bit[0].u_low L revision_bit0
join u_regs.u_revision.g_bit[0].u_high H open_bit0

change revision bit 1 reads 1: the bit's net moves from its low tie to its high tie, whose open net goes to the low tie
net  revision_bit1 u_regs.u_revision.g_bit[1].u_low L
net  open_bit1     u_regs.u_revision.g_bit[1].u_high H
cut  u_regs.u_revision.g_bit[1].u_low L
cut  u_regs.u_revision.g_bit[1].u_high H
join u_regs.u_revision.g_bit[1].u_high H revision_bit1
join u_regs.u_revision.g_bit[1].u_low L open_bit1

change STATUS bit 9 reads DROP_SEEN, a flag on the drop counter's gated clock that a drop sets and a main reset or a completed reinitialization clears
spare spare_c32_sdfh_0 drop_seen, clocked by drop_clk with D = rst_n & ~reinit_complete
spare spare_c32_nor2_0 a STATUS read with the flag set, from the inverted read term and the flag's inverted output
spare spare_c32_ao22_0 bit 9 of the read data register's D or a STATUS read with the flag set, each pair on one net
net  drop_clk_leaf    u_regs.drop_count[0]$_SDFFE_PP0P_ CLK
net  seen_d           _38906_ Y
net  status_read_n    _50929_ Y
net  read9_d          u_regs.access_rdata[9]$_DFFE_PP_ D
new  drop_seen_n
new  status_seen
new  read9_seen
cut  spare_c32_sdfh_0 CLK
join spare_c32_sdfh_0 CLK drop_clk_leaf
cut  spare_c32_sdfh_0 D
join spare_c32_sdfh_0 D seen_d
join spare_c32_sdfh_0 QN drop_seen_n
cut  spare_c32_nor2_0 A
join spare_c32_nor2_0 A status_read_n
cut  spare_c32_nor2_0 B
join spare_c32_nor2_0 B drop_seen_n
join spare_c32_nor2_0 Y status_seen
cut  u_regs.access_rdata[9]$_DFFE_PP_ D
cut  spare_c32_ao22_0 A1
join spare_c32_ao22_0 A1 read9_d
cut  spare_c32_ao22_0 A2
join spare_c32_ao22_0 A2 read9_d
cut  spare_c32_ao22_0 B1
join spare_c32_ao22_0 B1 status_seen
cut  spare_c32_ao22_0 B2
join spare_c32_ao22_0 B2 status_seen
join spare_c32_ao22_0 Y read9_seen
join u_regs.access_rdata[9]$_DFFE_PP_ D read9_seen

change drop_seen joins the scan chain of its neighbors, between u_core.u_list.gen_bank[2].u_bank.u_march.step[7]$_SDFFE_PP0P_ and u_core.u_list.gen_bank[2].u_bank.u_march.element[2]$_SDFFE_PP0P_, with their scan enable
net  chain_before u_core.u_list.gen_bank[2].u_bank.u_march.step[7]$_SDFFE_PP0P_ QN
net  chain_enable u_core.u_list.gen_bank[2].u_bank.u_march.element[2]$_SDFFE_PP0P_ SE
cut  u_core.u_list.gen_bank[2].u_bank.u_march.element[2]$_SDFFE_PP0P_ SI
cut  spare_c32_sdfh_0 SI
join spare_c32_sdfh_0 SI chain_before
cut  spare_c32_sdfh_0 SE
join spare_c32_sdfh_0 SE chain_enable
join u_core.u_list.gen_bank[2].u_bank.u_march.element[2]$_SDFFE_PP0P_ SI drop_seen_n
