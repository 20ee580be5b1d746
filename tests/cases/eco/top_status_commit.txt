# STATUS bit 9 reads 1 while a commit is in flight on the clk_smp side. The new term is ORed into the bit's next
# value. _31697_ gives read && select[STATUS] and _32648_ gives commit_valid. B1 and B2 both take the old next
# value, so the AO22 works as an AO21.
net status_commit_next
cell status_commit MUX2 A1=_31697_/Y A2=_32648_/Y B1=u_ahb.u_core.response_data[9]$_DFFE_PP_/D B2=u_ahb.u_core.response_data[9]$_DFFE_PP_/D Y=status_commit_next
connect u_ahb.u_core.response_data[9]$_DFFE_PP_/D status_commit_next
