level qm_top
layers M2-M5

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
spare spare_c32_ao22_0 bit 9's STATUS read term, not a STATUS read or the flag clear, each pair on one net
spare spare_c32_and2_0 bit 9's read product with the STATUS term
net  drop_clk_leaf    u_regs.drop_count[0]$_SDFFE_PP0P_ CLK
net  seen_d           _38906_ Y
net  status_read_n    _50929_ Y
net  read9_product    _51188_ B
new  drop_seen_n
new  status_term9
new  read9_term
cut  spare_c32_sdfh_0 CLK
join spare_c32_sdfh_0 CLK drop_clk_leaf
cut  spare_c32_sdfh_0 D
join spare_c32_sdfh_0 D seen_d
join spare_c32_sdfh_0 QN drop_seen_n
cut  spare_c32_ao22_0 A1
join spare_c32_ao22_0 A1 status_read_n
cut  spare_c32_ao22_0 A2
join spare_c32_ao22_0 A2 status_read_n
cut  spare_c32_ao22_0 B1
join spare_c32_ao22_0 B1 drop_seen_n
cut  spare_c32_ao22_0 B2
join spare_c32_ao22_0 B2 drop_seen_n
join spare_c32_ao22_0 Y status_term9
cut  _51188_ B
cut  spare_c32_and2_0 A
join spare_c32_and2_0 A read9_product
cut  spare_c32_and2_0 B
join spare_c32_and2_0 B status_term9
join spare_c32_and2_0 Y read9_term
join _51188_ B read9_term
