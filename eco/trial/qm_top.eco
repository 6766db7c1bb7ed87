level qm_top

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
