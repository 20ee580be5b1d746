# A dropped block (status bit 3) is reported only while the lane's burst is active.
net status_dropped_next
cell dropped_in_burst MUX2 A1=u_context.status_dropped$_SDFF_PP0_/D A2=status[0] Y=status_dropped_next
connect u_context.status_dropped$_SDFF_PP0_/D status_dropped_next
