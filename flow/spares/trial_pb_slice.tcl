# TRIAL CHANGE
# Two spare inverters in series ahead of one write data register in the
# first data channel. The function stays, and the path has about 170 ps of
# setup slack to give.
spare_chain {{write_data_q\[40\]$_DFF_P_/D}} {inv_* inv_*}
